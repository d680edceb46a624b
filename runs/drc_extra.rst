The kit's extra DRC rules
=========================

Until now sign-off ran only the kit's main DRC rules
(``decks.extra_rules = false``). The extra rules (the deck's maximum rule
set: enclosures and end caps of every via, minimum metal areas, filler and
slot rules and the like) were run twice.

The first run was ``signoff run --only drc`` with its own output folder and
a copy of the configuration with ``extra_rules`` on, on the layout of the
second whole sign-off run (commit 00d788c's flow). It passed with no marker.
The deck splits the extra rules into six parts that run side by side, each on
one core, and the longest took 3,931 s, so the check took 4,339 s (72
minutes) while other jobs shared the machine::

  PASS  drc          3 of 3 items passed, 4339 s
  Number of DRC errors for maximum rule set: 0      (each of the six parts)

Since a whole run then still fits well inside a working day, the
configuration now keeps the extra rules on. The third whole sign-off run
(``signoff_3.rst``) ran them on the closing layout. Its longest part took
3,730 s and the check 4,681 s, again with no marker in the main rules, the
six extra parts, the front end, the back end and the wells.

=============================== ============== ==============
layout                          extra rules    markers
=============================== ============== ==============
second whole run (00d788c)      4,339 s        0
third whole run (27b8a8e)       4,681 s        0
=============================== ============== ==============

The density rules were not run in either (``decks.density`` is off, and no
fill shapes are drawn beyond the filler cells). A release run of a block of
over 10,000 cells leaves the extra rules out on its own.
