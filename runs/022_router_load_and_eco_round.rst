Run 022: the router's load, the ECO round and release 1.1
=========================================================

Release 1.0 took 6 h 19 min from a clean checkout on the machine of run 021, 3 h 37 min of it in the
detailed route, which peaked at 40.9 GB of the machine's 47 GB. Its first routing iteration left
38,748 violations and took 9 h 27 min of CPU there. This run finds where the router's time goes,
changes what puts it there, and routes the ECO stage's hold cells in a round that keeps every other
net's wires. Its ``make signoff`` from a clean checkout is the layout of release 1.1.

Where the router's time goes
----------------------------

Windows were cut from 1.0's own databases (``make grt`` of commit 2d270d1 on this machine) with
``scripts/route_window.tcl``, which keeps the instances inside a box in place, drops every other
instance and port, and routes the rest with the flow's layer adjustments. Each row is the router's
first iteration, 4 threads. The runs shared the machine with other work, so their CPU times carry
some noise; the violation counts repeat exactly (window A gave 1,415 on 2, 4 and 8 threads).

Window A, x 10 to 45 um, y 130 to 165 um, beside SRAM A (4,352 instances, 1,262 scan flops, 260 clock
buffers, 70 clock gates):

========================================== ============== ============ ==================
Database and change                        Violations     CPU          Peak memory
========================================== ============== ============ ==================
placed, before the tree (``3_5``)          1,341          3 min 2 s    2.2 GB
tree built (``4_cts``), as 1.0             1,777          22 min 34 s  3.4 GB
same, clock nets on M2 to M7               stopped        as 1.0       n/a
same, clock rules dropped from every net   1,415          5 min 53 s   3.2 GB
same, rules kept where the span is 20 um   1,488          8 min 50 s   3.4 GB
same, rules kept on nets of 50 um or more  1,415          5 min 45 s   3.2 GB
same, and M2 adjustment 0.8 for 0.6        1,245          5 min 25 s   3.3 GB
========================================== ============== ============ ==================

Window B, x 80 to 115 um, y 40 to 75 um, channel logic (5,442 instances, 563 scan flops), from 1.0's
global-route database (``5_1_grt``):

========================================== ============== ============
Change                                     Violations     CPU
========================================== ============== ============
none (1.0)                                 1,919          8 min 34 s
rules kept on nets of 50 um or more        1,741          6 min 16 s
same, and M2 adjustment 0.8 for 0.6        1,691          5 min 25 s
========================================== ============== ============

The same window A routed seven times faster before the clock tree than after it. What the tree adds
there is 260 clock buffers and the tree builder's double-spacing rule. The builder gives that rule to
the upper levels of every tree it builds, and it builds one below each clock gate, so 1,042 clock nets
carried it, 557 of them spanning less than 5 um and 13 spanning 50 um or more. Dropping the rule from
the nets of window A took three quarters of the first iteration's CPU away. Moving the clock nets down
to M2 did not help. The rule is now dropped after the tree is built from every clock net whose pins
span less than 50 um (``flow/clock_rules.tcl``, ``CLOCK_RULE_SPAN``), and kept on the 13 trunks:
``clk``, the channels' gated roots and the write queues' gate roots.

Scan flops, which run 010 suspected, are not the cause: the placed window holds the same 1,262 flops
and routed in 3 minutes. The M2 adjustment of 0.8 took a further 3 to 12% off the violations and up to
13% off the CPU in the two windows. It was not taken, since it moves wire onto M3 and above for the
whole block and the gain is small beside the rule's.

Memory follows the area routed more than the threads: window A peaked at 2.8, 3.2 and 4.1 GB on 2, 4
and 8 threads with the same result (about 0.2 GB a thread), and a 60 x 60 um window at 6.2 GB on 4
threads, which scales by area to the whole die's 35 GB. In each iteration the router builds a worker
for every 7 x 7 gcell tile and keeps the routed workers of one checkerboard colour, a quarter of the
die, until that colour is done (``FlexDR::optimizationFlow``).
A fixed allocator threshold (``MALLOC_MMAP_THRESHOLD_`` of 1 MiB, so that large blocks go back to the
system when freed) changed the 60 um window's peak from 6.16 to 6.01 GB, so the memory is live data,
not fragmentation. The installed router has no option that bounds the batch.

Whole block
-----------

The change went into one ``make signoff`` (recording mode) on a clean clone of commit 009fa3c, with an
empty build folder, 14 threads, from 04:33:35 UTC on this machine. The window runs above shared the
machine with its placement, tree and global route. The stages up to the route gave 1.0's figures
where the change cannot reach them (HPWL 549,058.2 um after detailed placement, 1,526 hold buffers in
the tree's repair) and, from the tree on, global route with no overflow, setup +20.0 ps and hold +5.9 ps with both
corners loaded (1.0 on this machine: +21.5 and +8.9 ps), and 347 hold buffers in its repair (1.0: 330).

The detailed route converged in five iterations:

=============== ============== ============== ============== ============== ============== ==============
Iteration       1.1 viol.      1.1 wall       1.1 CPU        1.0 viol.      1.0 CPU (021)  run 013 CPU
=============== ============== ============== ============== ============== ============== ==============
0               35,878         10 min 51 s    2 h 15 min     38,748         9 h 27 min     6 h 39 min
1               5,442          12 min 36 s    2 h 37 min     6,162          13 h 44 min    6 h 48 min
2               4,263          8 min 54 s     1 h 49 min     4,623          12 h 9 min     5 h 16 min
3               187            4 min 52 s     58 min         155            6 h 20 min     2 h 49 min
4               0              45 s           6 min          13             30 min         11 min
router          0              38 min 2 s     7 h 45 min     0              43 h 42 min    21 h 43 min
stage peak                     38.7 GB                                      40.9 GB        40.3 GB
=============== ============== ============== ============== ============== ============== ==============

Run 021 ran on a slower machine, and run 013 routed a layout close to 1.0's (39,711 violations in
its first iteration) on an earlier one, so only the shape and the memory carry over directly. The stages that the change leaves alone give the speed of this machine: synthesis took
4 min 32 s here, 7 min 53 s in run 021 and 5 min 37 s in run 013, placement 7 min 58 s, 11 min 42 s
and 9 min 42 s. Scaled by those ratios, run 013's router would take about 17 h of CPU and 1 h 25 min here,
and 1.0's would be close to that, so the router's CPU and time fell to about 45% of 1.0's. On this machine the same windows fell to 26%
(A) and 73% (B) of their CPU. The first iteration's violations fell by 7%, the router's peak memory by
about 5%.

Stage times of the run, with run 021's for the same stage:

=============================== ============ ============ ============
Stage                           Run 022      Run 021      Peak (022)
=============================== ============ ============ ============
synthesis                       4 min 32 s   7 min 53 s   0.8 GB
floorplan                       53 s         1 min 54 s   0.9 GB
placement                       7 min 58 s   11 min 42 s  1.7 GB
clock tree                      6 min 12 s   13 min 6 s   2.8 GB
global route                    12 min 37 s  21 min 24 s  4.1 GB
detailed route                  43 min 10 s  3 h 37 min   38.7 GB
fill cells                      27 s         29 s         n/a
=============================== ============ ============ ============

How the router treats existing wires
------------------------------------

Read in OpenROAD's detailed router (``FlexDR::main``, ``FlexDR::optimizationFlow``,
``FlexDRFlowStateMachine``, ``FlexDRWorker::main`` and the worker's net set-up), and tried on the
flow's own small ASAP7 example (gcd, 430 cells, ten buffers inserted in its routed database):

- A net that still has wires in the database counts as routed. If any net does, the first three
  iterations run in incremental mode, which routes only the nets without wires and never rips up a
  routed one. From the fourth iteration the router repairs violations and may rip up any net beside
  one, edited or not.
- Every iteration that is not a repair of at most 100 violations builds a worker for every 7 x 7
  gcell tile of the die, and the first iteration initializes every one of them even where nothing is
  to be routed. On gcd such a pass with no edit at all took half the time of a full iteration. So a
  round's first iteration costs the block a whole-die pass whatever the size of the edit, and the
  memory follows the die, as above.
- A net without guides is never routed, and the router still reports no violation. The incremental
  global route gives the new nets their guides. The round now ends with ``design_is_routed`` and
  stops if a net is open.
- Routing a second time in a session that has already routed (the flow's antenna loop) took the wires
  off 60 nets for 10 edited ones on gcd; a round in a fresh session, or in one that has not routed
  yet as in the ECO stage, reroutes only the edited nets. Re-reading a routed database also shows the
  router a few violations that its own route had not (4 on gcd, at clock buffer pins), and repairing
  them moved 5 nets that no edit touched.

So run 017's round did not reroute the whole die, it passed over the whole die in each iteration. It
left 3,214 and then 2,674 violations, which incremental iterations may not clear by moving a routed
net, and stopped in the third with DRT-1231. By the source, that error comes from a pin whose access
points, computed again at the start of the round, no longer include the one its existing wire lands
on; it was not reproduced.

ECO stage and sign-off of the release build
-------------------------------------------

Sign-off's extraction of the routed database took 7 min 45 s, the stage's passes and one-corner readings
9 min (05:57 to 06:06). The swaps pass changed 18 cells' thresholds; no endpoint was left under the
5 ps margin at the fast corner alone, so the hold pass and its round did not run::

  [INFO FLW-0970] ECO start: setup 18.5 ps (0 endpoints), hold -5.1 ps (4 endpoints).
  [INFO FLW-0972] Hold round 0: 15 endpoints within 5 ps, 18 cells swapped.
  [INFO FLW-0973] ECO swaps pass: 0 setup swaps, 18 hold swaps (0 clock leaves), 0 slew swaps, 0 endpoints listed for hold cells, 0 slew buffers.
  [INFO FLW-0992] ECO check at fast alone: hold 5.10 ps, 0 endpoints below 5 ps.
  [INFO FLW-0992] ECO check at slow alone: setup 18.51 ps, 0 endpoints below 0 ps.

The flow reached GDS at 06:13:44, 1 h 40 min after the start. ``make signoff-checks`` then ran until
06:50:13 (36 min 29 s) and ended::

  PASS  slack        36 of 36 items passed, 692 s
  PASS  drc          3 of 3 items passed, 1220 s
  PASS  routing      6 of 6 items passed, 2055 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rdu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The whole ``make signoff`` took 2 h 16 min 38 s and exited 0. Its figures are the committed record
(``runs/signoff.csv``). Every own script passed in the same run (scan flush 17 chains, xcheck, idle
ratio 1.36%, physical report), and the views passed their checks; the abstract matches the database,
and every pin shape equals 1.0's (458 shapes, compared on both databases).

============================ ============== ============== ============== ==============
Figure                       SS             TT             FF             1.0 (run 021)
============================ ============== ============== ============== ==============
setup, func                  +18.5 ps       +184.6 ps      +260.7 ps      +13.0 ps at SS
hold, func and shift         +16.8 ps       +12.6 ps       +5.1 ps        +2.4 ps at FF
setup, shift                 +4,486 ps      +4,633 ps      +4,712 ps      +4,486.9 ps
port skew, ``clk``           44.5 ps        30.3 ps        22.5 ps        42.4 ps at SS
clock slew, worst pin        63.0 ps        59.5 ps        59.2 ps        49.6 ps at TT
adder loop setup, worst      +260.2 ps      n/a            +647.9 ps      +262.9 ps at SS
adder loop hold, worst       n/a            n/a            +11.0 ps       +10.7 ps at FF
============================ ============== ============== ============== ==============

The worst setup path runs from channel 2's SRAM A read data to the adder's first stage; the worst hold
path from channel 0's write-back queue to SRAM A's write data. Power is 52.80 mW in sign-off's workload
at TT (1.0: 52.77), IR drop 1.86% on VDD and 1.83% on VSS, 106,220 placed cells, SLVT 565 (0.53%),
utilization 57.01%.

The clock slew of the worst pin (``gen_channel[1].u_channel/u_skid/entries[3][8]`` at TT) rose from
49.6 to 59.5 ps against the 60 ps limit. The tree's buffers are 1.0's, so the likely cause is that the
short clock nets now run at default spacing beside signal wires; that net was not traced. It passes,
by 0.5 ps, and is listed.

The ECO stage's routed round on 1.1's layout
--------------------------------------------

Since the release build left the hold pass nothing to do, the round was run on the same layout with
the stage's hold margin raised to 10 ps, in a copy of the clone: the release build's swaps result
(``5_4_eco_swaps.odb``) and ECO extraction, the fast corner alone read at 10 ps (143 endpoints under
it, worst +5.10 ps), then the hold pass as ``make eco-passes`` runs it (``ECO_HOLD_MARGIN=10``), the
readings, and the flow's finish stage. This build is not part of release 1.1. Its first try stopped in
the one-corner reading, which aborted in ``getProperty`` as soon as an endpoint was listed: the path
ends were read after ``report_checks`` had freed them. The release build listed none, so its result
is unaffected; ``flow/eco_check.tcl`` now lists the endpoints first (commit 2ac5bc7), and the round
below ran with that fix.

======================================== ==============================================================
Figure                                   Round at 10 ps on 1.1's layout
======================================== ==============================================================
cells and nets edited                    143 hold cells, 143 on nets split by them and 143 new nets
other nets whose wires changed           35 of 105,330 (DEF before and after,
                                         ``scripts/def_net_changes.py``)
nets left open                           0 (``design_is_routed``)
round, fillers out to wires in           23 min 31 s
detailed route                           18 min 38 s, 3 h 3 min of CPU on 14 threads
violations per iteration                 1,168, 51, 40, 0 (the fourth a guide-tiles repair)
peak memory                              41.2 GB in the router, 42.2 GB for the whole pass
DRT-1231                                 not raised, so the retry never ran
hold pass, whole                         27 min 20 s
======================================== ==============================================================

Of the 35 other nets, ``clk`` changed only in the keyword ``TAPER`` of its rule's wires. The other 34
changed their geometry: the 12 other trunks with the double-spacing rule, 5 further clock nets and 17
signal nets, which the router's repair iterations moved around the violations of the new wires. Every
other net kept its wires exactly. The router's time went into passes over the whole die: pin access
4 min 5 s, the first incremental iteration 7 min 19 s and the second 7 min 41 s, against 3 min 35 s
for the last two. Its memory was that of a full route, since the first iteration builds every tile.

After the round, the flow's finish stage wrote the final database and GDS. The one-corner readings,
on the ECO extraction, which lacks the new nets, read hold +5.99 ps at FF and setup +18.51 ps at SS.
Sign-off of that layout (``signoff run -j 7 --record``, 08:50 to 09:22) ended SIGNOFF PASS, 28 passed, setup +18.5 ps, hold +6.0 ps.

Aims against results
--------------------

========================================= ========================= =====================================
Aim                                       Result                    Status
========================================= ========================= =====================================
router CPU and time about halved          about 45% of 1.0's,       met, on the scaling above; windows
                                          38 min on this machine    A and B on one machine: 26%, 73%
first iteration's violations halved       35,878 (-7%)              missed (attempts: clock rules, M2
                                                                    adjustment, clock layers)
peak memory about 30 GB                   38.7 GB (1.0: 40.9 GB)    missed (attempts: clock rules,
                                                                    threads, allocator threshold)
make signoff within six hours             2 h 16 min here; run 021  met here; on run 021's machine an
                                          took 6 h 19 min           estimate of 4 h 30 min, not run
ECO round about 20 min and a few GB       23 min 31 s, 41.2 GB      time met, memory missed
========================================= ========================= =====================================

The estimate for the slower machine scales each stage by run 021's own times against this run's where
the stage did not change, and the detailed route by the CPU ratio of 1.0's route on the two machines;
it was not measured.

What was not run
----------------

- 1.0's layout was not routed on this machine as a whole; its router time here is scaled from stages
  that did not change. Its windows were routed here.
- No full route was made with the M2 adjustment of 0.8 or with fewer threads; those are window results.
- The 17 signal nets that the ECO round moved were not traced to the violations that moved them.
- The clock net behind the 59.5 ps clock slew was not traced.
- No antenna check beyond the router's own (the kit has no antenna rules, and sign-off's antenna check
  is not applicable).
