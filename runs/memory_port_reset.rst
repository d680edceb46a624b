Memory-port resets
==================

Review case S3 of the design review was only half mended at the RTL freeze.
The register file's u_coef and u_store pin registers reset synchronously, but
registers one stage behind them still cleared asynchronously, so a pin
register could sample a changing input while ``core_rst_n`` fell and carry a
metastable value to a macro pin.

We wrote the memory-pin reset check (``make check-sram-pins``) to find every
such register in a gate netlist. It traces each address, data, enable and
write-mask pin of the two macros back through logic to its registers, and
those registers' data and reset inputs one stage further, and fails on any
register in either stage whose reset or set pin is not on a constant. On both
netlists of the frozen RTL (synthesized, and routed by the flow of commit
00d788c) it failed with the same eleven registers::

  FAIL stage 2 u_core_rst.sync$_DFF_PN0_ (sg13g2_dfrbpq_1) RESET_B from core_rst_n reaches u_coef.u_mem.A_MEN through u_regfile.coef_en$_DFF_P_
  FAIL stage 2 u_estimator.wr_valid$_DFF_PP0_ (sg13g2_dfrbpq_1) RESET_B from u_core_rst.sync$_DFF_PN0_ reaches u_store.u_mem.A_ADDR[0] through u_regfile.store_addr[0]$_DFFE_PP_
  FAIL stage 2 u_tracker.coef_addr[0]$_DFFE_PP0P_ (sg13g2_dfrbpq_1) RESET_B from u_core_rst.sync$_DFF_PN0_ reaches u_coef.u_mem.A_ADDR[0] through u_regfile.coef_addr[0]$_DFFE_PP_
  ... (coef_addr[1] to coef_addr[7] alike)
  FAIL stage 2 u_tracker.coef_req$_DFFE_PP0P_ (sg13g2_dfrbpq_1) RESET_B from u_core_rst.sync$_DFF_PN0_ reaches u_coef.u_mem.A_ADDR[0] through u_regfile.coef_addr[0]$_DFFE_PP_
  stage 1: 86 registers, stage 2: 104 registers, 11 with an asynchronous reset or set
  SRAM PIN CHECK FAIL

Besides the tracker's request registers, which the review named, the check
found the estimator's write valid and the core reset synchronizer's output.
The latter entered the pin registers' reset through the register file's
``reset_seen && !rst_n``, so an asynchronous edge still reached their data
input.

The fix adds a second core reset synchronizer, ``u_core_pin_rst``, with no
reset on its flops, and resets the pin registers, the access sequencer, the
tracker's request and the estimator's write valid synchronously from it. The
tracker's address lost its reset. The specification's section Memory-port
resets gives the rule, the timing at assertion and release, and why the
reference tables and sample buffers are left out.

============================== ================= =================
figure                         frozen RTL        mended RTL
============================== ================= =================
check, synthesized netlist     FAIL, 11          PASS, 0
check, routed netlist          FAIL, 11          not built
pin and source registers       86 and 104        86 and 103
synthesized cells (no macros)  80,050            80,398 (+0.4%)
registers                      10,966            10,966
synthesized cell area          2,240,758.5 um2   2,241,127.1 um2
synthesis slack estimate       +0.22 ns          +0.24 ns
============================== ================= =================

The frozen figures come from synthesizing the frozen RTL again with the same
script, which gave the same netlist as before. The 348 extra cells come with
only 369 um2 of area: synthesis restructured the logic into more and smaller
cells, not just the few gates of the new resets.

On the mended RTL, lint is clean, the equivalence check proved the
synthesized netlist equal to the RTL (exit 0, 17 s), and the sign-off
command's design, bench (17 of 17), coverage and mutant checks passed. The
four-state simulation from an unknown start passed on the RTL and the
synthesized netlist (2,598 checks each), and so did the capture pulse
simulation on the synthesized netlist. The
benches caught 27 of 30 mutants over all modules and 19 of 20 in control
logic. The four survivors lie outside the changed logic::

  survivor 13 (all): rtl/mps_sync.sv:13: u_occ_core.u_shift_sync.q is never reset
  survivor 19 (all): rtl/mps_sram_1p64x64.sv:13: '~we' stuck at 1 at pin A_REN of g_ref[3].u_ref.u_mem
  survivor 21 (all): rtl/mps_sram_1p256x32.sv:16: '~we' stuck at 1, in the logic of u_regfile.store_dout
  survivor 90 (control): rtl/mps_tracker.sv:196: u_tracker.wt_valid is never reset

Not run: the layout of the mended RTL, so the check on its routed netlist, the
sign-off crossing check with the new synchronizer's entry, the gate-level
simulations and the whole sign-off wait for the new layout.
