Run 018: release run with register names and slew repair
========================================================

Run 015 left two misses: one flop named after an alias of its register (rtl), and slew over 320 ps on
five long or high-fanout nets after routing (electrical). Their fixes were judged at global route
(run 016) and on run 015's layout (run 017). This run is the whole release path with them: a clean
clone of commit 5264bc2, an empty build folder, the locked limits beside it, and ``make signoff``
(flow to GDS with the ECO stage, then ``make signoff-checks``: the sign-off run with ``--record``, a
second extraction by the same command, the own scripts and the views beside it). The flow ran on
14 threads, the sign-off run on 7.

Commit 5264bc2 differs from run 015's 50ea285 in these inputs of the flow:

- synthesis marks each register's own wire before ``opt`` (756396d);
- ``repair_design`` works to the slew limit less 20% and the flow's constraints limit fanout to 32
  (3d6de6f);
- the ECO stage reads slew on sign-off's extraction and swaps the drivers of nets over the limit
  less 10% to a faster threshold, with a routed round only for pins still over the limit (3be9c71,
  fe022d5);
- ``make signoff-checks`` runs the own scripts and views beside the sign-off run (3be9c71, d3c440e).

The run did not go through in one piece. The ECO stage's swaps left hold at +0.3 ps on sign-off's
extraction, below its 5 ps margin, so the stage began a routed round for hold: it sized hold cells on
placement parasitics, which read hold about 14 ps worse than the extraction (run 015), and so put in
523 cells and began rerouting 888 nets. A routed round rerouted the whole die in run 017 (about two
hours), which would not leave time for the sign-off part. We stopped the run at 05:36 and changed the
stage (commit 868e5a8): the routed round starts for hold only when a pin is below zero on the
extraction. The same commit emptied ``signoff/pending``, since the stage had read no pin over the slew
limit. The clone was moved forward to 868e5a8, whose changes from 5264bc2 are ``flow/eco.tcl``, the
pending list, the survivor proof in ``tests/formal/`` and records; none is an input of the stages
before the ECO stage. The ECO script ran again on the same routed database and the same extraction
(``build/eco/extract``, made at 05:14 from ``5_3_fillcell.odb``), then ``make final`` and ``make
signoff-checks``. Apart from that one extraction not being repeated, this is the sequence that ``make
signoff`` of 868e5a8 runs, and the stages before the ECO stage repeat exactly at the pinned thread
counts (their figures equal run 016's trial of the same netlist).

Stage times
-----------

From the stage logs (``build/flow/logs``) and ``build/signoff_stages.txt``:

=============================== ============ ============ ==========================================
Stage                           Wall         Peak memory  Note
=============================== ============ ============ ==========================================
synthesis                       6 min 26 s   0.6 GB       102,777 cells
floorplan                       1 min 27 s   0.9 GB
placement                       10 min 32 s  1.7 GB
clock tree                      9 min 37 s   2.7 GB       1,526 hold buffers in repair
global route                    18 min 16 s  4.1 GB       no overflow, 330 hold buffers in repair
detailed route                  3 h 10 min   40.8 GB      router 3 h 2 min on 14 threads, then the
                                                          antenna check
fill cells                      0 min 43 s   1.5 GB
ECO, first pass                 24 min       4.8 GB       extraction 14 min (7 jobs), then the script,
                                                          stopped in its routed round at 05:36
ECO, second pass                9 min 0 s                 the script alone, on the same extraction
finish (reports, GDS)           17 min 39 s               05:46:38 to 06:04:17
flow to GDS                     4 h 50 min                01:14:11 to 06:04:17, with the stop and
                                                          the first ECO pass
sign-off run                    1 h 1 min                 ``-j 7``, 06:04:17 to 07:05:38
hand-off extraction             14 min 54 s               ``-j 3``, beside the sign-off run
own scripts and views           41 min                    06:19:11 to 07:00:12, beside the sign-off run
=============================== ============ ============ ==========================================

Detailed route
--------------

======================= ============ =========== ============ ============
Iteration               Violations   Wall        CPU          Peak memory
======================= ============ =========== ============ ============
pin access              n/a          5 min 54 s  1 h 22 min   1.9 GB
0                       38,748       37 min 40 s 8 h 7 min    36.4 GB
1                       6,162        53 min 52 s 11 h 42 min  40.8 GB
2                       4,623        49 min 51 s 10 h 40 min  40.8 GB
3                       155          25 min 15 s 5 h 19 min   40.8 GB
4                       13           5 min 17 s  29 min       40.8 GB
5 (guides tiles)        1            2 min 14 s  3 min 48 s   40.8 GB
6 (guides tiles)        1            0 min 55 s  0 min 56 s   40.8 GB
7 (stubborn tiles)      0            6 min 57 s  1 h 20 min   40.8 GB
whole router            0            3 h 2 min   37 h 42 min  40.8 GB
======================= ============ =========== ============ ============

``[INFO DRT-0199]   Number of violations = 0.`` after the eighth iteration, and the antenna check found
none (``[INFO ANT-0002] Found 0 net violations.``). The curve follows run 015's (39,694, 6,197, 4,690,
116, 0) with three short tile iterations at the end for the last 13 violations.

Clock tree and global route
---------------------------

The flow's own figures, both corners loaded in one session, placement or global-route parasitics
(the same as run 016's trial of this netlist):

=================================== ============ ============ ==========================================
Step                                Setup WNS    Hold WNS     Note
=================================== ============ ============ ==========================================
after the tree, before repair       -135.5 ps    -79.9 ps
after repair (20 ps setup margin,   +19.5 ps     +3.9 ps      1,526 hold buffers
10 ps hold margin)
after global route and repair       +21.5 ps     +8.9 ps      no overflow (32.79% of the resources),
                                                              330 hold buffers; SLVT 553 of 106,203
                                                              cells (0.5%)
=================================== ============ ============ ==========================================

ECO stage and correlation
-------------------------

``flow/eco.tcl`` on ``5_3_fillcell.odb`` with sign-off's own extraction, second pass (commit 868e5a8)::

  [INFO FLW-0970] ECO start: setup 13.0 ps (0 endpoints), hold -6.5 ps (2 endpoints).
  [INFO FLW-0972] Hold round 0: 9 endpoints within 5 ps, 11 cells swapped.
  [INFO FLW-0972] Hold round 1: 1 endpoints within 5 ps, 0 cells swapped.
  [INFO FLW-0970] ECO swaps: setup 13.0 ps (0 endpoints), hold 0.3 ps (0 endpoints).
  [INFO FLW-0966] Slew on extracted wires before driver swaps: 0 pins over 320.0 ps.
  [INFO FLW-0963] Slew on extracted wires: 0 pins over 320 ps, 0 nets with pins over 288 ps.
  [INFO FLW-0973] ECO: 0 setup swaps, 11 hold swaps, 0 slew swaps, 0 endpoints given hold cells, 0 slew buffers.
  [INFO FLW-0970] ECO end: setup 13.0 ps (0 endpoints), hold 0.3 ps (0 endpoints).
  [INFO FLW-0975] Hold cells on the hundred worst setup paths: 20, 0 of them on failing paths.
  [INFO FLW-0970] ECO estimate: setup 3.5 ps (0 endpoints), hold -7.4 ps (44 endpoints).

The first pass printed the same lines up to the slew reading, then
``[INFO FLW-0940] Hold clean-up: 523 hold cells in 4 rounds.`` and ``[INFO FLW-0965] Routed edits: 523
new or resized cells, 888 nets rerouted.`` before it was stopped.

The fixes of run 015's slew miss act before the route: the slew margin and the fanout limit leave no
pin over 320 ps on the extracted wires and no net over 288 ps, so the stage's driver swaps and
buffers had nothing to do. The 20 hold cells on the hundred worst setup paths all lie on ``reg_clk``
paths of the register port, with more than 4.6 ns of slack, for example::

  [INFO FLW-0974] Hold cell hold23037 (HB4xp67_ASAP7_75t_R) on the setup path to u_regs/read_data[18]$_SDFF_PN0_/D: 77.1 ps of 4657.2 ps slack.

Worst setup and hold slack of the same layout as each tool reads it:

=========================================== ============== ============ =========================
Reading                                     Setup          Hold         Database
=========================================== ============== ============ =========================
flow, global route (both corners, one       +21.5 ps       +8.9 ps      5_1_grt
session, global-route parasitics)
ECO script, sign-off extraction (SS, FF)    +13.0 ps       -6.5 ps      5_3_fillcell, routed
ECO script after the swaps                  +13.0 ps       +0.3 ps      5_4_eco
flow's estimate of the same database        +3.5 ps        -7.4 ps      5_4_eco
(placement parasitics)
sign-off, extracted (func; shift)           +13.0; +4,485  -0.03; -0.03 6_final
=========================================== ============== ============ =========================

The global-route estimate lay 8.5 ps above the routed layout's extracted setup (19.6 ps in run 015),
so the 20 ps setup margin covered it and the stage made no setup swap. Hold moved the other way: from
+8.9 ps at global route to -6.5 ps on the extraction, on two endpoints, which eleven threshold swaps
closed to +0.3 ps. That is a thin hold margin at FF, and the flow's 10 ps hold margin at the tree
and at global route did not cover the distance this time.

Sign-off
--------

``signoff run -j 7 --record signoff/rdu.toml`` on ``6_final`` took about an hour and ended **SIGNOFF
FAIL**: 28 checks passed, slack failed, and frozen, antenna, rebuilt, levels and record were not
applicable (nothing frozen, no antenna rules in the kit, no committed views, one level, and a
recording run compares nothing). rtl (6 of 6 items) and electrical (13 of 13) pass, so run 015's two
misses are closed::

  FAIL  slack        34 of 36 items passed, 1240 s
          fail hold/func/FF: -3.2e-05 ns (at least 0), scan_in[5] to gen_channel[0].u_channel/u_skid/entries[7][42]$_DFF_P_/SI; 1 of 39425 endpoints miss, by 3.2e-05 ns in all
          fail hold/shift/FF: -3.2e-05 ns (at least 0), scan_in[5] to gen_channel[0].u_channel/u_skid/entries[7][42]$_DFF_P_/SI; 1 of 39425 endpoints miss, by 3.2e-05 ns in all
  SIGNOFF FAIL rdu (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record

Worst slack in each mode and corner, from the run's report, in ps:

====== ========== ========== ========== ========== ========== ==========
Mode   Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
====== ========== ========== ========== ========== ========== ==========
func   +13.0      +189.5     +267.6     +12.7      +5.9       -0.03
shift  +4,485.3   +4,633.5   +4,712.3   +12.7      +5.9       -0.03
====== ========== ========== ========== ========== ========== ==========

Other figures of the run: clock slew 49.6 ps at TT, port registers within 42.4 ps of their mean
arrival at SS (at most 55.6), IR drop 1.86% on the worse rail, 52.77 mW in sign-off's workload at TT,
wire length 739,488 um, cell area 15,966 um2, DRC 0 violations (33,819 markers in the rules that
stock blocks break too, not judged), 5 of 5 planted faults caught, coverage 99.7% of lines and 99.6%
of branches, mutants 93.3% and 85% of control.

The failing path, from ``timing/func/FF/hold.rpt``::

  0.2272 v input external delay
  0.2280 v scan_in[5] (in)
  0.2471 v scan_in_5_buffer/Y (BUFx2_ASAP7_75t_R)
  0.2624 v gen_channel[0].u_channel/u_skid/entries[7][42]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
  0.2548 ^ gen_channel[0].u_channel/u_skid/entries[7][42]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  0.0080    clock uncertainty
  0.0000    slack (VIOLATED)

The input delay counts from a reference register's clock arrival, which the constraints take at the
mean arrival of ``clk`` (``at_mean_arrival``). Each corner's effective SDC in sign-off names a
different reference: ``row_table[1][502]`` at SS, ``line_register[0][262]`` at TT and
``row_table[0][572]`` at FF. An OpenROAD session set up as the ECO stage's (both corners, the flow's
constraints, the same SPEF) times the same path at FF at +0.296 ps, with the reference at 227.50 ps
against sign-off's 227.2 ps. So the ECO stage, whose hold swaps stopped at +0.3 ps, did not see the
path as failing. The likely cause is that the two-corner session takes one reference register for
both corners; which one it took was not identified. The fix is for the ECO stage to read hold in a
session with the fast corner alone, as the views already do for each corner. It is not made in this
run, and the miss stands in ``signoff/pending``. The row was written after the slack check reported,
while the run went on, and the run had read the empty list at its start, so the verdict is FAIL
rather than OPEN.

Own scripts and views
---------------------

On ``6_final.v`` and the hand-off extraction (``build/handoff_extract``), beside the sign-off run
(``make -k -j 5 own-checks views``):

- ``scan_flush.py``: 17 chains (fifteen of 1,200 flops and one of 1,199 on ``clk``, one of 26 on
  ``reg_clk``), 19,225 flops, all on chains, 3,616 shift cycles, 42,247 bits, no error. SCAN FLUSH PASS.
- ``xcheck.py``: 501 samples after reset on 3 channels, no unknown control output. XCHECK PASS.
- ``idle_ratio.py`` at TT on the extracted parasitics, activity from a zero-delay Verilator run of the
  final netlist under the bench: the sustained window (60.55 to 4,505.66 ns) drew 64.97 mW, 35.14 mW of
  it in standard cells and 29.83 mW in the SRAMs; the idle window (5,597.77 to 7,264.27 ns, every
  channel quiet after its burst with the clock running) drew 1.253 mW, 0.479 mW in standard cells.
  Standard-cell power idle against sustained: 1.36% (target at most 15%). 99.99% of the nets were
  annotated. IDLE RATIO PASS.
- ``physical_report.py`` (one OpenROAD session a corner): 106,203 placed cells, 553 SLVT (0.52%),
  utilization 57.0% of the core, worst clock pin slew 49.6 ps at TT (64.7 ps at SS, 48.1 ps at FF).
  PHYSICAL REPORT PASS.

=========================== ================= ========= ================= =========
Tree                        Insertion SS      Skew SS   Insertion FF      Skew FF
=========================== ================= ========= ================= =========
channel 0 registers         408 to 483 ps     75.4 ps   244 to 291 ps     46.6 ps
channel 1 registers         400 to 481 ps     81.0 ps   236 to 282 ps     46.2 ps
channel 2 registers         394 to 456 ps     61.3 ps   239 to 273 ps     34.2 ps
free-running registers      460 to 477 ps     16.6 ps   268 to 280 ps     12.9 ps
reg_clk registers           115 to 128 ps     13.3 ps   67 to 74 ps       7.0 ps
SRAM clock pins             458 to 497 ps     4 to 18   270 to 300 ps     5 to 13
=========================== ================= ========= ================= =========

Adder loop, from the result register through the operand select into the first stage's exponent
compare and swap, the worst path of each channel, in ps:

======= ========= ======== ========= ======== ========
Channel Setup SS  Skew SS  Setup TT  Hold FF  Skew FF
======= ========= ======== ========= ======== ========
0       +302.6    -14.3    +544.1    +10.7    -9.8
1       +284.6    -0.4     +533.1    +14.5    +0.6
2       +262.9    +11.7    +514.1    +15.4    -1.5
======= ========= ======== ========= ======== ========

The loop keeps more than 260 ps of setup slack at SS in every channel, about as in run 015.

``make views`` (beside the sign-off run, on the hand-off extraction) wrote the GDS, abstract LEF,
netlists, SDC for func and shift, and SPEF and Liberty at SS, TT and FF, and every check of them passed::

  GDS: top cell ['rdu_top'], 179 library cells for 179 netlist cell names, 19 via cells, extent (0,0;152.187,211.462)
  [INFO FLW-0983] Views in build/views passed their checks.
  [INFO FLW-0986] Abstract in build/views matches the database.
  [INFO FLW-0990] rdu_top_slow.lib agrees with the block's timing on 26 arcs.
  [INFO FLW-0990] rdu_top_typical.lib agrees with the block's timing on 26 arcs.
  [INFO FLW-0990] rdu_top_fast.lib agrees with the block's timing on 26 arcs.

The own scripts and views took 41 min 1 s (06:19:11 to 07:00:12). Each corner's SPEF of the hand-off
extraction equalled the sign-off run's but for the ``*DATE`` line, and ``make signoff-checks`` ended
at 07:05:41 with "signoff: the sign-off run failed" and no other complaint.

What failed or went unchecked
-----------------------------

- Hold at FF, by 0.03 ps on one endpoint in both modes (above), listed in ``signoff/pending``. Its
  fix, reading hold at the fast corner alone in the ECO stage, is not made.
- The run was stopped and resumed at the ECO stage, so it is not one ``make signoff`` in one piece.
  The ECO extraction was not repeated for the second pass.
- A ``signoff run --release`` started beside the sign-off run at 06:05 was stopped at 06:16, when the
  two runs and the extraction held 38 of 47 GB, so that the recording run would not be killed for
  memory. It gave no verdict. A release run after the recording run takes about another hour here.
- The hold-cell and slew branches of the ECO stage's routed round did not run.

