Control trees and spare cells (release 1.1)
===========================================

On the 1.0 layout timing repair had grown the reset and ``scan_en`` nets
into chains of mixed buffers. The recovery path from ``u_core_rst.sync`` to
``u_mixer.u_full_sync`` passed the bypass mux and 23 buffers in series, and
``scan_en`` reached its loads through 1,259 buffers and 627 inverters over 25
levels. Release 1.1 builds these nets as planned trees before repair, and
places spare cells for a later metal-only change.

These runs were made on the 1.0 synthesized netlist in a separate build, from
the place stage on, to judge the trees and spares alone. The gated design
was then laid out with both (runs/power_gating.rst).

Trees
-----

``flow/control_trees.tcl`` runs in the clock-tree stage, after the port
buffers and before ``repair_design``. Its roots are found by query: the nets
behind the ``scan_en`` and ``test_mode`` port buffers, and the output of every
test-mode bypass mux of a reset synchronizer. The buffers that synthesis and
placement left on these nets are removed. The loads are then halved across
the longer side of their box until each group has at most 8 pins (the
Liberty fanout limit), each group gets a buffer at its centroid, and the
buffer inputs are grouped again level by level up to the root. Each buffer
is the smallest of ``buf_4``, ``buf_8`` and ``buf_16`` whose drive resistance
times its load stays under 0.1 ns. The buffers and tree nets are then kept
from repair (``set_dont_touch``), and the stage summaries list no slew,
capacitance or fanout violator on a tree net.

Routed layout at the slow corner, from ``scripts/control_tree_stats.tcl``.
Levels count every repeater from the root, and the delay runs from the root
pin to the latest sink.

============== ====== ============================ ====== ======== ================= ====== ========
net            sinks  1.0 repeaters                levels delay    1.1 repeaters     levels delay
============== ====== ============================ ====== ======== ================= ====== ========
scan_en        10,962 1,259 buf, 627 inv           25     12.33 ns 1,570 buf         6      2.65 ns
test_mode      15     21 buf                       17     3.45 ns  4 buf             3      0.84 ns
u_core_rst     731    190 buf, 1 inv               23     4.60 ns  107 buf, 1 inv    5      1.04 ns
u_afe_rst      37     12 buf                       6      1.18 ns  6 buf             2      0.39 ns
u_ring_rst     25     4 buf                        3      1.28 ns  5 buf             2      0.39 ns
u_core_pin_rst 12     1 buf, 3 inv                 3      1.02 ns  1 inv             1      0.96 ns
============== ====== ============================ ====== ======== ================= ====== ========

The worst recovery path now passes the mux and four tree buffers with
5.536 ns of slack, against 1.954 ns through 23 buffers. The slowest
transition at a scan-enable pin fell from 1.404 ns to 0.264 ns. ``make
check-scan-enable`` passed with a core fall margin of 15.549 ns at the slow
corner, against 10.128 ns in 1.0.

Spare cells
-----------

``flow/spare_cells.tcl`` runs after global placement and before the chains
are stitched. Each domain's region is the box of the middle 96% of its
placed flops, and groups stand on evenly spaced rows over it: 40 over the
core logic, 6 along the buffer channel of the capture unit and 4 in the north
band by the ring node. A group holds a clock gate, four scan flops, three
``nand2_1``, three ``nor2_1``, three ``inv_1``, one each of ``inv_2``,
``mux2_1``, ``buf_1`` and ``buf_2`` (the most used drive of each kind in the
1.0 netlist), and its tie cells. That is 950 spare cells, 1.0% of the
instances, and 300 ties.

The plan tied each spare gate's enable and test enable low. The timer then
takes the gated clock as a constant, and ``make check-clocks`` failed in
every mode::

    capture slow   core  core_clk  10393      2.079      2.516    3.000    0.437    0.600  FAIL
      160 sinks carry another clock, such as spare_core_21_sdfrbpq_1_0/CLK ()

The enables now come from a fifth flop of each group whose reset is tied
asserted, so it holds 0 from power-up. The timer does not see through the
flop, the gated clock propagates, and in silicon the gate stays closed. An
ECO frees the gate by moving its enable to a tie cell or the new logic. The
spares stay out of the chains, and the floorplan check reports them::

    PASS chains coverage    10958 scan flops in the layout, 10958 listed, 250 spare flops outside the chains, 0 faults

Checks on that layout
---------------------

============================ ======= =====================================================
check                        result  figures
============================ ======= =====================================================
``make check-scan-enable``   PASS    core fall margin 15.549 ns slow, 15.461 ns fast
``make check-floorplan``     PASS    250 spare flops outside the chains
``make check-clocks``        PASS    core skew 0.427 ns, insertion 2.123 ns (func, slow)
``make equivalence``         PASS    routed netlist against the RTL, exit 0
sign-off ``--only equiv``    PASS    6 of 6 items
sign-off ``--only lvs``      PASS    13 of 13 items
router, antennas             PASS    0 and 0
============================ ======= =====================================================

The first logic proof stopped before it started, because synthesis could not
read the routed netlist: tree buffers and tie cells had the names of the nets
that they drive, which the database allows and a Verilog reader does not. The
nets now carry a ``_net`` suffix.
