Run 025: a metal-only change on release 1.2
===========================================

A rehearsal, not a release: the version field goes from 0x01 to 0x02 and the worst hold endpoint at
FF gains margin through a spare hold cell, on release 1.2's final database (run 024, in the same clean
clone of commit 4b85096), with every cell, the fill and the pins left where they are. The RTL and
scripts of 1.2 stay as they are; the RTL and bench change is ``eco/version_0x02.patch``, which make
applies to a copy (``build/metal_eco/project``) that it resynthesises, and the layout change is
``flow/metal_eco.tcl``. The round ran alone on the machine.

Commands, in the clone::

    make metal-eco-synth NUM_CORES=2      # the patched copy and its synthesis, 17:14 to 17:18 UTC
    make metal-eco METAL_ECO_SPEF_DIR=build/handoff_extract/parasitics
    make metal-eco-signoff

``make metal-eco-synth`` ran beside run 024's detailed route. ``METAL_ECO_SPEF_DIR`` names run 024's
hand-off extraction of the start database, which equals sign-off's line for line but for its date.

The change
----------

``flow/metal_eco.tcl`` read the start database with sign-off's parasitics at SS and FF::

    [INFO FLW-1014] Worst hold endpoint at FF alone: u_merge/res_value[49]$_DFF_P_/D, 5.12 ps, on net u_merge/grant_head\[49\].
    [INFO FLW-1015] Tried spare_47_hold_0 (HB4xp67_ASAP7_75t_R, 7.5 um away): hold 5.12 to 46.44 ps, setup 135.22 to 30.96 ps.
    [INFO FLW-1026] Hold spare spare_47_hold_0 (HB4xp67_ASAP7_75t_R) drives u_merge/res_value[49]$_DFF_P_/D.
    [INFO FLW-1020] Version set to 0x02: bits {0 1} moved to their spare ties.
    [INFO FLW-1022] Nets with changed connections: 7, wires destroyed.

The nets whose connections changed, found by comparing every net's pins before and after the edits:
``metal_eco_hold``, ``metal_eco_version_0`` and ``metal_eco_version_1`` (new), ``spare_47_low`` (21
pins to 20, the hold spare's input taken off its cluster's tie), ``u_merge/grant_head[49]`` (now into
the spare), and ``u_regs/version[0]`` and ``u_regs/version[1]`` (removed: their loads moved to the spare
ties of the other value). No cell was added, swapped, moved or resized, and the fill stayed. The wires
of those seven nets were destroyed and the round rerouted them.

Round
-----

=================================== ==========================================================
Figure                              Run 025
=================================== ==========================================================
router violations per iteration     101, 96, 96, 3, 2, 2, 0
routed round                        29 min 3 s (the script's own clock)
peak memory                         42.6 GB as the script reads it (GiB); 44.7 x 10^9 bytes
                                    for the whole ``make metal-eco`` by ``/usr/bin/time``
whole ``make metal-eco``            41 min 48 s, with the hold list at FF and the finish stage
other nets whose wires changed      99 (``scripts/def_net_changes.py``): 48 clock nets,
                                    ``clk`` and the trunks included, and 51 signal nets
=================================== ==========================================================

Sign-off
--------

``make metal-eco-signoff`` ran ``signoff run -j 7 --record signoff/rdu_eco.toml`` from 21:03 to 21:42
UTC and ended **SIGNOFF PASS rdu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels,
record**. The record wrote the change's figures into ``runs/signoff.csv`` as rows of ``rdu_eco``, and
left the release's rows of ``rdu`` as they were.

Before it, a run without ``--record`` (commit 8f9cdba, taken back in 2b048f6), 20:26 to 21:02 UTC,
ended ``SIGNOFF FAIL rdu_eco (not signed off): 29 passed; failed: record`` on one line, ``runs/signoff.csv
has no row for rdu_eco``, with the same setup and hold figures. A first start with ``--record`` had been
stopped after a minute, to keep the release run's record file untouched while that run went on.

- frozen: base_layers, pins and outline 0 changes each against release 1.2's final database.
- equiv: every output, register, clock, reset and macro input proved equal to the patched copy's
  resynthesised netlist (version 0x02). The bench of the patched copy passed all 12 runs, the
  register test among them, which reads the ID word 0x52440203.
- structure: 0 unlisted findings and no allow-list name without a finding, with the list derived for
  0x52440203 (``signoff/rdu_eco.toml``): no version bit is a constant output, since each comes from a
  tie cell.
- routing and lvs: 0 opens of 105,673 nets, 0 shorts, 0 rule violations; drc 0 violations.
- timing: setup at SS +3.8 ps, hold at FF +5.4 ps (+12.8 at TT, +10.1 at SS); port registers 48.0 ps
  against 55.6 ps; worst clock pin 46.0 ps at TT; 53.46 mW; IR drop 1.87%.
- faults: 5 of 5 caught on the patched copy.

The own scripts of the patched copy, on this layout and its sign-off extraction, passed: scan flush
(42,240 bits), four-state check, physical report (SLVT 0.52%, utilization 57.55%, worst clock pin
46.0 ps at TT) and idle ratio (2.85% at TT). The whole target took 50 min 32 s, from 21:03 to 21:54 UTC, with a
17.2 GB peak.

The hold endpoint
-----------------

Before the change, ``u_merge/res_value[49]`` was the worst hold endpoint at FF, +5.12 ps. With the
spare in, the script read it at +46.4 ps, and sign-off no longer lists it among the ten worst hold paths
at FF, the tenth of which reads +12.0 ps, so it gained at least 6.9 ps. The worst hold at FF is now the
next endpoint of the start's list, ``u_merge/res_value[21]``, at +5.4 ps.

The same spare made that endpoint the worst setup path: +3.8 ps at SS in sign-off, where the script
had estimated +31.0 ps without the spare's own wires and kept 20 ps of margin
(``METAL_ECO_SETUP_MARGIN``). The path runs from channel 1's skid read pointer through four placement
buffers of fanout 26 to 31 and two hold cells of the ECO stage, then the spare's HB4 (122.9 ps at SS).
The script tries the nearest spare of each kind in turn (the HB4 hold cell, then the HB1 delay cell,
then a buffer) and keeps the first that meets both bounds, so the HB1, which would have given less
delay, was not tried. Setup stays met, but the estimate was 27 ps
optimistic, which is listed.

Not run or not checked
----------------------

- The change was not repeated with the HB1 spare or with a wire estimate for the spare's new nets.
- The 48 clock nets whose wires changed were not traced one by one; sign-off's clock figures (port
  registers 48.0 ps against 48.9 ps before, worst clock pin 46.0 ps) show no loss.
- ``signoff run signoff/rdu_eco.toml --only lock`` passed in the working checkout, which has the lock
  folder beside it; in the clean clone, which has none, lock is not applicable, as in CI.
