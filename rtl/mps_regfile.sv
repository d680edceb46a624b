// Register file: configuration, status and counters, ring access in the core, and the u_store and u_coef ports.
module mps_regfile #(
  parameter int N_PENS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pin_rst_n,    // synchronous, for the memory ports
  input  logic                 ring_req,
  input  logic                 ring_we,
  input  logic [15:0]          ring_addr,
  input  logic [31:0]          ring_wdata,
  output logic                 ring_ack,
  output logic [31:0]          ring_rdata,
  output logic                 ring_bad_addr,
  output logic                 ctrl_run,
  output logic                 ctrl_track,
  output logic [N_PENS-1:0]    ctrl_pen_enable,
  output logic [15:0]          ctrl_threshold,
  input  logic [3:0]           busy,
  input  logic                 burst_start,
  input  logic                 burst_returned,
  input  logic                 report_dropped,
  input  logic                 afe_drop_toggle,
  input  logic                 afe_winerr_toggle,
  input  logic [N_PENS*24-1:0] pen_freq,
  output logic                 ring_freq_wr,
  output logic [3:0]           ring_freq_pen,
  output logic [23:0]          ring_freq_data,
  input  logic                 est_wr_valid,
  input  logic [3:0]           est_wr_pen,
  input  logic [4:0]           est_wr_channel,
  input  logic [31:0]          est_wr_data,
  output logic                 store_en,
  output logic                 store_we,
  output logic [7:0]           store_addr,
  output logic [31:0]          store_din,
  input  logic [31:0]          store_dout,
  input  logic                 trk_coef_req,
  input  logic [7:0]           trk_coef_addr,
  output logic                 trk_coef_grant,
  output logic                 trk_coef_rvalid,
  output logic [63:0]          trk_coef_rdata,
  output logic                 coef_en,
  output logic                 coef_we,
  output logic [7:0]           coef_addr,
  output logic [63:0]          coef_din,
  output logic [63:0]          coef_bm,
  input  logic [63:0]          coef_dout,
  input  logic                 scan_en
);

  localparam logic [3:0]  REGISTER_REVISION = 4'd1;  // 1: STATUS.reports_lost
  localparam logic [31:0] ID_VALUE = 32'h4D505300 | {24'd0, REGISTER_REVISION, 4'd0} | 32'(N_PENS);

  // SYNCHRONIZERS
  logic ring_req_seen;
  logic drop_seen;
  logic winerr_seen;

  mps_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({afe_winerr_toggle, afe_drop_toggle, ring_req}),
    .q     ({winerr_seen, drop_seen, ring_req_seen})
  );

  // The memory pins and their sequencer reset on a level that is
  // synchronized to clk on both edges, so an asynchronous reset never moves
  // a u_coef or u_store pin inside the macro's setup and hold window
  logic pin_reset;

  assign pin_reset = !pin_rst_n;

  // ADDRESS DECODE
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_bursts;
  logic is_dropped;
  logic is_winerr;
  logic is_returned;
  logic is_rptdrop;
  logic is_thresh;
  logic is_freq;
  logic is_store;
  logic is_coef;
  logic is_bad;

  always_comb begin
    is_id = ring_addr == 16'h0000;
    is_ctrl = ring_addr == 16'h0001;
    is_status = ring_addr == 16'h0002;
    is_bursts = ring_addr == 16'h0003;
    is_dropped = ring_addr == 16'h0004;
    is_winerr = ring_addr == 16'h0005;
    is_returned = ring_addr == 16'h0006;
    is_rptdrop = ring_addr == 16'h0007;
    is_thresh = ring_addr == 16'h0008;
    is_freq = ring_addr[15:4] == 12'h001 && 32'(ring_addr[3:0]) < N_PENS;
    is_store = ring_addr[15:8] == 8'h10;
    is_coef = ring_addr[15:9] == 7'h10;
    is_bad = !(is_id || is_ctrl || is_status || is_bursts || is_dropped || is_winerr
               || is_returned || is_rptdrop || is_thresh || is_freq || is_store || is_coef);
  end

  // CONFIGURATION REGISTERS
  logic [31:0] ctrl_value;
  logic [23:0] freq_value;

  always_comb begin
    ctrl_value = '0;
    ctrl_value[0] = ctrl_run;
    ctrl_value[1] = ctrl_track;
    ctrl_value[16 +: N_PENS] = ctrl_pen_enable;
    freq_value = '0;
    for (int p = 0; p < N_PENS; p++) begin
      if (ring_addr[3:0] == 4'(p)) begin
        freq_value = pen_freq[24 * p +: 24];
      end
    end
  end

  // COUNTERS
  logic [31:0] bursts_count;
  logic [31:0] dropped_count;
  logic [31:0] winerr_count;
  logic [31:0] returned_count;
  logic [31:0] rptdrop_count;
  logic        drop_before;
  logic        winerr_before;
  logic [1:0]  settle;        // toggles read valid from the third cycle
  logic        reports_lost;  // sticky, STATUS bit 4
  logic        drop_event;
  logic        winerr_event;

  // A toggle left at 1 by the AFE domain must not count as an event when the
  // synchronizer fills after a core reset
  assign drop_event = settle == 2'd3 && drop_seen != drop_before;
  assign winerr_event = settle == 2'd3 && winerr_seen != winerr_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_before <= 1'b0;
      winerr_before <= 1'b0;
      settle <= '0;
    end else begin
      drop_before <= drop_seen;
      winerr_before <= winerr_seen;
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
    end
  end

  // Gates of registers with an asynchronous reset also open during the reset,
  // because a simulator that starts with the reset already low sees no
  // falling edge and applies it only at a clock edge
  logic bursts_clk;
  logic returned_clk;
  logic rptdrop_clk;
  logic dropped_clk;
  logic winerr_clk;

  mps_clock_gate u_gate_bursts (
    .clk         (clk),
    .enable      (burst_start || !rst_n),
    .test_enable (scan_en),
    .gclk        (bursts_clk)
  );

  mps_clock_gate u_gate_returned (
    .clk         (clk),
    .enable      (burst_returned || !rst_n),
    .test_enable (scan_en),
    .gclk        (returned_clk)
  );

  mps_clock_gate u_gate_rptdrop (
    .clk         (clk),
    .enable      (report_dropped || !rst_n),
    .test_enable (scan_en),
    .gclk        (rptdrop_clk)
  );

  mps_clock_gate u_gate_dropped (
    .clk         (clk),
    .enable      (drop_event || !rst_n),
    .test_enable (scan_en),
    .gclk        (dropped_clk)
  );

  mps_clock_gate u_gate_winerr (
    .clk         (clk),
    .enable      (winerr_event || !rst_n),
    .test_enable (scan_en),
    .gclk        (winerr_clk)
  );

  always_ff @(posedge bursts_clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts_count <= '0;
    end else begin
      bursts_count <= bursts_count + 32'd1;
    end
  end

  always_ff @(posedge returned_clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_count <= '0;
    end else begin
      returned_count <= returned_count + 32'd1;
    end
  end

  always_ff @(posedge rptdrop_clk or negedge rst_n) begin
    if (!rst_n) begin
      rptdrop_count <= '0;
    end else begin
      rptdrop_count <= rptdrop_count + 32'd1;
    end
  end

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_count + 32'd1;
    end
  end

  always_ff @(posedge winerr_clk or negedge rst_n) begin
    if (!rst_n) begin
      winerr_count <= '0;
    end else begin
      winerr_count <= winerr_count + 32'd1;
    end
  end

  // REGISTER READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_ctrl) begin
      read_value = ctrl_value;
    end
    if (is_status) begin
      read_value = {27'd0, reports_lost, busy};
    end
    if (is_bursts) begin
      read_value = bursts_count;
    end
    if (is_dropped) begin
      read_value = dropped_count;
    end
    if (is_winerr) begin
      read_value = winerr_count;
    end
    if (is_returned) begin
      read_value = returned_count;
    end
    if (is_rptdrop) begin
      read_value = rptdrop_count;
    end
    if (is_thresh) begin
      read_value = {16'd0, ctrl_threshold};
    end
    if (is_freq) begin
      read_value = {8'd0, freq_value};
    end
    if (ring_we && !(is_ctrl || is_thresh)) begin
      read_value = '0;
    end
    // The tracker owns FREQ and a ring write always wins there, so the
    // register reads back the written value
    if (ring_we && is_freq) begin
      read_value = {8'd0, ring_wdata[23:0]};
    end
  end

  // ACCESS SEQUENCER
  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    MEMORY,
    WAIT,
    DONE
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic       memory_access;
  logic       store_issue;
  logic       coef_issue;

  always_comb begin
    memory_access = (is_store && !ring_we) || is_coef;
    store_issue = state == MEMORY && is_store && !est_wr_valid;
    coef_issue = state == MEMORY && is_coef && !trk_coef_req;
  end

  always_ff @(posedge clk) begin
    if (pin_reset) begin
      state <= IDLE;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (ring_req_seen && !ring_ack) begin
            state <= memory_access ? MEMORY : WRITE;
          end
        end
        WRITE: begin
          state <= READ;
        end
        MEMORY: begin
          wait_count <= '0;
          if (store_issue || (coef_issue && !ring_we)) begin
            state <= WAIT;
          end else if (coef_issue) begin
            state <= READ;
          end
        end
        WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= DONE;
          end
        end
        READ: begin
          state <= DONE;
        end
        DONE: begin
          if (!ring_req_seen) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REPORTS LOST FLAG
  // Set by the event that counts RPTDROP and cleared by a STATUS write with
  // bit 4 set. The gate opens only for those and during the reset, so under
  // it the next value is the set condition, and a set wins over a clear.
  logic lost_clear;
  logic lost_clk;

  assign lost_clear = state == WRITE && ring_we && is_status && ring_wdata[4];

  mps_clock_gate u_gate_lost (
    .clk         (clk),
    .enable      (report_dropped || lost_clear || !rst_n),
    .test_enable (scan_en),
    .gclk        (lost_clk)
  );

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      reports_lost <= 1'b0;
    end else begin
      reports_lost <= report_dropped;
    end
  end

  // CONFIGURATION WRITES AND ANSWER
  logic config_clk;
  logic ring_freq_clk;
  logic answer;
  logic answer_clk;

  assign answer = state == READ || (state == WAIT && wait_count == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_freq_wr <= 1'b0;
      ring_ack <= 1'b0;
    end else begin
      ring_freq_wr <= state == WRITE && ring_we && is_freq;
      if (answer) begin
        ring_ack <= 1'b1;
      end else if (!ring_req_seen) begin
        ring_ack <= 1'b0;
      end
    end
  end

  mps_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (state == WRITE || !rst_n),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      ctrl_track <= 1'b0;
      ctrl_pen_enable <= '0;
      ctrl_threshold <= 16'h0040;
    end else if (ring_we) begin
      if (is_ctrl) begin
        ctrl_run <= ring_wdata[0];
        ctrl_track <= ring_wdata[1];
        ctrl_pen_enable <= ring_wdata[16 +: N_PENS];
      end
      if (is_thresh) begin
        ctrl_threshold <= ring_wdata[15:0];
      end
    end
  end

  mps_clock_gate u_gate_ring_freq (
    .clk         (clk),
    .enable      (state == WRITE),
    .test_enable (scan_en),
    .gclk        (ring_freq_clk)
  );

  always_ff @(posedge ring_freq_clk) begin
    ring_freq_pen <= ring_addr[3:0];
    ring_freq_data <= ring_wdata[23:0];
  end

  // STORE and COEF reads answer from the edge registers three cycles after
  // the pins are loaded
  logic [31:0] store_edge;
  logic [63:0] coef_edge;
  logic        coef_high;

  mps_clock_gate u_gate_answer (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (state == READ) begin
      ring_rdata <= read_value;
      ring_bad_addr <= is_bad;
    end else begin
      ring_rdata <= is_store ? store_edge : (coef_high ? coef_edge[63:32] : coef_edge[31:0]);
      ring_bad_addr <= 1'b0;
    end
  end

  assign coef_high = ring_addr[8];

  // U_STORE PORT
  // The store holds 256 words, so above 8 pens the words of pens 8 and 9
  // are not written rather than overwriting pens 0 and 1
  logic store_write;
  logic store_clk;

  assign store_write = est_wr_valid && (N_PENS <= 8 || !est_wr_pen[3]);

  // The gate stays open for the cycle after an access, so that store_en
  // falls, and during the pin reset, so that the synchronous reset acts
  mps_clock_gate u_gate_store (
    .clk         (clk),
    .enable      (est_wr_valid || state == MEMORY || store_en || pin_reset),
    .test_enable (scan_en),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (pin_reset) begin
      store_en <= 1'b0;
      store_we <= 1'b0;
    end else begin
      store_en <= store_write || store_issue;
      store_we <= store_write;
    end
  end

  always_ff @(posedge store_clk) begin
    if (store_write) begin
      store_addr <= {est_wr_pen[2:0], est_wr_channel};
      store_din <= est_wr_data;
    end else if (store_issue) begin
      store_addr <= ring_addr[7:0];
    end
  end

  always_ff @(posedge clk) begin
    store_edge <= store_dout;
  end

  // U_COEF PORT
  // The tracker is granted in the cycle of its request and sees its row
  // three cycles later (pin register, macro, edge register)
  logic [31:0] coef_word;
  logic        coef_mask_high;
  logic        coef_mask_low;
  logic        trk_read_1;
  logic        trk_read_2;

  logic        coef_clk;

  assign trk_coef_grant = trk_coef_req;

  mps_clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (trk_coef_req || state == MEMORY || coef_en || pin_reset),
    .test_enable (scan_en),
    .gclk        (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (pin_reset) begin
      coef_en <= 1'b0;
      coef_we <= 1'b0;
    end else begin
      coef_en <= trk_coef_req || coef_issue;
      coef_we <= coef_issue && ring_we;
    end
  end

  always_ff @(posedge coef_clk) begin
    if (trk_coef_req) begin
      coef_addr <= trk_coef_addr;
    end else if (coef_issue) begin
      coef_addr <= ring_addr[7:0];
      coef_word <= ring_wdata;
      coef_mask_high <= coef_high;
      coef_mask_low <= !coef_high;
    end
  end

  assign coef_din = {coef_word, coef_word};
  assign coef_bm = {{32{coef_mask_high}}, {32{coef_mask_low}}};

  always_ff @(posedge clk) begin
    coef_edge <= coef_dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_read_1 <= 1'b0;
      trk_read_2 <= 1'b0;
      trk_coef_rvalid <= 1'b0;
    end else begin
      trk_read_1 <= trk_coef_req;
      trk_read_2 <= trk_read_1;
      trk_coef_rvalid <= trk_read_2;
    end
  end

  assign trk_coef_rdata = coef_edge;

  // INVARIANTS
  tracker_read_kept: assert property (@(posedge clk) disable iff (!rst_n)
    trk_read_1 |-> coef_en && !coef_we);

  estimator_write_kept: assert property (@(posedge clk) disable iff (!rst_n)
    $past(store_write) |-> store_en && store_we);

endmodule
