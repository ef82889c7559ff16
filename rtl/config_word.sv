module config_word #(
  parameter int               WIDTH       = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic word_clk;

  // the gate stays open during reset, so the word also clears at a clock edge and not only at the
  // falling edge of the reset
  clock_gate u_gate (
    .clk         (clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= data;
    end
  end

endmodule
