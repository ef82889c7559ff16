module slot_align
  import straw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      first_trailer_seen,
  input  logic [LANES-1:0][3:0] first_slot,

  output logic [3:0]            start_slot,
  output logic                  start_release
);

endmodule
