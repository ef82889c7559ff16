module kick_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int P_WIDTH = A_WIDTH + B_WIDTH;

  logic [B_WIDTH-1:0][P_WIDTH-1:0] partial;
  logic [P_WIDTH-1:0]              sum_row;
  logic [P_WIDTH-1:0]              carry_row;
  logic [P_WIDTH-1:0]              sum_stage;
  logic [P_WIDTH-1:0]              carry_stage;

  // partial products, reduced to two rows in the first stage
  for (genvar i = 0; i < B_WIDTH; i++) begin : g_partial
    assign partial[i] = b[i] ? P_WIDTH'(a) << i : '0;
  end

  kick_carry_save #(.WIDTH(P_WIDTH), .ROWS(B_WIDTH)) u_tree (
    .rows      (partial),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

  always_ff @(posedge clk) begin
    sum_stage <= sum_row;
    carry_stage <= carry_row;
  end

  // carry-propagate add in the second stage
  always_ff @(posedge clk) begin
    product <= sum_stage + carry_stage;
  end

endmodule
