module arm_match
  import straw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] cut_ty,

  input  logic        up_arm_valid,
  input  arm_t        up_arm,
  input  logic        up_done_valid,
  input  logic [3:0]  up_done_slot,
  input  logic        up_done_lost,

  input  logic        down_arm_valid,
  input  arm_t        down_arm,
  input  logic        down_done_valid,
  input  logic [3:0]  down_done_slot,
  input  logic        down_done_lost,

  output logic [4:0]  down_queue_free,

  output logic        closed_valid,
  output logic [3:0]  closed_slot,

  output logic [15:0] lost_arms,

  output logic        cand_valid,
  output candidate_t  cand,
  output close_t      cand_close
);

endmodule
