# Madura-UMQ

Madura-UMQ is the unexpected-message queue of one network port of our HPC NIC. Message
headers from the header parser are appended to the ring of their MPI communicator, and
receive requests scan that ring from its oldest entry, eight entries a cycle, for the oldest
matching message. A background squeeze compacts the rings so that emptied segments return
to the free list. The block is one flat level, `umq`, in ASAP7 at 900 MHz, with twelve
128x64 register-file macros (eight entry banks and four handle banks).

![umq routed](runs/eighth_pass.png)

The routed GDS of the base revision of release 1.1, drawn with the kit's layer colours by
`scripts/gds_picture.py` from the trial of run `eighth_pass`; the release run `ninth_pass` draws
the same picture byte for byte. The twelve register files are the six light columns in the
middle.

## Status

Release 1.1 (commit b622305, tag `v1.1`) delivers two revisions of the block: the base, and
the I/O ECO revision with the result interface on the west half of the south edge and 580 ps
arrival and result budgets (runs/io_eco.rst, doc/integration.rst). Both were built and judged
by run `ninth_pass` (runs/ninth_pass.rst): one `make signoff`, started once and left alone, on
a clean clone of that commit with an empty build folder.

- Base: `signoff run signoff/umq.toml` gave **SIGNOFF PASS** (28 checks).
- I/O ECO revision: `signoff run signoff/umq_eco.toml` gave **SIGNOFF PASS** (29 checks).
- The project's own scan, reset, layout and clock-tree scripts passed on both revisions. The
  ECO changed 445 instances by `make check-eco` (0.41% against 4%), and 473 by sign-off's
  count against its bound of 4,318.
- Every detailed route of the build, the block's, the timing ECO's and the I/O ECO's, ended
  with 0 router marks and passed its gate (`scripts/route_gate.py`).

What changed from release 1.0:

- The RTL mends five faults that show at the ports with legal input: matching order behind a
  guessed start, a flush held off by a squeeze pass, squeeze candidates that slowed rated
  traffic, an emptied ring that kept two segments, and readies still high at the third edge of
  a `clk` reset (doc/design_review.rst, rows G1 to G5). Each has a phase of the bench that
  fails on release 1.0 and passes now.
- Every detailed route fails its make target on any router mark (row G6), and the timing
  ECO's route runs a new session a try, so the base has no router marks (runs/eco_route.rst).
- Clock-gate copies never share a point with another clock sink, and the timing ECO's
  incremental global route may end with a little overflow for the detailed route to clear
  (rows G7 and G8).
- The I/O ECO's repair scope is closed: port buffers that share their net get a stub buffer,
  nets that reach a held cell are held, and the repair only sizes, swaps thresholds and
  buffers (row G9). The changed-cell bound is 4,318, 4% of the new base.
- The abstracts give `clk` and `ring_clk` as `USE CLOCK`.

What is open:

- Release 1.0's 148 router marks are classed by the router's own count only
  (runs/eco_route.rst). Release 1.1 has none.
- The RTL comparison is not a full proof: 29 of 38,604 compare points rest on 20,000 random
  cycles, and it holds `scan_en` at 0.
- Weaknesses of the mends and their tests, found while writing them and not yet answered:
  - The candidate rule counts every message as if it lay ahead of the tail segment, so a
    middle segment of holes stays while the tail holds a message, and a ring whose messages
    all lie in its tail segment, with only holes after `scan`, keeps its head until a request
    comes. The least number of messages held when `arr_ready` falls (240 at 16 rings,
    doc/interface.rst) allows for both.
  - With the new first-row hold, the S4 term for unconfirmed guesses is not reached by the
    bench on its own, so a mutant of it alone would survive if drawn.
  - The pipeline model (`make model`) does not model guessed starts. It holds a first row
    behind every older request of its ring that has not started, which is stronger than the
    RTL's hold, so it checks the ordering rules but not the guess and its confirmation.
  - The rated-load phase measures 8,192 cycles, not 20,000. No phase tests a ring whose only
    holes lie in its tail segment. The matching-order phase is the one layout at two request
    spacings, and long random traffic on one ring with about eight requests in flight is not
    in the bench.

Every figure that passes through the register file rests on its typical-only Liberty view and
is an estimate.

| Target | Specification | Base (`timing_eco`) | I/O ECO (`io_eco`) |
|---|---|---|---|
| Appends per cycle, sustained | 1.0 | 1.000 (bench `test=workload`) | same RTL |
| Scan rate | 7.2 G entries/s | 8 entries/cycle, 7.20 G entries/s | same RTL |
| First-row hit latency | at most 10 cycles | 8 cycles (bench `test=latency`) | same RTL |
| Each further row | at most 1 cycle | 1 cycle | same RTL |
| clk at SS, setup | 1.111 ns | +10.8 ps, extracted | +6.5 ps |
| Hold at FF | met | +8.7 ps | +8.7 ps |
| Max transition, clock slew at TT | 0.32 ns, 60 ps | met (sign-off `electrical`, `clocks`) | met |
| Insertion delay | at most 350 ps | 291.1 ps at SS, 167.2 ps at FF, extracted | 291.8 ps, 167.6 ps |
| Skew | at most 80 ps | 59.2 ps at SS, 34.4 ps at FF | 59.1 ps, 34.3 ps |
| Instances | about 100,000 planned at `RINGS` = 16 (first estimate 50,000) | 97,936 cells synthesized; 107,969 instances without filler after routing | 108,176; 473 changed (sign-off), 0.41% (`make check-eco`) |
| SLVT share | at most 28% | 20.4% | 20.4% |
| Utilization | 50% at 1.2:1 | 50.0% at global placement; 13,570 um2 of cells routed | 13,623 um2 |
| Die area (goal) | at most 34,245 um2 | 34,245 um2 | 34,245 um2 |
| Power, IR drop | 2% drop per rail | 38.6 mW at TT; 1.64% (11.5 mV) | 38.7 mW; 1.65% (11.5 mV) |
| Edges, macro orientation | as specified | pass (`make check-layout`) | pass, result pins south-west (`--eco-pins`) |
| Scan | chains by clock domain | 8 chains, shift passes on the final netlist | pass |
| Routing, DRC, LVS | clean, no router mark | pass, 0 marks | pass, 0 marks |
| RTL comparison | final netlist equals the RTL | pass (not a full proof, see above) | pass |
| Mutants, coverage | 85% / 70%, 90% of lines and branches | pass in sign-off | pass |
| Wire | | 802,221 um, 1,272,886 vias | 819,336 um, 1,279,429 vias |

The figures above are from run `ninth_pass` at commit b622305, judged by sign-off as
runs/ninth_pass.rst describes (runs/io_eco.rst for the ECO's method). The base's figures equal
those of the eighth pass's trial on the same sources.

## Releases

Each release is a tag on the commit that its release run built.

| Version | Tag, commit | Run | What changed |
|---|---|---|---|
| 1.0 | `v1.0`, d5a344b | `sixth_pass` | First release: base and I/O ECO revisions signed off |
| 1.1 | `v1.1`, b622305 | `ninth_pass` | Five RTL faults mended (review rows G1 to G5); every detailed route fails on a router mark, and no route has one; clock-gate copy, timing-ECO global-route and I/O ECO scope fixes (rows G7 to G9); abstracts give `clk` and `ring_clk` as `USE CLOCK` |

A release is rebuilt from a clean clone checked out at its tag, with `build/` linked to an
empty folder, by `make signoff` at the pinned 8 threads, with the tools listed below: 5 h 23
min for release 1.0 and 4 h 35 min for release 1.1. The commits after a release's tag add its run's
records and change no implementation source. `make -f flow.mk route-marks`, which classed
release 1.0's 148 marks on its build, stays in the tree outside `make signoff` and CI, although
no route of release 1.1 has a mark.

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
the floorplan, abstract clock-pin and route gate checks with their own failing cases. CI runs
it through `.ci/run`. On a clean clone of commit e496eac it passed 8 of 8 in 21 minutes with
an empty HOME, and CI on commit d5a344b passed in 15 minutes. Its longest path is synthesis and
the global placement of the full design (4 and 12 minutes), and the other checks run beside
them.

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
| `make -f flow.mk test-route-gate` | the cases of the gate that fails each detailed route on any router mark (`scripts/route_gate.py`), in `make check` |
| `make -f flow.mk route-marks` | the ECO router's marks by class, with the shapes of each short in the database and the metal under it in the GDS (`MARKS_VARIANT=io_eco MARKS_STEM=io_eco_route` for the I/O ECO) |
| `make signoff` | every stage of both revisions from the sources to GDS, the views, `signoff run` of each, and the project's scripts, outside CI; 5 h 23 min for release 1.0 and 4 h 35 min for release 1.1 |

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
