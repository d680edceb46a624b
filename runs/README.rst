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
===================================== =============== ======== ======= ======== ========== ======= =========== ======================

``signoff.csv`` holds the main figures of the third whole run, written by
the sign-off command's record option; sign-off compares later runs with it.
