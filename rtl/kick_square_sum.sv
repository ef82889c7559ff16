module kick_square_sum #(
  parameter int WIDTH = 16
) (
  input  logic                 clk,
  input  logic [WIDTH-1:0]     a,
  input  logic [WIDTH-1:0]     b,
  output logic [2*WIDTH-1:0]   sum
);

  localparam int P_WIDTH = 2 * WIDTH;
  localparam int SHIFT = WIDTH / 2 + 1;
  localparam int ROWS = 2 * SHIFT;

  logic [WIDTH-1:0][P_WIDTH-1:0] triangle_a;
  logic [WIDTH-1:0][P_WIDTH-1:0] triangle_b;
  logic [ROWS-1:0][P_WIDTH-1:0]  packed_rows;
  logic [P_WIDTH-1:0]            sum_row;
  logic [P_WIDTH-1:0]            carry_row;
  logic [P_WIDTH-1:0]            sum_stage;
  logic [P_WIDTH-1:0]            carry_stage;

  // row i of a square holds a[i] at bit 2i and a[i] & a[j] for j > i at bit i + j + 1
  for (genvar i = 0; i < WIDTH; i++) begin : g_row
    assign triangle_a[i] = a[i] ? ((P_WIDTH'(a) >> (i + 1)) << (2 * i + 2)) | (P_WIDTH'(1) << (2 * i)) : '0;
    assign triangle_b[i] = b[i] ? ((P_WIDTH'(b) >> (i + 1)) << (2 * i + 2)) | (P_WIDTH'(1) << (2 * i)) : '0;
  end

  // rows i and i + SHIFT never overlap, so they share one row of the tree
  for (genvar r = 0; r < SHIFT; r++) begin : g_pack
    if (r + SHIFT < WIDTH) begin : g_pair
      assign packed_rows[r] = triangle_a[r] | triangle_a[r+SHIFT];
      assign packed_rows[SHIFT+r] = triangle_b[r] | triangle_b[r+SHIFT];
    end else begin : g_single
      assign packed_rows[r] = triangle_a[r];
      assign packed_rows[SHIFT+r] = triangle_b[r];
    end
  end

  // both squares reduced together to two rows in the first stage
  kick_carry_save #(.WIDTH(P_WIDTH), .ROWS(ROWS)) u_tree (
    .rows      (packed_rows),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

  always_ff @(posedge clk) begin
    sum_stage <= sum_row;
    carry_stage <= carry_row;
  end

  always_ff @(posedge clk) begin
    sum <= sum_stage + carry_stage;
  end

endmodule
