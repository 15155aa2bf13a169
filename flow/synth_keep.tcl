# Clock gates are instantiated cells and must survive every clean-up pass
setattr -set keep 1 t:ICG*
