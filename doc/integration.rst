DINARD-MPS integration
======================

DINARD-MPS is delivered as a flat hardened block for the chip top, in two
layouts of one RTL: ``dinard_mps``, 1.3 wide by 1 tall, closed at a core
clock of 144 MHz (6.9444 ns), and the tall derivative ``dinard_mps_tall``,
1 wide by 1.3 tall, closed at 128 MHz (7.8125 ns), for a slot of that shape.
A chip uses one of them. The top places it as a macro, routes to its pins on
Metal3 and Metal4, feeds its TopMetal1 supply straps from TopMetal2 and times
it through the Liberty models below. Behaviour at the ports is in the interface document,
and the scan and clock-controller rules for test are in the document DINARD-MPS test.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from the finished
layout in ``build/layout/`` and the committed files, with its logs in
``build/handoff_work/``. ``make handoff LAYOUT=tall`` does the same for the
derivative in ``build_tall/``, and its files carry ``dinard_mps_tall`` in
place of ``dinard_mps``. Setting ``HANDOFF_SOURCE`` to another folder with
``final.odb``, ``final.def``, ``final.gds``, ``pin_order.txt`` and
``scan_chains.txt`` takes the views from a copy of a layout instead. The tool
that runs each step is named in ``tools/README.rst``. On three threads the
abstract, netlists and extraction took 5 s on the base and 19 s on the
derivative, and each of the six models 5 s to 18 s on the base and 20 s to
29 s on the derivative.

The slow corner is 1.08 V and 125 C for the cells and the SRAMs. The fast
corner is 1.32 V and -40 C for the cells and -55 C for the SRAMs, the
coldest view that the kit gives for them.

=================================== ====================================================== ================
file                                content                                                corner or mode
=================================== ====================================================== ================
``dinard_mps.gds``                  layout                                                 all
``dinard_mps.odb``                  routed database of the layout tool                     all
``dinard_mps.def``                  routed layout, fill included                           all
``dinard_mps.lef``                  abstract: pins, supply straps, used layers blocked     all
``dinard_mps.v``                    final netlist, fill cells left out                     all
``dinard_mps_pg.v``                 the same netlist with the VDD and VSS connections      all
``dinard_mps_slow.spef``            extracted parasitics, capacitance scaled by 1.12       slow
``dinard_mps_fast.spef``            extracted parasitics, capacitance scaled by 0.88       fast
``dinard_mps_func_slow.lib``        timing model                                           func, slow
``dinard_mps_func_fast.lib``        timing model                                           func, fast
``dinard_mps_shift_slow.lib``       timing model                                           shift, slow
``dinard_mps_shift_fast.lib``       timing model                                           shift, fast
``dinard_mps_capture_slow.lib``     timing model                                           capture, slow
``dinard_mps_capture_fast.lib``     timing model                                           capture, fast
``dinard_mps_func_model.sdc``       constraints that the func models were written from     func
``dinard_mps_shift_model.sdc``      constraints that the shift models were written from    shift
``dinard_mps_capture_model.sdc``    constraints that the capture models were written from  capture
``dinard_mps_clocks.txt``           mean clock arrival of each domain and a functional     every mode
                                    register of the domain at that arrival                 and corner
``constraints/func.sdc``,           the block's own constraints, with the files they       func, shift,
``shift.sdc``, ``capture.sdc``      source beside them                                     capture
``scan_chains.txt``                 every scan flop with its chain and position            shift, capture
``pin_order.txt``                   every signal pin with its edge, order, layer and       all
                                    position
``integration.rst``                 this document                                          all
``test.rst``                        DINARD-MPS test                                        shift, capture
=================================== ====================================================== ================

The block's constraints source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, so they are read from the folder above
``constraints/`` with that helper installed. The SPEFs are extracted with
the via resistances of the technology LEF and scaled by corner, as the
block's sign-off parasitics are. The routed database keeps the platform's via
resistances, a tenth of the LEF's, so a top that extracts the block from
``dinard_mps.odb`` itself must set them back first.

Timing models
-------------

Each model is written in a session that loads one corner and one mode. With
both corners loaded, the fast model would carry the slow clock-to-output and
hide hold violations at the top. The constraints of a model are the mode's
own SDC with its sourced files inlined and the ``set_driving_cell`` lines
dropped, because a driving cell in the session is counted into every arc of
the model and the top adds its own driver again. Every mode could be
modelled. The capture mode has no generated clocks: the OCC gates are timed
open with both selects at 1, so ``core_clk`` and ``afe_clk`` in the capture
models are the at-speed capture pulses.

Every model has the 435 signal pins of the LEF. Three of the four clock
pins are clocks in each mode, each with its minimum and maximum clock-tree
path, minimum pulse width and minimum period. The arcs by port group
(``scripts/model_arcs.py``) are:

=============================== ================= ================= =================
ports                           func              shift             capture
=============================== ================= ================= =================
clock pins                      core_clk,         core_clk,         core_clk,
                                afe_clk, ring_clk afe_clk, scan_clk afe_clk, scan_clk
reset ports                     setup to the      setup to          setup to the
                                domain's clock    scan_clk          domain's clock
``test_mode``, ``scan_en``,     none              none              none
OCC selects
``sample_*``                    setup, hold,      setup, hold,      setup, hold,
                                afe_clk           scan_clk          afe_clk
``coil_in_*``, ``report_ready`` setup, hold,      setup, hold,      setup, hold,
                                core_clk          scan_clk          core_clk
``freq_*``, ``coil_out_*``,     clock to output,  clock to output,  clock to output,
``report_valid``, ``_data``     core_clk          scan_clk          core_clk
``ring_in_*``, ``ring_out_*``   ring_clk          scan_clk          scan_clk
``scan_in``, ``scan_out`` 0-15  core_clk          scan_clk          core_clk
``scan_in``, ``scan_out`` 16-17 afe_clk           scan_clk          afe_clk
``scan_in``, ``scan_out`` 18    ring_clk          scan_clk          scan_clk
=============================== ================= ================= =================

In the shift models ``core_clk`` and ``afe_clk`` reach only the OCC flops,
and in the functional models ``scan_clk`` is no clock. The scan ports have
arcs in the functional mode too, because the scan muxes are inside the scan
flops, where case analysis on ``scan_en`` does not cut the scan input's
check.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer drops some of the block's constraints, and the top must
make up for them:

- The clock-to-output and clock-tree arcs are written without the block's
  derates, while the setup and hold arcs already hold them. The top must
  apply its cell derates (0.95 early, 1.05 late) to the block's instance as
  to its own cells, and no check derate.
- Exceptions given with ``-to`` or ``-through`` are left out. These are the
  crossing bounds of ``constraints/crossings.sdc``, which lie between the
  block's own registers, so no port arc changes. The three functional
  clocks are asynchronous, and the top must time its own paths between them
  as crossings.
- The bound of each reset port to its synchronizer (one period of the
  domain's clock, ``-ignore_clock_latency``) becomes a setup arc that holds
  the clock's insertion. Read as a bound, it is 0.46 ns to 2.52 ns too loose.
  The bound is met inside the block by its own timing, so the top only
  delivers an asynchronous edge and times its own reset tree. There is no
  hold check on a reset port.
- ``test_mode``, ``scan_en`` and the OCC selects have no arcs, because
  every mode holds them by case analysis. ``test_mode`` and the selects are
  static. ``scan_en`` switches between shift and capture with ``scan_clk``
  stopped low and both functional clocks running (DINARD-MPS test,
  "Capture"). Where the top needs its timing, it must time the block flat:
  ``dinard_mps.v`` linked into the top's netlist, ``read_spef -path`` with the
  instance name and the SPEF of the corner, and the block's mode SDC.
- The budgets count from the mean clock arrival at the block's registers.
  The top's clocks reach the block's clock pins with no latency of their
  own, and the neighbours' registers must be clocked at the reference
  arrival of ``dinard_mps_clocks.txt`` (early for hold, late for setup).
- The block credits clock reconvergence between a launching register and
  the reference register of a budget. At the top that credit is lost, so
  each output reads worse through the model than in the block by the
  credit on its worst path, up to 0.308 ns on the base and 0.259 ns on the
  derivative (table below). The top must budget this pessimism. The inputs
  earn no credit and match within 0.023 ns.

The same netlist-and-SPEF route serves any case that the models cannot
hold, such as a top that needs the exact output slack.

Check of the views in a top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-handoff`` reads the hand-off views as a top would. It checks
every LEF pin against ``pin_order.txt`` in name, edge, layer and centre
(within 5 nm), that no PIN or OBS of the LEF holds TopMetal2, and that
every signal pin carries the antenna figures below. It then
writes a top (``handoff_top``) into ``build/checks/handoff/`` that places
the block as a macro from its LEF, with every block port on a top port of
the same name, and times it with the kit's cell Liberty and the model of
each mode and corner. The top's constraints are ``scripts/handoff_top.sdc``,
written from the budgets, drivers and loads below, with the neighbours'
clocks at the block's reference arrivals.

Each port's worst setup and hold slack in the top is compared with the
block's own timing of the routed layout, with the SPEF and the constraints
of the same corner and mode. The block's session also reads the clock
reconvergence credit of that port's worst path, and writes the path
expanded with its clock (``block_MODE_CORNER.paths``, line "clock
reconvergence pessimism"). The model's slack less the block's must equal
minus that credit within 30 ps. A model that is optimistic or pessimistic
beyond that fails, whatever the port's credit. The only written reasons left
are those of the reset ports' setup arcs (previous section), in
``scripts/handoff_reasons.txt`` and ``scripts/handoff_reasons_tall.txt``.

On both layouts the rest, after the credit, lies between -30 ps and +20 ps,
and it is largest in shift at slow, 30 ps on the base and 22 ps on the
derivative. An output's rest is negative in setup and positive in hold, and
an input's the other way round, apart from a few rests of 1 ps. In shift
the rests of one direction and check differ by at most 5 ps from port to
port, so most of the rest is common to them, while in func and capture they
spread over up to 25 ps. The largest rest of the base is at the 30 ps
tolerance, and that of the derivative is 8 ps below it. ``make
check-handoff-cases`` spoils the func model at slow twice: the
``report_ready`` setup arc 0.2 ns longer (pessimistic) and the
``coil_out_valid`` clock-to-output arcs 0.1 ns shorter (optimistic). Both
fail. The optimistic arc takes the port's setup difference on the base from
-0.209 to -0.104 ns, which a range below zero would have passed.

The largest credit of each output group, over its ports and over setup and
hold, is below in ns. It is the pessimism that the models add to the
group's outputs at the top. The figures are for the release 1.5 layouts of
commit 654dec3, the base timed at 6.9444 ns and the derivative at
7.8125 ns, and they must be measured again on any new layout.
Every input group has no credit in any mode or corner.

============= ============= ============= ============= ============= ============= =============
outputs       func slow     func fast     shift slow    shift fast    capture slow  capture fast
              (base / tall) (base / tall) (base / tall) (base / tall) (base / tall) (base / tall)
============= ============= ============= ============= ============= ============= =============
freq          0.194 / 0.131 0.085 / 0.058 0.211 / 0.148 0.106 / 0.069 0.231 / 0.142 0.089 / 0.063
coil_out      0.222 / 0.131 0.055 / 0.058 0.238 / 0.148 0.066 / 0.069 0.132 / 0.142 0.059 / 0.063
report_out    0.194 / 0.203 0.055 / 0.071 0.211 / 0.173 0.066 / 0.081 0.132 / 0.168 0.059 / 0.075
ring_out      0.089 / 0.115 0.041 / 0.052 0.051 / 0.049 0.027 / 0.025 0.252 / 0.259 0.112 / 0.120
scan_out_core 0.148 / 0.109 0.069 / 0.049 0.165 / 0.126 0.080 / 0.059 0.156 / 0.121 0.072 / 0.054
scan_out_afe  0.147 / 0.121 0.056 / 0.053 0.051 / 0.049 0.027 / 0.025 0.157 / 0.206 0.082 / 0.052
scan_out_ring 0.145 / 0.082 0.049 / 0.036 0.051 / 0.049 0.027 / 0.025 0.308 / 0.226 0.120 / 0.105
============= ============= ============= ============= ============= ============= =============

``build/checks/handoff/credits.rst`` holds the same table for the layout
that was checked, and ``compare.rst`` every port's figures. The LEF check
and the 12 timing sessions took 15 s on the base and 69 s on the derivative,
on three threads.

Two hard macros
---------------

Both layouts are built from the same RTL, constraints and scan insertion,
and both are signed off from one commit. The pin names, port budgets in
nanoseconds, modes, clocks and resets, registers and ``ID`` (0x4D505318),
the 19 scan chains with their domains, and the test procedure are the same.
They differ in:

- the speed grade. ``dinard_mps`` is synthesized, laid out and timed with
  ``core_clk`` at 6.9444 ns, so its hand-off models and constraints carry
  that period as a number, and ``dinard_mps_tall`` at 7.8125 ns. A top reads
  them with no variable of the flow set. ``afe_clk``,
  ``ring_clk`` and ``scan_clk`` keep their periods in both. Each netlist is
  synthesized at its own period, so the two differ in their cells;

- the name, which every hand-off view of the derivative carries as
  ``dinard_mps_tall``: the file names, the LEF ``MACRO``, the Liberty library
  and cell, the netlist module, the SPEF's design and the GDS top cell. Its
  routed database and DEF keep the netlist's design name ``dinard_mps``,
  which sign-off reads, and ``make check-handoff`` checks the name in twelve
  views;
- the outline and the pin positions (below). Each interface keeps its edge,
  but ``core_clk`` and ``core_rst_n`` enter on the west edge in the
  derivative, level with its core clock controller at the die's centre;
- the supply straps, the clock arrivals, the models' arcs and the order of
  the flops in each chain, since each layout is placed, stitched and routed
  on its own.

An integrator tells them apart by the macro name and by the LEF's ``SIZE``.

Speed grades
------------

``dinard_mps`` of release 1.5 is the 144 MHz grade, and every hand-off view
of it is timed with ``core_clk`` at 6.9444 ns. ``dinard_mps_tall`` stays at
128 MHz. A chip whose core clock runs at 128 MHz may take either layout of
``dinard_mps``:

- The 1.5 layout, timed by the top at 7.8125 ns, keeps 0.868 ns more of
  every core cycle than it was closed with, on top of its +0.30 ns goal,
  and the same nanosecond budgets at its ports. Its dynamic power falls with
  the clock from its figure at 144 MHz. It carries 448 more
  registers than 1.3 (the carry-save accumulators) and one more cycle of
  update latency (1,088 cycles).
- The 1.3 layout, built from release 1.3's commit (5787d4c), has the same
  function, pins and outline, was signed off at 128 MHz with +0.468 ns of
  setup and draws 42.3 mW on the workload. It has fewer cells and no read
  gates, and its buffer reads take one cycle.

Both have the same ``ID`` (0x4D505318); the releases table below names the
masks of each.

Outline and pins
----------------

The die is 2,306.88 x 1,784.16 um (``DIEAREA`` of ``build/layout/final.def``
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
south  Metal4  ``scan_clk``, ``scan_en``, ``test_mode``, ``test_occ_core``,         x 203.52 to 247.68
               ``test_occ_afe``, ``scan_in[0..18]``
south  Metal4  ``sample_valid``, ``sample_first``, ``sample_last``,                 x 1,138.08 to
               ``sample_data[0..11]``, ``afe_clk``, ``afe_rst_n``                   1,168.80
south  Metal4  ``scan_out[0..18]``                                                  x 2,062.08 to
                                                                                    2,096.64
west   Metal3  ``freq_word[0..23]``, ``freq_pen[0..3]``, ``freq_valid``             y 1,379.28 to
                                                                                    1,414.56
west   Metal3  ``coil_in_data[0..127]``, ``coil_in_valid``                          y 1,425.90 to
                                                                                    1,587.18
north  Metal4  ``report_valid``, ``report_ready``, ``report_data[0..63]``,          x 1,013.76 to
               ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,          1,192.32
               ``ring_in_frame``, ``ring_in_data[0..7]``, ``ring_out_frame``,
               ``ring_out_data[0..7]``
east   Metal3  ``coil_out_data[0..127]``, ``coil_out_valid``                        y 1,425.90 to
                                                                                    1,587.18
====== ======= ==================================================================== ====================

The derivative's die is 1,784.64 x 2,305.80 um (``build_tall/layout/final.def``
and its LEF), with the same pin layers and the same order within each group:

====== ======= ==================================================================== ====================
edge   layer   pins in order                                                        span (um)
====== ======= ==================================================================== ====================
south  Metal4  ``scan_clk``, ``scan_en``, ``test_mode``, ``test_occ_core``,         x 72.96 to 117.12
               ``test_occ_afe``, ``scan_in[0..18]``
south  Metal4  ``sample_valid``, ``sample_first``, ``sample_last``,                 x 876.96 to 907.68
               ``sample_data[0..11]``, ``afe_clk``, ``afe_rst_n``
south  Metal4  ``scan_out[0..18]``                                                  x 1,670.40 to
                                                                                    1,704.96
west   Metal3  ``core_clk``, ``core_rst_n``                                         y 1,135.68 to
                                                                                    1,138.20
west   Metal3  ``freq_word[0..23]``, ``freq_pen[0..3]``, ``freq_valid``             y 1,900.92 to
                                                                                    1,936.20
west   Metal3  ``coil_in_data[0..127]``, ``coil_in_valid``                          y 1,947.54 to
                                                                                    2,108.82
north  Metal4  ``report_valid``, ``report_ready``, ``report_data[0..63]``,          x 577.44 to 748.32
               ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``,
               ``ring_in_data[0..7]``, ``ring_out_frame``, ``ring_out_data[0..7]``
east   Metal3  ``coil_out_data[0..127]``, ``coil_out_valid``                        y 1,947.54 to
                                                                                    2,108.82
====== ======= ==================================================================== ====================

Antenna figures
~~~~~~~~~~~~~~~

Every signal pin of the LEF carries the antenna figures of the block's side,
so that the top's antenna check can judge its own wire to the pin against
them. ``make handoff`` writes them into the abstract from the routed DEF and
the kit's cell and SRAM LEFs (``scripts/antenna_lef.py``). The ranges below
cover both layouts.

=========================== ===================================================== ==================
keyword                     what it counts                                        range (um2)
=========================== ===================================================== ==================
``ANTENNAGATEAREA``         gate area of every cell or SRAM input on the pin's    0.109 to 1.451
                            net, at each input
``ANTENNADIFFAREA``         diffusion of the net's driver and of any antenna      0.632 to 0.709
                            diode, at each output
``ANTENNAPARTIALMETALAREA`` the net's routed metal in the block on each layer,    2.95 to 156.8
                            with the pin shape and via pads (total over layers)
=========================== ===================================================== ==================

A port's net ends at the first gates and driver, so its whole metal is the
block's wire from the pin up to them. The figure counts every layer's metal
of the net, also where that metal joins the pin only through a higher layer,
and counts the overlap at bends and via pads twice, so it errs on the large
side. Wire ends are extended by half a width, as the router draws them. No
port net carries an antenna diode. The cumulative ratios and cut areas of the
inputs (``ANTENNAMAXAREACAR``, ``ANTENNAMAXSIDEAREACAR``,
``ANTENNAMAXCUTCAR`` and the ``ANTENNAPARTIALCUTAREA`` of three pins in the
base and five in the derivative) are the layout tool's own and are kept as
it writes them.

Some clock and test ports carry long wires inside the block. ``scan_clk``
has 156.8 um2 of metal in the base and 149.5 um2 in the derivative, and
``core_clk`` 104.5 and 75.4 um2. In the base ``test_occ_core`` has 48.5 um2
and ``test_occ_afe`` 33.5 um2, against 6.0 and 6.5 um2 in the derivative. A
top that adds much wire to these ports will likely need a diode at the pin.
``scan_en`` reaches its tree's root buffer beside the pin, with 4.7 um2 in
the base and 5.8 um2 in the derivative.

Supplies
--------

The block has one supply pair, VDD and VSS, with no power domains. Its supply
pins are vertical TopMetal1 strap pairs, 4 um wide and 100 um apart, with the
VSS strap 10 um east of its VDD strap:

=================== ====== ====================================== ======================
layout              pairs  VDD strap x (um)                       y (um)
=================== ====== ====================================== ======================
``dinard_mps``      23     44.44 + 100 k, k = 0 to 22             14.9 to 1,769.26
``dinard_mps_tall`` 17     83.32 + 100 k, k = 0 to 16             14.9 to 2,290.9
=================== ====== ====================================== ======================

The top connects them from its TopMetal2 grid. TopMetal2 belongs to the top
and is never drawn inside the block, so the top may route it anywhere over
the block.

Sign-off's static IR figure puts an ideal supply along the whole length of
every TopMetal1 strap, so it leaves out the drop along the straps themselves.
That drop depends on where the top feeds them. ``make strap-drop`` estimates
it from the straps of the final DEF and the TopMetal1 sheet resistance of the
technology LEF (0.021 ohm/sq), with the workload's current spread evenly over
the straps and along each. The top must cross every strap with TopMetal2 at
most every 200 um, with the first and last crossing within 100 um of the
strap's ends. Fed from one end only, a strap would drop too much for a
budget that the top shares.

=================== ========= =========== ================ =============== ===================== ===============
layout              strap     current a   drop at 200 um   drop from one   block's IR at         top's share
                    length    strap       crossings        end             sign-off              of 36 mV
=================== ========= =========== ================ =============== ===================== ===============
``dinard_mps``      1,754 um  1.61 mA     0.024 mV         7.4 mV (0.62%)  0.95 mV (0.079%), VDD 35.0 mV (2.92%)
``dinard_mps_tall`` 2,276 um  2.02 mA     0.023 mV         12.0 mV (1.00%) 1.19 mV (0.099%), VSS 34.8 mV (2.90%)
=================== ========= =========== ================ =============== ===================== ===============

The currents are those of each layout's workload power at sign-off, 44.5 mW
for the base at 144 MHz and 41.1 mW for the derivative at 128 MHz, at 1.2 V.
The IR figures are those of the same sign-off runs (layouts of commit
654dec3). The specification's limit is 3% per rail (36 mV at 1.2 V) for the
whole chip. In a hierarchy the drops add, so the top's own drop from its pads
to the strap crossings may take at most 36 mV less the block's IR figure and
less the strap drop, as in the last column. Release 1.3's notes gave the top
35 mV, which with the block's 2.52 mV came to 37.5 mV, over the limit.

The base's figure of 0.95 mV sits at a VDD node at (766.56, 321.79 um), and
the derivative's 1.19 mV at a VSS node at (1,768.29, 2,056.53 um). Neither
node was examined further. The run record of release 1.4 ("IR drop") shows
how the sign-off tool's resistor network can raise such a figure at a
buffer's supply pins.

Clocks
------

Each functional clock enters through its own pin and reaches its tree through
the block's clock muxes (DINARD-MPS test, "Modes"), so the top sees one clock
pin per domain. The three functional clocks are asynchronous to each other,
and the block bounds its own crossings. Insertion is measured from the clock
pin to every register of the domain, the OCC flops aside, by ``make
check-clocks`` on the release 1.5 layouts (commit 654dec3) with
each corner's SPEF, and it counts the registers behind the functional clock
gates with the rest. The SRAM clock pins count too. In the base the table,
``u_store`` and ``u_coef`` pins lead their registers by a leaf (specification,
"Speed grade"), and in the derivative every SRAM pin arrives with its
registers. The clock pins
are driven by ``sg13g2_buf_8``, as in the block's constraints.

======== ======= ========== ============= ============= ============ ==========
mode     corner  domain     clock         earliest (ns) latest (ns)  skew (ns)
======== ======= ========== ============= ============= ============ ==========
func     slow    core       core_clk      2.488         2.944        0.456
func     slow    afe        afe_clk       1.808         2.017        0.209
func     slow    ring       ring_clk      1.228         1.270        0.042
func     fast    core       core_clk      1.057         1.313        0.256
func     fast    afe        afe_clk       0.781         0.870        0.090
func     fast    ring       ring_clk      0.534         0.552        0.018
shift    slow    core       scan_clk      2.646         3.102        0.456
shift    slow    afe        scan_clk      2.787         2.996        0.209
shift    slow    ring       scan_clk      2.832         2.873        0.042
shift    fast    core       scan_clk      1.146         1.402        0.256
shift    fast    afe        scan_clk      1.196         1.286        0.090
shift    fast    ring       scan_clk      1.196         1.214        0.018
capture  slow    core       core_clk      2.516         2.972        0.456
capture  slow    afe        afe_clk       1.894         2.103        0.209
capture  slow    ring       scan_clk      2.832         2.873        0.042
capture  fast    core       core_clk      1.069         1.325        0.256
capture  fast    afe        afe_clk       0.812         0.902        0.090
capture  fast    ring       scan_clk      1.196         1.214        0.018
======== ======= ========== ============= ============= ============ ==========

The targets of the specification (section "Clocks, resets and modes") are
met: at most 3.0 ns of insertion and 0.6 ns of skew for ``core_clk``, and
2.7 ns and 0.5 ns for ``afe_clk``. In shift every domain runs on
``scan_clk``.

The derivative's trees, by the same check on its layout at 128 MHz.
Its core OCC stands at the die's centre with ``core_clk`` on the west edge.
In shift at slow its core registers see ``scan_clk`` 0.186 ns later than
``core_clk`` in func, against 0.158 ns in the base:

======== ======= ========== ============= ============= ============ ==========
mode     corner  domain     clock         earliest (ns) latest (ns)  skew (ns)
======== ======= ========== ============= ============= ============ ==========
func     slow    core       core_clk      2.224         2.741        0.517
func     slow    afe        afe_clk       1.520         1.767        0.247
func     slow    ring       ring_clk      1.330         1.374        0.044
func     fast    core       core_clk      0.944         1.164        0.219
func     fast    afe        afe_clk       0.640         0.747        0.106
func     fast    ring       ring_clk      0.554         0.573        0.020
shift    slow    core       scan_clk      2.410         2.927        0.517
shift    slow    afe        scan_clk      2.648         2.895        0.247
shift    slow    ring       scan_clk      2.636         2.680        0.044
shift    fast    core       scan_clk      1.038         1.257        0.219
shift    fast    afe        scan_clk      1.112         1.218        0.106
shift    fast    ring       scan_clk      1.124         1.143        0.020
capture  slow    core       core_clk      2.334         2.852        0.517
capture  slow    afe        afe_clk       1.562         1.809        0.247
capture  slow    ring       scan_clk      2.636         2.680        0.044
capture  fast    core       core_clk      0.985         1.204        0.219
capture  fast    afe        afe_clk       0.655         0.761        0.106
capture  fast    ring       scan_clk      1.124         1.143        0.020
======== ======= ========== ============= ============= ============ ==========

The derivative meets the same targets. Its capture insertion on ``core_clk``
at slow is 2.852 ns, 2 ps over its own aim of 2.85 ns.

Sign-off reports two clock figures of its own, ``clock_latency_ns`` and
``clock_skew_ns``, which measure other things than the tables above. At
every register clock pin that a clock reaches, sign-off takes the arrival
midway between the early and the late arrival, so the 0.95 and 1.05
derates cancel. SRAM clock pins and clock gates are left out, and the OCC
flops count. ``clock_latency_ns`` is the largest mean of these arrivals
over every clock, mode and corner, and ``clock_skew_ns`` the largest spread
(latest less earliest). On the layouts of commit 654dec3 sign-off gives
2.730 ns and 0.444 ns for the base and 2.499 ns and 0.411 ns for the
derivative, and these values have not been traced to their clock and sinks.
The figures below and the reasons that follow them are those of the release
1.4 layouts.

================== ========== ========= =============================================== ==========================
figure             layout     value     what it measures                                our figure for the same
================== ========== ========= =============================================== ==========================
clock_latency_ns   base       2.687 ns  mean arrival of ``scan_clk`` in shift at slow,  2.701 ns, mean of
                                        over all 11,209 registers                       ``dinard_mps_clocks.txt``
clock_latency_ns   derivative 3.000 ns  mean arrival of ``scan_clk`` in capture at      3.011 ns, mean of
                                        slow, over the 129 ring registers               ``dinard_mps_tall_clocks.txt``
clock_skew_ns      base       0.450 ns  spread of ``core_clk`` in func and capture at   0.471 ns, ``make
                                        slow (2.357 to 2.807 ns in capture)             check-clocks``
clock_skew_ns      derivative 0.567 ns  spread of ``core_clk`` in capture at slow, from 0.474 ns, ``make
                                        the four core OCC flops (2.173 ns) to the       check-clocks``
                                        latest register (2.741 ns)
================== ========== ========= =============================================== ==========================

On the 1.4 layouts they differ from ``make check-clocks`` (2.978 and
0.471 ns on the base, 2.922 and 0.474 ns on the derivative, ``core_clk`` in
capture at slow) for these reasons:

- The latency figure is a mean and not the latest arrival, and it belongs
  to ``scan_clk``, not ``core_clk``. The mean of ``core_clk`` in capture at
  slow is 2.607 ns on the base and 2.544 ns on the derivative.
- A midway arrival lies about 5% below the late arrival that ``make
  check-clocks`` reads, and every spread shrinks by the same 5%. The base's
  0.450 ns midway is 0.474 ns late.
- On the derivative ``core_clk`` reaches the four flops of the core OCC
  ahead of the OCC's mode mux, 0.19 ns before any register. ``make
  check-clocks`` leaves the controller's flops out and counts the SRAM clock
  pins. Without the OCC flops the registers spread 0.380 ns midway.
- Sign-off extracts its own parasitics with the via resistances of the
  technology LEF, while our checks read the router's SPEF. This moves every
  figure by up to 14 ps.

We reproduced all four figures within 2 ps with OpenSTA on the routed 1.4
layouts and sign-off's slow extraction. A top that balances its own tree
against the block should take the latest and earliest arrivals of the
tables above, or the mean and reference arrivals of the clock file of the
hand-off. Sign-off's ``clock_latency_ns`` is no core insertion, and in
release 1.4 the derivative's ``clock_skew_ns`` was set by the OCC flops and
not by the tree.

The neighbours match the mean arrival, which is what the port budgets count
from. ``dinard_mps_clocks.txt`` gives it for every mode and corner with a
reference register and that register's early and late arrival
(``dinard_mps_tall_clocks.txt`` for the derivative). The
reference is the register nearest the mean among those of the domain's own
units (DINARD-MPS specification, "Units"), so it is never a spare cell. The
block's constraints take the register nearest the mean among all sinks,
spare flops included. For the functional mode:

========== ============== ============== ============== ==============
clock      base, slow     base, fast     derivative,    derivative,
           mean (ns)      mean (ns)      slow mean (ns) fast mean (ns)
========== ============== ============== ============== ==============
core_clk   2.588          1.114          2.320          0.985
afe_clk    1.806          0.781          1.602          0.678
ring_clk   1.176          0.507          1.272          0.531
========== ============== ============== ============== ==============

The models also carry each clock's insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. A timer that keeps the top's clocks ideal moves
the block's clock pin early by the latest insertion for setup and by the
earliest for hold. The top's own check therefore propagates its clocks from
a zero arrival at the block's pins.

Port budgets
------------

Budgets count from the mean clock arrival at the domain's registers inside
the block, not from the clock pin. They are the same in nanoseconds for both
grades, so at 144 MHz the block keeps 0.868 ns less of each core cycle than
at 128 MHz (2.39 ns inside for ``report_*``). The delay given is the share of the top:
how late an input may arrive after that edge, or how much of the cycle after
an output the top takes. Every minimum delay is 0 ns. The side is the edge
of the block where the pins lie (see "Outline and pins").

=================================== ======= =========== ======== ========= ==================
ports                               side    clock       input    output    model pessimism,
                                                                           base / tall (ns)
=================================== ======= =========== ======== ========= ==================
``sample_*``                        south   afe_clk     3.7 ns             0 / 0
``freq_*``                          west    core_clk             3.5 ns    0.231 / 0.148
``coil_in_*``                       west    core_clk    3.9 ns             0 / 0
``coil_out_*``                      east    core_clk             3.9 ns    0.238 / 0.148
``report_ready``                    north   core_clk    4.3 ns             0 / 0
``report_valid``, ``report_data``   north   core_clk             4.3 ns    0.211 / 0.203
``ring_in_*``                       north   ring_clk    16.0 ns            0 / 0
``ring_out_*``                      north   ring_clk             16.0 ns   0.252 / 0.259
``scan_in``, ``scan_out``           south   see below   40%      40%       0.308 / 0.226
=================================== ======= =========== ======== ========= ==================

The last column is the most that a port's timing model reads worse than
the block's own timing of that port, over every mode and corner, setup and
hold: the block's clock reconvergence credit on the port's worst path (see
"Check of the views in a top"). An input has none. Timed through the models,
an output reaches the top up to that figure later than the block's own
timing gives, and the difference comes out of the top's share.

The scan ports get 40% of the period of their domain's clock each way, which
depends on the mode (DINARD-MPS test, "Modes"): 16 ns against ``scan_clk`` for
every chain in shift, and in func and capture 2.778 ns against ``core_clk``
for chains 0 to 15 in ``dinard_mps`` (3.125 ns in ``dinard_mps_tall``), 3.333 ns against ``afe_clk`` for chains 16 and 17 and 16 ns against
``scan_clk`` for chain 18. In the functional mode the scan outputs of
the final netlist are driven by the last flop of each chain and toggle with
functional data. The RTL ties them low, so the top must not rely on their
value outside test.

Resets
------

``core_rst_n``, ``afe_rst_n`` and ``ring_rst_n`` are active low, asynchronous
to every clock, and released inside the block through a two-flop
synchronizer on the domain's own clock. Every reset port must stay low for at
least 160 ns (four ``ring_clk`` periods), as the specification derives, with
the domain's clock running so that the synchronizer sees the release.

No order is needed between the three ports, because a reset of one domain
alone leaves the others consistent (specification, "Clocks, resets and
modes"). While the core is in reset the ring node answers every frame as not
accepted, and while the AFE is in reset samples are ignored. A top that
releases all three together should send its first ring frame only after the
core's in-reset level has crossed to the ring node, which takes three core
cycles and two ring cycles after the release.

The block bounds the path from each reset pin to its synchronizer to one
period of the domain's clock, so the top only needs to deliver a clean edge.
In the test modes the synchronizers are bypassed, and the tester holds all
three ports at 1 while shifting and capturing (DINARD-MPS test, "Resets in
test mode").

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

The block was closed with the drivers and loads below, and the top check
uses the same. A top that drives a port more weakly or loads an output more
heavily must time those ports against the models again.

- Every input is driven by ``sg13g2_buf_2`` or stronger, and every clock pin
  by ``sg13g2_buf_8``.
- Every port has a load of 10 fF. ``freq_*``, ``coil_out_*``, ``ring_in_*``
  and ``ring_out_*`` have 20 fF, and ``report_*`` 50 fF.
- ``test_mode``, ``scan_en``, ``test_occ_core`` and ``test_occ_afe`` are held
  at 0 in the functional mode. ``test_mode`` and the selects are static.
- The clocks and resets of the three domains come from the top. ``scan_clk``
  and the scan ports come from the tester through the top.
- The neighbours' registers are clocked at the block's mean arrival of each
  domain (``dinard_mps_clocks.txt``).
- The block's instance takes the top's cell derates, and the top times
  ``scan_en`` and the reset bounds itself, as "What the models leave out"
  says.
- The top's TopMetal2 grid crosses every TopMetal1 strap of the block.
- The transition at every input stays within the block's limits at the
  slow corner, 0.3 ns at a clock pin and 1.13 ns elsewhere (DINARD-MPS
  specification, "Clocks, resets and modes").
- The top's antenna check counts the block's figures at each pin.

Spare cells
-----------

The block carries 950 spare cells for a metal-only change, in 50 groups: 40
over the core logic, 6 along the buffer channel of the capture unit in the
south and 4 in the north band near the ring node. Each domain's groups stand
on a regular grid over the 50 um tiles that hold its flops, in rows with
every other row shifted by half a column, and each group is moved to the
nearest row site 10 um clear of the macros, blockages and fences.
``make spare-distance`` gives the distance from every register to the
nearest group of its domain.

The derivative has the same groups and mix. In both layouts a group that
lands farther than 40 um from every register of its domain moves to the
nearest register, as long as the domain's worst register stays within the
spare-distance goal, since a group far from registers gets a longer tree
branch than theirs. Two core, two afe and one ring group moved in the base,
and one core group in the derivative. The worst register of the base is
332.7 um from a group in the core, 196.8 um in the afe domain and 160.3 um
in the ring domain, and that of the derivative 324.9, 151.0 and 108.3 um.

======================= ========= =====
cell                    per group total
======================= ========= =====
``sg13g2_sdfrbpq_1``    4         200
``sg13g2_slgcp_1``      1         50
``sg13g2_nand2_1``      3         150
``sg13g2_nor2_1``       3         150
``sg13g2_inv_1``        3         150
``sg13g2_inv_2``        1         50
``sg13g2_mux2_1``       1         50
``sg13g2_buf_1``        1         50
``sg13g2_buf_2``        1         50
======================= ========= =====

Every input is tied through ``sg13g2_tielo`` and ``sg13g2_tiehi`` cells, with
at most 8 pins on a tie, and every output is open. The four spare flops of a
group are clocked by the group's clock gate, whose ``CLK`` is on the domain's
clock tree. The gate is held closed by a fifth flop
(``spare_<domain>_<group>_hold``) that stays in reset, because a gate whose
enable is tied low makes the timer take its clock as a constant. The spares
therefore draw only leakage and the gate's clock pin. To use a spare flop,
the gate's ``GATE`` is moved to the new enable or to a ``tiehi`` of the
group. Spare flops are in no scan chain. Instances are named
``spare_<domain>_<group>_...``, and ``make spares-picture`` draws them on the
routed layout.

Releases and mask sets
----------------------

``ID`` names the register revision, not the masks (interface document,
"Registers"). Each release is built from its own commit.

======= ======== ============ ========================================================
release commit   ``ID``       masks
======= ======== ============ ========================================================
1.0     2ad8253  0x4D505308   all
1.1     7743da8  0x4D505308   all (register clock gating)
1.2     922690d  0x4D505318   Metal1 to Metal4 and Via1 to Via3 of a change on 1.1's
                              layout; every other mask is that of 1.1
1.3     5787d4c  0x4D505318   all; the function of 1.2, with ``reports_lost`` in the
                              register file's sources, scan chains and gate table
1.4     6b634cb  0x4D505318   ``dinard_mps``: none, the layout of 1.3 unchanged (same
                              routed DEF); ``dinard_mps_tall``: all, a new hard macro
1.5     pending  0x4D505318   all, for both: ``dinard_mps`` at 144 MHz and
                              ``dinard_mps_tall`` laid out again at 128 MHz; no
                              release run yet (README, "Status")
======= ======== ============ ========================================================

Release 1.2 made ``reports_lost`` from 13 spare cells of 1.1 and left every
other cell in its place. In 1.3 the flag is an ordinary register of the
register file, and every spare cell is free again.

Open items
----------

Nothing stands open for the block at release 1.0. The whole sign-off run
and the release run both gave SIGNOFF PASS (README, "Release 1.0"), with the
kit's extra DRC rules on in the whole run. Case S3 of the second review is
closed, because every register two stages before a u_coef or u_store pin now
resets synchronously (specification, "Memory-port resets"), and the locked
cells figure is no longer listed.

These were not done for the hand-off:

- No top has been routed to the pins, so the antenna figures of the abstract
  have not yet been read by a top's antenna check.
- ``scan_en`` has not been timed at a top, and no ATPG patterns exist
  (DINARD-MPS test, "Not covered").
- The kit's density rules were not run on the block.
