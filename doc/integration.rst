Moorhen-RDU integration notes
=============================

Moorhen-RDU is a flat hard macro of 152.187 um by 211.462 um (32,182 um2) on ASAP7, one slice of the
chip's 32, built for 900 MHz on ``clk``. These notes say what the level above must provide and what
it can rely on. Ports and registers are specified in ``doc/interface.rst``, the schedule and budgets
in ``doc/plan.rst``. Figures name the run that gave them. Run 026 (``runs/026_busy_release.rst``,
SIGNOFF PASS) built the layout of release 1.3 from a clean checkout, and these notes cite it. Releases
1.2 (commit 4b85096, run 024), 1.1 (commit ca4bd74, run 022) and 1.0 (commit 5bc9691, run 021) had the
same pins, outline, views and constraints. Release 1.3 holds this outline and every pin
(``flow/pins.tcl``) and reads the same ID word, 0x52440103. Its version field (bits 15:8) can be changed by a metal-only change, and its spare
cells are listed in ``doc/plan.rst`` (ECO readiness).

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final database, with a notes
file that lists them. None of them is committed.

=========================== ===========================================================================
View                        Contents
=========================== ===========================================================================
``rdu_top.gds``             the layout, with the SRAM cells ``fakeregfile_64x64`` empty (the kit has no
                            layout for them)
``rdu_top.lef``             abstract: signal pins on M4 and M5 at the edges, obstructions up to M7,
                            supply pins on M9
``rdu_top.v``               netlist, and ``rdu_top_pg.v`` with supply pins and every instance
``rdu_top_*.spef``          sign-off's extracted parasitics at the slow, typical and fast corners
``rdu_top_*.lib``           timing models at SS, TT and FF
``rdu_top_func.sdc``        functional constraints with the port budgets
``rdu_top_shift.sdc``       scan shift constraints
``README.txt``              what each view is, and the conventions below
=========================== ===========================================================================

The timing models carry setup and hold checks with the block's own derates applied, and underated
clock-to-output arcs, which the integrator derates like any cell. The SRAM has a typical Liberty
view only. Every figure on a path through an SRAM (its read data and
write inputs) rests on that view with a 10% derate, and is an estimate.

Clocks
------

- ``clk`` is the core clock, 900 MHz (1.111 ns) in functional mode and 100 MHz in scan shift. It must
  enter at the middle of the south edge, where the block's tree starts.
- ``reg_clk`` is the register port's clock, 100 MHz, asynchronous to ``clk``. Every crossing between the
  two starts at a register and is bounded to one ``clk`` period, so the level above needs no relation
  between the clocks. The enables, the clear request, busy, the sticky flags and the clear acknowledge
  each drive a two-flop synchronizer directly, and the clear masks are held while the synchronized
  clear request is high.
- The block's own insertion delay from the pin to its registers is part of its port budgets. The chip
  tree must deliver the pin edge of every slice at the same time within the chip's own skew budget.
  In run 026 the mean arrival at the port registers of ``clk`` is 415.5 ps at SS, 307.4 ps at TT and
  246.0 ps at FF, with every port register within 47.5 ps of it at SS. The channel registers see 410.5
  to 506.2 ps at SS, and ``reg_clk``'s registers 118.9 to 128.7 ps (sign-off's clocks check and
  ``scripts/physical_report.py``).

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, each synchronized in its own domain. Either
can be asserted alone. The clocks must run during reset for at least three cycles of the domain's
clock.

- ``rst_n`` alone clears every channel, the merge and all data in flight. ``prod_ready`` and
  ``res_valid`` are low while the core is in reset, so nothing is taken or offered. The register port
  keeps its values and goes on serving requests.
- ``reg_rst_n`` alone returns the registers to their reset values and holds ``reg_ack`` low. Product and
  result traffic goes on.

Port budgets
------------

Every budget counts from the mean arrival of the block's own clock at its registers. An input budget
is the time the block needs after that reference edge, and an output budget is the time it uses.

=============== ======================================== ========== =========== ======
Interface       Ports                                    Budget     Clock       Modes
=============== ======================================== ========== =========== ======
product         ``prod_valid``, ``prod_value``,          445 ps     ``clk``     func
                ``prod_row``, ``prod_last``,
                ``prod_ready``
result          ``res_*``                                555 ps     ``clk``     func
register        ``reg_*``                                5 ns       ``reg_clk`` func
resets, scan    ``rst_n``, ``scan_*``                    555 ps     ``clk``     func
every port                                               5 ns       both        shift
=============== ======================================== ========== =========== ======

``rst_n`` and ``reg_rst_n`` are bounded to one period of their domain's clock and have no hold check.

Scan
----

The block has 17 scan chains, 16 on ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one on
``reg_clk`` (``scan_in[16]`` to ``scan_out[16]``). In run 026 the ``clk`` chains hold 1,200 flops each
but one of 1,199, and the ``reg_clk`` chain 33: 19,232 flops, and 42,240 bits shifted through without
an error in the flush simulation of the final netlist (``scripts/scan_flush.py``). The 88 spare flops
are on no chain. A chain passes through several clock-gate groups, gated and free-running, and shift
hold is timed across those boundaries. Every scan port has a buffer of its own at the pin.

============ ============= ============ ==================================================
Mode         ``scan_mode`` ``scan_en``  Resets
============ ============= ============ ==================================================
functional   0             0            as the system drives them
shift        1             1            ``rst_n`` and ``reg_rst_n`` held high
capture      1             0            ``rst_n`` and ``reg_rst_n`` high
============ ============= ============ ==================================================

In ``scan_mode`` the reset synchronizers are bypassed, so the reset pins act directly on the flops.
``shift.sdc`` times the shift mode at 100 MHz on both clocks.

Pins
----

============ ======================================================================================
Edge         Pins
============ ======================================================================================
west         ``prod_*`` of each channel, within that channel's band (channel 0 southmost)
east         ``res_*``
south        ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``reg_*``, ``scan_*``
north        none
============ ======================================================================================

Signal pins are on M4 (west and east edges) and M5 (south edge). Signals use M2 to M7 inside the
block, which is covered by obstructions up to M7. M8 and M9 carry power only. Releases 1.1 to 1.3
moved no pin: 1.1's 458 pin shapes equal 1.0's (run 022) and 1.2's equal 1.1's (run 024), compared on
the final databases, and 1.3's 444 signal pins equal ``flow/pins.tcl``, which was written from 1.1's
(run 026).

Power
-----

The supply pins are the block's M9 straps (VDD and VSS, 1.6 um wide on a 21.6 um pitch), where the chip
grid must land. Below them lie M8 straps on the same pitch, M7 links under the M9 straps, M5 and M6
straps at 5.4 um and M1/M2 followpins. Each SRAM has M5 straps over its M4 supply rails.

The static IR drop of the block alone, from its M9 pins, is 1.86% on VDD and 1.82% on VSS in run 026
(sign-off's ir check at the workload's power, with the SRAMs at 1.5 mW each, so an estimate). The
requirement of 3% per rail covers the whole path from the chip's bumps to the cells, so the chip grid
must keep its own drop to the block's M9 pins within 3% minus the block's figure, about 1.1%.

Placement
---------

- The block can abut its neighbours on any side. The 2 um margin between the die and the core holds no
  cells, only pins and the power straps, so no keep-out is needed at the level above.
- The level above must not route over the block on M1 to M7. The block's own M8 mesh lies under its
  M9 pins and is not in the abstract, which carries no obstruction above M7, so the chip must keep
  its M8 off the block and join the block's grid on M9 only.
