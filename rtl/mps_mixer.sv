// Mixer: burst sequencer, buffer and table reads, the pen lanes and the holding bank.
module mps_mixer #(
  parameter int N_PENS = 8,
  localparam int HALF_PENS = (N_PENS + 1) / 2,
  localparam int STACK_TABLES = (48 * HALF_PENS + 63) / 64,
  localparam int REF_BITS = 128 * STACK_TABLES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,

  // BUFFER HANDSHAKE
  input  logic [1:0]            side_full,
  output logic [1:0]            side_own,
  output logic [1:0]            side_done,

  // REFERENCE FILLS
  input  logic                  fill_busy,
  input  logic                  fill_done,
  output logic                  fill_start,
  output logic                  fill_bank,
  input  logic                  freq_out_done,

  // BUFFER AND TABLE READS
  output logic [3:0]            buf_rd_clk,
  output logic [1:0]            buf_rd_en,      // one per side
  output logic [8:0]            buf_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           buf_rd_data0,   // bits 31:24 are always zero
  input  logic [31:0]           buf_rd_data1,
  input  logic [31:0]           buf_rd_data2,
  input  logic [31:0]           buf_rd_data3,
  input  logic [REF_BITS-1:0]   ref_rd_data,    // unused where a stack is not full
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  ref_rd_en,
  output logic [5:0]            ref_rd_addr,

  // BURST STATUS
  output logic                  burst_start,
  output logic                  burst_bank,
  output logic                  burst_returned,
  output logic                  busy,

  // HOLDING BANK
  output logic                  hold_valid,
  output logic [4:0]            hold_channel,
  output logic [1:0]            hold_sub,
  output logic [N_PENS*28-1:0]  hold_i,
  output logic [N_PENS*28-1:0]  hold_q,

  // SCAN
  input  logic                  scan_en
);

  // SIDE SELECTION
  logic [1:0] full_sync;

  mps_sync #(.WIDTH(2)) u_full_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (side_full),
    .q     (full_sync)
  );

  logic [3:0] return_count;
  logic       returning;
  logic [1:0] side_free;
  logic [1:0] return_side;

  assign returning = !return_count[3] || !run;
  assign side_free = full_sync & ~side_own & ~side_done;

  // Sides are returned one per cycle, so that every return gets its own pulse
  assign return_side[0] = returning && side_free[0];
  assign return_side[1] = returning && side_free[1] && !side_free[0];

  logic       next_side;
  logic       next_bank;
  logic [1:0] bank_filled;
  logic       fill_pending;
  logic       reading;
  logic       read_side;
  logic       read_swap;
  logic [9:0] word;
  logic       start_side;
  logic       start;
  logic       read_end;
  logic       fill_issue;
  logic       read_phase;
  logic [7:1] valid;

  assign start_side = (side_free == 2'b11) ? next_side : side_free[1];

  assign start = !returning && (side_free != 2'b00) && !reading && bank_filled[next_bank]
                 && !fill_pending && !fill_start && !fill_busy;
  assign read_end = reading && (word == 10'd1023);
  assign fill_issue = fill_pending && !reading && !valid[1] && !fill_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_count <= '0;
    end else if (!return_count[3]) begin
      return_count <= return_count + 4'd1;
    end
  end

  // HANDSHAKE LEVELS
  logic [1:0] own_set;
  logic [1:0] read_clear;

  assign own_set = start ? {start_side, !start_side} : 2'b00;
  assign read_clear = read_end ? {read_side, !read_side} : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_own <= '0;
      side_done <= '0;
      burst_returned <= 1'b0;
      next_side <= 1'b0;
    end else begin
      side_own <= (side_own | own_set) & ~read_clear;
      side_done <= (side_done & full_sync) | read_clear | return_side;
      burst_returned <= (return_side != 2'b00);
      if (start) begin
        next_side <= !start_side;
      end
    end
  end

  // BANKS AND FILLS
  logic [1:0] bank_set;
  logic [1:0] bank_clear;

  assign bank_set = fill_done ? {fill_bank, !fill_bank} : 2'b00;
  assign bank_clear = (start || fill_issue) ? {next_bank, !next_bank} : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_filled <= '0;
      fill_pending <= 1'b1;
      fill_start <= 1'b0;
      fill_bank <= 1'b0;
      burst_start <= 1'b0;
      burst_bank <= 1'b0;
      next_bank <= 1'b0;
    end else begin
      bank_filled <= (bank_filled | bank_set) & ~bank_clear;
      fill_pending <= (fill_pending && !fill_issue) || freq_out_done;
      fill_start <= fill_issue;
      if (fill_issue) begin
        fill_bank <= next_bank;
      end
      burst_start <= start;
      if (start) begin
        burst_bank <= next_bank;
        next_bank <= !next_bank;
      end
    end
  end

  // M0 WORD COUNTER
  // A burst may start in either phase. Started in phase 1, it reads each pair
  // of words in swapped order (1, 0, 3, 2, ...), so that every word still
  // reaches the pins in the phase of its own buffer. The pair stays in one
  // sub-window and takes its own table row, so the sums do not change, and no
  // start waits for the phase, which keeps the update latency fixed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_side <= 1'b0;
      read_swap <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      read_side <= start_side;
      read_swap <= read_phase;
    end else if (reading) begin
      reading <= !read_end;
    end
  end

  // The word wraps to zero after the last read and stays there until the
  // next start, so the counter only needs a clock while reading, and during
  // the reset, which a simulator that starts with the reset already low
  // applies only at a clock edge.
  logic word_clk;

  mps_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (reading || !rst_n),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= word + 10'd1;
    end
  end

  // M1 READ PINS
  // Word bit 0 picks the buffer of a side and bits 9:1 its row. Both buffers
  // of the side see the enable, and only the one whose gate opens reads.
  logic [9:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_rd_en <= '0;
    end else begin
      buf_rd_en <= reading ? {read_side, !read_side} : 2'b00;
    end
  end

  always_ff @(posedge word_clk) begin
    read_word <= {word[9:1], word[0] ^ read_swap};
  end

  assign buf_rd_addr = read_word[9:1];

  // The table pins are registered again in mps_refgen, which matches the
  // buffers' second read cycle, so both edge banks load at the same edge.
  assign ref_rd_en = valid[1];
  assign ref_rd_addr = {burst_bank, read_word[4:0]};

  // READ GATES
  // A buffer read takes two cycles. Each buffer's B_CLK and its edge
  // registers share one gate that opens on every other edge, which the
  // two-cycle path from B_CLK to its buf_edge register in the constraints relies on.
  logic [3:0] read_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
    end else begin
      read_phase <= !read_phase;
    end
  end

  assign read_enable = {read_phase, !read_phase, read_phase, !read_phase};

  mps_clock_gate u_gate_read0 (
    .clk         (clk),
    .enable      (read_enable[0]),
    .test_enable (scan_en),
    .gclk        (buf_rd_clk[0])
  );

  mps_clock_gate u_gate_read1 (
    .clk         (clk),
    .enable      (read_enable[1]),
    .test_enable (scan_en),
    .gclk        (buf_rd_clk[1])
  );

  mps_clock_gate u_gate_read2 (
    .clk         (clk),
    .enable      (read_enable[2]),
    .test_enable (scan_en),
    .gclk        (buf_rd_clk[2])
  );

  mps_clock_gate u_gate_read3 (
    .clk         (clk),
    .enable      (read_enable[3]),
    .test_enable (scan_en),
    .gclk        (buf_rd_clk[3])
  );

  // WORD FLAGS
  logic [4:1] first;
  logic [7:1] last;
  logic [1:0] select [1:4];
  logic       restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], reading};
    end
  end

  // The flags shift while the mixer is busy, which covers every valid word
  logic flags_clk;

  mps_clock_gate u_gate_flags (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    first <= {first[3:1], word[2:0] == 3'd0};
    last <= {last[6:1], word[2:0] == 3'd7};
    select[1] <= {read_side, word[0] ^ read_swap};
    select[2] <= select[1];
    select[3] <= select[2];
    select[4] <= select[3];
    restart <= !valid[4] || first[4];
  end

  // M2 EDGE REGISTERS
  // One register per buffer, each on its own read gate. An array on four
  // clocks reads as a memory with four write clocks to a plain synthesis.
  logic [23:0] buf_edge0;
  logic [23:0] buf_edge1;
  logic [23:0] buf_edge2;
  logic [23:0] buf_edge3;
  logic [23:0] buf_word;

  always_ff @(posedge buf_rd_clk[0]) begin
    buf_edge0 <= buf_rd_data0[23:0];
  end

  always_ff @(posedge buf_rd_clk[1]) begin
    buf_edge1 <= buf_rd_data1[23:0];
  end

  always_ff @(posedge buf_rd_clk[2]) begin
    buf_edge2 <= buf_rd_data2[23:0];
  end

  always_ff @(posedge buf_rd_clk[3]) begin
    buf_edge3 <= buf_rd_data3[23:0];
  end

  always_comb begin
    case (select[4])
      2'd0: buf_word = buf_edge0;
      2'd1: buf_word = buf_edge1;
      2'd2: buf_word = buf_edge2;
      default: buf_word = buf_edge3;
    endcase
  end

  logic [47:0] ref_edge [N_PENS];

  for (genvar p = 0; p < N_PENS; p++) begin : g_ref_edge
    localparam int BASE = (p < HALF_PENS) ? 48 * p : 64 * STACK_TABLES + 48 * (p - HALF_PENS);

    always_ff @(posedge clk) begin
      ref_edge[p] <= ref_rd_data[BASE +: 48];
    end
  end

  // M3 SAMPLE REGISTERS
  // Each half of the lanes has its own copy to keep the broadcast short, so
  // synthesis must not merge the two.
  logic [23:0] sample_west;
  logic [23:0] sample_east;
  logic        sample_west_clk;
  logic        sample_east_clk;

  mps_clock_gate u_gate_sample_west (
    .clk         (clk),
    .enable      (valid[4]),
    .test_enable (scan_en),
    .gclk        (sample_west_clk)
  );

  mps_clock_gate u_gate_sample_east (
    .clk         (clk),
    .enable      (valid[4]),
    .test_enable (scan_en),
    .gclk        (sample_east_clk)
  );

  always_ff @(posedge sample_west_clk) begin
    sample_west <= buf_word;
  end

  always_ff @(posedge sample_east_clk) begin
    sample_east <= buf_word;
  end

  // LANES
  logic [27:0] acc_i [N_PENS];
  logic [27:0] acc_q [N_PENS];

  for (genvar p = 0; p < N_PENS; p++) begin : g_lane
    mps_mixer_lane u_lane (
      .clk              (clk),
      .sample           ((p < HALF_PENS) ? sample_west : sample_east),
      .ref_row          (ref_edge[p]),
      .restart          (restart),
      .load_reference   (valid[4]),
      .load_tree        (valid[5]),
      .load_accumulator (valid[6]),
      .acc_i            (acc_i[p]),
      .acc_q            (acc_q[p]),
      .scan_en          (scan_en)
    );
  end

  // HOLDING BANK
  logic copy;

  assign copy = valid[7] && last[7];

  // The index resets to all ones, so that the first copy after reset reads 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      {hold_channel, hold_sub} <= '1;
      busy <= 1'b0;
    end else begin
      hold_valid <= copy;
      if (copy) begin
        {hold_channel, hold_sub} <= {hold_channel, hold_sub} + 7'd1;
      end
      busy <= start || reading || (valid != '0);
    end
  end

  for (genvar p = 0; p < N_PENS; p++) begin : g_hold
    logic        hold_clk;
    logic [27:0] held_i;
    logic [27:0] held_q;

    mps_clock_gate u_gate_hold (
      .clk         (clk),
      .enable      (copy),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_i <= acc_i[p];
      held_q <= acc_q[p];
    end

    assign hold_i[28*p +: 28] = held_i;
    assign hold_q[28*p +: 28] = held_q;
  end

  // CHECKS
  // Assertions are disabled in reset, which Verilator reports as a reset that
  // is also used synchronously.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar k = 1; k < 8; k++) begin : g_hold_spacing
    assert property (@(posedge clk) disable iff (!rst_n) hold_valid |-> !$past(hold_valid, k));
  end

  table_ports : assert property (@(posedge clk) disable iff (!rst_n) ref_rd_en |-> !fill_busy);
  word_idle : assert property (@(posedge clk) disable iff (!rst_n) start |-> word == '0);
  read_in_phase : assert property (@(posedge clk) disable iff (!rst_n) (buf_rd_en != '0) |-> read_word[0] == read_phase);

  for (genvar k = 0; k < 4; k++) begin : g_read_alternates
    assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> read_enable[k] != $past(read_enable[k]));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
