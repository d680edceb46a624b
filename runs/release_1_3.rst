Release 1.3 run
===============

Release 1.3 is a new set of all masks. It carries the function of release
1.2 into the sources (``reports_lost`` and its gate are ordinary RTL of the
register file, on its core reset and in core chain 11 at position 351),
limits data transitions to 1.13 ns, builds the SRAM read clocks for +0.30 ns
of setup and puts the spare groups on a regular grid. Ports, registers, clocks, modes,
outline, macros and their places are those of 1.1.

Release run
-----------

The release run checked commit 5787d4c out into an empty folder and ran
``make signoff SIGNOFF_ARGS=--record``. It rebuilt every stage, ran the
sign-off command with the kit's extra DRC rules on cores 4 to 14 and the own
checks of the layout beside it, and ended with exit 0 in 6,594 s::

    PASS  electrical   28 of 28 items passed, 680 s
    PASS  slack        57 of 57 items passed, 694 s
    PASS  clocks       27 of 27 items passed, 1421 s
    PASS  mutants      2 of 2 items passed, 4077 s
    PASS  drc          3 of 3 items passed, 5773 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dinard_mps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks: passed

Its routed DEF equals that of the working build on which the checks below
were first run (sha256 cad2e2e0...). ``--record`` renewed
``runs/signoff.csv``. ``signoff run signoff/dinard_mps.toml
--release`` on the same build then gave SIGNOFF PASS in 2,802 s, with
nothing open::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dinard_mps: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It leaves out the kit's extra DRC rules for a release of over 10,000 cells
(the first run passed them) and notes that the bench check's twelve runs
took 42 s on the loaded machine. CI (``.ci/run`` on a fresh clone of
e8782db with an empty HOME) passed 18 steps with 0 failures in 2,445 s on 4
cores beside it.

A first release run, of commit 1f42aaf, was stopped after its own checks
failed on the hand-off comparison. Eight figures of the afe and ring inputs
in shift were over the 50 ps limit, with the model's slack 0.060 to
0.077 ns above the block's for setup and 0.057 ns below for hold. In shift
one ``scan_clk`` reaches all three trees, and the model times every input
from the mean arrival over all registers, which the core sets. Commit
4ce4344 gives those rows a written reason, and the comparison then passed
174 of 174 figures on that build. CI on a fresh clone of 1f42aaf passed 17
of 18 steps, the hand-off step being the one that failed, in 2,934 s on 4
cores beside the release run.

Runs that decided something
---------------------------

**First layout.** The constraints limit data transitions to 1.13 ns, and
repair aims at about 1.0 ns (a 12% margin) at placement, after the trees and
on the global routes. The new repair stage reads the extraction of the
routed database, repairs again and routes the changed nets. Each SRAM read
port's clock pin and its edge-register leaves hang on one parent buffer.
The flow had to stop the tree builder from copying buffers of the clock
network (``-no_gate_clones`` in the layout tool's options). In 1.1 it had
split each port's branch buffer into up to five copies, fed from different
branches of the tree, so that ``B_CLK`` of ``u_buf1`` arrived 0.32 ns after
its registers::

    2.218 ^ clone_4_edge_u_buf1_u_mem_B_branch13051/X (sg13g2_buf_4)
    2.333 ^ u_buf1.u_mem/B_CLK
    ...
    9.726 ^ clkbuf_leaf_1_edge_u_buf1_u_mem_B_branch13052/X (sg13g2_buf_16)
    9.823 ^ u_mixer.buf_edge[1][20]$_DFF_P_/CLK
    0.172   slack (MET)

On the first layout the buffer reads had +0.556 ns at sign-off, no data net
was over 1.0 ns at slow (worst 0.981 ns), and sign-off's electrical check
passed 28 of 28. Its clock check failed on one register clock pin at the
typical corner::

    fail slew/func/typ_1p20V_25C: 174.23 ps (at most 150), u_refgen.g_slot[1].data[20]$_DFF_P_/CLK; 1 of 11217 pins over

**Clock pins in the repair stage.** The repair stage then took every tree
driver with a register clock pin over 0.175 ns at slow to the next drive
strength. Sign-off still read 168.7 ps at the same pin. The leaf driver was
already ``sg13g2_buf_8`` on 1.57 mm of wire to four registers of a gated
bank, and the flow read only 0.157 ns at slow there. The platform's RC
script gives every via a tenth of the resistance that the technology LEF
states (Via1 2 ohm against 20), and sign-off extracts with the LEF's values.
With those the flow reads 0.209 ns at that pin.

**Extraction with the LEF's vias, spare grid.** The routed stages now
extract with the LEF's via resistances, and a driver that is already the
strongest buffer gets a new buffer at its far pins. The spare groups moved
to a regular grid (see "Spare distance"). Sign-off's slack, electrical and
clock checks passed (setup +0.547 ns, hold +0.075 ns), but ``make
check-clocks`` failed the core insertion in capture at slow::

    capture slow   core  core_clk  10594      2.517      3.033    3.000    0.516    0.600  FAIL

Two trials of the tree stage on the same placement showed the cause. With
the spare groups snapped to flops as in 1.1, the builder's estimate of the
core tree ended at 2.702 ns. On the grid it ended at 2.832 ns, because
remote spare gates are sinks of the tree and every branch is balanced to
them. Letting the builder copy buffers again, with the parents marked
dont_touch, gave 2.828 ns and 292 copies of the edge leaves, so the copies
were not the cause.

**Edge leaves and late leaves.** Two changes followed. The edge-register
leaves are ``sg13g2_buf_4``, because the builder had put an
``sg13g2_buf_16`` under each ``sg13g2_buf_2`` leaf and made those registers
among the latest of the core. And the repair stage strengthens the leaf
driver of every register clock pin later than 2.88 ns on ``core_clk`` (2.58
ns on ``afe_clk``) at slow in func, 0.12 ns inside the target for the
capture mode's extra OCC delay. Its two rounds resized 1,450 leaf drivers
and left 390 pins after 2.88 ns, with the latest at 2.925 ns in func and
2.978 ns in capture. That is the layout of the release.

=================================== =============== ========== ========== ===============
run                                 sign-off setup  hold       insertion  result
                                                               (capture,
                                                               slow)
=================================== =============== ========== ========== ===============
first layout                        +0.556 ns       +0.075 ns  n/a        clock pin 174 ps
                                                                          at typical
clock pins resized                  n/a             n/a        n/a        clock pin 169 ps
                                                                          at typical
LEF vias, far pins, spare grid      +0.547 ns       +0.075 ns  3.033 ns   insertion over
                                                                          3.0 ns
edge leaves, late leaves            +0.468 ns       +0.076 ns  2.978 ns   all pass
=================================== =============== ========== ========== ===============

Release 1.2 and release 1.3
---------------------------

Release 1.2's clock figures are given as the 1.1 release measured them, and
in parentheses with the LEF's via resistances, which the 1.3 checks use.
1.2's worst data slew is read against the 1.13 ns limit.

====================================== ==================================== ==================================== ====================
figure                                 release 1.2                          release 1.3                          limit or goal
====================================== ==================================== ==================================== ====================
setup at slow (sign-off)               +0.176 ns                            +0.468 ns                            +0.30 ns (1.3 goal)
hold at fast (sign-off)                +0.076 ns                            +0.076 ns                            0 ns
worst data transition at slow, margin  2.109 ns, -0.979 ns                  0.977 ns, +0.153 ns                  1.13 ns
worst data transition at fast, margin  0.693 ns, +0.437 ns                  0.807 ns, +0.323 ns                  1.13 ns
worst clock-path slew at slow, margin  0.242 ns, +0.058 ns                  0.270 ns, +0.030 ns                  0.3 ns
clock pin slew at typical (sign-off)   under 150 ps                         109 ps                               150 ps
buffers added by slew repair           1,577 (1,290 placement, 287 global   1,830 (1,485 placement, 28 trees,
                                       route)                               314 global route, 3 repair stage)
hold buffers                           1,957                                3,168 (1,133 in the repair stage)
clock leaf drivers resized after       none                                 1,450
routing
placed cells (sign-off)                83,690                               85,721
cell area (sign-off)                   1,422,700 um2                        1,457,705 um2
utilization (sign-off)                 61.9%                                62.8%                                62%
workload power                         41.1 mW                              42.3 mW                              60 mW
clock / sequential power               9.0 / 17.1 mW                        9.7 / 16.6 mW                        reported
static IR drop                         0.054% (0.64 mV)                     0.21% (2.52 mV, VSS)                 3%
core skew / insertion (capture, slow)  0.399 / 2.607 ns (0.399 / 2.687 ns)  0.471 / 2.978 ns                     0.6 / 3.0 ns
afe skew / insertion (capture, slow)   0.311 / 1.934 ns (0.307 / 1.966 ns)  0.304 / 2.055 ns                     0.5 / 2.7 ns
spare distance core / afe / ring       605.3 / 385.4 / 160.4 um             330.1 / 171.5 / 204.1 um             350 um core
mutants, all / control (own runs)      26 / 17 (28 with the 1.2 runs)       28 / 17                              28 / 17 (1.3 target)
coverage, lines / branches             99.8% / 98.9%                        99.8% / 98.9%                        90% / 90%
update latency                         1,087 cycles                         1,087 cycles                         1,200
====================================== ==================================== ==================================== ====================

Worst paths
-----------

From ``scripts/worst_paths.py`` on the sign-off timing reports of the release layout, in ns::

    capture: setup at slow_1p08V_125C, hold at fast_1p32V_m40C
      setup +0.468 ns  u_buf2.u_mem -> u_mixer.buf_edge[2][7]$_DFF_P_ (core_clk)
            launch clock 2.554, data 6.929 in 2 stages (largest 6.928 RM_IHPSG13_2P_512x32_c2_bm_bist), capture clock 2.481
      setup +0.469 ns  u_buf2.u_mem -> u_mixer.buf_edge[2][6]$_DFF_P_ (core_clk)
            launch clock 2.554, data 6.928 in 2 stages (largest 6.927 RM_IHPSG13_2P_512x32_c2_bm_bist), capture clock 2.481
      setup +0.470 ns  u_buf2.u_mem -> u_mixer.buf_edge[2][11]$_DFF_P_ (core_clk)
            launch clock 2.554, data 6.924 in 2 stages (largest 6.924 RM_IHPSG13_2P_512x32_c2_bm_bist), capture clock 2.478
      hold  +0.076 ns  u_occ_core.u_shift_sync.meta$_DFF_PN0_ -> u_occ_core.u_shift_sync.q$_DFF_PN0_ (core_clk)
            launch clock 0.970, data 0.106 in 2 stages (largest 0.106 sg13g2_dfrbpq_1), capture clock 1.073
    func: setup at slow_1p08V_125C, hold at fast_1p32V_m40C
      setup +0.468 ns  u_buf2.u_mem -> u_mixer.buf_edge[2][7]$_DFF_P_ (core_clk)
            launch clock 2.504, data 6.929 in 2 stages (largest 6.928 RM_IHPSG13_2P_512x32_c2_bm_bist), capture clock 2.436
      setup +0.469 ns  u_buf2.u_mem -> u_mixer.buf_edge[2][6]$_DFF_P_ (core_clk)
            launch clock 2.504, data 6.928 in 2 stages (largest 6.927 RM_IHPSG13_2P_512x32_c2_bm_bist), capture clock 2.436
      setup +0.470 ns  u_buf2.u_mem -> u_mixer.buf_edge[2][11]$_DFF_P_ (core_clk)
            launch clock 2.504, data 6.924 in 2 stages (largest 6.924 RM_IHPSG13_2P_512x32_c2_bm_bist), capture clock 2.433
      hold  +0.076 ns  u_occ_core.u_shift_sync.meta$_DFF_PN0_ -> u_occ_core.u_shift_sync.q$_DFF_PN0_ (core_clk)
            launch clock 0.970, data 0.106 in 2 stages (largest 0.106 sg13g2_dfrbpq_1), capture clock 1.073
    shift: setup at slow_1p08V_125C, hold at fast_1p32V_m40C
      setup +6.843 ns  u_occ_core.count[1]$_DFFE_PN0P_ -> u_occ_core.count[1]$_DFFE_PN0P_ (core_clk)
            launch clock 2.562, data 0.511 in 4 stages (largest 0.317 sg13g2_dfrbpq_1), capture clock 2.318
      setup +6.846 ns  u_occ_core.count[1]$_DFFE_PN0P_ -> u_occ_core.count[0]$_DFFE_PN0P_ (core_clk)
            launch clock 2.562, data 0.505 in 4 stages (largest 0.317 sg13g2_dfrbpq_1), capture clock 2.318
      setup +7.082 ns  u_occ_core.u_shift_sync.meta$_DFF_PN0_ -> u_occ_core.u_shift_sync.q$_DFF_PN0_ (core_clk)
            launch clock 2.562, data 0.288 in 2 stages (largest 0.288 sg13g2_dfrbpq_1), capture clock 2.318
      hold  +0.076 ns  u_occ_core.u_shift_sync.meta$_DFF_PN0_ -> u_occ_core.u_shift_sync.q$_DFF_PN0_ (core_clk)
            launch clock 0.970, data 0.106 in 2 stages (largest 0.106 sg13g2_dfrbpq_1), capture clock 1.073

Buffer reads
------------

``make report-reads`` on the release layout. The lead is the clock pin's
arrival before the earliest of its registers at the given corner (late
arrivals). The unshared path lists the cells below the last common driver,
from the top, on the pin's side and on the registers' side.

==================== ==== ==== ========= ========= ======== ====== ===== ========= ============= ==============
read                 port regs lead slow lead fast pin slew access setup hold fast pin side      register side
==================== ==== ==== ========= ========= ======== ====== ===== ========= ============= ==============
g_ref[0].u_ref.u_mem A    64   0.118     0.052     0.050    5.465  1.841 1.727     buf_2 > buf_2 buf_4 > buf_4
g_ref[1].u_ref.u_mem A    64   0.114     0.050     0.049    5.472  1.841 1.739     buf_2 > buf_2 buf_4 > buf_4
g_ref[2].u_ref.u_mem A    64   0.136     0.059     0.051    5.494  1.828 1.731     buf_2 > buf_2 buf_4 > buf_4
g_ref[3].u_ref.u_mem A    64   0.052     0.029     0.055    5.468  1.766 1.741     buf_2 > buf_2 buf_4 > buf_4
g_ref[4].u_ref.u_mem A    64   0.075     0.036     0.052    5.468  1.798 1.735     buf_2 > buf_2 buf_4 > buf_4
g_ref[5].u_ref.u_mem A    64   0.080     0.042     0.052    5.489  1.788 1.747     buf_2 > buf_2 buf_4 > buf_4
u_buf0.u_mem         B    24   0.205     0.082     0.065    6.920  0.487 2.199     buf_2         buf_8 > buf_8
u_buf1.u_mem         B    24   0.220     0.088     0.065    6.924  0.494 2.189     buf_2         buf_8 > buf_16
u_buf2.u_mem         B    24   0.190     0.076     0.073    6.929  0.465 2.200     buf_2         buf_8 > buf_8
u_buf3.u_mem         B    24   0.216     0.089     0.065    6.920  0.491 2.192     buf_2         buf_8 > buf_16
u_coef.u_mem         A    64   0.124     0.070     0.053    5.455  1.837 1.709     buf_2 > buf_2 buf_4 > buf_16
u_store.u_mem        A    32   0.219     0.093     0.062    5.428  1.984 1.704     buf_2         buf_8 > buf_16
==================== ==== ==== ========= ========= ======== ====== ===== ========= ============= ==============

Times are in ns, slews and access at slow, setup at slow and hold at fast in the functional mode.
The unshared cells are those below the parent buffer, ``buf_2`` for ``sg13g2_buf_2`` and so on.

Slews
-----

``make report-slews`` on the release layout, every mode at slow and fast::

    mode     corner worst data   margin data over worst clock   margin clock over  time s  result
    func     slow        0.977    0.153         0        0.27     0.03          0     3.4  PASS
    func     fast        0.807    0.323         0       0.181    0.119          0     3.7  PASS
    shift    slow        0.977    0.153         0        0.27     0.03          0     4.6  PASS
    shift    fast        0.807    0.323         0       0.181    0.119          0     4.5  PASS
    capture  slow        0.977    0.153         0        0.27     0.03          0     5.8  PASS
    capture  fast        0.807    0.323         0       0.181    0.119          0     5.4  PASS

Spare distance
--------------

``make spare-distance`` on the release layout, with no spare taken:

====== ========= ============== ======== ======== ==========================================
domain registers nearest        1.3 (um) 1.2 (um) register
====== ========= ============== ======== ======== ==========================================
core   10382     any group      330.1    605.3    ``u_mixer.ref_edge[2][0]$_DFF_P_``
core   10382     free flop      344.6             ``u_mixer.ref_edge[1][37]$_DFF_P_``
core   10382     free 2-in gate 345.2             ``u_mixer.ref_edge[6][30]$_DFF_P_``
afe    468       any group      171.5    385.4    ``u_capture.g_even[9].sample[0]$_DFF_P_``
afe    468       free flop      172.2             ``u_capture.g_even[21].sample[0]$_DFF_P_``
afe    468       free 2-in gate 191.3             ``u_capture.g_even[9].sample[0]$_DFF_P_``
ring   109       any group      204.1    160.4    ``u_ring.ring_out_data[6]$_DFF_PP0_``
ring   109       free flop      209.0             ``u_ring.ring_out_data[3]$_DFF_PP0_``
ring   109       free 2-in gate 222.2             ``u_ring.wdata[28]$_DFFE_PP_``
====== ========= ============== ======== ======== ==========================================

The ring misses the 160.4 um of release 1.2. Three placements were tried.
The 1.1 method (groups at flops along the domain's region) gives 287.6 um on
this placement. The grid over the 50 um tiles that hold ring flops gives
204.1 um, and a search over the grid's rows, shift and offset found no grid
under 202 um. The ring's flops span about 700 x 450 um, with three flops by
the north ports 250 um west of the rest, and four groups cannot cover that
area within 160 um: each covers at most 2 x 160\ :sup:`2` um2 in the
Manhattan measure, 205,000 um2 together against 315,000. The figure stands
open in ``tb/pending``.

Not checked
-----------

- The density rules of the kit's DRC were not run.
- The IR figure assumes an ideal supply at every TopMetal1 strap pin.
- The insertion figures of the 1.3 checks use the LEF's via resistances, and
  those of 1.1 and 1.2 in the README the platform's, so the two columns are
  not read the same way. The parenthesized 1.2 figures above are read the
  same way.
