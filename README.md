# Madura-UMQ

Madura-UMQ is the unexpected-message queue of one network port of our HPC NIC. Message
headers from the header parser are appended to the ring of their MPI communicator, and
receive requests scan that ring from its oldest entry, eight entries a cycle, for the oldest
matching message. A background squeeze compacts the rings so that emptied segments return
to the free list. The block is one flat level, `umq`, in ASAP7 at 900 MHz, with twelve
128x64 register-file macros (eight entry banks and four handle banks).

![umq after global routing](runs/first_pass_grt.png)

Run `first_pass_route2` after global routing (see runs/): macros dark grey, one colour a unit.

## Status

The design is not signed off. RTL freeze is declared on the RTL of commit d8c3619, and the
outline is frozen at 202.284 x 169.290 um (34,245 um2 die, 1.2:1 core at 50.0% placed
utilization). The first full pass reached detailed routing: the clock tree, hold repair and
global routing (no overflow) are done, but detailed routing stopped after four iterations with
8,709 violations and DRT-0206, so there is no routed database, GDS, view set or whole
`signoff run` yet. Open items with their reasons are in signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Appends per cycle, sustained | 1.0 | 1.000 | bench `test=workload` |
| Scan rate | 7.2 G entries/s | 8 entries/cycle | bench `test=workload` |
| First-row hit latency | at most 10 cycles | 8 cycles | bench `test=latency` |
| Each further row | at most 1 cycle | 1 cycle | bench `test=latency` |
| clk at SS | 1.111 ns | WNS -7.5 ps on scan-enable paths timed only by the flow, global routing | `first_pass_route2` |
| Insertion delay | at most 350 ps | 365.5 ps at SS, 223.9 ps at FF, global routing (missed) | `first_pass_route2` |
| Skew | at most 80 ps | 76.4 ps at SS, 55.8 ps at FF | `first_pass_route2` |
| Instances | about 50,000 | 105,630 standard cells (missed) | `first_pass_route2` |
| SLVT share | at most 28% | 21.8% | `first_pass_route2` |
| Utilization | 50% at 1.2:1 | 50.0% placed, 53.3% after the tree and repair | `frozen_placement` |
| Edges, macro orientation | as specified | pass (`make check-layout`) | `first_pass_route2` |
| Scan | chains by clock domain | 8 chains, 12,108 flops; shift checked on the placed netlist | `placement_rings16` |
| Mutants, coverage | 85% / 70%, 90% of lines and branches | 29 of 30, 20 of 20; 99.9% lines, 99.8% branches | `make function` |
| Hold, IR drop, DRC, LVS, ECO | per specification | not run yet | |

The figures come from the RTL of commit d8c3619 and the flow scripts of commit 2a5e595. Every
figure that passes through the register file rests on its typical-only Liberty view and is an
estimate.

## Tools

The project needs the installed `signoff` command, which is its sign-off tool (`signoff
help`). Only a `SIGNOFF PASS` from it counts as signed off. It also needs OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog (for
`make reset-sim`), KLayout's Python module (for the layout picture), Python 3, rsync and, for
`make model` only, rumur from Debian.

## Test command

    make check

This runs the lock, design, bench, coverage and mutant checks of `signoff` on the RTL, the flow
through global placement at full size, `signoff run --early` on the placed database, and
the floorplan check with its own failing case. CI runs it through `.ci/run`. On a clean
clone it takes 35 to 40 minutes, most of it the global placement of the full design.

Other targets:

| Target | What it does |
|---|---|
| `make bench`, `make mutants`, `make coverage` | single `signoff` function checks on the RTL |
| `make model` | the Murphi models, outside CI |
| `make -f flow.mk place`, `cts`, `route`, `final` | the flow up to that stage, in build/flow |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode, in build/views/umq |
| `make scan-sim`, `make reset-sim` | scan shift through every chain, and the four-state reset run, on the final netlist |
| `make check-clock-tree`, `make check-layout` | insertion, skew and macro offset at SS and FF, and the layout targets |
| `make signoff` | every stage from the sources to GDS, the views, `signoff run`, and the four scripts above; hours, outside CI |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | testbench, reference model, the macro's behavioural model, gate-level benches |
| model/ | Murphi models of the ordering protocol |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS settings and Tcl hooks by stage |
| scripts/ | floorplan, layout and clock checks, gate-level helpers, layout pictures, the macro's run-time Liberty |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | plan, interface, models and design review |
| runs/ | run table and run records |
