# Madura-UMQ implementation constraints after the I/O ECO: functional clocks with scan enable free
set umq_mode flow
source constraints/umq_common.sdc
source eco/umq_budgets.sdc

