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
  logic                    store_empty;
  logic                    push_to_head;
  logic                    push_to_store;
  logic [POINTER_BITS-1:0] write_entry;
  logic [WIDTH-1:0]        store_head;

  // Where a push goes never depends on out_ready, which arrives late from the port.
  // A push into an empty store beside a popped head therefore costs one empty cycle.
  assign store_empty = (store_count == '0);
  assign push_to_head = push && store_empty && !out_valid;
  assign push_to_store = push && !push_to_head;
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

  // NEXT STATE FOR EITHER READY
  // out_ready arrives late from the port. Every register that it affects therefore has its next value formed
  // twice, for a ready and for a stalled port, and out_ready only selects between them in front of D.
  logic                    refill_if_ready;
  logic                    refill_if_stalled;
  logic [POINTER_BITS-1:0] read_pointer_next;
  (* keep *) logic [WIDTH-1:0]        data_if_ready;
  (* keep *) logic [WIDTH-1:0]        data_if_stalled;
  (* keep *) logic                    valid_if_ready;
  (* keep *) logic                    valid_if_stalled;
  (* keep *) logic [POINTER_BITS-1:0] read_pointer_if_ready;
  (* keep *) logic [POINTER_BITS-1:0] read_pointer_if_stalled;
  (* keep *) logic [COUNT_BITS-1:0]   store_count_if_ready;
  (* keep *) logic [COUNT_BITS-1:0]   store_count_if_stalled;
  (* keep *) logic [COUNT_BITS-1:0]   count_if_ready;
  (* keep *) logic [COUNT_BITS-1:0]   count_if_stalled;

  // A ready port pops a valid head, and an empty head takes the next entry whatever the port does
  assign refill_if_ready = !store_empty;
  assign refill_if_stalled = !store_empty && !out_valid;
  assign read_pointer_next = (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;

  assign data_if_ready = refill_if_ready ? store_head : (push_to_head ? push_data : out_data);
  assign data_if_stalled = refill_if_stalled ? store_head : (push_to_head ? push_data : out_data);
  assign valid_if_ready = refill_if_ready || push_to_head;
  assign valid_if_stalled = refill_if_stalled || push_to_head || out_valid;
  assign read_pointer_if_ready = refill_if_ready ? read_pointer_next : read_pointer;
  assign read_pointer_if_stalled = refill_if_stalled ? read_pointer_next : read_pointer;
  assign store_count_if_ready = store_count + COUNT_BITS'(push_to_store) - COUNT_BITS'(refill_if_ready);
  assign store_count_if_stalled = store_count + COUNT_BITS'(push_to_store) - COUNT_BITS'(refill_if_stalled);
  assign count_if_ready = count + COUNT_BITS'(push) - COUNT_BITS'(out_valid);
  assign count_if_stalled = count + COUNT_BITS'(push);

  // HEAD REGISTER
  // The gates open on supersets of the loads formed from registers only, and out_ready never reaches a gate.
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
    end else begin
      out_data <= out_ready ? data_if_ready : data_if_stalled;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_ready ? valid_if_ready : valid_if_stalled;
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
      read_pointer <= out_ready ? read_pointer_if_ready : read_pointer_if_stalled;
      store_count <= out_ready ? store_count_if_ready : store_count_if_stalled;
      count <= out_ready ? count_if_ready : count_if_stalled;
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) push |-> push_window);
  assert property (@(posedge clk) disable iff (!rst_n) push |-> (count != COUNT_BITS'(DEPTH)) || (out_valid && out_ready));
  assert property (@(posedge clk) disable iff (!rst_n) !out_valid |-> store_count <= COUNT_BITS'(1));
  assert property (@(posedge clk) disable iff (!rst_n) write_pointer <= LAST_ENTRY && read_pointer <= LAST_ENTRY);

endmodule
