# Madura-UMQ functional mode
set umq_mode func
source constraints/umq_common.sdc
