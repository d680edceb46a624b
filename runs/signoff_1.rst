First whole sign-off run
========================

The first whole ``signoff run`` took the routed layout of commit 00d788c
(the flow's result with setup +0.058 ns by its own timing) through every check
in all three modes at the slow, typical and fast corners. It ran with 8 cores
in about 40 minutes. Every check passed except two:

::

  FAIL  crossings    2 of 4 items passed, 311 s
          fail unlisted/func: 1601 crossings with no [[crossing]] entry:
          afe_rst_n (asynchronous) to u_afe_rst.sync (afe_clk), core_rst_n
          (asynchronous) to u_core_rst.sync (core_clk), ...
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for dinard_mps
  SIGNOFF FAIL dinard_mps (not signed off): 28 passed; failed: crossings, record

The crossings were those of the design: the handshake levels and toggles into
their synchronizers, the ring's held address, data and answer, the reset ports
into their synchronizers, and the raw resets that the test modes use. We added
an entry with its reason for each. A crossings-only run then passed, with the
two ``other`` entries printed as listed and not verified. The record had no
row because this was the first run; the next whole run writes it.

Figures from this run:

=========================== ===================================
figure                      value
=========================== ===================================
setup slack                 +0.404 ns (func and capture, slow)
hold slack                  +0.076 ns (every mode, fast)
clock slew at typical       107 ps
port skew                   70 ps
static IR drop              0.96 mV (0.08%), fed over the 23
                            TopMetal1 strap pins of each net
power                       97.7 mW (clock 23.2, macros 7.8)
router violations, DRC      0, 0 (kit's main rules; extra rules
                            not run)
LVS                         13 of 13 items
coverage                    99.8% of lines, 99.1% of branches
mutants                     90% (27 of 30), control 95%
gate-level simulation       22 of 22 runs
placed cells                93,819 (76,457 logic cells)
utilization                 62.7%
=========================== ===================================

Power is well above the plan's estimate of 60 mW: the workload run keeps the
mixer busy back to back, and the clock tree alone takes 23 mW. The IR figure
takes ideal supplies at every TopMetal1 strap pin, which is how the top will
feed the block; the drop inside the top comes on top of it.

Not run: the kit's extra DRC rules (``decks.extra_rules`` is false, as at a
release of this size) and the density rules.
