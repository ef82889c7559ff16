module hit_window
  import straw_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,

  input  logic [10:0]        pair_sum,
  input  logic [9:0]         pair_tol,

  input  logic               in_valid,
  input  logic               in_end,
  input  logic [3:0]         in_slot,
  input  logic [1:0]         in_view,
  input  logic [1:0]         in_layer,
  input  logic [6:0]         in_straw,
  input  logic [9:0]         in_radius,

  output logic               out_valid,
  output logic               out_end,
  output logic [3:0]         out_slot,
  output logic [1:0]         out_view,
  output logic signed [13:0] out_wire,
  output logic               out_partner_above,
  output logic [9:0]         out_radius
);

endmodule
