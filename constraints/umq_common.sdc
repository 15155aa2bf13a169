# Madura-UMQ constraints shared by every mode (ps, fF)
# The including file sets umq_mode to func, shift or flow before sourcing this one.

# Clocks
if {$umq_mode eq "shift"} {
    set clk_period 10000
    set ring_clk_period 10000
} else {
    set clk_period 1111
    set ring_clk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical view, so it is timed with 10% on each side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Test mode
# Scan enable selects the functional data inputs of every scan flop and leaves the clock gates to their enables.
if {$umq_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Scan enable shifts every chain and holds every clock gate open.
if {$umq_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Arrivals
set_input_delay {*}$clk_outside -max 450 [get_ports {arr_valid arr_ring* arr_source* arr_tag* arr_flags* arr_handle*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {arr_valid arr_ring* arr_source* arr_tag* arr_flags* arr_handle*}]
set_output_delay {*}$clk_outside -max 450 [get_ports arr_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports arr_ready]

# Receive requests
set_input_delay {*}$clk_outside -max 500 [get_ports {req_valid req_ring* req_source* req_any_source req_tag* req_id*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {req_valid req_ring* req_source* req_any_source req_tag* req_id*}]
set_output_delay {*}$clk_outside -max 500 [get_ports req_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports req_ready]

# Results
set_output_delay {*}$clk_outside -max 450 [get_ports {res_valid res_id* res_hit res_flags* res_handle* res_source* res_tag*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {res_valid res_id* res_hit res_flags* res_handle* res_source* res_tag*}]
set_input_delay {*}$clk_outside -max 450 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_ready]

# Register ring
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan
# Chain 7 holds the ring_clk flops, so its ports are timed on ring_clk.
set_input_delay {*}$clk_outside -max 450 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$ring_outside -max 450 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$clk_outside -max 450 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ring_outside -max 450 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# The flow leaves scan enable free, so that shift paths are timed and get hold repair. It reaches flops of both clocks.
if {$umq_mode eq "flow"} {
    set_input_delay {*}$clk_outside -max 450 [get_ports scan_en]
    set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
    set_input_delay {*}$ring_outside -max 450 -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
}

# Clock domain crossings
# clk and ring_clk are asynchronous and meet only in the register bridge, whose handshake
# levels pass through two-flop synchronizers. Each crossing is bounded to one clk period so
# that a level reaches its first stage within a cycle, and its hold check is removed because
# the launch and capture edges have no fixed phase.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# Each reset input is taken by its own two-flop synchronizer. The port is bounded to one clk
# period to reach the first stage, and has no hold check because its edges are asynchronous.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
