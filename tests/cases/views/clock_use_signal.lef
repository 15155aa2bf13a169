VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO umq
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 202.284 BY 169.29 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 100.0 0.0 100.024 0.5 ;
    END
  END clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 110.0 0.0 110.024 0.5 ;
    END
  END ring_clk
END umq

END LIBRARY
