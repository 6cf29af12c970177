# Moorhen-RDU

Moorhen-RDU is a hard macro that sums rows of IEEE 754 binary64 products for sparse matrix-vector and
dot products. Each of its three channels takes one product per cycle from a multiplier lane and reduces
rows of any length to one sum each, without stalling, with one eight-stage adder and two 64x64 SRAM
buffers in the single-adder, two-buffer interleave of Zhuo and Prasanna ("High-Performance and
Area-Efficient Reduction Circuits on FPGAs", Section 3). A round-robin merge sends the sums out through
one result port, and a register port on its own 100 MHz clock holds enables and status. The block is
built flat on ASAP7 at 900 MHz, 152.187 um by 211.462 um.

<img src="runs/run022_routed.png" alt="Routed layout of run 022" width="260">

The routed layout of run 022, the build of release 1.1, drawn by `scripts/layout_picture.py` from its
DEF: channels 0, 1 and 2 in orange, blue and green, SRAMs in black, shared logic, clock-tree and hold
buffers in grey, fill in light grey.

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the schedule, clocking,
floorplan, budgets and timing closure in [doc/plan.rst](doc/plan.rst), the design review with the test
for each finding in [doc/design_review.rst](doc/design_review.rst), what the level above must do in
[doc/integration.rst](doc/integration.rst), and the release and its views in
[doc/release.rst](doc/release.rst).

## Status

**Release 1.1 is commit ca4bd74.** Its layout comes from run 022
([runs/022](runs/022_router_load_and_eco_round.rst)): one `make signoff` on a clean clone of commit
009fa3c with an empty build folder, 14 threads, 2 h 16 min in all (flow to GDS 1 h 40 min, detailed
route 43 min, sign-off part 36 min). It ended **SIGNOFF PASS** (28 checks passed; not applicable:
lock, frozen, antenna, rebuilt, levels, record) with every own script and every view check passing
beside it, and its figures are the record in `runs/signoff.csv`. `signoff run --release` then passed
on that layout at commit ca4bd74, whose flow inputs equal 009fa3c's. Release 1.0 (commit
5bc9691, run 021) is described with 1.1 in [doc/release.rst](doc/release.rst).

What 1.1 changed: the clock tree keeps its double-spacing rule only on the trunks that span 50 um
or more, which cut the detailed router's CPU to about 45% of 1.0's, and the ECO stage's hold pass runs
for every endpoint under its own 5 ps margin ([doc/release.rst](doc/release.rst)).

**Release 1.2 is in progress and not signed off.** It adds 1,144 spare cells in 88 clusters for
metal-only changes, drives each bit of the ID register's version field from a tie cell of its own with
a spare tie of the other value beside it, and moves the clock tree's far leaf buffers to their
registers. Its first `make signoff` from a clean clone (run 023,
[runs/023](runs/023_spares_and_release_build.rst), commit ea732a2) brought the worst clock pin from
59.5 ps to 44.7 ps at TT, but ended SIGNOFF FAIL: two port registers arrived 62.4 ps after the mean at
SS (limit 55.6 ps), and the pin placer had moved 125 pins off 1.1's places. The flow now holds 1.1's
outline and pins, and the ECO stage opens with a pass (`flow/eco_ports.tcl`) that, on run 023's routed
database, brought both registers inside the limit with three clock-cell threshold swaps; no `make
signoff` of those commits has run yet, and the metal-only change (`make metal-eco`, `make metal-eco-signoff`) has been run only
up to global route.

The figures below are run 022's, from the layout of release 1.1, unless the row names another run.

RTL freeze: the RTL is frozen at commit dba1257 (`rtl/`, unchanged since). A later RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`. The die outline follows from 54%
starting utilization of the synthesised netlist (the plan's Floorplan section): 152.879 um by 212.431 um
(32,476 um2) at RTL freeze, and 152.187 um by 211.462 um (32,182 um2) since synthesis keeps every
register's name (628dcc7, 102,771 cells). `die_area_um2` of at most 32,477 is a locked goal.

| Target | Goal | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.111 ns, slack >= 0 | +18.5 ps (func) in signoff's timing on extracted parasitics, SRAM A read data to the adder's first stage | [runs/022](runs/022_router_load_and_eco_round.rst) |
| hold, func | slack >= 0 at every corner | +5.1 ps at FF (channel 0's write-back queue to SRAM A's write data), +12.6 at TT, +16.8 at SS | [runs/022](runs/022_router_load_and_eco_round.rst) |
| shift mode at 100 MHz | slack >= 0 | setup +4,486 ps at SS, hold +5.1 ps at FF | [runs/022](runs/022_router_load_and_eco_round.rst) |
| adder loop, setup at SS (result register through the operand select into the first stage) | slack >= 0 | +307.7, +279.9 and +260.2 ps in channels 0, 1 and 2, skew -15.4, +0.1 and +14.8 ps; hold at FF +11.0, +14.1, +14.2 ps (`scripts/physical_report.py`; run 020's launch and capture arrivals in doc/plan.rst, Timing closure) | [runs/022](runs/022_router_load_and_eco_round.rst) |
| channel trees, insertion and skew at SS | as small as the binding paths allow (plan, Timing closure) | 405 to 501 ps, skew 68.6 to 88.4 ps; free-running registers 462 to 486 ps | [runs/022](runs/022_router_load_and_eco_round.rst) |
| clock slew | at most 60 ps at TT | 59.5 ps at TT on the worst of 19,760 clock pins (`scripts/physical_report.py`), 0.5 ps under the limit (listed below); the clocks check passes | [runs/022](runs/022_router_load_and_eco_round.rst) |
| port registers against the mean arrival | signoff's allowance | 44.5 ps at SS against 55.6 ps (5% of the period) (signoff's clocks check) | [runs/022](runs/022_router_load_and_eco_round.rst) |
| data slew | at most 320 ps (Liberty) | no pin over 320 ps at any corner, worst 268.4 ps at SS (electrical passes); on the extraction the ECO stage read no net over 288 ps | [runs/022](runs/022_router_load_and_eco_round.rst) |
| throughput, lowest channel | 1000 products per kcycle | 1000 | [runs/022](runs/022_router_load_and_eco_round.rst) |
| drain latency, last product to last sum | at most 133 cycles | 124 in the workload | [runs/022](runs/022_router_load_and_eco_round.rst) |
| cells | planned about 50,000, ceiling 100,000 (x1.5 at synthesis) | 106,220 placed cells with taps, clock and hold buffers (`scripts/physical_report.py`); 102,771 cells at synthesis, 91,960 without buffers and ties (size passes) | [runs/022](runs/022_router_load_and_eco_round.rst) |
| die area | at most 32,477 um2 | 32,182 um2 (152.187 x 211.462 um) | [runs/022](runs/022_router_load_and_eco_round.rst) |
| utilization | 54% at the floorplan | 57.0% of the core after routing | [runs/022](runs/022_router_load_and_eco_round.rst) |
| SLVT share | at most 25% of cells | 0.53% (565 of 106,220) | [runs/022](runs/022_router_load_and_eco_round.rst) |
| static IR drop | at most 3% per rail | 1.86% on VDD, 1.83% on VSS, from the M9 pins (*estimate*: SRAMs at 1.5 mW each) | [runs/022](runs/022_router_load_and_eco_round.rst) |
| power | recorded | 52.80 mW in signoff's workload at TT (*estimate*: the SRAMs at 1.5 mW each); 65.02 mW in the idle-ratio script's sustained window, 29.83 mW of it in the SRAMs | [runs/022](runs/022_router_load_and_eco_round.rst) |
| idle power ratio | at most 15% | 1.36% at TT: standard cells 0.479 mW idle against 35.19 mW sustained (`scripts/idle_ratio.py`, extracted parasitics, final netlist's activity) | [runs/022](runs/022_router_load_and_eco_round.rst) |
| detailed route | converged, no violations | 0 violations after 5 iterations (35,878, 5,442, 4,263, 187, 0), router 38 min on 14 threads, stage peak 38.7 GB | [runs/022](runs/022_router_load_and_eco_round.rst) |
| DRC, LVS | clean | DRC passes (0 violations; 33,632 markers in the rules that stock blocks break too, not judged); LVS passes (metal and vias traced, no device extraction in the kit) | [runs/022](runs/022_router_load_and_eco_round.rst) |
| equivalence with the RTL | proved | equiv and rtl pass | [runs/022](runs/022_router_load_and_eco_round.rst) |
| scan | 17 chains shift clean | 17 chains (15 of 1,200, one of 1,199, one of 26), 42,247 bits, no error; every scan port buffered (electrical's port-buffer item passes) | [runs/022](runs/022_router_load_and_eco_round.rst) |
| no unknown control output after reset | none | 501 samples, none unknown (`scripts/xcheck.py`) | [runs/022](runs/022_router_load_and_eco_round.rst) |
| coverage | 90% lines and branches | passes; 99.7% lines, 99.6% branches | [runs/022](runs/022_router_load_and_eco_round.rst) |
| mutants | 85% of 30, 70% of 20 control | passes; 93.3% of all, 90% of control; survivor 27 proved unreachable | [runs/022](runs/022_router_load_and_eco_round.rst), [runs/019](runs/019_survivor_27_proof.rst) |
| planted faults | every one caught | 5 of 5 caught | [runs/022](runs/022_router_load_and_eco_round.rst) |

Figures marked *estimate* rest on the SRAM's Liberty view, which the kit gives at the typical corner
only: sign-off times the SRAM pins at SS and FF from that view with a 10% derate, and the power
configuration counts 1.5 mW for each SRAM. Every path into or out of an SRAM is timed that way.

Closed: the specification and review table, the reference model and its vectors, the RTL at three
channels (frozen), the testbench with coverage and mutants in CI, every mutant survivor answered
(survivor 27 by a proof, runs/019), five planted faults, the constraints by mode, the flow from a clean
checkout to GDS with a converged detailed route and a scripted ECO stage on sign-off's own extraction
read at each corner alone, the register names, data and clock slew, port buffers on every scan port,
setup and hold in both modes at every corner, routing, DRC and LVS, the loop's timing and the idle
ratio on the routed layout, the own scripts, the hand-off views with their checks, SIGNOFF PASS,
release 1.0 (run 021), and release 1.1: one `make signoff` from a clean checkout in 2 h 16 min with
the detailed router's CPU and time at about 45% of 1.0's, and hold at FF back above the ECO stage's
5 ps margin (run 022). For release 1.2: the spare cells and version ties with their own check in CI,
spare flops on a clock branch of their own and off the scan chains, the design review's ECO-readiness
findings ER-R1 to ER-R5 in [doc/design_review.rst](doc/design_review.rst), and the clock slew margin
(44.7 ps at TT in run 023, limit 60 ps). `signoff/pending` is empty.

Open, and listed:

- Release 1.2 is not signed off (above). What remains: one `make signoff` from a clean checkout of a
  commit with the held pins and the ECO stage's port register swaps, `signoff run --release` on it, and
  the metal-only change on its final database with `signoff run signoff/rdu_eco.toml`.
- The detailed route still peaks at 38.9 GB (run 023; 1.0: 40.9 GB), against the aim of about 30 GB.
  The router keeps every routed tile of a quarter of the die until that quarter is done, so its memory
  follows the die's area (run 022).
- The first routing iteration left 35,756 violations in run 023 (1.1: 35,878, 1.0: 38,748), against
  the aim of about half (run 022).
- The ECO stage's routed round, and so any metal-only round, passes over the whole die: run 022's
  peaked at 41.2 GB and took 23 min 31 s for 143 hold cells. It must run alone on a 48 GB machine.
- CI took 25 to 28 minutes in its last runs, more than the 20 minutes aimed at.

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
  rebuild repeats). `make eco` extracts the routed database with sign-off's own set-up, brings port registers
  inside sign-off's arrival limit (`flow/eco_ports.tcl`) and repairs the last setup, hold and slew
  misses on it (`flow/eco.tcl`, `runs/014_eco_stage.rst`,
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
  run's output in `build/signoff.log`. In run 022, the build of release 1.1, it took 1 h 40 min to
  GDS (43 min of it in the detailed route, on 14 threads) and 36 min for `make signoff-checks`,
  2 h 16 min in all; run 021 (release 1.0, on a slower machine) took 6 h 19 min. It needs about
  39 GB of memory in the detailed route, so nothing else large can run beside it on a 48 GB machine.
- `make metal-eco` builds the rehearsal of a metal-only change on the final database in `build/flow/`
  (`eco/version_0x02.patch` on a resynthesised copy, `flow/metal_eco.tcl`: version field 0x02 by its
  ties and a spare hold cell on the worst hold endpoint at FF), and `make metal-eco-signoff` signs it
  off with `signoff/rdu_eco.toml`. Its routed round passes over the whole die and must run alone.
  `make freeze-pins` rewrites `flow/pins.tcl` from a final database (`PINS_ODB`).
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
