First routed layouts
====================

The first full pass through clock trees, routing and fill gave a routed layout
with no router violations about an hour and a half after the RTL was first
synthesized. Four faults had to be found and mended before the layout met
timing at sign-off's slack check.

Global route overflow
---------------------

Global routing overflowed at the mouths of the table channels and in the die
margin beside the flush table stacks. The channels below the tables were
widened from 50 to 80 um and the capacity cuts on the vertical layers made
lighter. The route stage now stops on any overflow.

Edge registers far from their SRAM
----------------------------------

Some edge registers were placed far from their SRAM, and one table read lost
about 1 ns to a long wire. Registers fed straight from an SRAM output are now
placed at its pins, and each SRAM clock pin and its edge registers hang on
sibling leaves under one branch buffer (review case S5). The read from u_buf
to its edge register then had +0.41 ns at sign-off, so the register leaf
needed no extra delay.

Hold in shift mode
------------------

The first sign-off slack run failed hold by up to 1.4 ns in shift mode,
because scan_clk reached the afe registers about 1.9 ns before the core ones.
The flow now times shift beside func and delays the afe and ring branches of
scan_clk until their mean arrivals match (core 3.040, afe 3.046, ring
3.060 ns).

Setup at sign-off
-----------------

Sign-off's slack check then failed setup by 0.12 ns inside mixer lane 2
(review R9):

::

  fail setup/func/slow_1p08V_125C: -0.11967 ns (at least 0),
    u_mixer.g_lane[2].u_lane.ref_q[18]$_DFF_P_/Q to
    u_mixer.g_lane[2].u_lane.carry_q[20]$_DFF_P_/D;
    3 of 23069 endpoints miss, by 0.2427 ns in all

This is the M3 stage, the carry-save tree of two 12 x 12 products, about 20
cells deep with 100 to 180 fF wires, because the lane registers spread over
about 850 x 500 um. Sign-off scales extracted capacitance by 1.12 at slow and
0.88 at fast, which our own extraction did not. The route stage now reads its
extraction back with the same scaling and repairs on incremental routes.

================================ ========= ========= ========== ==========
run                              setup     hold      router     overflow
                                 slow (ns) fast (ns) violations
================================ ========= ========= ========== ==========
first route (flow estimate)      +0.373    -0.591    0          0
hold repair                      +0.232    +0.006    0          0
channel and leaf fixes           +0.104    +0.051    0          0
sign-off slack check, same       -0.120    +0.067
extraction scaled in repair      +0.404    +0.076    0          0
(sign-off slack check)
================================ ========= ========= ========== ==========

The last row's clock figures, from sign-off's clock check: core insertion at
most 2.24 ns and skew 353 ps, afe 1.11 ns and 180 ps, all 27 items passing.
Sign-off's electrical check passed all 28 items. Not run on these layouts:
DRC, LVS, IR drop and the remaining sign-off checks.
