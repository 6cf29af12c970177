Run 017: the ECO stage's routed round on run 015's layout
=========================================================

Run 015 ended with 78 pins over the 320 ps slew limit at SS on its routed nets, and nothing after the
route repaired slew. This run tried the ECO stage's new slew repair on that layout: buffers on the
slew nets, placed and routed incrementally in the stage's routed round, which no earlier layout had
needed. The round did not finish: the detailed router stopped with DRT-1231 after 2 h 3 min. The
stage was changed after it (below), and the changed stage has not been routed.

Set-up
------

``flow/eco.tcl`` of commit 3be9c71 without its last change (the round started only when a pin is over
the limit itself, which made no difference here, since 96 pins were), run by the flow's ``run`` target
as ``make eco`` runs it, on run 015's routed database (``5_3_fillcell.odb`` of commit 50ea285) with
run 015's ECO extraction (sign-off's own, SS and FF), 14 threads, from 20:29 UTC. Run 016 shared the
machine for its first hour.

What the stage did
------------------

::

  [INFO FLW-0970] ECO start: setup -1.4 ps (1 endpoints), hold 2.9 ps (0 endpoints).
  [INFO FLW-0971] Setup round 0: 3 endpoints within 5 ps, 31 cells swapped.
  [INFO FLW-0972] Hold round 0: 6 endpoints within 5 ps, 7 cells swapped.
  [INFO FLW-0970] ECO swaps: setup 12.3 ps (0 endpoints), hold 5.2 ps (0 endpoints).
  [INFO FLW-0963] Slew on extracted wires: 96 pins over 320 ps, 14 nets with pins over 288 ps.
  [INFO FLW-0964] Slew buffers on gen_channel[0].u_channel/u_sched/net15171: 121 loads.
  ...
  [INFO FLW-0965] Routed edits: 47 new or resized cells, 61 nets rerouted.

The threshold swaps repeated run 015's exactly. The 96 pins are those over the limit at either corner.
Fourteen nets had a pin over 288 ps (the limit less 10%): six with 57 to 121 loads, which took one
BUFx6f per group of at most 24 loads, and eight with 1 to 9 loads, which took one BUFx4f beside the
driver. Legalization with every other cell locked moved the new cells 2.5 um at most (27.7 um in all).

The incremental global route took seconds. The detailed router then rerouted the whole die, not the
61 nets alone:

=============== ============ ============ ============ ============
Step            Violations   Wall         CPU          Peak memory
=============== ============ ============ ============ ============
pin access      n/a          7 min 33 s   1 h 38 min   5.3 GB
iteration 0     3,214        44 min 49 s  8 h 25 min   42.1 GB
iteration 1     2,674        41 min 42 s  8 h 53 min   43.5 GB
iteration 2     stopped      17 min 54 s  n/a          43.1 GB
=============== ============ ============ ============ ============

In iteration 2, at 70%, it stopped::

  [ERROR DRT-1231] Pin gen_channel\[2\].u_channel/u_sched/row_table\[0\]\[507\]$_DFF_P_/SE does not have access point
  Error: eco.tcl, 311 DRT-1231

on a scan enable pin of a flop that no edit touched. The stage wrote no database, and the finish stage
and the sign-off run that were to follow did not run.

What it shows
-------------

- A routed round costs about as much as the detailed route itself on this block (iterations of 42 to
  45 minutes, against 43 to 57 in run 015's route), and it needs as much memory (43.5 GB of the
  machine's 47). A release run that needs one does not fit in the time that the run is given.
- The router can stop on a pin that no edit touched. The sign-off command's notes (``signoff help
  closing``) give the same error in an ECO route and its cure: destroy the wires of that pin's net
  too, and route again.

Changes after it
----------------

- The stage first swaps the driver of each net over the limit less 10% to the next faster threshold,
  which keeps the footprint and the route, and undoes a swap that takes a hold path through the driver
  below the hold margin. The routed round starts for slew only when a pin is still over the limit
  itself after the swaps.
- The detailed route of the round catches DRT-1231, destroys the wires of the named pin's net and
  routes again, at most three times in all. This has not been run.
- The flow works to the slew limit less 20% and limits fanout to 32 (run 016), so that the route
  should leave no slew for the stage to repair.

Driver swaps on run 015's layout, without routing
-------------------------------------------------

The changed stage's reading and swaps, up to the point where the routed round would start, in an
OpenROAD session on the same database and extraction (``flow/eco.tcl`` of this record's commit, cut
before the hold cells)::

  [INFO FLW-0970] ECO swaps: setup 12.3 ps (0 endpoints), hold 5.2 ps (0 endpoints).
  [INFO FLW-0966] Slew on extracted wires before driver swaps: 96 pins over 320.0 ps.
  [INFO FLW-0967] Slew round 0: 14 drivers of nets over 288.0 ps, 13 swapped.
  [INFO FLW-0967] Slew round 1: 8 drivers of nets over 288.0 ps, 0 swapped.
  [INFO FLW-0963] Slew on extracted wires: 74 pins over 320 ps, 8 nets with pins over 288 ps.
  [INFO FLW-0970] ECO after_slew_swaps: setup 13.0 ps (0 endpoints), hold 5.2 ps (0 endpoints).

The swaps cleared every flop-driven net of run 015 (the write-back queue's, the merge's and the
ingress's) and cost no hold. All 74 pins still over the limit are loads of ``net15171`` in channel 0's
schedule (worst 387.4 ps, at FF), whose BUFx24 driver can go no faster: its wire, not its driver, sets
the slew. On that layout the stage would therefore still have started a routed round. In the flow of
run 016, the fanout limit of 32 splits such nets before the route.

Sign-off part of ``make signoff`` on run 015's layout
-----------------------------------------------------

``make signoff`` now runs its sign-off part as ``make signoff-checks``: the sign-off run
(``signoff run -j 7 --record``) and, beside it, a second extraction of the same layout by the same
command (``--only parasitics -j 3``), on which the own scripts and the views run in parallel
(``make -k -j 5``). It was run in a clone of commit c797a97 whose ``build/flow`` was run 015's, from
23:02:50 UTC (``build/signoff_stages.txt``)::

  2026-12-22 23:02:50 signoff
  2026-12-22 23:02:50 hand-off extraction
  2026-12-22 23:16:48 own checks and views
  2026-12-22 23:55:16 own checks and views done
  2026-12-23 00:05:15 signoff done
  2026-12-23 00:05:15 end

62 min 25 s in all, against 1 h 3 min for the sign-off run and about 70 minutes for the own scripts
and views after it in run 015. The own scripts took 1 (four-state check), 7 (scan flush), 10.5
(physical report) and 23.5 minutes (idle ratio) side by side, and the views 38.5; CI ran beside the
first 15 minutes. The sign-off run read what run 015's did::

  SIGNOFF OPEN rdu (not signed off): 27 passed; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, record

(open, not fail, since both misses are now rows of ``signoff/pending``). The own scripts gave run 015's
figures again (idle ratio 1.33%, SLVT 0.51%, utilization 56.89%), and the views passed their checks
(each Liberty within its allowance on 26 arcs at each corner, the abstract against the database).

The target still failed: the comparison of the two extractions was ``cmp``, and the SPEFs differ in
their header's ``*DATE`` line (23:05:01 against 23:04:39) and in nothing else at any corner. The
comparison now ignores that line alone (``diff -q -I '^\*DATE '``); it passes on the two SPEFs of this
run and fails on a copy of the TT SPEF with one net's total capacitance changed.
