Run 026: BUSY at the core reset release, and the build of release 1.3
=====================================================================

BUSY could read every channel busy in the register reads just after a core reset ended. This run
records the cause, the RTL change made from the failing test, and the layout and sign-off of the
changed design.

Cause
-----

Each channel's gate-enable register was forced to 1 in reset, and ``busy`` was the AND of that
register and the synchronized core reset, ahead of the BUSY synchronizer on ``reg_clk``. At the
release the two registers change on consecutive ``clk`` edges: the synchronized reset falls at one
edge, and the idle channel's gate enable clears at the next. For that one cycle ``busy`` is 1 in every
channel. When a ``reg_clk`` edge falls inside it (about one release in nine at the rated clocks), the
synchronizer's first stage takes the 1, and the BUSY read served two ``reg_clk`` edges later returns
0x7. The sign-off configuration listed the synchronized core reset as a ``reset`` crossing that
"clears busy ahead of its synchronizer", which let the crossings check accept the logic.

The bench read BUSY only during the reset and long after it, so no run saw the pulse.

Fix
---

- ``rtl/rdu_channel.sv``: the gate-enable register resets to 0 and ``busy`` is the register alone. The
  clock gate's enable already ORs in the synchronized reset, so the gate stays open through the reset
  (commit 5d2093e). Synthesis names the register ``gen_channel[*].u_channel.busy`` now, after the
  port it drives.
- ``signoff/rdu.toml``: the ``reset`` crossing entry for ``u_core_reset.second_stage`` is removed, and
  the busy crossing is a plain synchronizer entry from ``gen_channel[*].u_channel.busy``. Without the
  new name the crossings check failed on the synthesised netlist (read at the floorplan)::

      fail unlisted/func: 3 crossings with no [[crossing]] entry: gen_channel[2].u_channel.busy (clk)
        to u_regs.u_sync_busy.first_stage[2] (reg_clk).
      fail synchroniser/clear_acknowledge: gen_channel[*].u_channel.gate_enable: matches no crossing

  With it, crossings passed on the same netlist. The other status bits that cross into ``reg_clk``
  (the sticky flags and the clear acknowledge) already left registers directly.
- The two planted faults that patch the gate's clear (``tests/faults/gate_clear_*.patch``) carry the
  new reset value as context; ``faults`` caught 5 of 5 after the change.

Test
----

The ``reg_reset`` run now ends with a BUSY sweep (``busy_release_run`` in ``tb/rdu_tb.sv``). It holds a
BUSY read request so that a read is served at every second ``reg_clk`` edge, and releases ``rst_n``
at 200 phases 0.1 ns apart over two ``reg_clk`` periods, which places the release ahead of serving
edges of both parities. It then asserts both resets, releases ``reg_rst_n`` mid-cycle and ``rst_n``
1.2 to 3.0 ns later (19 offsets), with a BUSY read held through the register reset. Every read must
be 0. The sweep runs inside ``reg_reset`` because sign-off's design check allows at most 12 bench
runs.

=================================== =================================== ===================================
Bench run ``reg_reset``             RTL of commit 2a1af6e               RTL of commit 5d2093e
=================================== =================================== ===================================
result                              BENCH FAIL                          BENCH PASS, 1,476 BUSY reads of 0
first failure                       "BUSY read 2 at release phase 90    none
                                    (17.0 ns) reads 00000007, expected
                                    0"
cycles                              stopped at the failure              30,025
=================================== =================================== ===================================

A copy of the bench with the failures made non-fatal (not in the repository) read 0x7 at phases 91
to 100 of 200 in the sweep's first form, every time at the third read, and at the first read in the
two-reset case for offsets of 2.6 to 3.0 ns (5 of 19). Only one release phase in twenty can catch the
pulse, because it must be taken by the first stage at an edge whose next-but-one edge serves a read.

Mutants
-------

The mutant draw is unchanged: survivors 9 and 27 over all modules, 90, 99 and 101 in control logic
(28 of 30 and 17 of 20 caught, both bars passed). Survivor 9 inverts the reset term of channel 0's
gate enable (``gate_enable | ~rst``). With the old reset value it only held the gate open outside
reset (run 012). With the new one, a channel idle at a core reset gets no edge below its gate in
reset, and a channel whose gate enable is 0 at power-up is never reset. The mutant runs start every
flop at 1, where the gate enable is 1 and the first reset edge passes, so survivor 9 escapes them.

We checked it outside the repository, in a copy of the bench with the RTL beside the mutated netlist
and every output compared at every falling edge:

============================================== ============ =================== =================
Runs with mutant 9                             Start state  ``clk`` cycles      Port differences
============================================== ============ =================== =================
the 12 bench runs                              all ones     77,384              0
core resets with channel 0 idle after varied   all ones     about 2.45 million  0
histories (3,393 idle resets, then rows on
every channel)
the 12 bench runs and the idle resets          all zeros    57,205              48,320
============================================== ============ =================== =================

From all zeros or from random values the bench itself fails every run with mutant 9, and passes every
run without it. From any state that the all-ones start reaches, the scheduler's idle state differs
from its reset state only in registers that are reloaded before they are read (the fill buffer's
index, the drain count and steps, the boundary masks, the row position, and the skid's equal
pointers). That argument is by reading, confirmed by the lockstep runs, and not proved. No port
sequence can set the power-up state, so no bench test was added, and the survivor is listed.

Layout
------

``make signoff`` ran on a clean clone of commit dbe936f with an empty build folder, on 14 threads, from
04:56 UTC. Commits 545952c, 1c7a448 and 2bab6e8 (the bench, the sign-off configuration's busy entry,
the fault patches and documents, none of them an input of the flow) were pulled into the clone while
the flow ran. Synthesis gave 102,828 cells (3 min 14 s), global route had no overflow with setup
+19.6 ps and hold +8.2 ps (both corners), and the detailed route converged in 6 iterations (35,012,
5,280, 4,224, 123, 5, 0) in 47 min 16 s, 9 h 16 min of CPU and a 39.3 GB peak.

The ECO stage's port register pass found 99 of the 651 port registers on ``clk`` later than the
limit less 5 ps, the worst ``u_merge/res_channel[0]`` at 11.4 ps past it, and swapped 17 clock cells
to a faster threshold, which left the latest 3.1 ps inside it. The swaps pass made 19 hold swaps and
ended at setup +26.3 ps and hold +5.0 ps with both corners loaded. The fast corner alone read +4.70
ps on two endpoints below the stage's 5 ps margin, so the hold pass put a hold cell on each and
started its routed round. That round did not converge::

    [INFO FLW-0965] Routed edits: 2 new or resized cells, 4 nets rerouted.
    [ERROR DRT-1231] Pin gen_channel\[0\].u_channel/u_sched/row_table\[0\]\[252\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin gen_channel\[1\].u_channel/u_skid/entries\[1\]\[48\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin gen_channel\[1\].u_channel/u_skid/entries\[7\]\[13\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 550 DRT-1231

After each stop the stage destroyed the net's wires and routed again, and each restart began with 94
more M2 spacing violations than the last (132; then 275, 218; then 376, 319). After 65 minutes the
third stop ended ``make signoff``. We did not find the cause. Since +4.70 ps meets sign-off's limit of
0, the hold pass now runs only for endpoints that the fast corner alone reads below 0 ps
(``ECO_HOLD_PASS_MARGIN``, commit 8825da3), and the swaps pass keeps its 5 ps margin. In the same
clone, ``make eco-passes`` (12 min, the same 19 swaps, no hold pass), ``make final`` (6 min) and
``make signoff-checks`` (28 min 43 s) then ran at commit 8825da3. The stages up to the routed
database are those of ``make signoff``, and no input of them changed.

Sign-off
--------

``make signoff-checks`` ended **SIGNOFF PASS rdu: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, record**, with every own script and view check passing and the hand-off SPEFs equal
to sign-off's. Its figures are the record in ``runs/signoff.csv`` (commit 3a3e1ff). ``signoff run -j 7
--release signoff/rdu.toml`` at commit 3a3e1ff, on the same layout, then ended **SIGNOFF PASS rdu: 29
passed; not applicable: lock, frozen, antenna, rebuilt, levels**, with the record check passing 21 of
21 (08:26 to 08:55 UTC).

=========================================== ======================== ========================
Figure                                      Run 026 (1.3)            Run 024 (1.2)
=========================================== ======================== ========================
setup at SS, func                           +26.3 ps                 +11.8 ps
hold at FF, TT, SS                          +4.7, +5.1, +6.3 ps      +5.1, +12.8, +11.0 ps
port registers against the mean, SS         47.5 ps (limit 55.6)     48.9 ps
clock slew at TT, worst pin                 58.4 ps (limit 60)       46.0 ps
power, sign-off's workload at TT            53.30 mW                 53.46 mW
static IR drop, worse rail                  1.86%                    1.87%
idle power ratio                            2.87%                    2.85%
placed cells                                107,349                  107,666
SLVT share                                  0.66%                    0.52%
utilization after routing                   57.42%                   57.55%
adder loop setup at SS, worst channel       +240.8 ps                +237.0 ps
detailed route                              47 min 16 s, 39.3 GB     51 min 9 s, 39.9 GB
=========================================== ======================== ========================

The worst setup path is channel 2's ingress head to its scheduler's issue row, and the worst hold
endpoint at FF is ``prod_value[77]`` into channel 1's ingress. The worst clock pin at TT is
``gen_channel[1].u_channel/u_skid/entries[3][40]``, 1.6 ps inside the limit. We did not trace why
it is 12.4 ps slower than 1.2's worst pin. The 444 signal pins of the final DEF equal
``flow/pins.tcl`` (release 1.1's) in layer, place and size, compared by a short script outside the
repository.

Not done
--------

- The ECO stage's hold pass, with its routed round, has still never run to its end on a full layout.
- Survivor 9's power-up fault is listed, not tested (above).
- The version field still reads 0x01, as in 1.2.
