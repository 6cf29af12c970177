Moorhen-RDU plan
================

Moorhen-RDU is a hard macro that sums rows of binary64 products. Each of its ``CHANNELS`` channels (3 in
this build) takes one product per cycle from a multiplier lane and reduces every row, of any length, to
one sum, with a single eight-stage adder and two 64x64 SRAM buffers. A round-robin merge sends the sums
out through one result port. The block is built flat on ASAP7 at 900 MHz (1.111 ns). What is seen at the
ports and registers is specified in ``doc/interface.rst``.

The method is the single-adder, two-buffer interleave of Zhuo and Prasanna, "High-Performance and
Area-Efficient Reduction Circuits on FPGAs", Section 3 (the general case, Figure 3 and Theorems 4 to 6).
We keep its buffer size of alpha squared entries and its column-by-column drain, with alpha = 8. Our
SRAMs have one read and one write port where the paper assumes a dual-ported RAM with write-through, so
the schedule below adds line registers, a write-back queue with forwarding, and a carry register per
buffer.

The reference model ``model/rdu_model.py`` is the executable form of this schedule. It is cycle
accurate at the ports, and where this text and the model differ, the model is right and the text is
corrected.

Terms
-----

- A row is the run of products that ends with ``prod_last``.
- A buffer has 64 entries, 8 lines of 8 columns. Entry e is line e/8, column e%8.
- The fill buffer (F) takes new products and the drain buffer (D) is being reduced. They swap roles.
- k is a product's position in its row, counted from the row's first product in the current F.
  A product is leading when k < 8, and non-leading otherwise.
- A fragment is the part of one row that lies in one line of one buffer. The fragment that begins a line
  with a product that is not its row's first is that line's head fragment.
- A row whose leading products cross a line boundary is line split. A row whose leading products fill
  the last entries of F and go on into the other buffer is pair split.

Units
-----

========================= ==========================================================================
Unit                      Contents
========================= ==========================================================================
``rdu_top``               channels, merge, register port, synchronizers, reset synchronizers
``rdu_channel``           one channel: ingress, clock gate, schedule, adder, two buffers, skid,
                          gate-enable register and sticky flags
``rdu_ingress``           two-entry ingress FIFO and the registered ``prod_ready``, on the free clock
``rdu_sched``             roles and swap, fill pointer, row position k, tables, line registers,
                          carry registers, write-back queue, forwarding, drain sweep, credits and
                          every operand and destination select
``rdu_write_queue``       the write-back queue and its forwarding search, inside ``rdu_sched``
``rdu_fadd``              binary64 adder, exactly 8 cycles from operand select to result register
``rdu_buffer``            wrapper of one ``fakeregfile_64x64``
``rdu_skid``              result skid, 12 entries
``rdu_merge``             round-robin merge and output register
``rdu_regs``              register port on ``reg_clk``
``rdu_sync``              two-flop synchronizer
``rdu_reset_sync``        reset synchronizer with scan bypass
``rdu_clock_gate``        wrapper of the ASAP7 ICG cell
========================= ==========================================================================

The row position k is kept in ``rdu_sched`` rather than in the ingress, because a pair split restarts it.

Channel pipeline
----------------

A product taken at the port edge sits at the ingress head in the next cycle. The schedule works on it in
that cycle, which we call its issue cycle I. An addition decided in cycle I enters adder stage 1 in
cycle X = I + 1 and its sum is in the result register in cycle X + 8. Stage 1 is the operand select, the
exponent compare and the operand swap. The result register feeds the operand select of stage 1 directly
(the bypass), so a dependent addition can start exactly 8 cycles after its predecessor. This loop, from
the result register through the bypass select into the exponent compare and swap, sets the clock.

Each cycle X carries at most one addition. A cycle in which no non-leading product is added is a free
slot, and the drain uses it.

Every SRAM read is issued in the cycle before its data is used, with the address presented in cycle I
and the data in cycle X. Each SRAM serves at most one read and one write per cycle.

============= ============================================================= ==========
Resource      Users, in priority order                                       Per cycle
============= ============================================================= ==========
adder         non-leading product, else one drain operation                  1
F read        partner of a non-leading product                               1
F write       leading product in columns 1 to 7, else the queue              1
D read        drain step or fixup head                                       1
D write       the queue                                                      1
============= ============================================================= ==========

Fill
----

When the head product is the first of a row, its row index is kept and k = 0.

- A leading product is stored in F at the fill pointer, which then advances. In column 0 it goes to the
  line register of that line, in columns 1 to 7 to the SRAM. The entry's row-start flag is set for a
  row's first product only, and entry 0 of a continued buffer continues its row although k restarts
  there. The row index is written to the entry's table slot. A leading product uses no adder slot.
- A non-leading product is added to slot k%8 of its row, the entry base+k%8, where base is the row's
  first entry in F. The partner is read from that entry (line register for column 0, else the SRAM
  with forwarding, below) and the sum goes back to the same place.
- When the head is leading and F is full, the buffers swap if the drain of D has decided every
  operation, and the product becomes entry 0 of the new F. Otherwise the head waits and the ingress
  fills (the only stall).
- If the head continues a row at the swap (k < 8), the row is pair split. Its part in the old F becomes
  the last fragment of that buffer, the buffer is marked split, the new F is marked continued, its
  entry 0 gets the row's index, and k restarts at 0. A row therefore has at most 8 entries in a buffer,
  lies in at most two lines of it, and spans at most two buffers.
- With no product at the ingress head, no row open, F not empty, the drain of D decided, and the last
  non-leading addition decided at least 8 cycles earlier, the buffers swap as a flush. The last condition
  keeps the drain's first steps from reading a slot whose sum is still in the adder.

Non-leading sums of rows in the old F can still be in the adder after a full swap. They belong to the
last rows of the old F, whose slots then lie in lines 6 and 7, and the drain reaches those lines no
earlier than 7 slots after the swap. The model asserts that no drain step reads a location with a sum
still in flight.

Drain
-----

The drain of D has a column phase and a boundary phase. With n entries in D, the column phase runs over
columns 1 to L, with L = 7 for n > 8 and L = n - 1 otherwise, and takes one slot per step in the order
(line 0, column 1), (line 1, column 1), ... (line 7, column 1), (line 0, column 2), and so on. A step on
an empty entry still takes its slot, so two steps of one line are always at least 8 cycles apart and a
step's line register is always up to date (through the bypass at exactly 8).

A step reads entry (j, l) of D and acts as follows. "Continues" means that the next entry is filled and
does not start a row; for entry 63 it means that D is split.

======================================== ============================================================
Entry (j, l)                             Step
======================================== ============================================================
empty                                    idle
starts a row, row does not continue      add entry + (-0.0), emit (a one-product row)
starts a row, row continues              load the entry into line register j (entry 63: into the
                                         carry register of the other buffer); no adder
continues a row, row continues           add line register j + entry into line register j
                                         (entry 63: into the other buffer's carry register)
continues a row, row ends, fragment      add line register j + entry, emit with the index of the
started in this line                     fragment's first entry
continues a row, row ends, head          add line register j + entry into entry (j, 0) of D if a
fragment                                 later entry of line j is filled, else into line register j
======================================== ============================================================

Column 0 of a line needs work of its own when the line begins with a one-product row (emit it) or with
a head fragment of one entry followed by more entries in the line (save it to entry (j, 0) so that the
next load does not overwrite it). This line action rides on the first step of the line that leaves the
adder free (an idle step or a load) as the addition line register j + (-0.0). If every step of the line
uses the adder, the line register is never overwritten, so a one-product row waits for the boundary
slot and a head stays in its line register.

The boundary phase then visits lines 0 to 7 and takes a slot only for a line that needs one:

- A line j >= 1 that begins with a head fragment gets its fixup: the tail of line j-1 (line register
  j-1) plus the head (entry (j, 0) if it was saved there, else line register j), emitted with the index
  of the tail fragment's first entry.
- Line 0 of a continued buffer gets the carry fixup: the carry register of D plus the head, emitted with
  the index in entry 0. It waits until the carry is valid.
- A line whose column-0 one-product row was not emitted in the column phase emits it now.

A fixup waits until both partial sums are at least 8 cycles old. Every drain operation that emits a sum
takes a skid credit when it is decided and waits while there is none. The drain has decided every
operation when the last needed boundary slot is decided.

Slot budget
~~~~~~~~~~~

A drain needs at most 56 column steps plus 8 boundary slots. F cannot fill without 64 leading products,
each of which leaves the adder free for one cycle, counting the product that starts F after a swap.
Without credit waits the drain therefore decides its last operation no later than the cycle in which the
next swap is wanted (the paper's Theorem 4, with no slot to spare). A fixup on line j waits for the
last step of line j-1 (slot 48+j-1) and of line j (slot at most 48+j), so it is ready by slot 56+j, and
the boundary slots in order end by slot 63. The model checks this budget on every cycle, and its search
over row lengths finds no stall for one channel alone.

Forwarding and the write-back queue
-----------------------------------

Sums for SRAM entries (non-leading sums in columns 1 to 7, and saved heads) enter an 8-entry write-back
queue from the result register. Each SRAM's write port takes the oldest queued write for it in any cycle
in which no leading product writes it. A read is compared, when it is issued, against the queue and
against the result register, and the hit is carried into the operand stage as a forwarded word. A sum
that reaches the result register in the operand cycle itself is taken through the bypass. The SRAM
model returns the old word for a read and a write of one address in one cycle, and the design never
relies on it. The model asserts that the queue never holds more than 8 writes, and never two for one
entry (its largest occupancy over the committed cases is 7).

Line register writes from a leading product take priority over a sum arriving for the same line register
in the same cycle, which can only be a partial sum whose last reader has already taken it through the
bypass.

Credits and skid depth
~~~~~~~~~~~~~~~~~~~~~~

A credit is taken in cycle I, one cycle before stage 1. The sum is in the result register 9 cycles later,
is written into the skid at the next edge, can be popped by the merge in the following cycle, and the
pop returns the credit through a register that the credit counter adds one cycle later. A credit taken
in cycle I is therefore usable again in cycle I + 12, and a lone channel emitting one sum per cycle needs
12 credits. The skid has exactly 12 entries. The model confirms it: a lone channel fed one-product rows
stalls 382 and 174 cycles in 2,000 products with 10 and 11 entries, and never with 12.

Latency
~~~~~~~

The last sum of a burst leaves within 133 cycles of its last product when the result port is ready and
the other channels are quiet. Let F hold q entries when the burst ends. F received q leading products
since the last swap, each a free slot for D's drain, so D has at most 64 - q slots of work left, and
every cycle after the burst is free. F is then flushed and drained in 8 min(q-1, 7) column slots plus
at most ceil(q/8) boundary slots, and the last sum needs 8 cycles in the adder, the skid write, the
merge and the output register. The sum is largest for q = 9: 1 + 55 + 1 + 56 + 2 + 8 + 3 = 126 cycles,
within the paper's bound of 2 x 8 x 8 = 128 (Theorem 6) plus the 5 cycles of ingress, skid, merge and
output register. The model's search (``model/make_cases.py``) finds 125 cycles.

Rows and flags
--------------

The row index is taken from a row's first product and carried with every emitting operation in the
adder's tag, read from the drain buffer's table when the operation is decided. A pair-split row's index
is written into entry 0 of the new F at the split, so neither refill of the old buffer nor a late fixup
can change it. Invalid (a NaN result) and overflow (an infinite result from finite operands) of every
addition set the channel's sticky flags, which run on the free clock.

Clocks and gating
-----------------

``clk`` enters in the middle of the south edge. Each channel hangs from one channel clock gate at its
clock entry, and everything in the channel is below it (schedule, tables, line registers, queue, adder,
skid and both SRAMs' ``rclk`` and ``wclk``), except the ingress FIFO, the gate-enable register and the
sticky flags, which run on the free clock. The merge, the synchronizers and the reset synchronizers are
on the free clock too. Leaf gates inferred in synthesis sit below the channel gate for registers with
enables.

The gate enable is a register on the free clock. It is set by a product transfer at the port, on the
same edge that loads the ingress, so the next edge passes the gate. It is cleared when the channel is
idle: ingress empty, no row open, F empty, the drain decided, no operation in the adder or decided for
it, no load pending, the queue and the skid empty, every credit back with none in return, and no carry
held. The register resets to 0 and drives the BUSY synchronizer directly. The gate itself is enabled by
the register or the synchronized core reset, so it stays open through the core reset and the
synchronous reset reaches every flop below it, whatever the register's value at power-up. The SRAM clock pins are taken off the macro tree and hung on
the channel's register tree so that the SRAMs and the flops that talk to them share the gate's delay.
Each SRAM's two clock pins get a buffer of their own beside the SRAM, driven from the level above the
nearest register leaf, so that no register leaf carries the wire to an SRAM edge (run 011).
The tree is built from BUFx4, BUFx6f, BUFx8 and BUFx12f. BUFx24, the builder's own choice, is left
out, since its buffers sit among the flops that they drive and took up to 30% of a 10 um bin there.
Its wires are modelled with the layer mix that the router gave the clock nets of run 011 (15% M2, 34%
M3, 30% M4, 19% M5, 2% M6), about 29 ohm/um, rather than with M5 alone at 19 ohm/um, which hid a third
of the leaves' resistance.

The tree builder gives a double-spacing rule to the upper levels of every tree it builds, and with a
tree below each clock gate that came to 1,042 nets, 557 of them spanning less than 5 um. The rule
costs the detailed router most where those trees sit among the flop arrays: a 35 x 35 um window
beside SRAM A took 22 min 34 s of CPU in the router's first iteration with the rules and 5 min 45 s
without them (run 022). The flow therefore keeps the rule only on clock nets whose pins span 50 um
or more (``CLOCK_RULE_SPAN``), the trunks across the block, where coupling along the wire matters.
The short nets below the clock gates keep default spacing.

Where several gated trees cover the same registers, as the skid's entry gates do, the tree builder
puts their leaf buffers on shared branch points, and legalization lines them up in a column beside the
registers. In release 1.1 the worst clock pin (59.5 ps at TT) hung on such a leaf: a BUFx12f 24 um from
the centre of its ten registers, whose wire routed 74 um, 83% of it on M2 and M3, with 3.1 kohm and half
of its 11 fF coupled to the neighbouring leaves. That leaf never carried the rule. The placement
estimate read the pin at 36 ps at SS, far under the repair limit below, and a BUFx24 in place of the
BUFx12f would have taken only 2 ps off. After the tree is built, every buffer that drives only
registers spanning less than ``CLOCK_RULE_SPAN`` and stands outside their box, more than 10 um
(``CLOCK_LEAF_REACH``) from their centre, is moved to that centre before legalization.
The upper nets of the skid's and the write queue's gated trees then reach out to those buffers, and
15 of them span 50 um or more and keep the rule, 28 nets in all against 13 without the move.

The tree builder has no slew target, so the flow mends the tree after it is built. Every clock pin
(registers, clock gates, SRAMs) must see at most 60 ps at TT after extraction. The slow corner gives
about 1.33 times the typical slew (the ratio of the tree's insertion at SS and TT in run 011), so the
flow holds 65 ps at the slow corner on placement estimates, which leaves some 15 ps for the routed
wire. A pin over that limit more than 40 um from its driver gets a BUFx12f repeater halfway along the
wire, shared by the pins within 15 um of each other, since there the wire sets the slew. A nearer pin
gets a larger driver. The level-1 buffers of ``clk`` drove the three channel gates and the ingress
clock gates from 100 to 150 um away, at 92 to 115 ps on placement estimates even as BUFx24.

``reg_clk`` clocks only the register port and its reset synchronizer, with its own small tree near the
register port.

Resets
------

Each reset pin is synchronized on assertion and on release by two flops in its own domain. Every other
flop uses the synchronized reset synchronously, because the ASAP7 scan flops have no asynchronous
reset. The handshake outputs (``prod_ready``, ``res_valid``, ``reg_ack``) are gated by the synchronized
reset, so they change only after a clock edge and the port budgets cover them. In ``scan_mode`` the
synchronizers are bypassed.

Register port
-------------

``rdu_regs`` runs on ``reg_clk``. Enables cross into ``clk`` through two-flop synchronizers. Busy and the
sticky flags cross back the same way. A flag clear crosses as a level request with an acknowledge: the
masks are held while the request is high, and the core applies them once, in the first cycle it sees the
request, so a clear never depends on the history of earlier clears after a one-sided reset.

Test
----

Full scan with muxed scan flops (ASAP7 SDFH, whose only output is QN, so every chain inverts). Chains stay
within one clock domain: 16 chains on ``clk`` and one on ``reg_clk``, so no lockup latches are needed.
The synchronizer flops and reset synchronizers are left out of the chains, and no chain ends on a
synchronizer's first stage. ``scan_en`` selects shift and drives every clock gate's test enable.
``scan_mode`` bypasses the reset synchronizers. In shift mode both clocks run at 100 MHz, and both
reset pins are held high. Each scan port has a buffer of its own at the port.

Timing budgets
--------------

=============== ======================== ================== =========== ======
Interface       Ports                    Budget             Clock       Modes
=============== ======================== ================== =========== ======
product         inputs, ``prod_ready``   445 ps             ``clk``     func
result          outputs, ``res_ready``   555 ps             ``clk``     func
register        ``reg_*``                5 ns               ``reg_clk`` func
other           resets, scan             555 ps             ``clk``     func
every port                               5 ns               both        shift
=============== ======================== ================== =========== ======

Budgets count from the mean clock arrival at the block's registers. ``clk`` has a 1.111 ns period in
func and 10 ns in shift, ``reg_clk`` 10 ns in both. Uncertainty is 35 ps for setup and 8 ps for hold.
Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF, with 5% derates on cells and nets and 10% on
the SRAMs, whose Liberty is typical only. Figures that rest on that view are estimates.

Timing closure
--------------

- Setup is repaired with 20 ps to spare at the clock tree and after global routing. In run 011 the
  worst path read 18.6 ps worse in sign-off's timing on extracted parasitics than in the flow's
  global-route estimate. Hold repair keeps the same setup margin, so that it never buys hold from a
  setup-critical branch.
- Hold is repaired with 10 ps to spare.
- The ECO stage (``make eco``, ``flow/eco.tcl``) runs on the routed database before the finish stage,
  with sign-off's own extraction and the sign-off derates. With the slow and fast corners loaded
  together, cells on paths within 5 ps of a setup or hold miss change threshold (faster for setup,
  slower for hold). A swap keeps the footprint and the pins, so the route and the parasitics stay
  valid. Where no data cell of a hold path can be slowed, the buffer that drives the capture
  register's clock pin moves to a faster threshold (useful skew, for hold only), and stays only if the
  endpoint gains and every register on that leaf keeps 5 ps of output hold and 5 ps of input setup.
  The result is then read at each corner alone (``flow/eco_check.tcl``), as sign-off reads it: with
  both corners loaded, the port budgets count from a register near the mean arrival at both corners,
  and in run 018 that read a scan input's hold at +0.30 ps where sign-off read -0.03 ps (run 020).
  Endpoints that the fast corner alone still reads below 0 ps get hold cells, placed and routed in a
  second pass. The round's detailed route keeps every net that still has its wires and routes only
  the edited ones, but its first iteration passes over every tile of the die (run 022). The pass is
  held to sign-off's limit rather than the 5 ps margin because its round for two hold cells did not
  converge in run 026.
- Data slew is held under the 320 ps limit in three places. The flow's ``repair_design`` works to the
  limit less 20% (``SLEW_MARGIN``), since in run 015 the placement estimate read the worst routed nets
  16 to 20% under their extracted slew. The flow's constraints (``constraints/flow.sdc``, not the
  sign-off modes) limit fanout to 32, since a BUFx24 net of 121 loads over 12 by 23 um read under 256 ps
  in the estimate and 388 ps at FF once routed. The ECO stage then reads slew on sign-off's extraction:
  the driver of each net with a pin over the limit less 10% moves to a faster threshold where hold
  allows, which keeps the route (on run 015's layout this cleared the four flop-driven nets, run 017).
  Only if a pin is still over the limit does each such net get buffers, one per group of at most 24
  loads placed among them when the net has more than 24 loads, else one beside its driver. The new
  cells are legalized with every other cell locked, the wires of the nets whose pins changed are
  destroyed, and the incremental global and detailed route reconnect them, in the same round as any
  hold cells. The margins in the flow are meant to leave it nothing to do, and in runs 018 and 022
  they did: no pin over 320 ps and no net over 288 ps on the extraction.
- The adder loop (the result register through the bypass select into the first stage's exponent
  compare and swap) is reported in every channel by ``scripts/physical_report.py``, with its skew.

Run 020's layout (commit 4f9bd00, sign-off's extraction; ``scripts/physical_report.py``) gives the
loop:

============ ============ ======================== ============ ============ ======================== ============
Channel      Setup at SS  Launch, capture at SS    Skew         Hold at FF   Launch, capture at FF    Skew
============ ============ ======================== ============ ============ ======================== ============
0            +302.6 ps    457.9 ps, 443.6 ps       -14.3 ps     +10.7 ps     273.2 ps, 273.7 ps       +0.5 ps
1            +284.6 ps    455.0 ps, 454.6 ps       -0.4 ps      +14.5 ps     272.4 ps, 268.1 ps       -4.3 ps
2            +262.9 ps    422.8 ps, 434.5 ps       +11.7 ps     +15.4 ps     256.9 ps, 258.2 ps       +1.3 ps
============ ============ ======================== ============ ============ ======================== ============

Skew is the capture register's clock arrival less the launch register's, on each channel's worst path
of the loop (the arrivals are from the script's log). The loop's result and first-stage registers lie
under the same channel gate, and the loop leaves at least 262 ps at SS, so it sets no target on the tree: it would still meet with some 250 ps of
skew against it, and with 5% of derate on each side it would take an insertion of several nanoseconds
to use up that slack. The binding paths are elsewhere, and they set the tree's targets (figures of
run 020 unless named):

- **Free-running to gated.** The worst setup path (+13.0 ps at SS, sign-off's ``timing`` check) runs
  from channel 1's ingress ``head_valid`` on the free-running tree (clock at 475.3 ps) to the
  schedule's ``issue_row[5]`` under the channel gate (405.2 ps), 960 ps of logic with 70.1 ps of skew
  against it. The gated channel trees must therefore not arrive more than about 80 ps earlier at SS
  than the free-running tree at the ingress, and the two share no buffer below the level-1 nets of
  ``clk``, so no reconvergence pessimism is recovered on these paths.
- **Intra-channel skew.** 61.3 to 81.0 ps at SS (34.2 to 46.6 ps at FF) over 6,203 registers a
  channel, with 394 to 483 ps of insertion; the SRAM clock pins 3.7 to 18.1 ps apart, 34.5 to 56.9 ps
  after their channel's mean. Hold at FF inside the block (+5.2 ps, channel 0's write-back queue to
  SRAM A's write data, where the SRAM offset is largest) is the figure this skew costs most; at most
  100 ps at SS and 60 ps at FF is the target.
- **Port registers.** Every register at a port must lie within signoff's allowance of the mean clock
  arrival of the port registers (the ``clocks`` check: 42.4 ps at SS against an allowance of 55.6 ps,
  5% of the period, in run 020). The worst hold of the block (+2.4 ps at FF) is a scan input's, counted from that mean.
- **Insertion.** At most about 500 ps at SS from the ``clk`` pin to any register or SRAM clock pin
  (run 020: 497.2 ps at the latest SRAM pin, 483.1 ps at the latest register). The free-running and
  gated trees share only the level-1 nets, so 5% of derate on each side of some 450 ps of unshared
  tree already costs about 45 ps on the free-running to gated paths above.

Floorplan
---------

The block is flat, one level, and synthesis keeps the hierarchy so that placement can be guided per
channel. The outline is portrait, with the height 1.4 times the width. Products enter on the west long
edge and results leave on the east long edge. The register port, clocks, resets and scan are on the
south edge.

- A south band holds the register port, the synchronizers and the reset synchronizers.
- Above it the channels are horizontal bands, channel 0 southmost, each band's product pins on the west
  edge within the band.
- In each band the data flows west to east: ingress near the product pins, SRAM A at the west edge with
  its pins facing east (orientation MY), schedule, line registers and adder in the middle, SRAM B further
  east with its pins facing west (R0). The adder sits between the two macros' pin edges. The skid lies
  east of SRAM B, and the merge runs along the east edge next to the result pins.
- Each macro (8.36 um by 28.0 um, all signal pins on one M4 edge) has a halo, wider on its pin edge for
  the hold buffers of its inputs.
- The placement scripts find macros, pins and regions by query and place them from these rules.

The outline comes from synthesis at 54% starting utilization (cells and macros over the core area).
The scan netlist of the frozen RTL has 105,049 instances with 16,756.7 um2 of cells and SRAMs, which
needs 16,756.7 / 0.54 = 31,031 um2 of core. At a height of 1.4 times the width this is 148.9 um by
208.4 um, which the row and site grid rounds to 148.82 um by 208.17 um (30,980.7 um2, 54.1%). A 2 um
margin on every side, on the same grid, gives a die of 152.879 um by 212.431 um, or 32,476 um2
(``IFP-0100`` to ``IFP-0104`` in the floorplan log). Since RTL freeze this die area is a goal of the
sign-off configuration. Up to release 1.1 the die followed from the netlist by the same rule:
the synthesis of 628dcc7 gives 102,777 instances with 16,601.5 um2 at the floorplan, and so a die of
152.187 um by 211.462 um (32,182 um2, run 015's floorplan log), within the goal. From release 1.2 on,
that outline and core are fixed in the flow (``DIE_AREA``, ``CORE_AREA``), and every signal pin is placed
where 1.1's final database has it (``flow/pins.tcl``, written by ``make freeze-pins``), since the level
above places the block by them. The version ties of 1.2 changed the netlist's area a little, and the
rule then gave an outline 0.03 um wider, on which the pin placer moved 125 pins (run 023).

ECO readiness
-------------

The block is placed 32 times on the chip, so a late fix must be possible in the metal layers alone.

- Spare cells stand in 88 clusters on a grid of about 18.5 um by 18.8 um over the core, so that no cell
  lies more than 15 um from one. A cluster holds two inverters, a buffer, NAND2, NOR2, AO21, OA21,
  XOR2, an HB4 and an HB1 hold cell, an SDFH flop and a tie of each value (1,144 cells, about 1% of the
  placed cells). Every input is on the cluster's tie low and every output is open. They are placed and
  fixed once the taps stand (``flow/spares.tcl``), ahead of the power grid and global placement, and
  all but the flops are dont_touch, so that no repair sizes, buffers, moves or removes them.
- Spare flops are clocked sinks of the tree from its build, on a free-running branch of ``clk`` of
  their own (``clkbuf_spare``), and one beside the register port on ``reg_clk``. Hung on the
  free-running register tree instead, they spread that tree over the die and delayed every other
  branch (run 023). They are kept off the scan chains by name.
- Each bit of the ID register's version field is driven by a tie cell of its own (``rtl/rdu_tie.sv``),
  kept through synthesis and marked dont_touch ahead of the floorplan's tie fanout repair. It is placed
  above its ``reg_rdata`` pin, next to the read logic, with a spare tie of the other value beside it.
- ``scripts/check_spares.py`` holds the clusters, the distance to them and the version ties' reach to
  these rules, in CI on the placed design and among the own checks on the final one.
- A metal-only change is a script on the final database (``flow/metal_eco.tcl``, ``make metal-eco``),
  with its RTL and bench change as a patch in ``eco/`` applied to a copy, and its own sign-off
  configuration ``signoff/rdu_eco.toml`` that keeps the base layers, pins and outline frozen. It adds,
  swaps and moves no cell, leaves the fill in place, and destroys and reroutes the wires of every net
  whose connections change. Run 025 signed off one such change on release 1.2 (version 0x02 and a
  spare hold cell). Its routed round still passes over the whole die: it changed the wires of 99 other
  nets and peaked at 42.6 GiB, so a round must run alone on a 48 GB machine.

Size
----

The first synthesis gave about 35,000 cells a channel, of which about 6,400 are flip-flops: the
tables (2 x 64 x 17 bits), the line registers (2 x 8 x 64), the write-back queue (8 x 72), the skid
(12 x 80), the adder's stages and the operand registers. Most of the logic is the two 16-to-1 selects of
64-bit line registers, the line registers' next-state selects, the table writes and reads, and the queue
search. The whole block came to 105,040 cells with three channels and 139,130 with four, against the
first estimate of about 50,000. ``CHANNELS`` is therefore 3, the value in the accepted range of 3 to 5
that comes nearest to the estimate, and the planned size is corrected to about 105,000 cells, with six
SRAMs. The counts at each value are recorded in ``runs/``.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power. The grid has M1 and M2 followpins, M5 and M6 straps, M7
straps where they link M6 to M8, and M8 and M9 meshes. The block's supply pins are its M9 straps, where
the chip grid joins it. Each SRAM has a macro grid of M5 straps over its M4 supply stripes. Static IR
drop must stay within 3% of the supply on each rail at the workload's power, with 1.5 mW for each SRAM.

Verification
------------

The reference model runs the schedule above cycle by cycle and checks on every cycle the resource table,
that no step reads a location with an addition into it in flight, the queue occupancy, the skid and
credit counts, and that a gated channel holds no work. ``model/make_cases.py`` writes the testbench's
vector files into ``tests/cases/`` and searches row-length sequences of one channel for the longest
drain. The top-level testbench (``tb/rdu_tb.sv``) drives those vectors and its own directed runs, checks
every sum bit-exactly, and prints the throughput and drain figures. The design review findings and the
test or run that covers each are in ``doc/design_review.rst``.
