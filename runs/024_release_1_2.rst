Run 024: the build and sign-off of release 1.2
==============================================

This run is the ``make signoff`` of commit a19c40d from a clean clone with an empty build folder, on
14 threads: the flow to GDS with 1.1's outline and pins held and the ECO stage's port register pass,
then sign-off, the own scripts and the views on that layout. The same layout was then signed off
again by ``make signoff-checks`` at commit fd5de19, and passed ``signoff run --release`` at commit
4b85096. Those two commits differ from a19c40d only in ``signoff/pending`` and ``runs/signoff.csv``,
neither of them an input of the flow, so the layout is the one that ``make signoff`` of a19c40d built.

The flow
--------

``make signoff`` ran from 16:38 to 19:01 UTC (2 h 23 min): 1 h 47 min to GDS, then 36 min of sign-off,
own scripts and views. Every stage ran 15 to 45% longer than the same stage of run 023 on this machine,
the single-threaded synthesis too (4 min 10 s against 3 min 6 s), with equal iteration counts, so the
machine was slower that day; the results are not affected.

=============================== ============================== ==============================
Step                            Run 024 (a19c40d)              Run 023 (ea732a2)
=============================== ============================== ==============================
synthesis                       102,831 cells, 4 min 10 s      3 min 6 s
global route                    setup +20.1 ps, hold +9.4 ps   setup +15.8 ps, hold +9.2 ps
                                (both corners), no overflow,   (both corners), no overflow,
                                10 min 47 s                    7 min 32 s
detailed route, violations      35,179, 5,725, 4,631, 171, 5,  35,756, 5,712, 3,939, 104, 5,
per iteration                   0                              0
detailed route stage            51 min 9 s, 9 h 46 min of      38 min 9 s, 7 h 10 min of
                                CPU, 39.9 GB peak              CPU, 38.9 GB peak
flow to GDS                     1 h 47 min                     1 h 20 min
=============================== ============================== ==============================

Peaks are the stage's maximum resident size as ``/usr/bin/time`` gives it, in units of 10^9 bytes
(39,850,832 kB); the router's own log gives 38,917 MB.

The ECO stage
-------------

The port register pass (``flow/eco_ports.tcl``), at SS alone with the functional mode file, found 651
port registers on ``clk``, one later than the limit less 5 ps: the channel 0 gate enable register,
10.1 ps past it. It moved three cells of that register's clock path to the next faster threshold::

    [INFO FLW-0959] clkbuf_repeat_1 from BUFx12f_ASAP7_75t_L for gen_channel[0].u_channel/gate_enable$_SDFF_PP1_, 10.1 ps past the limit.
    [INFO FLW-0959] clkbuf_2_3__f_clk_regs from BUFx8_ASAP7_75t_L for gen_channel[0].u_channel/gate_enable$_SDFF_PP1_, 3.3 ps past the limit.
    [INFO FLW-0959] clkbuf_1_1_0_clk_regs from BUFx12f_ASAP7_75t_L for gen_channel[0].u_channel/gate_enable$_SDFF_PP1_, -1.6 ps past the limit.
    [INFO FLW-0957] Port registers: 651 on clk, 1 past the limit less 5 ps, 3 clock cells swapped, latest now -1.6 ps past it.

The swaps pass then read setup +11.8 ps and hold -2.7 ps (one endpoint) with both corners loaded, made
five hold swaps (one clock leaf, ``clkbuf_3_6__f_gen_channel[0].u_channel/u_skid/_2587_`` to SLVT) and one
slew swap, and ended at hold +5.1 ps. At the fast corner alone hold read +5.12 ps, above the stage's
5 ps margin, so the hold pass with its routed round did not run. At the slow corner alone setup read
+11.76 ps.

Sign-off
--------

The sign-off run inside ``make signoff`` read every item within its limit, the port registers included
(48.9 ps after the mean at SS, limit 55.6 ps), and ended ``SIGNOFF FAIL rdu (not signed off): 27
passed; failed: clocks`` on one line::

    fail pending/port_skew/func/SS/clk: nothing fails under the pending row rdu:clocks:port_skew/func/SS/clk: remove the row

That row was run 023's miss. Commit fd5de19 emptied ``signoff/pending``, and ``make signoff-checks`` on
the same layout (19:03 to 19:38 UTC, 35 min 30 s, 12.7 GB peak) ended **SIGNOFF PASS rdu: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, record**, with the own scripts and the views'
checks passing in the same target and the hand-off extraction equal to sign-off's. Its figures are the
record in ``runs/signoff.csv`` (commit 4b85096), and they equal those of the first sign-off run.

================================== ================================================================
Figure                             Run 024
================================== ================================================================
setup at SS, func                  +11.8 ps, channel 1's ingress head to its scheduler's issue row
hold, func and shift               FF +5.1 ps (channel 2's skid entry to the merge's result),
                                   TT +12.8 ps, SS +11.0 ps
shift setup at SS                  +4,474.9 ps
clock slew, worst pin              46.0 ps at TT (a spare flop's clock pin), 58.3 at SS, 43.0 at FF
port registers against the mean    48.9 ps at SS (limit 55.6), 35.9 at TT, 28.7 at FF
data slew, capacitance             no pin over; worst slew 265.9 ps at SS
power                              53.46 mW, sign-off's workload at TT (SRAMs 29.41 mW, *estimate*)
static IR drop                     1.87% on VDD, 1.83% on VSS
DRC, LVS, routing                  0 violations (34,011 markers in rules not judged), LVS passes,
                                   0 opens, 0 shorts
cells                              102,831 at synthesis, 91,996 without buffers and ties, 107,666
                                   placed
cell area, wire length             16,133 um2, 739,826 um
coverage, mutants, faults          99.7% lines, 99.6% branches; 93.3% of all mutants, 85.0% of the
                                   control ones; 5 of 5 faults caught
================================== ================================================================

Own scripts (``make signoff-checks``, on the hand-off extraction):

- physical report: 107,666 placed cells, SLVT 564 (0.52%), utilization 57.55%; adder loop setup at
  SS +237.0, +293.0 and +255.9 ps in channels 0, 1 and 2, hold at FF +13.6, +10.5 and +13.9 ps;
  channel registers' insertion at SS 414.9 to 510.9 ps, skew 67.2 to 96.0 ps; free-running
  registers, spare flops included, 422.4 to 509.6 ps. ``PHYSICAL REPORT PASS``.
- spare cells: 1,152 (176 inverters; 88 each of buffer, NAND2, NOR2, AO21, OA21, XOR2, HB4, HB1,
  SDFH, TIELO and TIEHI; 8 version spare ties) in 88 clusters, 118.4 um2 (0.73% of the cell area);
  the largest distance from a standard cell to its nearest cluster 13.85 um (limit 15 um); every
  version bit's load within 3.81 um of a tie of each value (limit 10 um); version 0x01.
  ``SPARES PASS``.
- scan flush: 17 chains (15 of 1,200, one of 1,199, one of 33), 19,232 flops, 42,240 bits, no error;
  the 88 spare flops on no chain. ``SCAN FLUSH PASS``.
- four-state check: 501 samples, none unknown. ``XCHECK PASS``.
- idle ratio: 2.85% at TT (standard cells 1.024 mW idle). ``IDLE RATIO PASS``.

The views were built and passed their checks (``FLW-0983``): the GDS read back, the abstract matches
the database (``FLW-0986``), and each Liberty model agrees with the block's timing on 26 arcs.

Pins
----

All 458 pin shapes of the final database (444 signal pins and 14 supply pins on M9) equal those of
release 1.1's final database, by layer and coordinates.

Release sign-off
----------------

``signoff run -j 7 --release signoff/rdu.toml`` on the same layout, at commit 4b85096 in the clean
clone (nothing changed in the working tree), ran from 20:19 to 20:53 UTC (34 min 7 s, 12.7 GB peak)
and ended **SIGNOFF PASS rdu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels**. Its
record check passed 21 of 21 items against ``runs/signoff.csv``, and every figure equals the record.
The lock check is not applicable because the clone has no lock folder beside it, as in CI; in the
working checkout, which has it, ``signoff run signoff/rdu.toml --only lock`` passed (2 of 2 items).
The finish stage and the sign-off of the metal-only change (run 025) ran beside this run, after that
change's routed round had ended.

The layout picture of this run is ``runs/run024_routed.png`` (spare clusters in magenta).
