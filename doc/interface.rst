Moorhen-RDU interface
=====================

Moorhen-RDU sums rows of binary64 products. It has ``CHANNELS`` product ports (3 in this build), one
result port shared by all channels, and a register port on its own clock. The internal schedule is in
the plan (``doc/plan.rst``).

All core ports are sampled on the rising edge of ``clk``. A transfer takes place on a rising edge at
which both ``valid`` and ``ready`` of a port are high.

Ports
-----

N is ``CHANNELS``. Channel c uses bits ``[64c+63:64c]`` of ``prod_value``, ``[16c+15:16c]`` of
``prod_row`` and bit c of the other product signals.

============== ===== ======== ========= ==================================================
Port           Dir   Width    Clock     Meaning
============== ===== ======== ========= ==================================================
clk            in    1                  core clock, 900 MHz
rst_n          in    1        async     core reset, active low
reg_clk        in    1                  register-port clock, 100 MHz, asynchronous to clk
reg_rst_n      in    1        async     register-port reset, active low
prod_valid     in    N        clk       a product is offered
prod_ready     out   N        clk       the channel takes a product at this edge
prod_value     in    64N      clk       the product, IEEE 754 binary64
prod_row       in    16N      clk       row index, read from a row's first product only
prod_last      in    N        clk       this product ends its row
res_valid      out   1        clk       a sum is offered
res_ready      in    1        clk       the sum is taken at this edge
res_value      out   64       clk       the row's sum, binary64
res_row        out   16       clk       the row index of the sum
res_channel    out   clog2(N) clk       the channel that summed the row
reg_req        in    1        reg_clk   register request
reg_ack        out   1        reg_clk   request done, high for one cycle
reg_write      in    1        reg_clk   1 for a write, 0 for a read
reg_addr       in    4        reg_clk   word address
reg_wdata      in    32       reg_clk   write data
reg_rdata      out   32       reg_clk   read data
scan_en        in    1                  scan shift enable; 0 in functional operation
scan_mode      in    1                  test mode, bypasses the reset synchronizers; 0 in operation
scan_in        in    17                 scan chain inputs (16 on clk, 1 on reg_clk)
scan_out       out   17                 scan chain outputs
============== ===== ======== ========= ==================================================

In functional operation ``scan_en`` and ``scan_mode`` must be held at 0 and ``scan_in`` is ignored.

Product port
------------

Each channel takes one product per cycle. A row is the run of products from a row's first product up to
and including the product with ``prod_last`` high. A row of one product has ``prod_last`` high on its
first product. Rows may have any length. The row index is taken from the first product of a row; the
``prod_row`` value of later products in the row is not read. Gaps (cycles without ``prod_valid``) are
allowed anywhere, also inside a row.

``prod_ready`` comes from a register. It is high when the channel is enabled, out of reset and has a free
ingress entry. A product offered while ``prod_ready`` is high is taken at that edge. ``prod_value``,
``prod_row`` and ``prod_last`` must hold while ``prod_valid`` is high and ``prod_ready`` is low.
``prod_valid`` may fall again before the product is taken, and nothing is then taken.

No-stall condition
~~~~~~~~~~~~~~~~~~

A channel lowers ``prod_ready`` only when a product that must be stored finds the fill buffer full while
the drain of the other buffer is unfinished. With every needed skid credit available, the drain of a
buffer always finishes within the 64 free adder slots that refilling the other buffer gives, so the drain
is unfinished at that point only if it waited for a skid credit. It waits for a credit only while its
channel's skid and the sums in flight toward it hold 12 entries, which happens only when the result port
drains that channel slower than it emits.

- One channel alone, ``res_ready`` high: the channel never stalls, for any row lengths and gaps. The skid
  of 12 entries equals the credit round trip, so a drain can emit one sum every cycle.
- Several channels, ``res_ready`` high: a channel stalls only while all channels together emit more than
  one sum per cycle, which the single result port cannot carry. With every channel offered a product
  every cycle and rows of equal length L, no channel stalls for L >= N, whatever the channels' relative
  start. With rows of at least 8 products on every channel, of any mix of lengths, no channel stalls.
- ``res_ready`` low holds the skids, and the channels stall once their drains wait for credits.

These statements are checked by the reference model's search (``model/``) and by the testbench's
sustained workload, which measures the lowest channel's accepted products per 1000 cycles.

Result port
-----------

``res_valid`` comes from the output register. Once it is high, ``res_value``, ``res_row`` and
``res_channel`` hold until the sum is taken. One sum can be taken every cycle.

The sum of a row is the binary64 sum of its products, added in the order of the plan's schedule, with
every addition rounded to nearest, ties to even. Subnormal operands and results are kept. Every NaN
result is the quiet NaN 0x7FF8000000000000. A row of one product returns its product unchanged, except
that a NaN product returns the canonical NaN. An exact zero sum is +0, unless every term is -0.

Sums of one channel leave in the order in which its buffers are drained, not in row order. The merge
serves the channels round robin: when several skids hold sums, the channel after the one served last
goes first. After a core reset, channel 0 goes first. Every sum carries its own row index and channel
number.

The last sum of a burst leaves within 133 cycles of the burst's last product, counted from the edge that
takes the last product to the edge that takes the last sum, with ``res_ready`` high and the other
channels quiet. The derivation is in the plan.

Register port
-------------

A request holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` until ``reg_ack`` is seen
high. The port serves a request on the first edge at which it sees ``reg_req`` high with ``reg_ack``
low, and raises ``reg_ack`` for exactly the next cycle. ``reg_rdata`` holds the word read in a read's
acknowledge cycle and is 0 in every other cycle. A request still high while ``reg_ack`` is high is not served again, so a master that
keeps ``reg_req`` high gets one access every second cycle.

======= ========== ======== ============= ==========================================================
Address Name       Access   Reset         Bits
======= ========== ======== ============= ==========================================================
0x0     ID         read     constant      [31:16] 0x5244, [15:8] version 0x01, [7:0] CHANNELS
0x1     ENABLE     read     all ones      [N-1:0] channel enables
                   write
0x2     BUSY       read     0             [N-1:0] channel busy: its clock runs and it holds work
0x3     INVALID    read,    0             [N-1:0] sticky: an addition gave a NaN
                   write 1
                   to clear
0x4     OVERFLOW   read,    0             [N-1:0] sticky: an addition of finite operands gave an
                   write 1                infinity
                   to clear
others  reserved   read     0             reads 0, writes are ignored and acknowledged
======= ========== ======== ============= ==========================================================

Bits above N-1 read 0. A write to ID or BUSY is acknowledged and ignored. A channel holds work while it
has an open row, or products, additions or sums anywhere from its ingress up to and including its skid.
A sum waiting in the output register is not counted.

The version field is 0x01 in this release. It is set by the ``VERSION`` parameter and driven by one tie
cell a bit, so a later metal-only change can set it to any value. ENABLE, BUSY and the flags cross
between ``clk`` and ``reg_clk`` through two-flop synchronizers, so a change takes two to three cycles of
the receiving clock to be seen.

Enables
~~~~~~~

``prod_ready`` follows an ENABLE write at the third or fourth ``clk`` edge after the ``reg_clk`` edge that
raises ``reg_ack``, for a set as well as a clear. Once a channel's enable is cleared, products already
taken are summed, an open row stays open, and the drain of the other buffer goes on, so the sums of the
rows in that buffer keep leaving. Rows in the fill buffer leave after the open row has ended, since the
fill buffer is only flushed with no row open. The row resumes when the enable is set again.

Flags
~~~~~

A flag is set by any addition of its channel, including the passes that return one-product rows. The
flags run on the free-running clock, so a clear reaches a quiet channel whose clock is gated. A write of
one to a flag bit is acknowledged at once and the clear reaches the core through a level request and
acknowledge. A read served five or more ``reg_clk`` cycles after the clear's write is served shows the
flag cleared, unless an addition has set it again. A clear written while an earlier clear is in flight
is applied after it.

Where requests meet
-------------------

- A flag set and a clear of that flag in the same ``clk`` cycle: the set wins and the flag stays set.
- Two channels with sums ready at the merge in the same cycle: round robin as above.
- A read and a write of one buffer entry in one cycle: the SRAM model returns the old word; the design
  forwards the new value itself and never relies on this.
- An enable cleared in mid-row: as under Enables.
- A register write while the core is in reset, or a product offered while the register port is in
  reset: each domain works on alone.

Resets
------

Each reset is asserted and released through a two-flop synchronizer in its own clock domain, so every
output changes only after a clock edge. The clocks must run during reset, for at least three cycles of
the domain's clock.

- ``rst_n`` alone clears every channel, the merge and all data in flight. ``prod_ready`` and
  ``res_valid`` are low from the first ``clk`` edge after the synchronized reset rises until it has
  fallen, so no product is taken and no sum is offered while the core is in reset. Products that were
  taken before the core reset is seen are lost, and so are their rows. The register port keeps its
  values and goes on serving requests; BUSY and the flags read 0 once the reset has crossed.
- ``reg_rst_n`` alone returns the registers to their reset values (ENABLE all ones, pending clears
  dropped) and holds ``reg_ack`` low. Traffic on the product and result ports goes on undisturbed.
  The sticky flags are held in the core, so INVALID and OVERFLOW read the same flags after the reset,
  and the first clear written after it acts on its own bits only.
- ``prod_ready`` rises at the first ``clk`` edge after the one at which the synchronized core reset
  falls, which is the third edge after ``rst_n`` rises (one later if the synchronizer resolves late). A
  product can be taken in the first cycle that it is high. A register request made in the first ``reg_clk``
  cycle after the synchronized register reset falls is served.

In ``scan_mode`` the reset synchronizers are bypassed, so the reset pins act directly. While the
chains shift (``scan_en`` high), ``rst_n`` and ``reg_rst_n`` are held high.

Reset tests
~~~~~~~~~~~

Each reset is tested alone, in mid-traffic, and with an access in the first cycle after it ends. The
runs are those of the testbench (``+test=NAME``), and a check is named by the message that it prints
when it fails.

============= ================================ ========================= ===================================
Reset         Case                             Run                       Check
============= ================================ ========================= ===================================
``rst_n``     asserted between two edges while ``core_reset``            "prod_ready ... res_valid ... while
              channels 0 and 1 carry rows                                the core is in reset"; rows cut by
              (channel 2 disabled)                                       the reset never leave after the
                                                                         release ("... cut by the core
                                                                         reset, left after the release")
``rst_n``     registers read during the core   ``core_reset``            "ENABLE during the core reset",
              reset                                                      "BUSY during the core reset",
                                                                         "INVALID during the core reset"
``rst_n``     product offered in the first     ``core_reset``            "prod_ready ... did not rise after
              cycle after the release                                    the core reset", "channel ... missed
                                                                         its first ready cycle"
``rst_n``     64 pulses of one and two cycles  ``core_reset``            "channel ... missed its first ready
              at 8 to 39 cycles after a long                             cycle after a short core reset";
              row, a one-product row offered                             every later sum bit-exact
              in the first ready cycle
``rst_n``     asserted with ``scan_mode``      ``core_reset``            "prod_ready ... res_valid ... with
              high (synchronizer bypassed)                               rst_n low in scan mode"
``reg_rst_n`` asserted between two ``reg_clk`` ``reg_reset``             "prod_ready ... fell, expected high"
              edges while channels 0 and 1                               on channels 0 and 1; "reg_ack
              stream rows                                                during the register reset"
``reg_rst_n`` request held through the reset,  ``reg_reset``             "reg_ack before the synchronized
              served in the first cycle after                            register reset fell", "request in
              it ends                                                    the first cycle after the register
                                                                         reset was not served", "ID reads
                                                                         ... after the register reset"
``rst_n``     released at 200 phases, 0.1 ns   ``reg_reset``             "BUSY read ... at release phase ...
              apart over two ``reg_clk``                                 reads ..., expected 0"
              periods with no work, BUSY read
              at every second ``reg_clk`` edge
              across the release
both          ``reg_rst_n`` released           ``reg_reset``             "BUSY read ... with rst_n released
              mid-cycle, ``rst_n`` 1.2 to 3.0                            ... after reg_rst_n reads ...",
              ns later (19 offsets), a BUSY                              "BUSY request held through the
              read held through the register                             register reset not served in the
              reset                                                      first cycle after it"
``reg_rst_n`` ENABLE and flag clears after the ``reg_reset``             "ENABLE after the register reset",
              reset, with one clear done                                 "INVALID after the register reset",
              before it                                                  "INVALID after the first clear that
                                                                         follows the register reset"
============= ================================ ========================= ===================================

Timing at the ports
-------------------

The product ports have an input and output budget of 445 ps and the result port 555 ps, counted from
the mean arrival of ``clk`` at the block's registers. Register-port pins have 5 ns against ``reg_clk``.
In scan shift both clocks run at 100 MHz and every port has 5 ns.
