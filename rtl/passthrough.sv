module passthrough #(
  parameter int WIDTH = 130
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage;

  // two stages, no reset and no enable, so the bus keeps running through every reset
  always_ff @(posedge clk) begin
    stage    <= data_in;
    data_out <= stage;
  end

endmodule
