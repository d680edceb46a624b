Third whole sign-off run
========================

The third whole run took the layout rebuilt from an empty database after the
memory-port reset mend (review case S3), the report FIFO bounds, the core
tree's cluster size and the table channel blockages. The flow inputs are
those of commit 27b8a8e, and the configuration kept the kit's extra DRC rules
on. The run recorded its figures in ``runs/signoff.csv``::

  PASS  lvs          13 of 13 items passed, 1685 s
  PASS  ir           2 of 2 items passed, 1818 s
  PASS  gatesim      24 of 24 items passed, 1985 s
  PASS  mutants      2 of 2 items passed, 2316 s
  PASS  drc          3 of 3 items passed, 4681 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dinard_mps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first attempt on the same layout failed in LVS, on every cell and wire:
make had kept the GDS of the previous layout, because the final DEF stood on
a rule without a recipe. The layout rules now name every file that a stage
writes, and the run was started again on a GDS streamed from the new DEF.

=============================== ============== ==============
figure                          second run     third run
=============================== ============== ==============
setup slack, slow               +0.404 ns      +0.332 ns
hold slack, fast                +0.076 ns      +0.078 ns
synthesized cells               80,050         80,431
placed cells                    93,819         93,294
utilization                     62.7%          62.3%
die                             4,132,290 um2  4,133,145 um2
power (workload)                97.7 mW        91.5 mW
clock power                     23.2 mW        17.8 mW
static IR drop                  0.08%          0.083% (0.99 mV)
update latency, worst           1,087 cycles   1,087 cycles
DRC markers                     0 (main)       0 (main and extra)
LVS                             13 of 13       13 of 13
mutants, all and control        90%, 95%       90%, 95%
=============================== ============== ==============

The die meets the outline goal of the locked limits (at most 4,190,000
um2). Setup lost 0.07 ns with the new tree. Mutants 13, 19, 21 and 90 still
survive; the reasoning for each is in the testbench notes.

The project's own checks passed on the same layout: the floorplan and scan
check, the memory-pin reset check on the routed netlist, the clock check
(core insertion at most 2.489 ns and skew 0.371 ns, afe 1.586 ns and 0.218
ns), the scan enable check (core fall margin +10.128 ns at slow), the
equivalence check with x compared (exit 0), the hand-off views and their top
check, and the scan shift, capture, four-state and random-start reset
simulations.

Not run: the density rules, and the hand-off views in a routed top.
