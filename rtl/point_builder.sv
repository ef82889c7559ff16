module point_builder
  import straw_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,

  input  logic               in_valid,
  input  logic               in_end,
  input  logic [3:0]         in_slot,
  input  logic [1:0]         in_view,
  input  logic signed [13:0] in_wire,
  input  logic               in_partner_above,
  input  logic [9:0]         in_radius,

  output logic               out_valid,
  output logic               out_end,
  output point_t             out_point,
  output logic [3:0]         out_slot
);

endmodule
