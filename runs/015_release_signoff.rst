Run 015: release run, one make signoff from a clean checkout
============================================================

Run 013 routed the block to convergence and run 014 gave it an ECO stage, but the sign-off run on
that layout was cut off when its machine stopped, and the build went with it. This run is the whole
release path as one command: a clean clone of commit 50ea285, an empty build folder, the locked
limits beside it, and ``make signoff`` (flow to GDS with the ECO stage, ``signoff run -j 7 --record
signoff/rdu.toml``, the own scripts, the views). The flow ran on 14 threads (``NUM_CORES``), the
sign-off extraction of the ECO stage on 7.

Commit 50ea285 differs from run 013's inputs in the clock-tree change of 1d0898f (a driver with far
clock pins is upsized as well as repeated), the pinned thread counts of fb940fc, and a sign-off
configuration without the equivalent fault ``gate_clear_ingress`` and with an empty pending list
(the fault changes no behaviour, as ``tests/formal/`` proves; ``doc/design_review.rst``).

Stage times
-----------

From the stage logs (``build/flow/logs``) and ``build/signoff_stages.txt``. This machine routed about
1.6 times slower than run 013's (iteration 0: 42 against 34 minutes, with the same 39,694 violations).

=============================== =========== ============ ==========================================
Stage                           Wall        Peak memory  Note
=============================== =========== ============ ==========================================
synthesis                       6 min 14 s  0.8 GB
floorplan                       1 min 11 s  0.9 GB
placement                       9 min 32 s  1.7 GB
clock tree                      7 min 32 s  2.7 GB       1,441 hold buffers in repair
global route                    18 min 4 s  4.1 GB       no overflow
detailed route                  3 h 7 min   40.7 GB      14 threads, with the antenna check after it
fill cells                      0 min 31 s  1.4 GB
ECO                             18 min 19 s              extraction 11 min 58 s (7 jobs), then the script
finish (fill, reports, GDS)     15 min 50 s 5.0 GB       the final report alone 13 min 34 s
flow to GDS                     4 h 25 min               12:57 to 17:22
sign-off run                    1 h 2 min 33 s          ``-j 7``
own scripts                     see below
views                           see below
whole ``make signoff``          see below
=============================== =========== ============ ==========================================

Detailed route
--------------

======================= ============ ========== ============ ============
Iteration               Violations   Wall       CPU          Peak memory
======================= ============ ========== ============ ============
pin access              n/a          5 min 37 s 1 h 18 min   1.9 GB
0                       39,694       42 min 35 s 9 h 6 min   34.4 GB
1                       6,197        56 min 37 s 12 h 23 min 38.8 GB
2                       4,690        51 min 6 s 11 h 4 min   38.8 GB
3                       116          24 min 31 s 5 h 12 min  38.8 GB
4                       0            4 min 24 s 17 min       38.8 GB
whole router            0            2 h 59 min 38 h 3 min   38.8 GB
======================= ============ ========== ============ ============

``[INFO DRT-0199]   Number of violations = 0.`` after the fourth iteration, and the antenna check found
none (``[INFO ANT-0002] Found 0 net violations.``). The curve follows run 013's (39,711, 6,148, 4,734,
154, 3, 0) one iteration shorter.

Clock tree and global route
---------------------------

The flow's own figures, both corners loaded in one session, placement or global-route parasitics:

=================================== ============ ============ ==========================================
Step                                Setup WNS    Hold WNS     Note
=================================== ============ ============ ==========================================
after the tree, before repair       -55.1 ps     -86.4 ps
after repair (20 ps setup margin,   +20.2 ps     +4.6 ps      1,441 hold buffers; SLVT 424 of 104,568
10 ps hold margin)                                            cells (0.4%)
after global route and repair       +18.2 ps     +8.9 ps      no overflow (32.97% of the resources);
                                                              SLVT 513 of 104,956 (0.5%)
=================================== ============ ============ ==========================================

The clock slew step after the tree (``flow/clock.tcl``) found 8 drivers over 65 ps at the slow corner,
upsized 6 and added 4 BUFx12f repeaters on the level-1 nets of ``clk``; its worst clock pin was then
61.9 ps at SS on placement estimates. The six SRAMs were taken off the tree before it was built and
hung on their channel's register tree after, each with a buffer of its own, 6 to 52 um from the leaf
buffer that drives it (``FLW-0932``, ``FLW-0933``).

ECO stage and correlation
-------------------------

``make eco`` on ``5_3_fillcell.odb`` with sign-off's own extraction (``runs/014_eco_stage.rst``):

::

  [INFO FLW-0970] ECO start: setup -1.4 ps (1 endpoints), hold 2.9 ps (0 endpoints).
  [INFO FLW-0971] Setup round 0: 3 endpoints within 5 ps, 31 cells swapped.
  [INFO FLW-0972] Hold round 0: 6 endpoints within 5 ps, 7 cells swapped.
  [INFO FLW-0973] ECO: 31 setup swaps, 7 hold swaps, 0 endpoints given hold cells.
  [INFO FLW-0970] ECO end: setup 12.3 ps (0 endpoints), hold 5.2 ps (0 endpoints).
  [INFO FLW-0975] Hold cells on the hundred worst setup paths: 32, 0 of them on failing paths.
  [INFO FLW-0970] ECO estimate: setup 3.7 ps (0 endpoints), hold -8.9 ps (14 endpoints).

Worst setup and hold slack of the same layout as each tool reads it:

=========================================== ============== ============ =========================
Reading                                     Setup          Hold         Database
=========================================== ============== ============ =========================
flow, global route (both corners, one       +18.2 ps       +8.9 ps      5_1_grt
session, global-route parasitics)
ECO script, sign-off extraction (SS, FF)    -1.4 ps        +2.9 ps      5_3_fillcell, routed
ECO script after the swaps                  +12.3 ps       +5.2 ps      5_4_eco
flow's estimate of the same database        +3.7 ps        -8.9 ps      5_4_eco
(placement parasitics)
sign-off, extracted (func; shift)           +12.3; +4,409.5 +5.2; +5.2  6_final
=========================================== ============== ============ =========================

The flow's global-route estimate lay 19.6 ps above the routed layout's extracted setup, against 18.6 ps
in run 011; the 20 ps setup margin of the repairs after the tree and after global route covered all
but 1.4 ps of it, which the ECO stage closed with threshold swaps and no routing change. The flow's
placement estimate of the final database reads 8.6 ps worse for setup and 14.1 ps worse for hold than
the extraction, so on this block the estimate is pessimistic once the route exists. Sign-off read exactly what the ECO script read on the same extraction.

Hold cells on setup paths
-------------------------

After the swaps the ECO script lists 32 hold cells on the hundred worst setup paths. Eleven lie on
``clk`` paths: HB4xp67 cells of channel 2's write-back queue on the write data and address of its
western SRAM, 111 to 116 ps each, on paths with 32.9 to 47.8 ps of slack::

  [INFO FLW-0974] Hold cell gen_channel[2].u_channel/u_sched/u_queue/hold19688 (HB4xp67_ASAP7_75t_R) on the setup path to gen_channel[2].u_channel/u_buffer_a/u_ram/wdata_in[42]: 111.4 ps of 32.9 ps slack.
  [INFO FLW-0974] Hold cell gen_channel[2].u_channel/u_sched/u_queue/hold19529 (HB4xp67_ASAP7_75t_R) on the setup path to gen_channel[2].u_channel/u_buffer_a/u_ram/waddr_in[4]: 115.6 ps of 40.8 ps slack.
  [INFO FLW-0974] Hold cell gen_channel[2].u_channel/u_sched/u_queue/hold19672 (HB4xp67_ASAP7_75t_R) on the setup path to gen_channel[2].u_channel/u_buffer_a/u_ram/wdata_in[51]: 111.2 ps of 47.8 ps slack.

Hold repair put them on these SRAM inputs (write data and address of channel 2's SRAM A), and the
paths keep over 32 ps of setup slack with them. The other 21 are on ``reg_clk`` paths with more than
4.6 ns of slack. None lies on a failing path, and none on the adder loop (result register to the first
stage).

Sign-off
--------

``signoff run -j 7 --record signoff/rdu.toml`` on ``6_final`` took 1 h 2 min and ended **SIGNOFF FAIL**: 27 checks passed, rtl and electrical failed, and
frozen, antenna, rebuilt, levels and record were not applicable (nothing frozen, no antenna rules in
the kit, no committed views, one level, and a recording run compares nothing).

============= ====== =====================================================================================
Check         Result Figure or reason
============= ====== =====================================================================================
lock          PASS   the lock's limits equal the project's copy
design        PASS   14 items
bench         PASS   16 runs
coverage      PASS   3 items
mutants       PASS   survivors 9, 27, 90, 99 and 101 as in run 012
size          PASS
structure     PASS   23 listed constant outputs, 29 listed unread inputs
placement     PASS
grid          PASS
equiv         PASS   compared with ``scan_en`` = 0
crossings     PASS   8 schemes
lvs           PASS   the GDS's metal and vias traced to the cells' pins (the kit has no LVS deck); the
                     SRAMs as black boxes on their LEF pins
macros        PASS
power         PASS   activity from a run without cell delays; the SRAMs at 1.5 mW each (estimate)
gatesim       PASS   24 runs
rtl           FAIL   112 of 19,286 registers unproved (below)
electrical    FAIL   slew over 320 ps on 78 pins at SS, 62 at TT, 77 at FF, in both modes (below)
parasitics    PASS
slack         PASS   36 items: setup +12.3 ps at SS, hold +5.2 ps at FF (func); shift setup +4,409.5 ps,
                     hold +5.2 ps
corners       PASS
ir            PASS   1.86% on VDD, 1.82% on VSS (at most 3%), static, from the M9 pins
drc           PASS   the deck on 71 of 352 windows; 34,228 markers in the 15 rules that stock blocks break
                     too, not judged
routing       PASS   6 items, 58 min 42 s
clocks        PASS   clock slew 47.2 ps at TT (at most 60); port registers of ``clk`` within 49.8 ps of their
                     mean at SS (at most 55.6), 0 of 628 over
constrained   PASS
sdc           PASS
exceptions    PASS   18 exceptions over 88 endpoints
goals         PASS   1000 products per kcycle, drain 124 cycles, die 32,182 um2
faults        PASS   5 of 5 planted faults caught
============= ====== =====================================================================================

Worst slack in each mode and corner, from the run's reports (``timing/MODE/CORNER``), in ps:

====== ========== ========== ========== ========== ========== ==========
Mode   Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
====== ========== ========== ========== ========== ========== ==========
func   +12.3      +185.2     +262.6     +21.0      +9.9       +5.2
shift  +4,409.5   +4,585.9   +4,676.5   +21.0      +9.9       +5.2
====== ========== ========== ========== ========== ========== ==========

Sign-off's extracted setup at SS (+12.3 ps) and hold at FF (+5.2 ps) equal the ECO script's figures
on the same extraction, so the ECO stage reads timing as sign-off does.

What failed
~~~~~~~~~~~

- **rtl**: 112 registers' next states differ, all of them ``stage3_smaller_aligned`` and the registers
  after it in the adders of channels 0 and 2, and each difference comes through one pair of unpaired
  registers: the RTL's ``stage2_alignment_shift[5]`` and the netlist's ``shifted_out_mask[31]``.
  ``rtl/rdu_fadd.sv`` sets ``shifted_out_mask[i] = (i < stage2_alignment_shift)``, and for i = 31 that is
  bit 5 of the shift, so after ``opt`` the two names are one net. ``flow/synth.tcl`` names each flop
  after its output wire (``rename -wire``), and Yosys kept the mask's name for that net, so the
  synthesised netlist (``1_2_yosys.v``) already calls the flop ``shifted_out_mask[31]$_SDFF_PP1_`` in every
  channel. The function is unchanged (equiv and gatesim pass); the name is wrong. The fix belongs in
  synthesis: name the flops while each register's own wire is still distinct, or give the register
  wires the preference when aliases are merged. It needs a new synthesis and so a new layout.
- **electrical**: 78 pins on five nets exceed the 320 ps slew limit at SS (355.0 ps worst), 62 at TT
  (365.2 ps) and 77 at FF (388.5 ps), the same in shift. 59 pins are on one net of channel 0's schedule,
  driven by ``place15172``, a BUFx24 that placement's repair put in, with 121 loads over 12 by 23 um.
  The rest are on four nets that an SDFHx1 flop drives across 31 to 93 um: two of channel 2's write-back
  queue (``slot_buffer[2]`` and ``[3]``, 1 and 10 pins), the merge's ``last_channel[1]`` (7 pins) and
  channel 0's ingress ``tail_valid`` (1 pin). The flow repairs slew on placement and global-route
  estimates only, and neither the ECO stage nor the finish stage repairs it on extracted parasitics.
  A repair of these nets needs new cells and routing, which the ECO stage's hold-cell branch does
  (placement, incremental global and detailed route) but has not yet been run.

Both stand in ``signoff/pending`` with their figures.

Own scripts
-----------

On ``6_final.v`` and the sign-off run's SPEF files (``make -k own-checks``):

- ``scan_flush.py``: 17 chains (fifteen of 1,200 flops and one of 1,199 on ``clk``, one of 26 on
  ``reg_clk``), 19,225 flops, all on chains, 3,616 shift cycles, 42,247 bits, no error. SCAN FLUSH PASS.
- ``xcheck.py``: 501 samples after reset on 3 channels, no unknown control output. XCHECK PASS.
- ``idle_ratio.py`` at TT on the extracted parasitics, activity from a zero-delay Verilator run of the
  final netlist under the bench (one SAIF a window): the sustained window (60.55 to 4,505.66 ns, every channel taking a product each
  cycle) drew 65.23 mW, 35.40 mW of it in standard cells and 29.83 mW in the SRAMs; the idle window
  (5,597.77 to 7,264.27 ns, every channel quiet after its burst with the clock running) drew 1.243 mW,
  0.469 mW in standard cells. Standard-cell power idle against sustained: 1.33% (target at most 15%).
  99.99% of the nets were annotated. IDLE RATIO PASS.
- ``physical_report.py`` (extracted parasitics, one OpenROAD session a corner): 104,956 placed cells,
  540 SLVT (0.51%), utilization 56.9% of the core.

=========================== ================= ========= ================= =========
Tree                        Insertion SS      Skew SS   Insertion FF      Skew FF
=========================== ================= ========= ================= =========
channel 0 registers         403 to 477 ps     74.0 ps   244 to 283 ps     39.7 ps
channel 1 registers         411 to 509 ps     98.1 ps   240 to 296 ps     55.5 ps
channel 2 registers         410 to 479 ps     68.7 ps   246 to 283 ps     37.1 ps
free-running registers      460 to 494 ps     34.3 ps   266 to 299 ps     33.0 ps
reg_clk registers           114 to 127 ps     13.4 ps   67 to 74 ps       7.0 ps
SRAM clock pins             468 to 493 ps     8 to 16   273 to 295 ps     6 to 13
=========================== ================= ========= ================= =========

  The SRAM clock pins lie 20 to 41 ps after their channel's mean register arrival at SS. Worst clock
  pin slews at TT (the clocks check reads the same 47.16 ps)::

    clock pin slew 47.2 ps gen_channel[1].u_channel/u_skid/entries[7][23]$_DFF_P_/CLK
    clock pin slew 47.0 ps gen_channel[1].u_channel/u_skid/entries[7][13]$_DFF_P_/CLK
    clock pin slew 46.7 ps gen_channel[1].u_channel/u_skid/entries[7][5]$_DFF_P_/CLK
    clock pin slew 46.6 ps gen_channel[0].u_channel/u_ingress/tail_last$_DFF_P_/CLK
    clock pin slew 46.4 ps gen_channel[1].u_channel/u_skid/entries[7][19]$_DFF_P_/CLK
    clock pin slew 46.3 ps gen_channel[1].u_channel/u_skid/entries[7][18]$_DFF_P_/CLK
    clock pin slew 46.0 ps gen_channel[1].u_channel/u_skid/entries[7][8]$_DFF_P_/CLK
    clock pin slew 45.0 ps gen_channel[1].u_channel/u_skid/entries[7][26]$_DFF_P_/CLK
    clock pin slew 43.9 ps gen_channel[1].u_channel/u_skid/entries[7][10]$_DFF_P_/CLK
    clock pin slew 41.6 ps gen_channel[1].u_channel/u_skid/entries[2][41]$_DFF_P_/CLK

Adder loop
~~~~~~~~~~

From the result register through the operand select into the first stage's exponent compare and
swap, the worst path of each channel (``physical_report.py``), in ps:

======= ========= ======== ================== ========= ======== ==========
Channel Setup SS  Skew SS  Launch, capture SS Setup TT  Hold FF  Skew FF
======= ========= ======== ================== ========= ======== ==========
0       +323.4    -2.5     463.4, 460.9       +552.5    +15.8    -0.2
1       +321.9    -3.1     458.4, 455.2       +557.7    +13.3    +3.4
2       +259.5    +14.1    438.4, 452.5       +519.7    +21.6    +1.0
======= ========= ======== ================== ========= ======== ==========

The loop is more than 250 ps from the limit in every channel, so no skew reduction was made on it.
The worst setup path of the block is instead the ingress's ``head_valid`` (free-running tree, 474.2 ps)
to the schedule's ``issue_row`` (gated tree, 396.6 ps): 77.6 ps of skew against it and +12.3 ps left.
``doc/plan.rst`` (Timing closure) states the tree's targets from these paths.

Timing of the own scripts and views
-----------------------------------

``make signoff`` started the own scripts at 18:24:50, after the sign-off run. The figures above come
from the same scripts on the same database and SPEF, started by hand at 17:26 beside the sign-off run
into a folder of their own (``make -k own-checks OWN_DIR=...``), where the four took about 40 minutes;
the views were built the same way from 18:23 (``make views VIEWS_DIR=...``).The views' build and checks had not ended when this record was
committed; their result is added when they end. The own scripts and views inside ``make signoff``
repeat the same steps after 18:24:50.

