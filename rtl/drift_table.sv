module drift_table
  import straw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write_enable,
  input  logic [4:0]             write_index,
  input  logic [19:0]            write_entry,

  input  logic [4:0]             register_read_index,
  output logic [19:0]            register_read_entry,

  input  logic [LANES-1:0][4:0]  lane_segment,
  output logic [LANES-1:0][19:0] lane_entry
);

endmodule
