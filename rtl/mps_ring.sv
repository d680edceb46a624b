// Register ring node: forwards the byte stream and crosses each taken frame to the core by a four-phase handshake.
module mps_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        core_in_reset,
  output logic        req,
  output logic        we,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        bad_addr
);

  localparam int FRAME_BYTES = 21;

  // CORE LEVELS
  logic core_reset_seen;
  logic ack_seen;

  mps_sync #(.WIDTH(2)) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_in_reset, ack}),
    .q     ({core_reset_seen, ack_seen})
  );

  // FRAME POSITION
  // frame_before resets to 1, so a frame already running when the reset
  // ends is neither taken nor forwarded from its middle. The frames right
  // behind it stay unframed too, and the node frames again after a gap.
  // A frame may follow byte 20 without a gap, so the count restarts there.
  logic       frame_before;
  logic       active;
  logic [4:0] count;          // index of the next byte

  logic       start;
  logic       here;
  logic [4:0] index;

  always_comb begin
    start = ring_in_frame && (!frame_before || (active && count == 5'(FRAME_BYTES)));
    here = start || (ring_in_frame && active && count != 5'(FRAME_BYTES));
    index = start ? 5'd0 : count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_before <= 1'b1;
      active <= 1'b0;
      count <= '0;
    end else begin
      frame_before <= ring_in_frame;
      active <= here;
      if (here) begin
        count <= index + 5'd1;
      end
    end
  end

  // FRAME STATE
  logic taking;       // hop count read 0
  logic fresh;        // taken with no request up
  logic raised;       // request raised for this frame
  logic answered;     // acknowledge seen before byte 16

  logic raise;
  logic finish;

  always_comb begin
    raise = here && index == 5'd7 && fresh && !req && !ack_seen && !core_reset_seen;
    finish = req && ack_seen;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taking <= 1'b0;
      fresh <= 1'b0;
      raised <= 1'b0;
      answered <= 1'b0;
      req <= 1'b0;
    end else begin
      if (start) begin
        taking <= ring_in_data == 8'd0;
        fresh <= ring_in_data == 8'd0 && !req;
        raised <= 1'b0;
        answered <= 1'b0;
      end else begin
        if (raise) begin
          raised <= 1'b1;
        end
        if (finish && raised && here && index <= 5'd15) begin
          answered <= 1'b1;
        end
      end

      if (raise) begin
        req <= 1'b1;
      end else if (finish || core_reset_seen) begin
        req <= 1'b0;
      end
    end
  end

  // HOLD REGISTERS
  // No reset, so that a request already raised completes in the core with
  // its own address and data across a ring reset
  always_ff @(posedge clk) begin
    if (here && !start && fresh && !req) begin
      case (index)
        5'd1: we <= ring_in_data[7];
        5'd2: addr[15:8] <= ring_in_data;
        5'd3: addr[7:0] <= ring_in_data;
        5'd4, 5'd5, 5'd6, 5'd7: wdata <= {wdata[23:0], ring_in_data};
        default: ;
      endcase
    end
  end

  // ANSWER
  logic [31:0] answer_data;
  logic        answer_bad;

  always_ff @(posedge clk) begin
    if (finish) begin
      answer_data <= rdata;
      answer_bad <= bad_addr;
    end
  end

  // OUTPUT BYTES
  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    if (start) begin
      out_byte = ring_in_data - 8'd1;
    end else if (here && taking && index >= 5'd16) begin
      if (index == 5'd20) begin
        out_byte = {5'b00000, raised && !answered, answered && answer_bad, answered};
      end else if (answered) begin
        out_byte = answer_data[{~index[1:0], 3'b000} +: 8];
      end else begin
        out_byte = 8'h00;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= out_byte;
      ring_out_frame <= here;
    end
  end

  // INVARIANTS
  request_waits_for_ack_low: assert property (@(posedge clk)
    raise |-> !ack_seen);

endmodule
