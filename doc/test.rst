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
AFE domains is pulsed. The ring domain can capture in any pattern. The
constraints for the three modes are ``constraints/func.sdc``, ``shift.sdc``
and ``capture.sdc``.

The test ports are budgeted like the functional ports, from the mean clock
arrival at the domain's registers. The scan ports get 40% of the period of
the clock that their domain runs on in the mode, each way, and every minimum
delay is 0 ns. ``scan_en`` is constant in every timed mode, and the scan
enable check below gives it the same 40% of ``scan_clk``.

================= ========= ======================================= ===========================================
port              dir       use                                     input or output delay
================= ========= ======================================= ===========================================
``test_mode``     in        1 in both test modes                    static
``test_occ_core`` in        selects the core domain for capture     static
``test_occ_afe``  in        selects the AFE domain for capture      static
``scan_clk``      in        shift clock, 40 ns; ring capture clock
``scan_en``       in        1 to shift, 0 to capture                16 ns against ``scan_clk``
``scan_in[i]``    in        chain inputs                            16 ns in shift; in capture 2.778 ns against
                                                                    ``core_clk`` (chains 0 to 15, 3.125 ns in
                                                                    ``dinard_mps_tall``), 3.333 ns against
                                                                    ``afe_clk`` (16, 17), 16 ns against
                                                                    ``scan_clk`` (18)
``scan_out[i]``   out       chain outputs                           as ``scan_in[i]``
================= ========= ======================================= ===========================================

What the tester holds
~~~~~~~~~~~~~~~~~~~~~

- ``core_clk`` (6.9444 ns in ``dinard_mps``, 7.8125 ns in ``dinard_mps_tall``)
  and ``afe_clk`` (8.333 ns) run freely through both test modes. The core
  capture pulses come at the macro's core period. In shift they reach only the OCCs, which must see ``scan_en``
  high before the next capture.
- ``ring_clk`` is not used in the test modes and is held at 0.
- ``core_rst_n``, ``afe_rst_n`` and ``ring_rst_n`` are held at 1 while
  shifting and through capture.
- The functional inputs (``sample_*``, ``coil_in_*``, ``report_ready``,
  ``ring_in_*``) are held constant, at 0 in the benches, and the functional
  outputs are not strobed.

With ``test_mode`` at 1 the reset synchronizers are bypassed, and each raw
reset port resets its domain directly. This keeps the synchronizer flops,
which are themselves scanned, from resetting their own chains while data
shifts through them. A low reset clears the flops of its domain. Where a
pattern starts from reset, the port must stay low for at least 160 ns, as in
the functional mode. The OCC flops are reset by ``test_mode`` low instead, so
the controllers are idle in the functional mode.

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

``scan_en`` reaches each OCC at two pins: the select of the shift mux and
the first flop of a two-flop synchronizer on the OCC's own clock. The gate
opens while the synchronized ``scan_en`` is low and a 2-bit counter, cleared
while it is high, has counted fewer than two functional edges.

Below the OCCs, 186 functional clock gates stop the clock of register banks
that hold (specification, "Clock gating"). ``scan_en`` is the test enable of
every one of them, so in shift every gate is open and every gated flop
shifts, and the chains are those of an ungated design. In capture
``scan_en`` is low and each gate follows its functional enable, as in use. A
gated bank therefore takes the two capture pulses only where the loaded
state sets its enable in both cycles, and none where it clears it. The two
OCC gates keep their test enables tied low, because with ``scan_en`` there
the free-running clock would pass all through shift.

The ring clock mux (``u_ring_clk_mux``) takes ``ring_clk`` while ``test_mode``
is 0 and ``scan_clk`` otherwise. Its output is the root of the ring tree.
The muxes are plain cells, so a clock edge that arrives while their select
changes can be cut short. The pattern sequence below avoids that.

Shift
-----

With ``test_mode`` and ``scan_en`` at 1, every chain shifts on the rising edge
of ``scan_clk`` (40 ns period). A bit applied at ``scan_in[i]`` comes out of
``scan_out[i]`` after as many rising edges as the chain has flops. The scan
bench changes ``scan_in`` and samples ``scan_out`` at the falling edge of
``scan_clk``.

Capture
-------

A pattern runs as follows. Times count from the tester's ``scan_en`` edge.

1. Shift the pattern in with ``scan_en`` at 1 and the select of the domain
   under test set.
2. Stop ``scan_clk`` low after the last shift edge, and drop ``scan_en``.
   ``core_clk`` and ``afe_clk`` must both be running.
3. Each OCC takes the fall into its synchronizer. If its select is set, the
   gate opens for exactly two functional cycles, so the domain sees two
   pulses at the functional period, on the third and fourth rising edges of
   the OCC's clock after the fall reaches the synchronizer. The first pulse
   thus comes between two and three periods after that. The gate then stays
   closed until ``scan_en`` has risen and fallen again.
4. For the ring domain, give one ``scan_clk`` pulse, whose rising edge comes
   at least 40 ns after the fall.
5. Keep ``scan_en`` low for at least 160 ns in all.
6. With ``scan_clk`` low, raise ``scan_en``. The first shift edge comes at
   least 40 ns after the rise. Then shift the result out while the next
   pattern shifts in.

``scan_clk`` must be low and both functional clocks free-running whenever
``scan_en`` changes, because the shift mux switches between ``scan_clk`` and
the gated clock at that moment. Both clocks are then low at its inputs.

The 160 ns of step 5 is what the capture bench holds. The second pulse ends
at most 4.5 periods after the fall reaches a synchronizer, and the scan
enable check below shows that it has passed the shift mux before the rise
arrives there.

Paths between the core and AFE domains are not timed in capture, because only
one of them is pulsed. Paths between the ring and core domains keep their
crossing bound (``constraints/crossings.sdc``), as in the functional mode.

Scan enable timing
------------------

``scan_en`` is held constant in every timed mode, so the static timing of the
modes does not cover its two edges. ``make check-scan-enable`` measures them
on the routed layout, at the slow and fast corners with the extracted
parasitics, and fails on a negative margin. ``make signoff`` and CI run it.
It follows the ``scan_en`` buffer tree from the port to every scan-enable pin
(the pin that the Liberty's test cell marks), to the test enable of every
functional clock gate and to the OCCs' shift-mux selects and synchronizer
inputs, and fails if a domain has no pins or the tree reaches any other pin.
A gate's test enable is judged as a scan-enable pin is, against the edge at
the gate's own clock pin: it must fall before the first capture pulse there,
or a gate with its enable low would pass that pulse, and rise before the
first shift edge.

The latest arrival at each pin includes the 16 ns input delay of the
``scan_en`` budget. Each pin's wait is the time by which the edge must have
arrived:

- The fall in the core and AFE domains. The synchronizer can take the fall at
  the first clock edge that follows its arrival there, so the first pulse can
  leave the root two periods after that edge. The wait at a flop is that time
  plus the flop's capture clock latency, less the setup of its scan-enable
  pin and the 0.25 ns setup uncertainty. At the shift-mux select it is the
  first pulse's arrival at the mux. The input delay reaches the OCC and the
  flops alike, so it does not change these margins.
- The fall in the ring domain. The tester's 40 ns to the ring capture edge,
  plus the flop's ``scan_clk`` latency, less setup and uncertainty.
- The rise in every domain. The tester's 40 ns to the first shift edge, plus
  the flop's ``scan_clk`` latency in shift, less setup and uncertainty, and
  at the shift-mux select the ``scan_clk`` arrival at the mux.
- The low time. At the latest the fall just misses a synchronizer edge and
  is taken one period later, and the second pulse ends 3.5 periods after the
  edge that takes it. That falling edge must have passed the shift mux before
  the rise, 160 ns after the fall, reaches the mux select.

The table gives, for each edge and domain, the latest arrival and the
slowest transition, and the wait and margin at the pin of least margin.

.. begin scan-enable (generated)

Made by ``make test-doc`` from ``make check-scan-enable`` on the layout of
commit 654dec3. Times are in ns after the tester's scan_en edge, with the
16.000 ns input delay.

==== ====== ====== ============ ================== ========== ============ ============ ============ ======
edge domain pins   latest, slow slowest transition wait, slow margin, slow latest, fast margin, fast result
==== ====== ====== ============ ================== ========== ============ ============ ============ ======
fall core   10,995 18.970       0.492              30.403     11.433       17.642       12.584       PASS
fall afe    502    18.363       0.347              33.023     14.785       17.182       15.839       PASS
fall ring   109    18.036       0.138              41.950     23.914       17.052       23.623       PASS
rise core   10,995 19.118       0.575              41.253     22.135       17.685       22.791       PASS
rise afe    502    18.553       0.421              41.172     22.820       17.266       23.315       PASS
rise ring   109    18.175       0.165              41.955     23.780       17.113       23.565       PASS
==== ====== ====== ============ ================== ========== ============ ============ ============ ======

The scan_en tree has 1,661 buffers and 0 inverters, at most 6 deep and with a
fanout of at most 8, and ends at 11,608 pins. At the slow corner the fall
reaches the core synchronizer at 17.859 ns and the AFE synchronizer at 17.983
ns, so the first pulse can leave the core root from 29.262 ns and the AFE root
from 32.669 ns. At the fast corner scan_en reaches a scan-enable pin 0.640 ns
after the block pin at the earliest, and the last shift edge reaches every
scan flop within 3.102 ns of the scan_clk pin (slow corner).

With scan_en low for 160 ns, the second pulse has passed the core shift mux by
47.611 ns and the AFE one by 54.347 ns at the latest, and the rise leaves
margins of 130.368 and 123.732 ns there (slow corner, PASS and PASS).

.. end scan-enable

The tester's waits are make variables, so a shorter wait can be tried
(``make check-scan-enable SCAN_EN_SHIFT_WAIT_NS=15``). ``make check-cases``
shows the check failing on that wait, on a 30 ns low time
(``SCAN_EN_LOW_NS=30``) and on a ``scan_en`` tree made 30 ns slower at its
root (``tests/cases/scan_en_late.sdc``), which fails the ring fall and every
rise. The cases of the 1.1 layout (a 25 ns wait and a tree 20 ns slower)
pass on the 1.3 layout, whose margins are larger. The core and AFE falls still pass in that case, because
the late tree delays the synchronizers as much as the flops.

The earliest arrival matters for the last shift edge. The tester changes
``scan_en`` only with ``scan_clk`` low, at least 20 ns after the last rising
edge, which is far more than the last shift edge needs to reach every flop.

Transitions
-----------

The constraints of every mode limit data transitions to 1.13 ns and clock
paths to 0.3 ns (specification, "Clocks, resets and modes").
``make report-slews`` judges the routed layout against both limits in the
functional, shift and capture modes at the slow and fast corners. Each of
the six sessions reads the layout with the SPEF and Liberty of its corner
and takes the limits from the mode's SDC. It gives the worst data net with
its driver and margin, the number of data nets above the limit, above the
repair aim of 1.0 ns (``SLEW_AIM_NS``) and above 1.263 ns, the last input
transition of the delay tables but one, and the worst clock-path pin with
its margin. A pin is held to the clock-path limit where the timer carries a
clock to it in that mode, so the OCC mux inputs that a mode deselects are
held to the data limit. The report ends with a table of the six sessions,
and fails when a net or pin is over its limit, when the SDC sets no data
limit or leaves a clock without a clock-path limit, or when it finds no
nets. The six sessions take about 22 s.

On the release 1.1 layout, which was repaired to the former 2.2 ns limit,
the three modes give the same figures:

====== =================== ======== ======================== ================== ========
corner worst data          margin   data nets over 1.13 ns,  worst clock path   margin
                                    1.0 ns, 1.263 ns
====== =================== ======== ======================== ================== ========
slow   2.109 ns            -0.979   105, 188, 60             0.242 ns           0.058
fast   0.693 ns            0.437    0, 0, 0                  0.117 ns           0.183
====== =================== ======== ======================== ================== ========

The worst data net at both corners is ``_017563_``, driven by an
``sg13g2_a22oi_1``, and the worst clock-path pins are those that
``make check-clocks`` finds.

``make report-slews-case`` runs the functional mode at slow twice. With
both limits raised to 10 ns (``tests/cases/slew_loose.sdc``) it must pass,
and with the data limit lowered to 0.05 ns (``tests/cases/slew_tight.sdc``)
it must fail on the data limit.

Chains
------

Chains 0 to 15 belong to the core, 16 and 17 to the AFE and 18 to the ring.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The table is taken
from the chain listing of the layout, which lists every scan flop with its
chain and position (position 0 follows ``scan_in``). The file is handed over
as ``build/handoff/scan_chains.txt``. Flop names are instance names of the
final netlist.

``reports_lost`` is an ordinary register of the register file and stands in
a core chain like the other registers of the file.

.. begin chains (generated)

Made by ``make test-doc`` from the scan chain listing of the layout of commit
654dec3.

===== ====== ====== =============== ================ =================================================== ====================================================
chain domain length input           output           first flop (after the input)                        last flop (drives the output)
===== ====== ====== =============== ================ =================================================== ====================================================
0     core   677    ``scan_in[0]``  ``scan_out[0]``  ``u_mixer.g_lane[1].u_lane.carry_q[13]$_DFF_P_``    ``u_mixer.g_lane[1].u_lane.acc_sum_q[11]$_DFF_P_``
1     core   677    ``scan_in[1]``  ``scan_out[1]``  ``u_mixer.g_lane[1].u_lane.acc_sum_q[10]$_DFF_P_``  ``u_mixer.g_lane[1].u_lane.acc_carry_q[7]$_DFF_P_``
2     core   677    ``scan_in[2]``  ``scan_out[2]``  ``u_mixer.g_lane[1].u_lane.acc_sum_q[3]$_DFF_P_``   ``u_mixer.g_lane[0].u_lane.acc_sum_q[13]$_DFF_P_``
3     core   678    ``scan_in[3]``  ``scan_out[3]``  ``u_mixer.buf_edge0[1]$_DFF_P_``                    ``u_mixer.buf_edge0[5]$_DFF_P_``
4     core   677    ``scan_in[4]``  ``scan_out[4]``  ``u_mixer.g_hold[1].held_i[1]$_DFF_P_``             ``u_mixer.g_lane[0].u_lane.acc_carry_i[0]$_DFF_P_``
5     core   677    ``scan_in[5]``  ``scan_out[5]``  ``u_mixer.g_hold[0].held_i[1]$_DFF_P_``             ``u_mixer.g_lane[0].u_lane.acc_carry_i[27]$_DFF_P_``
6     core   677    ``scan_in[6]``  ``scan_out[6]``  ``u_mixer.buf_edge0[18]$_DFF_P_``                   ``u_mixer.g_lane[3].u_lane.acc_sum_i[1]$_DFF_P_``
7     core   678    ``scan_in[7]``  ``scan_out[7]``  ``u_mixer.g_hold[3].held_i[1]$_DFF_P_``             ``u_mixer.g_lane[3].u_lane.acc_sum_i[26]$_DFF_P_``
8     core   677    ``scan_in[8]``  ``scan_out[8]``  ``u_mixer.g_lane[3].u_lane.acc_sum_i[27]$_DFF_P_``  ``u_mixer.buf_edge1[0]$_DFF_P_``
9     core   677    ``scan_in[9]``  ``scan_out[9]``  ``u_mixer.buf_edge1[1]$_DFF_P_``                    ``u_mixer.buf_edge1[3]$_DFF_P_``
10    core   677    ``scan_in[10]`` ``scan_out[10]`` ``u_mixer.buf_edge1[6]$_DFF_P_``                    ``u_mixer.buf_edge1[10]$_DFF_P_``
11    core   678    ``scan_in[11]`` ``scan_out[11]`` ``u_mixer.buf_edge1[14]$_DFF_P_``                   ``u_regfile.drop_before$_DFF_PP0_``
12    core   677    ``scan_in[12]`` ``scan_out[12]`` ``u_mixer.buf_edge1[16]$_DFF_P_``                   ``u_mixer.g_hold[4].held_i[2]$_DFF_P_``
13    core   677    ``scan_in[13]`` ``scan_out[13]`` ``u_mixer.g_hold[4].held_i[23]$_DFF_P_``            ``u_mixer.g_lane[4].u_lane.acc_sum_i[6]$_DFF_P_``
14    core   677    ``scan_in[14]`` ``scan_out[14]`` ``u_mixer.g_lane[4].u_lane.acc_carry_i[7]$_DFF_P_`` ``u_mixer.g_lane[4].u_lane.carry_i[9]$_DFF_P_``
15    core   678    ``scan_in[15]`` ``scan_out[15]`` ``u_mixer.g_lane[4].u_lane.acc_sum_i[13]$_DFF_P_``  ``u_mixer.g_lane[5].u_lane.acc_carry_i[2]$_DFF_P_``
16    afe    234    ``scan_in[16]`` ``scan_out[16]`` ``u_capture.in_data[1]$_DFF_P_``                    ``u_capture.g_even[12].sample[1]$_DFF_P_``
17    afe    234    ``scan_in[17]`` ``scan_out[17]`` ``u_capture.g_even[8].sample[4]$_DFF_P_``           ``u_capture.g_even[25].sample[10]$_DFF_P_``
18    ring   109    ``scan_in[18]`` ``scan_out[18]`` ``u_ring.u_core_sync.meta[1]$_DFF_PP0_``            ``u_ring.answer_bad$_DFFE_PP_``
===== ====== ====== =============== ================ =================================================== ====================================================

The chains hold 11,413 scan flops. The longest has 678, so a full load or
unload takes 678 shift cycles (27.12 us at 40 ns).

.. end chains

The finish stage traces every chain back from its scan output through the
netlist and stops if the order differs from ``scan_chains.txt``.

Benches
-------

=================================== ===================== ================================================
bench                               make target           what it checks
=================================== ===================== ================================================
``tests/scan/scan_tb.sv``           ``make sim-scan``     random bits through all 19 chains of the final
                                                          netlist in shift, each arriving after its
                                                          chain's length, over 256 cycles after the
                                                          longest chain has filled
``tests/capture/capture_tb.sv``     ``make sim-capture``  on the synthesized and final netlists, 8
                                                          patterns with alternating selects and a new
                                                          phase of the ``scan_en`` fall each time:
                                                          exactly two pulses on the selected root and
                                                          none on the other, spaced by the functional
                                                          period, no short pulse at either root, and the
                                                          delay from the fall to the first pulse, at the
                                                          macro's core period (``+core_period_ns``).
                                                          In every core pattern each buffer's ``B_CLK``
                                                          and edge registers take exactly one pulse, the
                                                          buffer of the loaded read phase first, and
                                                          both phases must be loaded. On the
                                                          final netlist also 4 patterns at a gated bank
                                                          per domain (``u_mixer.word``,
                                                          ``u_capture.word``): two pulses at a register
                                                          clock pin with the gate's enable registers
                                                          loaded by shift to set the enable, none with
                                                          them loaded to clear it
``tests/gating/*_gate_tb.sv``       ``make sim-gates``    one gated bank per unit on the RTL: it holds
                                                          while its enable is low, loads on the first
                                                          enabled cycle, and its gated clock gives no
                                                          pulse, full or partial, in a disabled cycle
``tests/formal/lane.ys``            ``make prove-lane``   the mixer lane against its earlier form, which
                                                          resolves the accumulators in the loop: equal
                                                          outputs, stage registers and gated clocks in
                                                          every cycle from an equal start, by induction
``tests/formal/mixer_reads.sby``    ``make prove-reads``  the mixer from any register state: every read
                                                          gate opens on exactly every other edge, and a
                                                          buffer's edge registers take only the word that
                                                          it launched two edges before
``tests/formal/cordic.ys``          ``make prove-cordic`` the CORDIC unit against its ripple-carry form,
                                                          register by register
=================================== ===================== ================================================

Before the scan bench runs, ``tests/scan/chain_lengths.py`` checks the chain
listing against the netlist and against the domains above, and writes the
lengths that the bench expects. The capture bench holds ``scan_en`` low for
160 ns and starts shifting 40 ns after the rise, as the sequence above asks.
Its pulse count includes the shift pulses at both roots. ``make sim-cases``
shows that both benches fail on netlists with a known fault (a swapped or cut
chain, a third pulse, a pulse on the wrong select, a short pulse, a bypassed
functional gate, a bypassed read gate) and that the capture bench fails on a gated-bank pattern
whose enable registers are loaded inverted. ``make sim-gates-cases`` shows
each gate bench failing with its gate's enable forced on and forced off, and
``make prove-lane-case`` shows the lane proof failing with the accumulator's
carry vector unshifted, ``make prove-reads-case`` the read proof with the
phase taken from the word counter, and ``make prove-cordic-case`` the CORDIC
proof with an upper sum's carry in dropped.

.. begin benches (generated)

Made by ``make test-doc`` from ``make sim-scan`` and ``make sim-capture`` on
the final netlist of the layout of commit 654dec3:

::

   SCAN PASS: 19 chains, 11413 flops, 934 shift cycles
   CAPTURE gated banks: 4 patterns loaded in 678 shift cycles, 2720 core and 2720 afe bank pulses measured
   CAPTURE afe root: first pulse 18.262 to 22.534 ns after scan_en fell (2.19 to 2.70 periods)
   CAPTURE core root: first pulse 16.303 to 19.903 ns after scan_en fell (2.35 to 2.87 periods)
   CAPTURE buffer reads: core patterns with read phase 0 and 1 loaded: 1 and 1, one B_CLK and edge-register pulse per buffer each
   CAPTURE PASS: 8 patterns, 2788 core and 2788 afe root pulses measured

.. end benches

The benches run without timing, so the first pulse comes on the third rising
edge after the fall, as step 3 gives.

Gated-bank patterns
~~~~~~~~~~~~~~~~~~~

On the final netlist the gated-bank patterns are loaded through the scan
chains, as a tester's pattern is, and no gate pin is forced. Each load
shifts as many cycles as the longest chain has flops. The registers in the
table below get fixed values at the positions that the chain listing gives,
and every other flop gets a random bit. The bit for position ``p`` enters
``p + 1`` shift edges before the end of the load, so chains of every length
hold their pattern after the last edge.

``tests/capture/gate_pattern.py`` writes the positions and values for the
bench from the chain listing and the netlist. It traces the fan-in of each
gate's ``GATE`` pin through the logic to registers and ports, and stops if
the cone differs from the enable registers below. The mixer gate's cone also
holds ``test_mode``, ``core_rst_n`` and ``u_core_rst.sync``, through the
reset mux that takes ``core_rst_n`` while ``test_mode`` is 1. The bench holds
``core_rst_n`` at 1.

The enable registers run on the OCC's pulses, so the enable can change at
the first capture edge. We therefore also load the registers that decide
their next value, so that the enable stays set or cleared for both cycles:

- Mixer word gate, enabled by ``reading``. While ``reading`` is 1 it reloads
  ``!read_end``, so ``word`` is loaded at 0, far below the last word (1023).
  ``fill_pending`` at 1 keeps ``start`` low, which would otherwise set
  ``reading`` at the first edge of a cleared pattern.
- Capture word gate, enabled by ``odd_take`` from ``in_valid``,
  ``in_first``, ``in_window`` and ``count[5]``. With ``count`` at 32 and
  ``in_last`` at 0 the window stays open and ``count[5]`` stays set after
  the first edge. ``in_valid`` reloads from ``sample_valid``, so the bench
  holds that port at 1 through the AFE patterns. With ``in_window`` at 0 no
  sample is taken, and the cleared enable holds too.

Bits of a field are given from the most significant one.

========================= ===== ========================================== =========== ===========
register                  chain positions                                  set         clear
========================= ===== ========================================== =========== ===========
``u_mixer.reading``       9     23                                         1           0
``u_mixer.word[9:0]``     9     12, 13, 14, 11, 10, 6, 25, 639, 628, 636   0000000000  0000000000
``u_mixer.fill_pending``  10    571                                        1           1
``u_capture.in_valid``    16    67                                         1           1
``u_capture.in_first``    16    79                                         0           0
``u_capture.in_window``   16    80                                         1           0
``u_capture.in_last``     16    71                                         0           0
``u_capture.count[10:0]`` 16    89, 86, 84, 83, 88, 92, 35, 32, 37, 38, 34 00000100000 00000100000
========================= ===== ========================================== =========== ===========

Tall derivative
---------------

The tall derivative ``dinard_mps_tall`` is the same netlist laid out in a
1 : 1.3 outline (DINARD-MPS specification, "Tall derivative"). Its modes,
tester sequence, clock muxes, gates and chain counts are those above. Its
chains are stitched by the location of its own flops, so each chain holds
other flops in another order, and its scan enable figures are its own. The
derivative's listing is handed over as ``build_tall/handoff/scan_chains.txt``.

.. begin chains-tall (generated)

Made by ``make test-doc`` from the scan chain listing of the layout of commit
654dec3.

===== ====== ====== =============== ================ ================================================== ==================================================
chain domain length input           output           first flop (after the input)                       last flop (drives the output)
===== ====== ====== =============== ================ ================================================== ==================================================
0     core   677    ``scan_in[0]``  ``scan_out[0]``  ``u_mixer.g_lane[0].u_lane.ref_q[1]$_DFF_P_``      ``u_mixer.g_lane[0].u_lane.sum_i[13]$_DFF_P_``
1     core   677    ``scan_in[1]``  ``scan_out[1]``  ``u_mixer.g_lane[0].u_lane.carry_i[13]$_DFF_P_``   ``u_mixer.g_lane[0].u_lane.acc_sum_i[13]$_DFF_P_``
2     core   677    ``scan_in[2]``  ``scan_out[2]``  ``u_mixer.buf_edge0[2]$_DFF_P_``                   ``u_mixer.buf_edge0[6]$_DFF_P_``
3     core   678    ``scan_in[3]``  ``scan_out[3]``  ``u_mixer.buf_edge0[7]$_DFF_P_``                   ``u_mixer.buf_edge0[9]$_DFF_P_``
4     core   677    ``scan_in[4]``  ``scan_out[4]``  ``u_mixer.buf_edge0[12]$_DFF_P_``                  ``u_mixer.buf_edge0[15]$_DFF_P_``
5     core   677    ``scan_in[5]``  ``scan_out[5]``  ``u_mixer.g_lane[1].u_lane.ref_q[26]$_DFF_P_``     ``u_refgen.g_slot[2].data[16]$_DFF_P_``
6     core   677    ``scan_in[6]``  ``scan_out[6]``  ``u_mixer.buf_edge0[16]$_DFF_P_``                  ``u_mixer.buf_edge0[21]$_DFF_P_``
7     core   678    ``scan_in[7]``  ``scan_out[7]``  ``u_mixer.buf_edge0[22]$_DFF_P_``                  ``u_mixer.g_lane[1].u_lane.carry_i[21]$_DFF_P_``
8     core   677    ``scan_in[8]``  ``scan_out[8]``  ``u_mixer.g_lane[1].u_lane.sum_i[19]$_DFF_P_``     ``u_mixer.sample_west[21]$_DFF_P_``
9     core   677    ``scan_in[9]``  ``scan_out[9]``  ``u_mixer.buf_edge1[0]$_DFF_P_``                   ``u_mixer.buf_edge1[4]$_DFF_P_``
10    core   677    ``scan_in[10]`` ``scan_out[10]`` ``u_mixer.buf_edge1[5]$_DFF_P_``                   ``u_mixer.buf_edge1[13]$_DFF_P_``
11    core   678    ``scan_in[11]`` ``scan_out[11]`` ``u_mixer.buf_edge1[14]$_DFF_P_``                  ``u_mixer.word[5]$_DFF_PP0_``
12    core   677    ``scan_in[12]`` ``scan_out[12]`` ``u_mixer.read_word[6]$_DFF_P_``                   ``u_mixer.buf_edge1[18]$_DFF_P_``
13    core   677    ``scan_in[13]`` ``scan_out[13]`` ``u_mixer.buf_edge1[19]$_DFF_P_``                  ``u_mixer.g_lane[5].u_lane.sum_i[7]$_DFF_P_``
14    core   677    ``scan_in[14]`` ``scan_out[14]`` ``u_mixer.g_lane[5].u_lane.carry_i[8]$_DFF_P_``    ``u_mixer.g_lane[5].u_lane.acc_sum_i[9]$_DFF_P_``
15    core   678    ``scan_in[15]`` ``scan_out[15]`` ``u_mixer.g_lane[5].u_lane.acc_sum_i[10]$_DFF_P_`` ``u_mixer.g_lane[5].u_lane.acc_sum_i[13]$_DFF_P_``
16    afe    234    ``scan_in[16]`` ``scan_out[16]`` ``u_capture.g_even[23].sample[4]$_DFF_P_``         ``u_capture.g_even[9].sample[1]$_DFF_P_``
17    afe    234    ``scan_in[17]`` ``scan_out[17]`` ``u_capture.in_data[0]$_DFF_P_``                   ``u_capture.buf_wr_en[1]$_DFF_PP0_``
18    ring   109    ``scan_in[18]`` ``scan_out[18]`` ``u_ring.u_core_sync.meta[1]$_DFF_PP0_``           ``u_ring.answer_data[21]$_DFFE_PP_``
===== ====== ====== =============== ================ ================================================== ==================================================

The chains hold 11,413 scan flops. The longest has 678, so a full load or
unload takes 678 shift cycles (27.12 us at 40 ns).

.. end chains-tall

.. begin scan-enable-tall (generated)

Made by ``make test-doc`` from ``make check-scan-enable`` on the layout of
commit 654dec3. Times are in ns after the tester's scan_en edge, with the
16.000 ns input delay.

==== ====== ====== ============ ================== ========== ============ ============ ============ ======
edge domain pins   latest, slow slowest transition wait, slow margin, slow latest, fast margin, fast result
==== ====== ====== ============ ================== ========== ============ ============ ============ ======
fall core   10,995 19.273       0.335              31.595     13.380       17.785       14.312       PASS
fall afe    502    18.646       0.150              33.554     14.943       17.393       15.706       PASS
fall ring   109    18.079       0.139              41.727     23.648       16.997       23.609       PASS
rise core   10,995 19.367       0.356              40.510     22.196       17.826       22.754       PASS
rise afe    502    18.776       0.181              41.614     22.838       17.420       23.148       PASS
rise ring   109    18.223       0.165              41.734     23.510       17.049       23.561       PASS
==== ====== ====== ============ ================== ========== ============ ============ ============ ======

The scan_en tree has 1,662 buffers and 0 inverters, at most 7 deep and with a
fanout of at most 8, and ends at 11,608 pins. At the slow corner the fall
reaches the core synchronizer at 17.957 ns and the AFE synchronizer at 17.971
ns, so the first pulse can leave the core root from 31.171 ns and the AFE root
from 32.968 ns. At the fast corner scan_en reaches a scan-enable pin 0.197 ns
after the block pin at the earliest, and the last shift edge reaches every
scan flop within 2.872 ns of the scan_clk pin (slow corner).

With scan_en low for 160 ns, the second pulse has passed the core shift mux by
51.660 ns and the AFE one by 54.619 ns at the latest, and the rise leaves
margins of 126.383 and 123.439 ns there (slow corner, PASS and PASS).

.. end scan-enable-tall

.. begin benches-tall (generated)

Made by ``make test-doc`` from ``make sim-scan`` and ``make sim-capture`` on
the final netlist of the layout of commit 654dec3:

::

   SCAN PASS: 19 chains, 11413 flops, 934 shift cycles
   CAPTURE gated banks: 4 patterns loaded in 678 shift cycles, 2720 core and 2720 afe bank pulses measured
   CAPTURE afe root: first pulse 18.262 to 22.534 ns after scan_en fell (2.19 to 2.70 periods)
   CAPTURE core root: first pulse 16.169 to 21.219 ns after scan_en fell (2.07 to 2.72 periods)
   CAPTURE buffer reads: core patterns with read phase 0 and 1 loaded: 1 and 1, one B_CLK and edge-register pulse per buffer each
   CAPTURE PASS: 8 patterns, 2788 core and 2788 afe root pulses measured

.. end benches-tall

Renewing the figures
--------------------

The chain table, the scan enable figures and the bench results above are
written by ``make test-doc`` (``scripts/test_doc.py``), which runs
``make check-scan-enable``, ``make sim-scan`` and the final-netlist capture
bench first. On a new layout we run it with the commit that the layout was
built from, for example ``make test-doc LAYOUT_COMMIT=1f99d4b``, and commit
the document. ``make test-doc LAYOUT=tall`` renews the derivative's blocks.

Not covered
-----------

- No ATPG patterns have been generated, so fault coverage is unknown.
- The benches run without timing, so the shift and capture timing rests on
  the static timing of the shift and capture modes and on the scan enable
  check.
- No bench pulses ``scan_clk`` in capture, so the ring capture of step 4 and
  the functional data through the scan muxes are not simulated.
- The scan enable check takes the scan ports' 40% budget for ``scan_en``. A
  tester that needs more must lengthen its waits by as much.
- The layer comparison compares texts by position, so a label renamed in
  place is not seen.
- The slew report judges the design-wide data limit and the clock-path
  limits. It counts a limit that the SDC sets on a port, a cell or the data
  paths of a clock, but does not judge it.
