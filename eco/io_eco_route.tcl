# Detailed route of the I/O ECO, on its globally routed database
#
# The nets that the ECO touched lost their wires in eco/io_eco.tcl and have new global routes.
# The detailed router routes them and keeps the wires of every other net, as the timing ECO
# does (flow/eco_route.tcl). It holds the whole block in memory, so make runs this session under
# the routing lock. An earlier form held the untouched nets as special wiring instead, to save
# memory; the router then reported spacing among the held copies, the supply and cell pins
# that it could not repair, and did not converge (runs/io_eco.rst).

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_1_io_eco_grt.odb
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

source $::env(UMQ_FLOW)/eco_route.tcl
eco_detailed_route $::env(REPORTS_DIR)/io_eco_route_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/io_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
