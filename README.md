# Madura-UMQ

Madura-UMQ is the unexpected-message queue of one network port of our HPC NIC. Message
headers from the header parser are appended to the ring of their MPI communicator, and
receive requests scan that ring from its oldest entry, eight entries a cycle, for the oldest
matching message. A background squeeze compacts the rings so that emptied segments return
to the free list. The block is one flat level, `umq`, in ASAP7 at 900 MHz, with twelve
128x64 register-file macros (eight entry banks and four handle banks).

![umq routed](runs/tenth_pass.png)

The routed GDS of the base revision of release 1.2, drawn with the kit's layer colours by
`scripts/gds_picture.py` from run `tenth_pass`. The twelve register files are the six light
columns in the middle.

## Status

Release 1.2 (commit 3474a1d, tag `v1.2`) delivers two revisions of the block: the base, and
the I/O ECO revision with the result interface on the west half of the south edge and 580 ps
arrival and result budgets (runs/io_eco.rst, doc/integration.rst). Both were built and judged
by run `tenth_pass` (runs/tenth_pass.rst): one `make signoff`, started once and left alone, on
a clean clone of that commit with an empty build folder.

- Base: `signoff run signoff/umq.toml` gave **SIGNOFF PASS** (28 checks).
- I/O ECO revision: `signoff run signoff/umq_eco.toml` gave **SIGNOFF PASS** (29 checks).
- The project's own scan, reset, layout and clock-tree scripts passed on both revisions. The
  ECO changed 449 instances by `make check-eco` (0.42% against 4%), and 483 by sign-off's
  count.
- The changed-cell bound is 4,315, 4% of the run's base of 107,894 instances, taken from the
  run after it ended (commit 68d5f45); the commit that the run built still held release 1.1's
  4,318. `signoff run signoff/umq_eco.toml` with the new bound on the run's build gave
  **SIGNOFF PASS umq_eco** (30 checks: those of the run
  and its `record` check against runs/signoff.csv).
- Every detailed route of the build, the block's, the timing ECO's and the I/O ECO's, ended
  with 0 router marks and passed its gate (`scripts/route_gate.py`).

What changed from release 1.1:

- The RTL mends one fault that shows at the ports with legal input: a request of a ring
  disabled while an older request of that ring waited for a scan slot could be sent back to
  `scan` from a guessed start and take a message instead of missing (doc/design_review.rst,
  row G10). A request marked invalid now takes no guessed start. The phase
  `request_after_disable` of `test=flush` fails on release 1.1 and passes now.
- `test=latency` also sends oldest-first requests of one ring two to four edges apart, each of
  which must hit in the first row that it reads. It catches a mutant of the start guess that
  the mutant draw of this RTL picked and that no earlier run caught.
- The plan says that the ready outputs and `res_valid` pass an AND gate with the synchronized
  reset, as the integration guide does.

What is open:

- Release 1.0's 148 router marks are classed by the router's own count only
  (runs/eco_route.rst). Releases 1.1 and 1.2 have none.
- The RTL comparison is not a full proof: 29 of 38,607 compare points rest on 20,000 random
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
| clk at SS, setup | 1.111 ns | +4.3 ps, extracted | +4.2 ps |
| Hold at FF | met | +6.7 ps | +7.4 ps |
| Max transition, clock slew at TT | 0.32 ns, 60 ps | met (sign-off `electrical`, `clocks`) | met |
| Insertion delay | at most 350 ps | 297.8 ps at SS, 169.9 ps at FF, extracted | 298.0 ps, 169.9 ps |
| Skew | at most 80 ps | 67.7 ps at SS, 38.4 ps at FF | 67.1 ps, 37.9 ps |
| Instances | about 100,000 planned at `RINGS` = 16 (first estimate 50,000) | 97,843 cells synthesized; 107,894 instances without filler after routing | 108,101; 483 changed (sign-off), 0.42% (`make check-eco`) |
| SLVT share | at most 28% | 20.3% | 20.3% |
| Utilization | 50% at 1.2:1 | 50.0% at global placement; 13,564 um2 of cells routed | 13,618 um2 |
| Die area (goal) | at most 34,245 um2 | 34,245 um2 | 34,245 um2 |
| Power, IR drop | 2% drop per rail | 38.6 mW at TT; 1.56% (10.9 mV) | 38.8 mW; 1.56% (10.9 mV) |
| Edges, macro orientation | as specified | pass (`make check-layout`) | pass, result pins south-west (`--eco-pins`) |
| Scan | chains by clock domain | 8 chains, shift passes on the final netlist | pass |
| Routing, DRC, LVS | clean, no router mark | pass, 0 marks | pass, 0 marks |
| RTL comparison | final netlist equals the RTL | pass (not a full proof, see above) | pass |
| Mutants, coverage | 85% / 70%, 90% of lines and branches | pass in sign-off | pass |
| Wire | | 817,591 um, 1,286,427 vias | 834,825 um, 1,292,251 vias |

The figures above are from run `tenth_pass` at commit 3474a1d, judged by sign-off as
runs/tenth_pass.rst describes (runs/io_eco.rst for the ECO's method).

## Releases

Each release is a tag on the commit that its release run built.

| Version | Tag, commit | Run | What changed |
|---|---|---|---|
| 1.0 | `v1.0`, d5a344b | `sixth_pass` | First release: base and I/O ECO revisions signed off |
| 1.1 | `v1.1`, b622305 | `ninth_pass` | Five RTL faults mended (review rows G1 to G5); every detailed route fails on a router mark, and no route has one; clock-gate copy, timing-ECO global-route and I/O ECO scope fixes (rows G7 to G9); abstracts give `clk` and `ring_clk` as `USE CLOCK` |
| 1.2 | `v1.2`, 3474a1d | `tenth_pass` | A request marked invalid takes no guessed start (review row G10); new layout of both revisions; changed-cell bound 4,315 from the run's base (commit 68d5f45) |

A release is rebuilt from a clean clone checked out at its tag, with `build/` linked to an
empty folder, by `make signoff` at the pinned 8 threads, with the tools listed below: 5 h 23
min for release 1.0, 4 h 35 min for release 1.1 and 4 h 5 min for release 1.2. The commits
after a release's tag add its run's records and change no implementation source; after
release 1.2 they also take the changed-cell bound again from its base. `make -f flow.mk
route-marks`, which classed release 1.0's 148 marks on the build of commit d5a344b (tag
`v1.0`), stays in the tree outside `make signoff` and CI, although no route of releases 1.1
and 1.2 has a mark.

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
it through `.ci/run`. On a clean clone of commit 68d5f45 it passed 8 of 8 in 30 minutes with
an empty HOME, beside a sign-off run on the same machine; alone it took 19 minutes on commit
0563122. Its longest path is synthesis and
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
| `make signoff` | every stage of both revisions from the sources to GDS, the views, `signoff run` of each, and the project's scripts, outside CI; 5 h 23 min for release 1.0, 4 h 35 min for release 1.1 and 4 h 5 min for release 1.2 |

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
