Runs
====

One row for each run that decided something. Slack is in ns, setup at the
slow corner and hold at the fast one, from the flow's own timing unless the
row says sign-off. Records of the runs are beside this file.

===================================== =============== ======== ======= ======== ========== ======= =========== ======================
run                                   stage reached   setup    TNS     hold     overflow   router  area        record
                                                      WNS                                  DRC     (util.)
===================================== =============== ======== ======= ======== ========== ======= =========== ======================
trial netlist, no scan, ideal clocks  placement       +0.47    0       n/a      n/a        n/a     2.26 mm2    trial_netlist.rst
                                                                                                   (56%)
scan swapped and stitched             placement       +0.34    0       n/a      n/a        n/a     61.4%       trial_netlist.rst
first route                           fill            +0.373   0       -0.591   0          0       63%         first_route.rst
hold repair                           fill            +0.232   0       +0.006   0          0       63%         first_route.rst
wider table channels, SRAM leaves     fill            +0.104   0       +0.051   0          0       63%         first_route.rst
same layout, sign-off slack check     fill            -0.120   -0.243  +0.067                                  first_route.rst
repair on scaled extraction,          fill, GDS       +0.404   0       +0.076   0          0       2.52 mm2    first_route.rst
sign-off slack check                                                                               (63%)
first whole sign-off run              GDS, sign-off   +0.404   0       +0.076   0          0       2.52 mm2    signoff_1.rst
                                                                                                   (62.7%)
second whole sign-off run (PASS)      GDS, sign-off   +0.404   0       +0.076   0          0       2.52 mm2    signoff_2.rst
                                                                                                   (62.7%)
memory-port resets (review S3),       synthesis       +0.24    n/a     n/a      n/a        n/a     2.24 mm2    memory_port_reset.rst
synthesis estimate
tree cluster size 64,                 fill            +0.302   0       +0.076   0          0       2.51 mm2    clock_tree.rst
sign-off slack check                                                                               (62%)
memory-port resets and FIFO bounds,   route           n/a      n/a     n/a      63 places  n/a     n/a         table_channels.rst
first rebuild (stopped)
table channel blockages, tree         fill, GDS       +0.102   0       +0.076   0          0       62%         table_channels.rst
cluster size 64
third whole sign-off run (PASS),      GDS, sign-off   +0.332   0       +0.078   0          0       2.50 mm2    signoff_3.rst
extra DRC rules on                                                                                 (62.3%)
release 1.0, make signoff from an      GDS, sign-off   +0.332   0       +0.078   0          0       2.50 mm2    release_1_0.rst
empty folder, then --release (PASS)                                                                (62.3%)
gated RTL, hand-built gated branches  clock tree      +0.410   0       +0.050   n/a        n/a     63%         power_gating.rst
(core skew 0.885 ns at the tree)
gated RTL, trees from the ports,      fill            +0.232   0       +0.076   0          0       64%         power_gating.rst
workload power 40.9 mW (sign-off)
same RTL, gates open in reset,        fill, sign-off  +0.405   0       +0.078   0          0       62%         power_gating.rst
growth 1.27 (sign-off slack check,                    (s.o.)           (s.o.)
2 data pins 2.215 ns over 2.2 ns)
control trees and spares on the 1.0   fill, GDS       +0.236   0       +0.076   0          0       63%         control_trees.rst
netlist
gated RTL with control trees and      fill, GDS       +0.189   0       +0.076   0          0       62%         release_1_1.rst
spares (21 reset pins at 2.839 ns)
tie nets as buffer trees              route           n/a      n/a     n/a      1 edge     n/a     n/a         release_1_1.rst
(stopped at global route)
ties split into groups of 8           fill, GDS       +0.076   0       +0.076   0          0       62%         release_1_1.rst
(clock-path slew 0.319 ns at slow)
tree drivers resized for the clock    fill, GDS,      +0.176   0       +0.076   0          0       62%         release_1_1.rst
slew limit (release 1.1 layout)       sign-off        (s.o.)           (s.o.)
release 1.1, make signoff from an     GDS, sign-off   +0.176   0       +0.076   0          0       4.12 mm2    release_1_1.rst
empty folder, then --release (PASS)                                                                (61.9%)
ECO 1, first spare flop of group 37   ECO route       n/a      n/a     n/a      0          1       61.9%       release_1_2.rst
ECO 1, second flop, first taps        ECO finish,     +0.117   0       +0.075   0          0       61.9%       release_1_2.rst
(frozen check: Metal4, Metal5 moved)  sign-off
ECO 1, branches on held wires         ECO route       n/a      n/a     n/a      0          59      61.9%       release_1_2.rst
ECO 1, taps below Metal4              ECO finish,     +0.117   0       +0.075   0          0       61.9%       release_1_2.rst
                                      GDS
release 1.2, make signoff from an     GDS, sign-off   +0.176   0       +0.076   0          0       4.12 mm2    release_1_2.rst
empty folder, then --release                          (s.o.)           (s.o.)                      (61.9%)
1.3 first layout: 1.13 ns limit,      fill, sign-off  +0.556   0       +0.075   0          0       62%         release_1_3.rst
parent buffers, repair stage (clock                   (s.o.)           (s.o.)
pin 174 ps at typical)
1.3 clock leaves resized (clock pin   fill, sign-off  n/a      n/a     n/a      0          0       62%         release_1_3.rst
169 ps at typical)
1.3 LEF via resistances, far pins,    fill, sign-off  +0.547   0       +0.075   0          0       63%         release_1_3.rst
spare grid (insertion 3.033 ns)                       (s.o.)           (s.o.)
1.3 edge leaves sg13g2_buf_4, late    fill, sign-off  +0.468   0       +0.076   0          0       63%         release_1_3.rst
clock leaves strengthened                             (s.o.)           (s.o.)
release 1.3, make signoff from an     GDS, sign-off   +0.468   0       +0.076   0          0       4.12 mm2    release_1_3.rst
empty folder, then --release                          (s.o.)           (s.o.)                      (62.8%)
1.4 tall, centre column (insertion    fill            +0.332   0       +0.073   0          0       64%         release_1_4.rst
3.117 ns, afe skew 0.566 ns)
1.4 tall, stacks at the edges         fill            +0.379   0       +0.075   0          0       63%         release_1_4.rst
1.4 tall, long leaves split           fill            +0.374   0       +0.075   0          0       63%         release_1_4.rst
1.4 tall, late leaves read in func    fill            +0.358   0       +0.075   0          0       62%         release_1_4.rst
1.4 tall, leaves split three times    fill            +0.351   0       +0.075   0          0       62%         release_1_4.rst
(not kept)
1.4 tall, first sign-off pass (logic  fill, sign-off  +0.450   0       +0.076   0          0       62%         release_1_4.rst
stopped, 2 slews over 1.13 ns)                        (s.o.)           (s.o.)
1.4 tall, control sinks moved         fill            +0.357   0       +0.075   0          0       62%         release_1_4.rst
release 1.4, make signoff from an     GDS, sign-off   +0.468   0       +0.076   0          0       4.12 mm2    release_1_4.rst
empty folder: base                                    (s.o.)           (s.o.)                      (62.8%)
release 1.4, same run: tall           GDS, sign-off   +0.450   0       +0.076   0          0       4.12 mm2    release_1_4.rst
derivative                                            (s.o.)           (s.o.)                      (62.4%)
1.5 base, 1.3 RTL at 6.9444 ns        route           -0.355   -42.1   -0.005   0          0       62%         release_1_5.rst
1.5 base, two-cycle reads, CORDIC,    global route    +0.088   0       +0.052   1 edge     n/a     62%         release_1_5.rst
flow settings (stopped)                               (trees)          (trees)                                 
1.5 base, report FIFO, carry-save     fill            +0.636   0       +0.076   0          0       62%         release_1_5.rst
1.5 base, leaves split across macros  fill            +0.533   0       +0.075   0          0       62%         release_1_5.rst
1.5 tall, same sources                fill            +0.768   0       +0.077   0          0       62%         release_1_5.rst
1.5 base, every SRAM pin balanced     fill            +0.466   0       +0.075   0          0       63%         release_1_5.rst
1.5 tall, every SRAM pin balanced     fill            +0.800   0       -0.016   0          0       62%         release_1_5.rst
1.5 base, final (66aa7e8)             fill, GDS       +0.680   0       +0.113   0          0       63%         release_1_5.rst
1.5 tall, final (66aa7e8)             fill, GDS       +0.797   0       +0.069   0          0       62%         release_1_5.rst
1.5 both, ring node mend, outline     fill, GDS       +0.477   0       +0.114   0          0       4.22 mm2    release_1_5.rst
from the cells (eb9a2ca, stopped)                     / +0.715         / +0.108                    die
1.5 base, 1.1 core (2a33c09 and       fill, GDS       +0.367   0       +0.115   0          0       65%         release_1_5.rst
654dec3, final)
1.5 tall, 1.1 core (2a33c09)          fill, GDS       +0.766   0       +0.011   0          0       n/a         release_1_5.rst
1.5 base, scan_en root feed           fill, GDS       +0.438   0       +0.116   0          0       n/a         release_1_5.rst
(2446e25, not kept)
1.5 tall, root feed and spare gate    fill, GDS       +0.627   0       +0.113   0          0       64%         release_1_5.rst
lift (2446e25, final)
===================================== =============== ======== ======= ======== ========== ======= =========== ======================

``signoff.csv`` holds the main figures of the latest release run for both
configurations, written by the sign-off command's record option; sign-off
compares later runs with it.
