// Reference generator: fills one bank of the sin/cos tables and passes the mixer's reads.
module mps_refgen #(
  parameter int N_PENS = 8,
  localparam int HALF_PENS = (N_PENS + 1) / 2,
  localparam int STACK_TABLES = (48 * HALF_PENS + 63) / 64,
  localparam int REF_TABLES = 2 * STACK_TABLES,
  localparam int REF_BITS = 64 * REF_TABLES
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // FILL CONTROL
  input  logic                   fill_start,
  input  logic                   fill_bank,
  input  logic [N_PENS*24-1:0]   pen_freq,
  output logic                   fill_busy,
  output logic                   fill_done,

  // MIXER READS
  input  logic                   mix_rd_en,
  input  logic [5:0]             mix_rd_addr,

  // TABLE PINS
  output logic [REF_TABLES-1:0]  ref_en,
  output logic                   ref_we,
  output logic [5:0]             ref_addr,
  output logic [REF_BITS-1:0]    ref_din,
  output logic [REF_BITS-1:0]    ref_bm,

  // TEST
  input  logic                   scan_en
);

  localparam int PEN_BITS = $clog2(N_PENS);
  localparam logic [PEN_BITS-1:0] LAST_PEN = PEN_BITS'(N_PENS - 1);

  // TABLE LAYOUT
  function automatic int row_base(input int pen);
    return (pen < HALF_PENS) ? 48 * pen : 64 * STACK_TABLES + 48 * (pen - HALF_PENS);
  endfunction

  function automatic logic [REF_TABLES-1:0] pen_tables(input int pen);
    logic [REF_TABLES-1:0] tables;
    for (int t = 0; t < REF_TABLES; t++) begin
      tables[t] = (row_base(pen) < 64 * t + 64) && (row_base(pen) + 48 > 64 * t);
    end
    return tables;
  endfunction

  // ISSUE ORDER
  // Row by row, pen by pen, the even frame and then the odd frame
  logic                issuing;
  logic                issue_odd;
  logic [PEN_BITS-1:0] issue_pen;
  logic [4:0]          issue_row;
  logic                issue_last;
  logic                bank;
  logic                issue_clk;

  assign issue_last = issue_odd && (issue_pen == LAST_PEN) && (issue_row == 5'd31);

  // Gates of registers with an asynchronous reset also open during the reset,
  // because a simulator that starts with the reset already low sees no
  // falling edge and applies it only at a clock edge
  mps_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (fill_start || issuing || !rst_n),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_odd <= 1'b0;
      issue_pen <= '0;
      issue_row <= '0;
      bank <= 1'b0;
    end else if (fill_start) begin
      issuing <= 1'b1;
      issue_odd <= 1'b0;
      issue_pen <= '0;
      issue_row <= '0;
      bank <= fill_bank;
    end else begin
      issuing <= !issue_last;
      issue_odd <= !issue_odd;
      if (issue_odd) begin
        issue_pen <= (issue_pen == LAST_PEN) ? '0 : issue_pen + 1'b1;
        if (issue_pen == LAST_PEN) begin
          issue_row <= issue_row + 5'd1;
        end
      end
    end
  end

  // PHASE RING
  // The head pen advances by one frame per angle and moves to the tail after
  // its odd frame, so every pen is two frames on when it comes round again.
  logic [23:0] head_phase;      // phase of the pen at the head
  logic [23:0] head_next;
  logic [23:0] phase [1:N_PENS-1];
  logic [23:0] freq [N_PENS];
  logic        head_clk;
  logic        phase_clk;

  assign head_next = head_phase + freq[0];

  mps_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (fill_start || issuing),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (fill_start) begin
      head_phase <= '0;
    end else if (issue_odd) begin
      head_phase <= phase[1];
    end else begin
      head_phase <= head_next;
    end
  end

  mps_clock_gate u_gate_phase (
    .clk         (clk),
    .enable      (fill_start || (issuing && issue_odd)),
    .test_enable (scan_en),
    .gclk        (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (fill_start) begin
      for (int p = 0; p < N_PENS; p++) begin
        freq[p] <= pen_freq[24*p +: 24];
      end
      for (int p = 1; p < N_PENS; p++) begin
        phase[p] <= '0;
      end
    end else begin
      for (int p = 1; p < N_PENS - 1; p++) begin
        phase[p] <= phase[p+1];
      end
      for (int p = 0; p < N_PENS - 1; p++) begin
        freq[p] <= freq[p+1];
      end
      phase[N_PENS-1] <= head_next;
      freq[N_PENS-1] <= freq[0];
    end
  end

  // SIN/COS EVALUATOR
  logic        angle_valid;
  logic [11:0] angle_cos;
  logic [11:0] angle_sin;

  mps_sincos u_sincos (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issuing),
    .theta     (head_phase[23:6]),
    .out_valid (angle_valid),
    .cos_out   (angle_cos),
    .sin_out   (angle_sin),
    .scan_en   (scan_en)
  );

  // WRITE ORDER
  logic                write_odd;
  logic [PEN_BITS-1:0] write_pen;
  logic [4:0]          write_row;
  logic                write;
  logic                write_last;
  logic [23:0]         even_angle;
  logic                write_clk;

  assign write = angle_valid && write_odd;
  assign write_last = write && (write_pen == LAST_PEN) && (write_row == 5'd31);

  mps_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (fill_start || angle_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_odd <= 1'b0;
      write_pen <= '0;
      write_row <= '0;
    end else if (fill_start) begin
      write_odd <= 1'b0;
      write_pen <= '0;
      write_row <= '0;
    end else begin
      write_odd <= !write_odd;
      if (write_odd) begin
        write_pen <= (write_pen == LAST_PEN) ? '0 : write_pen + 1'b1;
        if (write_pen == LAST_PEN) begin
          write_row <= write_row + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (angle_valid && !write_odd) begin
      even_angle <= {angle_sin, angle_cos};
    end
  end

  // TABLE PIN REGISTERS
  logic [REF_TABLES-1:0] write_tables;
  logic [N_PENS-1:0]     write_slot;

  always_comb begin
    write_tables = '0;
    for (int p = 0; p < N_PENS; p++) begin
      write_slot[p] = write && (write_pen == PEN_BITS'(p));
      if (write_pen == PEN_BITS'(p)) begin
        write_tables = pen_tables(p);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_en <= '0;
      ref_we <= 1'b0;
    end else begin
      ref_en <= write ? write_tables : {REF_TABLES{mix_rd_en}};
      ref_we <= write;
    end
  end

  always_ff @(posedge clk) begin
    ref_addr <= write ? {bank, write_row} : mix_rd_addr;
  end

  logic [47:0]       slot_data [N_PENS];
  logic [N_PENS-1:0] slot_mask;

  always_ff @(posedge clk) begin
    slot_mask <= write_slot;
  end

  // One gate per pen, which loads once in every 2 N_PENS cycles of a fill
  for (genvar p = 0; p < N_PENS; p++) begin : g_slot
    logic        slot_clk;
    logic [47:0] data;

    mps_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (write_slot[p]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= {angle_sin, angle_cos, even_angle};
    end

    assign slot_data[p] = data;
  end

  // Bits that no pen occupies are tied low
  always_comb begin
    ref_din = '0;
    ref_bm = '0;
    for (int p = 0; p < N_PENS; p++) begin
      ref_din[row_base(p) +: 48] = slot_data[p];
      ref_bm[row_base(p) +: 48] = {48{slot_mask[p]}};
    end
  end

  // FILL STATUS
  logic final_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_write <= 1'b0;
      fill_busy <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      final_write <= write_last;
      fill_done <= final_write;
      if (fill_start) begin
        fill_busy <= 1'b1;
      end else if (final_write) begin
        fill_busy <= 1'b0;
      end
    end
  end

  // CHECKS
  // Assertions are disabled in reset, which Verilator reports as a reset that
  // is also used synchronously.
  /* verilator lint_off SYNCASYNCNET */
  table_ports : assert property (@(posedge clk) disable iff (!rst_n) !(write && mix_rd_en));
  single_fill : assert property (@(posedge clk) disable iff (!rst_n) fill_start |-> !fill_busy);
  /* verilator lint_on SYNCASYNCNET */

endmodule
