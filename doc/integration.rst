DINARD-MPS integration
======================

DINARD-MPS is delivered as one flat hardened block for the chip top. The top
places it as a macro, routes to its pins on Metal3 and Metal4, feeds its
TopMetal1 supply straps from TopMetal2 and times it through the Liberty models
below. Behaviour at the ports is in the interface document,
and the scan and clock-controller rules for test are in the document DINARD-MPS test.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the finished
layout in ``build/layout/``. Setting ``HANDOFF_SOURCE`` to another folder with
``final.odb``, ``final.gds``, ``pin_order.txt`` and ``scan_chains.txt`` takes
the views from a copy of a layout instead. The tool that runs the step is
named in ``tools/README.rst``.

=============================== ==============================================================
file                            content
=============================== ==============================================================
``dinard_mps.gds``              layout, a copy of ``build/layout/final.gds``
``dinard_mps.lef``              abstract: pins, supply straps, every used layer blocked
``dinard_mps.v``                final netlist, fill cells left out
``dinard_mps_pg.v``             the same netlist with the VDD and VSS connections
``dinard_mps_slow.lib``         timing model, slow corner (1.08 V, 125 C; SRAMs 125 C)
``dinard_mps_fast.lib``         timing model, fast corner (1.32 V, -40 C; SRAMs -55 C)
``dinard_mps_slow.spef``        extracted parasitics, capacitance scaled by 1.12
``dinard_mps_fast.spef``        extracted parasitics, capacitance scaled by 0.88
``dinard_mps_model.sdc``        functional constraints that the models were written from
``constraints/*.sdc``           copies of the block's constraints for all three modes
``pin_order.txt``               every signal pin with its edge, order, layer and position
``scan_chains.txt``             every scan flop with its chain and position
=============================== ==============================================================

Each timing model is written in a session that loads only its own corner.
With both corners loaded, the fast model would carry the slow clock-to-output
and hide hold violations at the top. The model constraints are
``constraints/func.sdc`` with its sourced files inlined and the
``set_driving_cell`` lines dropped, because a driving cell in the session is
counted into every input arc of the model. The SPEF scaling follows the
sign-off parasitics of the block (``flow/timing.tcl``).

The models are of the functional mode only. ``test_mode``, ``scan_en`` and
both OCC selects are held at 0 in them, so the scan inputs have no arcs. The
timer warns that exceptions given with ``-to`` are left out of the models
(the crossing bounds of ``constraints/crossings.sdc``), so the models can be
tighter than the block's own timing on those paths. The block's constraints
source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so they are read
from the folder above ``constraints/``, with that helper installed.

On four threads the whole target took 40 s: 11 s for the abstract, netlists
and extraction, and 15 s and 13 s for the slow and fast models.

Outline and pins
----------------

The die is 2,311.20 x 1,787.94 um (``DIEAREA`` of ``build/layout/final.def``
and ``SIZE`` of the LEF), with the origin at the lower left corner. The
abstract blocks
Metal1 to TopMetal1 over the whole die, so the top crosses the block only on
TopMetal2.

Pins are on Metal3 on the west and east edges and on Metal4 on the north and
south edges. The table gives the groups in order along each edge (west and
east from south to north, north and south from west to east).
``pin_order.txt`` is the full list and wins over this table.

====== ======= ==================================================================== ====================
edge   layer   pins in order                                                        span (um)
====== ======= ==================================================================== ====================
south  Metal4  ``scan_clk``, ``scan_en``, ``test_mode``, ``test_occ_core``,         x 204.48 to 248.64
               ``test_occ_afe``, ``scan_in[0..18]``
south  Metal4  ``sample_valid``, ``sample_first``, ``sample_last``,                 x 1,140.00 to
               ``sample_data[0..11]``, ``afe_clk``, ``afe_rst_n``                   1,170.72
south  Metal4  ``scan_out[0..18]``                                                  x 2,064.96 to
                                                                                    2,099.52
west   Metal3  ``freq_word[0..23]``, ``freq_pen[0..3]``, ``freq_valid``             y 1,383.06 to
                                                                                    1,418.34
west   Metal3  ``coil_in_data[0..127]``, ``coil_in_valid``                          y 1,429.68 to
                                                                                    1,590.96
north  Metal4  ``report_valid``, ``report_ready``, ``report_data[0..63]``,          x 1,016.16 to
               ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,          1,194.72
               ``ring_in_frame``, ``ring_in_data[0..7]``, ``ring_out_frame``,
               ``ring_out_data[0..7]``
east   Metal3  ``coil_out_data[0..127]``, ``coil_out_valid``                        y 1,429.68 to
                                                                                    1,590.96
====== ======= ==================================================================== ====================

Supplies
--------

The block has one supply pair, VDD and VSS, with no power domains. Its supply
pins are 23 pairs of vertical TopMetal1 straps, 4 um wide and 100 um apart.
Each VDD strap starts at x = 46.6 + 100 k um (k = 0 to 22), its VSS strap
10 um further east, and both run from y = 14.9 um (VSS 14.49 um) to
1,773.04 um. The top connects them from its TopMetal2
grid. TopMetal2 belongs to the top and is never drawn inside the block, so the
top may route it anywhere over the block.

Clocks
------

Each functional clock enters through its own pin and reaches its tree through
the block's clock muxes (DINARD-MPS test, "Modes"), so the top sees one clock pin per
domain. Insertion and skew are measured from the clock pin to the registers
by the sign-off clock check of the current layout. The targets are those of
the specification (section "Clocks, resets and modes").

========== ========= ===================== ========== ================== ===============
clock      period    insertion, measured   target     skew, measured     target
========== ========= ===================== ========== ================== ===============
core_clk   7.8125 ns 2.24 ns at most       3.0 ns     353 ps             0.6 ns
afe_clk    8.333 ns  1.11 ns at most       2.7 ns     180 ps             0.5 ns
ring_clk   40 ns     not measured                                        none stated
scan_clk   40 ns     not measured                                        none stated
========== ========= ===================== ========== ================== ===============

The models carry the insertion of each clock as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, so the top's tree builder can balance its own
sinks against them. The three functional clocks are asynchronous to each
other, and the block bounds its own crossings.

Port budgets
------------

Budgets count from the mean clock arrival at the domain's registers inside
the block, not from the clock pin. The delay given is the share of the top:
how late an input may arrive after that edge, or how much of the cycle after
an output the top takes. Every minimum delay is 0 ns.

=================================== =========== ======== =========
ports                               clock       input    output
=================================== =========== ======== =========
``sample_*``                        afe_clk     3.7 ns
``freq_*``                          core_clk             3.5 ns
``coil_in_*``                       core_clk    3.9 ns
``coil_out_*``                      core_clk             3.9 ns
``report_ready``                    core_clk    4.3 ns
``report_valid``, ``report_data``   core_clk             4.3 ns
``ring_in_*``                       ring_clk    16.0 ns
``ring_out_*``                      ring_clk             16.0 ns
=================================== =========== ======== =========

The scan ports get 40% of the period of their domain's clock each way, which
depends on the mode (DINARD-MPS test, "Modes"). In the functional mode the scan outputs of
the final netlist are driven by the last flop of each chain and toggle with
functional data. The RTL ties them low, so the top must not rely on their
value outside test.

Resets
------

``core_rst_n``, ``afe_rst_n`` and ``ring_rst_n`` are active low, asynchronous
to every clock, and released inside the block through a two-flop
synchronizer on the domain's own clock. Every reset port must stay low for at
least 160 ns (four ``ring_clk`` periods), as the specification derives. The
block bounds the path from each reset pin to its synchronizer to one period of
the domain's clock, and the top only needs to deliver a clean edge. In the
test modes the synchronizers are bypassed (DINARD-MPS test, "Modes").

Coil-drive bus
--------------

``coil_in_*`` reach ``coil_out_*`` unchanged after exactly two ``core_clk``
cycles, through any core reset, because the two pipeline stages have no
reset. The bus crosses the block from west to east in a band below the north
macros. ``coil_in_data[i]`` on the west edge and ``coil_out_data[i]`` on the
east edge sit at the same height for every bit, with ``coil_in_valid`` and
``coil_out_valid`` just above the data, so a top that chains blocks along the
bus can abut them without crossing wires.

What the top must provide
-------------------------

The block was closed with the drivers and loads below. A top that drives a
port more weakly or loads an output more heavily must time those ports
against the models again.

- Every input is driven by ``sg13g2_buf_2`` or stronger, and every clock pin
  by ``sg13g2_buf_8``.
- Every port has a load of 10 fF. ``freq_*``, ``coil_out_*``, ``ring_in_*``
  and ``ring_out_*`` have 20 fF, and ``report_*`` 50 fF.
- ``test_mode``, ``scan_en``, ``test_occ_core`` and ``test_occ_afe`` are held
  at 0 in the functional mode. ``test_mode`` and the selects are static.
- The clocks and resets of the three domains come from the top. ``scan_clk``
  and the scan ports come from the tester through the top.

Not verified yet
----------------

A whole sign-off run of the current layout is in progress, and its results
will be in the README. Until it ends the following is open:

- The timing models have not been compared with the block's own timing at
  the top. Their worst slack inside the block matches the finish stage's
  report (setup 0.058 ns at the slow corner, hold 0.075 ns at the fast one).
- The LEF and GDS have not been placed in a top, and no top has been routed
  to the pins or checked for antenna violations across the block's edge.
- No model was written for the shift or capture modes.
