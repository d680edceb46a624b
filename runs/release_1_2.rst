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

The release run checked commit 922690d out into an empty folder and ran
``make signoff SIGNOFF_ECO_ARGS=--record``. It rebuilt every stage of 1.1 and
of the ECO, ran the sign-off command on both configurations side by side
with the kit's extra DRC rules, and ran the own checks of both layouts, in
6,181 s with exit 0::

    SIGNOFF PASS dinard_mps: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS dinard_mps_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The routed 1.1 DEF of that build has the digest of the 1.1 release run
(sha256 373a4ad3...), so ``make`` still rebuilds 1.1 byte for byte, and the
ECO DEF equals the one of the working build (sha256 90234124...). The
ECO's figures went into ``runs/signoff.csv``. ``signoff run
signoff/dinard_mps_eco1.toml --release`` on the same build then gave
SIGNOFF PASS in 2,797 s, with nothing open::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dinard_mps_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

It leaves out the kit's extra DRC rules for a release of over 10,000 cells
(the first run passed them) and counts mutants of the design's own runs
only, which catch 26 of 30.

CI (``.ci/run`` on a fresh clone of 8af7187 with an empty HOME) passed 22
steps with 0 failures in 1,395 s.

The frozen check and the ECO's goals::

    PASS  frozen       11 of 11 items passed, 631 s
    PASS  goals        9 of 9 items passed, 0 s
    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 32

==================================== ====================== ====================== ==============
figure                               release 1.1            release 1.2            limit or goal
==================================== ====================== ====================== ==============
setup at slow                        +0.176 ns              +0.176 ns              0 ns
hold at fast                         +0.076 ns              +0.076 ns              0 ns
workload power                       41.2 mW                41.1 mW                60 mW
clock / sequential power             9.0 / 17.2 mW          9.0 / 17.1 mW          reported
IR drop                              0.054% (0.64 mV)       0.054% (0.64 mV)       3%
DRC (main and extra rules), LVS      0, 13 of 13            0, 13 of 13            clean
update latency                       1,087 cycles           1,087 cycles           1,200
mutants, all / control (own bench)   26 / 17                26 / 17                26 / 14
mutants, all (with the new runs)     n/a                    28 of 30
coverage, lines / branches           99.8% / 98.9%          99.8% / 98.9%          90% / 90%
synthesized cells                    71,272                 71,192 (patched RTL)
placed cells, die                    83,690, 4,115,843 um2  83,690, 4,115,843 um2  4,190,000 um2
registers                            10,966                 10,967
==================================== ====================== ====================== ==============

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

======================== ======== ======================================== ========================================
mapping                  changed  router result                            outcome
                         nets
======================== ======== ======================================== ========================================
first spare flop of      34       1 Metal1 spacing violation at the flop's next flop of the group taken
group 37                          Q pin after 16 rounds, at Metal3 and
                                  Metal4 alike
second flop, first taps  34       clean in 20 s                            frozen check: Via3, Metal4, Via4 and
                                                                           Metal5 changed, because 7 of the nets
                                                                           routed again had 1.1 wires there
tapped nets keep their   34       59 cut shorts and spacing violations at  dropped (tools/README.rst)
wires, a branch is                the pins where the branches join
routed
taps below Metal4        32       clean in 20 s                            released
======================== ======== ======================================== ========================================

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
32 nets routed again, the count of changed nets.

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

Worst paths
-----------

The three worst setup paths at slow and the worst hold path at fast of each
mode, from the release run's timing of the ECO layout
(``scripts/worst_paths.py``). They are the paths of 1.1, with the same
slack, since no touched path comes near them::

    capture: setup at slow_1p08V_125C, hold at fast_1p32V_m40C
      setup +0.176 ns  u_buf1.u_mem -> u_mixer.buf_edge[1][20]$_DFF_P_ (core_clk)
            launch clock 2.452, data 6.911 in 2 stages (largest 6.911 RM_IHPSG13_2P_512x32_c2_bm_bist), capture clock 2.149
      setup +0.182 ns  u_buf1.u_mem -> u_mixer.buf_edge[1][21]$_DFF_P_ (core_clk)
            launch clock 2.452, data 6.909 in 2 stages (largest 6.909 RM_IHPSG13_2P_512x32_c2_bm_bist), capture clock 2.150
      setup +0.193 ns  u_buf1.u_mem -> u_mixer.buf_edge[1][23]$_DFF_P_ (core_clk)
            launch clock 2.452, data 6.915 in 2 stages (largest 6.914 RM_IHPSG13_2P_512x32_c2_bm_bist), capture clock 2.165
      hold  +0.076 ns  u_occ_core.u_shift_sync.meta$_DFF_PN0_ -> u_occ_core.u_shift_sync.q$_DFF_PN0_ (core_clk)
            launch clock 0.888, data 0.105 in 2 stages (largest 0.105 sg13g2_dfrbpq_1), capture clock 0.982
    func: setup at slow_1p08V_125C, hold at fast_1p32V_m40C
      setup +0.176 ns  u_buf1.u_mem -> u_mixer.buf_edge[1][20]$_DFF_P_ (core_clk)
            launch clock 2.396, data 6.912 in 2 stages (largest 6.911 RM_IHPSG13_2P_512x32_c2_bm_bist), capture clock 2.099
      setup +0.182 ns  u_buf1.u_mem -> u_mixer.buf_edge[1][21]$_DFF_P_ (core_clk)
            launch clock 2.396, data 6.909 in 2 stages (largest 6.909 RM_IHPSG13_2P_512x32_c2_bm_bist), capture clock 2.101
      setup +0.193 ns  u_buf1.u_mem -> u_mixer.buf_edge[1][23]$_DFF_P_ (core_clk)
            launch clock 2.396, data 6.915 in 2 stages (largest 6.914 RM_IHPSG13_2P_512x32_c2_bm_bist), capture clock 2.115
      hold  +0.076 ns  u_occ_core.u_shift_sync.meta$_DFF_PN0_ -> u_occ_core.u_shift_sync.q$_DFF_PN0_ (core_clk)
            launch clock 0.888, data 0.105 in 2 stages (largest 0.105 sg13g2_dfrbpq_1), capture clock 0.982
    shift: setup at slow_1p08V_125C, hold at fast_1p32V_m40C
      setup +6.770 ns  u_occ_core.count[1]$_DFFE_PN0P_ -> u_occ_core.count[0]$_DFFE_PN0P_ (core_clk)
            launch clock 2.344, data 0.565 in 4 stages (largest 0.315 sg13g2_dfrbpq_1), capture clock 2.120
      setup +6.774 ns  u_occ_core.count[1]$_DFFE_PN0P_ -> u_occ_core.count[1]$_DFFE_PN0P_ (core_clk)
            launch clock 2.344, data 0.567 in 4 stages (largest 0.315 sg13g2_dfrbpq_1), capture clock 2.120
      setup +7.086 ns  u_occ_core.u_shift_sync.meta$_DFF_PN0_ -> u_occ_core.u_shift_sync.q$_DFF_PN0_ (core_clk)
            launch clock 2.344, data 0.284 in 2 stages (largest 0.283 sg13g2_dfrbpq_1), capture clock 2.120
      hold  +0.076 ns  u_occ_core.u_shift_sync.meta$_DFF_PN0_ -> u_occ_core.u_shift_sync.q$_DFF_PN0_ (core_clk)
            launch clock 0.888, data 0.105 in 2 stages (largest 0.105 sg13g2_dfrbpq_1), capture clock 0.982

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

Bench
-----

The patched bench (``eco/tb.patch``) expects ID 0x4D505318 and judges
``STATUS`` bit 4 in every read. Its drop, reset and first-access cases sit
in the ``report_drop`` and ``reset_*`` runs, and four new runs stand in the
ECO configuration as an extra bench: ``lost_race`` (a drop and a clear in
one core cycle), ``full_scale``, ``afe_capture`` and ``pen_six_last``. On
the RTL all 16 runs pass, and on the 1.1 RTL all 16 fail. On the 1.1
netlist, ``make eco-bench-base`` runs ``report_drop`` and it fails as it
must::

    MISMATCH at 142362.900 ns: read of 0000 gave 4d505308, expected 4d505318
    MISMATCH at 137802.900 ns: STATUS 00000002 with reports_lost clear after a burst's reports were dropped
    BENCH FAIL: 11 mismatches

The random-start run on the ECO netlist (``make eco-resets``) passes from
seeds 1 and 2 (232 s and 255 s) and from an unknown start.

Of the 1.1 survivors, ``full_scale`` catches ``sum_q[24]`` stuck at 0 and
``afe_capture`` the inverted ``scan_clk`` input of the afe mode mux (each on
a hand-made mutant of the patched RTL, seeds 1 to 5). ``pen_six_last`` does
not catch ``wt_valid`` stuck at 1 in pen 6's sum enable and stays in as a
listed miss. At 8 pens the estimator writes every pen's word in each
channel, so pen 7's word always follows pen 6's. In the release run the
mutant check caught 28 of 30 with the new runs and 26 of 30 with the
design's own runs, and 17 of 20 control mutants. The survivors are
``~we`` stuck at 1 at the east table's read enable and in ``store_dout``,
``wt_valid`` never reset, ``coef_en`` stuck at 1 and the pen 6 case above,
each argued in the testbench notes.

Checks on the ECO layout
------------------------

All from the release run's own checks (``make own-checks-eco``):

============================= ==================================================================
check                         result
============================= ==================================================================
equivalence with patched RTL  exit 0 in 16 s, x of the reference compared (``golden_x`` free)
floorplan and chains          every item passes; 10,959 flops listed, 249 spare flops outside
                              the chains and ``spare_core_37_sdfrbpq_1_1`` in them
scan shift                    19 chains, 10,959 flops flushed, chain 11 with 650
capture                       8 patterns, 2,672 pulses per root; gated banks loaded by shift in
                              650 cycles, 2,608 pulses per bank
clocks (func, slow)           core 0.399 / 2.548 ns, afe 0.311 / 1.607 ns, clock-path slew
                              0.242 ns, as in 1.1
scan enable                   core fall margin +13.485 ns at slow, as in 1.1
memory-pin resets             0 registers
hand-off                      174 figures compared, 0 failed
data transitions at slow      60 of 80,945 data nets above 1.263 ns, worst ``_017563_`` 2.109 ns
============================= ==================================================================

``make check-clocks`` prints 9,607 of 10,593 core sinks behind clock gates,
as in 1.1. The count takes every register clock pin behind a gate outside
the OCCs, spare flops included, and the ECO's flop was such a sink before.

Review items of 1.1
-------------------

- The hand-off's ring reference is now ``u_ring.answer_data[28]`` (was the
  holding flop ``spare_ring_2_hold``), taken from the domain's own units.
- 60 data nets of the 1.2 layout pass 1.263 ns at slow, the worst at 2.109
  ns. The constraints keep 2.2 ns, and the specification states how the next
  base-layer release derives the limit from the tables.
- The capture bench loads the gated banks' enable registers by shift.
- Spare distances are in "Spare cells" above, for 1.1 and after the change.
- ``make -n`` and ``make -q`` no longer list every stage, and a layout
  without chains no longer redoes the place stage. What made the working
  build redo the place stage twice was not found.
- The gated-sink figures are quoted as ``make check-clocks`` prints them.

runs/review_1_1.rst holds the figures of each item.

Picture
-------

runs/eco1.png shows the region of the change, with the spare cells taken
and the changed nets marked (``make eco-picture``).

Not done
--------

- Via3 and Metal4 are re-cut for the 2 and 5 polygons of
  ``u_ring.wdata[4]``. Keeping them would need the data bit from another
  net, such as the register file's copy of the written word one cycle later,
  which changes when the clear acts.
- The ECO netlist ran the random-start run from two seeds, where the RTL
  runs four.
- The density rules were not run, and the IR figure assumes ideal supplies
  at the TopMetal1 straps.
