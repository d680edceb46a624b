Release 1.1 run
===============

Release 1.1 gates the register banks that hold, builds the reset, ``scan_en``
and tie nets as planned trees and places spare cells. The release run checked
commit 7743da8 out into an empty folder and ran ``make signoff
SIGNOFF_ARGS=--record``, which rebuilt every stage, ran the whole sign-off
with the kit's extra DRC rules and recorded its figures in
``runs/signoff.csv``, then ran the project's own checks. The routed DEF and
the synthesized netlist of that build equal, byte for byte, those of the
working build on which the checks below were first run.

The run gave **SIGNOFF PASS** after 5,519 s in all, with every own check
passing::

    PASS  drc          3 of 3 items passed, 4878 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dinard_mps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock has nothing to compare outside the team's checkout.

=============================== ====================== ======================
figure                          release 1.0            release 1.1
=============================== ====================== ======================
setup at slow                   +0.332 ns              +0.176 ns
hold at fast                    +0.078 ns              +0.076 ns
workload power                  91.5 mW                41.2 mW
clock / sequential power        17.8 / 57.5 mW         9.0 / 17.2 mW
IR drop                         0.083%                 0.054%
DRC (main and extra rules)      0                      0
LVS                             13 of 13               13 of 13
placed cells                    93,294                 83,690
synthesized cells               80,431                 71,272
die                             4,133,145 um2          4,115,843 um2
utilization                     62.3%                  61.9%
mutants (all / control)         27 of 30 / 19 of 20    26 of 30 / 17 of 20
coverage (lines / branches)     99.8% / 99.0%          99.8% / 98.9%
update latency (worst run)      1,087 cycles           1,087 cycles
=============================== ====================== ======================

``signoff run signoff/dinard_mps.toml --release`` on the same build:
**SIGNOFF PASS** after 2,418 s, with nothing open, and the recorded figures
compared (16 of 16)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dinard_mps: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

That run leaves out the kit's extra DRC rules and the density rules, as the
command does for a release of over 10,000 cells. The first run had passed
the extra rules.

Layouts on the way
------------------

Four layouts of the gated RTL failed a check before this one, each on its
own cause:

- With the control trees and spares added, sign-off's electrical check read
  up to 2.839 ns of slew at 21 reset pins against the 2.2 ns data limit.
  About 10,000 reset pins of flops without a reset hung on one tie cell,
  behind chains of up to 26 buffers and inverters that placement and repair
  had built. The flow's own check did not list them, because the timer takes
  a tie net as constant.
- The tie nets built as buffer trees (1,769 buffers) overflowed one edge of
  the global route by one track in the north band, and the flow stopped
  there.
- The ties split into groups of at most 8, each with its own tie cell at the
  group's centroid (1,545 tie cells in place of 2,488 repeaters), routed
  clean, but ``make check-clocks`` read 0.319 ns at a leaf buffer's input
  against the 0.3 ns clock-path limit. A branch driver of a gated slot bank
  drove three leaves up to 300 um apart.
- The tree stage now gives every tree driver whose loads see more than
  0.225 ns by the placement estimate the next drive strength. Two drivers
  were resized, and the worst clock-path slew became 0.242 ns.

Worst paths
-----------

From ``scripts/worst_paths.py`` on the sign-off run's timing reports: the
three worst setup paths at the slow corner and the worst hold path at the
fast corner of each mode, with the launch clock arrival, the data path and
the capture clock arrival in ns.

::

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

In func and capture the B_CLK read of ``u_buf1`` into its edge registers sets
setup. The read takes 6.91 ns, and ``B_CLK`` arrives 0.30 ns after the edge
registers' clock pins, because the tree is now built from the ports and
balances the macro pin with its own insertion delay. In release 1.0 the same
paths had +0.33 ns. The plan's remedy, a later leaf at the edge registers,
was not needed at +0.18 ns. Hold is set by the core OCC's synchronizer, whose
two flops sit next to each other. The ``report_ready`` input, the worst path
of 1.0 at +0.30 ns, reaches ``u_tracker.u_report_fifo.out_data[7]`` with
+0.314 ns in the flow's timing on the extraction (func, slow), and never a
gate's enable.

Power
-----

Sign-off's power check on the workload, in mW, and the breakdown script's
split of the same list:

=============================== ======== ======== ========
class                           1.0      1.1      script
=============================== ======== ======== ========
registers on the plain clock    57.52    7.73     1,142
registers behind a gate         0        9.48     10,074
clock gates                     0        0.52     238
tree above the gates            17.74    6.45     808
tree behind the gates           0        1.84     1,738
logic                           8.46     7.60
SRAMs                           7.83     7.61
all                             91.55    41.24
=============================== ======== ======== ========

The last column counts the instances of each class. The registers and gates
behind a gate include the 250 spare flops and 50 spare gates, which draw
0.09 mW between them. The coil-drive pipeline, which has no enable, draws
3.12 mW, the mixer's SRAM edge registers and sample copies most of the
other 4.6 mW on the plain clock.

Own checks
----------

``make signoff`` ran every own check after the sign-off run, on the same
build, and all passed:

=============================== ==========================================================
check                           result
=============================== ==========================================================
``make check-floorplan``        16 targets, 19 chains, 250 spare flops outside the chains
``make check-gds``              0 TopMetal2 shapes
``make check-clocks``           core skew 0.399 ns, insertion 2.607 ns (capture, slow);
                                afe 0.311 ns and 1.934 ns; clock-path slew 0.242 ns of
                                0.3 ns; 9607 of 10593 core and 447 of 502 afe sinks
                                behind clock gates, spare flops included
``make check-scan-enable``      1,596 buffers on 6 levels to 11,148 pins; core fall margin
                                +13.485 ns (slow)
``make check-sram-pins``        0 asynchronously reset registers two stages from a pin,
                                and its bad cases fail
``make check-handoff``          174 figures compared, 0 failed, and its bad cases fail
``make sims``                   19 chains flushed; capture pulses and the gated banks on
                                both netlists; no unknown control output
``make sim-resets``             four random starts and an unknown one
``make sim-gates``              six gate benches, and each fails with its gate's enable
                                forced on and forced off
=============================== ==========================================================

The clock check counts as behind a gate every register clock pin that a
clock gate outside the OCCs drives, and the spare gates are such gates. Its
lines in every mode and corner read::

    func    slow   core  9607 of the 10593 sinks are behind functional clock gates
    func    slow   afe   447 of the 502 sinks are behind functional clock gates
    func    slow   ring  20 of the 129 sinks are behind functional clock gates

Of these, 200 core, 30 afe and all 20 ring sinks are spare flops
(``spare_<domain>_<group>_...``), which leaves the 9,407 core and 417 afe
registers behind functional gates that the power record counts. The ring has
no functional gate. The sink totals also hold the 12 SRAM clock pins of the
core and the 4 of the afe.

``make equivalence`` (the routed netlist against the RTL, with x values
compared) passed on the working build of the same layout, and CI passed on a
fresh clone of commit 7743da8 with an empty HOME: 17 steps passed, 0 failed,
in 24 minutes.
