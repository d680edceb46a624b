Register clock gating (release 1.1)
===================================

Release 1.0 draws 91.5 mW in the sign-off power check (workload run on the
routed netlist, func mode, typical corner), against about 60 mW in the plan.
This record measures where the power goes, chooses the banks to gate and
states the expected saving before the first gated layout. Later sections
give the layouts and sign-off runs.

Where the power goes in 1.0
---------------------------

``scripts/power_breakdown.py`` reads the power check's per-instance list
(``build/signoff/dinard_mps/power/instances.tsv``) and the routed netlist, and
sorts every instance by unit and class. The clock tree is every buffer on the
way from an OCC or ring-mux output to a clock pin, and is split at each
functional gate once there are gates. Synthesized logic cells carry no unit
name, so all logic counts under ``top``. The run used the list of the third
whole sign-off run (layout of commit 27b8a8e), in mW:

============== ========== ========== ==========
unit            registers  tree       SRAMs
============== ========== ========== ==========
core tree                  16.57
afe tree                   1.08
ring tree                  0.08
u_tracker       17.14
u_mixer         14.62
u_estimator     10.70
u_refgen        7.93
u_coil_pipe     2.64
u_regfile       2.26
u_capture       2.03
u_ring          0.11
tables (u_ref)                        7.02
other SRAMs                           0.81
all             57.52      17.74      7.83
============== ========== ========== ==========

Logic takes the remaining 8.46 mW. The 10,966 registers draw 5.2 uW each on
average, almost all of it internal power at the clock pin. The 1,325 leaf
buffers of the core tree draw 12.5 mW of the 16.6 mW.

The same script reads the activity that the power check used and gives each
register bank's change duty, the share of its clock's cycles in which a bit
of the bank changes. A register that loads an equal value does not change, so
this is a lower bound of the enable duty. The largest banks:

========================================= ======= ========
bank                                       flops   change
========================================= ======= ========
u_tracker.u_report_fifo.store               960    0.000
u_estimator.g_unit.history                  496    0.076
u_estimator.g_unit.u_cordic.x, y, z         1200   0.07-0.10
u_capture.even_sample                       384    0.005
u_mixer.g_lane.u_lane.ref_q                 384    0.097
u_mixer.ref_edge (SRAM edge registers)      384    0.097
u_refgen.slot_data                          384    0.003
u_mixer.g_lane.u_lane.acc_i, acc_q          448    0.09
u_mixer.hold_i, hold_q                      448    0.01
u_tracker sums (six banks)                  1,168  0.001-0.002
u_coil_pipe.mid_data, out_data              256    0.500
========================================= ======= ========

The SRAM views draw clock power only while their enables are high (the
tables' 7.0 mW is real read and write energy), so gating an SRAM clock pin
saves nothing. The coil-drive pipeline changes in half the cycles and has no
enable.

Choice of banks
---------------

We gate every bank of 8 or more registers that holds in most cycles of the
workload, with the kit's gate ``sg13g2_slgcp_1`` through ``mps_clock_gate``.
A gate draws about 1.9 uW with its clock running and occupies 31 um2, which
equals the clock-pin power of less than half a register and the area of two
enable multiplexers. The smallest bank is still 8 registers, because a gate
with fewer loads leaves its leaf of the tree partly empty and the leaf buffer
then costs more than the bank saves. The smallest banks gated are 9 registers
(``u_tracker.u_gate_burst``, ``u_tracker.u_gate_coef_port``).

Left on the plain clock:

- the SRAM clock pins and their edge registers (``u_mixer.buf_edge``,
  ``ref_edge``, the register file's and tracker's read registers), because an
  SRAM clock pin and its edge registers share one gate or none (review T2)
  and the SRAMs draw no clock power while idle;
- the coil-drive pipeline, which has no enable;
- the ring node on ``ring_clk`` (0.11 mW);
- stage valids, state registers, counters that load in most cycles, and banks
  under 8 registers.

With this choice 9,824 of the 10,966 registers sit behind 186 gates. The
workload's enable duty of each gate, from ``make gate-duty`` (the workload run
of the top-level bench with a probe bound into every gate, weighted by the
registers behind each gate in the synthesized netlist):

=============== ======= ======
unit            gated   duty
                flops
=============== ======= ======
u_tracker        3,419  0.007
u_mixer          2,139  0.174
u_estimator      1,954  0.210
u_refgen         1,562  0.079
u_capture          417  0.029
u_regfile          333  0.013
all              9,824  0.096
=============== ======= ======

Expected saving
---------------

At 5.2 uW a register, the gated registers fall from 51 mW to about 5 mW, and
the 1,142 ungated ones keep about 6 mW, so the registers draw about 11 mW.
Most leaf buffers move behind the gates with their registers, and we expect
the trees to fall from 17.7 mW to 5 to 8 mW. The gates add about 0.4 mW.
Logic and SRAMs stay near 16 mW. We expect 32 to 40 mW in all, against the
60 mW goal.

First gated layout
------------------

The first layout of the gated RTL took its trees from the OCC and ring-mux
outputs, as in 1.0, with each gate's branch built by hand ahead of the tree
(leaves of 8 registers, middle buffers up to 4 loads a gate). The builder
takes the nets that it is given and leaves every net behind a gate as it
stands, and it balanced the hand-built branches poorly. At the tree stage:

================================ ============== ==============
core_clk register pins           count          arrival (ns)
================================ ============== ==============
on the plain clock               986            1.591 to 2.118
behind a functional gate         9,407          1.233 to 2.102
================================ ============== ==============

That is 0.885 ns of skew against the limit of 0.6 ns. Built from the clock
ports instead, the builder traces through the OCCs and every gate and
balances the gated branches with the rest: 1.512 to 1.861 ns over all 10,393
core register pins at the same stage. The flow now builds the trees that
way, and the edge-register leaves of the SRAM read ports, which are built
ahead of the tree, are kept.

The routed layout of that RTL (gates in front of asynchronously reset banks
not yet open during reset, no control trees or spares) gave, by sign-off's
power check on the workload:

=================== ======== ========
figure (mW)         1.0      1.1 trial
=================== ======== ========
power               91.5     40.9
clock               17.8     8.6
sequential          57.5     16.7
combinational       8.4      8.0
macros              7.8      7.6
=================== ======== ========

By the breakdown script, the gated registers drew 9.55 mW and the ungated
ones 7.15 mW, the tree 6.10 mW above the gates and 1.88 mW behind them, and
the gates 0.43 mW. The gated registers draw about 1 uW each, twice what
their duty and 5.2 uW a clocked register give. We did not break that down
further.

Release layout
--------------

The release layout (commit 7743da8, runs/release_1_1.rst) adds the control
trees, the split tie cells and the spare cells, and opens the gates in front
of asynchronously reset banks during the reset. Sign-off's power check on
the workload gives 41.24 mW: clock 9.04, sequential 17.21, combinational
7.37 and macros 7.61 mW. The goal of at most 60 mW is met, and we met it
with the first choice of banks. Against the expectation written above, the
registers draw 17.2 mW where we expected about 11 mW, and the trees 8.3 mW,
within the expected 5 to 8 mW plus the spare gates' branches.
