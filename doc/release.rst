Moorhen-RDU release 1.0
=======================

Release 1.0 is commit 5bc9691. Its ``make signoff SIGNOFF_MODE=--release`` from a clean checkout
(run 021, ``runs/021_release_run.rst``) built the layout to GDS through the ECO stage and ended
**SIGNOFF PASS**: 29 checks passed, lock, frozen, antenna, rebuilt and levels not applicable, and the
record check passed 21 of 21 against the committed record of run 020 (``runs/signoff.csv``). The own
scripts and the views' checks passed in the same run. The commits after 5bc9691 change only documents
and run records.

Views
-----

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
-------

Run 021's figures, equal to run 020's, are in the README's target table and in ``runs/signoff.csv``:
setup +13.0 ps at SS in func, hold +2.4 ps at FF, the adder loop +262.9 ps or more at SS, clock slew
49.6 ps at TT, IR drop 1.86% on the worse rail, 52.77 mW in sign-off's workload at TT, idle power
ratio 1.36%, die 32,182 um2.

Listed misses
-------------

None in ``signoff/pending``. Listed weaknesses: hold at FF is +2.4 ps, under the ECO stage's own 5 ps
margin; the stage's hold pass has never run to its end; a whole ``make signoff`` takes 6 h 19 min here.
