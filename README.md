# Madura-UMQ

Madura-UMQ is the unexpected-message queue of one network port of our HPC NIC. Message
headers from the header parser are appended to the ring of their MPI communicator, and
receive requests scan that ring from its oldest entry, eight entries a cycle, for the oldest
matching message. A background squeeze compacts the rings so that emptied segments return
to the free list. The block is one flat level, `umq`, in ASAP7 at 900 MHz, with twelve
128x64 register-file macros (eight entry banks and four handle banks).

![umq routed](runs/fifth_pass.png)

The routed GDS of the base revision, drawn with the kit's layer colours by
`scripts/gds_picture.py` from run `fifth_pass`; run `sixth_pass` draws the same picture byte for
byte. The twelve register files are the six light columns in the middle.

## Status

The block is delivered in two revisions: the base, and the I/O ECO revision with the result
interface on the west half of the south edge and 580 ps arrival and result budgets
(runs/io_eco.rst, doc/integration.rst). Both were built and judged by run `sixth_pass`
(runs/sixth_pass.rst): one `make signoff`, started once and left alone, on a clean clone of
commit d5a344b (tag `v1.0`) with an empty build folder.

- Base: `signoff run signoff/umq.toml` gave **SIGNOFF PASS** (28 checks).
- I/O ECO revision: `signoff run signoff/umq_eco.toml` gave **SIGNOFF PASS** (29 checks).
- The project's own scan, reset, layout and clock-tree scripts passed on both revisions, and
  the changed-cell count of the ECO passed (0.38% against 4%).
- The base came out as in the fifth pass, figure for figure: its final database has the same
  SHA-256.

What is open:

- The timing ECO's detailed route stops three times with DRT-1231 and is restarted by the
  stage each time (1 h 55 min in all), and its router keeps 148 marks that sign-off's routing,
  DRC and LVS checks do not find.
- The RTL comparison is not a full proof: 29 of 38,604 compare points rest on 20,000 random
  cycles, and it holds `scan_en` at 0.

Every figure that passes through the register file rests on its typical-only Liberty view and
is an estimate.

| Target | Specification | Base (`timing_eco`) | I/O ECO (`io_eco`) |
|---|---|---|---|
| Appends per cycle, sustained | 1.0 | 1.000 (bench `test=workload`) | same RTL |
| Scan rate | 7.2 G entries/s | 8 entries/cycle, 7.20 G entries/s | same RTL |
| First-row hit latency | at most 10 cycles | 8 cycles (bench `test=latency`) | same RTL |
| Each further row | at most 1 cycle | 1 cycle | same RTL |
| clk at SS, setup | 1.111 ns | +4.2 ps, extracted | +4.2 ps |
| Hold at FF | met | +6.4 ps | +5.1 ps |
| Max transition, clock slew at TT | 0.32 ns, 60 ps | met (sign-off `electrical`, `clocks`) | met |
| Insertion delay | at most 350 ps | 293.5 ps at SS, 168.3 ps at FF, extracted | 295.7 ps, 170.0 ps |
| Skew | at most 80 ps | 65.3 ps at SS, 37.9 ps at FF | 65.8 ps, 38.4 ps |
| Instances | about 100,000 planned at `RINGS` = 16 (first estimate 50,000) | 98,775 cells synthesized; 108,519 instances without filler after routing | 442 changed (sign-off), 0.38% (`make check-eco`) |
| SLVT share | at most 28% | 19.9% | 19.9% |
| Utilization | 50% at 1.2:1 | 50.0% at global placement; 13,666 um2 of cells routed | 13,718 um2 |
| Die area (goal) | at most 34,245 um2 | 34,245 um2 | 34,245 um2 |
| Power, IR drop | 2% drop per rail | 38.7 mW at TT; 1.57% (11.0 mV) | 38.8 mW; 1.57% (11.0 mV) |
| Edges, macro orientation | as specified | pass (`make check-layout`) | pass, result pins south-west (`--eco-pins`) |
| Scan | chains by clock domain | 8 chains, shift passes on the final netlist | pass |
| Routing, DRC, LVS | clean | pass | pass |
| RTL comparison | final netlist equals the RTL | pass (not a full proof, see above) | pass |
| Mutants, coverage | 85% / 70%, 90% of lines and branches | pass in sign-off | pass |
| Wire | | 815,368 um, 1,286,184 vias | 832,610 um, 1,292,160 vias |

All figures are from run `sixth_pass` at commit d5a344b, judged by sign-off as
runs/sixth_pass.rst describes (runs/io_eco.rst for the ECO's method). Run `fifth_pass`, on the
same implementation sources, gave the same figures.

## Release 1.0

Release 1.0 is tag `v1.0`, on commit d5a344b. Run `sixth_pass` built that commit in one
`make signoff` from a clean clone and gave the two verdicts and the figures of the table above.
The later commits add the run's records and change no implementation source.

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
clone it passed 6 of 6 in 16 minutes 50 seconds with an empty HOME at commit e4e1a8f (at low
priority, while a sign-off run shared the machine), and CI on commit d5a344b passed in 15
minutes. Its longest path is synthesis and the
global placement of the full design (4 and 12 minutes), and the other checks run beside them.

Other targets:

| Target | What it does |
|---|---|
| `make bench`, `make mutants`, `make coverage` | single `signoff` function checks on the RTL |
| `make model` | the Murphi models, outside CI |
| `make -f flow.mk place`, `cts`, `grt`, `route`, `final` | the flow up to that stage, in build/flow |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode, for the base revision in build/views/umq and for the I/O ECO revision in build/views/umq_io_eco |
| `make -f flow.mk eco`, `make io-eco`, `make check-eco` | the timing ECO on the routed block (the base revision's last stage), the I/O ECO from it, and the count of the cells that the I/O ECO changed |
| `make scan-sim`, `make reset-sim` | scan shift through every chain, and the four-state reset run, on the final netlist |
| `make check-clock-tree`, `make check-layout` | insertion and skew at SS and FF, and the layout targets |
| `make signoff` | every stage of both revisions from the sources to GDS, the views, `signoff run` of each, and the project's scripts; about five and a half hours, outside CI |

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
