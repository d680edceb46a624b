Second whole sign-off run
=========================

The second whole run took the same routed layout as the first (the flow of
commit 00d788c, whose rebuild gave identical results), with the crossing
entries added to the configuration, and recorded its figures in
``runs/signoff.csv``.

::

  PASS  crossings    4 of 4 items passed
          note: listed with a reason, and not verified: other/core_rst_n,
          other/u_ring.addr
  PASS  drc          3 of 3 items passed, 2166 s
          note: the kit's extra rules were not run: decks.extra_rules is
          false in a design of over 10,000 cells
  PASS  lvs          13 of 13 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS dinard_mps: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record

The figures are those of the first run (its record, First whole sign-off run): setup +0.404 ns
and hold +0.076 ns, IR drop 0.08%, power 97.7 mW, 93,819 placed cells.

The project's own checks on the same layout all passed: the floorplan and
scan check, the GDS check (no TopMetal2 shape), the clock check (core
insertion at most 2.549 ns and skew 0.462 ns, afe 1.446 ns and 0.207 ns, over
func and capture at slow and fast), the scan shift simulation through all 19
chains, the capture pulse simulation and the four-state simulation on the
synthesized and routed netlists.

Not run: the kit's extra DRC rules and density rules, a timing model of the
block inside a top, and the shift and capture modes in the hand-off timing
models.
