// Carry-save tree reducing ROWS unsigned vectors to a sum and a carry vector.
module mps_csa_tree #(
  parameter int ROWS = 24,
  parameter int WIDTH = 25
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:2]      carry
);

  // Vectors are taken in order, three at a time, and each 3:2 row appends its
  // two results, which keeps the tree balanced (seven rows deep for 24 inputs).
  // The caller must keep the total below 2^WIDTH, because carries out of the
  // top bit are dropped. From five rows on, the last 3:2 row adds two carry
  // vectors, so the two low bits of the final carry are zero and are left off.
  localparam int VECTORS = 3 * ROWS - 4;

  logic [WIDTH-1:0] vec [VECTORS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign vec[r] = rows[r*WIDTH +: WIDTH];
  end

  for (genvar k = 0; k < ROWS - 2; k++) begin : g_row
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    logic [WIDTH-2:0] majority;

    assign a = vec[3*k];
    assign b = vec[3*k+1];
    assign c = vec[3*k+2];
    assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    assign vec[ROWS+2*k] = a ^ b ^ c;
    assign vec[ROWS+2*k+1] = {majority, 1'b0};
  end

  assign sum = vec[VECTORS-2];
  assign carry = vec[VECTORS-1][WIDTH-1:2];

endmodule
