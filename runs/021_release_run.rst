Run 021: release run from a clean checkout
==========================================

Runs 018 and 020 reached SIGNOFF PASS only in pieces: run 020 took run 018's routed database and ran
the ECO stage onward on it. This run is the release path in one piece: a clean clone of commit
5bc9691, an empty build folder, and ``make signoff SIGNOFF_MODE=--release`` (flow to GDS with the ECO
stage, then ``make signoff-checks``: ``signoff run -j 7 --release``, which compares the run's figures
with the committed record of run 020 in ``runs/signoff.csv``, and beside it a second extraction by the
same command, the own scripts and the views). The flow ran on 14 threads. Nothing else ran on the
machine. Commit 5bc9691 differs from run 020's 4f9bd00 only in documents and records; every input of
the flow and of the sign-off run is the same.

Stage times
-----------

From the stage logs (``build/flow/logs``) and ``build/signoff_stages.txt``:

=============================== ============ ============ ==========================================
Stage                           Wall         Peak memory  Note
=============================== ============ ============ ==========================================
synthesis                       7 min 53 s   0.8 GB       102,777 cells
floorplan                       1 min 54 s   0.9 GB
placement                       11 min 42 s  1.7 GB
clock tree                      13 min 6 s   2.7 GB       1,526 hold buffers in repair
global route                    21 min 24 s  4.1 GB       no overflow, 330 hold buffers in repair
detailed route                  3 h 37 min   40.9 GB      router 3 h 29 min on 14 threads, then the
                                                          antenna check
fill cells                      0 min 29 s   1.5 GB
ECO extraction                  12 min       n/a          sign-off's, ``-j 7``, 22:15:09 to 22:27
ECO script and readings         18 min 39 s  n/a          22:27 to 22:45:39
finish (reports, GDS)           12 min 52 s  4.9 GB       22:45:39 to 22:58:31
flow to GDS                     5 h 17 min                17:41:00 to 22:58:31
sign-off run                    1 h 2 min                 ``-j 7 --release``, 22:58:31 to 00:00:25
hand-off extraction             13 min 11 s               ``-j 3``, beside the sign-off run
own scripts and views           38 min 29 s               23:11:42 to 23:50:11, beside the sign-off run
whole ``make signoff``          6 h 19 min                17:41:00 to 00:00:29
=============================== ============ ============ ==========================================

The stages up to global route ran slower than in run 018 (clock tree 13 min 6 s against 9 min 37 s,
global route 21 min 24 s against 18 min 16 s) on the same thread count; their results are equal
(below).

Repetition
----------

Each stage up to the route gave run 018's figures: 102,777 cells at synthesis, detailed placement
HPWL 549,058.2 um, 1,526 hold buffers in the tree's repair, 330 in global route's with no placement
failure, 106,203 cells.

Detailed route
--------------

======================= ============ =========== ============ ============
Iteration               Violations   Wall        CPU          Peak memory
======================= ============ =========== ============ ============
pin access              n/a          6 min 3 s   1 h 24 min   1.9 GB
0                       38,748       44 min 6 s  9 h 27 min   35.8 GB
1                       6,162        1 h 3 min   13 h 44 min  39.9 GB
2                       4,623        55 min 41 s 12 h 9 min   39.9 GB
3                       155          29 min 46 s 6 h 20 min   39.9 GB
4                       13           5 min 19 s  30 min       39.9 GB
5 (guides tiles)        1            2 min 9 s   3 min 41 s   39.9 GB
6 (guides tiles)        1            0 min 59 s  1 min 0 s    39.9 GB
7 (stubborn tiles)      0            7 min 21 s  1 h 27 min   39.9 GB
whole router            0            3 h 29 min  43 h 42 min  39.9 GB
======================= ============ =========== ============ ============

``[INFO DRT-0199]   Number of violations = 0.`` after the eighth iteration, and the antenna check found
none (``[INFO ANT-0002] Found 0 net violations.``). The violation counts equal run 018's iteration by
iteration; each iteration took 10 to 20% longer on the wall clock. The stage's peak, 40.9 GB, is the
process's as the flow's log reports it (``Peak memory: 40861500KB``).

ECO stage
---------

Sign-off's own extraction of ``5_3_fillcell.odb`` (``signoff run --only parasitics -j 7``, 22:15 to 22:27),
then ``flow/eco.tcl`` and its one-corner readings (22:27 to 22:45)::

  [INFO FLW-0970] ECO start: setup 13.0 ps (0 endpoints), hold -6.5 ps (2 endpoints).
  [INFO FLW-0972] Hold round 0: 9 endpoints within 5 ps, 11 cells swapped.
  [INFO FLW-0977] Hold: clock leaf clkbuf_3_6__f_gen_channel[0].u_channel/u_skid/_2587_ to BUFx8_ASAP7_75t_SL for gen_channel[0].u_channel/u_skid/entries[7][42]$_DFF_P_/SI, 0.30 to 2.79 ps; leaf registers' worst output hold 11.6 ps, input setup 314.3 ps.
  [INFO FLW-0972] Hold round 1: 1 endpoints within 5 ps, 1 cells swapped.
  [INFO FLW-0972] Hold round 2: 1 endpoints within 5 ps, 0 cells swapped.
  [INFO FLW-0970] ECO swaps: setup 13.0 ps (0 endpoints), hold 2.8 ps (0 endpoints).
  [INFO FLW-0963] Slew on extracted wires: 0 pins over 320 ps, 0 nets with pins over 288 ps.
  [INFO FLW-0973] ECO swaps pass: 0 setup swaps, 12 hold swaps (1 clock leaves), 0 slew swaps, 0 endpoints listed for hold cells, 0 slew buffers.
  [INFO FLW-0975] Hold cells on the hundred worst setup paths: 20, 0 of them on failing paths.
  [INFO FLW-0970] ECO estimate: setup 3.5 ps (0 endpoints), hold -7.4 ps (44 endpoints).
  [INFO FLW-0992] ECO check at fast alone: hold 2.44 ps, 0 endpoints below zero.
  [INFO FLW-0992] ECO check at slow alone: setup 12.99 ps, 0 endpoints below zero.

These are the lines of run 020's second pass, which ran the same script on run 018's routed database
and extraction. The hold pass (hold cells with a routed round) did not run, since no endpoint read
below zero at the fast corner alone.

Sign-off
--------

``signoff run -j 7 --release signoff/rdu.toml`` on ``6_final`` ended::

  PASS  lvs          7 of 7 items passed, 629 s
  PASS  slack        36 of 36 items passed, 1285 s
  PASS  drc          3 of 3 items passed, 1760 s
  PASS  routing      6 of 6 items passed, 3466 s
  PASS  faults       5 of 5 items passed, 228 s
  PASS  record       21 of 21 items passed, 0 s
  figures: bench_accepted_per_kcycle=1000 bench_sustained_start_ns=60.55 bench_sustained_end_ns=4505.7 bench_drain_cycles=124 bench_idle_start_ns=5597.8 bench_idle_end_ns=7264.3 synth_cells=1.0277e+05 die_area_um2=32182 core_area_um2=30675 cell_area_um2=15966 wire_length_um=7.3949e+05 power_mw=52.773 period_ns=1.111 setup_slack_ns=0.012993 hold_slack_ns=0.002437 timed_endpoints=79108 exceptions=18 excepted_endpoints=88 max_delays_ns=11.111
  SIGNOFF PASS rdu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The record check compares the run's figures with ``runs/signoff.csv`` (run 020's record) and passed
21 of 21. The lock check is not applicable in a clone that has no lock folder beside it, as in CI;
the locked limits in ``signoff/rdu.limits.toml`` are the ones the checks read. Every other check of
the configuration passed, among them size, design, bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, power, ir, electrical, parasitics, corners, clocks,
sdc, constrained, exceptions and goals.

Worst slack in each mode and corner, from the run's report, in ps:

====== ========== ========== ========== ========== ========== ==========
Mode   Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
====== ========== ========== ========== ========== ========== ==========
func   +13.0      +188.0     +267.6     +18.6      +8.8       +2.4
shift  +4,486.9   +4,632.0   +4,712.3   +18.6      +8.8       +2.4
====== ========== ========== ========== ========== ========== ==========

The worst setup path is channel 1's ``head_valid`` to ``issue_row[5]`` at SS, the worst hold path
``scan_in[5]`` to the skid flop ``entries[7][42]`` of channel 0 at FF, both as in run 020. Each
corner's SPEF of the hand-off extraction equalled the sign-off run's but for ``*DATE``, and ``make
signoff`` ended with no complaint.

Own scripts and views
---------------------

On ``6_final.v`` and the hand-off extraction (``build/handoff_extract``, 22:58:31 to 23:11:42), beside
the sign-off run (``make -k -j 5`` of the own scripts and the views, 23:11:42 to 23:50:11):

- ``scan_flush.py``: 19,225 flops, all on the 17 chains, 3,616 shift cycles, 42,247 bits, no error.
  SCAN FLUSH PASS.
- ``xcheck.py``: 501 samples after reset, none unknown. XCHECK PASS.
- ``idle_ratio.py`` at TT on the extracted parasitics, activity from a zero-delay Verilator run of the
  final netlist under the bench: sustained window 60.55 to 4,505.66 ns, 64.97 mW (35.14 mW in standard
  cells, 29.83 mW in the SRAMs); idle window (every channel quiet after its burst, the clock running)
  to 7,264.27 ns, 1.253 mW (0.479 mW in standard cells); 99.99% of the nets annotated. Ratio 1.36%.
  IDLE RATIO PASS.
- ``physical_report.py``: 554 SLVT cells (0.52%), utilization 57.01% of the core, worst clock pin slew
  49.6 ps at TT (64.7 at SS, 48.1 at FF, 19,760 clock pins), the adder loop at SS +302.6, +284.6 and
  +262.9 ps in channels 0, 1 and 2 (skew -14.3, -0.4 and +11.7 ps), hold at FF +10.7, +14.5 and +15.4
  ps. PHYSICAL REPORT PASS.

``make views`` wrote every view and its checks passed::

  GDS: top cell ['rdu_top'], 180 library cells for 180 netlist cell names, 19 via cells, extent (0,0;152.187,211.462)
  [INFO FLW-0983] Views in build/views passed their checks.
  [INFO FLW-0986] Abstract in build/views matches the database.
  [INFO FLW-0990] rdu_top_slow.lib agrees with the block's timing on 26 arcs.
  [INFO FLW-0990] rdu_top_typical.lib agrees with the block's timing on 26 arcs.
  [INFO FLW-0990] rdu_top_fast.lib agrees with the block's timing on 26 arcs.

Every figure equals run 020's. The layout picture drawn by ``scripts/layout_picture.py`` from this
run's ``6_final.def`` equals ``runs/run018_routed.png`` (run 018's and run 020's drawing) byte for
byte.

What is not shown
-----------------

- Hold at FF is +2.4 ps, under the ECO stage's own 5 ps margin. The stage's hold pass (hold cells with
  a routed round) did not run, as no endpoint read below zero, and has never been run to its end.
- The whole run took 6 h 19 min on this machine, longer than the five hours aimed at: the detailed
  route alone took 3 h 37 min, and each stage from the tree on ran 10 to 20% slower than in run 018
  with the same results.
- The lock check was not applicable (no lock folder beside the clone).
