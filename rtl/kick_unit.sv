module kick_unit
  import straw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  cuts_t       cuts,

  input  logic        cand_valid,
  input  candidate_t  cand,
  input  close_t      cand_close,

  output logic        kick_valid,
  output logic [3:0]  kick_slot,
  output logic [11:0] kick_key,
  output logic [1:0]  kick_region,
  output close_t      kick_close
);

endmodule
