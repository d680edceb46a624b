DINARD-MPS test
===============

Every flop of the three clock domains is a mux-scan flop on one of 19 chains,
except the flops of the two on-chip clock controllers (OCCs). The core and AFE
domains each get their clock from an OCC, which passes the functional clock,
shifts with ``scan_clk`` or gives two capture pulses at the functional rate.
The ring domain runs on ``scan_clk`` in both test modes. A chain never mixes
domains, so no chain needs a lockup latch.

Modes
-----

``test_mode`` and the two OCC selects are static for a pattern. ``scan_en``
switches between shift and capture.

========= =========== ========= ================= ================ =========== =========== ===========
mode      test_mode   scan_en   test_occ_core     test_occ_afe     core        afe         ring
========= =========== ========= ================= ================ =========== =========== ===========
func      0           0         0                 0                core_clk    afe_clk     ring_clk
shift     1           1         either            either           scan_clk    scan_clk    scan_clk
capture   1           0         1 for core        1 for afe        2 pulses    2 pulses    scan_clk
========= =========== ========= ================= ================ =========== =========== ===========

In capture exactly one select is set per pattern, so only one of the core and
AFE domains is pulsed. The constraints for the three modes are
``constraints/func.sdc``, ``shift.sdc`` and ``capture.sdc``.

Clock muxes
-----------

Each OCC (``mps_occ``) has three clock cells in series at the root of its
domain's tree:

- a latch-based clock gate (``sg13g2_slgcp_1``) on the functional clock,
  opened only for the capture pulses, with its test enable tied low,
- the shift mux (``sg13g2_mux2_2``), which takes ``scan_clk`` while
  ``scan_en`` is 1 and the gated clock otherwise,
- the mode mux, which takes the functional clock while ``test_mode`` is 0 and
  the shift mux otherwise.

The ring clock mux (``u_ring_clk_mux``) takes ``ring_clk`` while ``test_mode``
is 0 and ``scan_clk`` otherwise. Its output is the root of the ring tree.
The muxes are plain cells, so a clock edge that arrives while their select
changes can be cut short. The capture procedure below avoids that.

Shift
-----

With ``test_mode`` and ``scan_en`` at 1, every chain shifts on the rising edge
of ``scan_clk`` (40 ns period). A bit applied at ``scan_in[i]`` comes out of
``scan_out[i]`` after as many rising edges as the chain has flops. The scan
ports are budgeted at 40% of the period of the clock that the domain runs on
in the mode, each way. That is 16 ns for every chain in shift. In capture it
is 3.125 ns against ``core_clk`` for chains 0 to 15, 3.333 ns against
``afe_clk`` for chains 16 and 17, and 16 ns against ``scan_clk`` for chain 18.

Resets in test mode
-------------------

With ``test_mode`` at 1 the reset synchronizers are bypassed, and each raw
reset port (``core_rst_n``, ``afe_rst_n``, ``ring_rst_n``) resets its domain
directly. This keeps the synchronizer flops, which are themselves scanned,
from resetting their own chains while data shifts through them. The tester
must hold all three reset ports at 1 while shifting and through capture,
because a low reset clears the flops of its domain. The OCC flops are reset
by ``test_mode`` low instead, so the controllers are idle in the functional
mode.

Capture
-------

A capture pattern runs as follows:

1. Shift the pattern in with ``scan_en`` at 1 and the select of the domain
   under test set.
2. Stop ``scan_clk`` low and drop ``scan_en``. ``core_clk`` and ``afe_clk``
   must both be running.
3. Each OCC synchronizes the fall of ``scan_en`` to its own clock through two
   flops. If its select is set, it then opens its gate for exactly two
   functional cycles, so its domain sees two pulses at the functional period
   (the third and fourth rising edges of its clock after the fall, give or
   take one edge for the synchronizer). The gate then stays closed until
   ``scan_en`` rises again.
4. For the ring domain, pulse ``scan_clk`` while ``scan_en`` is 0.
5. With ``scan_clk`` low, raise ``scan_en`` and shift the result out.

``scan_clk`` must be low and both functional clocks free-running whenever
``scan_en`` changes. The synchronizers count the functional clock edges, and
the shift mux switches between ``scan_clk`` and the gated clock at that
moment. The capture bench holds ``scan_en`` low for 160 ns, about 20
functional cycles, which leaves margin over the five or so that the two pulses
need.

Paths between the core and AFE domains are not timed in capture, because only
one of them is pulsed. Paths between the ring and core domains keep their
crossing bound (``constraints/crossings.sdc``), as in the functional mode.

Chains
------

Chains 0 to 15 belong to the core, 16 and 17 to the AFE and 18 to the ring.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Lengths are counted
from ``build/layout/scan_chains.txt`` of the current layout, which lists every
scan flop with its chain and position (position 0 follows ``scan_in``). The
file is handed over as ``build/handoff/scan_chains.txt``.

====== ======== ================ ============ ========== ================= ==================
chain  domain   clock in shift   in capture   length     input             output
====== ======== ================ ============ ========== ================= ==================
0      core     scan_clk         core_clk     648        ``scan_in[0]``    ``scan_out[0]``
1      core     scan_clk         core_clk     649        ``scan_in[1]``    ``scan_out[1]``
2      core     scan_clk         core_clk     649        ``scan_in[2]``    ``scan_out[2]``
3      core     scan_clk         core_clk     649        ``scan_in[3]``    ``scan_out[3]``
4      core     scan_clk         core_clk     649        ``scan_in[4]``    ``scan_out[4]``
5      core     scan_clk         core_clk     648        ``scan_in[5]``    ``scan_out[5]``
6      core     scan_clk         core_clk     649        ``scan_in[6]``    ``scan_out[6]``
7      core     scan_clk         core_clk     649        ``scan_in[7]``    ``scan_out[7]``
8      core     scan_clk         core_clk     649        ``scan_in[8]``    ``scan_out[8]``
9      core     scan_clk         core_clk     649        ``scan_in[9]``    ``scan_out[9]``
10     core     scan_clk         core_clk     648        ``scan_in[10]``   ``scan_out[10]``
11     core     scan_clk         core_clk     649        ``scan_in[11]``   ``scan_out[11]``
12     core     scan_clk         core_clk     649        ``scan_in[12]``   ``scan_out[12]``
13     core     scan_clk         core_clk     649        ``scan_in[13]``   ``scan_out[13]``
14     core     scan_clk         core_clk     649        ``scan_in[14]``   ``scan_out[14]``
15     core     scan_clk         core_clk     649        ``scan_in[15]``   ``scan_out[15]``
16     afe      scan_clk         afe_clk      234        ``scan_in[16]``   ``scan_out[16]``
17     afe      scan_clk         afe_clk      234        ``scan_in[17]``   ``scan_out[17]``
18     ring     scan_clk         scan_clk     109        ``scan_in[18]``   ``scan_out[18]``
====== ======== ================ ============ ========== ================= ==================

That makes 10,958 scan flops, and a full load or unload takes 649 shift
cycles (26 us at 40 ns). The finish stage traces every chain back from its
scan output through the netlist and stops if the order differs from
``scan_chains.txt``.

Benches
-------

=================================== ==================== ================================================
bench                               make target          what it checks
=================================== ==================== ================================================
``tests/scan/scan_tb.sv``           ``make sim-scan``    random bits through all 19 chains of the final
                                                         netlist, each arriving after its chain's length
``tests/capture/capture_tb.sv``     ``make sim-capture`` on the synthesized and final netlists, 8
                                                         patterns with alternating selects: exactly two
                                                         pulses on the selected root and none on the
                                                         other, spaced by the functional period, and no
                                                         short pulse at either root
=================================== ==================== ================================================

Before the scan bench runs, ``tests/scan/chain_lengths.py`` checks the chain
listing against the netlist and against the domains above, and writes the
lengths that the bench expects. ``make sim-cases`` shows that both benches
fail on netlists with a known fault (a swapped or cut chain, a third pulse,
a pulse on the wrong select, a short pulse). Results of the current layout are
in the README.

Not covered
-----------

No ATPG patterns have been generated, so fault coverage is unknown. The
benches run without timing, so the shift and capture timing rests on the
static timing of the shift and capture modes.
