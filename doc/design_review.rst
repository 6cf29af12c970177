Design review
=============

The plan was reviewed twice before the RTL by readers who had no part in it and had only the
requirements and the plan. Each finding below has a concrete failing case. The table keeps the case, its
severity, the fix in the plan and the test or run that covers it. Findings DR-1 to DR-8 come from the
first review and R2-1 to R2-4 from the second. OF-1 to OF-4 were found while writing the reference
model. ER-R1 to ER-R5 come from the review of the plan's ECO-readiness section (release 1.2).

Severity: high means a wrong sum, a lost product or a missed requirement in normal use; medium means a
missed requirement in a corner case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One channel alone takes 64 one-product rows. With four skid entries and a credit round trip of
       about ten cycles, the drain emits four sums per ten cycles, the drain takes about 154 cycles, the
       last sum is 165 cycles late, and rows of 2 and 4 lower acceptance to 800 and 940 per kcycle.
     - high
     - A skid as deep as the credit round trip. The plan derives the round trip as 12 cycles, so the
       skid has 12 entries.
     - Model test ``test_skid_of_twelve_is_the_least_without_stalls``; bench run ``review`` (130
       one-product rows, then rows of 3) and ``workload`` (``accepted_per_kcycle``).
   * - DR-2
     - A quiet channel with its clock gated receives a row of 3. The enable was set from the ingress
       register, so the edge that stores product 0 is blocked and the row is summed from two products.
       A flag clear to a quiet channel met a stopped clock.
     - high
     - The gate enable is set by the port transfer on the edge that loads the ingress, the gate is held
       open in reset by the reset term of its enable, and the sticky flags run on the free clock.
     - Bench runs ``gate_idle`` (bursts after gaps long enough for every gate to close) and
       ``registers`` (flag clear to a quiet channel); the model asserts that a gated channel holds no
       work.
   * - DR-3
     - Row R0 splits from B into A and the line-0 fixup of A waits behind a row of 17. A's last row Q
       splits into B and overwrites the one carry register before R0's fixup reads it.
     - high
     - One carry register per buffer, written by the other buffer's drain and read by the buffer's own
       line-0 fixup.
     - Bench run ``review`` (channel 3: split rows around a row of 17); the model asserts that a carry is
       never written while held.
   * - DR-4
     - An idle channel receives one row of 9. Product 8 is added to slot 0, the row closes, and a flush
       one cycle later lets the drain read line register 0 while the sum is still in the adder.
     - high
     - A flush waits 8 cycles after the last non-leading decision, and no drain step may read a location
       with an addition into it in flight.
     - Model test ``test_hazard_check_fires_on_an_early_flush``; bench runs ``review`` and ``gate_idle``
       (lone rows of 9, 16 and 17 after idle).
   * - DR-5
     - A buffer holds a split row's last four products, seven rows of 9 across lines, a row of 3 and a
       one-product row at entry 63. The drain needs 56 steps, 8 fixups and one more slot.
     - high
     - One-product rows in columns 1 to 7 are emitted in their own step, column-0 ones ride on an
       adder-free step of their line or take its unused boundary slot, and a one-product carry is loaded
       without the adder. A drain then needs at most 64 slots.
     - Bench run ``review`` (channel 2 sequence); the model's per-cycle stall count and its search.
   * - DR-6
     - A row of 18 with the lane idle after product 17. The queue writes entry 1 on the edge where the
       partner read of product 17 is issued, so the read returns the old word and the row loses a term.
     - high
     - The read is compared at issue against the queue and the result register, and the hit is carried
       into the operand stage. The SRAM model states old data for a read and write of one address.
     - Bench runs ``review`` (rows of 18 with two-cycle gaps) and ``bubbles`` (rows of 17 to 25 with one-
       and two-cycle gaps, gaps after swaps, and a flush whose first drain step reads an entry with four
       older writes queued ahead of its own).
   * - DR-7
     - A first outline of 110 um by 155 um at 54% leaves 7,334 um2 for cells, less than the plan's own
       registers need.
     - high
     - The outline is derived from the first synthesis at 54% starting utilization.
     - Floorplan run record in ``runs/`` and the floorplan check in CI.
   * - DR-8
     - ``rst_n`` falls 200 ps after an edge with ``prod_valid`` high. The registered ``prod_ready``
       stays high, so a transfer completes into logic in reset. A register reset alone after one earlier
       toggle-style clear makes the next clear act on every flag.
     - high
     - Each reset is synchronized on assertion too and gates the handshake outputs (R2-4); the flag
       clear is a level request with an acknowledge.
     - Bench runs ``core_reset`` and ``reg_reset`` (reset asserted between edges in mid-traffic, an
       access in the first cycle after the reset ends, and a flag clear after a register reset that
       acts on its own flag only).
   * - R2-1
     - A row R splits from A into B and is drained from B while A refills. Its carry fixup is decided
       late, and a tag that held only a pointer into A's table would read the index of the row that
       refilled A, so R's sum leaves labelled with another row.
     - high
     - Every emitting operation carries the 16-bit row index in its tag, read when it is decided. A
       pair-split row's index is written into entry 0 of the new fill buffer, which is not refilled
       before that buffer's drain.
     - Bench run ``review`` (channel 3: row of 57, a split row, seven rows of 8 and a one-product row,
       then a long row); every bench run checks each sum's row index.
   * - R2-2
     - A gated channel receives a lone one-product row. One cycle later the product is only in the
       ingress, so a clear condition without the ingress closes the gate and the sum never leaves.
     - high
     - The gate clears only with the ingress empty too.
     - Bench run ``gate_idle`` (lone one-product row followed by 300 idle cycles, its sum within 133
       cycles); the model asserts that a gated channel has an empty ingress. The proofs in
       ``tests/formal/`` show that the schedule's idle term alone already keeps the gate open while a
       product waits.
   * - R2-3
     - With a one-entry ingress, ``prod_ready`` rises when credits return while F is full and the drain
       is unfinished, and a second product overwrites the waiting one.
     - high
     - A two-entry ingress FIFO, and ``prod_ready`` is a register of the channel enable and ingress
       space. A product that waits stays in the FIFO.
     - Bench run ``backpressure`` (long ``res_ready`` low windows, stalls in every channel, every sum
       checked); the model asserts that the ingress never overflows.
   * - R2-4
     - ``rst_n`` is asserted just before an edge. Handshake outputs gated by the raw asynchronous reset
       fall inside the neighbours' setup window, outside every port budget.
     - high
     - Resets are synchronized on assertion and release, and the synchronized reset gates the handshake
       outputs, which then change only after a clock edge.
     - Bench runs ``core_reset`` and ``reg_reset``; the port budgets cover the outputs in timing
       sign-off.
   * - OF-1
     - A line starts with a one-product row in column 0 and a longer row in column 1. The step that loads
       the longer row overwrites line register j before the boundary slot emits the one-product row.
     - high
     - The line action (emit, or save a one-entry head) rides on the first adder-free step of its line,
       which is at the latest the load that would overwrite it.
     - Bench runs ``short_rows`` and ``review``; the model's exact-sum tests.
   * - OF-2
     - The plan's round trip of 11 cycles leaves out that a credit is taken one cycle before stage 1.
     - medium
     - The round trip is 12 cycles and the skid has 12 entries, with no spare.
     - Model test ``test_skid_of_twelve_is_the_least_without_stalls``.
   * - OF-3
     - A drain's last operation is decided in the cycle before a swap and writes line register 0, which
       becomes the new fill buffer's column-0 register in the same edge as the swap's product.
     - medium
     - A leading product's line register write takes priority; the late sum has already been read
       through the bypass.
     - The model's exact-sum tests and search; bench runs ``short_rows`` and ``workload``.
   * - OF-4
     - The slot budget is exact (64 operations in 64 free slots), so a drain that starts one cycle after
       the swap stalls once a buffer.
     - medium
     - The drain decides its first step (line 0, column 1) in the swap cycle itself, with a constant
       read address.
     - The model's stall count over the search (none for one channel alone).
   * - ER-R1
     - A spare scan flop placed with its clock pin tied stops the scan step, which traces every scan
       flop's clock to a port, and the floorplan check then finds scan flops on no chain. The constrained
       check also reads it as an unclocked endpoint.
     - high
     - Spare flops are clocked sinks from their creation, with D, SI and SE tied, and are kept off the
       chains by name in the scan step, the floorplan check and the scan flush.
     - CI flow (``check-floorplan`` prints the spare flops kept off the chains and fails a spare whose
       D, SI or SE is not on its cluster's tie); the scan flush and the constrained check in runs 023
       and 024.
   * - ER-R2
     - The floorplan stage's tie fanout repair runs after the footprint script, gives every tie load a
       tie of its own and deletes the synthesised ties, so the tie of the other value beside a version
       bit disappears and setting that bit needs a new cell.
     - high
     - The version ties are marked dont_touch in the footprint script, ahead of the repair, and every
       spare tie is created after it, once the taps stand.
     - ``scripts/check_spares.py`` in CI on the placed DEF and among the own checks on the final DEF (a
       tie of each value within 10 um of every version bit's load); runs 023 and 024.
   * - ER-R3
     - With the worst clock pin at 59.5 ps against 60 ps, a spare flop hung on a sized leaf by metal
       (one more sink and 15 um of wire) can fail the clocks check, and most leaves in a channel come
       from leaf clock gates, so the spare would inherit an unrelated enable.
     - high
     - Spare flops are sinks of the tree from its build, on a free-running branch of ``clk``
       (``reg_clk`` beside the register port), and the clock slew margin is restored in the same
       release.
     - Runs 023 and 024 (clock slew in the physical report and the clocks check, 46.0 ps at TT in
       run 024; the spare branch in the tree log).
   * - ER-R4
     - The timing ECO stage swaps thresholds, inserts new cells, removes and replaces the fill, and
       destroys wires only on nets of new or resized cells. A rewired version bit keeps its old wire on
       the load pin, so the round ends in a short or an open, and the swaps fail the base layers.
     - high
     - The metal-only change is a script of its own that adds, swaps and moves no cell, keeps the
       fill, and destroys the wires of every net whose connections change, found by comparing
       connections.
     - Run 025 (``runs/025_metal_only_change.rst``: frozen base layers, routing and lvs on the changed
       layout, and the nets whose connections changed, found by ``flow/metal_eco.tcl``).
   * - ER-R5
     - At version 0x02 the ID word is 0x52440203, so ``reg_rdata[8]`` reads 0 at every address and
       ``reg_rdata[9]`` no longer does, and the structure check fails on an unlisted constant output.
     - medium
     - The change's configuration derives its allow list again for the new ID word. Once the version
       field comes from tie cells of its own, the structure check reads none of its bits as a constant,
       so the list derived for 0x52440203 equals release 1.2's and names no version bit.
     - Structure check of run 025 (``signoff/rdu_eco.toml``) and of runs 023 and 024.

Planted faults
--------------

Each hazard that a finding guards against is also planted back into a copy of the RTL as a
``[[fault]]`` of the sign-off configuration (patches in ``tests/faults/``), and the testbench must fail
on it. The table gives the finding that each fault answers and the run that catches it in
``signoff run signoff/rdu.toml --only faults``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 42 30

   * - Fault
     - Finding
     - Change
     - Caught by
   * - ``queue_forwarding``
     - DR-6
     - A read is no longer compared with the writes waiting in the write-back queue, so it can return
       the old word of an entry whose sum is queued.
     - ``workload`` (wrong sum of a long row on channel 1)
   * - ``gate_clear_ingress``
     - R2-2
     - The gate's clear condition loses its ingress-empty term.
     - Not caught, and no check can catch it: the schedule's idle term is never true while a product
       waits at the ingress head, and an ingress without a head entry is empty, so the term never
       decides the clear. Both are proved in ``tests/formal/`` (see the record of run 012). Since the
       change alters no behaviour it is not a ``[[fault]]`` entry of ``signoff/rdu.toml``; the hazard
       is planted as ``gate_clear_head``.
   * - ``gate_clear_head``
     - R2-2
     - The gate clears with a product in the ingress: the ingress-empty term is removed and the
       schedule's idle term no longer sees a leading product at the head.
     - ``gate_idle`` (the lone rows after an idle gap never leave)
   * - ``row_index_pointer``
     - R2-1
     - An emitting operation carries a pointer into the row table, and the index is read when the sum
       leaves the adder.
     - ``workload`` (a sum leaves with the index of another row)
   * - ``flush_in_flight``
     - DR-4
     - The flush no longer waits for the last non-leading addition into the fill buffer.
     - ``bubbles`` (wrong sum of the first row)
   * - ``single_ingress``
     - R2-3
     - The ingress keeps one entry, ``prod_ready`` follows the enable alone, and a product that arrives
       while the head waits overwrites it.
     - ``backpressure`` (a sum for a row that was never completed)
