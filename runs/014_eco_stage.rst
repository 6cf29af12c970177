Run 014: the ECO stage on routed databases
==========================================

Setup and hold were repaired in the flow with no margin and on estimates, and in run 011 sign-off's
timing on extracted parasitics then found setup at -18.4 ps on 14 endpoints and hold at -2.4 ps on 5
SRAM write-data endpoints. ``flow/eco.tcl`` had only sourced an edit list that nothing wrote.

The stage
---------

``make eco`` (run by ``make final`` and so by ``make signoff``) takes the routed database with its
filler cells (``5_3_fillcell.odb``), before the finish stage:

- ``signoff run signoff/rdu.toml --only parasitics -D layout=.../5_3_fillcell`` extracts it with
  sign-off's own OpenRCX set-up, into ``build/eco/extract``.
- ``flow/eco.tcl`` reads the SS and FF parasitics on the slow and fast corners, the flow's
  constraints (functional with ``scan_en`` free, so the shift paths are timed too), propagated
  clocks and on-chip variation, as sign-off times them.
- Cells on paths within 5 ps of a setup miss at either corner move to the next faster threshold
  (RVT to LVT to SLVT), and cells on paths within 5 ps of a hold miss to the next slower one, nearest
  the endpoint first, unless the swap takes one of the cell's setup paths below 5 ps. A threshold
  swap keeps the footprint and the pins, so the route and the extracted wires stay valid and no
  routing is needed.
- Endpoints still short of hold get hold cells at their pins, placed, globally and detailed routed
  incrementally, with the fillers taken out and put back.
- It lists the hold cells on the hundred worst setup paths with their delay (``FLW-0974``), and
  writes ``5_4_eco.odb``, which then stands in for the routed database of the finish stage.

The routing branch for hold cells was not needed in any run below, so it has not yet been run.

Results
-------

Each figure is the ECO script's own, on sign-off's parasitics with the sign-off derates, worst over
both corners.

====================================== ============= ============= ============= =============
Database                               Setup before  Setup after   Hold before   Hold after
====================================== ============= ============= ============= =============
run 011, routed (route capped, trial)  -18.4 ps (14) +9.2 ps       -2.4 ps (5)   +5.4 ps
run 013, routed (converged)            -2.3 ps (1)   +19.9 ps      +1.5 ps       +5.1 ps
run 015, routed (converged, release)   -1.4 ps (1)   +12.3 ps      +2.9 ps       +5.2 ps
====================================== ============= ============= ============= =============

On run 011 the script swapped 206 cells for setup and 35 for hold; on run 013, 18 and 18; on run
015, 31 and 7. SLVT rose
from 0.60% to 0.71% of the cells on run 011 and stands at 0.52% on run 013. No hold cell was added.
The trial on run 011 ran with the detailed-route step of the hold-cell branch cut out, since that
layout was not to be finished.

The same script on the same run 013 database and extraction, on the same thread count, wrote a
database with the same SHA-1 (bc1b5c9e...) and the same log lines, so the stage repeats exactly.

Hold cells on setup paths
-------------------------

On run 013, after the swaps::

  [INFO FLW-0974] Hold cell hold19940 (HB4xp67_ASAP7_75t_R) on the setup path to u_regs/read_data[8]$_SDFF_PN0_/D: 81.5 ps of 4653.2 ps slack.
  [INFO FLW-0975] Hold cells on the hundred worst setup paths: 21, 0 of them on failing paths.

All 21 lie on register-port paths on ``reg_clk``, with more than 4.6 ns of slack. No hold cell lies on
any of the hundred worst ``clk`` paths. In run 011 the worst path had started with a 144 ps HB4xp67
on the launch register's shared output (channel 1, ``boundary_phase`` to ``operand_b_register``).
Since run 013 hold repair keeps the 20 ps setup margin, and the same kind of path (channel 2,
``hold19048``) appears in the trial on run 011 only.
