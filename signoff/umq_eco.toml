include = "signoff/umq.limits.toml"
design = "design.json"
# About 110,000 cells after the clock tree and repair: every tool gets three times its time-out.
patience = 3

# The I/O ECO's results, made from the base's final database by make io-eco
[vars]
results = "build/flow/results/asap7/umq/io_eco"
base = "build/flow/results/asap7/umq/timing_eco"
flow = "build/flow/results/asap7/umq/base"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/umq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/umq_shift.sdc"]

# Clock tree, netlist and outline stay as the base left them. Buffers and resized cells of the
# repair are what the logic check allows.
[frozen]
start = "$base/6_final.odb"
keep = ["clock_tree", "logic", "outline"]
reason = "the ECO moves the result pins and repairs the port paths with buffers and sizes only"

# Port budgets of the ECO in func: arrivals and results at 580 ps
[[timing.port]]
name = "arr_*"
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]

# Scan ports, in both modes, and the functional budgets of the base again for shift
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "arr_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# At most 4% of the base's instances may be added, removed, resized or moved. The flow makes
# the base of this RTL with 107,894 instances without filler at its pinned 8 threads (run
# tenth_pass), and 4% of that is 4,315. make check-eco computes the share against the base it
# is given.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 4315

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = { typical = "build/views/fakeregfile_128x64_nopower.lib" }

# The kit's Liberty of the register file carries placeholder power tables (about 5 mW at
# 900 MHz). Power is taken on a run-time copy without them, and each macro counts 2.0 mW.
[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["*reg_bridge*request", "*reg_bridge*acknowledge", "*reg_bridge*ready"]
reason = "four-phase request and acknowledge of the register bridge, and the clk side's ready level"

[[crossing]]
scheme = "qualified"
from = ["*regring*access_write*", "*regring*access_address*", "*reg_bridge*access_read_data*", "*reg_bridge*access_error"]
reason = "address, data and response are held stable while the synchronized request or acknowledge is up"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis; the chains shift only with scan_en high"
