Run 016: register names, slew margin and fanout limit, through global route
===========================================================================

Run 015 failed sign-off on two checks, both from the flow rather than the RTL (``runs/015``):

- **rtl**: the flop of ``stage2_alignment_shift[5]`` in the adders of channels 0 and 2 carried the
  name ``shifted_out_mask[31]``, an alias that logic reduces to the same bit, so the check could not
  pair it with its register, and 112 registers behind it stayed unproved.
- **electrical**: 78 pins over the 320 ps slew limit at SS on five routed nets, which the flow's
  placement and global-route estimates had read under the limit.

This run is a trial of the fixes on the flow's own stages, from a new synthesis to global route. It was
judged at global route and not routed further, since a detailed route takes three hours here and the
machine's memory holds one at a time (run 017, on run 015's route, had it).

Set-up
------

Working tree of commit 3d6de6f (the synthesis change is commit 756396d), ``make`` of the flow's own
targets (``place``, ``cts``, ``grt``) into a scratch folder, on 8 threads (``NUM_CORES=8``) beside run
017; the release run uses 14, so the figures below are for judging and not for hand-off.

Register names
--------------

``flow/synth.tcl`` names each flop after its output wire (``rename -wire``). Once ``opt`` has reduced
``(i < shift)`` for i = 31 to ``shift[5]``, the two names are one net, and Yosys' clean-up keeps the
name that sorts first (``shifted_out_mask`` before ``stage2_alignment_shift``). The script now marks
each register's own wire with an attribute right after the processes are mapped, while it is still the
flop's own, and the clean-up keeps a marked name over an unmarked one. The mark is removed once the
flops are named.

The flop names of the new netlist against run 015's (``1_2_yosys.v``): 19,257 flops in both, 21
renamed, all to their RTL register::

  3 x shifted_out_mask[31]$_SDFF_PP1_        -> stage2_alignment_shift[5]$_SDFF_PP1_
  3 x shadow_nonleading[k]$_DFF_P_ (k = 1-6) -> shadow_nonleading_register[k]$_DFF_P_

(``shadow_nonleading`` is ``{shadow_nonleading_register, issue_valid & issue_nonleading}`` in
``rtl/rdu_sched.sv``, so the same index names the same bit.) The cell count (102,777 instances) and the
area at synthesis (16,572.97 um2) are those of run 015.

``signoff run signoff/rdu.toml --only rtl`` on the floorplan of the new netlist (148 s): 6 of 7 items
passed; the seventh was the pending row ``rdu:rtl:registers`` itself, which the command reports as
stale ("nothing fails under the pending row"). A floorplan has no routing, so this is the check of
names and logic only; the release run repeats it on the final layout.

Slew margin and fanout limit
----------------------------

Run 015's routed nets against the flow's estimates of the same database (sign-off's extraction and the
placement estimate, read by an OpenROAD session on ``5_3_fillcell.odb``):

======================================================= ============= ============== ==========
Net                                                     Loads         Extracted      Estimate
======================================================= ============= ============== ==========
channel 2 write-back queue ``_0003_`` (SDFHx1 driver)   10            330.5 ps       285.3 ps
merge ``_003_`` (SDFHx1 driver)                         7             323.9 ps       270.8 ps
channel 0 schedule ``net15171`` (BUFx24 driver)         121           388.5 ps       under 256 ps
======================================================= ============= ============== ==========

Both corners loaded; the worst pin of each net. The extracted wire capacitance of ``net15171`` is close
to the estimate (26.7 against 25.4 fF); its resistance is not, and 121 loads hang on it.

So the flow now works to the slew limit less 20% (``SLEW_MARGIN = 20`` in ``flow/config.mk``, 256 ps),
which covers the 16 to 20% that the estimate missed on the flop-driven nets, and the flow's constraints
(``constraints/flow.sdc``, not the sign-off modes) limit fanout to 32, which splits nets like
``net15171`` that no estimate reads as slow.

Results
-------

=================================== ================== ================== ================================
Stage                               Run 016            Run 015            Note
=================================== ================== ================== ================================
timing-driven placement repair      976 fanout         1,146 slew and 514 buffers inserted: 4,709 (016),
                                    violations, 1,147  capacitance        7,187 (015)
                                    slew
placement repair (``3_4``)          54 nets, 147       30 nets, 74
                                    buffers            buffers
clock tree, before repair           -135.5 / -79.9 ps  -55.1 / -86.4 ps   setup / hold, both corners
clock tree, after repair            +19.5 / +3.9 ps    +20.2 / +4.6 ps    1,526 hold buffers (016)
global route, after repair          +21.5 / +8.9 ps    +18.2 / +8.9 ps    330 hold buffers (016)
overflow                            0 (32.79%)         0 (32.97%)
cells after global route            106,203            104,956
SLVT                                553 (0.5%)         513 (0.5%)
pins over 320 / 288 / 256 ps        0 / 0 / 0          not read           global-route estimate, both
                                                                          corners
=================================== ================== ================== ================================

Stage times on 8 threads beside run 017: synthesis to placement 24 min, clock tree 13 min, global route
27 min.

The trial meets the margins that the release run needs at global route (setup margin 20 ps kept,
hold positive, no overflow) with 1,247 more cells than run 015 (1.2%). Whether the routed slew stays
under the limit is known only after a detailed route and extraction; the ECO stage reads it there and
buffers what is over (run 017).

Not done: detailed route of this netlist. The count of nets over a fanout of 32 after global route was
not read: ``sta::max_fanout_violation_count`` crashed the OpenROAD session (signal 11 in
``CheckFanouts::check``), and the count is left unknown.
