Run 012: mutant survivors and planted faults
============================================

``signoff run signoff/rdu.toml --only design,bench,coverage,mutants,faults -j 2`` on commit 592e504
with the bench changes below. The RTL and the mutant draw are unchanged, so the draw is the one of
run 002, with survivors 9, 14, 27 and 29 in the draw over all modules and 90, 97, 99 and 101 in the
draw over control logic.

To see a survivor fail, we built the bench against signoff's mutated netlist (``mutants/mutated.v``
with the command of ``mutants/runs/NUMBER.log.cmd``) and ran it with ``+signoff_mutant=NUMBER``. For
the survivors that no test caught, a copy of the bench placed the unmutated RTL beside the mutated
netlist, compared every output in every cycle, and counted queue occupancy, forwarding hits, gated
clock edges and SRAM reads. That copy stays in the build folder and is not part of the repository.

Tests added
-----------

- Short core resets (run ``core_reset``). A one-product row is now offered in the first cycle after
  each release, and the pulses start 8 cycles after the long row instead of 26. Survivor 14 (channel
  1's record of operations in flight without its reset) keeps stale entries across a one- or
  two-cycle reset. The first flush after the release then takes operand A through the adder bypass,
  and the one-product row comes out wrong:
  ``BENCH FAIL core_reset: channel 1 row 0xc076 sum c0bd1e0000000000, expected 3ff8000000000000``.
  Only pulses at offsets below 17 catch it, while the long row's additions into line register 0 are
  still in the adder. The old range of 26 to 39 passes with the mutant.
- Pair split with a one-product carry (run ``worst_drain``). On each channel alone, seven rows of 8,
  a row of 7 and a row of 2 put one product of the split row in entry 63. The drain of that buffer
  ends on the carry load and the flush follows at once. The bench now requires the reference model's
  68 cycles from the last product to the split row's sum. Survivor 97 delays that carry fixup by one
  cycle: ``BENCH FAIL worst_drain: split row with a one-product carry on channel 2 summed after 69
  cycles, model 68``. In the lockstep copy the mutant's only difference at the ports was that sum,
  one cycle late and bit-exact.
- Flush with sums in the queue (run ``bubbles``). A one-product row, a row of 17 from entry 1 and two
  rows of 3 with one-cycle gaps keep the fill buffer's write port busy while the long row's last sums
  arrive, and the gap after them flushes the buffer. The drain's first step then loads entry 1 while
  its sum waits in queue slot 4. This is the read after a swap of design review DR-6. None of the
  bench's runs had used a forwarded word from a slot above 1. The sequence was found by a bounded
  model check (smtbmc, 30 cycles) of the schedule, the adder's tag pipeline and the ingress, with the
  product port, the enable and the credit return left free. Survivor 29 forwards slot 6's word in place of slot 4's and fails:
  ``BENCH FAIL bubbles: channel 2 row 0xc001 sum 7ff8000000000000, expected c0b27a9000000000``.
- Flags across a register reset (run ``reg_reset``). Channel 0's INVALID flag is cleared and set again
  before the reset. After it, INVALID must still read the core's flags, and a clear of channel 1 must
  clear channel 1 alone (design review DR-8). This catches no mutant of the draw. On a copy of the
  register port whose clear masks keep earlier clears and lose their reset, it fails as intended:
  ``BENCH FAIL reg_reset: INVALID after the first clear that follows the register reset reads
  00000004, expected 00000005``.

Survivors left
--------------

======== ===================================== ===============================================================
Survivor Change                                Why no test catches it, and what shows it
======== ===================================== ===============================================================
99       ingress ``drained`` stuck at 1 in the The schedule's idle term is never true while a product waits at
         gate's clear (channel 2)              the ingress head, and an ingress without a head entry is
                                               drained. ``tests/formal/idle_head.sby`` (abc pdr) and
                                               ``tests/formal/ingress_head.sby`` (k-induction) both pass, so the
                                               gate clears at the same edges with or without the term. The two
                                               harnesses fail on a schedule whose idle term ignores the head
                                               and on an ingress whose tail entry can outlive its head.
9, 101   channel gate held open outside reset  Power only. Lockstep over the twelve runs: 0 port differences.
         (channels 0 and 1)                    In the workload the mutated channel's clock had 6,569 edges
                                               against 4,897 (channel 0) and 4,152 (channel 1).
90       SRAM A read whenever it is the fill   Power only. Lockstep: 0 port differences. Channel 2 read SRAM A
         buffer (channel 2)                    in 3,956 cycles of the workload against 3,116.
27       bit 16 of the write data taken from   Slot 4 is the oldest write of its buffer only when slots 0 to 3
         queue slot 4 (channel 0)              hold writes for the other buffer. Writes to the drain buffer
                                               wait only behind older drain-buffer writes, so the queue holds
                                               one buffer's writes at a time, except for a few cycles after a
                                               swap. The monitor saw no cycle with both buffers in the queue
                                               in any of the twelve runs, nor in 72 million cycles of random
                                               rows and gaps on channel 0 (360 streams), and every write left
                                               the queue from slot 0.
======== ===================================== ===============================================================

Signoff's own analysis of survivor 99 does not always finish. In one run with these changes it set
99 aside by rule, as a change of idle pins only, and drew mutant 110 in its place, which
``worst_drain`` catches (control 18 of 20). In the last run, whose figures are in the table below,
the analysis did not finish and 99 survived. The proof above holds either way.

Survivor 27 rests on these runs and the argument beside it, and is not proved. PDR (abc pdr) on the
schedule, the adder's tag pipeline and the ingress, with the property that slot 4 never holds the
oldest write taken by a port, was stopped undecided after about 20 minutes. A bounded check reached
37 cycles without a counterexample, which is too short to fill a buffer, so it decides nothing.
Run 019 later proved it by k-induction with helper invariants (``tests/formal/queue_oldest.sby``).

Planted faults
--------------

Six ``[[fault]]`` entries in ``signoff/rdu.toml`` plant the hazards of the design review, each as a
patch in ``tests/faults/``.

====================== ======= ================================================================
Fault                  Finding Result
====================== ======= ================================================================
``queue_forwarding``   DR-6    ``caught by bench:run/test=workload: BENCH FAIL workload: channel 1
                               row 0x101a sum c0c16546d34b707f, expected c0c16546e5e4aab4``
``gate_clear_ingress`` R2-2    ``no item of bench went from pass to fail`` (listed in
                               ``signoff/pending``, proof as for survivor 99)
``gate_clear_head``    R2-2    ``caught by bench:run/test=gate_idle: BENCH FAIL gate_idle: no
                               transfer for 3001 cycles with 3 sums outstanding``
``row_index_pointer``  R2-1    ``caught by bench:run/test=workload: BENCH FAIL workload: sum of
                               channel 1 row 0x1023 left after 11 of its 21 products``
``flush_in_flight``    DR-4    ``caught by bench:run/test=bubbles: BENCH FAIL bubbles: channel 1
                               row 0x1000 sum 40a265446c4a3e87, expected 4090c8f429d4f3c6``
``single_ingress``     R2-3    ``caught by bench:run/test=backpressure: BENCH FAIL backpressure:
                               unexpected sum channel 0 row 0xee62 value c07b7ae747a09b8d``
====================== ======= ================================================================

The gate clear without its ingress term is the one hazard that the bench cannot see, because the
schedule's idle term guards the same case. We added ``gate_clear_head``, which removes both guards,
to show that the bench does catch a gate that closes on a waiting product.

Before and after
----------------

=================== ================= ================= ====================
Figure              Before            After             Bar
=================== ================= ================= ====================
mutants, all        26 of 30 (86.7%)  28 of 30 (93.3%)  85%
mutants, control    16 of 20 (80%)    17 of 20 (85%)    70%
faults caught       none configured   5 of 6            every one
line coverage       99.744%           99.744%           90%
branch coverage     99.645%           99.645%           90%
twelve bench runs   0.5 s             0.6 s             40 s
=================== ================= ================= ====================

What is open
------------

- The fault ``gate_clear_ingress`` fails the faults check and stands in ``signoff/pending``.
- Survivor 27 is shown by runs and an argument, not by a proof.
- Survivors 9, 90 and 101 change power only. The idle-power script was not run on them.
- The queue's compaction with two writes taken in one cycle (``rtl/rdu_write_queue.sv`` line 119,
  else branch) is still never reached, since the queue never holds both buffers' writes.
