Run 010: where the detailed router spends its time
==================================================

Run 009 stopped its second detailed-route attempt 38 minutes into the router's second iteration, with
no sign of whether the router would converge at all. Before another multi-hour attempt, a window of
the global-route database was routed alone to see how the count falls over the first iterations and
whether a cheap change to the grid or the cell spacing would help.

Window test
-----------

A short OpenROAD script kept the 3,882 instances that lie wholly inside a 30 x 30 um window of the
second attempt's ``5_1_grt.odb`` (x 60 to 90 um, y 90 to 120 um, channel 1's logic), removed every
other instance and every net left with fewer than two pins, and routed it with the flow's layer
adjustments on 4 threads. The window's cells are mostly complex gates (OA211, NAND2, AO21, OR3) and
391 scan flops. It left 1,313 violations after the first iteration, the whole block's count per unit
area (37,049 on a core about 28 times larger), in 17 CPU minutes against the block's 11.8 CPU hours.

============================================== ========== ========== ========== ==============
Window                                          Iter 0     Iter 1     Iter 2     Iter 0 CPU
============================================== ========== ========== ========== ==============
as built                                        1,313      194        178        17 min 40 s
M5 and M6 straps at 11.88 and 12 um pitch       1,136      n/a        n/a        15 min 21 s
one site of padding right of every cell         1,186      n/a        n/a        16 min 4 s
============================================== ========== ========== ========== ==============

Most of the first iteration's markers in the window were end-of-line keep-outs on M2 (603) and
rechecks (181 on M2, 110 on M3), as on the whole block. The second iteration removed 85% of them, so
the router does converge on this placement. The wider strap pitch and the padding each saved about a
tenth of the count and of the time, not enough to justify rebuilding from the floorplan or the
placement. The detailed route was therefore restarted from the second attempt's global-route database at
98084ae (no flow file had changed since) on 14 threads. It repeated the second attempt exactly:
37,049 violations after the first iteration in 60 minutes, and 40 minutes into the second iteration it
had reached only 40% of the die, slower than the first. At that pace the three full rip-up iterations
alone would have taken about six hours, so the run was stopped to find what made the router slow.

Window grid
-----------

Twenty windows of 20 x 20 um, in four columns (x from 10, 45, 80 and 115 um) and five rows (y from
5, 50, 95, 140 and 185 um), were cut from the same database and routed through two iterations on 2
threads each (the last windows were stopped to free the machine). The count fell by 78 to 94% in
the second iteration in every window that reached it, but the time per cell was not even: the windows
beside the western SRAMs took two to six times as long per cell as those in the middle.

========== ======== ================= ================= ===============
Window     Cells    Iter 0 / Iter 1   Iter 0 CPU        Iter 1 CPU
========== ======== ================= ================= ===============
x10 y140   1,428    627 / n/a         29 min 29 s       stopped
x10 y95    1,281    491 / 58          24 min 28 s       36 min 28 s
x10 y5     1,345    665 / 117         17 min 59 s       24 min 58 s
x45 y185   1,472    467 / 59          15 min 27 s       24 min 26 s
x45 y95    1,744    485 / 106         9 min 33 s        12 min 46 s
x80 y50    1,703    420 / 75          6 min 4 s         7 min 26 s
x45 y140   1,647    459 / 73          4 min 34 s        5 min 50 s
========== ======== ================= ================= ===============

The markers there sit on the schedule controller's row-table select nets (fanout 35 to 76, spread
over 10 x 15 um) among dense scan flops. A density map in 10 um bins (cell area over the free area of
each bin) shows where the crowding comes from:

=================================== =================== ===================
Database                            Interior bins       Bins beside SRAMs
=================================== =================== ===================
after global placement (3_3)        51 to 66%           up to 66%
after detailed placement (3_5)      50 to 66%           up to 66%
after the clock tree (4_cts)        54 to 77%           up to 97%
=================================== =================== ===================

In the hottest bins the buffer area rose from 1 to 2 um2 per 100 um2 at placement to 19 to 30 um2
after the tree, while logic and flops stayed the same. The buffers are the clock tree's: the tree
builder was given no buffer list, chose BUFx24 (0.44 um2) for every level, and its 1,866 buffers
were clustered with their sinks inside the flop arrays. The tree was therefore rebuilt with
BUFx4, BUFx6f, BUFx8 and BUFx12f (``CTS_BUF_LIST``), from the placed database of the same pass.

Tree from smaller buffers
-------------------------

The clock tree and the global route were run again from the same placed database (``make grt`` on 14
threads, commit aecc514). The tree builder then took BUFx8 at the root and the leaves, with BUFx12f
for characterization, and the tree's buffer area fell from 1,061 to 621 um2.

=============================== ==================== ====================
Figure                          BUFx24 (run 009)     BUFx4 to BUFx12f
=============================== ==================== ====================
tree, before repair             -114.9 / -89.1 ps    -112.5 / -111.6 ps
tree, after repair              +0.2 / +5.3 ps       +0.7 / +7.3 ps
hold cells after the tree       2,282                2,293
global route, after repair      +0.1 / +6.5 ps       +0.2 / +10.0 ps
hold cells at global route      443                  67
cells after global route        106,741              107,326
utilization after global route  58.6%                56.9%
global-route stage              31 min               19 min
hottest 10 um bin               97%                  86%
=============================== ==================== ====================

Slack pairs are setup and hold in the flow's session (func at SS for setup, both corners loaded for
hold). The clock trees at SS after global route, from ``scripts/physical_report.py`` with global-route
estimates:

=========================== ====================== ======================
Tree                        BUFx24 (run 009)       BUFx4 to BUFx12f
=========================== ====================== ======================
channel registers           542 to 563 ps          502 to 520 ps
channel skew                59 to 76 ps            71 to 89 ps
free-running registers      526 ps, 86 ps skew     502 ps, 74 ps skew
reg_clk registers           161 ps, 26 ps skew     152 ps, 10 ps skew
port registers              467 to 596 ps          446 to 531 ps
=========================== ====================== ======================

The port registers now lie 57.9 ps before and 27.3 ps after their mean arrival at SS.

The same windows, cut from the new database and routed through the first iteration on 2 threads each:

========== ======================== ========================
Window     BUFx24 tree              BUFx4 to BUFx12f tree
========== ======================== ========================
x10 y140   627, 29 min 29 s         725, 27 min 9 s
x10 y95    491, 24 min 28 s         464, 21 min 32 s
x10 y5     665, 17 min 59 s         684, 17 min 5 s
x45 y185   467, 15 min 27 s         533, 13 min 29 s
x45 y95    485, 9 min 33 s          606, 9 min 51 s
x80 y50    420, 6 min 4 s           361, 6 min 56 s
x45 y140   459, 4 min 34 s          491, 5 min 15 s
========== ======================== ========================

The hot windows routed 5 to 13% faster and the others up to 15% slower, so the crowding by the tree's
buffers was not what made the router slow there. Counting each window's contents on the global-route
database shows what the slow windows share: 320 to 425 scan flops each, against 125 to 230 in the
fast ones (x10 y50, with 329 flops and 7 minutes, is the exception). Each SDFHx1 brings five pins:
the scan enable and the clock on nets that reach every flop, the chain's SI, and D and QN.

Five more tests on the slowest window (x10 y140, 1,446 cells, 425 scan flops, 76% of its area
covered), each routed through the first iteration on 2 threads beside the full route below, looked
for what makes those flops slow:

================================================ ============ ==============
Change to the window                             Violations   Iter 0 CPU
================================================ ============ ==============
none (new tree)                                  725          27 min 9 s
one site of padding each side of every flop      660          29 min 3 s
one site of padding each side of every cell      643          28 min 52 s
flops' CLK pins disconnected                     598          25 min 18 s
flops' SE pins disconnected                      938          27 min 30 s
every SDFHx1 swapped for SDFHx2 and legalized    764          29 min 19 s
================================================ ============ ==============

None of them changed the time by more than a tenth. Neither spacing, nor the two nets that every
flop shares, nor the next drive strength of the same flop is what slows the router. The cost sits in
the scan flops' pin access where they stand 300 or more to a 20 um window, and the remaining levers
are the number of flops and a route that is simply given its hours. Most flops hold stored data
rather than pipeline state: of the 19,229, the schedule controller's row tables hold 6,144 and its
line registers 3,072, the skid entries 2,880 and the write queue's slot values 1,536 (counted by
register name on the global-route database, three channels together).

Whole block
-----------

The detailed route of the new global-route database ran on 14 threads (``make route`` with
``DETAILED_ROUTE_ARGS`` set to the stock arguments plus ``-drc_report_iter_step 1``, which wrote no
report for the first iteration). Its first iteration matched the second attempt of run 009 within
the noise, while the window tests shared the machine for part of it:

=============================== =============== ===============
First detailed iteration        BUFx24 tree     BUFx4 to BUFx12f
=============================== =============== ===============
violations                      37,049          36,794
of them on M2                   23,465          23,672
wall time                       56 min 29 s     65 min 25 s
CPU time                        11 h 51 min     12 h 55 min
peak memory                     35.7 GB         36.0 GB
wire                            753,950 um      745,589 um
=============================== =============== ===============

The run was stopped at the start of the second iteration, which on run 009's database had been on
course for about 90 minutes, so no detailed route has yet reached its end. The windows show the
router converging wherever it was given a second iteration. On the whole block the first full rip-up
iteration takes about an hour and the second longer, with the third and the tail still to come, so
the next pass gives the route its hours from the start, before anything else runs on the machine.

.. image:: run010_global_route.png

The picture is the new global-route database (``scripts/layout_picture.py``); the placement is that
of run 009, since only the tree and what followed it were run again.

A route cannot be carried across a stop either. On one window (x45 y140), the router's snapshot of
the first iteration (``set_debug_level DRT snapshot 1``, 459 violations) was read back and routed
again for three iterations: the first two took as long as a fresh first iteration, and the count
stayed at 344 in all three.

What was not run: no iteration beyond the first on the whole block, no timing on detailed-route
parasitics, and no sign-off check of any kind on this database.
