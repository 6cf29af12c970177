Run 013: converged detailed route, ECO stage and sign-off
=========================================================

Run 011 stopped the detailed router after three iterations, and its sign-off run failed on the
route (shorts, DRC, LVS), on register names (rtl), on setup and hold after routing, on clock slew and
on six scan ports. This run rebuilt the block from an empty build folder on a clean clone, with the
route left to converge and the ECO stage after it, then ran the whole sign-off and the own scripts
on the result.

- Synthesis, floorplan, placement, clock tree and global route: commit abd6b14 (``make grt
  NUM_CORES=14``).
- Detailed route, ECO and finish: commit 1d0898f (``make final NUM_CORES=7``, router on 14 threads),
  which adds the ``eco`` target and fixes the ECO script's path walk. Its one change to an earlier
  stage (in ``flow/clock.tcl``, a driver that also has far pins is now upsized as well as repeated)
  acts in the clock-tree stage, which had run at abd6b14, so a rebuild from 1d0898f repeats this
  layout only up to the clock tree.
- Sign-off, own scripts and views: commit c348e9f (bench tests, planted faults and view scripts,
  no change to the layout's inputs). The sign-off run had no lock folder beside it, so its lock
  check reads N/A; the CI run of c348e9f compared the lock and passed.

Changes at their causes
-----------------------

- Register names (rtl check). ``synth -run :fine`` ran ``memory_share``, which joined the
  constant-address ports of the unpacked arrays into wide words (``Widening base width of memory
  slot_value ... by factor 4``), so ``slot_value[0][106]`` stood for the RTL's ``slot_value[1][42]``.
  The bit-level ``opt`` then merged flops with equal inputs (``read_data[18]`` into ``read_data[8]``,
  ``boundary_pending[0]`` into ``boundary_line[0]``). ``flow/synth.tcl`` now maps the arrays with
  ``memory -nordff -nowiden`` before ``synth`` and keeps flops unmerged until ``dfflibmap``.
- Clock slew. The tree was built and timed with M5's resistance (19 ohm/um), but the router put 78%
  of the clock wire on M2 to M4. The tree now uses the routed mix of run 011 (29 ohm/um), and a new
  step after the tree repeats or upsizes every driver whose clock pins exceed 65 ps at the slow
  corner (``flow/clock.tcl``, ``CLOCK_SLEW_LIMIT``). It found the channel gates and the ingress clock
  gates 100 to 150 um from their level-1 buffers, at 96 to 112 ps, and gave them four BUFx12f
  repeaters; the worst clock pin then read 61.9 ps at SS on placement estimates.
- Setup margin. Repair after the tree and after global route keeps 20 ps (``SETUP_SLACK_MARGIN``),
  which hold repair keeps too.
- Detailed route. No iteration cap, and the antenna repair after the route is back.
- ECO. ``make eco`` runs sign-off's own extraction of the routed database, then ``flow/eco.tcl`` with
  the flow's constraints, propagated clocks, on-chip variation and both corners.

Stage times
-----------

=============================== ========== ============ ==========================================
Stage                           Wall       Peak memory  Note
=============================== ========== ============ ==========================================
synthesis                       5 min 37 s 0.8 GB
floorplan                       1 min 4 s  0.9 GB
placement                       9 min 42 s 1.7 GB
clock tree                      7 min 17 s 2.7 GB       1,673 hold buffers in repair
global route                    16 min 18 s 4.1 GB      no overflow
detailed route                  1 h 53 min 40.3 GB      14 threads
fill cells                      0 min 26 s
ECO                             9 min 34 s              extraction 6 min 17 s, then the script
finish (fill, reports, GDS)     5 min 46 s
=============================== ========== ============ ==========================================

From the empty build folder to GDS took 2 h 49 min (19:25 to 22:14).

Detailed route
--------------

======================= ============ ========== ============ ============
Iteration               Violations   Wall       CPU          Peak memory
======================= ============ ========== ============ ============
pin access              n/a          4 min 33 s 55 min       1.9 GB
0                       39,711       34 min 5 s 6 h 39 min   35.7 GB
1                       6,148        32 min 33 s 6 h 48 min  39.3 GB
2                       4,734        24 min 23 s 5 h 16 min  39.3 GB
3                       154          13 min 11 s 2 h 49 min  39.3 GB
4                       3            2 min 22 s 11 min       39.3 GB
5 (guide tiles)         0            2 s        3 s          39.3 GB
whole router            0            1 h 46 min 21 h 43 min  39.3 GB
======================= ============ ========== ============ ============

``[INFO DRT-0199]   Number of violations = 0.`` after the fifth iteration, and the antenna check
after it found none (``[INFO ANT-0002] Found 0 net violations.``), so no repair round followed.
Run 011's first three iterations had taken 31, 46 and 34 minutes for 36,794, 5,340 and 4,053
violations. The iterations from the fourth on work only in the windows that hold markers, and here
they took 16 minutes in all.

After the route
---------------

The ECO stage on this layout is recorded in ``runs/014_eco_stage.rst``. The sign-off run on it, started
at c348e9f, was cut off when the machine stopped, and the build folder went with the machine, so this
run has no sign-off figures. Of the own scripts, the scan flush (17 chains, 42,247 bits, no error) and
the four-state check had passed on its final netlist before the stop. Run 015 repeats the whole flow
as one ``make signoff`` on a clean checkout.
