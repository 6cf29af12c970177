Moorhen-RDU releases
====================

Release 1.2 (not yet released)
------------------------------

Release 1.2 makes a late fix possible in the metal layers alone. It adds 1,144 spare cells in 88
clusters, drives each bit of the ID register's version field from a tie cell of its own with a spare
tie of the other value beside it, and moves the clock tree's far leaf buffers to their registers,
which restores the clock slew margin (plan, ECO readiness and Clock tree). Function, constraints,
port budgets and every target are 1.1's; the version field still reads 0x01.

Its first ``make signoff`` from a clean clone (run 023, commit ea732a2, 1 h 57 min) ended SIGNOFF FAIL
on one item: two port registers of channel 1 arrived 62.4 ps after the mean clock arrival at SS,
against 55.6 ps. Its pin placer also moved 125 pins off 1.1's places, since the outline then followed
a netlist 0.03 um wider. The flow now holds 1.1's outline and pins (commit 90cc48b), and the ECO stage
brings late port registers inside the limit by threshold swaps on their clock path, in a pass read at the slow corner alone (``flow/eco_ports.tcl``, commit cc7e260).
No ``make signoff`` of a commit with both fixes has run yet, so 1.2 is not signed off, and the metal-only
change (``make metal-eco``) has not run on a 1.2 final database.

============================================ ====================== ======================
Figure                                       1.2 build (run 023)    1.1 (run 022)
============================================ ====================== ======================
sign-off verdict                             FAIL (clocks: port     PASS
                                             registers' arrival)
spare cells, clusters                        1,152 with 8 version   none
                                             spare ties, 88
largest distance to a spare cluster          13.95 um               n/a
whole ``make signoff``                       1 h 57 min             2 h 16 min
flow to GDS                                  1 h 20 min             1 h 40 min
detailed route stage                         38 min 9 s             43 min 10 s
router CPU                                   7 h 10 min             7 h 45 min
router peak memory (stage)                   38.9 GB                38.7 GB
route, violations per iteration              35,756, 5,712, 3,939,  35,878, 5,442, 4,263,
                                             104, 5, 0              187, 0
setup at SS, func                            +9.6 ps                +18.5 ps
hold at FF                                   +5.1 ps                +5.1 ps
clock slew at TT, worst pin                  44.7 ps                59.5 ps
port registers against the mean, SS          62.4 ps (limit 55.6)   44.5 ps
power, sign-off's workload at TT             53.36 mW               52.80 mW
static IR drop, worse rail                   1.87%                  1.86%
idle power ratio                             2.84%                  1.36%
placed cells                                 106,972                106,220
SLVT share                                   0.63%                  0.53%
utilization after routing                    57.27%                 57.01%
============================================ ====================== ======================

Both runs ran on this machine. Run 022's detailed-route stage time includes its antenna check. The
idle ratio rose because the spare flops' clock branch runs in idle too.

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
