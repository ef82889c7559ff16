module kick_divider (
  input  logic        clk,
  input  logic [23:0] dividend,
  input  logic [14:0] divisor,
  output logic [15:0] quotient,
  output logic [14:0] divisor_out
);

  localparam int STAGES = 8;

  logic [14:0] remainder [STAGES+1];
  logic [15:0] digits [STAGES+1];
  logic [14:0] divisor_at [STAGES+1];
  logic [16:0] triple_at [STAGES+1];
  logic        saturated [STAGES+1];

  // prepare stage: three times the divisor, and the overflow test
  // a quotient of 65536 or more shows in the top dividend byte, which also covers a zero divisor
  always_ff @(posedge clk) begin
    remainder[0] <= {7'd0, dividend[23:16]};
    digits[0] <= '0;
    divisor_at[0] <= divisor;
    triple_at[0] <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    saturated[0] <= divisor[14:8] == 7'd0 && dividend[23:16] >= divisor[7:0];
  end

  // radix-4 restoring stages, the three trial subtractions in parallel
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int HIGH_BIT = 15 - 2 * s;

    logic [16:0] partial;
    logic [17:0] minus_one;
    logic [17:0] minus_two;
    logic [17:0] minus_three;
    logic [1:0]  digit;
    logic [14:0] next_remainder;

    assign partial = {remainder[s], dividend[HIGH_BIT], dividend[HIGH_BIT-1]};
    assign minus_one = {1'b0, partial} - {3'b000, divisor_at[s]};
    assign minus_two = {1'b0, partial} - {2'b00, divisor_at[s], 1'b0};
    assign minus_three = {1'b0, partial} - {1'b0, triple_at[s]};

    always_comb begin
      if (!minus_three[17]) begin
        digit = 2'd3;
        next_remainder = minus_three[14:0];
      end else if (!minus_two[17]) begin
        digit = 2'd2;
        next_remainder = minus_two[14:0];
      end else if (!minus_one[17]) begin
        digit = 2'd1;
        next_remainder = minus_one[14:0];
      end else begin
        digit = 2'd0;
        next_remainder = partial[14:0];
      end
    end

    always_ff @(posedge clk) begin
      remainder[s+1] <= next_remainder;
      digits[s+1] <= {digits[s][13:0], digit};
      divisor_at[s+1] <= divisor_at[s];
      triple_at[s+1] <= triple_at[s];
      saturated[s+1] <= saturated[s];
    end
  end

  assign quotient = saturated[STAGES] ? 16'hFFFF : digits[STAGES];
  assign divisor_out = divisor_at[STAGES];

endmodule
