module kick_squarer #(
  parameter int WIDTH = 16
) (
  input  logic                 clk,
  input  logic [WIDTH-1:0]     a,
  output logic [2*WIDTH-1:0]   square
);

  localparam int P_WIDTH = 2 * WIDTH;
  localparam int SHIFT = WIDTH / 2 + 1;
  localparam int ROWS = SHIFT;

  logic [WIDTH-1:0][P_WIDTH-1:0] triangle;
  logic [ROWS-1:0][P_WIDTH-1:0]  packed_rows;
  logic [P_WIDTH-1:0]            sum_row;
  logic [P_WIDTH-1:0]            carry_row;
  logic [P_WIDTH-1:0]            sum_stage;
  logic [P_WIDTH-1:0]            carry_stage;

  // row i holds a[i] at bit 2i and a[i] & a[j] for j > i at bit i + j + 1
  for (genvar i = 0; i < WIDTH; i++) begin : g_row
    assign triangle[i] = a[i] ? ((P_WIDTH'(a) >> (i + 1)) << (2 * i + 2)) | (P_WIDTH'(1) << (2 * i)) : '0;
  end

  // rows i and i + SHIFT never overlap, so they share one row of the tree
  for (genvar r = 0; r < ROWS; r++) begin : g_pack
    if (r + SHIFT < WIDTH) begin : g_pair
      assign packed_rows[r] = triangle[r] | triangle[r+SHIFT];
    end else begin : g_single
      assign packed_rows[r] = triangle[r];
    end
  end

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
    square <= sum_stage + carry_stage;
  end

endmodule
