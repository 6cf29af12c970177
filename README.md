# Moorhen-RDU

Moorhen-RDU is a hard macro that sums rows of IEEE 754 binary64 products for sparse matrix-vector and
dot products. Each of its three channels takes one product per cycle from a multiplier lane and reduces
rows of any length to one sum each, without stalling, with one eight-stage adder and two 64x64 SRAM
buffers in the single-adder, two-buffer interleave of Zhuo and Prasanna ("High-Performance and
Area-Efficient Reduction Circuits on FPGAs", Section 3). A round-robin merge sends the sums out through
one result port, and a register port on its own 100 MHz clock holds enables and status. The block is
built flat on ASAP7 at 900 MHz, 152.187 um by 211.462 um.

<img src="runs/run026_routed.png" alt="Routed layout of run 026" width="260">

The routed layout of run 026, the build of release 1.3, drawn by `scripts/layout_picture.py` from its
DEF: channels 0, 1 and 2 in orange, blue and green, SRAMs in black, spare cells in magenta, shared
logic, clock-tree and hold buffers in grey, fill in light grey.

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the schedule, clocking,
floorplan, budgets and timing closure in [doc/plan.rst](doc/plan.rst), the design review with the test
for each finding in [doc/design_review.rst](doc/design_review.rst), what the level above must do in
[doc/integration.rst](doc/integration.rst), and the release and its views in
[doc/release.rst](doc/release.rst).

## Status

**Release 1.3 is commit 3a3e1ff.** Its layout comes from run 026
([runs/026](runs/026_busy_release.rst)): `make signoff` on a clean clone of commit dbe936f with an
empty build folder, 14 threads. The flow converged (detailed route 47 min, 0 violations) but the ECO
stage's hold pass stopped in its routed round, so `make signoff` failed there. With the hold pass kept
for endpoints below sign-off's limit (commit 8825da3, +4.70 ps read at FF), `make eco-passes`, `make
final` and `make signoff-checks` ran on in the same clone on the same routed database, and sign-off
ended **SIGNOFF PASS** (28 checks passed; not applicable: lock, frozen, antenna, rebuilt, levels,
record) with every own script and view check passing beside it. Its figures are the record in
`runs/signoff.csv`, and `signoff run --release` passed on that layout at commit 3a3e1ff. Releases
1.2 (commit 4b85096, run 024), 1.1 (commit ca4bd74, run 022) and 1.0 (commit 5bc9691, run 021) are
described in [doc/release.rst](doc/release.rst).

What 1.3 changed: BUSY is driven into its `reg_clk` synchronizer straight from each channel's
gate-enable register, which now resets to 0, so a BUSY read no longer shows every channel busy just
after a core reset ends. The sign-off configuration checks that crossing as a plain synchronizer, the
testbench reads BUSY back to back across core reset releases at 200 phases and across both resets
released close together, and the specification gives the figures that verification needs (interface,
plan and integration notes). Constraints, port budgets, outline and pins are 1.2's, and the version
field still reads 0x01.

The metal-only change of run 025 ([runs/025](runs/025_metal_only_change.rst)) is a rehearsal on 1.2's
final database, signed off with `signoff/rdu_eco.toml` (**SIGNOFF PASS**, 29 passed). Its scripts
stay in the tree outside the build and CI and run at commit 2a1af6e, on 1.2's RTL and layout (see Use).

The figures below are run 026's, from the layout of release 1.3, unless the row names another run.

RTL freeze: the RTL was frozen at commit dba1257 and has changed twice since. Commit 7fdc822 drives the
version field from kept tie cells (review finding ER-R2, [runs/023](runs/023_spares_and_release_build.rst)),
and commit 5d2093e takes BUSY from the gate-enable register alone, made from the failing BUSY test of
[runs/026](runs/026_busy_release.rst). A later RTL change needs a reason from a report, a review or a
failing test, recorded in `runs/`. The die outline follows from 54% starting utilization of the
synthesised netlist (the plan's Floorplan section): 152.879 um by 212.431 um (32,476 um2) at RTL
freeze, and 152.187 um by 211.462 um (32,182 um2) since synthesis keeps every register's name
(628dcc7, 102,771 cells); since commit 90cc48b the flow holds that outline and release 1.1's pins.
`die_area_um2` of at most 32,477 is a locked goal.

| Target | Goal | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.111 ns, slack >= 0 | +26.3 ps (func) in signoff's timing on extracted parasitics, channel 2's ingress head to its scheduler's issue row | [runs/026](runs/026_busy_release.rst) |
| hold, func | slack >= 0 at every corner | +4.7 ps at FF (`prod_value[77]` into channel 1's ingress), +5.1 at TT, +6.3 at SS | [runs/026](runs/026_busy_release.rst) |
| shift mode at 100 MHz | slack >= 0 | setup +4,488.4 ps at SS, hold +4.7 ps at FF | [runs/026](runs/026_busy_release.rst) |
| adder loop, setup at SS (result register through the operand select into the first stage) | slack >= 0 | +293.2, +280.2 and +240.8 ps in channels 0, 1 and 2, skew -3.6, -4.2 and +11.7 ps; hold at FF +15.8, +48.2, +16.5 ps (`scripts/physical_report.py`) | [runs/026](runs/026_busy_release.rst) |
| channel trees, insertion and skew at SS | as small as the binding paths allow (plan, Timing closure) | channel registers 410.5 to 506.2 ps, skew 49.6 to 85.0 ps; free-running registers with the spare flops 425.5 to 492.3 ps | [runs/026](runs/026_busy_release.rst) |
| clock slew | at most 60 ps at TT | 58.4 ps at TT on the worst of 19,352 clock pins (channel 1's skid; signoff's clocks check), 62.0 at SS, 58.0 at FF (`scripts/physical_report.py`) | [runs/026](runs/026_busy_release.rst) |
| port registers against the mean arrival | signoff's allowance | 47.5 ps at SS against 55.6 ps (5% of the period) (signoff's clocks check) | [runs/026](runs/026_busy_release.rst) |
| data slew | at most 320 ps (Liberty) | no pin over 320 ps at any corner, worst 266.7 ps at SS (electrical passes); on the extraction the ECO stage read no net over 288 ps | [runs/026](runs/026_busy_release.rst) |
| throughput, lowest channel | 1000 products per kcycle | 1000 | [runs/026](runs/026_busy_release.rst) |
| drain latency, last product to last sum | at most 133 cycles | 124 in the workload | [runs/026](runs/026_busy_release.rst) |
| cells | planned about 50,000, ceiling 100,000 (x1.5 at synthesis) | 107,349 placed cells with taps, spares, clock and hold buffers (`scripts/physical_report.py`); 102,828 cells at synthesis, 91,993 without buffers and ties (size passes) | [runs/026](runs/026_busy_release.rst) |
| die area | at most 32,477 um2 | 32,182 um2 (152.187 x 211.462 um) | [runs/026](runs/026_busy_release.rst) |
| utilization | 54% at the floorplan | 57.42% of the core after routing | [runs/026](runs/026_busy_release.rst) |
| spare cells | about 1% of the cells, every cell within about 15 um of a cluster | 1,152 in 88 clusters (1.07% of the placed cells, 0.74% of the cell area), 13.86 um at most; every version bit's load within 3.11 um of a tie of each value (`scripts/check_spares.py`) | [runs/026](runs/026_busy_release.rst) |
| SLVT share | at most 25% of cells | 0.66% (707 of 107,349) | [runs/026](runs/026_busy_release.rst) |
| static IR drop | at most 3% per rail | 1.86% on VDD, 1.82% on VSS, from the M9 pins (*estimate*: SRAMs at 1.5 mW each) | [runs/026](runs/026_busy_release.rst) |
| power | recorded | 53.30 mW in signoff's workload at TT (*estimate*: the SRAMs at 1.5 mW each, 29.41 mW of it) | [runs/026](runs/026_busy_release.rst) |
| idle power ratio | at most 15% | 2.87% at TT: standard cells 1.025 mW idle (`scripts/idle_ratio.py`, extracted parasitics, final netlist's activity); the spare flops' clock branch runs in idle too | [runs/026](runs/026_busy_release.rst) |
| detailed route | converged, no violations | 0 violations after 6 iterations (35,012, 5,280, 4,224, 123, 5, 0), router stage 47 min on 14 threads, 39.3 GB peak | [runs/026](runs/026_busy_release.rst) |
| DRC, LVS | clean | DRC passes (0 violations; 34,706 markers in the rules that stock blocks break too, not judged); LVS passes (metal and vias traced, no device extraction in the kit) | [runs/026](runs/026_busy_release.rst) |
| pins | 1.1's | the 444 signal pins equal `flow/pins.tcl` (written from release 1.1's final database) in layer, place and size; the abstract matches the database | [runs/026](runs/026_busy_release.rst) |
| equivalence with the RTL | proved | equiv and rtl pass | [runs/026](runs/026_busy_release.rst) |
| scan | 17 chains shift clean | 17 chains (15 of 1,200, one of 1,199, one of 33), 19,232 flops, 42,240 bits, no error; the 88 spare flops on no chain; every scan port buffered | [runs/026](runs/026_busy_release.rst) |
| no unknown control output after reset | none | 501 samples, none unknown (`scripts/xcheck.py`) | [runs/026](runs/026_busy_release.rst) |
| coverage | 90% lines and branches | passes; 99.7% lines, 99.6% branches | [runs/026](runs/026_busy_release.rst) |
| mutants | 85% of 30, 70% of 20 control | passes; 93.3% of all, 85.0% of control; survivor 27 proved unreachable, survivor 9 a power-up fault that the mutant runs' all-ones start hides (listed below) | [runs/026](runs/026_busy_release.rst), [runs/019](runs/019_survivor_27_proof.rst) |
| planted faults | every one caught | 5 of 5 caught | [runs/026](runs/026_busy_release.rst) |

Figures marked *estimate* rest on the SRAM's Liberty view, which the kit gives at the typical corner
only: sign-off times the SRAM pins at SS and FF from that view with a 10% derate, and the power
configuration counts 1.5 mW for each SRAM. Every path into or out of an SRAM is timed that way.

Closed: the specification and review table, the reference model and its vectors, the RTL at three
channels (frozen), the testbench with coverage and mutants in CI, five planted faults, the constraints
by mode, the flow from a clean checkout to GDS with a converged detailed route and a scripted ECO
stage on sign-off's own extraction read at each corner alone, the register names, data and clock
slew, port buffers on every scan port, setup and hold in both modes at every corner, routing, DRC and
LVS, the loop's timing and the idle ratio on the routed layout, the own scripts, the hand-off views
with their checks, SIGNOFF PASS, releases 1.0 (run 021), 1.1 (run 022) and 1.2 (run 024, with spare
cells, version ties and the ECO-readiness findings ER-R1 to ER-R5 in
[doc/design_review.rst](doc/design_review.rst)), the metal-only change on 1.2's database (run 025),
and release 1.3 (run 026): BUSY read 0 across every core reset release, checked by the testbench
(it fails on 1.2's RTL), the busy crossing signed off as a plain synchronizer, and the
specification's figures for verification. `signoff/pending` is empty.

Open, and listed:

- The ECO stage's hold pass has never run to its end on a full layout. In run 026 its routed round for
  two hold cells stopped three times on scan pins without an access point (DRT-1231), with 94 more M2
  spacing violations at each restart, and the cause was not found. The pass now runs only below 0 ps
  at FF, so hold at FF is +4.7 ps, under the stage's own 5 ps margin.
- Clock slew at TT is 58.4 ps on channel 1's skid register, 1.6 ps inside the limit of 60 ps (1.2:
  46.0 ps). Why this pin is slower than in 1.2 was not traced.
- Mutant survivor 9 (channel 0's gate enable with its reset term inverted) is a power-up fault: with
  the gate enable at 0 at power-up the channel is never reset. The testbench catches it from an
  all-zeros or random start (a lockstep copy outside the repository, run 026), but sign-off's mutant
  runs start every flop at 1, and no port sequence can set the power-up state, so it survives.
  Survivors 90 and 101 change power only (run 012).
- A register request taken at the `reg_clk` edge at which the synchronized register reset rises is
  applied for that one cycle with its acknowledge masked, and then cleared by the reset. An ENABLE
  write caught there can clear a channel's enable for one `reg_clk` cycle. This was found by reading
  the RTL and is not tested.
- The BUSY sweep catches the old fault at only 10 of its 200 release phases, since the pulse must be
  taken by the synchronizer at an edge that a read is served two edges after.
- The metal-only change's setup estimate for its hold spare was 27 ps optimistic (+31.0 ps estimated,
  +3.8 ps in sign-off, run 025): the script has no wire estimate for the spare's new nets, and it
  tries the HB4 hold cell before the faster HB1. Its routed round changed the wires of 99 other nets,
  48 of them clock nets, which were not traced one by one.
- The detailed route peaks at 39.3 GB (run 026; 1.2: 39.9 GB), against the aim of about 30 GB. The
  router keeps every routed tile of a quarter of the die until that quarter is done, so its memory
  follows the die's area (run 022).
- The first routing iteration left 35,012 violations in run 026 (1.2: 35,179, 1.0: 38,748), against
  the aim of about half (run 022).
- Any routed ECO or metal-only round passes over the whole die: run 022's peaked at 41.2 GB and took
  23 min 31 s for 143 hold cells, and run 026's reached 42.3 GB. It must run alone on a 48 GB machine.
- The skew of the channel registers at SS reached 85.0 ps in channel 0 (1.2: 96.0 ps in channel 1).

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
  signoff's early check on the placed database. A run of `.ci/run` from a clean clone of commit 8825da3, with an empty HOME, took 12 min 46 s on 15 cores beside the layout and sign-off of run 026, and ended with `ci: 5 passed, 0 failed`.
- `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco` and
  `make final` run the flow stages into `build/flow/`, on 14 threads (`NUM_CORES`, pinned so that a
  rebuild repeats). `make eco` extracts the routed database with sign-off's own set-up, brings port registers
  inside sign-off's arrival limit (`flow/eco_ports.tcl`) and repairs the last setup, hold and slew
  misses on it (`flow/eco.tcl`, `runs/014_eco_stage.rst`,
  `runs/017_eco_slew_round.rst`). Its hold pass, which adds hold cells and routes them in a round over
  the whole die, runs only for endpoints that the fast corner alone reads below 0 ps.
- `make signoff` is the release run: it cleans the flow, rebuilds to GDS with the ECO stage, then runs
  `make signoff-checks`: `signoff run -j 7 --record signoff/rdu.toml`, and beside it a second
  extraction of the same layout by the same command (`--only parasitics`, into
  `build/handoff_extract/`), on which the project's own scripts (`scripts/own_checks.mk`: scan flush,
  four-state check, idle ratio, physical report) and `make views` run in parallel while the sign-off
  run goes on. Each corner's SPEF of the second extraction must equal the sign-off run's line for
  line but for the `*DATE` line of its header, or the target fails. `make signoff-checks` runs this
  part alone on the layout in `build/flow/`; on run 015's layout it took 62 min 25 s, the own scripts
  and views done 10 minutes before the sign-off run (runs/017). Each step's start is logged in `build/signoff_stages.txt` and the sign-off
  run's output in `build/signoff.log`. In run 026, the build of release 1.3, the flow took 1 h 17 min
  to the routed database (47 min of it in the detailed route, on 14 threads), the ECO stage 19 min
  with its extraction, the finish 6 min and `make signoff-checks` 29 min, about 2 h 11 min without
  the hold round that failed (run 024, release 1.2: 2 h 23 min; run 021, release 1.0, on a slower
  machine: 6 h 19 min). It needs about 40 GB of memory in the detailed route, so nothing else large can run
  beside it on a 48 GB machine.
- The metal-only change on release 1.2 (run 025: `scripts/metal_eco.mk`, `flow/metal_eco.tcl`,
  `eco/version_0x02.patch`, `signoff/rdu_eco.toml`) is kept in the tree outside the build and CI. It
  was made for 1.2's RTL and final database and runs at commit 2a1af6e (`make metal-eco`, then `make
  metal-eco-signoff`, after `make signoff` there), as [doc/release.rst](doc/release.rst) describes.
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
