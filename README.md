# Moorhen-RDU

Moorhen-RDU is a hard macro that sums rows of IEEE 754 binary64 products for sparse matrix-vector and
dot products. Each of its three channels takes one product per cycle from a multiplier lane and reduces
rows of any length to one sum each, without stalling, with one eight-stage adder and two 64x64 SRAM
buffers in the single-adder, two-buffer interleave of Zhuo and Prasanna ("High-Performance and
Area-Efficient Reduction Circuits on FPGAs", Section 3). A round-robin merge sends the sums out through
one result port, and a register port on its own 100 MHz clock holds enables and status. The block is
built flat on ASAP7 at 900 MHz.

![Layout after global route](runs/run010_global_route.png)

The layout after global route with the clock tree of BUFx4 to BUFx12f (run 010), drawn by
`scripts/layout_picture.py` from its DEF: channels 0, 1 and 2 in orange, blue and green, SRAMs in
black, and in grey the shared logic and the clock-tree and hold buffers. The channels lie mostly in
their bands, with channel 1 reaching into its neighbours near the west edge.

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the schedule, clocking,
floorplan and budgets in [doc/plan.rst](doc/plan.rst), and the design review with the test for each
finding in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**, and no whole sign-off run on a routed layout exists yet. The full pass
of run 009 went from a clean checkout through synthesis, scan, floorplan, placement, clock tree and
global route with the committed flow, and its detailed routes were stopped in the second iteration. Run
010 looked into why. Windows cut from the global-route database and routed alone show that the router
converges (its second iteration removes 78 to 94% of the markers), but that the time per cell varies
up to sixfold, the slowest windows being the scan-flop arrays of the schedule controller beside the western
SRAMs. The clock tree is now built from BUFx4 to BUFx12f in place of the BUFx24 that the tree builder
chose alone. That cut the tree's buffer area from 1,061 to 621 um2, the hottest 10 um bin from 97% to
86%, the hold cells at global route from 443 to 67 and the global-route stage from 31 to 19 minutes, but
the slow windows routed only 5 to 13% faster. On the whole block the first detailed iteration then left
36,794 violations in 65 minutes on 14 threads (37,049 in 56 minutes before), and the run was stopped
there, as the full route takes several hours. There is no GDS with routing, no DRC or LVS result and no
`signoff/pending` list yet, since its rows must come from a whole run on the routed layout.

RTL freeze: the RTL is frozen at commit dba1257 (`rtl/`, unchanged since). A later RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`. The die outline of 152.879 um by
212.431 um (32,476 um2) follows from 54% starting utilization, derived in the plan's Floorplan section,
and `die_area_um2` of at most 32,477 is a goal of `signoff/rdu.toml`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.111 ns, slack >= 0 | -30.2 ps at placement (ideal clocks, run 009); +0.7 ps after the tree and repair; +0.2 ps after global route (flow's session) | [runs/010](runs/010_detailed_route.rst) |
| hold | slack >= 0 | +7.3 ps after the tree, +10.0 ps after global route (flow's session, both corners loaded) | [runs/010](runs/010_detailed_route.rst) |
| channel trees, insertion and skew at SS | as small as the loop allows | 502 to 520 ps, 71 to 89 ps (global-route estimate, `scripts/physical_report.py`) | [runs/010](runs/010_detailed_route.rst) |
| port registers against the mean arrival | signoff's allowance (5% of the period or 30 ps) | 446 to 531 ps at SS, 57.9 ps early and 27.3 ps late against their mean (global-route estimate); not judged by signoff yet | [runs/010](runs/010_detailed_route.rst) |
| throughput, lowest channel | 1000 products per kcycle | 1000 | signoff bench, [runs/008](runs/008_signoff_rehearsal.rst) |
| drain latency, last product to last sum | at most 133 cycles | 124 in the workload, 125 worst (bench `worst_drain`, model search) | signoff bench |
| cells | planned about 50,000, ceiling 100,000 (x1.5 at synthesis) | 105,040 at synthesis (signoff size passes, run 009); 107,326 placed after global route | [runs/010](runs/010_detailed_route.rst) |
| die area | at most 32,477 um2 | 32,476 um2 | [runs/008](runs/008_signoff_rehearsal.rst) |
| utilization | 54% at the floorplan | 54.1% at the floorplan (run 009), 56.9% after global route | [runs/010](runs/010_detailed_route.rst) |
| SLVT share | at most 25% of cells | 0.6% after global route (640 of 107,326) | [runs/010](runs/010_detailed_route.rst) |
| static IR drop | at most 3% per rail | not measured (needs the routed layout) | |
| idle power ratio | at most 15% | 2.0% after the first tree (run 006, an estimate); not measured on this pass | [runs/006](runs/006_clock_tree.rst) |
| detailed route | converged, no violations | not converged: 36,794 violations after the first iteration, stopped there | [runs/010](runs/010_detailed_route.rst) |
| DRC, LVS | clean | not run on a routed layout | |
| scan | 17 chains shift clean | 17 chains, 42,294 bits, no error (global-route netlist, `scripts/scan_flush.py`) | [runs/009](runs/009_full_pass.rst) |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches | signoff coverage, in CI |
| mutants | 85% of 30, 70% of 20 control | 26 of 30, 16 of 20 | [runs/002](runs/002_mutants.rst) |

Closed: the specification and review table, the reference model and its vectors, the RTL at three
channels (frozen), the testbench with coverage and mutants in CI, the constraints by mode, the flow
through global route with scan chains kept within clock groups, a clock tree of BUFx4 to BUFx12f,
hold repair with delay cells, the sign-off configuration (crossings, scan insertion, register bits
that read 0), and the hand-off views target.

Open: detailed routing to a clean database (about an hour an iteration on 14 threads, slowest in the
scan-flop arrays, run 010), GDS with routing, the whole `make signoff` run in both modes with every miss
in `signoff/pending`, DRC and LVS, static IR drop, the idle ratio and scan flush on the final netlist,
the port registers against the mean arrival as signoff judges them, holding the channels to their
bands, and the views from a routed layout.

The channel count was set to 3 from the first synthesis, the value in the accepted range of 3 to 5
nearest to the planned 50,000 cells; the plan's size is corrected to about 105,000 cells with six SRAMs.
Flat timing across levels does not apply, since the block is one level. The runs and their records are
in [runs/](runs/index.rst).

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its SIGNOFF PASS counts as
signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, and Python 3 with pytest.

## Use

- `make ci` is the test command. It runs the model tests, the adder's unit test, signoff's lock,
  design, bench, coverage and mutants checks, the flow through global placement with its own checks
  (unconstrained endpoints, unmatched constraints, macros, supplies, floorplan and scan targets), and
  signoff's early check on the placed database. A run from a clean clone of commit aecc514 took 28 minutes
  on 15 cores beside a clock-tree and global-route run on 14 threads, and ended with `ci: 5 passed, 0 failed`.
- `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` and `make final` run
  the flow stages into `build/flow/`. `make signoff` cleans the flow, rebuilds to GDS, runs
  `signoff run --record signoff/rdu.toml` and then the project's own scripts (`scripts/own_checks.mk`:
  scan flush, four-state check, idle ratio, physical report); it has not yet run to its end.
- `make views` writes the hand-off views into `build/views/` from the final database: GDS, abstract
  LEF, netlist, SPEF and Liberty for the slow, typical and fast corners, each corner in a session of
  its own.
- `python3 model/make_cases.py` regenerates the testbench vectors in `tests/cases/`.

`build/` holds every generated result and is not part of the repository.
