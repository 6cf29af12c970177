Run 020: the ECO stage read at one corner, on run 018's routed layout
=====================================================================

Run 018 ended SIGNOFF FAIL on one check: hold at FF by 0.03 ps on one endpoint in func and shift,
``scan_in[5]`` through its port buffer to the scan input of a skid flop of channel 0. The ECO stage had
read that path at +0.30 ps, with both corners loaded in one session. This run finds why the readings
differ, changes the ECO stage to read each corner alone, as sign-off does, and repairs the path on run
018's routed database. It had two passes: the first repair opened a net and failed sign-off; the
second is the one the README's figures come from.

Set-up
------

Run 018's clone (``/var/cache`` folder of that run, not part of the repository) with its routed
database ``5_3_fillcell.odb`` (detailed route of commit 5264bc2, no input of the stages up to it
changed since) and the ECO extraction that run 018's stage made of it (sign-off's own, SS, TT and FF,
``build/eco/extract``). The clone was moved to the commit under test, and ``make eco-passes`` (the ECO
stage after its extraction), ``make final`` and ``make signoff-checks`` ran on 14 threads, the sign-off
run on 7. So the layout is not from one ``make signoff`` in one piece: the stages up to the route are
run 018's, and the ECO extraction was not repeated (it is of the same database).

Why the two readings differed
-----------------------------

The port budgets count from a reference register's clock arrival, chosen by ``at_mean_arrival``
(sign-off's ``sdc.tcl``): with one corner loaded, the register nearest that corner's mean arrival;
with several, the one whose largest distance from each corner's mean is smallest. Sign-off times each
corner in a session of its own, and its effective SDCs name ``row_table[0][572]`` at FF. The ECO stage
loaded SS and FF together, so its reference was the two-corner compromise, 0.3 ps later at FF. An
OpenROAD session with the fast corner alone (FF libraries, sign-off's FF SPEF, the flow's
constraints read twice with propagated clocks, as the stage does) read run 018's final database at
-0.0321 ps on the same endpoint, as sign-off did (-3.2e-05 ns)::

  worst slack min -0.0321
  gen_channel[0].u_channel/u_skid/entries[7][42]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  262.3892  262.3570   -0.0321 (VIOLATED)

The sign-off command's notes on closing give the same effect for generated clocks and timing views:
judge with one corner loaded.

The stage now reads the result of its swaps at each corner alone (``flow/eco_check.tcl``: hold at the
fast corner, setup at the slow one). Hold cells, which need a routed round (about two hours and 43 GB
here, run 017), are placed only for endpoints that the fast corner alone reads below zero, in a second
pass of ``flow/eco.tcl``.

No data cell of the path could be slowed: the port buffer ``scan_in_5_buffer`` is a BUFx2 at RVT, the
slowest threshold, and the capture flop is an RVT SDFHx1; an LVT or SLVT capture flop read -3.2 and
-7.5 ps (fast corner alone, run 018's final database).

First pass: a same-size hold cell (commit 64186ea)
--------------------------------------------------

HB2xp67 is as wide as BUFx2 (0.27 um) and its input pin covers BUFx2's; its output pin keeps
BUFx2's vertical bar but only part of the two horizontal ones. The stage swapped the port buffer to
HB2xp67 at RVT where the preferred access points that the router stored for each pin lay inside the
new cell's pins. At the fast corner alone this read +38.2 ps on the path and +5.16 ps worst (SRAM write
data), with 204.7 ps of setup left on the path at SS::

  [INFO FLW-0977] Hold: scan_in_5_buffer from BUFx2_ASAP7_75t_R to HB2xp67_ASAP7_75t_R.
  [INFO FLW-0970] ECO swaps: setup 13.0 ps (0 endpoints), hold 5.2 ps (0 endpoints).
  [INFO FLW-0992] ECO check at fast alone: hold 5.16 ps, 0 endpoints below zero.
  [INFO FLW-0992] ECO check at slow alone: setup 12.99 ps, 0 endpoints below zero.

Sign-off (``signoff run -j 7 --record``, 08:21 to 09:27) ended **SIGNOFF FAIL**, 25 passed, failed
routing, lvs, parasitics and slack, all on the one net::

  FAIL  lvs          6 of 7 items passed, 560 s
          fail opens: 1 of 105315 nets open: scan_in_5_buffered (scan_in_5_buffer/Y on M1 at 83.225 3.006 um does not reach gen_channel[0].u_channel/u_skid/entries[7][42]$_DFF_P_/SI)
  FAIL  parasitics   0 of 3 items passed, 1030 s
          fail SS: 1 of 105284 loaded nets have no or partial parasitics (unrouted or open?): scan_in_5_buffered
  FAIL  slack        30 of 36 items passed, 1037 s
          fail hold/func/FF: -0.021282 ns (at least 0), scan_in[5] to gen_channel[0].u_channel/u_skid/entries[7][42]$_DFF_P_/SI; 1 of 39425 endpoints miss, by 0.02128 ns in all
  FAIL  routing      4 of 6 items passed, 3678 s
          fail rules/Min_Area/M1: 1 in .../routing/violations.txt: scan_in_5_buffered at 83.169 3.015 um

The route met the buffer's output on its upper horizontal bar at 83.169 um, 0.171 um into the cell
(mirrored about x), where BUFx2 has pin metal and HB2xp67 has none; the stored access point (on the
vertical bar) was not where the wire landed. So a swap between cells of different pin shapes needs the
wire's own landing points, which the stage does not read; the swap was withdrawn (4f9bd00). The own
scripts and views of that pass ran and passed, but they read the netlist and the extraction, not the
open.

Second pass: the capture clock leaf (commit 4f9bd00)
----------------------------------------------------

Where no data cell of a hold path can move, the stage moves the buffer that drives the capture
register's clock pin to the next faster threshold. That keeps the footprint, the pins and the route,
as every threshold swap of the stage does, and clocks the leaf's registers earlier. It is useful skew
for hold: the swap stands only if the endpoint gains and every register on the leaf keeps its output
hold at the hold margin (5 ps) and its data inputs' setup at the setup margin (5 ps). On the path the
leaf is ``clkbuf_3_6__f_gen_channel[0].u_channel/u_skid/_2587_``, a BUFx8 at LVT with 12 sinks, all
of them skid flops of channel 0. Tried by hand first at each corner alone (run 018's database with the
port buffer put back), LVT to SLVT read, in ps:

=============================== ============ ============ ============ ============
Reading                         FF before    FF after     SS before    SS after
=============================== ============ ============ ============ ============
the endpoint's hold             -0.03        +2.46        +12.71       +19.98
worst hold of the layout        -0.03        +2.46        +12.71       +18.59
leaf registers' output hold     +13.66       +11.59       +39.12       +33.14
leaf registers' input setup     +418.43      +416.29      +320.88      +314.73
worst setup of the layout       +267.64      +267.64      +12.99       +12.99
=============================== ============ ============ ============ ============

The stage on run 018's routed database and extraction::

  [INFO FLW-0970] ECO start: setup 13.0 ps (0 endpoints), hold -6.5 ps (2 endpoints).
  [INFO FLW-0972] Hold round 0: 9 endpoints within 5 ps, 11 cells swapped.
  [INFO FLW-0977] Hold: clock leaf clkbuf_3_6__f_gen_channel[0].u_channel/u_skid/_2587_ to BUFx8_ASAP7_75t_SL for gen_channel[0].u_channel/u_skid/entries[7][42]$_DFF_P_/SI, 0.30 to 2.79 ps; leaf registers' worst output hold 11.6 ps, input setup 314.3 ps.
  [INFO FLW-0972] Hold round 1: 1 endpoints within 5 ps, 1 cells swapped.
  [INFO FLW-0972] Hold round 2: 1 endpoints within 5 ps, 0 cells swapped.
  [INFO FLW-0970] ECO swaps: setup 13.0 ps (0 endpoints), hold 2.8 ps (0 endpoints).
  [INFO FLW-0973] ECO swaps pass: 0 setup swaps, 12 hold swaps (1 clock leaves), 0 slew swaps, 0 endpoints listed for hold cells, 0 slew buffers.
  [INFO FLW-0992] ECO check at fast alone: hold 2.44 ps, 0 endpoints below zero.
  [INFO FLW-0992] ECO check at slow alone: setup 12.99 ps, 0 endpoints below zero.

The eleven threshold swaps of round 0 are run 018's. The path stays below the stage's 5 ps hold
margin: +2.44 ps at the fast corner alone is what the leaf gives, and no hold pass ran, since no
endpoint read below zero. That margin is thin; it rests on the reading at one corner equalling
sign-off's, which it did to 0.1 fs on run 018's layout.

Sign-off
--------

``make signoff-checks`` at 4f9bd00: the sign-off run (``signoff run -j 7 --record``, 09:59:21 to
10:49:28), the hand-off extraction and the own scripts and views beside it (10:11:57 to 10:44:15).
The ECO stage took 17 min 26 s (09:29:08 to 09:46:34, three one-corner readings included), the finish
stage 12 min 47 s. The run ended::

  PASS  lvs          7 of 7 items passed, 592 s
  PASS  parasitics   3 of 3 items passed, 1106 s
  PASS  slack        36 of 36 items passed, 1111 s
  PASS  drc          3 of 3 items passed, 1757 s
  PASS  routing      6 of 6 items passed, 2797 s
  PASS  faults       5 of 5 items passed, 180 s
  SIGNOFF PASS rdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Worst slack in each mode and corner, from the run's figures, in ps:

====== ========== ========== ========== ========== ========== ==========
Mode   Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
====== ========== ========== ========== ========== ========== ==========
func   +13.0      +188.0     +267.6     +18.6      +8.8       +2.4
shift  +4,486.9   +4,632.0   +4,712.3   +18.6      +8.8       +2.4
====== ========== ========== ========== ========== ========== ==========

Hold at FF, +2.437 ps, equals the stage's reading at the fast corner alone (+2.44 ps). The other figures
equal run 018's: clock slew 49.6 ps at TT, port registers within 42.4 ps of their mean arrival at SS
(at most 55.6), IR drop 1.86% on the worse rail, 52.77 mW, wire 739,490 um, cell area 15,966 um2, DRC
0 violations (33,819 markers in rules that stock blocks break too, not judged), 5 of 5 faults,
coverage and mutants as run 018. ``runs/signoff.csv`` holds this run's record.

Own scripts, on the hand-off extraction, whose SPEF equalled sign-off's at each corner but for
``*DATE``: SCAN FLUSH PASS (17 chains, 42,247 bits), XCHECK PASS, IDLE RATIO PASS (1.36% at TT, 0.479 mW
idle against 35.14 mW sustained), PHYSICAL REPORT PASS (106,203 cells, 554 SLVT, 0.52%, utilization
57.0%, clock slew 49.6 ps at TT, the adder loop +302.6, +284.6 and +262.9 ps at SS and +10.7, +14.5 and
+15.4 ps of hold at FF, channel trees 394 to 483 ps at SS with 61.3 to 81.0 ps of skew). The views
were built and passed their checks (GDS read back, abstract matches, each Liberty agrees on 26 arcs).

What is not shown
-----------------

- The layout is not from one ``make signoff`` from a clean checkout: the stages up to the route are
  run 018's (of 5264bc2, whose inputs to those stages 4f9bd00 keeps), and the ECO extraction is run
  018's of the same database. A release run from a clean checkout (``make signoff
  SIGNOFF_MODE=--release``, about 5 h 50 min) has not been made.
- ``signoff run -j 14 --release`` on this layout, with the record committed (clone at 5e15978),
  12:31 to 13:26: ``SIGNOFF PASS rdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels``,
  with ``PASS  record       21 of 21 items passed``. It is not the release run, which must build the
  layout from a clean checkout.
- The hold pass (hold cells and a routed round) did not run, as no endpoint read below zero; it has
  never been run to its end.
- Hold at FF is +2.4 ps, under the stage's own 5 ps margin.
