module kick_divider (
  input  logic        clk,
  input  logic [23:0] dividend,
  input  logic [14:0] divisor,
  output logic [15:0] quotient,
  output logic [14:0] divisor_out
);

  localparam int STAGES = 8;

  logic [(STAGES+1)*15-1:0] remainder;
  logic [(STAGES+1)*16-1:0] digits;
  logic [(STAGES+1)*15-1:0] divisor_at;
  logic [(STAGES+1)*17-1:0] triple_at;
  logic        saturated [STAGES+1];

  // prepare stage: three times the divisor, and the overflow test
  // a quotient of 65536 or more shows in the top dividend byte, which also covers a zero divisor
  always_ff @(posedge clk) begin
    remainder[0 +: 15] <= {7'd0, dividend[23:16]};
    digits[0 +: 16] <= '0;
    divisor_at[0 +: 15] <= divisor;
    triple_at[0 +: 17] <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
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

    assign partial = {remainder[s*15 +: 15], dividend[HIGH_BIT], dividend[HIGH_BIT-1]};
    assign minus_one = {1'b0, partial} - {3'b000, divisor_at[s*15 +: 15]};
    assign minus_two = {1'b0, partial} - {2'b00, divisor_at[s*15 +: 15], 1'b0};
    assign minus_three = {1'b0, partial} - {1'b0, triple_at[s*17 +: 17]};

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
      remainder[(s+1)*15 +: 15] <= next_remainder;
      digits[(s+1)*16 +: 16] <= {digits[s*16 +: 14], digit};
      divisor_at[(s+1)*15 +: 15] <= divisor_at[s*15 +: 15];
      triple_at[(s+1)*17 +: 17] <= triple_at[s*17 +: 17];
      saturated[s+1] <= saturated[s];
    end
  end

  assign quotient = saturated[STAGES] ? 16'hFFFF : digits[STAGES*16 +: 16];
  assign divisor_out = divisor_at[STAGES*15 +: 15];

endmodule
