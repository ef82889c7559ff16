module decision_table
  import straw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        kick_valid,
  input  logic [3:0]  kick_slot,
  input  logic [11:0] kick_key,
  input  logic [1:0]  kick_region,
  input  close_t      kick_close,

  output logic        trig_valid,
  output logic [31:0] trig_data
);

endmodule
