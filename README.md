# Moorhen-RDU

Moorhen-RDU is a hard macro that sums rows of IEEE 754 binary64 products for sparse matrix-vector and
dot products. Each of its three channels takes one product per cycle from a multiplier lane and reduces
rows of any length to one sum each, without stalling, with one eight-stage adder and two 64x64 SRAM
buffers in the single-adder, two-buffer interleave of Zhuo and Prasanna ("High-Performance and
Area-Efficient Reduction Circuits on FPGAs", Section 3). A round-robin merge sends the sums out through
one result port, and a register port on its own 100 MHz clock holds enables and status. The block is
built flat on ASAP7 at 900 MHz, 152.187 um by 211.462 um.

<img src="runs/run024_routed.png" alt="Routed layout of run 024" width="260">

The routed layout of run 024, the build of release 1.2, drawn by `scripts/layout_picture.py` from its
DEF: channels 0, 1 and 2 in orange, blue and green, SRAMs in black, spare cells in magenta, shared
logic, clock-tree and hold buffers in grey, fill in light grey.

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the schedule, clocking,
floorplan, budgets and timing closure in [doc/plan.rst](doc/plan.rst), the design review with the test
for each finding in [doc/design_review.rst](doc/design_review.rst), what the level above must do in
[doc/integration.rst](doc/integration.rst), and the release and its views in
[doc/release.rst](doc/release.rst).

## Status

**Release 1.2 is commit 4b85096.** Its layout comes from run 024
([runs/024](runs/024_release_1_2.rst)): one `make signoff` on a clean clone of commit a19c40d with an
empty build folder, 14 threads, 2 h 23 min in all (flow to GDS 1 h 47 min, detailed route 51 min,
sign-off part 36 min). Every item of that sign-off run was within its limit; it ended SIGNOFF FAIL only
on the line that the pending row for run 023's port register miss no longer matched a failure. With
that row removed (commit fd5de19, no flow input), `make signoff-checks` on the same layout ended
**SIGNOFF PASS** (28 checks passed; not applicable: lock, frozen, antenna, rebuilt, levels, record)
with every own script and every view check passing beside it, and its figures are the record in
`runs/signoff.csv`. `signoff run --release` then passed on that layout at commit 4b85096, whose flow
inputs equal a19c40d's. Releases 1.1 (commit ca4bd74, run 022) and 1.0 (commit 5bc9691, run 021) are
described in [doc/release.rst](doc/release.rst).

What 1.2 changed: 1,144 spare cells in 88 clusters (inverters, buffer, NAND2, NOR2, AO21, OA21, XOR2,
two hold cells, a scan flop and a tie of each value), the ID register's version field driven bit by bit
from tie cells of its own with a spare tie of the other value beside each (8 more spares), spare flops
on a free-running clock branch of their own and off the scan chains, leaf clock buffers moved to their
registers (worst clock pin 59.5 ps in 1.1, 46.0 ps now, at TT), 1.1's outline and pins held, and an ECO
pass that brings late port registers inside sign-off's arrival limit. Function, constraints, port
budgets and pins are 1.1's, and the version field reads 0x01.

The metal-only change (`make metal-eco`, `make metal-eco-signoff`; a rehearsal on 1.2's final database,
not a release): on 1.2's final database, run 025 ([runs/025](runs/025_metal_only_change.rst)) set the
version field to 0x02 by moving two bits' loads to their spare ties and put a spare HB4 hold cell
before the worst hold endpoint at FF, with no cell added, moved, swapped or resized and the fill in
place. Seven nets changed connections and were rerouted; the round's router went 101, 96, 96, 3, 2, 2,
0 in 29 min, peaked at 42.6 GiB, and changed the wires of 99 other nets. `signoff run
signoff/rdu_eco.toml` ended **SIGNOFF PASS** (29 passed; frozen base layers, pins and outline 0
changes; equivalence with the patched RTL resynthesised; the patched bench reads ID 0x52440203). The
hold endpoint went from +5.1 ps to above +12.0 ps at FF, but the spare made it the worst setup path,
+3.8 ps at SS where the script had estimated +31.0 ps (listed below).

The figures below are run 024's, from the layout of release 1.2 (built from commit a19c40d, released as commit 4b85096), unless the row names another run.

RTL freeze: the RTL was frozen at commit dba1257 and has changed once since, in commit 7fdc822, which
drives the version field from kept tie cells and takes the version as a parameter; its reason, the
review finding ER-R2, is recorded in [runs/023](runs/023_spares_and_release_build.rst). A later RTL
change needs a reason from a report, a review or a failing test, recorded in `runs/`. The die outline
follows from 54% starting utilization of the synthesised netlist (the plan's Floorplan section):
152.879 um by 212.431 um (32,476 um2) at RTL freeze, and 152.187 um by 211.462 um (32,182 um2) since
synthesis keeps every register's name (628dcc7, 102,771 cells); since commit 90cc48b the flow holds that
outline and release 1.1's pins. `die_area_um2` of at most 32,477 is a locked goal.

| Target | Goal | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.111 ns, slack >= 0 | +11.8 ps (func) in signoff's timing on extracted parasitics, channel 1's ingress head to its scheduler's issue row | [runs/024](runs/024_release_1_2.rst) |
| hold, func | slack >= 0 at every corner | +5.1 ps at FF (channel 2's skid entry to the merge's result), +12.8 at TT, +11.0 at SS | [runs/024](runs/024_release_1_2.rst) |
| shift mode at 100 MHz | slack >= 0 | setup +4,474.9 ps at SS, hold +5.1 ps at FF | [runs/024](runs/024_release_1_2.rst) |
| adder loop, setup at SS (result register through the operand select into the first stage) | slack >= 0 | +237.0, +293.0 and +255.9 ps in channels 0, 1 and 2, skew -7.9, -9.5 and +10.1 ps; hold at FF +13.6, +10.5, +13.9 ps (`scripts/physical_report.py`) | [runs/024](runs/024_release_1_2.rst) |
| channel trees, insertion and skew at SS | as small as the binding paths allow (plan, Timing closure) | channel registers 414.9 to 510.9 ps, skew 67.2 to 96.0 ps; free-running registers with the spare flops 422.4 to 509.6 ps | [runs/024](runs/024_release_1_2.rst) |
| clock slew | at most 60 ps at TT | 46.0 ps at TT on the worst of 19,352 clock pins (a spare flop's; signoff's clocks check), 58.3 at SS, 43.0 at FF (`scripts/physical_report.py`) | [runs/024](runs/024_release_1_2.rst) |
| port registers against the mean arrival | signoff's allowance | 48.9 ps at SS against 55.6 ps (5% of the period) (signoff's clocks check) | [runs/024](runs/024_release_1_2.rst) |
| data slew | at most 320 ps (Liberty) | no pin over 320 ps at any corner, worst 265.9 ps at SS (electrical passes); on the extraction the ECO stage read no net over 288 ps after one driver swap | [runs/024](runs/024_release_1_2.rst) |
| throughput, lowest channel | 1000 products per kcycle | 1000 | [runs/024](runs/024_release_1_2.rst) |
| drain latency, last product to last sum | at most 133 cycles | 124 in the workload | [runs/024](runs/024_release_1_2.rst) |
| cells | planned about 50,000, ceiling 100,000 (x1.5 at synthesis) | 107,666 placed cells with taps, spares, clock and hold buffers (`scripts/physical_report.py`); 102,831 cells at synthesis, 91,996 without buffers and ties (size passes) | [runs/024](runs/024_release_1_2.rst) |
| die area | at most 32,477 um2 | 32,182 um2 (152.187 x 211.462 um) | [runs/024](runs/024_release_1_2.rst) |
| utilization | 54% at the floorplan | 57.55% of the core after routing | [runs/024](runs/024_release_1_2.rst) |
| spare cells | about 1% of the cells, every cell within about 15 um of a cluster | 1,152 in 88 clusters (1.07% of the placed cells, 0.73% of the cell area), 13.85 um at most; every version bit's load within 3.81 um of a tie of each value (`scripts/check_spares.py`) | [runs/024](runs/024_release_1_2.rst) |
| SLVT share | at most 25% of cells | 0.52% (564 of 107,666) | [runs/024](runs/024_release_1_2.rst) |
| static IR drop | at most 3% per rail | 1.87% on VDD, 1.83% on VSS, from the M9 pins (*estimate*: SRAMs at 1.5 mW each) | [runs/024](runs/024_release_1_2.rst) |
| power | recorded | 53.46 mW in signoff's workload at TT (*estimate*: the SRAMs at 1.5 mW each, 29.41 mW of it) | [runs/024](runs/024_release_1_2.rst) |
| idle power ratio | at most 15% | 2.85% at TT: standard cells 1.024 mW idle (`scripts/idle_ratio.py`, extracted parasitics, final netlist's activity); the spare flops' clock branch runs in idle too | [runs/024](runs/024_release_1_2.rst) |
| detailed route | converged, no violations | 0 violations after 6 iterations (35,179, 5,725, 4,631, 171, 5, 0), router stage 51 min on 14 threads, 39.9 GB peak | [runs/024](runs/024_release_1_2.rst) |
| DRC, LVS | clean | DRC passes (0 violations; 34,011 markers in the rules that stock blocks break too, not judged); LVS passes (metal and vias traced, no device extraction in the kit) | [runs/024](runs/024_release_1_2.rst) |
| pins | 1.1's | all 458 pin shapes equal release 1.1's final database's; the abstract matches the database | [runs/024](runs/024_release_1_2.rst) |
| equivalence with the RTL | proved | equiv and rtl pass | [runs/024](runs/024_release_1_2.rst) |
| scan | 17 chains shift clean | 17 chains (15 of 1,200, one of 1,199, one of 33), 19,232 flops, 42,240 bits, no error; the 88 spare flops on no chain; every scan port buffered | [runs/024](runs/024_release_1_2.rst) |
| no unknown control output after reset | none | 501 samples, none unknown (`scripts/xcheck.py`) | [runs/024](runs/024_release_1_2.rst) |
| coverage | 90% lines and branches | passes; 99.7% lines, 99.6% branches | [runs/024](runs/024_release_1_2.rst) |
| mutants | 85% of 30, 70% of 20 control | passes; 93.3% of all, 85.0% of control; survivor 27 proved unreachable | [runs/024](runs/024_release_1_2.rst), [runs/019](runs/019_survivor_27_proof.rst) |
| planted faults | every one caught | 5 of 5 caught | [runs/024](runs/024_release_1_2.rst) |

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
releases 1.0 (run 021) and 1.1 (run 022), and release 1.2 (run 024): spare cells and version ties with
their own check in CI and on the final layout, spare flops on a clock branch of their own and off the
scan chains, the clock slew margin (46.0 ps at TT, limit 60 ps), 1.1's pins held, and the design
review's ECO-readiness findings ER-R1 to ER-R5 in [doc/design_review.rst](doc/design_review.rst).
The metal-only change on 1.2's database is signed off with `signoff/rdu_eco.toml` (run 025).
`signoff/pending` is empty.

Open, and listed:

- The metal-only change's setup estimate for its hold spare was 27 ps optimistic (+31.0 ps estimated,
  +3.8 ps in sign-off, run 025): the script has no wire estimate for the spare's new nets, and it
  tries the HB4 hold cell before the faster HB1. Its routed round changed the wires of 99 other nets,
  48 of them clock nets, which were not traced one by one.
- The detailed route peaks at 39.9 GB (run 024; 1.0: 40.9 GB), against the aim of about 30 GB. The
  router keeps every routed tile of a quarter of the die until that quarter is done, so its memory
  follows the die's area (run 022).
- The first routing iteration left 35,179 violations in run 024 (1.1: 35,878, 1.0: 38,748), against
  the aim of about half (run 022).
- The ECO stage's routed round, and so any metal-only round, passes over the whole die: run 022's
  peaked at 41.2 GB and took 23 min 31 s for 143 hold cells. It must run alone on a 48 GB machine.
- Hold at FF is +5.1 ps, 0.1 ps above the ECO stage's own 5 ps margin, so its hold pass did not run;
  the skew of the channel registers at SS reached 96.0 ps in channel 1 (1.1: 88.4 ps).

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
  run's output in `build/signoff.log`. In run 024, the build of release 1.2, it took 1 h 47 min to
  GDS (51 min of it in the detailed route, on 14 threads) and 36 min for `make signoff-checks`,
  2 h 23 min in all (run 022, release 1.1: 2 h 16 min; run 021, release 1.0, on a slower machine:
  6 h 19 min). It needs about 40 GB of memory in the detailed route, so nothing else large can run
  beside it on a 48 GB machine.
- `make metal-eco` builds the rehearsal of a metal-only change on the final database in `build/flow/`
  (`eco/version_0x02.patch` on a resynthesised copy, `flow/metal_eco.tcl`: version field 0x02 by its
  ties and a spare hold cell on the worst hold endpoint at FF), and `make metal-eco-signoff` signs it
  off with `signoff/rdu_eco.toml` and runs the patched copy's own scripts on it; its `--record`
  writes rows of `rdu_eco` into `runs/signoff.csv`, beside the release's. `METAL_ECO_SPEF_DIR` can
  name an existing sign-off extraction of the start database (run 025 used
  `build/handoff_extract/parasitics`). The routed round passes over the whole die and must run alone:
  in run 025 `make metal-eco` took 41 min 48 s and peaked at 44.7 GB, and `make metal-eco-signoff`
  50 min 32 s. `make freeze-pins` rewrites `flow/pins.tcl` from a final database (`PINS_ODB`).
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
