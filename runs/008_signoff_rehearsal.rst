Run 008: sign-off rehearsal on an unrouted layout
=================================================

Run 007's global-route database was taken through the finish stages without detailed routing
(``SKIP_DETAILED_ROUTE=1``): fill, final report and GDS, then a whole ``signoff run`` on 4 jobs. The
aim was to meet the faults of the later stages and of the sign-off configuration before the full run,
whose detailed routing alone takes hours. A detailed route of the same database was stopped after 58
minutes at 70% of its first iteration on 8 threads, with 30 GB in use and 21,099 violations counted
so far.

What it found, and what was changed:

- The fill step stopped with the LVT fillers alone (``DPL-0050 No fillers found for RVTN``). The fill
  hook ``flow/fill.tcl`` now lists the plain fillers of every flavour from the loaded libraries.
- ``structure`` failed on 23 constant outputs and 29 unread inputs, all register-port bits that read 0 at
  every address or are never written. They are listed under ``[[allow]]`` with that reason.
- ``crossings`` found 25 unlisted crossings. They are listed as synchronizers (enables, clear request,
  busy, flags, clear acknowledge), qualified data (the clear masks) and resets. Run alone with these
  entries, the check passed (8 of 8 items). Busy was then the AND of the channel's gate enable and its
  synchronized reset ahead of its synchronizer, accepted under a reset entry for the synchronized
  reset. That logic put a one-cycle pulse on busy at every core reset release, and it was replaced by
  a register in run 026, which also removed the entry.
- ``equiv`` and ``rtl`` failed on every scan flop and the scan outputs, because the flow joins SE to
  ``scan_en`` after synthesis. The scan insertion is declared under ``[[inserted]]`` with ``scan_en``
  held at 0.
- ``record`` needs ``runs/signoff.csv``. ``make signoff`` now runs with ``--record``.

Passed on this layout: lock, design, size, placement, bench (16 items), coverage, grid, macros,
gatesim (24 items, 1,413 s), mutants (2,530 s), drc (71 windows, 2,571 s), goals. Failed or not run for
want of routing, as expected: parasitics, timing, power, IR drop, routing, LVS. The whole run took 43
minutes, most of it in drc and mutants.

Figures of the run: ``synth_cells`` 105,040, ``die_area_um2`` 32,476, ``core_area_um2`` 30,981,
``cell_area_um2`` 17,864, ``bench_accepted_per_kcycle`` 1000, ``bench_drain_cycles`` 124.
