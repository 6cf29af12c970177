# Moorhen-RDU

Moorhen-RDU is a hard macro that sums rows of IEEE 754 binary64 products for sparse matrix-vector and
dot products. Each of its three channels takes one product per cycle from a multiplier lane and reduces
rows of any length to one sum each, without stalling, with one eight-stage adder and two 64x64 SRAM
buffers in the single-adder, two-buffer interleave of Zhuo and Prasanna ("High-Performance and
Area-Efficient Reduction Circuits on FPGAs", Section 3). A round-robin merge sends the sums out through
one result port, and a register port on its own 100 MHz clock holds enables and status. The block is
built flat on ASAP7 at 900 MHz.

![Routed layout with the router's markers](runs/run011_routed.png)

The routed layout of run 011, drawn by `scripts/layout_picture.py` from its DEF: channels 0, 1 and 2
in orange, blue and green, SRAMs in black, shared logic and clock-tree and hold buffers in grey, fill
in light grey, and in red the 4,053 violations that the detailed router left when this pass stopped it
after its third iteration. They lie over the whole core.

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the schedule, clocking,
floorplan and budgets in [doc/plan.rst](doc/plan.rst), and the design review with the test for each
finding in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. Run 011 took a clean checkout from synthesis to GDS with the committed
flow and ran the whole sign-off on it, both modes at SS, TT and FF, and the project's own scripts. The
detailed route was stopped after its third iteration with 4,053 violations (`flow/config.mk`: the whole
route had been estimated at 4 to 6 hours), so the layout has shorts, and routing, DRC and LVS fail.
Every miss of that run stands in `signoff/pending` with its figure. Besides the unfinished route they
are: the rtl check, which cannot pair the registers that synthesis renamed (the flattened memories and
the ID-word bits; gatesim passes on the same netlist); setup at SS (-18.4 ps on 14 endpoints) and hold at
FF (-2.4 ps on 5 SRAM write-data endpoints) after detailed routing; clock slew at TT on 38 pins (78.6 ps
against 60); and six scan ports without a port buffer. The shift mode's reset paths that the first run
also failed were a constraint error: `constraints/shift.sdc` now holds both resets high, as the tester
does while it shifts. A second sign-off run on the same layout, with those constraints and the pending
list, ended SIGNOFF OPEN: 20 checks passed and every failed item is a pending row. The figures below
come from run 011 (layout of commit d4c9ae6, sign-off constraints of de0bf00, `runs/signoff.csv`).

RTL freeze: the RTL is frozen at commit dba1257 (`rtl/`, unchanged since). A later RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`. The die outline of 152.879 um by
212.431 um (32,476 um2) follows from 54% starting utilization, derived in the plan's Floorplan section,
and `die_area_um2` of at most 32,477 is a goal of `signoff/rdu.toml`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with OCV | 1.111 ns, slack >= 0 | **-18.4 ps** in signoff's timing (14 endpoints, 0.091 ns in all); +0.2 ps at global route in the flow's session | [runs/011](runs/011_first_signoff.rst) |
| hold, func at FF | slack >= 0 | **-2.4 ps** (5 SRAM write-data endpoints); +7.0 ps at SS | [runs/011](runs/011_first_signoff.rst) |
| shift mode at 100 MHz | slack >= 0 | setup met; hold **-2.4 ps** at FF on the same 5 endpoints (second run, shift constraints of de0bf00) | [runs/011](runs/011_first_signoff.rst) |
| channel trees, insertion and skew at SS | as small as the loop allows | 404 to 494 ps, skew 66 to 89 ps (extracted, `scripts/physical_report.py`) | [runs/011](runs/011_first_signoff.rst) |
| port registers against the mean arrival | signoff's allowance, 55.6 ps | 43.6 ps at SS (signoff's port-skew item, passed) | [runs/011](runs/011_first_signoff.rst) |
| clock slew | at most 60 ps at TT | **78.6 ps** on 38 of 19,261 clock pins | [runs/011](runs/011_first_signoff.rst) |
| throughput, lowest channel | 1000 products per kcycle | 1000 | [runs/011](runs/011_first_signoff.rst) |
| drain latency, last product to last sum | at most 133 cycles | 124 in the workload, 125 worst | [runs/011](runs/011_first_signoff.rst) |
| cells | planned about 50,000, ceiling 100,000 (x1.5 at synthesis) | 105,043 at synthesis, 93,896 logic cells (signoff size passes); 107,326 placed | [runs/011](runs/011_first_signoff.rst) |
| die area | at most 32,477 um2 | 32,476 um2 | [runs/011](runs/011_first_signoff.rst) |
| utilization | 54% at the floorplan | 56.9% after routing | [runs/011](runs/011_first_signoff.rst) |
| SLVT share | at most 25% of cells | 0.60% (640 of 107,326) | [runs/011](runs/011_first_signoff.rst) |
| static IR drop | at most 3% per rail | 1.76% VDD, 1.71% VSS | [runs/011](runs/011_first_signoff.rst) |
| power | recorded | 52.73 mW in the workload at TT, 29.4 mW of it in the SRAMs | [runs/011](runs/011_first_signoff.rst) |
| idle power ratio | at most 15% | 1.21% at TT (`scripts/idle_ratio.py`) | [runs/011](runs/011_first_signoff.rst) |
| detailed route | converged, no violations | **4,053** violations, stopped after the third iteration | [runs/011](runs/011_first_signoff.rst) |
| DRC, LVS | clean | **fail**: 63 judged DRC markers in 71 of 352 windows; 124 LVS shorts | [runs/011](runs/011_first_signoff.rst) |
| equivalence with the RTL | proved | equiv passes; rtl **fails**: 4,225 registers unpaired or unproved | [runs/011](runs/011_first_signoff.rst) |
| scan | 17 chains shift clean | 17 chains, 42,294 bits, no error (final netlist); 6 scan ports without a port buffer | [runs/011](runs/011_first_signoff.rst) |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches | [runs/011](runs/011_first_signoff.rst), and in CI |
| mutants | 85% of 30, 70% of 20 control | 93.3% of all, 85% of control | [runs/012](runs/012_survivors_and_faults.rst) |
| planted faults | every one caught | 5 of 6; no bench can catch the gate clear without its ingress term (proved) | [runs/012](runs/012_survivors_and_faults.rst) |

Closed: the specification and review table, the reference model and its vectors, the RTL at three
channels (frozen), the testbench with coverage and mutants in CI, the constraints by mode, the flow
from a clean checkout to GDS with scan chains kept within clock groups, a clock tree of BUFx4 to
BUFx12f, hold repair with delay cells, the sign-off configuration, a whole sign-off run on a routed
layout with every miss in `signoff/pending`, the own scripts on the final netlist (scan flush,
four-state check, idle ratio, physical report), and the hand-off views target.

Open, each a row of `signoff/pending`: a converged detailed route (then routing, DRC and LVS),
register names that the rtl check can pair (synthesis already keeps flop names, but the unpacked
arrays and the ID-word bits come out under other names), an ECO for the last setup and hold endpoints
on the clean route, the clock slew at TT, and the planted fault that no bench can catch (the
channel gate's clear without its ingress term). The scan ports have buffers of their own in the flow
since commit e427967, tried through placement only, and the SRAM clock pins since c04bf85, tried
through the clock tree only. The views of run 011 come from a layout with
shorts and are not for hand-off.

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
  signoff's early check on the placed database. A run from a clean clone of commit e072728, with an empty HOME, took 22 minutes
  on 15 cores and ended with `ci: 5 passed, 0 failed`.
- `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` and `make final` run
  the flow stages into `build/flow/`. `make signoff` cleans the flow, rebuilds to GDS, runs
  `signoff run --record signoff/rdu.toml` and then the project's own scripts (`scripts/own_checks.mk`:
  scan flush, four-state check, idle ratio, physical report). Run 011 ran the same steps one by one
  on a clean clone, with the router on 14 threads: 2 h 40 min to GDS and 52 minutes for the sign-off run.
- `make views` writes the hand-off views into `build/views/` from the final database and the
  sign-off extraction: GDS, abstract LEF, netlists with and without supplies, SDC for func and shift,
  SPEF and Liberty at SS, TT and FF, and a `README.txt` for the integrator. It then checks them: the
  GDS read back by KLayout against the netlist, the abstract against the database (pin edges, layers,
  outline), and each Liberty model against the block's own timing at its corner on a few port arcs.
  `make views-spoil VIEWS_SPOIL=NAME` runs one of these checks on a spoiled copy of the views, and
  must fail (the names are in `scripts/views_spoil.py`).
- `python3 model/make_cases.py` regenerates the testbench vectors in `tests/cases/`.
- `sby -d build/formal/idle_head -f tests/formal/idle_head.sby` and the same for `ingress_head.sby`,
  from the repository root, prove that the channel gate's ingress term never decides its clear.
  `tests/faults/` holds the patches that sign-off plants as faults.

`build/` holds every generated result and is not part of the repository.
