Run 002: mutation testing of the bench
======================================

``signoff run signoff/rdu.toml --only mutants -j 4`` on the three-channel RTL. signoff draws 30
mutants over all modules and 20 more in control logic, and a mutant is caught when a bench run fails or
hangs.

================================= ================= ================= =========
Bench                             all (bar 85%)     control (bar 70%) Verdict
================================= ================= ================= =========
four channels, first bench        27 of 30          15 of 20          pass
three channels, short-reset loop  24 of 30 (80%)    15 of 20          fail
three channels, final bench       26 of 30 (86.7%)  16 of 20 (80%)    pass
================================= ================= ================= =========

The three-channel draw differs from the four-channel one, and its first run failed the bar. Three tests
were added at the ports and each was seen to fail on its mutant in a build of the mutated design:

- a core reset with ``scan_mode`` high (the reset synchronizer's bypass): ``prod_ready`` and
  ``res_valid`` must fall after the first edge that sees ``rst_n`` low (survivor 7);
- flags set again after a clear, which fails when a clear mask stays applied (survivor 8);
- short rows arriving while a flushed buffer drains, which fails when the drain's last column is
  reloaded every cycle (survivor 106).

The short-reset loop (28 core-reset pulses of one and two cycles at offsets 26 to 39 after a long row,
with exact sums after each) caught none of the survivors it was written for, and stays in the bench as
a reset test.

Survivors
---------

These are left, with what was tried. Sweeps ran the mutated design against the bench and against extra
traffic (short resets at offsets 0 to 130, dense, gapped and sparse traffic, the review case on another
channel).

======== ============================================================ ====================================
Survivor Change                                                        Reason it survives
======== ============================================================ ====================================
9, 101   clock-gate enable stuck on, or closed in reset on an idle     power only; nothing differs at the
         channel                                                       ports (the idle power script sees 9)
90       extra reads of SRAM A                                         power only
99       ingress "drained" stuck at 1 in the gate-clear condition      no failing sequence found; the
                                                                       schedule's own idle term already
                                                                       requires an empty ingress head
14       the schedule's record of operations in flight loses its       no failing sequence found in the
         reset (channel 1)                                             reset sweeps
97       load of a one-product carry (channel 2)                       no failing sequence found, also with
                                                                       the carry sequence on channel 2
27, 29   one queue slot's write data and the forwarding address        no failing sequence found; the
                                                                       model's largest queue occupancy is 7
======== ============================================================ ====================================

Survivors 14, 97, 27 and 29 are not shown to be equivalent; they stay listed until a test catches them
or a proof shows them equivalent.

Run 012 returns to these survivors: tests now catch 14, 29 and 97, a proof shows 99 equivalent at the
ports, and runs show why 9, 27, 90 and 101 survive.
