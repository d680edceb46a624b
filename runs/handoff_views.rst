Hand-off views in a top
=======================

We read the hand-off LEF and the six timing models into a top that places
the block as a macro, and compared each port group's worst setup and hold
slack with the block's own timing of the routed layout (the layout of commit
00d788c, ``final.odb`` with ``final_slow.spef`` or ``final_fast.spef`` and
the mode's SDC), one session for each view, mode and corner. The run was
``make check-handoff HANDOFF_CPUS=6-7 PNR_THREADS=2`` at commit 278cd19,
after ``make handoff`` on the same commit, which took 128 s. The check took
41 s and passed::

  LEF: 435 signal pins against 435 in the pin order, within 0.005 um; 6 obstruction layers; 0 failures
  hand-off views: 174 figures compared, 0 failed, limit 50 ps

Cause and fix
-------------

The first top kept its clocks ideal and gave its neighbours the block's
mean arrival as latency. The timer then moved the block's clock pin early by
the model's whole clock tree, by 2.10 ns for setup and by 0.16 ns for hold,
the latter from the OCC flops. Output setup read 2.2 ns better than in the
block and input hold 1 ns to 2 ns better. The top now propagates its clocks
from a zero arrival at the block's pins.

The outputs still read about 5% of their clock-to-output time better than
the block. The layout tool's model writer leaves the block's derates out of
the clock-to-output and clock-tree arcs, and only those: with the derates
removed, the block gave exactly the model's arrival (4.258 ns at
``freq_word[1]``). The top's constraints now derate cell delays by 0.95 and
1.05 as the block's do, which reaches only delay arcs and leaves the setup
and hold arcs, which already hold the derates. The clock table of the
hand-off was first measured without the clock driver, 31 ps to 35 ps early,
so it is now measured after the model is written with ``sg13g2_buf_8`` on the
clock ports. Together, the input groups match within 2 ps.

============================== ============ ============ ============
func, slow                     block        first top    top now
============================== ============ ============ ============
``report_ready`` setup         0.352        0.197        0.351
``report_ready`` hold          0.624        2.736        0.624
``freq_*`` setup               1.509        3.743        1.425
``freq_*`` hold                0.578        0.357        0.387
``coil_out_*`` setup           1.180        3.411        1.097
``ring_out_*`` hold            0.612        -0.232       0.532
============================== ============ ============ ============

Two differences remain and have written reasons in
``scripts/handoff_reasons.txt``, each for a range of differences only:

- Every output group reads 0.05 ns to 0.31 ns worse through the model. The
  block credits clock reconvergence between the launching register and the
  reference register of the budget, which shares most of its tree. At the
  top the neighbour's clock shares nothing with that tree. The model is on
  the safe side, and a real top gets no such credit either. The largest is
  the ring domain in capture, whose reference shares about 2.9 ns of
  ``scan_clk`` tree with the launching register.
- The reset ports read 0.75 ns to 2.5 ns better in the model. The block
  bounds each port to its synchronizer with ``-ignore_clock_latency``, but the
  model's setup arc on the port holds the clock's insertion. The bound is met
  inside the block.

Comparison
----------

Slack in ns. Difference is the model's slack less the block's. "none" means
that neither view times the group (the test controls in every mode, and
hold on the reset ports).

============= ======= ====== ===== ====== ====== ========== ======
group         mode    corner check block  model  difference result
============= ======= ====== ===== ====== ====== ========== ======
resets        func    slow   setup 6.922  8.657  +1.735     reason
test_controls func    slow   setup -      -      -          none
sample        func    slow   setup 2.617  2.616  -0.001     PASS
coil_in       func    slow   setup 1.740  1.739  -0.001     PASS
report_ready  func    slow   setup 0.352  0.351  -0.001     PASS
ring_in       func    slow   setup 20.008 20.008 +0.000     PASS
scan_in_core  func    slow   setup 2.039  2.038  -0.001     PASS
scan_in_afe   func    slow   setup 3.037  3.036  -0.001     PASS
scan_in_ring  func    slow   setup 22.090 22.089 -0.001     PASS
freq          func    slow   setup 1.509  1.425  -0.084     reason
coil_out      func    slow   setup 1.180  1.097  -0.083     reason
report_out    func    slow   setup 1.788  1.704  -0.084     reason
ring_out      func    slow   setup 22.721 22.640 -0.081     reason
scan_out_core func    slow   setup 1.934  1.850  -0.084     reason
scan_out_afe  func    slow   setup 3.345  3.269  -0.076     reason
scan_out_ring func    slow   setup 21.864 21.766 -0.098     reason
resets        func    slow   hold  -      -      -          none
test_controls func    slow   hold  -      -      -          none
sample        func    slow   hold  0.820  0.820  +0.000     PASS
coil_in       func    slow   hold  0.561  0.561  +0.000     PASS
report_ready  func    slow   hold  0.624  0.624  +0.000     PASS
ring_in       func    slow   hold  0.941  0.941  +0.000     PASS
scan_in_core  func    slow   hold  0.518  0.519  +0.001     PASS
scan_in_afe   func    slow   hold  0.945  0.945  +0.000     PASS
scan_in_ring  func    slow   hold  1.040  1.041  +0.001     PASS
freq          func    slow   hold  0.578  0.387  -0.191     reason
coil_out      func    slow   hold  1.091  0.960  -0.131     reason
report_out    func    slow   hold  0.503  0.420  -0.083     reason
ring_out      func    slow   hold  0.612  0.532  -0.080     reason
scan_out_core func    slow   hold  0.559  0.477  -0.082     reason
scan_out_afe  func    slow   hold  0.840  0.767  -0.073     reason
scan_out_ring func    slow   hold  1.594  1.497  -0.097     reason
resets        func    fast   setup 7.470  8.216  +0.746     reason
test_controls func    fast   setup -      -      -          none
sample        func    fast   setup 3.720  3.720  +0.000     PASS
coil_in       func    fast   setup 2.923  2.923  +0.000     PASS
report_ready  func    fast   setup 2.108  2.107  -0.001     PASS
ring_in       func    fast   setup 22.294 22.294 +0.000     PASS
scan_in_core  func    fast   setup 3.582  3.582  +0.000     PASS
scan_in_afe   func    fast   setup 4.100  4.100  +0.000     PASS
scan_in_ring  func    fast   setup 23.138 23.138 +0.000     PASS
freq          func    fast   setup 3.175  3.121  -0.054     reason
coil_out      func    fast   setup 2.814  2.745  -0.069     reason
report_out    func    fast   setup 2.737  2.668  -0.069     reason
ring_out      func    fast   setup 23.375 23.330 -0.045     PASS
scan_out_core func    fast   setup 3.521  3.485  -0.036     PASS
scan_out_afe  func    fast   setup 4.238  4.205  -0.033     PASS
scan_out_ring func    fast   setup 23.052 23.017 -0.035     PASS
resets        func    fast   hold  -      -      -          none
test_controls func    fast   hold  -      -      -          none
sample        func    fast   hold  0.299  0.300  +0.001     PASS
coil_in       func    fast   hold  0.157  0.157  +0.000     PASS
report_ready  func    fast   hold  0.211  0.212  +0.001     PASS
ring_in       func    fast   hold  0.326  0.326  +0.000     PASS
scan_in_core  func    fast   hold  0.150  0.151  +0.001     PASS
scan_in_afe   func    fast   hold  0.297  0.297  +0.000     PASS
scan_in_ring  func    fast   hold  0.340  0.340  +0.000     PASS
freq          func    fast   hold  0.164  0.127  -0.037     PASS
coil_out      func    fast   hold  0.348  0.312  -0.036     PASS
report_out    func    fast   hold  0.197  0.128  -0.069     reason
ring_out      func    fast   hold  0.212  0.168  -0.044     PASS
scan_out_core func    fast   hold  0.179  0.143  -0.036     PASS
scan_out_afe  func    fast   hold  0.287  0.256  -0.031     PASS
scan_out_ring func    fast   hold  0.534  0.498  -0.036     PASS
resets        shift   slow   setup 33.758 36.257 +2.499     reason
test_controls shift   slow   setup -      -      -          none
sample        shift   slow   setup 34.151 34.150 -0.001     PASS
coil_in       shift   slow   setup 33.842 33.841 -0.001     PASS
report_ready  shift   slow   setup 32.454 32.453 -0.001     PASS
ring_in       shift   slow   setup 19.885 19.885 +0.000     PASS
scan_in_core  shift   slow   setup 21.266 21.265 -0.001     PASS
scan_in_afe   shift   slow   setup 21.904 21.903 -0.001     PASS
scan_in_ring  shift   slow   setup 21.967 21.965 -0.002     PASS
freq          shift   slow   setup 33.762 33.532 -0.230     reason
coil_out      shift   slow   setup 33.410 33.203 -0.207     reason
report_out    shift   slow   setup 34.018 33.815 -0.203     reason
ring_out      shift   slow   setup 22.435 22.343 -0.092     reason
scan_out_core shift   slow   setup 21.251 21.082 -0.169     reason
scan_out_afe  shift   slow   setup 22.092 22.018 -0.074     reason
scan_out_ring shift   slow   setup 21.562 21.470 -0.092     reason
resets        shift   slow   hold  -      -      -          none
test_controls shift   slow   hold  -      -      -          none
sample        shift   slow   hold  0.569  0.570  +0.001     PASS
coil_in       shift   slow   hold  0.485  0.485  +0.000     PASS
report_ready  shift   slow   hold  0.547  0.547  +0.000     PASS
ring_in       shift   slow   hold  0.645  0.645  +0.000     PASS
scan_in_core  shift   slow   hold  0.442  0.442  +0.000     PASS
scan_in_afe   shift   slow   hold  0.694  0.694  +0.000     PASS
scan_in_ring  shift   slow   hold  0.744  0.744  +0.000     PASS
freq          shift   slow   hold  0.465  0.299  -0.166     reason
coil_out      shift   slow   hold  1.038  0.874  -0.164     reason
report_out    shift   slow   hold  0.536  0.334  -0.202     reason
ring_out      shift   slow   hold  0.499  0.409  -0.090     reason
scan_out_core shift   slow   hold  0.555  0.390  -0.165     reason
scan_out_afe  shift   slow   hold  0.704  0.632  -0.072     reason
scan_out_ring shift   slow   hold  1.465  1.373  -0.092     reason
resets        shift   fast   setup 37.603 38.606 +1.003     reason
test_controls shift   fast   setup -      -      -          none
sample        shift   fast   setup 35.340 35.340 +0.000     PASS
coil_in       shift   fast   setup 35.073 35.073 +0.000     PASS
report_ready  shift   fast   setup 34.257 34.257 +0.000     PASS
ring_in       shift   fast   setup 22.264 22.265 +0.001     PASS
scan_in_core  shift   fast   setup 22.857 22.857 +0.000     PASS
scan_in_afe   shift   fast   setup 23.054 23.054 +0.000     PASS
scan_in_ring  shift   fast   setup 23.108 23.108 +0.000     PASS
freq          shift   fast   setup 35.365 35.275 -0.090     reason
coil_out      shift   fast   setup 35.004 34.900 -0.104     reason
report_out    shift   fast   setup 34.927 34.823 -0.104     reason
ring_out      shift   fast   setup 23.218 23.176 -0.042     PASS
scan_out_core shift   fast   setup 22.837 22.765 -0.072     reason
scan_out_afe  shift   fast   setup 23.118 23.085 -0.033     PASS
scan_out_ring shift   fast   setup 22.904 22.863 -0.041     PASS
resets        shift   fast   hold  -      -      -          none
test_controls shift   fast   hold  -      -      -          none
sample        shift   fast   hold  0.180  0.179  -0.001     PASS
coil_in       shift   fast   hold  0.125  0.124  -0.001     PASS
report_ready  shift   fast   hold  0.179  0.179  +0.000     PASS
ring_in       shift   fast   hold  0.172  0.172  +0.000     PASS
scan_in_core  shift   fast   hold  0.118  0.118  +0.000     PASS
scan_in_afe   shift   fast   hold  0.177  0.176  -0.001     PASS
scan_in_ring  shift   fast   hold  0.187  0.187  +0.000     PASS
freq          shift   fast   hold  0.161  0.090  -0.071     reason
coil_out      shift   fast   hold  0.345  0.275  -0.070     reason
report_out    shift   fast   hold  0.194  0.091  -0.103     reason
ring_out      shift   fast   hold  0.179  0.139  -0.040     PASS
scan_out_core shift   fast   hold  0.177  0.106  -0.071     reason
scan_out_afe  shift   fast   hold  0.241  0.209  -0.032     PASS
scan_out_ring shift   fast   hold  0.509  0.469  -0.040     PASS
resets        capture slow   setup 1.570  3.660  +2.090     reason
test_controls capture slow   setup -      -      -          none
sample        capture slow   setup 2.581  2.580  -0.001     PASS
coil_in       capture slow   setup 1.707  1.706  -0.001     PASS
report_ready  capture slow   setup 0.319  0.318  -0.001     PASS
ring_in       capture slow   setup 19.796 19.796 +0.000     PASS
scan_in_core  capture slow   setup 2.006  2.005  -0.001     PASS
scan_in_afe   capture slow   setup 3.001  3.000  -0.001     PASS
scan_in_ring  capture slow   setup 21.878 21.876 -0.002     PASS
freq          capture slow   setup 1.547  1.393  -0.154     reason
coil_out      capture slow   setup 1.252  1.064  -0.188     reason
report_out    capture slow   setup 1.859  1.671  -0.188     reason
ring_out      capture slow   setup 22.721 22.427 -0.294     reason
scan_out_core capture slow   setup 1.934  1.818  -0.116     reason
scan_out_afe  capture slow   setup 3.344  3.232  -0.112     reason
scan_out_ring capture slow   setup 21.864 21.554 -0.310     reason
resets        capture slow   hold  -      -      -          none
test_controls capture slow   hold  -      -      -          none
sample        capture slow   hold  0.782  0.783  +0.001     PASS
coil_in       capture slow   hold  0.528  0.528  +0.000     PASS
report_ready  capture slow   hold  0.590  0.591  +0.001     PASS
ring_in       capture slow   hold  0.729  0.729  +0.000     PASS
scan_in_core  capture slow   hold  0.485  0.486  +0.001     PASS
scan_in_afe   capture slow   hold  0.907  0.907  +0.000     PASS
scan_in_ring  capture slow   hold  0.828  0.828  +0.000     PASS
freq          capture slow   hold  0.470  0.351  -0.119     reason
coil_out      capture slow   hold  1.043  0.927  -0.116     reason
report_out    capture slow   hold  0.574  0.387  -0.187     reason
ring_out      capture slow   hold  0.612  0.320  -0.292     reason
scan_out_core capture slow   hold  0.560  0.443  -0.117     reason
scan_out_afe  capture slow   hold  0.841  0.731  -0.110     reason
scan_out_ring capture slow   hold  1.594  1.284  -0.310     reason
resets        capture fast   setup 5.415  6.251  +0.836     reason
test_controls capture fast   setup -      -      -          none
sample        capture fast   setup 3.704  3.704  +0.000     PASS
coil_in       capture fast   setup 2.909  2.909  +0.000     PASS
report_ready  capture fast   setup 2.094  2.092  -0.002     PASS
ring_in       capture fast   setup 22.200 22.201 +0.001     PASS
scan_in_core  capture fast   setup 3.568  3.568  +0.000     PASS
scan_in_afe   capture fast   setup 4.084  4.084  +0.000     PASS
scan_in_ring  capture fast   setup 23.044 23.044 +0.000     PASS
freq          capture fast   setup 3.158  3.106  -0.052     reason
coil_out      capture fast   setup 2.782  2.731  -0.051     reason
report_out    capture fast   setup 2.705  2.654  -0.051     reason
ring_out      capture fast   setup 23.375 23.237 -0.138     reason
scan_out_core capture fast   setup 3.522  3.471  -0.051     reason
scan_out_afe  capture fast   setup 4.238  4.189  -0.049     PASS
scan_out_ring capture fast   setup 23.052 22.924 -0.128     reason
resets        capture fast   hold  -      -      -          none
test_controls capture fast   hold  -      -      -          none
sample        capture fast   hold  0.284  0.284  +0.000     PASS
coil_in       capture fast   hold  0.143  0.143  +0.000     PASS
report_ready  capture fast   hold  0.197  0.198  +0.001     PASS
ring_in       capture fast   hold  0.232  0.233  +0.001     PASS
scan_in_core  capture fast   hold  0.136  0.136  +0.000     PASS
scan_in_afe   capture fast   hold  0.281  0.281  +0.000     PASS
scan_in_ring  capture fast   hold  0.247  0.248  +0.001     PASS
freq          capture fast   hold  0.164  0.113  -0.051     reason
coil_out      capture fast   hold  0.349  0.297  -0.052     reason
report_out    capture fast   hold  0.165  0.114  -0.051     reason
ring_out      capture fast   hold  0.212  0.075  -0.137     reason
scan_out_core capture fast   hold  0.199  0.129  -0.070     reason
scan_out_afe  capture fast   hold  0.288  0.240  -0.048     PASS
scan_out_ring capture fast   hold  0.534  0.405  -0.129     reason
============= ======= ====== ===== ====== ====== ========== ======

The rebuilt layout
------------------

After the memory-port reset and report FIFO mends, the clock tree change and
the table channel blockages, ``make handoff check-handoff`` ran again on the
layout of commit 27b8a8e and passed::

  LEF: 435 signal pins against 435 in the pin order, within 0.005 um; 6 obstruction layers; 0 failures
  hand-off views: 174 figures compared, 0 failed, limit 50 ps

The differences (model minus block, ns) kept the same pattern:

============= ======================= ======================= ===========
mode, corner  inputs                  outputs                 reset setup
============= ======================= ======================= ===========
func slow     -0.001 to +0.001        -0.176 to -0.074        +1.823
func fast     -0.001 to +0.001        -0.060 to -0.031        +0.723
shift slow    -0.001 to +0.001        -0.189 to -0.062        +2.313
shift fast    -0.001 to +0.001        -0.099 to -0.028        +0.920
capture slow  -0.001 to +0.001        -0.282 to -0.117        +2.114
capture fast  -0.001 to +0.000        -0.125 to -0.051        +0.834
============= ======================= ======================= ===========

Of the 192 rows, 103 agree within 50 ps, 71 differ with one of the written
reasons above, and 18 have no arc on either side (the test controls, and
reset hold).

Not checked
-----------

``scan_en`` has no arc in any model and no path in the block's constraints,
so it is untimed here. No top was routed to the pins, and the top's antennas
across the block's edge were not checked. The comparison uses the block's
own SPEF and constraints, not the sign-off command's extraction.

Release 1.1 layout
------------------

``make handoff`` and ``make check-handoff`` ran again in the release run of
commit 7743da8, on the gated layout with its control trees and spares: 174
figures compared, 0 failed, limit 50 ps, and the bad cases of
``make check-handoff-cases`` failed as they should in CI. The LEF now carries
the antenna figures of every signal pin, and the LEF check fails on a pin
without them (integration notes, "Antenna figures").

Via resistances and the tall derivative
---------------------------------------

We ran ``make LAYOUT=tall handoff check-handoff`` on the derivative's layout
of commit c4aa078, from a copy of its files (``HANDOFF_SOURCE``). Four
figures failed, all with the model on the pessimistic side::

  scan_in_core   func     slow   hold      0.619    0.529   -0.090  FAIL
  scan_in_core   shift    slow   hold      0.548    0.455   -0.093  FAIL
  scan_in_core   capture  slow   hold      0.584    0.493   -0.091  FAIL
  scan_out_ring  capture  slow   hold      1.492    1.119   -0.373  FAIL

The hand-off session extracts the parasitics from ``final.odb``, and the
routed database keeps the platform's via resistances (2 ohm for Via1 to
Via4, 0.4 ohm and 0.22 ohm for the top vias), a tenth of those in the
technology LEF. Since 8ed195f the layout's final SPEF takes the LEF's values,
as sign-off does, so the models, the clock table and the hand-off SPEF read
every path faster through its vias than the block's own timing. The error
grows with the insertion, and it showed wherever the reference register of a
budget and the capturing register differ in insertion. On the derivative's
previous layout, the block's own timing with the hand-off SPEF in place of
the final one gave the model's input slacks of capture at slow within 9 ps
(``scan_in_core`` setup 1.696 ns in both, against 1.666 ns with the final
SPEF). The hand-off session now sets the LEF's cut resistances before it
extracts. The mean arrivals of the clock table rise by 0.02 ns to 0.10 ns on
both layouts.

The same error was behind the four shift-input reasons of the base. They are
no longer needed there, because the base's inputs now match within 17 ps.

================ ================ ================ ================ ======
layout           via resistances  inputs, worst    outputs          failed
================ ================ ================ ================ ======
base             platform         0.077            -0.271 to +0.029 0
base             LEF              0.017            -0.286 to -0.019 0
tall             platform         0.093            -0.373 to +0.033 4
tall             LEF              0.014            -0.332 to -0.012 0
tall, previous   platform         0.070            -0.353 to +0.032 2
tall, previous   LEF              0.017            -0.315 to -0.011 0
================ ================ ================ ================ ======

Differences are the model's slack less the block's, in ns, and the inputs
column gives the largest input difference in either direction. Each run
compares 174 figures. The base ran on a copy of ``build/layout``, and its
four shift-input reasons were used before the change and not after. The
derivative's rows with the LEF's values count with
``scripts/handoff_reasons_tall.txt``, which ``make LAYOUT=tall`` now reads
instead of the base's file, and the others with the base's file. The
previous layout failed ``sample`` setup in shift at fast (+0.051 ns) and
``scan_out_ring`` hold in capture at slow (-0.353 ns).

The derivative's remaining differences have two causes, each with a written
reason:

- Every output group reads 0.01 ns to 0.33 ns worse through the model. Over
  all 84 output figures the difference is the block's clock reconvergence
  credit within 21 ps. The largest credits are in capture, where the ring
  registers and their reference share the ``scan_clk`` path through the
  delay chain and the ring mux (0.311 ns at slow for ``scan_out_ring``).
- The reset setup reads 0.75 ns to 2.11 ns better through the model. Port
  by port the difference is the early clock arrival at the block's worst
  endpoint within 41 ps, and the block meets its bound with at least
  3.28 ns of slack.

``make handoff`` took about 70 s and the check 26 s on three threads, and
``make check-handoff-cases`` failed every bad input on both layouts. The
earlier derivative layout with 21 failed figures was not kept, so it was not
checked again. A top that extracts the block from the routed database itself
still gets the platform's via resistances, as the integration notes say.
