DINARD-MPS specification
========================

DINARD-MPS separates up to ``N_PENS`` EMR pens by their resonant frequencies in
the coil ring-down that follows each excitation burst. The AFE delivers 2,048
interleaved 12-bit samples per burst (64 frames of channels 0 to 31) on
``afe_clk``. We store them channel-major in two-port buffers, mix every buffer
word against every pen's sine and cosine reference in 1,024 ``core_clk``
cycles, reduce each channel and pen to amplitude, decay and phase slope, and
fit each pen's coil profile. The block returns a frequency word per pen within
1,200 core cycles of the last sample, and a 64-bit report per pen.

``N_PENS`` is the sizing parameter (planned 8, accepted 4 to 10). At 8 the
memory set is exactly twelve macros. This document fixes the arithmetic
bit-exactly, so that the reference model, the RTL and the testbench agree.
Ports, registers and the ring protocol are in the interface document.

Units
-----

============== ========== ==============================================================
unit           clock      job
============== ========== ==============================================================
mps_capture    afe_clk    pairs the even and odd sample of each channel, writes the
                          buffers, owns the write side of the buffer handshake
mps_mixer      core_clk   burst sequencer (buffer handshake read side, bank parity,
                          reference fills), read pipeline, ``N_PENS`` lanes
                          (mps_mixer_lane), holding bank
mps_refgen     core_clk   per-pen phase, one shared sin/cos evaluator, fills the bank
                          for the next burst, owns the table ports
mps_estimator  core_clk   ceil(N_PENS/8) pipelined CORDIC vectoring units, log2,
                          slopes over the four sub-windows, store words
mps_tracker    core_clk   frequency registers and steering, X and Y profile fits,
                          pressure, frequency words, report FIFO
mps_regfile    core_clk   configuration and status registers, u_store and u_coef
                          ports and their arbitration, ring access in the core
mps_ring       ring_clk   byte-wide daisy-chain node, four-phase handshake to the core
mps_coil_pipe  core_clk   two pipeline stages of the coil-drive bus, no reset
mps_occ        core, afe  on-chip clock controllers at the tree roots
============== ========== ==============================================================

Wrappers hide every kit cell that the RTL names: mps_sram_2p512x32,
mps_sram_1p64x64, mps_sram_1p256x32, mps_sram_1p256x64, mps_clock_gate
(sg13g2_slgcp_1), mps_clock_mux, mps_sync (two flops) and mps_reset_sync.

Number formats
--------------

All samples, references, products and accumulators are two's complement.
``>>>`` is an arithmetic shift right (rounding towards minus infinity).
``sat(x, lo, hi)`` clamps ``x`` into ``[lo, hi]``. ``wrap16(x)`` is the low 16
bits of ``x`` read as a signed number. Division truncates towards zero.

Capture and buffers
-------------------

Within a burst, sample ``n`` (0 to 2,047) belongs to frame ``f = n / 32`` and
channel ``c = n mod 32``. The capture unit keeps the even-frame sample of each
channel in a 32 x 12 register and writes one 32-bit word in the odd frame:

* word ``{8'h00, odd[11:0], even[11:0]}``,
* side ``s`` chosen at the burst's first sample (see the handshake below),
* word address ``c * 32 + f / 2`` within the side (channel-major),
* buffer ``u_buf{2s}`` for an even word address and ``u_buf{2s+1}`` for an
  odd one (frame pair ``f / 2`` even or odd),
* address ``c * 16 + f / 4`` in that buffer, the word address without its
  bit 0.

Mixer word ``w`` (0 to 1,023) therefore reads channel ``c = w / 32`` and frame
pair ``r = w mod 32`` at address ``w / 2`` of buffer ``w mod 2`` of the side.
Consecutive words alternate between the two buffers, so each buffer reads at
most every other cycle (see Speed grade). Up to release 1.4 the first buffer
held channels 0 to 15 and the second channels 16 to 31.

Buffer handshake
~~~~~~~~~~~~~~~~

Each side ``s`` has a ``full`` level (afe to core) and ``own`` and ``done``
levels (core to afe), each crossing through mps_sync.

* Capture keeps a side pointer (0 after reset). At a valid ``sample_first`` it
  tests side ``s`` once: if ``full``, ``own`` and ``done`` of that side all read
  low, the burst is written to side ``s``; otherwise the whole burst is dropped
  and counted. The decision holds for the whole burst.
* After a correct last sample capture raises ``full[s]`` and moves the pointer
  to the other side. A burst that ends in a window error raises nothing, and
  the pointer stays.
* Capture drops ``full[s]`` when it reads ``done[s]`` high.
* The core takes a side that reads full and is neither owned nor done, raises
  ``own[s]`` while the mixer reads it, then drops ``own[s]`` and raises
  ``done[s]`` in the same cycle. It drops ``done[s]`` once ``full[s]`` reads low.
* If both sides can be taken (full, neither owned nor done), the core takes
  the side after the one it took last (side 0 after reset).
* For the first 8 cycles after the core reset is released (counted from the
  first cycle after release, synchronizer included), and whenever ``CTRL.run``
  is 0, the core returns every side that reads full by raising ``done``
  without reading it, and counts it in ``RETURNED``. At most one side is
  returned per cycle, side 0 first. A reset of either
  domain therefore never mixes two bursts in one side.

Reference tables
----------------

The reference row for frame pair ``r`` of pen ``p`` has 48 bits:
``[11:0]`` cos at frame ``2r``, ``[23:12]`` sin at frame ``2r``,
``[35:24]`` cos at frame ``2r+1`` and ``[47:36]`` sin at frame ``2r+1``. The
phase of pen ``p`` at frame ``f`` is ``theta = (f * F_p) mod 2^24`` in units of
``2^-24`` turn, where ``F_p`` is the pen's 24-bit frequency word (phase
increment per frame).

With ``H = ceil(N_PENS/2)`` pens per stack and ``T = ceil(48 H / 64)`` tables
per stack, the west stack (``u_ref0`` to ``u_ref{T-1}``) serves pens 0 to
``H-1`` and the east stack the rest. Pen ``p < H`` occupies bits
``48p`` to ``48p+47`` of the west stack's concatenated row (table ``t`` holds
bits ``64t`` to ``64t+63``), and pen ``p >= H`` bits ``48(p-H)`` onwards of the
east stack. Table address is ``bank * 32 + r``. At 8 pens, ``T = 3``.

Sin/cos evaluator
~~~~~~~~~~~~~~~~~

One angle per cycle, pipelined. For a 24-bit phase ``theta``:

* quadrant ``q = theta[23:22]``, residual ``a = theta[21:6]`` (16 bits,
  ``2^16`` is a quarter turn),
* ``x0 = 19898``, ``y0 = 0``, ``z0 = a`` (18-bit signed registers),
* for ``i = 0`` to ``13``: ``d = (z >= 0) ? 1 : -1``,
  ``x' = x - d (y >>> i)``, ``y' = y + d (x >>> i)``, ``z' = z - d A_i``,
  with ``A_i = round(atan(2^-i) * 2^17 / pi)``:
  32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5,
* ``cs = sat((x + 8) >>> 4, -2047, 2047)`` and ``sn = sat((y + 8) >>> 4, -2047, 2047)``,
* by quadrant, ``(cos, sin)`` is ``(cs, sn)``, ``(-sn, cs)``, ``(-cs, -sn)`` or
  ``(sn, -cs)`` for ``q`` = 0, 1, 2, 3.

A fill writes one pen of one row every two cycles (even-frame angle, then
odd-frame angle) with a bit mask, so a bank takes ``32 * 2 * N_PENS`` cycles
plus the pipeline depth (512 + depth at 8 pens). Frequencies are sampled at the
start of the fill. Fills happen after the core reset (bank 0) and after the
frequency words of each burst (the bank that the next burst uses). The tables
are single-port, so a fill never overlaps the mixer, and the mixer never starts
on a bank whose fill has not finished.

Mixer
-----

Burst ``k`` after a core reset uses bank ``k mod 2``. Per word ``w``
(channel ``c``, row ``r``) and pen ``p``, with samples ``se``, ``so`` from the
buffer word and ``(ce, sE, co, sO)`` from the pen's row:

* ``I += se * ce + so * co`` and ``Q += se * sE + so * sO``,
* sub-window ``k = r / 8``; the accumulators restart at the first word of each
  sub-window (eight words, 16 samples),
* accumulators are 28-bit signed and never overflow.

============ ======= ==============================================================
stage        cycles  work
============ ======= ==============================================================
M0           1       word counter ``w``, registered into the buffer pins
                     (``read_word``, ``buf_rd_en``)
M1           1       buffer address at the pins, launched by the gated ``B_CLK``
                     of buffer ``w mod 2`` at the end of the cycle; the table row
                     enters the reference generator's pin registers
M2           2       buffer read, taken by ``buf_edge{k}`` at the next opening of
                     the same gate; the table read is taken by ``ref_edge`` at
                     the same edge
M3           1       buffer select into the sample register (one copy per mixer
                     half), table bits into the lane reference registers
M4           1       per pen and I/Q, ``se*re + so*ro`` in one carry-save tree,
                     registered as sum and carry (2 x 25 bits)
M5           1       ``acc = (first word ? 0 : acc) + sum + carry``, with ``acc``
                     held as a sum and a carry vector (a 4:2 compressor, the
                     one-cycle loop) and resolved by a 28-bit adder on the way
                     to the holding bank
============ ======= ==============================================================

A burst started in a cycle where ``read_phase`` is 1 reads each pair of words
in swapped order (1, 0, 3, 2, ...), see Speed grade. A reference fill is
issued only when neither the word counter nor a table read is active, so a
fill never meets a table read in flight (``table_ports``).

At each sub-window end the ``2 N_PENS`` accumulators move to a holding bank,
with the channel and sub-window index. The bank is stable for at least 8 cycles
and the estimator drains it at ``ceil(N_PENS/8)`` (I, Q) pairs per cycle.

Estimator
---------

For each (I, Q) pair a CORDIC vectoring unit gives magnitude ``m`` and phase
``phi``:

* if ``I < 0``: ``x0 = -I``, ``y0 = -Q``, ``z0 = 32768``; else ``x0 = I``,
  ``y0 = Q``, ``z0 = 0`` (32-bit signed x and y, 16-bit z),
* for ``i = 0`` to ``15``: ``d = (y < 0) ? 1 : -1``,
  ``x' = x - d (y >>> i)``, ``y' = y + d (x >>> i)``, ``z' = z - d B_i``, with
  ``B_i = round(atan(2^-i) * 2^15 / pi)``:
  8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0,
* ``m = x`` after the last step (no gain correction), ``phi = z mod 2^16``
  (``2^16`` is a full turn).

``L(m)`` is a fixed-point log2: ``L = 64 e + g`` where ``e`` is the position of
the leading one of ``m`` and ``g`` the six bits below it (zeros shifted in
where ``e < 6``); ``L(0) = 0``.

After the fourth sub-window of a channel, for each pen, with ``m_k``, ``phi_k``
of sub-windows ``k = 0..3``:

* ``D = -3 L(m_0) - L(m_1) + L(m_2) + 3 L(m_3)``,
* ``d_k = wrap16(phi_{k+1} - phi_k)`` for ``k = 0..2``, ``P = 3 d_0 + 4 d_1 + 3 d_2``,
* store word ``{amp[11:0], decay[9:0], slope[9:0]}`` with
  ``amp = min(m_0 >> 14, 4095)``, ``decay = sat(D >>> 1, -512, 511)``,
  ``slope = sat(P >>> 3, -512, 511)``,
* written to ``u_store`` at ``p * 32 + c`` and passed to the tracker.

Store words are written for every pen, enabled or not. The pen enable gates
only the steering, the frequency words and the reports. ``u_store`` holds
256 words at every ``N_PENS``, so at 9 or 10 pens the words of pens 8 and 9
are not stored and ``STORE`` covers pens 0 to 7.

Tracker
-------

Per pen, as the store words of a burst arrive (channel ``c``, amplitude
``amp_c``, slope ``sl_c``):

* ``W = sum amp_c`` and ``S = sum amp_c * sl_c`` over the 32 channels,
* corrected amplitude ``a_c = (amp_c * g_c) >> 8``, where ``g_c`` is
  ``u_coef`` row ``c`` bits ``[15:0]`` (unsigned 8.8 coil gain),
* ``X = ((sum_{c<16} c a_c) << 8) / sum_{c<16} a_c`` and
  ``Y = ((sum_{c>=16} (c-16) a_c) << 8) / sum_{c>=16} a_c``, each 0 when the
  denominator is 0 (the amplitude-weighted least-squares centre of the coil
  profile, in channels with 8 fraction bits),
* ``peak = max amp_c``, ``present = (W >= THRESH)``.

After channel 31 the frequency of each pen is steered:

* if ``CTRL.track``, the pen is enabled, ``present`` and the pen is not held
  (below): ``F_p = sat(F_p - 8 * (S / W), 0, 2^24 - 1)``,
* otherwise ``F_p`` is unchanged, and so it is when ``W`` is 0 (possible only
  with ``THRESH`` at 0),
* one frequency word per enabled pen then leaves on the frequency port, in pen
  order, one per cycle, carrying the register's value after the update.

The steering is given by this arithmetic alone, and no further accuracy is
promised. Each 16-sample sum keeps an image at the sum frequency, so even a
single noiseless pen ringing at its own frequency settles at an offset from
its reference that depends on the pen's phase.

Ring writes and the tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring write to ``FREQ[p]`` holds pen ``p``: the tracker skips its updates
until a burst has been mixed with a bank whose fill started after the write.
Each pen has a state ``free``, ``written`` or ``armed(bank)``. A ring write sets
``written``. A fill that starts with the pen ``written`` sets ``armed`` with the
fill's bank. At the update of a burst, a ``written`` pen is skipped, an
``armed`` pen whose bank differs from the burst's is skipped, and an ``armed``
pen whose bank is the burst's is updated and becomes ``free``. A ring write in
the same cycle as an update wins: the register takes the ring's value and the
pen is ``written``.

Pressure
~~~~~~~~

With ``base_p = u_coef[32+p][23:0]``, ``sh_p = u_coef[32+p][28:24]`` and
``delta = F_p - base_p`` (after the update, signed):

* ``delta <= 0`` gives pressure 0,
* otherwise ``seg = min(delta >> sh_p, 7)``, row ``64 + 8p + seg`` gives
  ``y0 = [11:0]`` and ``slope = [27:12]`` (unsigned), and
  ``pressure = min(4095, y0 + (((delta - (seg << sh_p)) * slope) >> 12))``.

All pens are updated in one cycle. A frequency word carries ``FREQ[p]`` as
the word leaves, and pressure uses ``FREQ[p]`` as the report is formed, so a
ring write after the update, or one that won the update cycle, shows in both.
An armed pen whose bank is the burst's becomes free at that burst's update,
whether or not its register changes. A ring write in the same cycle as a fill
start leaves the pen written, because the fill samples the frequency before
the write.

Reports
~~~~~~~

After the Y fit and pressure, one report per enabled pen enters the report
FIFO in pen order. The FIFO holds 16 reports. The tracker never waits for it:
if the free entries are fewer than the enabled pens when the burst's first
report would enter, all reports of that burst are dropped and ``RPTDROP``
counts the burst. Free entries are counted before a pop in the same cycle.

=========== ============================================================
bits        field
=========== ============================================================
63:60       pen
59:48       pressure
47:36       Y position (4.8 channels)
35:24       X position (4.8 channels)
23:12       peak amplitude
11:4        burst sequence number: bursts mixed since the core reset before
            this one, mod 256 (the first burst after a reset reports 0)
3:1         zero
0           present
=========== ============================================================

Update latency
--------------

From the last sample of a window at the AFE port to the last frequency word
of that burst, at most 1,200 core cycles. This holds for every window whose
last sample comes after the bank-0 fill that follows a core reset. An earlier
window waits for that fill.

=========================================== =======
step                                        cycles
=========================================== =======
capture, full synchronizer, start           10
mixer reads                                 1,024
mixer pipeline and holding bank             8
holding-bank drain                          8
estimator tail (CORDIC, log2, slopes)       24
tracker frequency path                      40
frequency words out                         N_PENS
total at 8 pens                             1,122
=========================================== =======

Release 1.5 adds the second buffer read cycle. The testbench's workload run
measures at most 1,088 cycles at 6.9444 ns and 1,087 at 7.8125 ns, against
1,087 and 1,086 before.

Clocks, resets and modes
------------------------

========== ========== =============== ===================== =====================
clock      period     source          tree root             insertion / skew
========== ========== =============== ===================== =====================
core_clk   7.8125 ns  top             core mps_occ          3.0 ns / 0.6 ns
afe_clk    8.333 ns   AFE             afe mps_occ           2.7 ns / 0.5 ns
ring_clk   40 ns      ring            ring clock mux        none stated
scan_clk   40 ns      tester          both OCCs, ring mux   none stated
========== ========== =============== ===================== =====================

Transitions are limited to 0.3 ns on every clock path and to 1.13 ns on
every other net, in every mode and at every corner, and the slow corner binds
both. The slow cell Liberty takes input transitions up to 2.507 ns, and its
delay tables' last step, from 1.263 to 2.507 ns, is their widest, so a delay
read above 1.263 ns is interpolated over 1.244 ns. The data limit is that
last point but one less 10% for the sign-off extraction to differ from the
router's, which gives 1.13 ns. Releases 1.0 to 1.2 kept 2.2 ns, 20% above
the worst data transition of the 1.0 layout, and on the 1.1 layout 60 data
nets lay above 1.263 ns at slow (worst 2.109 ns). The SRAM pins are
characterized up to 0.595 ns, which their Liberty also sets as each pin's
limit. The clock limit is half that range and 0.09 ns above the worst pin of
the 1.0 trees at slow (0.21 ns). The clock check (``make check-clocks``)
holds every buffer, gate, mux and clock pin of the trees to it in each mode
and corner.

The flow's repair aims below both limits, because routing and extraction add
wire and coupling capacitance that the placement and global-route estimates
do not see. A net repaired to 1.10 ns would fail 1.13 ns with 3% more
capacitance. Data nets are therefore repaired with a 12% margin, to about
1.0 ns, at placement, after the trees, on the global routes and once more on
the extracted parasitics of the routed database. A tree driver whose loads
see more than 0.225 ns at placement takes the next drive strength, which
left the 1.3 trees at 0.270 ns once routed. The nets of high fanout get
their buffer trees before the clock trees are built. The reset, ``scan_en``
and ``test_mode`` trees come from the control-tree builder, which sizes each
buffer so that its resistance times its load stays under 0.1 ns, and the
sample broadcast and reference bits are buffered by the placement repair at
the 1.0 ns aim.

Each domain has its own active-low reset port, asserted asynchronously and
released through mps_reset_sync. In ``test_mode`` the synchronizer is bypassed
and the raw port resets the domain. The logic at the u_coef and u_store ports
is the one exception, described under Memory-port resets.

=========== ================================================================
reset       what a reset of this domain alone does
=========== ================================================================
core_rst_n  Mixer, estimator, tracker and regfile go idle. Configuration
            registers, frequency registers, counters and the report FIFO take
            their reset values; the burst in flight is dropped. ``own`` and
            ``done`` go low, and for 8 cycles after release every full side is
            returned unread. u_store and u_coef keep their contents. Bank 0 is
            refilled after release. The ring node answers every frame as not
            accepted while the core reads as in reset. The coil-drive pipeline
            is not reset and keeps its two-cycle latency.
afe_rst_n   Capture goes idle, both ``full`` levels go low and the burst in
            flight is dropped. A side that the core is reading is finished
            normally, because capture never writes an owned side. A window
            whose last sample came less than 10 core cycles before the reset
            is mixed whole or dropped whole.
ring_rst_n  The ring node goes idle, and the frame in flight and the frames
            right behind it with no gap are not forwarded.
            A request already raised completes in the core with its own
            address and data, because the hold registers have no reset.
=========== ================================================================

Every reset port must stay low for at least 160 ns (four ``ring_clk``
periods). That covers the two ring cycles that the core's in-reset level needs
to cross to the ring node, and the three core cycles that the reset
synchronizer and the request synchronizer need. The memory-port reset level
runs beside these and takes effect within four core edges (31.25 ns) of the
port falling, so 160 ns covers it as well. Both assume that ``core_clk`` runs
during the reset.

========= =========== ========= ==========================================================
mode      test_mode   scan_en   clocks timed
========= =========== ========= ==========================================================
func      0           0         core_clk, afe_clk, ring_clk
shift     1           1         scan_clk to every flop
capture   1           0         core_clk and afe_clk through their OCCs and the functional
                                  gates, scan_clk for ring
========= =========== ========= ==========================================================

Each OCC passes ``scan_clk`` in shift. In capture it waits for ``scan_en`` to
fall, synchronizes that to its own clock, and opens its clock gate for exactly
two functional cycles if its select (``test_occ_core`` or ``test_occ_afe``) is
set, then stays closed until ``scan_en`` rises. The tester sets one select per
pattern, so core_clk and afe_clk are not timed against each other in capture.
The OCC's own flops are not scanned. Chains never mix domains: 16 core chains,
2 afe chains and 1 ring chain. Below each OCC the functional clock gates
(Clock gating) are open through ``scan_en`` in shift and follow their
enables in capture.

Memory-port resets
------------------

u_coef and u_store keep their contents through a core reset, and a pin that
moves inside the macro's setup and hold window can disturb a stored row. No
register within two stages of their address, data, enable and write-mask pins
may therefore have an asynchronous reset or set:

* a pin register drives such a pin, directly or through logic,
* a source register feeds the data, enable or reset input of a pin register.
  A change inside the pin register's setup and hold window could leave it
  metastable at the pin.

These registers reset synchronously from ``core_pin_rst_n`` or have no reset,
and a clock gate in front of a synchronously reset bank opens while that
level is asserted. The level comes from a second mps_reset_sync on
``core_clk`` (``u_core_pin_rst``), fed from ``core_rst_n``, whose two flops
have no reset, so it asserts and releases on clock edges only. In
``test_mode`` the raw port bypasses it as it does the other synchronizers, so
shifting never resets the domain. The memory-pin reset check
(``make check-sram-pins``) holds the synthesized and the routed netlist to
this rule.

========== =============================================== ======== ===========
unit       registers                                       stage    reset
========== =============================================== ======== ===========
regfile    ``store_en``, ``store_we``, ``coef_en``,        pin      synchronous
           ``coef_we``
regfile    ``store_addr``, ``store_din``, ``coef_addr``,   pin      none
           ``coef_word``, ``coef_mask_high``,
           ``coef_mask_low``
regfile    access sequencer ``state``                      source   synchronous
tracker    ``coef_req``                                    source   synchronous
tracker    ``coef_addr``                                   source   none
estimator  ``wr_valid``                                    source   synchronous
estimator  ``wr_pen``, ``wr_channel``, ``wr_data``         source   none
ring node  hold registers ``addr``, ``wdata``, ``we``      source   none
top        ``u_core_pin_rst`` output flop                  source   none
========== =============================================== ======== ===========

``core_pin_rst_n`` asserts two or three core edges after ``core_rst_n`` falls,
and the synchronous resets act at the next edge. Until then the memory-port
logic can only finish what it had started, while the rest of the core is
already in reset. The estimator's write valid falls at the first edge because
its source is in reset, so at most the store word already registered is
written. The tracker's request clears on its grant, so at most one extra read
of u_coef is made. The access sequencer may complete a ring access that it had
begun, which the ring node then reports as late (interface, "Register ring").
The pin registers had the same lag before, through the register file's own
two-flop synchronizer.

At release the two core levels may leave reset one cycle apart. Nothing can
start at the memory ports in those cycles, because a ring request first
crosses its own two-flop synchronizer and the estimator and tracker stay idle
until a burst. The order at the ports is unchanged: the estimator's write goes
first at u_store, and the tracker's read goes first at u_coef.

The reference tables and the sample buffers do not follow this rule. Their
port registers keep the asynchronous core reset, so a core reset can disturb a
row, but no row written before a core reset is read after it:

* The tables are refilled whole. Bank 0 is filled right after the release and
  bank 1 after the first burst's frequency words, before the mixer uses it. A
  fill writes every pen of every row, and the mixer never starts on a bank
  whose fill has not finished.
* The core side of each buffer only reads. After a core reset every full side
  is returned unread, and a side is read again only after capture has written
  a whole new burst into it.

Synchronous resets there would add gates in front of the mixer's and the
reference generator's port registers and guard no data that is ever read.

Clock gating
------------

Most registers of the core and AFE domains sit behind functional clock gates,
which stop their clock in the cycles where they would hold. The block has 190
of them, which clock 9,925 of its 10,971 registers. Every functional gate is an mps_clock_gate, the kit's latch-based gate ``sg13g2_slgcp_1``,
with ``scan_en`` on its test enable. Each gate drives one bank, and every
register behind it must hold, in every cycle that matters, exactly what the
same register held in the ungated design of release 1.0:

* exact, where the enable is the bank's load condition and the condition is
  gone from the registers, which load on every gated edge,
* superset, where the gate opens on a wider condition and the registers keep
  their own condition as a data multiplexer behind it,
* stale, where the bank loaded on every edge in 1.0 and now holds between
  its loads. It is read only in the cycle after a load, when it holds what
  1.0 held.

Rules
~~~~~

* Every enable is formed from registers: stage valids, state registers and
  registered events of the unit or of the units that feed it. No input port
  of the block reaches an enable in the functional mode. ``report_ready``
  only selects the report FIFO's next state (review T1), and capture's
  enables start at its input registers (``in_valid``, ``in_first``) and
  window registers, so ``sample_valid`` arrives only through its register.
* In ``test_mode`` the reset synchronizers are bypassed, and ``rst_n`` and
  ``pin_rst_n`` of the core are then the raw ``core_rst_n`` port. That port
  therefore reaches the enables that carry a reset term: the tracker's
  ``u_gate_coef_port``, the register file's ``u_gate_store``,
  ``u_gate_coef``, ``u_gate_config`` and five counter gates, and the
  reference generator's ``u_gate_issue``, ``u_gate_write`` and
  ``u_sincos.u_gate_stages``. In shift ``scan_en`` opens these gates anyway,
  and in capture the tester holds ``core_rst_n`` at 1.
* A bank with a synchronous reset opens its gate while that reset is
  asserted, so that the reset acts at the next edge as before (review T6).
  These are the memory-port banks on ``pin_rst_n``: the tracker's
  ``coef_req`` and ``coef_addr`` and the register file's u_store and u_coef
  pin registers. The estimator's ``wr_valid`` and the access sequencer,
  which also reset on ``pin_rst_n``, stay on the plain clock.
* Every gate in front of asynchronously reset registers also opens while
  ``rst_n`` is low: in the register file (counters, configuration), the
  reference generator (issue and write counters, sin/cos stages), the
  tracker (burst, hold, pen frequency, pen mask, frequency word and report
  engine banks), the report FIFO (head and counts) and the mixer's word
  counter. The flops reset without a clock, but a simulation that starts
  with the reset already low sees no falling edge and applies the reset only
  at a clock edge. The term rises with the reset, so a pulse that it
  shortens reaches flops that are already in reset.
* An enable formed from asynchronously reset registers can fall at a core
  reset just before a clock edge and shorten that edge's pulse. Behind the
  estimator's ``u_gate_write`` (enable ``pack_valid`` at 8 pens) and the
  tracker's ``u_gate_coef_port`` this reaches memory-port source registers.
  They have no reset and settle within the cycle, before the pin registers
  take them. At most one store word of the dropped burst is then written
  with a wrong value or row, which the next burst rewrites, and at most one
  extra read of u_coef is made, as under Memory-port resets.
* The SRAM clock pins and their edge registers are not gated. An SRAM clock
  pin and its edge registers share one gate or none, because a gate on the
  edge registers alone would add the tree's skew and derate between launch
  and capture of the read path (review T2). The SRAM views draw no clock
  power while their enables are low, so a gate on the pins would save
  nothing.
* The smallest bank is 8 registers. A gate draws about 1.9 uW with its clock
  running and occupies 31 um2, which is the clock-pin power of less than
  half a register and the area of two enable multiplexers. A smaller bank
  leaves its leaf of the clock tree partly empty, and the leaf buffer then
  costs more than the bank saves. The smallest banks gated have 9 registers
  (``u_tracker.u_gate_burst`` and ``u_tracker.u_gate_coef_port``).

Left on the plain clock are the table edge registers, the coil-drive pipeline
(no enable, and it changes in about half the cycles), the ring node on
``ring_clk``, the stage valids and state registers that form the enables,
banks that load in most cycles (capture's ``in_data`` and window counter, the
table pin registers, which also carry the mixer's reads) and banks under 8
registers. The OCCs keep their own gates, described under Test control below.

=============================== ========= ============ =======
unit                            registers behind gates gates
=============================== ========= ============ =======
tracker and report FIFO         3,440     3,419        73
mixer                           3,115     2,688        40
estimator                       1,982     1,954        21
reference generator             1,586     1,562        13
capture                         466       417          33
register file                   449       333          10
coil-drive pipeline             258       0            0
ring node                       107       0            0
OCCs and reset synchronizers    16        0            0
total                           11,419    10,373       190
=============================== ========= ============ =======

The counts are taken from the synthesized netlist, where a register is behind
a gate when its clock pin is on the ``GCLK`` net of an ``sg13g2_slgcp_1``
named ``<unit>...u_gate_...u_gate``. A row with a count in parentheses stands
for that many instances, with the bits of one. The instance names below are
relative to the unit.

Tracker and report FIFO
~~~~~~~~~~~~~~~~~~~~~~~

Each divider row is the gate ``u_gate_divider`` inside an mps_divider, and
the last three rows are inside ``u_report_fifo``.

==================================== ============================ ==== ============================== ========================================
gate                                 bank                         bits enable                         holds
==================================== ============================ ==== ============================== ========================================
``u_gate_burst``                     ``burst_count``,             9    ``burst_start``                exact
                                     ``current_bank``
``u_gate_input``                     ``in_pen``, ``in_channel``,  30   ``est_wr_valid``               exact
                                     ``in_amp``, ``in_slope``
``u_gate_gain``                      ``gain``                     16   ``coef_rvalid && coef_gain``   exact
``u_gate_product``                   ``mul_*`` data               62   ``in_valid``                   exact
``u_gate_weight``                    ``wt_*`` data                86   ``mul_valid``                  exact
``g_sum[p].u_gate_amplitude`` (8)    amplitude, moment and peak   56   ``wt_valid`` and               exact
                                     sums of pen p                     ``wt_pen == p``
``g_sum[p].u_gate_x_sum`` (8)        X weighted and corrected     51   as above, ``wt_channel`` below exact
                                     sums of pen p                     16
``g_sum[p].u_gate_y_sum`` (8)        Y weighted and corrected     51   as above, ``wt_channel`` 16 or exact
                                     sums of pen p                     above
``g_pen[p].u_slope_divider`` (8)     remainder, shifter, divisor  44   ``F_LOAD`` or ``F_DIVIDE``     exact
``u_gate_presence``                  ``present``,                 16   ``F_LOAD``                     exact
                                     ``slope_negative``
``g_pen[p].u_gate_pen_freq`` (8)     ``FREQ[p]``                  24   ring write to pen p, or        superset, the ring write and steering
                                                                       ``F_UPDATE``                   conditions stay
``u_gate_hold``                      ``written``, ``armed``,      24   ``ring_freq_wr``,              superset, each pen's conditions stay
                                     ``armed_bank``                    ``fill_start`` or ``F_UPDATE``
``u_gate_pen_mask``                  ``freq_pending``,            20   ``F_UPDATE`` or ``F_EMIT``     superset, the pending test stays
                                     ``report_enable``,
                                     ``report_total``
``u_gate_freq_word``                 ``freq_pen``, ``freq_word``  28   ``F_EMIT`` with a pen pending  exact
``u_gate_coef_port``                 ``coef_req``, ``coef_addr``  9    ``coef_load``, ``coef_req`` or superset, see below
                                                                       ``!pin_rst_n``
``u_gate_report_engine``             state, pending mask, pen,    27   ``report_state != R_IDLE`` or  superset, see below
                                     step counts, drop flags,          ``reports_start``
                                     ``report_dropped``
``u_gate_delta``                     ``delta``, ``delta_shift``   30   ``R_BASE_WAIT`` with the row   exact
                                                                       returned
``u_gate_segment``                   ``segment``,                 39   ``R_SEGMENT`` or ``R_SUM``     exact for ``pressure``, the others keep
                                     ``segment_offset``,                                              ``R_SEGMENT``
                                     ``pressure``
``u_gate_curve``                     ``curve_base``, ``product``  52   ``R_CURVE_WAIT`` with the row  exact, ``R_MULTIPLY`` selects the data
                                                                       returned, or ``R_MULTIPLY``
``u_x_divider``, ``u_y_divider`` (2) remainder, shifter, divisor  60   ``R_LOAD`` or fit steps left   exact
``g_entry[e].u_gate_entry`` (15)     report FIFO entry e          64   ``report_formed`` and the      superset, the push stays
                                                                       write pointer at e
``u_gate_head``                      FIFO head ``out_data``       64   ``report_formed`` or an entry  superset, refill and push stay
                                                                       stored
``u_gate_count``                     ``out_valid``, pointers,     19   ``report_formed``,             superset
                                     counts                            ``out_valid`` or an entry
                                                                       stored
==================================== ============================ ==== ============================== ========================================

In ``R_IDLE`` without ``reports_start`` no register of the report engine
changes. ``report_dropped`` is written with 0 in every cycle, but it is set
only at a report's join and cleared in the ``R_PICK`` cycle that follows,
which the engine passes before ``R_IDLE``. The fit step count only counts
down, and ``R_PICK`` is reached only once it is zero. Both are therefore zero
in ``R_IDLE``, and holding them there keeps the ungated values.

``coef_req`` resets synchronously from ``pin_rst_n``, so its gate opens while
``pin_rst_n`` is low. The request clears on ``coef_grant``, which only
follows a raised request, so ``coef_req`` in the enable covers the clear.
``coef_addr`` keeps its load condition ``coef_load``.

A pop of the report FIFO contains ``report_ready``, the latest input of the
block. The head loads on a refill (an entry stored, and the head empty or
popped) or on a push into an empty FIFO, so its gate opens when an entry is
stored or a report is formed. ``report_formed`` is register-formed and
enters the FIFO as ``push_window``, which the FIFO asserts to cover every
push. ``report_ready`` only picks between two next values of each FIFO
register, formed for a ready and for a stalled port. ``out_valid`` also
clears on a pop, so it sits in the count bank, whose enable adds
``out_valid``.

Mixer
~~~~~

The lane gates sit in every ``g_lane[p]``. The stage banks open on the
stage valids, so they stop between read windows. ``word_idle`` asserts that
a start finds ``word`` at 0.

================================= ============================ ==== ============================== ========================================
gate                              bank                         bits enable                         holds
================================= ============================ ==== ============================== ========================================
``u_gate_word``                   ``word``, ``read_word``      20   ``reading``                    ``word`` exact, because it wraps to 0 at
                                                                                                   the last read and a start finds it at 0.
                                                                                                   ``read_word`` stale, the buffers read
                                                                                                   it only with ``buf_rd_en`` and the tables
                                                                                                   with ``valid[1]``
``u_gate_read0`` to ``_read3``    ``buf_edge{k}``, with        24   ``read_phase`` 0 (buffers 0,   two-cycle reads, see Speed grade; read by
                                  ``B_CLK`` of ``u_buf{k}``         2) or 1 (buffers 1, 3)         the sample registers in the cycle after
                                                                                                   a load
``u_gate_flags``                  ``first``, ``last``,         20   ``busy``                       stale, a flag of a valid word moves only
                                  ``select``, ``restart``                                          while ``busy``, and flags are read with
                                                                                                   ``valid`` or by closed banks
``u_gate_sample_west``, ``_east`` ``sample_west``,             24   ``valid[4]``                   stale, read only by the tree banks on
                                  ``sample_east``                                                  ``valid[5]``
``u_lane.u_gate_reference`` (8)   ``ref_q``                    48   ``valid[4]``                   stale, read only by the tree bank on
                                                                                                   ``valid[5]``
``u_lane.u_gate_tree`` (8)        ``sum_i``, ``carry_i``,      97   ``valid[5]``                   stale, read only by the accumulator on
                                  ``sum_q``, ``carry_q``,                                          ``valid[6]``
                                  ``restart_q``
``u_lane.u_gate_accumulator`` (8) sum and carry of ``acc_i``   112  ``valid[6]``                   stale, read only on ``copy``, and each
                                  and ``acc_q``                                                    sub-window starts from the restart value
``g_hold[p].u_gate_hold`` (8)     ``hold_i``, ``hold_q`` of    56   ``copy``                       exact
                                  pen p
================================= ============================ ==== ============================== ========================================

Estimator
~~~~~~~~~

At 8 pens there is one CORDIC unit, and every gate but ``u_gate_tags`` and
``u_gate_write`` sits in ``g_unit[0]``. Iteration 14 has 60 bits and
``u_gate_write`` 40 in the netlist, because synthesis removes the bits of the
last ``stage_y`` that nothing reads and ``wr_pen[3]``, which is constant at 8
pens.

======================================== ============================ ==== ============================== ========================================
gate                                     bank                         bits enable                         holds
======================================== ============================ ==== ============================== ========================================
``u_gate_tags``                          ``stage_sub``,               134  ``hold_valid || busy``         stale, ``busy`` covers every move of a
                                         ``stage_channel``,                                               valid result's tag and ``hold_valid``
                                         ``pack_group``,                                                  the first. Read only with
                                         ``pack_channel``                                                 ``stage_valid[17]`` or ``wr_valid``
``u_cordic.u_gate_start``                ``start_x``, ``start_y``,    76   ``read_valid``                 stale, read only by iteration 0 on
                                         ``start_z``                                                      ``stage_valid[0]``
``u_cordic.g_iter[i].u_gate_stage`` (15) ``stage_x``, ``stage_y``,    76   ``stage_valid[i]``             stale, read only by the next bank on
                                         ``stage_z`` of iteration i                                       ``stage_valid[i+1]``
``u_cordic.u_gate_result``               ``mag``, ``phase``           45   ``stage_valid[15]``            stale, read only by the log2 bank on
                                                                                                          ``stage_valid[16]``
``u_gate_log``                           ``log_q``, ``amp_q``,        39   ``stage_valid[16]``            stale, read only by the history on
                                         ``phase_q``                                                      ``stage_valid[17]``
``u_gate_history``                       ``history``, 8 entries       496  ``stage_valid[17]``            exact
``u_gate_write``                         ``wr_pen``, ``wr_channel``,  40   ``next_valid``                 stale, read only with ``wr_valid``,
                                         ``wr_data``                                                      which follows ``next_valid`` by one
                                                                                                          cycle
======================================== ============================ ==== ============================== ========================================

Reference generator
~~~~~~~~~~~~~~~~~~~

The reference generator's gates open only while a bank is filled (512 angles
and the evaluator's pipeline per burst).

============================= ============================ ==== ============================== ========================================
gate                          bank                         bits enable                         holds
============================= ============================ ==== ============================== ========================================
``u_gate_issue``              ``issuing``, ``issue_odd``,  11   ``fill_start``, ``issuing`` or exact
                              ``issue_pen``,                    ``!rst_n``
                              ``issue_row``, ``bank``
``u_gate_head``               ``head_phase``, phase of the 24   ``fill_start`` or ``issuing``  exact, the head loads on every angle
                              pen at the ring's head
``u_gate_phase``              ``phase[1:7]``,              360  ``fill_start``, or ``issuing`` exact
                              ``freq[0:7]``                     with ``issue_odd`` (the ring
                                                                turns)
``u_gate_write``              ``write_odd``,               33   ``fill_start``,                exact for the counters, ``even_angle``
                              ``write_pen``,                    ``angle_valid`` or ``!rst_n``  keeps ``!write_odd``
                              ``write_row``,
                              ``even_angle``
``g_slot[p].u_gate_slot`` (8) table row data of pen p      48   ``write_slot[p]``              exact
``u_sincos.u_gate_stages``    x, y, z and quadrant stages, 750  ``in_valid``, ``valid != 0``   exact for ``valid``, stale for the
                              rounding, output, ``valid``       or ``!rst_n``                  stages, see below
============================= ============================ ==== ============================== ========================================

The sin/cos stages load while an angle is anywhere in the 15-stage pipeline
and hold between fills. A stage is read only by the next stage, and the last
one only at an edge where ``angle_valid`` is high (``even_angle`` and the
slot registers). An angle that enters at an enabled edge finds the gate open
at each of its stages, because ``valid`` carries it along, so every value
that reaches a write is computed as in the ungated design. ``valid`` loads
only zeros while the gate is closed, so it is exact.

Register file
~~~~~~~~~~~~~

The register file's gates open on single events: a counted event, a ring
access or an access at a memory port.

==================== ============================ ==== ============================== ========================================
gate                 bank                         bits enable                         holds
==================== ============================ ==== ============================== ========================================
``u_gate_bursts``    ``bursts_count``             32   ``burst_start`` or ``!rst_n``  exact
``u_gate_returned``  ``returned_count``           32   ``burst_returned`` or          exact
                                                       ``!rst_n``
``u_gate_rptdrop``   ``rptdrop_count``            32   ``report_dropped`` or          exact
                                                       ``!rst_n``
``u_gate_dropped``   ``dropped_count``            32   ``drop_event`` or ``!rst_n``   exact
``u_gate_winerr``    ``winerr_count``             32   ``winerr_event`` or ``!rst_n`` exact
``u_gate_config``    ``ctrl_run``,                26   ``state == WRITE`` or          superset, ``ring_we`` and the address
                     ``ctrl_track``,                   ``!rst_n``                     decode stay
                     ``ctrl_pen_enable``,
                     ``ctrl_threshold``
``u_gate_ring_freq`` ``ring_freq_pen``,           28   ``state == WRITE``             exact
                     ``ring_freq_data``
``u_gate_answer``    ``ring_rdata``,              33   ``state == READ``, or ``WAIT`` exact
                     ``ring_bad_addr``                 at ``wait_count`` 2
``u_gate_store``     ``store_en``, ``store_we``,  42   ``est_wr_valid``,              superset, see below
                     ``store_addr``,                   ``state == MEMORY``,
                     ``store_din``                     ``store_en`` or ``!pin_rst_n``
``u_gate_coef``      ``coef_en``, ``coef_we``,    44   ``trk_coef_req``,              superset, see below
                     ``coef_addr``,                    ``state == MEMORY``,
                     ``coef_word``,                    ``coef_en`` or ``!pin_rst_n``
                     ``coef_mask_high``,
                     ``coef_mask_low``
``u_gate_lost``      ``reports_lost``             1    ``report_dropped``,            exact
                                                       ``lost_clear`` or ``!rst_n``
==================== ============================ ==== ============================== ========================================

The u_store and u_coef pin banks keep their synchronous reset on
``pin_rst_n``, and their gates open while it is low. The enables also hold
``store_en`` and ``coef_en``, so that the gate opens for the cycle in which
the enable pin falls back to 0. ``store_we`` is set only together with
``store_en`` and ``coef_we`` only with ``coef_en``, so they fall in the same
cycle. The address, data and mask registers keep their own conditions. Every
source of these enables resets synchronously or has no reset.

Capture
~~~~~~~

Capture's gates are on ``afe_clk``. ``take`` is ``in_valid`` with
``in_first`` or ``in_window``, and ``index`` is 0 at the first sample and
``count`` after it.

============================== ============================ ==== ============================== ========================================
gate                           bank                         bits enable                         holds
============================== ============================ ==== ============================== ========================================
``g_even[c].u_gate_even`` (32) even-frame sample of channel 12   ``take``, even frame and       exact
                               c                                 ``index[4:0] == c``
``u_gate_word``                ``buf_wr_addr``, ``word``    33   ``take`` and odd frame         stale, see below
============================== ============================ ==== ============================== ========================================

``buf_wr_addr`` and ``word`` load only for an odd-frame sample. The buffers
take their address and data only with ``buf_wr_en`` set, which is set only
after an edge where ``take`` held with an odd frame, at which both registers
loaded. Between such edges the buffers ignore them.

Test control
~~~~~~~~~~~~

In shift ``scan_en`` is 1, so every functional gate is open through its test
enable and every gated flop shifts at ``scan_clk``. The gates add no flop to
a chain, and the chains are the same as without them. In capture ``scan_en``
is 0 and the functional enables act at the full rate, as in use. A gated bank
therefore takes the two capture pulses only where its enable is set in those
cycles, and holds otherwise (review T3).

The two OCC gates keep their test enables tied low. With ``scan_en`` there,
an OCC gate would pass the free-running functional clock all through shift,
and the shift mux would switch between two running clocks at the fall of
``scan_en``, which can give a runt or a third pulse (review T4).

Size and pen count
------------------

The size is counted in instances of the final netlist (standard cells, no
fill). At the trial we synthesized the full design at 8 pens and counted its
growth through scan, clock trees, hold and timing repair. The unit rows come
from a synthesis that keeps each unit's boundary, and the total is the flat
netlist that layout takes.

========================================= =========== ====== ============== =====
unit                                      1.0 cells   share  1.1 cells      share
========================================= =========== ====== ============== =====
mixer (8 lanes)                           35,159      44%    34,174         48%
tracker and report FIFO                   21,924      27%    17,742         25%
estimator (one CORDIC unit)               10,619      13%    9,509          13%
reference generator                       7,344       9%     5,768          8%
capture                                   1,933       2%     1,038          1%
register file                             1,797       2%     1,684          2%
ring node, coil-drive pipeline, the rest  1,207       2%     1,174          2%
synthesized total                         80,047             71,250
final netlist (routed)                    93,831      +17%   83,702         +17%
========================================= =========== ====== ============== =====

A ninth pen adds a lane, a second CORDIC unit, a tracker slice and a longer
fill, about 17,000 synthesized cells, and would give about 113,000 final
instances. Eight pens give about 94,000 and stay nearest to the planned
100,000, so ``N_PENS`` is 8 and the twelve macros are as planned. We correct
the planned size to about 94,000 instances instead of padding or cutting the
design.

Release 1.1 synthesizes to 8,797 fewer cells (11%), although it adds the 186
clock gates, mostly because the banks behind the gates lost their enable
multiplexers. Its routed netlist has 83,702 instances, spare and tie cells
included. The sizing rule picks the pen count once, at the first synthesis,
and the count was fixed with the RTL at 8. Release 1.1 is a power release
that keeps every target of 1.0, so it keeps 8 pens although a ninth pen
would now bring the block nearer 100,000 instances.

Floorplan
---------

The block is one flat level. The core was sized from the synthesized
standard-cell area, grown for scan, trees and repair, plus the macros, at 62%
utilization and 1.3 : 1. Release 1.1 set the core that every later release
keeps, so that the outline and pins stay those that chip integration placed.
Release 1.0 grew its cells by a fifth. Release 1.1
removed the enable multiplexers of the gated banks, which shrank the
synthesized area, and added the gated trees, the control trees, the split
tie cells and the spare cells. Its first gated layout ended at 1.25 times the
synthesized area, so the growth is now 1.27.

=================================== ================================== ================================== ======================
item                                release 1.0                        release 1.1                        release 1.3
=================================== ================================== ================================== ======================
synthesized cell area               1,193,476 um2                      1,120,156 um2                      1,119,215 um2
growth                              1.2                                1.27                               1.27
macro area (twelve SRAMs)           1,048,204 um2                      1,048,204 um2                      1,048,204 um2
core                                2,280.48 x 1,757.70 um (1.297 : 1) 2,276.16 x 1,753.92 um (1.298 : 1) as 1.1
die                                 2,311.20 x 1,787.94 um (1.293 : 1) 2,306.88 x 1,784.16 um (1.293 : 1) as 1.1
die to core margin                  15.36 um in x, 15.12 um in y       15.36 um in x, 15.12 um in y       as 1.1
utilization, placed and final       61% and 63%                        60% and 62%                        60% and 63%
=================================== ================================== ================================== ======================

The 1.1 die, which every later release keeps, is 4,115,843 um2, within the
outline goal of at most 4,190,000 um2 that the locked limits set at the RTL
freeze. Release 1.5 synthesizes to 1,171,896 um2 of cells at 144 MHz and
1,173,088 um2 at 128 MHz, so the same growth fills the 1.1 core to 63.5%.

At the RTL freeze the outline is set from the measured area of the first
whole sign-off run: 1,467,029 um2 of placed standard cells (no fill) and
1,048,204 um2 of macros need a 4,056,830 um2 core for 62%, which at 1.3 : 1 is
2,296.5 x 1,766.5 um, or a die of about 2,327 x 1,797 um with the same
margins. The routed layout of that run has a core of 4,008,400 um2 at 62.7%,
0.7 points over the target and within the floorplan check's band.

The four buffers sit at the south centre as a 2 x 2 block, the lower pair
flipped (MX) so that all four pin edges face one channel with the capture unit
and the read edge registers. The reference tables stand in two stacks on the
west and east flanks, each over an 80 um channel for its edge registers, and
the mixer lanes fill the centre between them. Global placement keeps other
logic out of the table channels (soft blockages), because every net of a
table's pins leaves through the channel's inner mouth. u_store and u_coef take the
north-west and north-east corners with the tracker, register file and ring
node between them. The coil-drive bus crosses west to east in a band below the
north macros, with coil_in_data and coil_out_data in the same order at the
same height. Pins are on Metal3 (west and east) and Metal4 (north and south).
Every SRAM read port drives edge registers placed at its pins, and each SRAM
clock pin and the leaves of its edge registers hang on one parent buffer
beside the macro (see "Read budgets").

Tall derivative
~~~~~~~~~~~~~~~

Release 1.4 lays the same netlist out a second time as ``dinard_mps_tall``,
for a chip that gives the block a slot 1 wide by 1.3 tall. The outline is the
base's turned on its side: the base core's height becomes the width, and its
width the height on the nearest whole row. Macros stay R0 or MX, so the
tables' 784 um width sets the plan.

=============================== ==================================== ====================================
item                            ``dinard_mps`` (1.3 and 1.4)         ``dinard_mps_tall``
=============================== ==================================== ====================================
core                            2,276.16 x 1,753.92 um (1.298 : 1)   1,753.92 x 2,275.56 um (1 : 1.297)
die                             2,306.88 x 1,784.16 um, 4,115,843    1,784.64 x 2,305.80 um, 4,115,023
                                um2                                  um2
utilization, placed and final   60% and 63%                          60% and 62%
table stacks                    west and east flanks, level          west edge low, east edge high
core OCC and ``core_clk``       centroid of the rows, pin north      centre of the mixer field, pin west
``core_clk`` pin to OCC         about 0.81 mm                        about 0.89 mm
TopMetal1 strap pairs           23 of 1,754 um                       17 of 2,276 um
=============================== ==================================== ====================================

The buffer block stands at the south centre as in the base, with the capture
unit, the afe OCC and the read edge registers in its channel. ``u_ref0`` to
``u_ref2`` (pens 0 to 3) stand at the west edge, 40 um above the buffer
block, and ``u_ref3`` to ``u_ref5`` (pens 4 to 7) at the east edge above
the mixer field. Each stack's lanes take its inner side. ``u_store`` and
``u_coef`` take the north corners, with the coil-drive band and the
frequency ports under them on the flanks as in the base.

The mixer field is the full-width band between the two stacks. Its height
is set so that the field part and the north part are placed equally dense,
from the placed cell areas of 1.3: the mixer and reference generator (0.82
mm2) go into the field and the stacks' inner sides, and the estimator,
tracker, report FIFO, register file, ring node and coil-drive stages (0.64
mm2) into the band above the east stack and the gap between the north
macros. Both come to 69%, with a field of 192.8 um. The core OCC stands at
the field's centre, and ``core_clk`` enters on the west edge at its height.

Between the stacks a lane of 185 um runs the whole height, so tree
branches and the sample bus reach the north and south without going round a
macro. The plan's first floorplan, one column of both stacks at the centre,
placed the lanes without overflow, but the column closes Metal1 to Metal4
over 784 x 1,074 um at the die's centre, and every branch to the north and
south centre had to go round it. Its core insertion was 3.117 ns in capture
at slow (run record of release 1.4).

The derivative's own layout settings (``flow/layout.mk``) are:

- A spare group farther than 40 um from every register of its domain moves
  to the nearest register, as long as the domain's spare distance stays
  within its goal (350 um core, 210 um afe and ring). Such a group would get
  a tree branch of its own, longer than its neighbours'.
- A tree leaf whose registers span more than 300 um (width plus height) is
  split, the far half on a copy of the leaf driver under the same parent, as
  long as the parent drives fewer than eight pins.
- The repair after routing holds every pin of the trees, not only the
  register clock pins, to 0.26 ns.
- The repair reads late leaves in func at slow. Its aims are the capture
  aims of 2.85 ns (core) and 2.55 ns (afe) less the capture path's extra
  length through the OCC, 0.33 ns and 0.06 ns in the derivative, so 2.52 and
  2.49 ns.
- A control tree whose last group no cell can drive from the driver gets
  that group's buffer at its centroid and a feed buffer at the driver
  (``TREE_ROOT_FEED``). The derivative's ``scan_en`` port sits at the
  south-west corner of a die 2.3 mm tall, and its root buffer there read
  1.287 ns of slew. The base keeps its roots at the driver.

In both layouts the repair after routing moves the clock pin of a spare
group's gate one level up the tree where the group's flops come after every
functional register of their clock. The gate and its five flops on one
unbuffered net take about 0.1 ns longer than a leaf buffer and its
registers, and one such group set the derivative's core skew.

Read budgets
~~~~~~~~~~~~

A read launches at the SRAM's clock pin and captures in the edge registers.
At slow the buffer reads (stage M1) have the period less the uncertainty,
the access time and the register's setup time, 7.8125 - 0.25 - 6.93 - 0.33 =
0.31 ns at zero skew. That leaves nothing for derate on the clock paths under
the release 1.3 goal of +0.30 ns, so launch and capture share the tree down
to one parent buffer beside the macro. The parent drives the clock pin and
the register leaves (8 registers a leaf at most), and the tree builder adds
one buffer under it on each side, so the pin is one leaf ahead of its
registers. That lead is the buffer reads' margin. The registers are not
delayed, because the core's insertion delay is near its 3.0 ns target. A
port with more than 7 leaves puts them under middle buffers of 4, and gives
the pin one buffer of its own.

The budget of each read at slow in the functional mode is below, with the
lead and slack of the 1.3 layout (``make report-reads``). Hold is judged at
fast with the same lead. The clock pins see 0.05 to 0.07 ns of slew at slow,
below the 0.15 ns near which the kit's SRAM tables are read.

======================= ========== ========== ============== ============== ===============
read                    access     setup      lead needed    lead (1.3)     slack (1.3)
======================= ========== ========== ============== ============== ===============
buffers, port B         6.93 ns    0.33 ns    0.05 ns        0.19-0.22 ns   +0.46 ns or more
tables, port A          5.49 ns    0.33 ns    none           0.05-0.14 ns   +1.77 ns or more
u_coef and u_store      5.46 ns    0.33 ns    none           0.12-0.22 ns   +1.84 ns or more
======================= ========== ========== ============== ============== ===============

The lead needed is the goal less the slack at zero skew, with 0.03 ns for the
derate on the unshared buffers, rounded up.

These budgets are those of release 1.3. From release 1.5 the buffer reads
have two periods (see Speed grade), and their edge registers share the read
gate with the clock pin.

The grid has Metal1 rails, TopMetal1 straps 4 um wide in pairs every 100 um
(the block's supply pins) and Metal5 straps over every SRAM to its Metal4
supply pins. TopMetal2 is never drawn. At about 60 mW a strap pair fed from one
end loses about 10 mV (0.8%), so the pitch is set by routing, not by the drop.

Reports lost
------------

``reports_lost`` (``STATUS`` bit 4, interface document, "Registers") is one
register of the register file behind its own clock gate, ``u_gate_lost``,
like the file's counters. The gate opens for ``report_dropped``, for
``lost_clear`` (state ``WRITE``, ``ring_we``, address ``STATUS`` and data
bit 4) and while ``rst_n`` is low, so that a start with the reset already
low still clears the register at a clock edge. Under the gate the next value
is ``report_dropped``, so a drop and a clear in the same cycle leave the bit
set. The register is on the core reset and in the core scan chains like
every other register of the file.

Release 1.2 added the register and the revision bit of ``ID`` as a
metal-only change of the 1.1 layout, built from its spare cells, and release
1.3 carries the same function in the sources.

Speed grade
-----------

From release 1.5 the base macro ``dinard_mps`` runs ``core_clk`` at 6.9444 ns
(144 MHz) in func and capture, and the tall derivative ``dinard_mps_tall``
stays at 7.8125 ns. The RTL is the same for both. The constraints take the
period from ``CORE_PERIOD_NS``, which the Makefile sets for each layout, and
``afe_clk``, ``ring_clk`` and ``scan_clk`` keep their periods.

Budgets at 6.9444 ns
~~~~~~~~~~~~~~~~~~~~

Setup at slow has 6.9444 - 0.25 = 6.694 ns between launch and capture edges,
less 5% derate on every path. The port budgets of the specification are in
nanoseconds and do not move, so the share inside the block shrinks by the
0.868 ns that the period loses.

====================== ========== ============ ===================
core port              outside    inside 1.3   inside at 144 MHz
====================== ========== ============ ===================
``freq_*`` out         3.5 ns     4.06 ns      3.19 ns
``coil_in_*`` in       3.9 ns     3.66 ns      2.79 ns
``coil_out_*`` out     3.9 ns     3.66 ns      2.79 ns
``report_*``           4.3 ns     3.26 ns      2.39 ns
====================== ========== ============ ===================

The scan ports take 40% of their chain's clock period each way, which is
2.78 ns for the core chains in func and capture at 6.9444 ns (3.13 ns at
7.8125 ns, where the derivative's sign-off keeps its bound of 3.1 ns). Crossings keep a bound of one period of the faster clock, now
6.944 ns. The table, ``u_store`` and ``u_coef`` reads (5.49 ns access, 0.33
ns setup) keep one cycle with about 0.87 ns at zero skew. The buffer reads
(about 6.93 ns access) cannot, and take two cycles.


Buffer reads
~~~~~~~~~~~~

Port B of RM_IHPSG13_2P_512x32 takes 6.56 to 6.86 ns from ``B_CLK`` to
``B_DOUT`` at the slow corner, which leaves no room for the setup time of the
edge registers within one 6.9444 ns period. Every buffer read therefore takes
two cycles, at both speed grades. We build this from the buffer map, one
toggle flop and four clock gates in mps_mixer:

* The two buffers of a side are interleaved by word address (see Capture and
  buffers). Word bit 0 selects the buffer and bits 9:1 are its address, so the
  words of a burst alternate between the two.
* ``read_phase`` inverts itself on every core edge and has no other input. The
  core reset clears it, so that four-state simulation starts without X.
* ``u_gate_read0`` to ``u_gate_read3`` each clock ``B_CLK`` of one buffer
  ``u_buf{k}`` and that buffer's 24 edge registers ``buf_edge{k}``, and
  nothing else. The gates of ``u_buf0`` and ``u_buf2`` open in cycles where
  ``read_phase`` is 0, those of ``u_buf1`` and ``u_buf3`` where it is 1. The
  enables come straight from the flop (through an inverter for buffers 0 and
  2), so every gate opens on every other edge from any register state that
  scan can load.
* ``B_MEN`` comes from one registered read valid per side (``buf_rd_en``),
  which drives both buffers of the side. Only the buffer whose gate opens at
  the end of the cycle reads.
* A burst starts in any cycle, and ``read_swap`` keeps the phase of its start.
  Slot ``t`` of the burst (0 to 1,023) reads word ``t XOR read_swap``, so the
  word that reaches the buffer pins always has bit 0 equal to ``read_phase``
  and meets its own buffer's gate open. The table row follows the word, and
  the two words of a pair lie in one sub-window, so each sub-window adds the
  same eight products in another order and its sums do not change.

A word that buffer ``k`` launches at edge E is taken by ``buf_edge{k}`` at
E+2, the next edge where gate k opens. The constraints carry this as a
multicycle path from each ``B_CLK`` pin to its own edge registers, with
``-setup 2 -hold 1``, in the func and capture modes. The hold multiplier
moves the hold check back to E+2 itself, where the buffer can launch its next
read while the edge registers take the previous word, so the fast-corner
delay to ``B_DOUT`` (2.35 ns or more) covers it. Capture mode needs the same
exception because its two pulses never open one gate twice, so no read
launched by the first pulse is taken by the second. No other path starts at
``B_CLK`` or ends at an edge register, because ``B_DOUT`` drives only the edge
registers and they take nothing else. The table reads keep one cycle.

The exception relies on ``B_DOUT`` holding its value until the next ``B_CLK``
edge of the same buffer. The kit states this in its behavioural model and its
timing views:

* ``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v`` updates the output
  register only at a clock edge with a read enabled, lines 181 and 189 to 190
  (``always @(posedge B_CLK_MUX) begin``, ``else if(B_MEN_MUX==1'b1 &&
  B_REN_MUX==1'b1) begin``, ``dr_b_r<=mem_arr[B_ADDR_MUX];``), and drives the
  pin from it, line 195 (``assign B_DOUT=  dr_b_r;``).
* ``RM_IHPSG13_2P_512x32_c2_bm_bist.v`` has one port-B path to ``B_DOUT``,
  line 255 (``(posedge B_CLK *> (B_DOUT : B_DIN)) = (1.0, 1.0);``), apart
  from the BIST clock, which is tied off.
* ``RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib`` has one timing
  group on ``B_DOUT``, lines 2847 and 2848 (``related_pin : "B_CLK";``,
  ``timing_type : rising_edge ;``), with no arc from ``B_MEN`` or ``B_ADDR``.

Neither view lets ``B_DOUT`` move without a ``B_CLK`` edge, whether ``B_MEN``
is low or the gate is closed.

The mixer pipeline grows by the second read cycle. The table read is issued
one cycle later, from ``read_word``, so that the table row and the buffer
word still reach the lane in the same cycle. The flags, lane loads and
holding-bank copy move by one stage. The sums, the holding bank and every
port carry the same values as before, later by the cycles below.

============================================ =======
cause                                        cycles
============================================ =======
second buffer read cycle                     1
============================================ =======

The plan started every burst in a cycle of phase 0. That wait of 0 or 1
cycle followed the free-running phase, so the latency from a window to its
frequency words changed from burst to burst, and the testbench's
``lost_race`` run, which places a ring access on the exact cycle of a report
drop over several bursts, failed at 6.9444 ns. The swapped pair order needs
no wait and keeps the latency fixed.

Assertions in mps_mixer check the two rules in simulation:
``read_in_phase`` (while ``buf_rd_en`` is set, bit 0 of ``read_word`` equals
``read_phase``) and ``g_read_alternates`` (each gate enable differs from its
value one cycle before, outside reset).

We also prove the read timing on mps_mixer alone (``make prove-reads``, with
SymbiYosys and the ``abc pdr`` engine). The proof starts from an unconstrained
register state, holds ``scan_en`` low and models the gate cell as a latch
that is open while the clock is low (``tests/formal/sg13g2_slgcp_1.sv``).
The mixer's own assertions are left out, because the proof's reader does not
take their form.
A buffer model returns a free value until one edge after a launch and the
launched word after that. From three edges after the last reset, it shows
that for every gate k:

* its enable is never 1 in two consecutive cycles,
* it opens on exactly every other edge,
* it never opens one edge after its buffer launched a read,
* ``buf_edge{k}`` changes only when the gate opens, and then takes the word
  that the buffer launched two edges before.

A cover run shows a launch and its capture being reached.
``make prove-reads-case`` applies ``tests/cases/read_phase_word.patch``
(phase taken from bit 0 of the word counter) to a copy in the build folder,
and the proof must fail on it.

Report FIFO and accumulators at 144 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a core period of 6.9444 ns, a placed run of the release RTL with clock
trees failed setup on two classes of paths, after the flow's own sizing and
repair. We changed the RTL for both and left every port and the register map
as they were.

============================================ =========== ======================================
class                                        slack       endpoints
============================================ =========== ======================================
``report_ready`` to ``u_report_fifo``        -0.334 ns   ``out_data`` (64), ``count``,
                                                         ``store_count``, ``read_pointer``
``restart_q`` to ``acc_i``, ``acc_q``        -0.098 ns   the M5 loop of every lane
============================================ =========== ======================================

``report_ready`` has 4.3 ns of external budget, which leaves about 2.39 ns
inside the block. It used to form the pop, and through it the refill of the
head and the pointer and count updates. Every FIFO register that depends on
the port now has its next value formed twice from registers, once for a
ready and once for a stalled port, and ``report_ready`` is only the select
of the last 2:1 multiplexer in front of D. The FIFO behaves as before in
every cycle, and the clock-gate enables are unchanged.

In the mixer lane, ``restart_q`` selected the restart value against ``acc``
ahead of a 3:2 row and the 28-bit adder, with 56 select inputs. Each
accumulator is now held as a 28-bit sum and a 28-bit carry vector. The loop
compresses the pair and the tree's sum and carry in a 4:2 compressor, and a
restart puts ``(RESTART_VALUE, 0)`` in place of the pair. One 28-bit adder
per accumulator resolves the pair on the lane's outputs, which the holding
bank loads only at a sub-window end, so ``acc_i`` and ``acc_q`` are the
same numbers modulo 2^28 as before. The cost is 56 registers per lane, 448
in all, and the restart select now has 112 inputs, each a single gate ahead
of two 3:2 rows.

``make prove-lane`` proves the new lane equal to the old one at its outputs
for any input sequence from an equal start, and ``make prove-lane-case``
shows the proof failing with the carry vector unshifted.

We timed the synthesized netlists of the old and new RTL at 6.9444 ns with
the functional constraints, at slow, with ideal clocks and without wires.
These figures only compare the two netlists. The layout has not been rebuilt
with these changes, so their slack after placement is still to be measured.

=========================================== ============ ============
worst setup slack                           old RTL      new RTL
=========================================== ============ ============
``report_ready`` to ``u_report_fifo``       +0.63 ns     +1.23 ns
``restart_q`` to the accumulators           +1.26 ns     +4.34 ns
accumulators to the holding bank            none         +1.18 ns
=========================================== ============ ============

The new adder path into the holding bank is about as long as the old loop,
but it no longer carries the restart select and its fanout.

Trees and repair at 144 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base takes the derivative's tree and repair settings of release 1.4
where their causes apply to it, and both layouts now run the same flow with
the values below (``flow/layout.mk``):

* A spare group farther than 40 um from every register of its domain moves
  to the nearest register, as long as the domain's spare distance stays
  within its goal (350 um core, 210 um afe and ring). A lone group would get
  a tree branch of its own, longer than its neighbours'.
* A leaf whose registers span more than 300 um (width plus height) is split,
  with the far half on a copy of the leaf driver under the same parent, as
  long as the parent drives fewer than eight pins. This now applies from two
  registers, counts SRAM clock pins as registers, and also splits a leaf of
  any size whose registers lie across a macro from its driver. The builder
  had left gated banks on leaves of up to 959 um, one reference generator
  leaf ran round ``u_ref0`` for 1,589 um, and the derivative's four buffer
  write clocks shared one leaf of 972 um.
* The repair after routing holds every pin of the trees, not only the
  register clock pins, to 0.26 ns, because resized late leaves had loaded
  their branch drivers until the leaf inputs read 0.397 ns at slow.
* The repair reads late leaves in func at slow, because the latest arrival
  over all scenes is shift mode's, where ``scan_clk`` reaches the core later
  than ``core_clk`` does in func. The aims are the capture aims less each
  layout's capture path through the OCC: 2.80 ns (core) and 2.53 ns (afe)
  in the base, 2.52 and 2.49 ns in the derivative.
* The repair also repairs the nets under case analysis, and moves a
  control-tree sink more than 600 um from its driver to the nearest net of
  the same tree with room, after a ``scan_en`` leaf drove two clock gates
  2.5 mm away at 1.234 ns.
* The repair aims hold at 0.08 ns, because a table's data pin in the
  derivative read 0.03 ns less hold once routed than on its global route.
* The buffers' ``B_CLK`` pins take a leaf of their own and arrive with their
  edge registers, since the read no longer needs a lead. The tables,
  ``u_store`` and ``u_coef`` keep the lead of release 1.3 in the base
  (``LEADING_READS``), where balancing them made every core sink about
  0.29 ns later (3.059 ns of insertion in capture at slow). In the
  derivative a leading table pin was the earliest core sink, 0.69 ns ahead
  of the latest register, so every pin there arrives with its registers.

CORDIC adders
~~~~~~~~~~~~~

The same placed run, routed and extracted, left the CORDIC's iteration from
``g_iter[9].stage_x`` to ``g_iter[10].stage_y`` at -0.047 ns after sizing,
which aims at +0.35 ns. Each iteration adds or subtracts the shifted other
coordinate in one cycle, and synthesis built the 30-bit adders as ripple
chains of about 6.2 ns at slow. Every x and y adder, and the magnitude adder
of the last iteration, is now a carry-select adder: each 15-bit half ripples
on its own, and the low half's carry picks one of two upper sums. A
subtraction adds the inverted operand with a carry in. The iterations keep
one cycle each, so the latency does not change. ``make prove-cordic`` proves
the unit equal to the ripple-carry unit register by register, and
``make prove-cordic-case`` shows the proof failing with the upper sum's carry
in dropped.

