Moorhen-RDU release 1.0
=======================

Release 1.0 is not made. The latest release run, run 018 (``runs/018_release_signoff.rst``, layout of
commit 868e5a8), ended with one miss: hold at FF by 0.03 ps on one scan input path, which stands in
``signoff/pending``. The views below are built from that layout by the same run and are the candidates
for the release. They are not for hand-off until a release run signs off and ``signoff run --release``
passes on it.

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

Run 018's figures are in the README's target table and in ``runs/signoff.csv``: setup +13.0 ps at SS
in func, hold -0.03 ps at FF (the listed miss), the adder loop +262.9 ps or more at SS, clock slew
49.6 ps at TT, IR drop 1.86% on the worse rail, 52.77 mW in sign-off's workload at TT, idle power ratio 1.36%, die 32,182 um2.

Listed misses
-------------

- slack: hold at FF misses by 0.03 ps on one of 39,425 endpoints in func and in shift, from
  ``scan_in[5]`` through its port buffer to the scan input of a skid flop of channel 0. The ECO stage
  read that path at +0.30 ps with both corners in one session. The fix is for the stage to read hold
  at the fast corner alone. It is not yet made.
