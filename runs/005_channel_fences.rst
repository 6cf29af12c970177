Run 005: holding each channel to its band (stopped)
===================================================

Run 004's picture shows the channels spreading outside their bands. Two experiments on run 004's
floorplan database (commit 2d506eb) tried to hold each channel's cells to its band, each placed with
``make place`` on 4 threads from the same ``2_floorplan.odb`` with one change, made by a short OpenROAD
script.

======================================= ===================================================================
Change                                  Outcome
======================================= ===================================================================
an INCLUSIVE region per band, with the  identical placement to run 004 (WNS -20.9 ps, the same picture):
channel's cells added to the region     the global placer initialises only the top-level region
                                        (``GPL-0032 Initialize Region: Top-level``), so it ignores such
                                        regions, and the detailed placer reports no cell in a wrong region
an EXCLUSIVE region per band with a     the global placer initialises each band
group holding the channel's cells       (``Region area: 9804.525 um^2``), but at iteration 940 the overflow was still
                                        0.69 and the wire length 3.3e6 um against 4.2e5 um without
                                        fences; the run was stopped
======================================= ===================================================================

Cause of the second: cells outside every group may not enter an exclusive band, so the port buffers
that the flow inserts at the floorplan (258 input buffers, 249 of them for the product inputs on the
west edge, and the output buffers) and the shared logic were all pushed into the 12 um south band. The same would happen to every buffer that
timing repair and the clock tree add later, since they join no group.

Next step: put each port buffer and each later repair or clock buffer into the group of the channel
whose cells it drives, in a hook after each step that adds cells, or leave the bands as they are and
steer only the SRAM-side logic. Until then the channels are not held to their bands.
