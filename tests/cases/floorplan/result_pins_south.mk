# Bad input for scripts/check_floorplan.py: result pins moved to the south edge of the base floorplan
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export CORE_AREA = 2.16 2.16 200.124 167.13
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export UMQ_PINS_WEST = arr_*
export UMQ_PINS_NORTH = req_*
export UMQ_PINS_EAST =
export UMQ_PINS_SOUTH = clk ring_clk rst_n ring_rst_n ring_in_* ring_out_* scan_* res_*
