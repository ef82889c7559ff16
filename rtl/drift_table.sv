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

  logic [31:0][19:0] segment_entry;
  logic              write_enable_held;
  logic [4:0]        write_index_held;
  logic [19:0]       write_entry_held;

  // the write comes from the register side across the die, so it lands in flops here first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_held <= 1'b0;
    end else begin
      write_enable_held <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_index_held <= write_index;
    write_entry_held <= write_entry;
  end

  // one gated clock per entry replaces the write-enable multiplexers
  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic        entry_clk;
    logic [19:0] stored_entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_enable_held && write_index_held == 5'(e)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_entry <= '0;
      end else begin
        stored_entry <= write_entry_held;
      end
    end

    assign segment_entry[e] = stored_entry;
  end

  // read ports
  for (genvar l = 0; l < LANES; l++) begin : g_lane_read
    assign lane_entry[l] = segment_entry[lane_segment[l]];
  end

  // register read, one flop at each end of the crossing from the register side
  logic [4:0] register_index;

  always_ff @(posedge clk) begin
    register_index      <= register_read_index;
    register_read_entry <= segment_entry[register_index];
  end

endmodule
