module lane
  import straw_pkg::*;
(
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [31:0] hit_data,
  input  logic        hit_valid,
  output logic        hit_ready,

  output logic [4:0]  drift_segment,
  input  logic [19:0] drift_entry,

  input  logic [10:0] pair_sum,
  input  logic [9:0]  pair_tol,

  output logic        first_trailer_seen,
  output logic [3:0]  first_slot,
  input  logic [3:0]  start_slot,
  input  logic        start_release,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_end,
  output point_t      out_point,
  output logic [3:0]  out_slot,

  output logic [7:0]  error_count
);

endmodule
