Moorhen-RDU release 1.0
=======================

Release 1.0 is not made: the release run, run 015 (``make signoff`` on a clean checkout of commit
50ea285, ``runs/015_release_signoff.rst``), ended SIGNOFF FAIL on two checks, rtl and electrical, whose
misses stand in ``signoff/pending``. The views below are built from that layout by the same run and are
the candidates for the release; they are not for hand-off until a release run signs off.

Views
-----

``make views`` builds them into ``build/views/``; none of them is committed. They come from the final
database (``6_final.odb``) and sign-off's own extraction of it.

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

Run 015's figures are in the README's target table and in ``runs/signoff.csv``: setup +12.3 ps at SS
and hold +5.2 ps at FF in func, the adder loop +259.5 ps or more at SS, clock slew 47.2 ps at TT, IR
drop 1.86% and 1.82%, idle power ratio 1.33%, 52.94 mW in sign-off's workload at TT, die 32,182 um2.

Listed misses
-------------

- rtl: 112 registers unproved behind one flop that synthesis named after an alias of its output
  (``signoff/pending``).
- electrical: slew over 320 ps on 78 pins of five nets at SS, 62 at TT, 77 at FF (``signoff/pending``).

Fixes for both are committed (synthesis names each flop after its register; the flow repairs slew
with a 20% margin and limits fanout to 32; the ECO stage swaps the drivers of slow nets on sign-off's
extraction), judged through global route and on run 015's layout (``runs/016_names_and_slew_margin.rst``,
``runs/017_eco_slew_round.rst``). No release run has been made with them yet.
