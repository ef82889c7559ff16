module drift_convert #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,

  input  logic                 in_valid,
  input  logic [11:0]          in_time,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic [4:0]           table_segment,
  input  logic [19:0]          table_entry,

  output logic                 out_valid,
  output logic [9:0]           out_radius,
  output logic [TAG_WIDTH-1:0] out_tag
);

endmodule
