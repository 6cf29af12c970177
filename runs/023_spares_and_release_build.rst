Run 023: spare cells, the version ties and the first build of release 1.2
=========================================================================

Release 1.2 makes a metal-only change possible. It adds spare cells in clusters over the whole core,
drives the ID register's version field from tie cells of its own with a spare tie of the other value
beside each, and moves the clock tree's far leaf buffers to their registers to restore the clock slew
margin that 1.1 gave away. This run is the ``make signoff`` of commit ea732a2 from a clean clone with
an empty build folder (13:04 to 15:01, 1 h 57 min). It ended **SIGNOFF FAIL** on one item of the clocks
check, the arrival of two port registers, which the ECO stage now mends (below).

RTL change
----------

The RTL is frozen at commit dba1257, and a later change needs a reason. The reason here is the review of
the ECO-readiness plan, finding ER-R2 (``doc/design_review.rst``): synthesis folded the version field
(bits 15:8 of the ID word, 0x01) into the register read logic, so setting it needed new cells. Commit
7fdc822 adds ``rtl/rdu_tie.sv``, a wrapper around one kept TIEHI or TIELO cell, and drives each version
bit through one of them. ``VERSION`` is a parameter of ``rdu_top`` and ``rdu_regs`` with the old value,
so the function is unchanged: ``signoff run --only structure,equiv,rtl,crossings`` on the placed
database passed equiv, rtl and crossings. Structure then failed on seven names of the allow list that
matched no finding (``reg_rdata[15:9]``), since a bit driven by its own tie cell is no constant output to
that check. They were taken off the list.

Spares and version ties
-----------------------

``flow/spares.tcl`` runs once the taps stand, ahead of the power grid and global placement. It places
88 clusters on a grid of 18.5 um by 18.8 um over the core, each with two inverters, a buffer, NAND2,
NOR2, AO21, OA21, XOR2, an HB4 and an HB1 hold cell, an SDFH flop and a tie of each value. Every spare
input is on the cluster's tie low and every output is open. A grid point that falls in an SRAM's
keep-out moves to its nearest edge. The eight version ties are placed above their ``reg_rdata`` pins,
each with its spare tie beside it. All are fixed and, except the flops, dont_touch. ``global_connect``
passes over dont_touch cells, so the script joins them to the rails before it marks them.

The own check ``scripts/check_spares.py`` read the final DEF of this run:

=================================== ==================================================
Figure                              Run 023
=================================== ==================================================
spare cells                         1,152: 176 INV, 88 each of BUF, NAND2, NOR2, AO21,
                                    OA21, XOR2, HB4, HB1, SDFH, TIELO, TIEHI, and 8
                                    version spare ties
clusters                            88
spare cell area                     118.4 um2, 0.74% of the cell area
largest distance to a cluster       13.95 um (limit 15 um)
version load to a tie of each value 3.12 um at most (limit 10 um), on the placed DEF
utilization after routing           57.27% (1.1: 57.01%)
=================================== ==================================================

The check failed as it should on spoiled copies of the placed DEF: a cluster moved 40 um gave
``SPARES FAIL gen_channel\[1\].u_channel/u_sched/_22686_ lies 18.33 um from the nearest cluster, above
15.0 um``, and the spare tie of version bit 3 moved 30 um gave ``SPARES FAIL version bit 3 load lies
30.59 um from spare_version_3_tiehi, above 10.0 um``. A deleted kind, a spare left PLACED, an input on
another cluster's tie, a flop clocked from a tie, a truncated DEF and a missing file failed too.

Spare flops and the tree
------------------------

The first trial hung the spare flops on ``clk`` itself, so the tree builder took them as sinks of the
free-running register tree. That tree grew from 32 to 119 sinks spread over the die, the builder then
delayed the other branches to match (a chain of 23 delay buffers on the trunk), the port registers'
mean arrival rose by about 50 ps, and setup at global route fell from +20.0 ps (1.1) to -25.8 ps. Since
commit 550e8bc the spares hang from a buffer of their own (``clkbuf_spare``), made ahead of the tree
build, which the builder sees as one more sink of ``clk``: ``clk_regs`` keeps its 32 sinks and the
spares get a free-running tree of 87 sinks (``reg_clk`` keeps one spare beside the register port).
Global route then read setup +15.8 ps and hold +9.2 ps with no overflow. The spares' clocks add to the
idle power, which rose from 1.36% to 2.84% of the sustained standard-cell power (limit 15%).

Clock slew
----------

In 1.1 the worst clock pin (59.5 ps at TT) hung on a leaf of a skid clock gate: a BUFx12f that the
tree builder had put 24 um from the centre of its ten registers, in a column with the gate's other leaf
buffers. Its wire routed 74 um, 83% of it on M2 and M3, with 3.1 kohm and half of its 11 fF coupled to
the neighbouring leaves. That net never carried the double-spacing rule, so pruning the rule was not the
cause. With the SPEF edited, halving the coupling gave 51.2 ps, a wire of 0.6 times the length 30.9 ps,
and a BUFx24 in place of the BUFx12f 57.2 ps. The placement estimate read the pin at 36 ps at SS, far
under the flow's repair limit.

Commit ea732a2 moves every leaf buffer that drives only registers spanning under 50 um, and stands
outside their box and more than 10 um from their centre, to that centre before legalization (123
buffers). The nets above them then span more, and 32 keep the rule where 13 did. Router windows from
1.1's global-route database and from the fix's, first iteration, 4 threads:

========================== ====================== ======================
Window                     1.1                    1.2 fix
========================== ====================== ======================
A, x 10-45 um, y 130-165   1,512                  1,416
B, x 80-115 um, y 40-75    1,843                  1,865
C, x 100-135 um, y 95-130  1,090                  1,022
========================== ====================== ======================

The whole die's detailed route of this run left 35,756 violations after the first iteration (1.1:
35,878) and took 38 min 9 s with 7 h 10 min of CPU and a 38.9 GB peak (1.1: 38 min 2 s, 7 h 45 min,
38.7 GB). Its curve was 35,756, 5,712, 3,939, 104, 5, 0. Sign-off read the worst clock pin at
**44.7 ps at TT** (57.1 at SS, 40.8 at FF), 15.3 ps under the limit.

Sign-off
--------

``SIGNOFF FAIL rdu (not signed off): 27 passed; failed: clocks``. The failing item::

    fail port_skew/func/SS/clk: 0.062415 ns (at most 0.05555), gen_channel[1].u_channel/u_sched/row_table[0][3]$_DFF_P_/CLK at 0.5072, mean 0.4448; 2 of 628 port registers over

The two row-table registers of channel 1 sit below their own clock gate, behind two of the tree
builder's delay buffers (``delaybuf_42_clk`` and ``delaybuf_43_clk``). Every other figure was within its
target: setup +9.6 ps at SS, hold +5.1 ps at FF, +10.7 at TT, +19.7 at SS, 53.36 mW, IR drop 1.87%,
106,972 cells, SLVT 0.63%, and every own script passed.

The ECO stage now opens with a pass of its own (``flow/eco_ports.tcl``) that brings each port register
later than the limit less 5 ps (``ECO_PORT_MARGIN``) inside it, by moving the clock cells of its path
to the next faster threshold from the register back towards the root. Those swaps keep every footprint
and wire. The pass reads the slow corner alone with the functional mode file, as sign-off does, and
takes the arrivals and the mean from sign-off's own SDC helper. A first version inside the swaps pass,
with both corners loaded and the flow's mode file (``scan_en`` free, so that every scan flop's SE
counted as a port path), found hundreds of registers late and was stopped after 45 minutes. On this
run's routed database (``5_3_fillcell``) and sign-off's extraction, the pass found 651 port registers,
the same two late, and swapped three cells below their clock gate::

    [INFO FLW-0959] clkbuf_1_0__f_gen_channel[1].u_channel/u_sched/_18956_ from BUFx8_ASAP7_75t_L for gen_channel[1].u_channel/u_sched/row_table[0][3]$_DFF_P_, 7.7 ps past the limit.
    [INFO FLW-0959] clkbuf_0_gen_channel[1].u_channel/u_sched/_18956_ from BUFx8_ASAP7_75t_L for gen_channel[1].u_channel/u_sched/row_table[0][3]$_DFF_P_, 3.8 ps past the limit.
    [INFO FLW-0959] gen_channel[1].u_channel/u_sched/_35968_ from ICGx1_ASAP7_75t_L for gen_channel[1].u_channel/u_sched/row_table[0][3]$_DFF_P_, -0.6 ps past the limit.
    [INFO FLW-0957] Port registers: 651 on clk, 2 past the limit less 5 ps, 3 clock cells swapped, latest now -0.6 ps past it.

So the latest port register reads about 50.0 ps after the mean where the limit is 55.6 ps. The rest
of the ECO stage, the finish stage and sign-off were not run on that result.

Not run or not checked
----------------------

- No ``make signoff`` of a commit with the held pins and the port register pass, so release 1.2 is
  not signed off, and ``signoff run --release`` was not run.
- The metal-only change (``make metal-eco``) ran only up to global route, on a copy of this run's
  global-route database, where sign-off's equiv, structure, crossings and gatesim passed against the
  resynthesised copy at version 0x02. Its routed round and its sign-off were not run.
- The views of this run were built in the same ``make signoff`` and passed their checks (``FLW-0983``),
  and every own script passed, but this layout is not a release.

The layout picture of this run, ``runs/run023_routed.png``, draws the spare clusters in magenta.

Pins and outline
----------------

The pin shapes of this run's final database were compared with 1.1's: 125 of the 444 signal pins had
moved (``reg_clk`` by 14.3 um, ``clk`` by 2.0 um, the register port's and the result port's pins by
0.03 to 0.1 um). The die followed the netlist by
the starting-utilization rule, and the version ties made it 152.221 um by 211.509 um where 1.1's was
152.187 um by 211.462 um, so the pin placer's slots shifted. Commit 90cc48b fixes 1.1's outline and
core in the flow and places every signal pin from ``flow/pins.tcl``, written from 1.1's final database
by ``make freeze-pins``. The CI flow on that floorplan passed, and its 444 signal pin shapes equal 1.1's.
Nothing after the floorplan was rerun with it.
