module kick_carry_save #(
  parameter int WIDTH = 32,
  parameter int ROWS = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum_row,
  output logic [WIDTH-1:0]           carry_row
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign tree[0][r] = rows[r];
  end

  // three rows into two per level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = tree[l][3*g];
      assign y = tree[l][3*g+1];
      assign z = tree[l][3*g+2];
      assign tree[l+1][2*g] = x ^ y ^ z;
      assign tree[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign tree[l+1][r-GROUPS] = tree[l][r];
    end

    for (genvar r = COUNT - GROUPS; r < ROWS; r++) begin : g_unused
      assign tree[l+1][r] = '0;
    end
  end

  assign sum_row = tree[LEVELS][0];
  assign carry_row = ROWS > 1 ? tree[LEVELS][1] : '0;

endmodule
