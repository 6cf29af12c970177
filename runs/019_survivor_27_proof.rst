Run 019: survivor 27 proved unreachable
=======================================

Mutant 27 of the sign-off draw changes bit 16 of the write data that the write-back queue of channel
0 gives SRAM B when the port takes slot 4. That term of the write-data select is zero unless slot 4
holds the oldest write for the port, so the mutant can show only in a cycle where a port takes its
write from slot 4. Run 012 found no such cycle in any run and argued why, but abc pdr stopped
undecided after about 20 minutes and bounded checks were too short to fill a buffer.

We now prove it. ``tests/formal/queue_oldest.sby`` reads the schedule and its queue (``rdu_sched.sv``,
``rdu_write_queue.sv``) with the adder's valid and tag pipeline copied into the harness, leaves every
input of the schedule free after a reset in the first cycle (product head, sums, SRAM data, credit
return, reset itself), cuts the row index of emitted sums, and asserts for both ports that no take
hits slot 4. The queue's own assertions are removed, since its one-hot check of forwarding hits
needs invariants on queued addresses that the harness does not state.

The property is not inductive alone. It is proved together with helper assertions, each asserted
and none assumed:

- the adder pipeline agrees with the schedule's shadow in valid bit, kind, location and
  non-leading flag;
- the fill counters agree with the open row's base and position;
- at most nine fill-buffer writes are queued, in the adder or arriving, and none arrives before 17
  cycles after a swap;
- drain-buffer writes left from the fill role shrink by one each cycle after a swap, to at most one
  from the ninth cycle, and none is queued past cycle 18;
- the drain's line actions, last column and step class agree with the drain buffer's start flags
  and count (the harness holds a copy of the schedule's ``classify``, so an RTL change there makes
  the proof fail rather than pass).

Results
-------

Each proof on one core (``sby -j 1``), from the repository root:

=========================================== ===================================== ===========
Run                                         Result                                Wall
=========================================== ===================================== ===========
``queue_oldest.sby`` on the frozen RTL      PASS, base case and k-induction       63 s
                                            at depth 21 (smtbmc, yices)
same, on a schedule whose leading           FAIL: induction fails on the helper   61 s
products hold the drain buffer's port       at ``queue_oldest.sv:241``
too (port_busy[port] =                      (``DONE (UNKNOWN, rc=4)``)
leading_ram_write)
the bad schedule, property alone, bmc       FAIL at step 36 on the property:      49 s
                                            four buffer-1 writes in slots 0 to 3,
                                            a buffer-0 write in slot 4, taken by
                                            port 0
the property moved to slot 0 (vacuity)      FAIL in the base case                 55 s
abc pdr, without and with the helpers       stopped undecided at 15 min           
=========================================== ===================================== ===========

::

  SBY [formal_s27] summary: engine_0 (smtbmc yices) returned pass for basecase
  SBY [formal_s27] summary: engine_0 (smtbmc yices) returned pass for induction
  SBY [formal_s27] DONE (PASS, rc=0)

What this leaves
----------------

- The proof rests on one engine (smtbmc with yices); abc pdr did not decide it and z3 was not tried.
- The adder is the harness's copy of ``rdu_fadd.sv``'s valid and tag pipeline, identical in its
  eight stages and reset, not the module itself. The channel's clock gate is not modelled, since the
  schedule, adder and SRAMs all stop while it is closed.
- Only slot 4 is proved. Run 012's stronger observation, that every write leaves from slot 0, was
  not checked.
- The constants follow the eight-stage adder and the eight-slot queue, and will need revision with
  either.

With this proof survivor 27 is shown equivalent, and no survivor of the draw rests on runs alone.
