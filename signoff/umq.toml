include = "signoff/umq.limits.toml"
design = "design.json"
# About 110,000 cells after the clock tree and repair: every tool gets three times its time-out.
patience = 3

# The delivered block is the timing ECO's result on the flow's routed database; synthesis is
# the flow's own. Another build of the same sources can be judged with -D results=FOLDER.
[vars]
results = "build/flow/results/asap7/umq/timing_eco"
flow = "build/flow/results/asap7/umq/base"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/umq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/umq_shift.sdc"]

# The kit's Liberty of the register file carries placeholder power tables (about 5 mW at
# 900 MHz). Power is taken on a run-time copy without them, and each macro counts 2.0 mW.
# Scan ports, in both modes, and the functional budgets again for shift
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

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = { typical = "build/views/fakeregfile_128x64_nopower.lib" }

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
