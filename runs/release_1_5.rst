Release 1.5 run
===============

Release 1.5 closes ``dinard_mps`` at a core clock of 144 MHz (6.9444 ns).
``dinard_mps_tall`` stays a 128 MHz macro and is laid out again from the same
RTL. Both grades take the core period from ``CORE_PERIOD_NS``, which the
Makefile sets for each layout and the sign-off configurations set for each
mode.

What fails first
----------------

Before any RTL change we ran the 1.3 RTL and flow at 6.9444 ns through
routing (commit 1dc8885, ``make BUILD=... LAYOUT=base route`` on 8 threads,
in a scratch folder). Global routing had no overflow, and setup at slow was
short at every stage:

=====================  ========  =========  ==========
stage                  WNS (ns)  TNS (ns)   hold fast
=====================  ========  =========  ==========
placement, ideal       -0.54     -51.2
trees and repair       -0.385    -44.5      +0.051
global route           -0.393    -41.1      -0.096
global route repaired  -0.393    -38.8      +0.072
routed, extracted      -0.355    -42.1      -0.005
=====================  ========  =========  ==========

The endpoints under the +0.30 ns goal fall into a few classes. Worst slack and
count per class, func and shift at slow, after the trees (placement
parasitics) and after routing (extracted):

======================================================  ======================  =================
class (start to end)                                    after trees             routed
======================================================  ======================  =================
buffer reads, ``B_DOUT`` to ``buf_edge``                -0.385, 96              -0.355, 96
``report_ready`` to the report FIFO's ``out_data``      -0.334, 64              -0.277, 64
``report_ready`` to ``count``, ``store_count``          -0.291, 9               -0.059, 8
lane ``restart_q`` to ``acc_i``, ``acc_q`` (M4)         -0.098, 37              -0.119, 45
CORDIC ``stage_x`` to ``stage_y``, iteration 9 to 10    -0.027, 4               -0.047, 8
CORDIC ``stage_y`` to ``stage_x``                       above +0.30             +0.105, 6
estimator ``phase_q`` to ``history``                    above +0.30             +0.173, 2
tracker gain product, ``gain`` to ``mul_corrected``     above +0.30             +0.187, 3
tracker ``mul_channel`` to ``wt_weighted``              above +0.30             +0.205, 2
register file ``returned_count``                        above +0.30             +0.189, 2
======================================================  ======================  =================

The M3 trees from the sample copies stayed above +0.30 ns in both. The CORDIC
path is a 30-bit ripple of 6.2 ns, and the flow's sizing, which aims at
+0.35 ns, left it negative. Its capture clock also arrived 0.31 ns ahead of
the launch clock.

Integration runs
----------------

The RTL changes came in three steps, each laid out in full at 6.9444 ns with
the base taking the derivative's tree and repair settings. Figures are func
at slow for setup, fast for hold, and capture at slow for the trees (``make
check-clocks``).

==== ===================================== ========= ======== ========= ================== =================
run  change                                setup     hold     overflow  core insertion /   longest core
                                                                        skew               leaf
==== ===================================== ========= ======== ========= ================== =================
1    two-cycle buffer reads, CORDIC        +0.088    +0.052   1 edge    not reached        not reached
     adders, flow settings                 (trees)   (trees)
2    report FIFO and carry-save            +0.636    +0.076   0         2.774 / 0.401 ns   1,589.4 um
     accumulators
3    split of leaves across a macro        +0.533    +0.075   0         2.767 / 0.427 ns   952.2 um
==== ===================================== ========= ======== ========= ================== =================

Run 1 stopped in global routing on one edge short of a track, at the east
table stack (1,500, 1,177 um), among reference generator and table edge
nets. After its trees the worst class was ``report_ready`` at +0.046 ns,
then the coil-drive inputs at +0.258 ns. The buffer reads, the CORDIC and
the M5 loop were no longer among the paths under +0.35 ns.

Run 2 closed setup with 0.336 ns to spare over the goal. The worst paths, all
above +0.63 ns, were ``report_ready`` into the report FIFO (+0.636 ns, 63
endpoints), the tracker's moment product (+0.657 ns), the estimator history
(+0.710 ns) and the M4 trees from the sample copies (+0.711 ns). One core
leaf of the reference generator had four registers below ``u_ref0`` and one
above it, 234 um apart, and its wire ran round the 784 um table for
1,589.4 um. Run 3 splits a leaf whose registers lie across a macro from its
driver. Its longest core leaf was then two ``freq_pen`` registers 940 um
apart on one driver (952.2 um).

The derivative, laid out from the same sources as run 3, met setup with
+0.768 ns but failed its clock check: core skew 0.694 ns in capture at slow
(2.278 to 2.971 ns), between a table's read clock pin, which still led its
registers by a leaf, and the new carry registers of lane 2. Its four buffer
write clocks shared one afe leaf of 971.7 um, and three tree pins of the
table edge leaves read 0.334 ns at slow.

Final layouts
-------------

Three more changes came from the runs above and from a first sign-off pass
on run 3, which was stopped once it had shown the fault below:

- Sign-off's RTL check read the four edge-register banks, declared as one
  array on four clocks, as a memory with four write clocks (``$mem_v2`` in
  no Liberty file). They are four registers now, ``buf_edge0`` to
  ``buf_edge3``, with a select in front of the sample registers.
- Every SRAM clock pin arrives with its edge registers, except the table,
  ``u_store`` and ``u_coef`` pins of the base, which keep their lead. With
  those pins balanced too, the base's core sinks all came about 0.29 ns later
  (3.059 ns of insertion in capture at slow, over the 3.0 ns target), while
  in the derivative the balanced pins took the core skew from 0.694 to
  0.345 ns.
- Long leaves count SRAM clock pins and split from two registers, and the
  repair after routing aims hold at 0.08 ns. Balanced table pins had left
  one table data pin of the derivative at -0.016 ns of hold once routed.

The final layouts were built at commit 66aa7e8 on 8 threads:

=========================== ================ ================
figure                      ``dinard_mps``   ``dinard_mps_tall``
=========================== ================ ================
core period                 6.9444 ns        7.8125 ns
setup, flow, func slow      +0.680 ns        +0.797 ns
hold, flow, fast            +0.113 ns        +0.069 ns
core insertion / skew,      2.783 / 0.439 ns 2.631 / 0.345 ns
capture slow
afe insertion / skew,       2.063 / 0.282 ns 2.080 / 0.281 ns
capture slow
worst tree-pin slew, slow   0.260 ns         0.274 ns
longest leaf, core / afe /  952.7 / 158.6 /  528.2 / 278.3 /
ring                        131.0 um         206.4 um
spare distance, core / afe  340.7 / 131.9 /  327.7 / 197.3 /
/ ring                      95.1 um          110.3 um
placed cells                90,555           89,310
utilization (cells and      63%              62%
macros, flow)
=========================== ================ ================

Sign-off
--------

The first sign-off pass of the final layouts (``make signoff-layout`` for
each, with ``--record``, from 02:41) was stopped after an hour. Its own
checks had passed for both layouts but one: the base's hand-off comparison
read ``ring_rst_n`` at +0.398 ns in func at fast, under the +0.4 ns that the
reset ports' written reason allowed, which is the ring tree's insertion at
fast; the reason's range now starts at +0.3 ns. The sign-off command itself
failed the base's slack::

    FAIL  slack        55 of 57 items passed, 3550 s
            fail setup/func/slow_1p08V_125C: -0.50684 ns (at least 0), u_buf3.u_mem/B_DOUT[20] to u_mixer.buf_edge3[20]$_DFF_P_/D; 96 of 24254 endpoints miss, by 45.15 ns in all

and its timer's log showed why::

    [WARNING STA-0349] instance 'u_mixer.buf_edge0\[*' not found.
    [WARNING STA-0473] no valid objects specified for -to.

The constraints found the edge registers with an escaped bracket, which
matches the names of the layout's own database but not those of the
database that sign-off builds from the DEF. The flow had therefore timed the
reads over two periods and sign-off over one. The pattern is now
``u_mixer.buf_edgeN*``, which matches the 24 registers of each buffer in
both (commit a4dd69b). Sign-off was run again on the same layouts, with
``signoff run ... --record`` for each configuration, and the layouts were
built again from a4dd69b in a scratch folder to see whether the new pattern
changes them.

Both rebuilds gave the same netlists and routed DEFs as the signed builds
(sha256 92068f99... base, 1556df16... derivative). The second sign-off
runs started at 03:44. When this record was written the derivative had
passed every check that had finished (slack 57 of 57, electrical 28 of 28,
bench 18 of 18, LVS 13 of 13, equivalence, coverage, power, RTL, crossings),
and the base had passed bench, RTL, LVS, equivalence, grid, antenna and
placement, with its timing, power, mutants and the extra DRC still running.
Their verdicts are not in this record.


Ring node, outline and the layouts of 2446e25
---------------------------------------------

The ring node registered ``ring_out_frame`` from ``ring_in_frame`` alone.
A ring reset released inside a stream of gapless frames therefore let the
rest of the running frame, and every frame behind it, leave unchanged with
``ring_out_frame`` high, so the next node took them with their hop count
one too low. The node now registers its own framing term (commit 0f8b776),
and the new bench ``tb/ring_reset_tb.sv`` fails on the old node in all
three runs::

    BENCH FAIL: 8 mismatches, first: inside/18 frame B (hop 0, write of 0008): byte 0 left with ring_out_frame 1 as 00, sent as 00
    BENCH FAIL: 7 mismatches, first: boundary/after-p frame Q (hop 0, write of 0008): byte 2 left with ring_out_frame 1 as 00, sent as 00
    BENCH FAIL: 8 mismatches, first: cut/write frame A (hop 0, write of 0008): byte 12 left with ring_out_frame 1 as 89, sent as 89

The locked bench passes 18 of 18 on the mended RTL, with the three new runs
as a further bench.

The hand-off copied ``constraints/clocks.sdc`` with its period read from
``CORE_PERIOD_NS``, and the model SDCs inlined the same line, so a top
without the flow's variable could not read them. The copies now carry each
macro's period as a number (commit eb9a2ca). The hand-off check reads them
with the variable unset, and its case on views with the reference put back
fails as it should::

    Error: func.sdc, 6 can't read "::env(CORE_PERIOD_NS)": no such element in array
    Error: check_handoff.tcl, 146 dinard_mps_func_model.sdc gives no core_clk period as a number

Both layouts were then built in empty folders at eb9a2ca. The floorplan
sized the core from the synthesized cells, and the 1.5 netlist has
1,171,896 um2 of them at 144 MHz against 1,119,215 um2 in 1.3. The die grew
to 2,337.12 x 1,806.84 um (4,222,802 um2), over the outline goal of
4,190,000 um2, and every pin moved. The netlist of a4dd69b, synthesized here
for comparison, gives the same area (75,260 cells), so the outline of the
earlier 1.5 builds rested on the same rule; the earlier record did not give
their die. We stopped that sign-off after 40 minutes. Both configurations had
passed slack (57 of 57), bench, LVS (derivative) and the other early checks,
and both had failed ``electrical`` with 25 of 28 items. Those items were not
read before the next run emptied the folder. The core is now the 1.1 core
that 1.3 and 1.4 keep, 4,742 sites by 464 rows, transposed for the
derivative (commit 2a33c09).

In that outline the base closed, but the derivative missed two targets:

- ``scan_en_tree_5_0_net`` read 1.287 ns of slew at slow (limit 1.13 ns).
  Its root buffer stood at the port in the south-west corner and drove
  three branches up to 2 mm away.
- The core skew was 0.643 ns (target 0.6 ns). Without one spare group the
  registers spread 0.548 ns. Spare group 21 hangs under the latest branch,
  and its gate and five flops on one unbuffered net take about 0.1 ns more
  than a leaf buffer, so its flops came 0.094 ns after every functional
  register.

Commit 2446e25 puts a last tree group that no cell can drive from the
driver at its centroid, with a feed buffer at the driver, and the repair
stage lifts the clock of a spare gate whose flops come after every
functional register to the net above its driver. The derivative's repair
lifted ``spare_core_13_gate``, and the base had no late spare gate. The
base's routed DEF with the lift rule in place equals the one built without
it (sha256 0334cab8...).

=============================== ========== ========== ========== ========== ========== ==========
figure (flow and make           base       base       base       tall       tall       tall
check-clocks, slow)             eb9a2ca    2a33c09    2446e25    eb9a2ca    2a33c09    2446e25
=============================== ========== ========== ========== ========== ========== ==========
die (um)                        2,337.12 x 2,306.88 x as 2a33c09 1,807.32 x 1,784.64 x as 2a33c09
                                1,806.84   1,784.16              2,336.04   2,305.80
setup, func slow (ns)           +0.477     +0.367     +0.438     +0.715     +0.766     +0.627
hold, fast (ns)                 +0.114     +0.115     +0.116     +0.108     +0.011     +0.113
core insertion / skew,          2.866 /    2.972 /    3.017 /    2.867 /    2.991 /    2.852 /
capture (ns)                    0.478      0.456      0.499      0.404      0.643      0.517
afe insertion / skew,           1.933 /    2.103 /    not kept   1.814 /    not kept   1.809 /
capture (ns)                    0.092      0.209                 0.276                 0.247
worst data slew (ns)            0.987      0.950      not kept   1.094      1.287      0.994
=============================== ========== ========== ========== ========== ========== ==========

With the feed, the base's latest core register came at 3.017 ns in capture
at slow, over the 3.0 ns target, although its scan_en root had read 0.950 ns
without it. The feed is therefore the derivative's alone (``TREE_ROOT_FEED``,
commit 654dec3), and the base's layout is again that of 2a33c09: its
repair rounds read the same figures. A rebuild of the derivative from
654dec3 in an empty folder is compared with the signed build below.

The derivative rebuilt from 654dec3 in an empty folder, on 8 threads, gave
the same routed DEF as the build that was signed off (sha256
a0954121...). The second sign-off runs of the 66aa7e8 layouts, described
above, ended with the build machine before their verdicts were read.

Sign-off of the layouts of 654dec3
----------------------------------

``signoff run signoff/NAME.toml --record`` ran on each layout, with the
kit's extra DRC rules, beside the own checks of the same build. Both gave
SIGNOFF PASS, the derivative's in 5,438 s and the base's in 5,746 s::

    PASS  electrical   28 of 28 items passed, 1484 s
    PASS  slack        57 of 57 items passed, 1499 s
    PASS  drc          3 of 3 items passed, 4599 s
    PASS  mutants      2 of 2 items passed, 5746 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS dinard_mps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  electrical   28 of 28 items passed, 2037 s
    PASS  drc          3 of 3 items passed, 4156 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dinard_mps_tall: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================== ======================= =======================
figure (sign-off)               ``dinard_mps``          ``dinard_mps_tall``
=============================== ======================= =======================
setup at slow, func / capture   +0.595 / +0.592 ns      +0.971 / +0.960 ns
hold at fast                    +0.116 ns               +0.114 ns
power on the workload           44.5 mW (clock 9.1,     41.1 mW (clock 8.1,
                                registers 17.6)         registers 16.8)
static IR drop                  0.079%, 0.95 mV, VDD    0.099%, 1.19 mV, VSS
mutants caught, all / control   28 of 30 / 17 of 20     28 of 30 / 17 of 20
coverage, lines / branches      99.8% / 98.6%           99.8% / 98.6%
placed cells, utilization       91,679, 64.7%           89,480, 64.2%
die area                        4,115,843 um2           4,115,023 um2
update latency (workload)       1,088 cycles            1,087 cycles
=============================== ======================= =======================

The worst paths (``scripts/worst_paths.py`` on each run's timing folder)
are the ``report_ready`` input into the report FIFO, in func and capture::

    dinard_mps       setup +0.595 ns  report_ready -> u_tracker.u_report_fifo.out_data[52]$_DFF_PP0_ (core_clk)
    dinard_mps_tall  setup +0.971 ns  report_ready -> u_tracker.u_report_fifo.count[0]$_DFF_PP0_ (core_clk)

Every own check of both layouts passed, with the leaf wires and the
derivative's insertion aim that ``tb/pending`` lists. The base's largest
hand-off rest is 30 ps, at the check's tolerance. ``runs/signoff.csv``
holds the recorded figures of both runs. The density rules of the DRC were
not run.

``signoff run signoff/NAME.toml --release`` on the same builds then gave
SIGNOFF PASS for both, in 3,921 s (base) and 4,008 s (derivative), with the
recorded figures compared (``record`` 17 of 17) and without the kit's extra
DRC rules, as the command does for a release of over 10,000 cells::

    SIGNOFF PASS dinard_mps: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dinard_mps_tall: 30 passed; not applicable: frozen, rebuilt, levels, faults
