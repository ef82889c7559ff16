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

  function automatic int rows_at(int level);
    int rows;
    rows = B_WIDTH;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows = B_WIDTH;
    levels = 0;
    while (rows > 2) begin
      rows = rows - rows / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [P_WIDTH-1:0] tree [LEVELS+1][B_WIDTH];
  logic [P_WIDTH-1:0] sum_row;
  logic [P_WIDTH-1:0] carry_row;

  // partial products
  for (genvar i = 0; i < B_WIDTH; i++) begin : g_partial
    assign tree[0][i] = b[i] ? P_WIDTH'(a) << i : '0;
  end

  // carry-save reduction, three rows into two per level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int ROWS = rows_at(l);
    localparam int GROUPS = ROWS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [P_WIDTH-1:0] x;
      logic [P_WIDTH-1:0] y;
      logic [P_WIDTH-1:0] z;

      assign x = tree[l][3*g];
      assign y = tree[l][3*g+1];
      assign z = tree[l][3*g+2];
      assign tree[l+1][2*g] = x ^ y ^ z;
      assign tree[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
      assign tree[l+1][r-GROUPS] = tree[l][r];
    end

    for (genvar r = ROWS - GROUPS; r < B_WIDTH; r++) begin : g_unused
      assign tree[l+1][r] = '0;
    end
  end

  // two rows to the next stage, then the carry-propagate add
  always_ff @(posedge clk) begin
    sum_row <= tree[LEVELS][0];
    carry_row <= tree[LEVELS][1];
  end

  always_ff @(posedge clk) begin
    product <= sum_row + carry_row;
  end

endmodule
