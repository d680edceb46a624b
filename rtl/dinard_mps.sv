// Multi-pen separator: capture, mixing, estimation and tracking of up to N_PENS EMR pens.
module dinard_mps #(
  parameter int N_PENS = 8
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         afe_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         afe_rst_n,
  input  logic         ring_rst_n,

  // AFE SAMPLES
  input  logic         sample_valid,
  input  logic         sample_first,
  input  logic         sample_last,
  input  logic [11:0]  sample_data,

  // FREQUENCY WORDS
  output logic         freq_valid,
  output logic [3:0]   freq_pen,
  output logic [23:0]  freq_word,

  // COIL-DRIVE BUS
  input  logic         coil_in_valid,
  input  logic [127:0] coil_in_data,
  output logic         coil_out_valid,
  output logic [127:0] coil_out_data,

  // PEN REPORTS
  output logic         report_valid,
  output logic [63:0]  report_data,
  input  logic         report_ready,

  // REGISTER RING
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         test_occ_core,
  input  logic         test_occ_afe,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  localparam int HALF_PENS = (N_PENS + 1) / 2;
  localparam int STACK_TABLES = (48 * HALF_PENS + 63) / 64;
  localparam int REF_TABLES = 2 * STACK_TABLES;
  localparam int REF_BITS = 64 * REF_TABLES;

  // CLOCK ROOTS
  logic core_gclk;
  logic afe_gclk;
  logic ring_gclk;

  mps_occ u_occ_core (
    .clk_func  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .occ_sel   (test_occ_core),
    .clk_out   (core_gclk)
  );

  mps_occ u_occ_afe (
    .clk_func  (afe_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .occ_sel   (test_occ_afe),
    .clk_out   (afe_gclk)
  );

  // Ring domain is captured and shifted with scan_clk
  mps_clock_mux u_ring_clk_mux (
    .clk0 (ring_clk),
    .clk1 (scan_clk),
    .sel  (test_mode),
    .clk  (ring_gclk)
  );

  // RESET SYNCHRONIZERS
  logic core_rst_sync_n;
  logic afe_rst_sync_n;
  logic ring_rst_sync_n;

  mps_reset_sync u_core_rst (
    .clk       (core_gclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // The memory ports and the registers that feed them reset synchronously
  // from this level, so that an asynchronous core reset never moves a
  // u_coef or u_store pin between clock edges
  logic core_pin_rst_n;

  mps_reset_sync #(.ASYNC_ASSERT(1'b0)) u_core_pin_rst (
    .clk       (core_gclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_pin_rst_n)
  );

  mps_reset_sync u_afe_rst (
    .clk       (afe_gclk),
    .rst_in_n  (afe_rst_n),
    .test_mode (test_mode),
    .rst_out_n (afe_rst_sync_n)
  );

  mps_reset_sync u_ring_rst (
    .clk       (ring_gclk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // BUFFER SIDES
  logic [1:0]  side_full;
  logic [1:0]  side_own;
  logic [1:0]  side_done;
  logic        afe_drop_toggle;
  logic        afe_winerr_toggle;

  logic [3:0]  buf_wr_en;
  logic [8:0]  buf_wr_addr;
  logic [31:0] buf_wr_data;
  logic [3:0]  buf_rd_clk;
  logic [1:0]  buf_rd_en;
  logic [8:0]  buf_rd_addr;
  logic [31:0] buf_rd_data [4];

  mps_capture u_capture (
    .clk          (afe_gclk),
    .rst_n        (afe_rst_sync_n),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_data  (sample_data),
    .side_own     (side_own),
    .side_done    (side_done),
    .side_full    (side_full),
    .buf_wr_en    (buf_wr_en),
    .buf_wr_addr  (buf_wr_addr),
    .buf_wr_data  (buf_wr_data),
    .drop_toggle  (afe_drop_toggle),
    .winerr_toggle(afe_winerr_toggle),
    .scan_en      (scan_en)
  );

  mps_sram_2p512x32 u_buf0 (
    .a_clk  (afe_gclk),
    .a_en   (buf_wr_en[0]),
    .a_addr (buf_wr_addr),
    .a_din  (buf_wr_data),
    .b_clk  (buf_rd_clk[0]),
    .b_en   (buf_rd_en[0]),
    .b_addr (buf_rd_addr),
    .b_dout (buf_rd_data[0])
  );

  mps_sram_2p512x32 u_buf1 (
    .a_clk  (afe_gclk),
    .a_en   (buf_wr_en[1]),
    .a_addr (buf_wr_addr),
    .a_din  (buf_wr_data),
    .b_clk  (buf_rd_clk[1]),
    .b_en   (buf_rd_en[0]),
    .b_addr (buf_rd_addr),
    .b_dout (buf_rd_data[1])
  );

  mps_sram_2p512x32 u_buf2 (
    .a_clk  (afe_gclk),
    .a_en   (buf_wr_en[2]),
    .a_addr (buf_wr_addr),
    .a_din  (buf_wr_data),
    .b_clk  (buf_rd_clk[2]),
    .b_en   (buf_rd_en[1]),
    .b_addr (buf_rd_addr),
    .b_dout (buf_rd_data[2])
  );

  mps_sram_2p512x32 u_buf3 (
    .a_clk  (afe_gclk),
    .a_en   (buf_wr_en[3]),
    .a_addr (buf_wr_addr),
    .a_din  (buf_wr_data),
    .b_clk  (buf_rd_clk[3]),
    .b_en   (buf_rd_en[1]),
    .b_addr (buf_rd_addr),
    .b_dout (buf_rd_data[3])
  );

  // REFERENCE BANK
  logic                  fill_start;
  logic                  fill_bank;
  logic                  fill_busy;
  logic                  fill_done;
  logic                  ref_rd_en;
  logic [5:0]            ref_rd_addr;
  logic [REF_BITS-1:0]   ref_rd_data;
  logic [REF_TABLES-1:0] ref_en;
  logic                  ref_we;
  logic [5:0]            ref_addr;
  logic [REF_BITS-1:0]   ref_din;
  logic [REF_BITS-1:0]   ref_bm;
  logic [N_PENS*24-1:0]  pen_freq;

  mps_refgen #(.N_PENS(N_PENS)) u_refgen (
    .clk         (core_gclk),
    .rst_n       (core_rst_sync_n),
    .fill_start  (fill_start),
    .fill_bank   (fill_bank),
    .pen_freq    (pen_freq),
    .fill_busy   (fill_busy),
    .fill_done   (fill_done),
    .mix_rd_en   (ref_rd_en),
    .mix_rd_addr (ref_rd_addr),
    .ref_en      (ref_en),
    .ref_we      (ref_we),
    .ref_addr    (ref_addr),
    .ref_din     (ref_din),
    .ref_bm      (ref_bm),
    .scan_en     (scan_en)
  );

  for (genvar t = 0; t < REF_TABLES; t++) begin : g_ref
    mps_sram_1p64x64 u_ref (
      .clk  (core_gclk),
      .en   (ref_en[t]),
      .we   (ref_we),
      .addr (ref_addr),
      .din  (ref_din[64*t +: 64]),
      .bm   (ref_bm[64*t +: 64]),
      .dout (ref_rd_data[64*t +: 64])
    );
  end

  // MIXER
  logic                  ctrl_run;
  logic                  burst_start;
  logic                  burst_bank;
  logic                  burst_returned;
  logic                  mix_busy;
  logic                  hold_valid;
  logic [4:0]            hold_channel;
  logic [1:0]            hold_sub;
  logic [N_PENS*28-1:0]  hold_i;
  logic [N_PENS*28-1:0]  hold_q;
  logic                  freq_out_done;

  mps_mixer #(.N_PENS(N_PENS)) u_mixer (
    .clk            (core_gclk),
    .rst_n          (core_rst_sync_n),
    .run            (ctrl_run),
    .side_full      (side_full),
    .side_own       (side_own),
    .side_done      (side_done),
    .fill_busy      (fill_busy),
    .fill_done      (fill_done),
    .fill_start     (fill_start),
    .fill_bank      (fill_bank),
    .freq_out_done  (freq_out_done),
    .buf_rd_clk     (buf_rd_clk),
    .buf_rd_en      (buf_rd_en),
    .buf_rd_addr    (buf_rd_addr),
    .buf_rd_data0   (buf_rd_data[0]),
    .buf_rd_data1   (buf_rd_data[1]),
    .buf_rd_data2   (buf_rd_data[2]),
    .buf_rd_data3   (buf_rd_data[3]),
    .ref_rd_en      (ref_rd_en),
    .ref_rd_addr    (ref_rd_addr),
    .ref_rd_data    (ref_rd_data),
    .burst_start    (burst_start),
    .burst_bank     (burst_bank),
    .burst_returned (burst_returned),
    .busy           (mix_busy),
    .hold_valid     (hold_valid),
    .hold_channel   (hold_channel),
    .hold_sub       (hold_sub),
    .hold_i         (hold_i),
    .hold_q         (hold_q),
    .scan_en        (scan_en)
  );

  // ESTIMATOR
  logic        est_wr_valid;
  logic [3:0]  est_wr_pen;
  logic [4:0]  est_wr_channel;
  logic [31:0] est_wr_data;
  logic        est_busy;

  mps_estimator #(.N_PENS(N_PENS)) u_estimator (
    .clk          (core_gclk),
    .rst_n        (core_rst_sync_n),
    .pin_rst_n    (core_pin_rst_n),
    .hold_valid   (hold_valid),
    .hold_channel (hold_channel),
    .hold_sub     (hold_sub),
    .hold_i       (hold_i),
    .hold_q       (hold_q),
    .wr_valid     (est_wr_valid),
    .wr_pen       (est_wr_pen),
    .wr_channel   (est_wr_channel),
    .wr_data      (est_wr_data),
    .busy         (est_busy),
    .scan_en      (scan_en)
  );

  // TRACKER
  logic                ctrl_track;
  logic [N_PENS-1:0]   ctrl_pen_enable;
  logic [15:0]         ctrl_threshold;
  logic                ring_freq_wr;
  logic [3:0]          ring_freq_pen;
  logic [23:0]         ring_freq_data;
  logic                coef_req;
  logic [7:0]          coef_addr;
  logic                coef_grant;
  logic                coef_rvalid;
  logic [63:0]         coef_rdata;
  logic                report_dropped;
  logic                trk_busy;

  mps_tracker #(.N_PENS(N_PENS)) u_tracker (
    .clk            (core_gclk),
    .rst_n          (core_rst_sync_n),
    .pin_rst_n      (core_pin_rst_n),
    .track          (ctrl_track),
    .pen_enable     (ctrl_pen_enable),
    .threshold      (ctrl_threshold),
    .burst_start    (burst_start),
    .burst_bank     (burst_bank),
    .fill_start     (fill_start),
    .fill_bank      (fill_bank),
    .est_wr_valid   (est_wr_valid),
    .est_wr_pen     (est_wr_pen),
    .est_wr_channel (est_wr_channel),
    .est_wr_data    (est_wr_data),
    .ring_freq_wr   (ring_freq_wr),
    .ring_freq_pen  (ring_freq_pen),
    .ring_freq_data (ring_freq_data),
    .pen_freq       (pen_freq),
    .coef_req       (coef_req),
    .coef_addr      (coef_addr),
    .coef_grant     (coef_grant),
    .coef_rvalid    (coef_rvalid),
    .coef_rdata     (coef_rdata),
    .freq_valid     (freq_valid),
    .freq_pen       (freq_pen),
    .freq_word      (freq_word),
    .freq_out_done  (freq_out_done),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .report_ready   (report_ready),
    .report_dropped (report_dropped),
    .busy           (trk_busy),
    .scan_en        (scan_en)
  );

  // REGISTER FILE AND TABLE PORTS
  logic        ring_req;
  logic        ring_we;
  logic [15:0] ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_ack;
  logic [31:0] ring_rdata;
  logic        ring_bad_addr;
  logic        store_en;
  logic        store_we;
  logic [7:0]  store_addr;
  logic [31:0] store_din;
  logic [31:0] store_dout;
  logic        coef_en;
  logic        coef_we;
  logic [7:0]  coef_ram_addr;
  logic [63:0] coef_din;
  logic [63:0] coef_bm;
  logic [63:0] coef_dout;

  mps_regfile #(.N_PENS(N_PENS)) u_regfile (
    .clk            (core_gclk),
    .rst_n          (core_rst_sync_n),
    .pin_rst_n      (core_pin_rst_n),
    .ring_req       (ring_req),
    .ring_we        (ring_we),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .ring_ack       (ring_ack),
    .ring_rdata     (ring_rdata),
    .ring_bad_addr  (ring_bad_addr),
    .ctrl_run       (ctrl_run),
    .ctrl_track     (ctrl_track),
    .ctrl_pen_enable(ctrl_pen_enable),
    .ctrl_threshold (ctrl_threshold),
    .busy           ({trk_busy, est_busy, fill_busy, mix_busy}),
    .burst_start    (burst_start),
    .burst_returned (burst_returned),
    .report_dropped (report_dropped),
    .afe_drop_toggle   (afe_drop_toggle),
    .afe_winerr_toggle (afe_winerr_toggle),
    .pen_freq       (pen_freq),
    .ring_freq_wr   (ring_freq_wr),
    .ring_freq_pen  (ring_freq_pen),
    .ring_freq_data (ring_freq_data),
    .est_wr_valid   (est_wr_valid),
    .est_wr_pen     (est_wr_pen),
    .est_wr_channel (est_wr_channel),
    .est_wr_data    (est_wr_data),
    .store_en       (store_en),
    .store_we       (store_we),
    .store_addr     (store_addr),
    .store_din      (store_din),
    .store_dout     (store_dout),
    .trk_coef_req   (coef_req),
    .trk_coef_addr  (coef_addr),
    .trk_coef_grant (coef_grant),
    .trk_coef_rvalid(coef_rvalid),
    .trk_coef_rdata (coef_rdata),
    .coef_en        (coef_en),
    .coef_we        (coef_we),
    .coef_addr      (coef_ram_addr),
    .coef_din       (coef_din),
    .coef_bm        (coef_bm),
    .coef_dout      (coef_dout),
    .scan_en        (scan_en)
  );

  mps_sram_1p256x32 u_store (
    .clk  (core_gclk),
    .en   (store_en),
    .we   (store_we),
    .addr (store_addr),
    .din  (store_din),
    .dout (store_dout)
  );

  mps_sram_1p256x64 u_coef (
    .clk  (core_gclk),
    .en   (coef_en),
    .we   (coef_we),
    .addr (coef_ram_addr),
    .din  (coef_din),
    .bm   (coef_bm),
    .dout (coef_dout)
  );

  // REGISTER RING NODE
  logic core_in_reset;

  assign core_in_reset = ~core_rst_sync_n;

  mps_ring u_ring (
    .clk            (ring_gclk),
    .rst_n          (ring_rst_sync_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_in_reset  (core_in_reset),
    .req            (ring_req),
    .we             (ring_we),
    .addr           (ring_addr),
    .wdata          (ring_wdata),
    .ack            (ring_ack),
    .rdata          (ring_rdata),
    .bad_addr       (ring_bad_addr)
  );

  // COIL-DRIVE PIPELINE
  mps_coil_pipe u_coil_pipe (
    .clk       (core_gclk),
    .in_valid  (coil_in_valid),
    .in_data   (coil_in_data),
    .out_valid (coil_out_valid),
    .out_data  (coil_out_data)
  );

  // Chains are stitched in the layout, which drives scan_out
  assign scan_out = '0;

endmodule
