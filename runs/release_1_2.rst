Release 1.2 run
===============

Release 1.2 adds the metal revision to ``ID`` and the sticky
``reports_lost`` bit to ``STATUS`` as a metal-only change of the routed 1.1
layout, built from 13 of its spare cells (specification, "Release 1.2
change"). The 1.1 sources and stages are unchanged. The RTL and bench
changes are patches in ``eco/``, and three ECO stages work on the routed 1.1
database (``flow/eco1_edit.tcl``, ``eco1_route.tcl`` and ``eco1_finish.tcl``,
with ``scripts/eco_splice.py`` between the last two).

Release run
-----------

SIGNOFF_SECTION

Mapping and routing
-------------------

The logic was mapped by hand on the 1.1 netlist before the edit stage was
written. A bit-parallel simulation of the netlist over 4,096 random states,
with the ring address biased towards the decoded registers, matched every
net against the terms that the change needs (address is ``STATUS`` or
``ID``, state ``READ`` or ``WRITE``, ``ring_we``, the data bit, the RPTDROP
gate's enable) and their complements. The terms were then taken from nets
that hold them exactly, and the mapping needs no inverter.

The route stage reads the edited DEF in a scratch session, turns every other
routed net into special wiring of its own net, and lets the router route the
changed nets on Metal1 to Metal3. Their wiring is then spliced into the
edited DEF, in which every other net keeps its 1.1 wires. Three mappings were
routed:

=========================== ============== ========================================== ==================================
mapping                     changed nets   router result                              outcome
=========================== ============== ========================================== ==================================
first spare flop of group   34             1 Metal1 spacing violation at the flop's   next flop of the group taken
37                                         Q pin after 16 rounds, at Metal3 and
                                           Metal4 alike
second flop, taps as first  34             clean in 20 s                              frozen check: Via3, Metal4, Via4
mapped                                                                                and Metal5 changed, because 7 of
                                                                                  the nets routed again had 1.1
                                                                                  wires there
keep the tapped nets'       34             59 cut shorts and spacing violations at    dropped, see tool notes
wires, route a branch                      the pins where the branches join
taps below Metal4           32             clean in 20 s                              released
=========================== ============== ========================================== ==================================

The released mapping takes every tap from a net whose 1.1 wires stay below
Metal4 (``_001125_`` for ``ring_we`` low, ``_054603_`` for no ID read,
``_001537_`` for the STATUS address, the flag's own reset buffer in place of
the RPTDROP gate's enable), and moves the ``scan_en`` leaf and the chain link
to nets on Metal1 to Metal3. Only ``u_ring.wdata[4]`` has no such copy, so
Via3 and Metal4 change by its 1.1 wire.

Spare cells
-----------

Distances run from the cell's centre to the other cells on its nets that
are not spares (Manhattan). ``spare_ring_1_nor2_1_2`` joins only spare
cells.

============================= ========= ======= ============ =============
cell                          kind      group   nearest (um) farthest (um)
============================= ========= ======= ============ =============
``spare_core_37_buf_1_0``     buf_1     core_37 68           118
``spare_core_37_buf_2_0``     buf_2     core_37 11           29
``spare_core_37_gate``        slgcp_1   core_37 8            70
``spare_core_37_nand2_1_0``   nand2_1   core_37 60           186
``spare_core_37_nand2_1_1``   nand2_1   core_37 15           236
``spare_core_37_nand2_1_2``   nand2_1   core_37 83           83
``spare_core_37_nor2_1_0``    nor2_1    core_37 289          341
``spare_core_37_nor2_1_1``    nor2_1    core_37 58           58
``spare_core_37_nor2_1_2``    nor2_1    core_37 178          204
``spare_core_37_sdfrbpq_1_1`` sdfrbpq_1 core_37 11           346
``spare_ring_1_nand2_1_1``    nand2_1   ring_1  123          154
``spare_ring_1_nand2_1_2``    nand2_1   ring_1  77           113
``spare_ring_1_nor2_1_2``     nor2_1    ring_1  -            -
============================= ========= ======= ============ =============

``make spare-distance`` gives the largest distance from a register to its
nearest spare group of the same domain. The change takes no group whole,
so the figures of 1.1 stand after it: core 605.3 um (634.1 um to a free
two-input gate), afe 385.4 um, ring 160.4 um (185.1 um to a free flop), each
at ``u_mixer.g_lane[6].u_lane.sum_i[11]``, ``u_capture.g_even[30].sample[2]``
and ``u_ring.ring_out_frame``. Core group 37 has no free two-input gate or
flop left.

Changed nets
------------

The edit changes the connections of 32 nets, 12 of them new:

- new: ``eco1_core_rst_n``, ``eco1_lost_clear``, ``eco1_lost_enable``, ``eco1_lost_hold``, ``eco1_lost_read``, ``eco1_rdata``, ``eco1_rdata_n``, ``eco1_read_n``, ``eco1_scan_en``, ``eco1_status_bit_n``, ``eco1_status_lost_n``, ``u_regfile.reports_lost``;
- tapped or rewired: ``_001125_``, ``_001537_``, ``_001578_``, ``_002124_``, ``_054596_``, ``_054603_``, ``scan_en_tree_1_1210_net``, ``u_core_rst_tree_1_74_net``, ``u_regfile.coef_word[2]``, ``u_ring.wdata[4]``, ``u_tracker.report_dropped``;
- spare ties and the holding flop's enable, which lose pins:
  ``spare_core_37_enable``, ``spare_core_37_high_0_net``, ``spare_core_37_low_0_net``, ``spare_core_37_low_1_net``, ``spare_core_37_low_2_net``, ``spare_core_37_low_3_net``, ``spare_core_37_low_4_net``, ``spare_ring_1_low_2_net``, ``spare_ring_1_low_3_net``.

No net goes over 8 loads. ``eco1_scan_en`` and ``eco1_core_rst_n`` drive 3
each, one sink taken from a full leaf (``u_ring.wdata[9]`` and
``u_regfile.bursts_count[8]``) and the new pins. The frozen check counts
NETS_REROUTED nets routed again.

Touched paths
-------------

Worst slack through each changed net (``make eco-paths``, the flow's
timing on the extraction of each layout), setup at slow and hold at fast in
the functional mode. Tie nets and ``scan_en`` have no timed path.

============================ ========= ========= ======== ========
net                          setup 1.1 setup 1.2 hold 1.1 hold 1.2
============================ ========= ========= ======== ========
``_001125_``                 3.900     3.770     none     none
``_001537_``                 3.600     2.935     none     none
``_001578_``                 3.129     2.928     0.604    0.609
``_002124_``                 4.606     3.757     0.442    0.556
``_054596_``                 1.627     1.181     0.224    0.321
``_054603_``                 1.793     1.088     0.886    0.683
``eco1_core_rst_n``          new       5.058     new      0.478
``eco1_lost_clear``          new       3.325     new      0.690
``eco1_lost_enable``         new       3.325     new      0.333
``eco1_lost_hold``           new       3.325     new      0.333
``eco1_lost_read``           new       2.935     new      0.427
``eco1_rdata``               new       1.181     new      0.321
``eco1_rdata_n``             new       1.181     new      0.321
``eco1_read_n``              new       4.416     new      0.609
``eco1_scan_en``             new       none      new      none
``eco1_status_bit_n``        new       3.325     new      none
``eco1_status_lost_n``       new       2.935     new      0.427
``spare_core_37_enable``     6.684     none      0.215    none
``u_core_rst_tree_1_74_net`` 5.841     5.058     0.357    0.362
``u_regfile.coef_word[2]``   6.192     6.131     0.117    0.137
``u_regfile.reports_lost``   new       5.557     new      0.173
``u_ring.wdata[4]``          6.318     5.687     0.247    0.258
``u_tracker.report_dropped`` 5.643     5.285     0.150    0.184
============================ ========= ========= ======== ========

WORST_PATHS

Layer comparison
----------------

``make check-gds-layers`` compares the 1.2 GDS with the 1.1 GDS of the same
build in 137 s::

    =================== ======== ============ ========== ========== =========
    layer               gds      class        old shapes new shapes differing
    =================== ======== ============ ========== ========== =========
    Activ.drawing       1/0      below Metal1  3,508,589  3,508,589         0
    GatPoly.drawing     5/0      below Metal1  3,041,299  3,041,299         0
    Cont.drawing        6/0      below Metal1  9,498,610  9,498,610         0
    pSD.drawing         14/0     below Metal1    809,689    809,689         0
    DigiBnd.drawing     16/0     below Metal1    170,358    170,358         0
    SRAM.drawing        25/0     below Metal1    132,336    132,336         0
    NWell.drawing       31/0     below Metal1    515,123    515,123         0
    Recog.diode         99/31    below Metal1          8          8         0
    prBoundary.boundary 189/4    below Metal1    221,564    221,564         0
    cell placements     top cell below Metal1    220,995    220,995         0
    Metal1.drawing      8/0      wiring        5,790,626  5,790,640        46
    Metal1.pin          8/2      wiring        1,002,152  1,002,152         0
    Metal1.text         8/25     wiring          743,059    743,059         0
    Metal1.res          8/29     wiring              248        248         0
    Metal2.drawing      10/0     wiring        3,127,985  3,128,226       189
    Metal2.pin          10/2     wiring        1,863,816  1,863,816         0
    Metal2.text         10/25    wiring        1,140,592  1,140,592         0
    Metal2.res          10/29    wiring          360,604    360,604         0
    Via1.drawing        19/0     wiring        2,095,968  2,095,986        74
    Via2.drawing        29/0     wiring        1,185,996  1,186,103       229
    Metal3.drawing      30/0     wiring        1,298,384  1,298,589       105
    Metal3.pin          30/2     wiring        1,028,317  1,028,317         0
    Metal3.text         30/25    wiring          644,077    644,077         0
    Metal3.res          30/29    wiring          184,640    184,640         0
    Via3.drawing        49/0     wiring          620,878    620,873         5
    Metal4.drawing      50/0     wiring          191,102    191,094         2
    Metal4.pin          50/2     wiring            2,100      2,100         0
    Metal4.text         50/25    wiring            2,100      2,100         0
    Via4.drawing        66/0     wiring          295,219    295,219         0
    Metal5.drawing      67/0     wiring           72,659     72,659         0
    TopVia1.drawing     125/0    wiring           34,724     34,724         0
    TopMetal1.drawing   126/0    wiring            8,773      8,773         0
    TopMetal1.pin       126/2    wiring               46         46         0
    TopMetal1.text      126/25   wiring                2          2         0
    TEXT.drawing        63/0     text          1,788,352  1,788,352         0
    =================== ======== ============ ========== ========== =========

Nothing below Metal1 differs, Cont included, and the cell placements are the
same. The changed masks are Metal1, Via1, Metal2, Via2, Metal3, Via3 and
Metal4. ``make check-gds-layers-case`` moves the filler
``sg13g2_fill_8`` at (15.360, 15.120) um by one site, and the comparison
fails on it as it must.
