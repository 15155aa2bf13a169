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

Release 1.0 (commit d5a344b) delivers two revisions: the base, and the I/O ECO revision with
the result interface on the west half of the south edge and 580 ps arrival and result budgets
(runs/io_eco.rst, doc/integration.rst). Both were built and judged by run `sixth_pass`
(runs/sixth_pass.rst): one `make signoff`, started once and left alone, on a clean clone of
that commit with an empty build folder.

- Base: `signoff run signoff/umq.toml` gave **SIGNOFF PASS** (28 checks).
- I/O ECO revision: `signoff run signoff/umq_eco.toml` gave **SIGNOFF PASS** (29 checks).
- The project's own scan, reset, layout and clock-tree scripts passed on both revisions, and
  the changed-cell count of the ECO passed (0.38% against 4%).
- The delivered base still holds 148 marks of its timing ECO's own detailed router, which
  sign-off's routing, DRC and LVS checks did not find (runs/eco_route.rst).

Release 1.1 is not yet released. It is to deliver three groups of changes:

- The timing ECO's route runs a new session a try and reroutes first the nets that could stop
  the router, so the base has no router marks (runs/eco_route.rst). Run `seventh_pass` took
  both ECOs through that route on a base built from the release 1.0 flow: 0 router marks in
  one try each, and sign-off's slack, clocks, electrical, parasitics, corners, placement and
  routing checks and the four own scripts passed on both.
- The RTL mends five faults of release 1.0 that show at the ports with legal input: matching
  order behind a guessed start, a flush held off by a squeeze pass, squeeze candidates that
  slowed rated traffic, an emptied ring that kept two segments, and readies still high at the
  third edge of a `clk` reset (doc/design_review.rst, rows G1 to G5). Each has a phase of the
  bench that fails on release 1.0 and passes now.
- Every detailed route of the build fails its make target on any router mark (row G6), and the
  abstracts give `clk` and `ring_clk` as `USE CLOCK`.

Run `eighth_pass` (runs/eighth_pass.rst), one `make signoff` from a clean clone, was to release
it and stopped twice: at the clock tree, where two clock-gate copies on one point left four
registers unclocked, and at the timing ECO's global route, with 3 gcells of overflow. Both
are fixed. The second attempt's build was taken on from the timing ECO by hand, at commit
ce29ff9, as a trial and not as a release run:

- Base: every route ended with 0 router marks and passed its gate (the block's in 6 iterations,
  the timing ECO's in one try), `signoff run signoff/umq.toml` gave **SIGNOFF PASS** (28 checks),
  and the scan, reset, layout and clock-tree scripts passed. Setup +10.8 ps at SS, hold +8.7 ps
  at FF, clk 291.1 ps and 59.2 ps at SS, 38.6 mW and 1.64% drop, 107,969 instances.
- The bench on this RTL gives 1.000 appends and 8 scanned entries a cycle, first-row hits at
  L = 8 and a row step of 1.
- I/O ECO: its repair stopped with ODB-0373 on a held net of the scan unit, so the revision
  was not built.

What is open:

- Release 1.1 is not released. Its release run, one `make signoff` of the release commit from
  a clean clone, has still to be made (about 4 h), and until then runs/signoff.csv, the table
  below and the integration guide give release 1.0's run `sixth_pass`.
- The I/O ECO does not build on the new RTL. Its repair holds every net outside the paths
  between its ports and their registers, and it now stops on nets that `res_valid` and
  `res_ready` share with the reset and the credit logic (runs/eighth_pass.rst).
- Release 1.0's 148 marks are classed by the router's own count only (runs/eco_route.rst).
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
is an estimate. The table gives release 1.0's figures, with `seventh_pass`'s where they were
measured.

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

The figures above are from run `sixth_pass` at commit d5a344b, judged by sign-off as
runs/sixth_pass.rst describes (runs/io_eco.rst for the ECO's method). Run `fifth_pass`, on the
same implementation sources, gave the same figures.

Run `seventh_pass` at commit 4de1c8e, with the new ECO route, against `sixth_pass`
(runs/eco_route.rst; partial sign-off and own scripts only, as listed above):

| Figure | Base, 1.0 | Base, `seventh_pass` | I/O ECO, 1.0 | I/O ECO, `seventh_pass` |
|---|---|---|---|---|
| ECO router's marks | 148 | 0 | 0 | 0 |
| DRT-1231 stops, route tries | 3, 4 rounds in one session | 0, 1 | 0, 1 | 0, 1 |
| clk at SS, setup | +4.2 ps | +3.6 ps | +4.2 ps | +3.8 ps |
| Hold at FF | +6.4 ps | +6.1 ps | +5.1 ps | +5.8 ps |
| Insertion, skew at SS | 293.5 ps, 65.3 ps | 293.7 ps, 65.5 ps | 295.7 ps, 65.8 ps | 294.0 ps, 65.6 ps |
| Insertion, skew at FF | 168.3 ps, 37.9 ps | 168.4 ps, 38.1 ps | 170.0 ps, 38.4 ps | 168.6 ps, 38.2 ps |
| Wire, vias | 815,368 um, 1,286,184 | 815,354 um, 1,285,522 | 832,610 um, 1,292,160 | 832,596 um, 1,291,418 |
| Instances without filler, changed | 108,519 | 108,519 | 442 changed, 0.38% | 442 changed, 0.38% |
| ECO stage | 1 h 55 min | 36 min | 1 h 6 min | 40 min |

## Releases

The repository carries no tags, so a release is named by its commit.

| Version | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | d5a344b | `sixth_pass` | First release: base and I/O ECO revisions signed off |
| 1.1 | not yet released | | Timing ECO route without router marks; five RTL faults mended (review rows G1 to G5); every detailed route fails on a router mark; abstracts give `clk` and `ring_clk` as `USE CLOCK` |

Release 1.0 is rebuilt from a clean clone checked out at d5a344b, with `build/` linked to an
empty folder, by `make signoff` (about 5 h 23 min at the pinned 8 threads), with the tools
listed below. Its later commits add the run's records and change no implementation source.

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
it through `.ci/run`. On a clean clone of commit b18b7b6 it passed 8 of 8 in 23 minutes with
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
| `make signoff` | every stage of both revisions from the sources to GDS, the views, `signoff run` of each, and the project's scripts, outside CI; 5 h 23 min for release 1.0, and about 4 h expected with the new ECO route |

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
