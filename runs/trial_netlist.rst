Trial netlist and first placement
=================================

The first synthesis took the whole RTL at 8 pens, with every unit and all
twelve SRAMs, and gave 80,047 cells (10,966 registers, 2.24 mm2 with the
macros) in 16 s. The floorplan sized a 2,280.96 x 1,757.70 um core from it,
and the first placement, without scan and with ideal clocks, was legal at 56%
utilization.

=========================== ================= ==========================
path group                  worst slack (ns)  endpoint
=========================== ================= ==========================
core_clk                    +0.47             u_mixer.buf_edge[2][0]
afe_clk                     +3.99             u_capture.in_valid
ring_clk                    +20.66            u_ring.addr[11]
crossings (max delay)       +3.27             u_mixer.burst_returned
=========================== ================= ==========================

The worst core path was the read of u_buf2 (B_CLK to its edge register,
plan review R8), with 0.47 ns left. The mixer's M3 and M4 stages were not
among the worst at placement. Scan swap and stitching then took utilization to
61.4% and the core slack to +0.34 ns.

We kept N_PENS at 8: the specification's size section gives the count per
unit and the reasoning.

Not checked at this stage: hold, clock trees, routing, and all sign-off
checks.
