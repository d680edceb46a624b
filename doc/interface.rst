DINARD-MPS interface
====================

This document gives what is seen at the ports and through the register ring,
fully enough to verify the block from it. The arithmetic behind the frequency
words, store words and reports is in the specification.

Ports
-----

All inputs are sampled and all outputs launched on the rising edge of the
clock named. Every output is driven from a flip-flop.

=============== ===== ========== ===== ==========================================
port            dir   clock      bits  meaning
=============== ===== ========== ===== ==========================================
core_clk        in               1     main clock, 128 MHz
afe_clk         in               1     sample clock, 120 MHz, asynchronous
ring_clk        in               1     register ring clock, 25 MHz, asynchronous
scan_clk        in               1     tester shift clock, 25 MHz
core_rst_n      in    async      1     core domain reset, active low
afe_rst_n       in    async      1     AFE domain reset, active low
ring_rst_n      in    async      1     ring domain reset, active low
sample_valid    in    afe_clk    1     a sample is on sample_data
sample_first    in    afe_clk    1     with sample_valid: first sample of a window
sample_last     in    afe_clk    1     with sample_valid: last sample of a window
sample_data     in    afe_clk    12    two's complement sample
freq_valid      out   core_clk   1     a frequency word is on freq_pen, freq_word
freq_pen        out   core_clk   4     pen index
freq_word       out   core_clk   24    phase increment per frame, 2^-24 turn
coil_in_valid   in    core_clk   1     coil-drive word valid, west side
coil_in_data    in    core_clk   128   coil-drive word, west side
coil_out_valid  out   core_clk   1     coil_in_valid delayed by exactly two cycles
coil_out_data   out   core_clk   128   coil_in_data delayed by exactly two cycles
report_valid    out   core_clk   1     a report is on report_data
report_data     out   core_clk   64    pen report
report_ready    in    core_clk   1     the host takes the report
ring_in_data    in    ring_clk   8     ring byte from the previous node
ring_in_frame   in    ring_clk   1     ring_in_data belongs to a frame
ring_out_data   out   ring_clk   8     ring byte to the next node
ring_out_frame  out   ring_clk   1     ring_out_data belongs to a frame
test_mode       in    static     1     1 in the shift and capture modes
scan_en         in    scan_clk   1     1 while shifting
test_occ_core   in    static     1     core OCC issues the capture pulses
test_occ_afe    in    static     1     afe OCC issues the capture pulses
scan_in         in    scan_clk   19    chain inputs: 0 to 15 core, 16 and 17 afe, 18 ring
scan_out        out   scan_clk   19    chain outputs, same order
=============== ===== ========== ===== ==========================================

The frequency port has no ready: a word is valid for one cycle. The report
port is a valid/ready port: a report is taken in a cycle with both
``report_valid`` and ``report_ready`` high, and ``report_data`` holds while
``report_valid`` is high and ``report_ready`` low. ``coil_in_*`` reach
``coil_out_*`` unchanged after exactly two core cycles, through any core reset.

In the functional mode ``test_mode``, ``scan_en``, ``test_occ_core`` and
``test_occ_afe`` must be 0 and ``scan_out`` reads 0 in the RTL. While a reset
port is low, the logic behind it accepts nothing: samples during
``afe_rst_n`` low are ignored, ``freq_valid`` and ``report_valid`` are 0
during ``core_rst_n`` low, and the ring node forwards no frame during
``ring_rst_n`` low (``ring_out_frame`` is 0). Samples in the first three
``afe_clk`` cycles after ``afe_rst_n`` rises may be ignored. ``core_clk`` must
run while ``core_rst_n`` is low, because the logic at the u_coef and u_store
ports resets synchronously (specification, "Memory-port resets").

AFE window
----------

A window is 2,048 samples with ``sample_valid`` high: ``sample_first`` with
the first and ``sample_last`` with the last. Samples are interleaved, channel
``n mod 32`` of frame ``n / 32``. Cycles with ``sample_valid`` low may come
anywhere. The capture unit drops a window whole, raises no ``full`` level and
counts it in ``WINERR`` when:

* ``sample_last`` comes with any sample but the 2,048th (``sample_first`` and
  ``sample_last`` together included),
* the 2,048th sample comes without ``sample_last``,
* ``sample_first`` comes inside a window (the old window is dropped, and the
  new one starts at that sample).

Samples outside a window are ignored. A correct window whose side is busy at
its first sample is dropped whole and counted in ``DROPPED``. An error window
counts in ``WINERR`` alone, also at a busy side.

Register ring
-------------

The node forwards every byte from ``ring_in_*`` to ``ring_out_*`` one
``ring_clk`` cycle later. A frame is 21 bytes with ``ring_in_frame`` high in
consecutive cycles:

====== ==============================================================
byte   content
====== ==============================================================
0      hop count: the node that receives 0 takes the frame; every node
       forwards the count less one (modulo 256)
1      command: bit 7 set for a write, bits 6:0 zero
2, 3   register address, high byte first
4..7   write data, most significant byte first (don't care for a read)
8..15  turnaround, forwarded unchanged
16..19 read data, most significant byte first: the taking node replaces
       these bytes; other nodes forward them
20     status: the taking node replaces it with
       bit 0 accepted, bit 1 bad address, bit 2 late, bits 7:3 zero
====== ==============================================================

The node that takes a frame raises its request to the core after byte 7 and
answers in bytes 16 to 20. A read answers with the register's value, a write
with the written value read back from its register (a write to ``COEF`` or a
read-only register answers 0). Status ``accepted`` means that the access took
effect in the core. A frame is not accepted, and its data bytes read 0, when:

* the core reads as in reset when byte 7 arrives (no request is raised),
* the previous access's handshake has not finished,
* the node is reset before byte 20 (the frame is then cut off).

Every other frame that the node takes is accepted, one to an unlisted address
(status 0x03) and a write to a read-only register included.

The core completes a raised request in at most 24 core cycles, so the answer
is always ready within the eight turnaround bytes. If the acknowledge has not
arrived by byte 16 (a core reset in the middle of the access), the status
reads ``late``, with bit 0 clear, and its data bytes read 0; the access may
or may not have taken effect. A frame that is cut short (``ring_in_frame``
falling before byte 20) is forwarded with the bytes that came, each changed as
in a whole frame. It takes no effect if it falls before byte 7, and otherwise
its access is made. A frame may follow byte 20 of the previous one with no
gap. After a ring reset the node forwards and takes frames again from the
first frame that follows a cycle with ``ring_in_frame`` low. Bits 6:0 of the
command byte are ignored. The previous access has not finished if its request
is still raised when byte 0 arrives, or its acknowledge is still seen when
byte 7 arrives. An acknowledge that comes after byte 16 ends the handshake but
is not reported.

A write to ``FREQ[p]`` answers with bits 23:0 of the written data, because a
ring write wins over the tracker. A write to ``STORE`` is accepted, has no
effect and answers 0 without ``bad address``.

Registers
---------

Registers are 32 bits wide. Unused bits read 0 and ignore writes. An address
not listed reads 0 and answers with ``bad address`` set.

=============== ======== ====== =========== ==============================================
address         name     access reset       fields
=============== ======== ====== =========== ==============================================
0x0000          ID       RO     0x4D505310  bits 3:0 N_PENS, bits 7:4 register revision
                                            (0x4D505318 at 8 pens)
0x0001          CTRL     RW     0x00000000  bit 0 run, bit 1 track, bits 16+p pen p enable
0x0002          STATUS   RO/W1C 0           bit 0 mixer busy, bit 1 fill busy,
                                            bit 2 estimator busy, bit 3 tracker busy,
                                            bit 4 reports_lost (write 1 to clear)
0x0003          BURSTS   RO     0           bursts mixed, 32-bit wrapping count
0x0004          DROPPED  RO     0           windows dropped at a busy side, wrapping
0x0005          WINERR   RO     0           windows dropped on an error, wrapping
0x0006          RETURNED RO     0           full sides returned unread, wrapping
0x0007          RPTDROP  RO     0           bursts whose reports were dropped, wrapping
0x0008          THRESH   RW     0x00000040  bits 15:0 presence threshold on W
0x0010 + p      FREQ     RW     0           bits 23:0 frequency word of pen p
0x1000 + i      STORE    RO     (memory)    u_store word i, i < 256
0x2000 + i      COEFL    RW     (memory)    u_coef row i, bits 31:0
0x2100 + i      COEFH    RW     (memory)    u_coef row i, bits 63:32
=============== ======== ====== =========== ==============================================

The register revision in ``ID`` counts the changes to the registers that
software can see. It is 0 in releases 1.0 and 1.1 and 1 from release 1.2 on,
where ``STATUS.reports_lost`` exists. A new layout with the same registers
keeps the value, so ``ID`` does not tell mask sets apart. The integration
notes name the mask set of each release.

``STATUS.reports_lost`` is set in the cycle in which the reports of a burst
are dropped, the event that ``RPTDROP`` counts. It stays set until a ring
write to ``STATUS`` with data bit 4 set, or until ``core_rst_n``. A write to
``STATUS`` changes nothing else, and answers as a write to any read-only
register does (read data 0). ``afe_rst_n`` and ``ring_rst_n`` leave the bit as
it is. The bit reads 0 in the first access after a core reset.

``DROPPED`` and ``WINERR`` count events of the AFE domain and follow them by a
few core cycles. An AFE reset alone may add one to either of them, and two
error windows of one sample each in consecutive AFE cycles may count as one.
Events while ``core_rst_n`` is low are not counted. Counters are cleared by
``core_rst_n`` only. ``u_store`` and ``u_coef`` are not initialised by any
reset.

Where requests meet
-------------------

=================== ==================================================================
resource            outcome
=================== ==================================================================
u_store             the estimator's write goes first; a ring read waits
u_coef              the tracker's read goes first; a ring read or write waits
FREQ[p]             a ring write in the same cycle as a tracker update wins, and the
                    pen is held until a burst is mixed with a bank filled after the
                    write (specification, "Ring writes and the tracker")
reference banks     the fill writes only the bank that the next burst uses, never
                    while the mixer runs; the mixer waits for the fill to finish
buffer sides        capture writes a side only if full, own and done read low at the
                    window's first sample; the core reads only a full side
report FIFO         a push and a pop in the same cycle both take effect; a burst that
                    does not fit is dropped whole (specification, "Reports")
frequency port      words of one burst leave in pen order; a ring write does not
                    produce a word
CTRL.run            read at each burst start; clearing it does not stop a burst
                    already being mixed
STATUS bit 4        a dropped burst and a clearing write in the same cycle leave
                    the bit set
=================== ==================================================================
