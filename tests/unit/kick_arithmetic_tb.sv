`timescale 1ns/1ps

// sum of squares over every value of one operand, multipliers and divider on random operands, against the simulator's own
// arithmetic; the divider's dividend is held for a block of words, as K_P is in operation
module kick_arithmetic_tb;

  localparam int PRODUCT_LATENCY = 2;
  localparam int DIVIDER_LATENCY = 9;
  localparam int BLOCK = 1000;
  localparam int WORDS = 65536 + 200000;

  logic        clk = 1'b0;
  logic [15:0] square_a;
  logic [15:0] square_b;
  logic [31:0] square_sum;
  logic [15:0] factor_a;
  logic [15:0] factor_b;
  logic [14:0] factor_c;
  logic [31:0] product_ab;
  logic [30:0] product_ac;
  logic [23:0] dividend;
  logic [14:0] divisor;
  logic [15:0] quotient;
  logic [14:0] divisor_out;

  kick_square_sum #(.WIDTH(16)) u_square_sum (
    .clk (clk),
    .a   (square_a),
    .b   (square_b),
    .sum (square_sum)
  );

  kick_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_product_ab (
    .clk     (clk),
    .a       (factor_a),
    .b       (factor_b),
    .product (product_ab)
  );

  kick_multiplier #(.A_WIDTH(16), .B_WIDTH(15)) u_product_ac (
    .clk     (clk),
    .a       (factor_a),
    .b       (factor_c),
    .product (product_ac)
  );

  kick_divider u_divider (
    .clk         (clk),
    .dividend    (dividend),
    .divisor     (divisor),
    .quotient    (quotient),
    .divisor_out (divisor_out)
  );

  logic [31:0] want_square [$];
  logic [31:0] want_ab [$];
  logic [30:0] want_ac [$];
  logic [15:0] want_quotient [$];
  logic [14:0] want_divisor [$];
  logic        want_checked [$];
  int          errors = 0;
  int          checked = 0;
  logic        corrupt = 1'b0;

  function automatic logic [15:0] limited_quotient(logic [23:0] n, logic [14:0] d);
    if (d == 0 || n / d > 65535) return 16'hFFFF;
    return 16'(n / d);
  endfunction

  task automatic report(string what, longint got, longint want);
    errors++;
    if (errors <= 10) $display("FAIL kick_arithmetic: %s is %0d, expected %0d", what, got, want);
  endtask

  initial begin
    if ($test$plusargs("corrupt")) corrupt = 1'b1;
    for (int i = 0; i < WORDS + DIVIDER_LATENCY; i++) begin
      square_a = i < 65536 ? 16'(i) : 16'($urandom);
      square_b = i % 3 == 0 ? 16'hFFFF - square_a : 16'($urandom);
      factor_a = i % 11 == 0 ? 16'hFFFF : 16'($urandom);
      factor_b = i % 7 == 0 ? 16'hFFFF : 16'($urandom);
      factor_c = i % 5 == 0 ? 15'h7FFF : 15'($urandom);
      if (i % BLOCK == 0) begin
        dividend = i % (3 * BLOCK) == 0 ? 24'hFFFFFF : 24'($urandom >> $urandom_range(20));
      end
      divisor = i % 17 == 0 ? 15'd0 : 15'($urandom >> $urandom_range(14));

      want_square.push_back((32'(square_a) * 32'(square_a) + 32'(square_b) * 32'(square_b)) ^ 32'(corrupt && i == 0));
      want_ab.push_back(32'(factor_a) * 32'(factor_b));
      want_ac.push_back(31'(factor_a) * 31'(factor_c));
      want_quotient.push_back(limited_quotient(dividend, divisor));
      want_divisor.push_back(divisor);
      want_checked.push_back(i % BLOCK < BLOCK - DIVIDER_LATENCY);

      #3.571 clk = 1'b1;
      #3.571 clk = 1'b0;

      if (want_square.size() == PRODUCT_LATENCY) begin
        logic [31:0] square_expected;
        logic [31:0] ab_expected;
        logic [30:0] ac_expected;
        square_expected = want_square.pop_front();
        ab_expected = want_ab.pop_front();
        ac_expected = want_ac.pop_front();
        if (square_sum !== square_expected) report("sum of squares", square_sum, square_expected);
        if (product_ab !== ab_expected) report("16 x 16 product", product_ab, ab_expected);
        if (product_ac !== ac_expected) report("16 x 15 product", product_ac, ac_expected);
      end
      if (want_quotient.size() == DIVIDER_LATENCY) begin
        logic [15:0] quotient_expected;
        logic [14:0] divisor_expected;
        quotient_expected = want_quotient.pop_front();
        divisor_expected = want_divisor.pop_front();
        if (want_checked.pop_front()) begin
          if (quotient !== quotient_expected) report("quotient", quotient, quotient_expected);
          if (divisor_out !== divisor_expected) report("divisor out", divisor_out, divisor_expected);
          checked++;
        end
      end
    end

    if (errors == 0) begin
      $display("PASS kick_arithmetic: %0d sums of squares and products, %0d quotients", WORDS, checked);
    end else begin
      $display("FAIL kick_arithmetic: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
