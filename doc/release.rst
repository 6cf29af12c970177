Moorhen-RDU releases
====================

Release 1.3
-----------

Release 1.3 is commit 3a3e1ff (run 026, ``runs/026_busy_release.rst``). Its layout was built by ``make
signoff`` on a clean clone of commit dbe936f with an empty build folder. The ECO stage's hold pass
stopped in its routed round, which ended that ``make signoff``. With the pass kept for endpoints below
0 ps at FF (commit 8825da3), ``make eco-passes``, ``make final`` and ``make signoff-checks`` ran on in
the same clone from the same routed database, and sign-off ended **SIGNOFF PASS** (28 checks passed;
lock, frozen, antenna, rebuilt, levels and record not applicable) with the own scripts and the views'
checks passing in the same target. Its figures are the record in ``runs/signoff.csv``, and ``signoff
run --release`` passed on that layout at commit 3a3e1ff. No input of the flow changed between
dbe936f and 3a3e1ff but the hold pass's margin in the Makefile.

What changed from 1.2:

- BUSY: each channel's gate-enable register resets to 0 and drives the BUSY synchronizer on
  ``reg_clk`` directly (commit 5d2093e). In 1.2, busy was that register ANDed with the synchronized
  core reset, which put a one-cycle pulse on busy at every core reset release, and about one release
  in nine showed every channel busy in a BUSY read. The channel gate stays open through the core
  reset by the reset term of its enable. This is the release's one RTL change.
- Sign-off configuration: the busy crossing is a plain synchronizer entry, and the reset entry that
  accepted the logic ahead of it is removed.
- Testbench: the ``reg_reset`` run reads BUSY back to back across core reset releases at 200 phases
  over two ``reg_clk`` periods and across both resets released close together. It fails on 1.2's RTL.
- ECO stage: the hold pass runs only for endpoints below 0 ps at FF (above).
- The metal-only change on 1.2 runs at commit 2a1af6e and is not part of this build (below).

============================================ ====================== ======================
Figure                                       1.3 (run 026)          1.2 (run 024)
============================================ ====================== ======================
setup at SS, func                            +26.3 ps               +11.8 ps
hold at FF, TT, SS                           +4.7, +5.1, +6.3 ps    +5.1, +12.8, +11.0 ps
clock slew at TT, worst pin                  58.4 ps                46.0 ps
port registers against the mean, SS          47.5 ps (limit 55.6)   48.9 ps (limit 55.6)
power, sign-off's workload at TT             53.30 mW               53.46 mW
static IR drop, worse rail                   1.86%                  1.87%
idle power ratio                             2.87%                  2.85%
cells at synthesis, placed                   102,828, 107,349       102,831, 107,666
SLVT share                                   0.66%                  0.52%
utilization after routing                    57.42%                 57.55%
adder loop setup at SS, worst channel        +240.8 ps              +237.0 ps
route, violations per iteration              35,012, 5,280, 4,224,  35,179, 5,725, 4,631,
                                             123, 5, 0              171, 5, 0
detailed route stage                         47 min 16 s, 39.3 GB   51 min 9 s, 39.9 GB
sign-off part (``make signoff-checks``)      28 min 43 s            35 min 30 s
============================================ ====================== ======================

Release 1.2
-----------

Release 1.2 is commit 4b85096. Its layout was built by one ``make signoff`` on a clean clone of commit
a19c40d with an empty build folder (run 024, ``runs/024_release_1_2.rst``). Every item of that run's
sign-off was within its limit, and it ended SIGNOFF FAIL only because ``signoff/pending`` still held
the row of run 023's port register miss, which nothing then failed under. With the row removed
(commit fd5de19), ``make signoff-checks`` on the same layout ended **SIGNOFF PASS** (28 checks passed;
lock, frozen, antenna, rebuilt, levels and record not applicable) with the own scripts and the views'
checks passing in the same target, and its figures are the committed record in ``runs/signoff.csv``.
``signoff run --release`` then passed on that layout at commit 4b85096. Commits fd5de19 and 4b85096
change only ``signoff/pending`` and the record, none of them an input of the flow.

What changed from 1.1:

- Spare cells: 88 clusters on a grid of 18.5 um by 18.8 um, each with two inverters, a buffer, NAND2,
  NOR2, AO21, OA21, XOR2, the hold cells HB4 and HB1, an SDFH scan flop and a tie of each value, inputs
  on the cluster's tie low and outputs open, placed and fixed before global placement
  (``flow/spares.tcl``). The spare flops hang from a free-running branch of ``clk`` of their own
  (``clkbuf_spare``) and are on no scan chain.
- Version field: each bit of the ID register's bits 15:8 comes from a kept tie cell of its own
  (``rtl/rdu_tie.sv``, parameter ``VERSION``, 0x01), with a spare tie of the other value beside it.
  This is the release's one RTL change (commit 7fdc822, reason in ``runs/023``).
- Clock tree: leaf buffers that drive only registers spanning under 50 um and stand more than 10 um
  outside their box move to their registers' centre before legalization, which brought the worst
  clock pin from 59.5 ps to 46.0 ps at TT.
- Outline and pins are held at 1.1's (``flow/pins.tcl``, ``make freeze-pins``); the 458 pin shapes of
  the final database equal 1.1's.
- The ECO stage opens with a port register pass (``flow/eco_ports.tcl``) at the slow corner alone,
  which moved three clock cells of one late port register to a faster threshold in run 024. The stage's
  one-corner reading fix (commit 2ac5bc7) is in the build.
- Own check ``scripts/check_spares.py``, in CI on the placed DEF and among the own checks on the final
  DEF; the layout picture draws the spares in magenta.

============================================ ====================== ======================
Figure                                       1.2 (run 024)          1.1 (run 022)
============================================ ====================== ======================
spare cells, clusters                        1,152 (8 of them       none
                                             version spare ties),
                                             88
largest distance to a spare cluster          13.85 um               n/a
whole ``make signoff``                       2 h 23 min             2 h 16 min
flow to GDS                                  1 h 47 min             1 h 40 min
detailed route stage                         51 min 9 s             43 min 10 s
router CPU                                   9 h 46 min             7 h 45 min
router peak memory (stage)                   39.9 GB                38.7 GB
route, violations per iteration              35,179, 5,725, 4,631,  35,878, 5,442, 4,263,
                                             171, 5, 0              187, 0
sign-off part (``make signoff-checks``)      35 min 30 s            36 min 29 s
setup at SS, func                            +11.8 ps               +18.5 ps
hold at FF, TT, SS                           +5.1, +12.8, +11.0 ps  +5.1, +12.6, +16.8 ps
clock slew at TT, worst pin                  46.0 ps                59.5 ps
port registers against the mean, SS          48.9 ps (limit 55.6)   44.5 ps
power, sign-off's workload at TT             53.46 mW               52.80 mW
static IR drop, worse rail                   1.87%                  1.86%
idle power ratio                             2.85%                  1.36%
placed cells                                 107,666                106,220
SLVT share                                   0.52%                  0.53%
utilization after routing                    57.55%                 57.01%
adder loop setup at SS, worst channel        +237.0 ps              +260.2 ps
============================================ ====================== ======================

Both runs ran on this machine. In run 024 every stage took 15 to 45% longer than in run 023 of the
day before, the single-threaded synthesis too, with equal iteration counts: the machine was slower,
so the stage times of 1.2 and 1.1 compare only in part. The router's CPU rose with its time; its
curve and peak are close to 1.1's. The idle ratio rose because the spare flops' clock branch runs in
idle too. Run 022's detailed-route stage time includes its antenna check.

The first build of 1.2 (run 023, commit ea732a2) ended SIGNOFF FAIL on two port registers of channel 1
62.4 ps after the mean at SS, and its pin placer had moved 125 pins, since the outline then followed a
netlist 0.03 um wider. Commits 90cc48b (held outline and pins) and 80f579a/cc7e260 (port register
pass) answer both, and run 024 shows them.

Metal-only change on 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

A rehearsal on 1.2's final database, not a release (run 025, ``runs/025_metal_only_change.rst``). Its
scripts, patch and configuration (``scripts/metal_eco.mk``, ``flow/metal_eco.tcl``,
``eco/version_0x02.patch``, ``signoff/rdu_eco.toml``) stay in the tree but are not part of the build
or of CI, since they were made for 1.2's RTL and layout. They run at commit 2a1af6e, after ``make
signoff`` has built 1.2 in ``build/flow/``::

    git checkout 2a1af6e
    make metal-eco           # patched copy, its synthesis, flow/metal_eco.tcl, routed round, GDS
    make metal-eco-signoff   # signoff run --record signoff/rdu_eco.toml, and the copy's own scripts

``eco/version_0x02.patch`` sets ``VERSION`` to 0x02 in the RTL and the ID word 0x52440203 in the bench,
on a copy that make resynthesises; 1.2's own RTL and scripts stay as they are. ``flow/metal_eco.tcl``
moves the loads of version bits 0 and 1 to their spare ties, puts the nearest spare hold cell that
gains 5 ps of hold and keeps 20 ps of estimated setup before the worst hold endpoint at FF, destroys
the wires of every net whose connections changed (found by comparing every net's pins before and
after) and reroutes them. It adds, swaps, moves and resizes no cell and keeps the fill.

What run 025 showed: 7 nets edited, 99 other nets' wires changed (48 clock nets and 51 signal nets),
the router's violations 101, 96, 96, 3, 2, 2, 0, a round of 29 min 3 s at a 42.6 GiB peak (44.7 x 10^9
bytes for the whole ``make metal-eco``, 41 min 48 s), frozen base layers, pins and outline with 0
changes, and **SIGNOFF PASS rdu_eco** (29 passed), with the patched copy's own scripts passing. The
hold endpoint ``u_merge/res_value[49]`` went from +5.1 ps to above +12.0 ps at FF (the script read
+46.4 ps), and the worst hold at FF is now +5.4 ps. The spare made that endpoint the worst setup path,
+3.8 ps at SS, where the script had estimated +31.0 ps: its estimate has no wires for the spare's new
nets, and a faster spare (HB1) was not tried first.

Listed misses of 1.2
~~~~~~~~~~~~~~~~~~~~

None in ``signoff/pending``. Listed weaknesses and aims not met:

- The detailed route peaks at 39.9 GB against the aim of about 30 GB, and its first iteration left
  35,179 violations against the aim of about half of 1.0's.
- Hold at FF is +5.1 ps, at the ECO stage's own 5 ps margin; the channel registers' skew at SS
  reached 96.0 ps in channel 1 (1.1: 88.4 ps).
- Any routed round, of the ECO stage or of a metal-only change, passes over the whole die and must run
  alone on a 48 GB machine.

Release 1.1
-----------

Release 1.1 is commit ca4bd74. Its layout was built by one ``make signoff`` on a clean clone of
commit 009fa3c with an empty build folder (run 022, ``runs/022_router_load_and_eco_round.rst``), which
ended **SIGNOFF PASS** (28 checks passed; lock, frozen, antenna, rebuilt, levels and record not
applicable) with the own scripts and the views' checks passing in the same run, and whose figures are
the committed record in ``runs/signoff.csv``. ``signoff run --release`` then passed on that layout at
commit ca4bd74, which differs from 009fa3c only in the record, documents and the window script
(``scripts/route_window.tcl``), none of them an input of the flow.

What changed from 1.0:

- The clock tree keeps its double-spacing rule only on the 13 clock nets whose pins span 50 um or
  more. The tree builder had put it on 1,042 nets, most of them short nets below the clock gates among
  the flop arrays, where the rule cost the detailed router most of its time (run 022).
- The ECO stage's hold pass now runs for every endpoint that the fast corner alone reads under the
  stage's 5 ps margin, not only below zero. Its routed round checks for open nets, logs its time and
  peak memory, and counts the other nets whose wires changed. On 1.1's layout no endpoint was under the
  margin, so the round did not run in the release build.
- RTL, testbench, constraints, port budgets, pins and outline are 1.0's. Every pin stands where 1.0 has
  it (the pin shapes of both databases compared equal), and the abstract check passed.

============================================ ====================== ======================
Figure                                       1.1 (run 022)          1.0 (run 021)
============================================ ====================== ======================
whole ``make signoff``                       2 h 16 min             6 h 19 min
flow to GDS                                  1 h 40 min             5 h 17 min
detailed route stage                         43 min 10 s            3 h 37 min
router CPU                                   7 h 45 min             43 h 42 min
router peak memory (stage)                   38.7 GB                40.9 GB
route, violations per iteration              35,878, 5,442, 4,263,  38,748, 6,162, 4,623,
                                             187, 0                 155, 13, 1, 1, 0
sign-off run (``make signoff-checks``)       36 min 29 s            1 h 2 min
setup at SS, func                            +18.5 ps               +13.0 ps
hold at FF                                   +5.1 ps                +2.4 ps
clock slew at TT, worst pin                  59.5 ps                49.6 ps
power, sign-off's workload at TT             52.80 mW               52.77 mW
static IR drop, worse rail                   1.86%                  1.86%
idle power ratio                             1.36%                  1.36%
placed cells                                 106,220                106,203
SLVT share                                   0.53%                  0.52%
utilization after routing                    57.01%                 57.01%
adder loop setup at SS, worst channel        +260.2 ps              +262.9 ps
============================================ ====================== ======================

Runs 021 and 022 ran on different machines, so their times compare only in part: on the stages that
1.1 leaves alone, this machine took 58 to 68% of run 021's time (run 022 gives the scaling). The
worst clock pin's slew rose by 10 ps, to 0.5 ps under the 60 ps limit, most likely since the short
clock nets now route at default spacing; that margin is listed below.

Listed misses of 1.1
~~~~~~~~~~~~~~~~~~~~

None in ``signoff/pending``. Listed weaknesses and aims not met:

- The detailed route peaks at 38.7 GB against the aim of about 30 GB. Its memory follows the die's
  area, not the threads or the allocator (run 022).
- The first routing iteration left 35,878 violations, 7% under 1.0's, against the aim of about half.
- The worst clock pin's slew is 59.5 ps at TT, 0.5 ps under the limit.
- The ECO stage's routed round, run on 1.1's layout at a 10 ps hold margin (run 022), routed 143 hold
  cells in 23 min 31 s and changed 35 other nets' wires, but peaked at 41.2 GB: every round's first
  iterations pass over the whole die. Sign-off of that layout (``signoff run -j 7 --record``, 08:50 to 09:22) ended SIGNOFF PASS, 28 passed, setup +18.5 ps, hold +6.0 ps.
- The ECO stage's one-corner reading aborted whenever it listed an endpoint. Release 1.1's build
  listed none; the fix (commit 2ac5bc7) came after the release.

Release 1.0
-----------

Release 1.0 is commit 5bc9691. Its ``make signoff SIGNOFF_MODE=--release`` from a clean checkout
(run 021, ``runs/021_release_run.rst``) built the layout to GDS through the ECO stage and ended
**SIGNOFF PASS**: 29 checks passed, lock, frozen, antenna, rebuilt and levels not applicable, and the
record check passed 21 of 21 against the committed record of run 020 (``runs/signoff.csv``). The own
scripts and the views' checks passed in the same run. The commits after 5bc9691 change only documents
and run records.

Views
~~~~~

``make views`` builds them into ``build/views/``; none of them is committed. They come from the final
database (``6_final.odb``) and sign-off's own extraction of it; run 021 built them and they passed
their checks.

=========================== ========= ===========================================================
View                        Corner    Contents
=========================== ========= ===========================================================
``rdu_top.gds``             n/a       the layout; the SRAM cells ``fakeregfile_64x64`` are empty,
                                      since the kit ships no layout for them
``rdu_top.lef``             n/a       abstract: signal pins on M4 and M5 at the edges,
                                      obstructions up to M7, supply pins on M9
``rdu_top.v``               n/a       netlist
``rdu_top_pg.v``            n/a       netlist with supply pins and every instance
``rdu_top_func.sdc``        n/a       functional constraints with the port budgets of the
                                      specification
``rdu_top_shift.sdc``       n/a       scan shift constraints, 100 MHz on both clocks
``rdu_top_slow.spef``       SS        sign-off's extracted parasitics
``rdu_top_typical.spef``    TT        sign-off's extracted parasitics
``rdu_top_fast.spef``       FF        sign-off's extracted parasitics
``rdu_top_slow.lib``        SS        timing model, written with only the SS libraries loaded
``rdu_top_typical.lib``     TT        timing model, written with only the TT libraries loaded
``rdu_top_fast.lib``        FF        timing model, written with only the FF libraries loaded
``README.txt``              n/a       what each view is, and its conventions
=========================== ========= ===========================================================

The timing models are written from constraints without ``set_driving_cell``, so that no arc carries
the clock port's driver. Every figure on a path through an SRAM rests on its typical-only Liberty view
and is an estimate, in the views' notes as in the README.

Figures
~~~~~~~

Run 021's figures, equal to run 020's, are in the README's target table and in ``runs/signoff.csv``:
setup +13.0 ps at SS in func, hold +2.4 ps at FF, the adder loop +262.9 ps or more at SS, clock slew
49.6 ps at TT, IR drop 1.86% on the worse rail, 52.77 mW in sign-off's workload at TT, idle power
ratio 1.36%, die 32,182 um2.

Listed misses
~~~~~~~~~~~~~

None in ``signoff/pending``. Listed weaknesses: hold at FF is +2.4 ps, under the ECO stage's own 5 ps
margin; the stage's hold pass has never run to its end; a whole ``make signoff`` takes 6 h 19 min here.
