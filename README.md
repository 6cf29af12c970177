# Moorhen-RDU

Moorhen-RDU is a hard macro that sums rows of IEEE 754 binary64 products for sparse matrix-vector and
dot products. Each of its three channels takes one product per cycle from a multiplier lane and reduces
rows of any length to one sum each, without stalling, with one eight-stage adder and two 64x64 SRAM
buffers in the single-adder, two-buffer interleave of Zhuo and Prasanna ("High-Performance and
Area-Efficient Reduction Circuits on FPGAs", Section 3). A round-robin merge sends the sums out through
one result port, and a register port on its own 100 MHz clock holds enables and status. The block is
built flat on ASAP7 at 900 MHz, 152.187 um by 211.462 um.

<img src="runs/run015_routed.png" alt="Routed layout of run 015" width="260">

The routed layout of run 015, drawn by `scripts/layout_picture.py` from its DEF: channels 0, 1 and 2
in orange, blue and green, SRAMs in black, shared logic, clock-tree and hold buffers in grey, fill in
light grey.

The ports and registers are specified in [doc/interface.rst](doc/interface.rst), the schedule, clocking,
floorplan, budgets and timing closure in [doc/plan.rst](doc/plan.rst), the design review with the test
for each finding in [doc/design_review.rst](doc/design_review.rst), what the level above must do in
[doc/integration.rst](doc/integration.rst), and the release and its views in
[doc/release.rst](doc/release.rst).

## Status

The block is **not signed off**. Run 015 is the latest release run: one `make signoff` on a clean clone of
commit 50ea285 with an empty build folder, which built the layout to GDS (converged detailed route, the
ECO stage), ran the whole sign-off and the project's own scripts, and wrote the views
([runs/015](runs/015_release_signoff.rst)). The sign-off run ended **SIGNOFF FAIL** on two checks, with
every other check passed or N/A with its reason:

- **rtl**: 112 of 19,286 registers unproved in the adders of channels 0 and 2, all behind one flop that
  synthesis named after an alias of its output (`shifted_out_mask[31]` for the RTL's
  `stage2_alignment_shift[5]`, which is the same bit). equiv and gatesim pass.
- **electrical**: slew over the 320 ps limit on 78 pins at SS (355.0 ps worst), 62 at TT and 77 at FF,
  on five nets: one high-fanout net of channel 0's schedule and four long nets driven by scan flops.
  The flow repairs slew on estimates only, and nothing after the route repairs it.

Both stand in `signoff/pending` with their figures. Their fixes are committed, and no full run has
been made with them yet:

- synthesis marks each register's own wire before `opt`, so every flop takes its register's name
  (commit 756396d); on the floorplan of the new netlist, the rtl check's register item passes
  ([runs/016](runs/016_names_and_slew_margin.rst));
- the flow repairs slew to the limit less 20% and limits fanout to 32 in its own constraints (commit
  3d6de6f); through global route the new netlist has no pin over 256 ps on the global-route estimate,
  setup +21.5 ps and hold +8.9 ps with both corners loaded, no overflow, 106,203 cells (run 016, 8
  threads, for judging only);
- the ECO stage reads slew on sign-off's extraction and swaps the drivers of slow nets to a faster
  threshold, with buffers and a routed round only for what remains (commits 3be9c71 and fe022d5); on
  run 015's layout the swaps cleared the four flop-driven nets and left the 121-load
  net, which the fanout limit now splits before the route. The routed round's one trial rerouted the
  whole die and stopped after 2 h 3 min with DRT-1231 ([runs/017](runs/017_eco_slew_round.rst)); the
  stage now destroys the named net's wires and routes again, which has not been run.

Routing, DRC, LVS, setup and hold in both modes at every corner, clock slew and skew, IR drop and
the planted faults all pass in run 015. The figures below are run 015's, from the layout of commit
50ea285, unless the row names another run; the run's main figures are in `runs/signoff.csv`.

RTL freeze: the RTL is frozen at commit dba1257 (`rtl/`, unchanged since). A later RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`. The die outline follows from 54%
starting utilization of the synthesised netlist (the plan's Floorplan section): 152.879 um by 212.431 um
(32,476 um2) at RTL freeze, and 152.187 um by 211.462 um (32,182 um2) since synthesis keeps every
register's name (628dcc7, 102,771 cells). `die_area_um2` of at most 32,477 is a locked goal.

| Target | Goal | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.111 ns, slack >= 0 | +12.3 ps (func) in signoff's timing on extracted parasitics | [runs/015](runs/015_release_signoff.rst) |
| hold, func | slack >= 0 at every corner | +5.2 ps at FF, +9.9 at TT, +21.0 at SS | [runs/015](runs/015_release_signoff.rst) |
| shift mode at 100 MHz | slack >= 0 | setup +4,409.5 ps at SS, hold +5.2 ps at FF | [runs/015](runs/015_release_signoff.rst) |
| adder loop, setup at SS (result register through the operand select into the first stage) | slack >= 0 | +323.4, +321.9 and +259.5 ps in channels 0, 1 and 2, skew -2.5, -3.1 and +14.1 ps; hold at FF +15.8, +13.3, +21.6 ps (`scripts/physical_report.py`) | [runs/015](runs/015_release_signoff.rst) |
| channel trees, insertion and skew at SS | as small as the binding paths allow (plan, Timing closure) | 403 to 509 ps, skew 68.7 to 98.1 ps; free-running registers 460 to 494 ps | [runs/015](runs/015_release_signoff.rst) |
| clock slew | at most 60 ps at TT | 47.2 ps at TT on the worst of 19,760 clock pins (`scripts/physical_report.py`); the clocks check passes | [runs/015](runs/015_release_signoff.rst) |
| port registers against the mean arrival | signoff's allowance | 49.8 ps at SS against 55.6 ps (5% of the period), 0 of 628 port registers over (signoff's clocks check) | [runs/015](runs/015_release_signoff.rst) |
| data slew | at most 320 ps (Liberty) | **355.0 ps** at SS, 365.2 at TT, 388.5 at FF, on 78, 62 and 77 pins of five nets | [runs/015](runs/015_release_signoff.rst) |
| throughput, lowest channel | 1000 products per kcycle | 1000 | [runs/015](runs/015_release_signoff.rst) |
| drain latency, last product to last sum | at most 133 cycles | 124 in the workload | [runs/015](runs/015_release_signoff.rst) |
| cells | planned about 50,000, ceiling 100,000 (x1.5 at synthesis) | 104,956 placed cells with taps, clock and hold buffers (`scripts/physical_report.py`); 102,771 cells at synthesis (size passes) | [runs/015](runs/015_release_signoff.rst) |
| die area | at most 32,477 um2 | 32,182 um2 (152.187 x 211.462 um) | [runs/015](runs/015_release_signoff.rst) |
| utilization | 54% at the floorplan | 56.9% of the core after routing | [runs/015](runs/015_release_signoff.rst) |
| SLVT share | at most 25% of cells | 0.51% (540 of 104,956) | [runs/015](runs/015_release_signoff.rst) |
| static IR drop | at most 3% per rail | 1.86% VDD, 1.82% VSS, from the M9 pins (*estimate*: SRAMs at 1.5 mW each) | [runs/015](runs/015_release_signoff.rst) |
| power | recorded | 52.94 mW in signoff's workload at TT (*estimate*: the SRAMs at 1.5 mW each); 65.23 mW in the idle-ratio script's sustained window, 29.83 mW of it in the SRAMs | [runs/015](runs/015_release_signoff.rst) |
| idle power ratio | at most 15% | 1.33% at TT: standard cells 0.469 mW idle against 35.40 mW sustained (`scripts/idle_ratio.py`, extracted parasitics, final netlist's activity) | [runs/015](runs/015_release_signoff.rst) |
| detailed route | converged, no violations | 0 violations after 5 iterations (39,694, 6,197, 4,690, 116, 0), 3 h 7 min on 14 threads, 40.7 GB | [runs/015](runs/015_release_signoff.rst) |
| DRC, LVS | clean | DRC passes (the deck on 71 of 352 windows, stock-block rules not judged); LVS passes (metal and vias traced, no device extraction in the kit) | [runs/015](runs/015_release_signoff.rst) |
| equivalence with the RTL | proved | equiv passes; rtl **fails**: 112 of 19,286 registers unproved behind one misnamed flop in channels 0 and 2 | [runs/015](runs/015_release_signoff.rst) |
| scan | 17 chains shift clean | 17 chains (15 of 1,200, one of 1,199, one of 26), 42,247 bits, no error; every scan port buffered (electrical's port-buffer item passes) | [runs/015](runs/015_release_signoff.rst) |
| no unknown control output after reset | none | 501 samples, none unknown (`scripts/xcheck.py`) | [runs/015](runs/015_release_signoff.rst) |
| coverage | 90% lines and branches | passes; 99.7% lines, 99.6% branches in run 012 | [runs/015](runs/015_release_signoff.rst), [runs/012](runs/012_survivors_and_faults.rst) |
| mutants | 85% of 30, 70% of 20 control | passes; 93.3% of all, 85% of control in run 012 | [runs/015](runs/015_release_signoff.rst), [runs/012](runs/012_survivors_and_faults.rst) |
| planted faults | every one caught | 5 of 5 caught (the sixth patch, the gate clear without its ingress term, is proved to change no behaviour and is not a fault entry; runs/012 and doc/design_review.rst) | [runs/015](runs/015_release_signoff.rst) |

Figures marked *estimate* rest on the SRAM's Liberty view, which the kit gives at the typical corner
only: sign-off times the SRAM pins at SS and FF from that view with a 10% derate, and the power
configuration counts 1.5 mW for each SRAM. Every path into or out of an SRAM is timed that way.

Closed: the specification and review table, the reference model and its vectors, the RTL at three
channels (frozen), the testbench with coverage and mutants in CI and five planted faults, the
constraints by mode, the flow from a clean checkout to GDS with a converged detailed route (no
iteration cap, antenna check after it) and a scripted ECO stage on sign-off's own extraction, the
register names of the arrays (the rtl check had 4,225 unproved registers in run 011), clock slew at
TT, port buffers on every scan port, setup and hold after routing in both modes at every corner,
routing, DRC and LVS, the loop's timing and the idle ratio measured on the routed layout, the own
scripts, and the hand-off views target with its checks.

Open: the two misses of run 015 in `signoff/pending` (one misnamed flop in synthesis; slew on five
long or high-fanout nets after routing), whose fixes are committed but not yet run to sign-off, and
with them the sign-off and release 1.0. The next step is one `make signoff` from a clean checkout of
the current commit.
The ECO stage's routed round has never finished: its one trial stopped with DRT-1231 (runs/017), and
it costs about as long as the detailed route, so a release run that needs it runs past the time a run
is given. A whole `make signoff` took 4 h 25 min to GDS and 1 h 3 min of sign-off in run 015, and the
own scripts and views another 70 minutes after it; they now run beside the sign-off run, which
took the sign-off part from about 2 h 13 min to 62 min on run 015's layout (runs/017), so a whole run
should take about 5 h 30 min here, against an aim of about five hours.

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
  run's output in `build/signoff.log`. In run 015 (own scripts and views still after the sign-off run)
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
