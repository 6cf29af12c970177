Run 011: the first whole sign-off run on a routed layout
========================================================

The flow ran from an empty build folder on a clean clone of commit a6523c4 through synthesis, scan,
floorplan, placement, clock tree, global route, detailed route, fill and GDS (``make grt
NUM_CORES=14``, then ``make final NUM_CORES=7`` with the router on its own 14 threads). The clone was
advanced to d4c9ae6 before the sign-off run; the commits between change only comments in
``flow/config.mk``. Then ``signoff run -j 7 --record signoff/rdu.toml`` ran every check in both modes at
SS, TT and FF, and the project's own scripts ran on the final netlist and the sign-off run's
parasitics (``make -k scan-flush xcheck idle-ratio physical-report``). ``make views`` wrote the
hand-off views from the same database. A second sign-off run on the same layout, with the shift-mode
constraints of commit de0bf00 and the pending list of 348f656, is described at the end.

Flow
----

Stage times on 14 threads (synthesis is single-threaded): synthesis 4.5 minutes, floorplan 1,
placement 7.5, clock tree 7.2, global route 13.4, detailed route 116 (41 GB at its peak), fill and
final report 8. The design up to global route is the same as run 010's (same odb checksums and
figures: +0.2 ps setup and +10.0 ps hold in the flow's session, 107,326 cells, 56.9% utilization).

The whole detailed route had been estimated at 4 to 6 hours (run 010), too long to leave a whole
sign-off run in the same day. This pass therefore stops the router after iteration 2
(``DETAILED_ROUTE_END_ITERATION = 2``, the cap counts from 0) and skips the antenna repair after it
(``flow/config.mk``):

========= ========== ============ =======================================================
Iteration Time       Violations   Largest groups
========= ========== ============ =======================================================
0         31 min     36,794       M2 end-of-line keep-out 13,572, M2 recheck 6,011
1         46 min     5,340        M2 end-of-line keep-out and spacing
2         34 min     4,053        M2 end-of-line keep-out 1,785, M3 spacing 463
========= ========== ============ =======================================================

The first iteration took 31 minutes and 6 h 45 min of CPU here, against 65 minutes and 12 h 55 min
in run 010 on the same database, where other jobs ran beside it. The antenna check after the route
found no violation (``drt_antennas.log`` empty, 0 net and 0 pin violations), so the skipped repair would
have done nothing on this database.

.. image:: run011_routed.png

The routed layout, drawn by ``scripts/layout_picture.py`` from ``6_final.def`` with the router's 4,053
markers (``5_route_drc.rpt``) as red squares of 0.8 um: channels 0, 1 and 2 in orange, blue and green,
SRAMs in black, shared logic and tree buffers in grey, fill in light grey. The markers lie over the
whole core, with no cluster at the SRAMs' pins or in the scan-flop arrays that run 010 found slowest.

Sign-off
--------

The first sign-off run took 52 minutes, 51 of them in the routing check's tiles. It ended SIGNOFF
FAIL with 20 checks passed and rtl, routing, drc, lvs, slack, clocks and electrical failed (lock
N/A in that clone, which had nothing to compare it with; CI runs the lock check).

============= ====== ===================================================================================
Check         Result Figures
============= ====== ===================================================================================
bench         pass   12 tests; 1000 products per kcycle; drain 124 cycles in the workload, 125 worst
coverage      pass   99.7% lines, 99.6% branches
mutants       pass   86.7% of all, 80% of control (survivors 9, 14, 27, 29, 90, 97, 99, 101)
gatesim       pass   12 tests on the synthesis and the final netlist, four seeds each
equiv         pass   synthesis against final netlist, scan_en = 0
rtl           FAIL   5 of 119 outputs, 4,225 of 18,444 registers and 420 of 864 SRAM inputs unproved
crossings     pass   8 of 8
size          pass   93,896 logic cells (at most 150,000), 105,043 at synthesis
placement     pass   legal, taps within 12.4 um
grid, macros  pass
routing       FAIL   0 opens; 212 shorts; 3,464 router markers in 22 rules
drc           FAIL   63 markers in 6 judged rules, in 71 of the die's 352 windows; 35,560 in stock rules
lvs           FAIL   124 shorts
power         pass   52.73 mW, workload at TT (SRAMs 29.4 mW, clock 7.9 mW, leakage 0.89 mW)
ir            pass   1.76% on VDD, 1.71% on VSS (at most 3%)
slack         FAIL   func: setup -18.4 ps at SS, hold -2.4 ps at FF; shift: -474.7 ps and -45.9 ps
clocks        FAIL   port skew 43.6 ps at SS (at most 55.6); clock slew 78.6 ps at TT on 38 pins
electrical    FAIL   slew and capacitance pass; 6 scan ports meet logic without a buffer
corners, sdc  pass
constrained   pass
exceptions    pass   16 exceptions, 88 endpoints
goals         pass   die 32,476 um2, drain 125 cycles, 1000 products per kcycle
============= ====== ===================================================================================

What each failure comes from, as far as the reports show:

- **routing, drc, lvs**: the unfinished detailed route. The routing check's 212 shorts and the LVS
  check's 124 (VDD and VSS among them) are router violations that three iterations did not clear.
  The drc check ran its deck on 71 of 352 windows; every judged marker is on M4, M5, V4 or V5.
- **slack, func**: 14 setup endpoints at SS (-18.4 ps, 0.091 ns in all), from channel 1's
  ``boundary_phase`` register to ``operand_b_register``; the flow read +0.2 ps at global route. Five hold
  endpoints at FF (-2.4 ps) run from the ingress ``head_value`` registers to channel 2's SRAM write
  data. The worst setup path passes a hold cell (HB4xp67, 144 ps) right after its launch register,
  where hold repair buffered a branch that the setup path shares, and an AO21x1 that drives 14 fF
  (114 ps). Both are for an ECO on a clean route.
- **slack, shift**: with ``scan_mode`` the reset synchronizers are bypassed, so ``rst_n`` reached
  ``prod_ready`` through the reset logic, and two half-period port budgets leave that path no time
  (-474.7 ps at SS). The tester holds both resets high while it shifts, as the scan shift simulation
  does, so ``constraints/shift.sdc`` now holds ``rst_n`` and ``reg_rst_n`` at 1 by case analysis
  (commit de0bf00, stated in ``doc/interface.rst``, Resets). A run of the parasitics and slack checks alone
  with that file left only hold/shift/FF failing, at -2.4 ps on the same five SRAM write-data
  endpoints as func.
- **rtl**: the check found no partner for registers that synthesis renamed or rebuilt: the
  flattened memories (``u_queue.slot_value`` and ``slot_address``, ``carry``, ``line_register``) carry
  names such as ``slot_value[0][106]`` in the netlist and ``slot_value[1][42]`` in the check's reading
  of the RTL, ``boundary_line`` differs likewise, and the ID-word bits 18, 22, 25, 28 and 30 of
  ``u_regs.read_data`` were rebuilt from other registers (``reg_rdata[18]`` is a NOR of two other nets
  in the netlist). What those registers feed then cannot be proved. gatesim passes all twelve tests on
  the same final netlist. ``flow/synth.tcl`` already runs ``splitnets`` and ``rename -wire`` before
  ``dfflibmap``, as the check advises, so the names part where synthesis lowers the unpacked arrays;
  the fix is not found yet and needs a new netlist and layout.
- **clocks**: 38 clock pins reach 78.6 ps of slew at TT against 60 ps. The worst, channel 1's
  ``drain_active`` register, is one of nine loads of ``clkbuf_leaf_106`` (BUFx8), whose net also takes
  the rclk and wclk pins of that channel's western SRAM: ``flow/clock.tcl`` hangs the SRAM clock pins on
  the nearest register leaf after the tree is built, and that leaf then drives 60.5 fF, with 112 ps at
  the SRAM pins (a scratch STA session on the sign-off run's TT parasitics). The other 37 pins were not
  traced. Since commit c04bf85 each SRAM's two clock pins get a BUFx8 of their own beside the SRAM,
  driven from the net above that leaf, so that the buffer stands in for a leaf buffer. Through the
  clock tree on the scratch copy that also had the scan port buffers (``make cts``, 4 threads), with
  placement estimates at TT in a scratch STA session: 7 clock pins over 60 ps against 50 on run 011's
  tree, the SRAM pins under 77 ps against up to 162, the worst now the channel gates' clock inputs at
  95 ps (which the sign-off run did not flag on extracted wires). The flow's session read +0.3 ps setup
  and +7.5 ps hold after repair (run 011: +0.7 and +7.3) with 1,744 hold cells (2,293), and
  ``scripts/physical_report.py`` put the SRAM clocks 30 to 46 ps after their channel's registers at SS.
  It is not yet in a routed layout.
- **electrical**: ``scan_in[12]``, ``scan_out[0]``, ``[1]``, ``[2]``, ``[16]`` and one more port meet
  logic directly, since the chains are stitched to the ports after the flow buffers them. Since
  commit e427967 the scan hook gives each scan port a BUFx2 of its own at the port. Run through
  placement on 4 threads (``make place`` on a scratch copy), it buffered all 34 scan ports, each port
  then met its buffer alone, ``check_placement`` was clean, and ``scan_flush.py`` shifted all 17 chains
  of a netlist written from the placed database without an error. It is not yet in a routed layout.

The worst path of each timing report is in ``run011_worst_paths.txt``, written by
``scripts/worst_paths.py`` from the second run's reports.

Own scripts
-----------

On ``6_final.v`` and the sign-off run's SPEF files:

- ``scan_flush.py``: 17 chains (sixteen of 1,193 to 1,201 flops on ``clk``, one of 21 on
  ``reg_clk``), 19,229 flops, 3,619 shift cycles, 42,294 bits, no error. SCAN FLUSH PASS.
- ``xcheck.py``: 501 samples after reset on 3 channels, no unknown control output. XCHECK PASS.
- ``idle_ratio.py``: standard-cell power 0.4255 mW in the idle window against the sustained window's,
  1.21% at TT (target at most 15%). IDLE RATIO PASS.
- ``physical_report.py`` (extracted parasitics):

=========================== ================= ========= ================= =========
Tree                        Insertion SS      Skew SS   Insertion FF      Skew FF
=========================== ================= ========= ================= =========
channel 0 registers         404 to 494 ps     89.1 ps   248 to 301 ps     52.1 ps
channel 1 registers         406 to 472 ps     66.0 ps   248 to 293 ps     45.3 ps
channel 2 registers         417 to 489 ps     72.4 ps   258 to 299 ps     40.9 ps
free-running registers      428 to 470 ps     42.1 ps   247 to 277 ps     30.0 ps
reg_clk registers           137 to 146 ps     8.7 ps    80 to 85 ps       5.5 ps
SRAM clock pins             478 to 519 ps     6 to 17   288 to 335 ps     8 to 21
port registers              413 to 470 ps     56.9 ps   247 to 283 ps     35.8 ps
=========================== ================= ========= ================= =========

SRAM skews are among the six SRAM clock pins of each channel. The port registers lie 35.4 ps
before and 21.5 ps after their mean arrival at SS; signoff's port-skew item, which measures the worst
register against the mean, read 43.6 ps against an allowance of 55.6 ps and passed. SLVT cells are 640
of 107,326 (0.60%), utilization 56.9% of the core.

``make views`` wrote GDS, LEF, netlist, SPEF and Liberty for the slow, typical and fast corners, each
timing view in a session of its own, and its checks passed. They come from a layout with shorts and
are not for hand-off.

Second sign-off run
-------------------

``signoff run -j 7 --record signoff/rdu.toml`` ran again on the same layout from a clone at commit
348f656: the shift constraints of de0bf00 and ``signoff/pending`` with a row for each miss of the
first run. It took 56 minutes and ended **SIGNOFF OPEN**: 20 checks passed, and rtl, routing, drc,
lvs, slack, clocks and electrical failed only on items that ``signoff/pending`` lists. Shift mode now
fails only hold at FF, on the five SRAM write-data endpoints that func fails too; its setup and its
hold at SS and TT pass. The run's figures are in ``runs/signoff.csv`` (setup -18.4 ps, hold -2.4 ps,
52.73 mW, 741,810 um of wire, 18 exceptions over 88 endpoints). The rows of ``signoff/pending`` were
reworded after this run, and three of them name the flow changes below; no key changed.

Flow changes after this run
---------------------------

Two flow changes aim at misses of this run and have not been through a routed layout yet: the scan
port buffers (e427967, with ``scripts/check_floorplan.py`` taught to follow them in e072728), and a
buffer of its own for each SRAM's clock pins (c04bf85), described under electrical and clocks above.
The detailed route is still capped at three iterations. How many more iterations the router needs to
converge, and how long they take, is not known yet.
