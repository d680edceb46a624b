// AFE capture: pairs even and odd samples into buffer words and owns the write side of the buffer handshake.
module mps_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic [11:0] sample_data,
  input  logic [1:0]  side_own,
  input  logic [1:0]  side_done,
  output logic [1:0]  side_full,
  output logic [3:0]  buf_wr_en,
  output logic [8:0]  buf_wr_addr,
  output logic [31:0] buf_wr_data,
  output logic        drop_toggle,
  output logic        winerr_toggle,
  input  logic        scan_en
);

  // INPUT REGISTERS
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [11:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= sample_valid;
      in_first <= sample_first;
      in_last <= sample_last;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= sample_data;
  end

  // HANDSHAKE FROM THE CORE
  logic [1:0] own_seen;
  logic [1:0] done_seen;

  mps_sync #(.WIDTH(4)) u_side_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({side_done, side_own}),
    .q     ({done_seen, own_seen})
  );

  // WINDOW TRACKING
  logic        in_window;
  logic [10:0] count;          // index of the next sample
  logic        window_side;
  logic        window_keep;    // side was free at the first sample
  logic        side_pointer;

  logic        take;
  logic [10:0] index;
  logic        use_side;
  logic        use_keep;
  logic        at_end;
  logic        good_end;
  logic        end_error;
  logic        restart_error;

  always_comb begin
    take = in_valid && (in_first || in_window);
    index = in_first ? 11'd0 : count;
    use_side = in_first ? side_pointer : window_side;
    use_keep = window_keep;
    if (in_first) begin
      use_keep = !(side_full[side_pointer] || own_seen[side_pointer] || done_seen[side_pointer]);
    end
    at_end = &index;
    good_end = take && in_last && at_end;
    end_error = take && (in_last != at_end);
    restart_error = in_valid && in_first && in_window;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window <= 1'b0;
      count <= '0;
      window_side <= 1'b0;
      window_keep <= 1'b0;
      side_pointer <= 1'b0;
    end else begin
      if (take) begin
        in_window <= !(in_last || at_end);
        count <= index + 11'd1;
      end
      if (in_valid && in_first) begin
        window_side <= side_pointer;
        window_keep <= use_keep;
      end
      if (good_end && use_keep) begin
        side_pointer <= !use_side;
      end
    end
  end

  // EVEN-FRAME SAMPLES
  // One gate per channel word, opened by the registered sample valid
  logic [11:0] even_sample [32];
  logic        even_take;

  assign even_take = take && !index[5];

  for (genvar c = 0; c < 32; c++) begin : g_even
    logic        sample_clk;
    logic [11:0] sample;

    mps_clock_gate u_gate_even (
      .clk         (clk),
      .enable      (even_take && index[4:0] == 5'(c)),
      .test_enable (scan_en),
      .gclk        (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample <= in_data;
    end

    assign even_sample[c] = sample;
  end

  // BUFFER WRITE PINS
  logic [23:0] word;
  logic        odd_take;
  logic        word_clk;

  assign odd_take = take && index[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_wr_en <= '0;
    end else begin
      buf_wr_en <= '0;
      if (odd_take && use_keep) begin
        buf_wr_en[{use_side, index[6]}] <= 1'b1;
      end
    end
  end

  // The address and word load only for an odd-frame sample. The buffers
  // ignore them in every other cycle, because buf_wr_en is low there.
  mps_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (odd_take),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    buf_wr_addr <= {index[4:0], index[10:7]};
    word <= {in_data, even_sample[index[4:0]]};
  end

  assign buf_wr_data = {8'h00, word};

  // FULL LEVELS
  // full is raised one cycle after the last word reaches the pins, at the
  // edge where the macro takes it, so the core can never read ahead of it
  logic full_pending;
  logic full_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_pending <= 1'b0;
      full_side <= 1'b0;
      side_full <= '0;
    end else begin
      full_pending <= good_end && use_keep;
      full_side <= use_side;
      for (int s = 0; s < 2; s++) begin
        if (full_pending && full_side == s[0]) begin
          side_full[s] <= 1'b1;
        end else if (done_seen[s]) begin
          side_full[s] <= 1'b0;
        end
      end
    end
  end

  // EVENT TOGGLES
  // A first sample with last inside a window ends two windows at once, so
  // the second flip of winerr_toggle is held over to the next cycle
  logic winerr_pending;
  logic [1:0] winerr_events;

  assign winerr_events = 2'(restart_error) + 2'(end_error) + 2'(winerr_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_toggle <= 1'b0;
      winerr_toggle <= 1'b0;
      winerr_pending <= 1'b0;
    end else begin
      if (good_end && !use_keep) begin
        drop_toggle <= !drop_toggle;
      end
      if (winerr_events != 2'd0) begin
        winerr_toggle <= !winerr_toggle;
      end
      winerr_pending <= winerr_events[1];
    end
  end

  // INVARIANTS
  no_triple_error: assert property (@(posedge clk)
    !(winerr_pending && restart_error && end_error));

  no_write_to_full_side0: assert property (@(posedge clk)
    (buf_wr_en[1:0] != 2'b00) |-> !side_full[0]);

  no_write_to_full_side1: assert property (@(posedge clk)
    (buf_wr_en[3:2] != 2'b00) |-> !side_full[1]);

endmodule
