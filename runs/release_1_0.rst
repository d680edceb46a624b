Release 1.0 run
===============

The release run checked out commit 2ad8253 into a new folder with no build
folder and ran ``make signoff`` once. Make rebuilt synthesis, the layout and
the GDS (about 7 minutes of flow), ran the whole sign-off with the kit's
extra DRC rules, then the project's own checks. It ended with exit 0 after
5,071 s (85 minutes). The routed DEF and the synthesized netlist were
byte-identical to those of the third whole sign-off run, so the figures are
the same::

  PASS  lvs          13 of 13 items passed, 1825 s
  PASS  gatesim      24 of 24 items passed, 1861 s
  PASS  mutants      2 of 2 items passed, 2225 s
  PASS  drc          3 of 3 items passed, 4527 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dinard_mps: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in that folder, because the locked
limits are compared only beside the team's shared lock. The project's copy of
the limits is the one that the third whole run compared (lock, 2 of 2 items).

Own checks in the same run, all passing: the floorplan and scan check
(aspect 1.2929 : 1, 19 chains, 10,958 flops, no chain on a synchronizer's
first stage), the GDS check (0 TopMetal2 shapes), the clock check, the scan
enable check, the memory-pin reset check and its cases, the hand-off check
(435 pins as in the pin order, 174 figures compared, none failed), the scan
shift simulation (19 chains, 905 shift cycles), the capture simulation (8
patterns on the synthesized and routed netlists) and the four-state and
random-start reset simulations.

=============================== ============================== ==============
figure                          README                         release run
=============================== ============================== ==============
setup slack, slow               +0.332 ns                      +0.332 ns
hold slack, fast                +0.078 ns                      +0.078 ns
update latency                  1,087 cycles (worst run)       1,087 cycles
die                             2,311.68 x 1,787.94 um         same
IR drop                         0.083%                         0.083%
power                           91.5 mW                        91.5 mW
placed cells                    93,294                         93,294
DRC, LVS                        0 markers, 13 of 13            same
=============================== ============================== ==============

No figure differs from the README's table.

Release bars
------------

``signoff run signoff/dinard_mps.toml --release`` then ran on the same
build and passed with nothing open, in 1,926 s::

  PASS  drc          3 of 3 items passed, 1556 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dinard_mps: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run and CI on a fresh clone of commit 6fd0266 (16 steps passed,
none failed) are the last runs of this release. Not run: the density rules,
and the hand-off views in a routed top.
