# Madura-UMQ implementation constraints: functional clocks with scan enable free
set umq_mode flow
source constraints/umq_common.sdc
