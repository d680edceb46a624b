// Report FIFO whose head entry is the output register of the valid/ready port.
module mps_report_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 64
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic                       push_window,   // register-formed, high in every cycle of a push
  input  logic [WIDTH-1:0]           push_data,
  output logic [$clog2(DEPTH+1)-1:0] free,
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data,
  input  logic                       out_ready,
  input  logic                       scan_en
);

  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(STORE_DEPTH - 1);

  logic [WIDTH-1:0]        store [STORE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   store_count;
  logic [COUNT_BITS-1:0]   count;
  logic                    pop;
  logic                    store_empty;
  logic                    push_to_head;
  logic                    push_to_store;
  logic                    refill_head;
  logic [POINTER_BITS-1:0] write_entry;
  logic [WIDTH-1:0]        store_head;

  // Where a push goes never depends on out_ready, which arrives late from the port.
  // A push into an empty store beside a popped head therefore costs one empty cycle.
  assign pop = out_valid && out_ready;
  assign store_empty = (store_count == '0);
  assign push_to_head = push && store_empty && !out_valid;
  assign push_to_store = push && !push_to_head;
  assign refill_head = !store_empty && (!out_valid || pop);
  assign free = COUNT_BITS'(DEPTH) - count;

  // STORE ENTRIES
  // Pointer values past the store come only from a power-up without reset, and they take the last entry.
  // The read is a mux of fixed entries, because an indexed read past the end is x in simulation.
  assign write_entry = (write_pointer > LAST_ENTRY) ? LAST_ENTRY : write_pointer;

  always_comb begin
    store_head = store[STORE_DEPTH - 1];
    for (int entry = 0; entry < STORE_DEPTH - 1; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        store_head = store[entry];
      end
    end
  end

  // HEAD REGISTER
  // The gates open on supersets of the loads formed from registers only. out_ready arrives late from the
  // port, so it stays in the data multiplexers below and never reaches a gate.
  // Both gates also open during the reset, which a simulator that starts with
  // the reset already low applies only at a clock edge.
  logic head_clk;
  logic count_clk;

  mps_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (push_window || !store_empty || !rst_n),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  mps_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (push_window || out_valid || !store_empty || !rst_n),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (refill_head) begin
      out_data <= store_head;
    end else if (push_to_head) begin
      out_data <= push_data;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (refill_head || push_to_head) begin
      out_valid <= 1'b1;
    end else if (pop) begin
      out_valid <= 1'b0;
    end
  end

  // STORE
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    mps_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push_window && write_entry == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push_to_store && write_entry == POINTER_BITS'(entry)) begin
        word <= push_data;
      end
    end

    assign store[entry] = word;
  end

  // POINTERS AND COUNTS
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
      count <= '0;
    end else begin
      if (push_to_store) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (refill_head) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      store_count <= store_count + COUNT_BITS'(push_to_store) - COUNT_BITS'(refill_head);
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) push |-> push_window);
  assert property (@(posedge clk) disable iff (!rst_n) push |-> (count != COUNT_BITS'(DEPTH)) || pop);
  assert property (@(posedge clk) disable iff (!rst_n) !out_valid |-> store_count <= COUNT_BITS'(1));
  assert property (@(posedge clk) disable iff (!rst_n) write_pointer <= LAST_ENTRY && read_pointer <= LAST_ENTRY);

endmodule
