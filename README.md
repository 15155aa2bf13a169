# Madura-UMQ

Madura-UMQ is the unexpected-message queue of one network port of our HPC NIC. Message
headers from the header parser are appended to the ring of their MPI communicator, and
receive requests scan that ring from its oldest entry, eight entries a cycle, for the oldest
matching message. A background squeeze compacts the rings so that emptied segments return
to the free list. The block is one flat level, `umq`, in ASAP7 at 900 MHz, with twelve
128x64 register-file macros (eight entry banks and four handle banks).

![Placed umq](runs/placement_rings16.png)

Placement of run `placement_rings16` (see runs/): macros dark grey, one colour a unit.

## Status

The design is not signed off. This revision is the trial netlist: the specification, the
ordering models, the full RTL at 16 rings with its testbench, the constraints of both modes,
and the flow through detailed placement, which meets the clock at the slow corner. Clock
tree, routing, GDS and the whole sign-off run are not done yet, so most sign-off checks have
not been run. RTL freeze has not been declared. Open items, each with its reason, are in
signoff/pending. Among them: the placed count is nearly twice the planned 50,000 instances
even at 16 rings, because most of the logic is per entry and does not scale with the ring
count, and a possible squeeze starvation found by reading the RTL (W1 in
doc/design_review.rst), which a directed case did not reproduce.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Appends per cycle, sustained | 1.0 | 1.000 | bench `test=workload` |
| Scan rate | 7.2 G entries/s | 8 entries/cycle, 7.2 G entries/s at 1.111 ns | bench `test=workload` |
| First-row hit latency | at most 10 cycles | 8 cycles | bench `test=latency` |
| Each further row | at most 1 cycle | 1 cycle | bench `test=latency` |
| clk at SS, placed (before the clock tree) | 1.111 ns, WNS no worse than -55 ps | WNS +8.2 ps, TNS 0 | `placement_rings16` |
| Instances | about 50,000 | 94,493 standard cells, missed (open item) | `placement_rings16` |
| SLVT share | at most 28% | 20.7% | `placement_rings16` |
| Utilization | 50% at 1.2:1 | 51.8% of a 194.4 x 162.0 um core (outline not frozen) | `placement_rings16` |
| Edges | arrivals W, requests N, results E, ring, clocks, scan S | as specified, south-west kept free | `placement_rings16` |
| Scan | chains by clock domain | 8 chains, 12,108 scan flops (167 on ring_clk) | `placement_rings16` |
| Mutants, coverage | 85% / 70% of mutants, 90% of lines and branches | 29 of 30, 20 of 20; 99.9% lines, 99.8% branches | `make function` |
| Insertion delay, skew, hold, IR drop, DRC, LVS, ECO | per specification | not run yet | |

The placement figures come from the RTL and flow settings of commit d8c3619, and the bench
figures from the bench of that commit. Every figure that passes through the
register file rests on its typical-only Liberty view and is an estimate.

## Tools

The project needs the installed `signoff` command, which is its sign-off tool (`signoff
help`). Only a `SIGNOFF PASS` from it counts as signed off. It also needs OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Python 3 and,
for `make model` only, rumur from Debian.

## Test command

    make check

This runs the lock, design, bench and mutant checks of `signoff` on the RTL, the flow
through global placement at full size, `signoff run --early` on the placed database, and
the floorplan check with its own failing case. CI runs it through `.ci/run`. On a clean
clone it takes about 35 minutes, most of it the global placement of the full design.

Other targets: `make bench`, `make mutants`, `make model` (the Murphi models, outside CI),
`make -f flow.mk place` (through detailed placement), `make -f flow.mk report-place`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | testbench, reference model and the macro's behavioural model |
| model/ | Murphi models of the ordering protocol |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS settings and Tcl hooks by stage |
| scripts/ | floorplan check, layout picture and the macro's run-time Liberty |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | plan, interface, models and design review |
| runs/ | run table and run records |
