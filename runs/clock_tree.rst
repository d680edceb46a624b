Core clock tree
===============

The core tree runs from the core OCC's mode mux to 10,393 sinks: 9,805
registers, and twelve SRAM branches that the flow builds by hand for the
edge registers (review case S5). In the layout of the second whole sign-off
run it had 1,930 buffers, 1,820 from the tree builder and 110 from the flow,
and sign-off's power check gave the clock 23.2 mW of 97.7 mW. We measured the
tree, found why it was large, changed the cluster size of the tree stage and
routed the result again.

The tree was measured with ``scripts/clock_tree_stats.tcl``, run in the
layout tool with ``TREE_DB`` set to a stage's database. It walks each domain
from its root and counts repeaters by level, sinks on each leaf and leaves
under each driver.

The tree before
---------------

::

  tree core: 1930 repeaters, 1477 leaves, 453 drivers above them, 10393 sinks, 7.04 sinks a leaf
    repeaters by level: 1:1 2:4 3:4 4:9 5:14 6:37 7:192 8:874 9:795
    sinks a leaf: 1:12 2:1 3:5 4:10 5:41 6:163 7:819 8:426
    leaf cells: sg13g2_buf_16:6 sg13g2_buf_2:109 sg13g2_buf_4:1350 sg13g2_buf_8:12
    leaves a driver: 1:7 2:6 3:77 4:144 5:92 6:19 7:3 8:7
    fanout of the drivers above the leaves: 1:22 2:20 3:87 4:148 5:98 6:29 7:42 8:7

The leaves themselves were mostly full. The builder's 1,393 leaves held 7.04
registers on average and only 57 held five or fewer. Of those 57, 37 lie
within 60 um of an SRAM, where only a quarter of all leaves are, so they
belong to the sparse channels beside the tables and buffers.

The waste was one level up. The builder cut the registers into 336 patches,
each under its own driver. A patch was about 80 to 100 um across whatever the
register density, so the median patch held 29 registers and its driver 4
leaves. Inside a patch of N registers the builder made exactly ceil(N/8)
leaves in 315 of 336 cases and spread the registers evenly over them. Each
patch therefore rounded up by almost half a leaf, which accounts for 144 of
the 167 leaves above 9,805 / 8. The leaves were sg13g2_buf_4, sized for the
builder's own slew aim of 92.5 ps at the slow corner.

Other causes did not show in the figures. Only 22 repeaters of the core tree
drive a single repeater, 7 of them the edge-register SRAM leaves' second
buffers, so the skew bound adds no delay chains. The core tree has no clock
gates, the two fences hold only the OCCs, and the edge-register leaves are
full (72 leaves of 8 registers) apart from the 12 single-pin SRAM leaves that
case S5 asks for.

The flow set a cluster size of 8, taking a cluster for a leaf. The builder
keeps every leaf to the fanout limit of 8 whatever the size, but the size
still decides how the registers are grouped above the leaves.

Trials at the tree stage
------------------------

Each trial rebuilt only the trees on the same placed database, with the
flow's other steps before the tree unchanged, and was not routed. Clock power
here is report_power's clock group at the typical corner with placement
parasitics. Latency and skew are the builder's own estimates for the core
tree.

================================= ======= ====== ======= ======= ======== ============ ======
trial                             core    leaves sinks a drivers clock    latency      skew
                                  buffers        leaf            power    (ns)         (ps)
                                                                 (mW)
================================= ======= ====== ======= ======= ======== ============ ======
cluster size 8 (before)           1,930   1,477  7.04    453     14.7     1.36 - 1.71  353
cluster size 16 (same tree)       1,930   1,477  7.04    453     14.7     1.36 - 1.71  353
no cluster size                   1,954   1,477  7.04    477     15.2     1.37 - 1.76  384
size 8, buffer distance 300 um    1,968   1,477  7.04    491     15.2     1.48 - 1.79  311
size 8, cluster diameter 300 um   1,856   1,469  7.07    387     14.6     1.33 - 1.67  343
size 64 (kept)                    1,812   1,480  7.02    332     12.1     1.22 - 1.57  352
size 64, diameter 200 um          1,771   1,468  7.08    303     12.0     1.35 - 1.72  369
size 56, diameter 200 um          1,806   1,470  7.07    336     12.3     1.43 - 1.75  323
leaves of 8 by the flow,          1,652   1,317  7.89    335     15.7     1.36 - 1.74  376
buf_4 and buf_8, size 8
leaves of 8 by the flow,          1,673   1,363  7.63    310     13.2     1.17 - 1.54  371
buf_2 and buf_4, size 64
================================= ======= ====== ======= ======= ======== ============ ======

At a size of 64 a driver takes up to 7 leaves and the leaves become
sg13g2_buf_2. The worst register clock slew of a leaf is then 121 ps on
average at the slow corner, against 78 ps. Of the 2.6 mW saved in the core
tree, 1.8 mW is in the leaves and 0.8 mW in the drivers above them.

Full leaves did not pay. With leaves of exactly 8 registers made by the flow
(recursive halving of the core registers, then the builder above them), the
leaf wires were longer than the builder's and the builder drove the sparser
leaf inputs with larger buffers. Clock power rose, or fell less than with the
cluster size alone, so we dropped that change. A cluster diameter of 200 um
on top of size 64 saved another 0.1 mW but made the tree 0.14 ns later, and
was not kept either. The mean fill therefore stays at about 7 registers a
leaf, because the builder still spreads each cluster over ceil(N/8) leaves.

Fix and result
--------------

The tree stage now passes a cluster size of 64. Nothing else in the flow
changed, and the edge-register leaves are built as before. The stages from
the tree on were run again (``make cts``, ``make finish``), then
``make check-clocks``, and sign-off with ``--only slack,electrical`` on the
routed layout.

The before column is the layout of the second whole sign-off run. Its clock
check and power were run again for this table. The after column is the
layout from this change.

================================== ================== ================== ========================
figure                             before             after              source
================================== ================== ================== ========================
core buffers (builder + flow)      1,930 (1,820+110)  1,812 (1,702+110)  tree stage
afe buffers                        75                 77                 tree stage
core leaves                        1,477              1,480              tree stage
drivers above the core leaves      453                332                tree stage
sinks a core leaf                  7.04               7.02               tree stage
core leaves with 5 sinks or fewer  57                 42                 tree stage
clock power                        14.25 mW           11.66 mW           report_power, routed
total power, same method           155.4 mW           152.4 mW           report_power, routed
register clock slew, typical       52 / 112 ps        78 / 113 ps        mean / worst, routed
core skew / insertion, slow        0.462 / 2.549 ns   0.485 / 2.451 ns   make check-clocks
core skew / insertion, fast        0.191 / 1.048 ns   0.197 / 0.988 ns   make check-clocks
afe skew / insertion, slow         0.207 / 1.446 ns   0.225 / 1.444 ns   make check-clocks
afe skew / insertion, fast         0.085 / 0.593 ns   0.087 / 0.590 ns   make check-clocks
setup, slow                        +0.404 ns          +0.302 ns          sign-off slack check
hold, fast / slow                  +0.076 / +0.252 ns +0.076 / +0.253 ns sign-off slack check
electrical                         28 of 28           28 of 28           sign-off
router violations, overflow        0, 0               0, 0               route stage
placed cells                       93,831             93,750             final stage
================================== ================== ================== ========================

The power method was the same for both layouts: report_power in the layout
tool on the final database, parasitics extracted with the kit's rules and not
scaled, typical corner, func mode, clocks at their SDC periods and every
input at an activity of 0.1. It gives the clock tree a smaller share than
sign-off's workload run (14.25 against 23.2 mW on the same layout), so only
the difference between the two columns means anything. The sequential group
did not change (72.7 and 72.6 mW), although the clock edges are slower.

Insertion and skew are the worst of func and capture mode, which is capture
mode at either corner. Skew rose by 23 ps in the core tree and by 18 ps in
the afe tree, and core insertion fell by 0.1 ns.

Setup lost 0.10 ns at sign-off. The worst path is now an input, not the
CORDIC path of before::

  setup/capture/slow_1p08V_125C: 0.30192 ns (at least 0),
    report_ready to u_tracker.u_report_fifo.out_data[10]$_DFFE_PP0P_/D

The budget of report_ready counts from the mean clock arrival of the core
registers (2.25 ns at the reference register of this path), and the clock of
the capturing FIFO register arrives at 1.99 ns with the early derate. The
same input was 0.09 ns better before at the typical corner (+1.521 against
+1.430 ns in capture mode), where it was already the worst path. The target
is still met, so we kept the change.

Not checked
-----------

Sign-off's power, clocks (clock slew and port skew) and the other checks were
not run on the new layout, nor the equivalence check and the gate-level
simulations. The finish stage traced all 19 scan chains as listed. The clock slew at the typical corner was taken from our own
power session instead (worst 113 ps, at an SRAM edge register). The
README's figures still describe the signed-off layout, and a whole sign-off
run is needed before this layout replaces it.

The SRAM edge-register leaves are sg13g2_buf_2 driving 8 registers along the
macro edge. They give the worst register clock slew of the core tree
(181 ps at the slow corner with placement parasitics) and were left as they
are.
