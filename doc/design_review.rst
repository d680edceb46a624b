Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second reading of the plan added the cases
S1 to S5, and a reading of the release 1.1 plan (register clock gating, reset
and scan_en trees, spare cells) added T1 to T6, and a reading of the release
1.2 plan (a metal-only change from the spare cells) added U1 to U5. A
reading of the release 1.3 plan (a new layout with the 1.2 function, a data
transition limit from the cell tables and the buffer reads' margin) added V1
to V3, and a reading of the release 1.4 plan (a tall derivative of the same
netlist) added W1 to W3. Each row gives the failing case, its severity, the fix now in the
specification, and the run or check that covers it. A row whose cover is not
built yet says so.

First review
------------

==== ======== ============================================= ============================================= ==================================================
id   severity failing case                                  fix                                           covered by
==== ======== ============================================= ============================================= ==================================================
R1   high     At 10 pens, one (I, Q) pair drained per       ceil(N_PENS/8) CORDIC units drain that many   ``FIGURE update_latency_cycles`` of the workload
              cycle overflows the holding bank within an    pairs per cycle; the latency is stated per    run, and the estimator's assertion that no
              8-cycle sub-window, or stalls the mixer and   pen count.                                    holding-bank entry is overwritten before it is
              misses 1,200 cycles.                                                                        read.
R2   medium   At 9 or 10 pens, with pen p at bits 48p,      Each stack serves ceil(N/2) pens from its own The model's reference rows and the workload run's
              pen 5 straddles the west and east stacks.     first table.                                  frequency words at the chosen N_PENS.
R3   low      One sin/cos evaluator gives one angle a       A bank takes 512 cycles plus the pipeline.    Back-to-back bursts in the workload run; the
              cycle, so a bank takes 512 cycles, not 256.   The mixer waits for the fill.                 frequency words are wrong if a bank is read
                                                                                                          while it is written.
R4   high     A ring write while the core is in reset       The core's in-reset level crosses to the      Runs ``reset_core``, ``reset_ring`` and
              lands after the reset; a ring reset clears    ring node, which raises no request and        ``reset_all`` (core reset swept over each cycle
              address and data under a raised request.      answers not accepted. The hold registers      of a ring transfer).
                                                            have no reset. Minimum reset length 160 ns.
R5   high     A core reset mid-burst leaves full high and   Capture writes a side only when full, own     Runs ``reset_core``, ``reset_afe`` and
              the core re-reads the burst; a long core      and done read low at the first sample. The    ``long_core_reset``.
              reset lets capture mix two bursts in a side.  core returns every full side after reset.
R6   medium   A core reset forces coil_out_valid low and    mps_coil_pipe has no reset.                   Run ``coil``, and the four-state simulation
              breaks the neighbours' two-cycle bus.                                                       after reset.
R7   high     With the reset synchronizer in a chain, a     In test_mode the synchronizer is bypassed and ``make sim-scan`` flushes all 19 chains, and
              shifted 0 resets the domain mid-shift.        the raw port resets the domain.               sign-off crossings take the bypass by mode.
R8   high     The 2P read (6.96 ns with derate) plus the    Each buffer's B_CLK and its edge registers    Sign-off setup at slow: +0.41 ns on the SRAM to
              edge register's setup leaves 0.03 ns with a   hang on sibling leaves of one branch buffer,  edge-register paths (run record of the first
              separate macro tree.                          and the registers sit at the pins (S5).       routed layouts).
R9   medium   Sample broadcast, a 24-row carry-save tree    M3 registers sum and carry; M4 folds them     Placed timing at slow, with the worst mixer
              and a 25-bit add in M3 exceed 7.8 ns.         into the accumulate. One sample register per  paths in the run record.
                                                            mixer half.
R10  high     Counting synthesized cells would pick 10      Size is counted in final instances, from the  Trial cell counts and the N_PENS decision in
              pens although 8 already gives about           trial's synthesized count and the first       runs/ and the specification.
              100,000 instances.                            placement's growth.
==== ======== ============================================= ============================================= ==================================================

Second reading
--------------

==== ======== ============================================= ============================================= ==================================================
id   severity failing case                                  fix                                           covered by
==== ======== ============================================= ============================================= ==================================================
S1   high     Core held in reset over two bursts; burst 3   The side is tested once, at sample_first,     Run ``long_core_reset``.
              starts while both sides are full, the core    and the decision holds for the whole window,
              returns them at frame 32, and frames 33 to 63 so burst 3 is dropped whole.
              of burst 3 land in a side that holds burst 1.
S2   medium   A frequency written over the ring during      A written pen is held until a burst has been  Run ``ring_collide``.
              mixing is overwritten or wrongly corrected by mixed with a bank filled after the write.
              the tracker's update.
S3   medium   An asynchronous core reset changes the        Every register within two stages of the       The memory-pin reset check (``make
              address and enable pins of u_coef inside the  u_coef and u_store pins resets                check-sram-pins``) on the synthesized netlist
              macro's setup and hold window and can disturb synchronously from a core reset level that    of the mended RTL: 86 pin and 103 source
              a stored row that only the ring reloads.      is synchronized on both edges                 registers, none reset asynchronously. On the
                                                            (u_core_pin_rst), or has no reset. The        frozen RTL it failed on the synthesized and
                                                            tables and buffers keep their asynchronous    routed netlists with 11 source registers.
                                                            reset, because no row written before a core   ``make check-sram-pins-cases`` fails it on
                                                            reset is read after it.                       bad netlists. It passed on the routed
                                                                                                          netlist of release 1.0.
S4   medium   A full report FIFO either stalls the tracker  The tracker never waits. A burst whose        Run ``report_drop``.
              past the 1,200-cycle bound or loses reports   reports do not fit is dropped whole and
              in a way that the host cannot tell.           counted in RPTDROP.
S5   medium   Delaying the shared leaf of B_CLK and its     The edge registers get their own leaf buffer  Clock tree build: the read paths met with
              edge registers moves launch and capture       beside the one of B_CLK, and only that leaf   +0.41 ns, so no leaf was delayed; core
              together, so it cannot mend the read path,    is delayed, within the insertion target.      insertion 2.24 ns.
              and it raises insertion delay to 3.3 ns.
==== ======== ============================================= ============================================= ==================================================

Release 1.1 reading
-------------------

==== ======== ============================================= ============================================= ==================================================
id   severity failing case                                  fix                                           covered by
==== ======== ============================================= ============================================= ==================================================
T1   high     The report FIFO's head loads on a pop that    Every gate's enable is formed from registers  Release 1.1 layout: report_ready to
              contains ``report_ready``. Gated on that      only. ``report_ready`` stays in the head's    ``out_data[7]`` at +0.314 ns (func, slow, flow
              load, the 4.3 ns input path ends at a gate    data multiplexer, and the head's gate opens   timing on the extraction), sign-off setup +0.176 ns
              whose clock is about 0.3 ns earlier than its  on a superset of its loads.                   in every mode (runs/release_1_1.rst).
              flops', so the +0.30 ns of 1.0 goes negative.
T2   high     A gate on the buffer edge registers alone     An SRAM clock pin and its edge registers      Sign-off setup at slow: the B_CLK to
              splits them from ``B_CLK``, and the read      share one gate or none. We gate none of them, edge-register paths are the worst of func and
              budget of R8 (0.27 ns before wire) loses the  because the SRAM views draw no clock power    capture, +0.176 ns (runs/release_1_1.rst).
              tree's skew and derate between launch and     while their enables are low.
              capture.
T3   medium   Behind a gate the loaded state decides the    Two pulses at each OCC output on both         ``make sim-capture``: passes on both netlists,
              pulse count. The afe sample bank clears its   netlists. On the final netlist, one gated     and on the final netlist ``u_mixer.word`` and
              enable on the launch pulse when               bank per domain gets two pulses with its      ``u_capture.word`` take 2 pulses with the enable
              ``sample_valid`` is 0, so two pulses at a     enable set in both cycles and none with it    registers loaded by shift to set the enable and
              gated bank cannot hold as worded.             cleared.                                      0 with them loaded to clear it. A bypassed gate
                                                                                                          and an inverted load fail it (``make
                                                                                                          sim-case-capture-gates``).
T4   high     With an OCC gate's test enable on scan_en,    Only the gates added in 1.1 take scan_en as   ``make sim-capture`` (runt and count checks at
              the free-running clock passes all through     test enable. The OCC gates keep theirs tied   both roots) and ``make sim-scan`` (19 chains)
              shift, and a scan_en edge gives a runt or a   low.                                          pass on the final netlist.
              third pulse.
T5   medium   Spare flops with tied clock pins are          Each group of spare flops hangs on a spare    Sign-off's constrained (26 of 26) and sdc (32 of
              registers with no clock, which the            gate on its domain's tree. Its enables come   32) checks pass with the 250 spare flops placed.
              constraint checks refuse.                     from a flop held in reset, because tied low   ``make check-clocks`` failed with the enables
                                                            they made the timer take the clock as a       tied low (runs/control_trees.rst).
                                                            constant.
T6   high     Behind a gate whose enable ignores the        A bank with a synchronous reset opens its     The bench's ``reset_sweep`` run and ``make
              synchronous memory-port reset, a core reset   gate while that reset is asserted.            sim-resets`` (four random starts and an unknown
              while the bank is idle never reaches it, and                                                one) pass on the gated RTL, and ``make
                                                                                                          check-sram-pins`` passes on the routed netlist.
              the mend of S3 is undone.
==== ======== ============================================= ============================================= ==================================================

Release 1.2 reading
-------------------

The make targets and patches named in this table are those of the release
1.2 commit (922690d), from which that release is built.

==== ======== ============================================= ============================================= ==================================================
id   severity failing case                                  fix                                           covered by
==== ======== ============================================= ============================================= ==================================================
U1   high     A run that starts with the core reset already The spare gate's enable is the set, the clear The patched bench's ``random_start`` run on the
              low gives the ECO flop's reset pin no falling or the reset level, as for every 1.1 gate in  ECO netlist (``make eco-resets``, two random
              edge, and a gate opened only by set or clear  front of asynchronously reset registers, and  starts and an unknown one), which reads ID and
              gives it no clock edge, so a start value of 1 the patched RTL is written the same way.      STATUS after each reset, and sign-off's gatesim
              survives and STATUS reads 0x00000010 idle.                                                  from random starts (runs/release_1_2.rst).
U2   high     The scan_en and core reset leaves near the    A full leaf hands one sink to a spare buffer  The edit stage refuses any changed net over 8
              register file hold 8 loads each, so the ECO   that it drives, and the new pins hang on that loads. Sign-off's electrical check on the ECO
              gate's and flop's scan enables and the flop's buffer (``eco1_scan_en`` and                  layout passes, with the tapped nets' loads in
              reset pin would be a ninth load.              ``eco1_core_rst_n``, 3 loads each).           runs/release_1_2.rst.
U3   high     With only the scan input rewired, the ECO     The flop's and the gate's test enables go to  ``make eco-sims`` (sim-scan flushes all 19 chains
              flop's scan enable stays tied, so it loads    ``scan_en``, and the chain checks accept the  of the ECO netlist, chain 11 with 650 flops) and
              ``report_dropped`` on every shift edge and    spare flops that the ECO listing names.       ``make eco-checks`` (chain coverage names
              its chain does not flush. The chain checks                                                  ``spare_core_37_sdfrbpq_1_1``).
              also refuse a spare flop in a chain.
U4   medium   The enable and the read-back bit need about   The logic was mapped on the 1.1 netlist       The spare-use table of runs/release_1_2.rst: 13
              eight two-input cells, one group's whole      before the script: 9 two-input cells of core  cells, each with its group and distance to the
              stock before the reset term and the taps.     group 37 and ring group 1, two buffers, the   logic it joins.
                                                            gate and one flop, with no inverter.
U5   medium   An incremental route of the changed nets also Every other net is held as special wiring in  The frozen check's ``nets_rerouted`` equals the 32
              moves neighbouring nets and clock trunks,     a scratch session, only the changed nets are  changed nets, Via4 and the layers above are
              which neither the layer comparison nor the    routed, and their wiring is spliced into the  frozen, and ``make eco-checks`` gives the clock
              frozen check would show.                      edited DEF.                                   figures of 1.1.
==== ======== ============================================= ============================================= ==================================================

Release 1.3 reading
-------------------

==== ======== ============================================= ============================================= ==================================================
id   severity failing case                                  fix                                           covered by
==== ======== ============================================= ============================================= ==================================================
V1   medium   At zero skew the read budget leaves 7.8125 -  Each SRAM clock pin and its edge-register     Sign-off setup at slow: the buffer reads are the
              0.25 - 6.96 - 0.33 = 0.27 ns, under the +0.30 leaves hang on one parent buffer beside the   worst paths of func and capture at +0.468 ns.
              ns goal. With B_CLK on its own branch from    macro, with the pin one stage ahead of the    ``make report-reads`` gives each read's lead, pin
              the OCC, derate on both unshared branches     registers (the lead in the specification's    slew, hold at fast and unshared cells
              takes about 0.19 ns more, and delaying the    read budgets). No register is delayed, and    (runs/release_1_3.rst), and ``make check-clocks``
              edge registers breaks the 3.0 ns insertion    the tree builder no longer copies the parent. insertion and skew.
              target.
V2   medium   Repair aimed at the sign-off limits leaves    Repair aims at about 1.0 ns for data (a 12%   Sign-off's electrical check in every mode and
              nets just under them before extraction. A     margin) and 0.225 ns for tree drivers, the    corner, and ``make report-slews``: worst data slew
              reference-bit net at 1.10 ns fails 1.13 ns    limits stay 1.13 and 0.3 ns, and the repair   0.977 ns and clock path 0.270 ns at slow
              with 3% more capacitance after routing, and a stage runs on the extracted parasitics of the (runs/release_1_3.rst).
              clock leaf at 0.29 ns fails 0.3 ns with 3.5%  routed database.
              more.
V3   medium   A clock-slew check at clock pins and at slow  ``make check-clocks`` reads the slew at every ``make check-clocks`` on the 1.3 layout: 16,075
              only would pass 0.35 ns at the input of a new pin of every tree (buffers, gates, muxes and  pins in func, the edge parents and leaves among
              branch buffer, on the scan_clk branch into an clock pins) in func, shift and capture at     them, worst 0.270 ns at slow and 0.181 ns at fast.
              OCC mux in shift, or any miss at fast.        slow and fast, and fails on any pin over the
                                                            limit.
==== ======== ============================================= ============================================= ==================================================

Release 1.4 reading
-------------------

A reading of the 1.4 plan (the same design in a 1 : 1.3 outline beside the
1.3 base) recomputed the outline, the room per region, the clock reach, the
strap drop and the port distances. It found W1 to W3.

==== ======== ============================================= ============================================= ==================================================
id   severity failing case                                  fix                                           covered by
==== ======== ============================================= ============================================= ==================================================
W1   high     The plan took the spare cells out of the      The spares stay balanced and counted sinks.   make check-clocks LAYOUT=tall in capture at slow,
              tree's balance target. make check-clocks      In the derivative a group farther than 40 um  10,594 core sinks with the 200 spare flops:
              counts every sink, so remote spare flops keep from every register of its domain moves to    insertion 2.922 ns, skew 0.474 ns, earliest the
              their long branches near 2.98 to 3.03 ns      the nearest register, within the spare-       u_buf1 read clock pin and latest a lane 0
              while the rest move earlier: insertion and    distance goals, and the 1.3 repair of late    register, no spare at either end of core or afe.
              skew over the 3.0 and 0.6 ns targets. In 1.3  leaves stays. The 2.85 ns aim is judged with  The aim is missed and listed. make spare-distance:
              a spare flop is also the earliest core sink.  every sink counted.                           328.9, 180.1 and 159.8 um.
W2   medium   17 TopMetal1 strap pairs of 2,276 um replace  The integration notes give, for each layout,  make strap-drop on each layout's final DEF (0.023
              23 of 1,754 um, so a strap fed from one end   the TopMetal2 crossing pitch that the top     and 0.024 mV at 200 um, 7.1 and 12.4 mV from one
              drops 12.4 mV against 7.1 mV. Sign-off's IR   must keep (200 um, ends within 100 um), the   end), the IR figure of each layout's sign-off run,
              figure puts an ideal supply along every strap block's estimate of the strap drop there, and and the integration notes' section on supplies.
              and cannot show this. The 1.3 notes gave the  the top's share: 36 mV less the block's
              top 35 mV, which with the block's 2.52 mV is  signed-off IR figure and the strap drop.
              over the 36 mV of 3% at 1.2 V.
W3   low      The plan said that the core_clk pin-to-OCC    The plan states the longer wire, and the      The routed wire from the core_clk pin to the core
              wire would be no longer than in 1.3. With the insertion aim includes it.                    OCC is 943.7 um in the derivative and 911.4 um in
              OCC at the centre and the pin on the west                                                   the base; make check-clocks measures insertion
              edge it is about 0.89 mm, against about 0.81                                                from the pin.
              mm in 1.3.
==== ======== ============================================= ============================================= ==================================================

Release 1.5 reading
-------------------

A reading of the 1.5 plan (the base at 6.9444 ns, the derivative at 128 MHz
from the same RTL) worked the buffer reads, the setup goal, the capture
pulses and the port budgets through at the new period. An early branch for
each ``B_CLK`` had already been dropped, because the 0.87 ns lead that it
needs exceeds the 0.6 ns core skew, which counts the SRAM clock pins. The
reading found X1 to X6.

==== ======== ============================================= ============================================= ==================================================
id   severity failing case                                  fix                                           covered by
==== ======== ============================================= ============================================= ==================================================
X1   high     Holding only the buffer reads to +0.30 ns     +0.30 ns holds on every path in func and      Sign-off's worst setup slack at slow on the
              and the rest to 0 ns relaxes the goal on the  capture. The report FIFO takes report_ready   layouts of 654dec3: +0.595 ns in func and +0.592
              worst setup slack. The report FIFO (-0.34     only at its last 2:1 select, the accumulators in capture (base), +0.971 and +0.960 ns
              ns), M3 (-0.12), M4 (-0.11), the CORDIC       are held in carry-save form, and the CORDIC's (derivative); the classes before and after in
              (-0.08) and the gain product (-0.06) then     adders are carry-select. M3 and the gain      runs/release_1_5.rst.
              need 0.36 to 0.64 ns more than sizing gives.  product closed by the layout alone.
X2   medium   Gating only the edge registers, with B_CLK    Each B_CLK and its edge registers share one   make check-clocks in capture at slow, every sink
              keeping its 1.3 lead, puts a gate in the      gate. The lead is dropped and the pin takes a counted: core insertion / skew 2.972 / 0.456 ns
              registers' path (insertion about 3.0 ns) or   leaf of its own beside its registers. In the  (base) and 2.852 / 0.517 ns (derivative); make
              gives about 0.78 ns of skew, and breaks the   derivative the table, u_store and u_coef pins report-reads.
              rule of one gate for a pin and its registers. lose their lead too.
X3   medium   A burst started in phase 1 presents word 0    A burst may start in either phase. Started    Assertion read_in_phase in all 16 bench runs at
              while only macro 1 reads: no read at all, or  in phase 1 it reads each pair in swapped      6.9444 and 7.8125 ns, whose workload and
              words 2j and 2j+1 swapped against their       order with each word's own table row, so the  lost_race runs check every report and the update
              reference rows.                               word at the pins always has bit 0 equal to    latency (at most 1,088 cycles).
                                                            the phase. The plan's wait for phase 0 made
                                                            the latency follow the free-running phase and
                                                            failed the bench's lost_race run.
X4   medium   With B_MEN from its own register and the      One toggle flop (D = not Q) enables the four  make prove-reads (from any register state, each
              edge-register gate from a phase flop, scan    read gates, each over one B_CLK and its edge  gate opens on exactly every other edge, and the
              can load them out of step, and the two        registers, so every gate opens on every       registers take only the read of two edges
              capture pulses launch a read and load it one  other edge. B_MEN is the side's read valid.   before); make prove-reads-case fails with the
              period later (7.51 ns against 6.944 ns).                                                    phase from the word counter; make sim-capture at
                                                                                                          6.9444 ns from loaded states in both phases.
X5   medium   A multicycle of 2 for setup alone moves the   -setup 2 and -hold 1 from each B_CLK pin to   Sign-off's setup at slow and hold at fast on the
              hold check to the next edge: about -4.6 ns    its own edge registers, in func and capture,  buffer reads; make report-reads gives them two
              on all 96 endpoints at fast.                  with the written reason.                      periods, +6.435 to +6.444 ns on the base.
X6   low      The constraints give the core chains 40% of   The base's sign-off configuration takes 40%   Sign-off's constraint check in every mode; the
              the core period, 2.78 ns at 6.944 ns, while   of the chain's clock for the scan ports, and  specification, integration and test notes give
              the configuration asks for 3.1 ns.            the derivative keeps 3.1 ns.                  2.78 ns.
==== ======== ============================================= ============================================= ==================================================
