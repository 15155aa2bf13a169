# Madura-UMQ scan shift mode
set umq_mode shift
source constraints/umq_common.sdc
