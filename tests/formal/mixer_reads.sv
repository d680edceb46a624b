// Buffer read checks on mps_mixer from any register state, in functional mode.
module mixer_reads (
  input logic             rst_n,
  input logic             run,
  input logic [1:0]       side_full,
  input logic             fill_busy,
  input logic             fill_done,
  input logic             freq_out_done,
  input logic [4*24-1:0]  unsettled,    // buffer outputs while a read is under way
  input logic [23:0]      read_data     // the word that a launched read returns
);

  // CORE CLOCK
  // One step of the global clock is half a core cycle
  logic clk;

  always @($global_clock) begin
    clk <= !clk;
  end

  // MIXER
  logic [3:0]      buf_rd_clk;
  logic [1:0]      buf_rd_en;
  logic [4*24-1:0] dout;
  logic [23:0]     buf_edge0;     // exposed edge registers
  logic [23:0]     buf_edge1;
  logic [23:0]     buf_edge2;
  logic [23:0]     buf_edge3;
  logic [4*24-1:0] buf_edge;      // element 0 in the top bits
  logic [3:0]      read_enable;   // exposed gate enables

  mps_mixer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (run),
    .side_full      (side_full),
    .side_own       (),
    .side_done      (),
    .fill_busy      (fill_busy),
    .fill_done      (fill_done),
    .fill_start     (),
    .fill_bank      (),
    .freq_out_done  (freq_out_done),
    .buf_rd_clk     (buf_rd_clk),
    .buf_rd_en      (buf_rd_en),
    .buf_rd_addr    (),
    .buf_rd_data0   ({8'h00, dout[0 +: 24]}),
    .buf_rd_data1   ({8'h00, dout[24 +: 24]}),
    .buf_rd_data2   ({8'h00, dout[48 +: 24]}),
    .buf_rd_data3   ({8'h00, dout[72 +: 24]}),
    .ref_rd_en      (),
    .ref_rd_addr    (),
    .ref_rd_data    (384'd0),
    .burst_start    (),
    .burst_bank     (),
    .burst_returned (),
    .busy           (),
    .hold_valid     (),
    .hold_channel   (),
    .hold_sub       (),
    .hold_i         (),
    .hold_q         (),
    .scan_en        (1'b0),
    .buf_edge0      (buf_edge0),
    .buf_edge1      (buf_edge1),
    .buf_edge2      (buf_edge2),
    .buf_edge3      (buf_edge3),
    .read_enable    (read_enable)
  );

  // EDGES
  // A step is a core edge when clk rises, and gate k opens there when its
  // gated clock rises with it. The mixer's registers show their new values
  // in that step, so pin values from before the edge are kept one step.
  logic       clk_before;
  logic [3:0] gclk_before;
  logic [1:0] en_before;
  logic [3:0] enable_before;
  logic       core_edge;
  logic [3:0] opens;

  always @($global_clock) begin
    clk_before <= clk;
    gclk_before <= buf_rd_clk;
    en_before <= buf_rd_en;
    enable_before <= read_enable;
  end

  assign core_edge = clk && !clk_before;
  assign opens = buf_rd_clk & ~gclk_before;

  // EDGES SINCE RESET
  // Checks start three edges after the last step with the reset low
  logic [1:0] clean_edges = 2'd0;

  always @($global_clock) begin
    if (!rst_n) begin
      clean_edges <= 2'd0;
    end else if (core_edge && clean_edges != 2'd3) begin
      clean_edges <= clean_edges + 2'd1;
    end
  end

  // BUFFER MODELS
  // A read launched at an edge returns its word only after the next edge.
  // Until then the output is any value, so a capture one edge after the
  // launch takes a wrong word.
  logic [1:0]  age [4];
  logic [23:0] word [4];
  logic [3:0]  enable_last;
  logic [3:0]  opened_last;

  initial begin
    for (int k = 0; k < 4; k++) begin
      age[k] = 2'd3;
    end
  end

  assign buf_edge = {buf_edge0, buf_edge1, buf_edge2, buf_edge3};

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    logic [23:0] edge_register;
    logic [23:0] edge_before;

    assign dout[24*k +: 24] = (age[k] != 2'd0) ? word[k] : unsettled[24*k +: 24];
    assign edge_register = buf_edge[24*(3-k) +: 24];

    always @($global_clock) begin
      edge_before <= edge_register;
      if (core_edge) begin
        enable_last[k] <= enable_before[k];
        opened_last[k] <= opens[k];
        if (opens[k] && en_before[k/2]) begin
          age[k] <= 2'd0;
          word[k] <= read_data;
        end else if (age[k] != 2'd3) begin
          age[k] <= age[k] + 2'd1;
        end
      end
    end

    // CHECKS
    // The edge registers move only when their gate opens. The gate opens on
    // every other edge, never one edge after a launch, and then the edge
    // registers take the launched word.
    always @($global_clock) begin
      if (rst_n && clean_edges == 2'd3) begin
        if (!opens[k]) begin
          assert (edge_register == edge_before);
        end
        if (core_edge) begin
          assert (!(enable_before[k] && enable_last[k]));
          assert (opens[k] != opened_last[k]);
          assert (!(opens[k] && age[k] == 2'd0));
        end
        if (opens[k] && age[k] == 2'd1) begin
          assert (edge_register == word[k]);
        end
      end
    end

    // A launch and its capture can be reached
    always @($global_clock) begin
      cover (rst_n && clean_edges == 2'd3 && opens[k] && age[k] == 2'd1);
    end
  end

endmodule
