# Moorhen-RDU

Moorhen-RDU is a hard macro that sums rows of IEEE 754 binary64 products for sparse matrix-vector and
dot products. Each of its three channels takes one product per cycle from a multiplier lane and reduces
rows of any length to one sum each, without stalling, with one eight-stage adder and two 64x64 SRAM
buffers in the single-adder, two-buffer interleave of Zhuo and Prasanna ("High-Performance and
Area-Efficient Reduction Circuits on FPGAs", Section 3). A round-robin merge sends the sums out through
one result port, and a register port on its own 100 MHz clock holds enables and status. The block is
built flat on ASAP7 at 900 MHz, 152.187 um by 211.462 um.

<img src="runs/run018_routed.png" alt="Routed layout of run 021" width="260">

The routed layout of run 021, the release run, drawn by `scripts/layout_picture.py` from its DEF:
channels 0, 1 and 2 in orange, blue and green, SRAMs in black, shared logic, clock-tree and hold
buffers in grey, fill in light grey. The drawing equals run 018's and run 020's byte for byte (the file
keeps run 018's name); those layouts differ from run 021's only in twelve cells' thresholds (run 018).

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the schedule, clocking,
floorplan, budgets and timing closure in [doc/plan.rst](doc/plan.rst), the design review with the test
for each finding in [doc/design_review.rst](doc/design_review.rst), what the level above must do in
[doc/integration.rst](doc/integration.rst), and the release and its views in
[doc/release.rst](doc/release.rst).

## Status

**Release 1.0 is commit 5bc9691.** Run 021 ([runs/021](runs/021_release_run.rst)) was one `make signoff
SIGNOFF_MODE=--release` on a clean clone of that commit with an empty build folder: the flow to GDS
with a converged detailed route and the ECO stage, then `signoff run -j 7 --release`, which ended
**SIGNOFF PASS** (29 checks passed; not applicable: lock, frozen, antenna, rebuilt, levels; the record
check 21 of 21 against run 020's record in `runs/signoff.csv`), with every own script and every view
check passing beside it. The whole run took 6 h 19 min on 14 threads. The commits after 5bc9691 change
only documents and run records.

Run 021's figures equal run 020's, the layout that first signed off (commit 4f9bd00, built from run
018's routed database with the ECO stage onward run again): the ECO stage's lines, every slack, the
own scripts' figures and the layout picture are the same. Run 018 had missed hold at FF by 0.03 ps on
`scan_in[5]`, which the ECO stage read at +0.30 ps with both corners loaded: its port budgets then
count from a compromise reference register, not the one nearest the fast corner's mean as in
sign-off. The stage now reads each corner alone as sign-off does (`flow/eco_check.tcl`), and where no
data cell of a hold path can be slowed it moves the capture register's clock leaf buffer to a faster
threshold (LVT to SLVT, +2.44 ps at FF).

The figures below are run 021's, from the layout of commit 5bc9691, unless the row names another run;
the run's main figures are in `runs/signoff.csv` (run 020's record, which run 021's record check
matched).

RTL freeze: the RTL is frozen at commit dba1257 (`rtl/`, unchanged since). A later RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`. The die outline follows from 54%
starting utilization of the synthesised netlist (the plan's Floorplan section): 152.879 um by 212.431 um
(32,476 um2) at RTL freeze, and 152.187 um by 211.462 um (32,182 um2) since synthesis keeps every
register's name (628dcc7, 102,771 cells). `die_area_um2` of at most 32,477 is a locked goal.

| Target | Goal | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.111 ns, slack >= 0 | +13.0 ps (func) in signoff's timing on extracted parasitics | [runs/021](runs/021_release_run.rst) |
| hold, func | slack >= 0 at every corner | +2.4 ps at FF (scan_in[5] to a scan input), +8.8 at TT, +18.6 at SS | [runs/021](runs/021_release_run.rst) |
| shift mode at 100 MHz | slack >= 0 | setup +4,486.9 ps at SS, hold +2.4 ps at FF | [runs/021](runs/021_release_run.rst) |
| adder loop, setup at SS (result register through the operand select into the first stage) | slack >= 0 | +302.6, +284.6 and +262.9 ps in channels 0, 1 and 2, skew -14.3, -0.4 and +11.7 ps; hold at FF +10.7, +14.5, +15.4 ps (`scripts/physical_report.py`; launch and capture arrivals in doc/plan.rst, Timing closure) | [runs/021](runs/021_release_run.rst) |
| channel trees, insertion and skew at SS | as small as the binding paths allow (plan, Timing closure) | 394 to 483 ps, skew 61.3 to 81.0 ps; free-running registers 460 to 477 ps | [runs/021](runs/021_release_run.rst) |
| clock slew | at most 60 ps at TT | 49.6 ps at TT on the worst of 19,760 clock pins (`scripts/physical_report.py`); the clocks check passes | [runs/021](runs/021_release_run.rst) |
| port registers against the mean arrival | signoff's allowance | 42.4 ps at SS against 55.6 ps (5% of the period) (signoff's clocks check) | [runs/021](runs/021_release_run.rst) |
| data slew | at most 320 ps (Liberty) | no pin over 320 ps at any corner (electrical passes); on the extraction the ECO stage read no net over 288 ps | [runs/021](runs/021_release_run.rst) |
| throughput, lowest channel | 1000 products per kcycle | 1000 | [runs/021](runs/021_release_run.rst) |
| drain latency, last product to last sum | at most 133 cycles | 124 in the workload | [runs/021](runs/021_release_run.rst) |
| cells | planned about 50,000, ceiling 100,000 (x1.5 at synthesis) | 106,203 placed cells with taps, clock and hold buffers (`scripts/physical_report.py`); 102,777 cells at synthesis (size passes) | [runs/021](runs/021_release_run.rst) |
| die area | at most 32,477 um2 | 32,182 um2 (152.187 x 211.462 um) | [runs/021](runs/021_release_run.rst) |
| utilization | 54% at the floorplan | 57.0% of the core after routing | [runs/021](runs/021_release_run.rst) |
| SLVT share | at most 25% of cells | 0.52% (554 of 106,203) | [runs/021](runs/021_release_run.rst) |
| static IR drop | at most 3% per rail | 1.86% on the worse rail, from the M9 pins (*estimate*: SRAMs at 1.5 mW each) | [runs/021](runs/021_release_run.rst) |
| power | recorded | 52.77 mW in signoff's workload at TT (*estimate*: the SRAMs at 1.5 mW each); 64.97 mW in the idle-ratio script's sustained window, 29.83 mW of it in the SRAMs | [runs/021](runs/021_release_run.rst) |
| idle power ratio | at most 15% | 1.36% at TT: standard cells 0.479 mW idle against 35.14 mW sustained (`scripts/idle_ratio.py`, extracted parasitics, final netlist's activity) | [runs/021](runs/021_release_run.rst) |
| detailed route | converged, no violations | 0 violations after 8 iterations (38,748, 6,162, 4,623, 155, 13, 1, 1, 0), router 3 h 29 min on 14 threads, 40.9 GB | [runs/021](runs/021_release_run.rst) |
| DRC, LVS | clean | DRC passes (0 violations; 33,819 markers in the rules that stock blocks break too, not judged); LVS passes (metal and vias traced, no device extraction in the kit) | [runs/021](runs/021_release_run.rst) |
| equivalence with the RTL | proved | equiv and rtl pass | [runs/021](runs/021_release_run.rst) |
| scan | 17 chains shift clean | 17 chains (15 of 1,200, one of 1,199, one of 26), 42,247 bits, no error; every scan port buffered (electrical's port-buffer item passes) | [runs/021](runs/021_release_run.rst) |
| no unknown control output after reset | none | 501 samples, none unknown (`scripts/xcheck.py`) | [runs/021](runs/021_release_run.rst) |
| coverage | 90% lines and branches | passes; 99.7% lines, 99.6% branches | [runs/021](runs/021_release_run.rst) |
| mutants | 85% of 30, 70% of 20 control | passes; 93.3% of all, 85% of control; survivor 27 proved unreachable | [runs/021](runs/021_release_run.rst), [runs/019](runs/019_survivor_27_proof.rst) |
| planted faults | every one caught | 5 of 5 caught | [runs/021](runs/021_release_run.rst) |

Figures marked *estimate* rest on the SRAM's Liberty view, which the kit gives at the typical corner
only: sign-off times the SRAM pins at SS and FF from that view with a 10% derate, and the power
configuration counts 1.5 mW for each SRAM. Every path into or out of an SRAM is timed that way.

Closed: the specification and review table, the reference model and its vectors, the RTL at three
channels (frozen), the testbench with coverage and mutants in CI, every mutant survivor answered
(survivor 27 by a proof, runs/019), five planted faults, the constraints by mode, the flow from a clean
checkout to GDS with a converged detailed route and a scripted ECO stage on sign-off's own extraction
read at each corner alone, the register names, data and clock slew, port buffers on every scan port,
setup and hold in both modes at every corner, routing, DRC and LVS, the loop's timing and the idle
ratio on the routed layout, the own scripts, the hand-off views with their checks, SIGNOFF PASS, and release 1.0: one `make
signoff SIGNOFF_MODE=--release` from a clean clone of 5bc9691 (run 021). `signoff/pending` is empty.

Open, and listed: hold at FF stands at +2.4 ps, under the ECO stage's own 5 ps margin, and the
stage's hold pass (hold cells with a routed round) has never run to its end. The whole `make signoff`
takes 6 h 19 min here (run 021), more than the five hours aimed at; the detailed route alone takes
3 h 37 min. CI took 25 to 28 minutes in its last runs, more than the 20 minutes aimed at.

The channel count was set to 3 from the first synthesis, the value in the accepted range of 3 to 5
nearest to the planned 50,000 cells; the plan's size is corrected to about 105,000 cells with six SRAMs.
Flat timing across levels does not apply, since the block is one level. The runs and their records are
in [runs/](runs/index.rst).

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its SIGNOFF PASS counts as
signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), SymbiYosys
for the three proofs in `tests/formal/` (with Yices for `queue_oldest.sby`), and Python 3 with pytest.

## Use

- `make ci` is the test command. It runs the model tests, the adder's unit test, signoff's lock,
  design, bench, coverage and mutants checks, the flow through global placement with its own checks
  (unconstrained endpoints, unmatched constraints, macros, supplies, floorplan and scan targets), and
  signoff's early check on the placed database. A run from a clean clone of commit d3c440e, with an empty HOME, took 25 minutes on 15 cores, and ended with `ci: 5 passed, 0 failed`.
- `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco` and
  `make final` run the flow stages into `build/flow/`, on 14 threads (`NUM_CORES`, pinned so that a
  rebuild repeats). `make eco` extracts the routed database with sign-off's own set-up and repairs the
  last setup, hold and slew misses on it (`flow/eco.tcl`, `runs/014_eco_stage.rst`,
  `runs/017_eco_slew_round.rst`).
- `make signoff` is the release run: it cleans the flow, rebuilds to GDS with the ECO stage, then runs
  `make signoff-checks`: `signoff run -j 7 --record signoff/rdu.toml`, and beside it a second
  extraction of the same layout by the same command (`--only parasitics`, into
  `build/handoff_extract/`), on which the project's own scripts (`scripts/own_checks.mk`: scan flush,
  four-state check, idle ratio, physical report) and `make views` run in parallel while the sign-off
  run goes on. Each corner's SPEF of the second extraction must equal the sign-off run's line for
  line but for the `*DATE` line of its header, or the target fails. `make signoff-checks` runs this
  part alone on the layout in `build/flow/`; on run 015's layout it took 62 min 25 s, the own scripts
  and views done 10 minutes before the sign-off run (runs/017). Each step's start is logged in `build/signoff_stages.txt` and the sign-off
  run's output in `build/signoff.log`. In run 021, the release run, it took 5 h 17 min to GDS (3 h 37 min
  of it in the detailed route) and 1 h 2 min for `make signoff-checks`, 6 h 19 min in all. In run 015 (own scripts and views still after the sign-off run)
  it took 4 h 25 min to GDS (3 h 7 min of it in the detailed route, on 14 threads), 1 h 3 min for the
  sign-off run, and the own scripts and views about another 70 minutes. It needs about 40 GB of memory
  in the detailed route, so nothing else large can run beside it on a 48 GB machine.
- `make views` writes the hand-off views into `build/views/` from the final database and the
  sign-off extraction: GDS, abstract LEF, netlists with and without supplies, SDC for func and shift,
  SPEF and Liberty at SS, TT and FF, each timing view in an OpenROAD session of its own, and a
  `README.txt` for the integrator. It then checks them: the GDS read back by KLayout against the
  netlist, the abstract against the database (pin edges, layers, outline), and each Liberty model
  against the block's own timing at its corner on a few port arcs. `make views-spoil VIEWS_SPOIL=NAME`
  runs one of these checks on a spoiled copy of the views, and must fail (the names are in
  `scripts/views_spoil.py`).
- `python3 model/make_cases.py` regenerates the testbench vectors in `tests/cases/`.
- `sby -d build/formal/idle_head -f tests/formal/idle_head.sby` and the same for `ingress_head.sby`,
  from the repository root, prove that the channel gate's ingress term never decides its clear.
  `sby -d build/formal/queue_oldest -f tests/formal/queue_oldest.sby` proves that no port of the
  write-back queue takes its write from slot 4, so mutant survivor 27 changes no behaviour
  ([runs/019](runs/019_survivor_27_proof.rst), about one minute).
  `tests/faults/` holds the patches that sign-off plants as faults.

`build/` holds every generated result and is not part of the repository.
