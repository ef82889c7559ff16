module reset_sync (
  input  logic clk,
  input  logic rst_raw_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // assertion is synchronous as well, so the chain has no asynchronous clear
  always_ff @(posedge clk) begin
    stage1 <= rst_raw_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = test_mode ? rst_raw_n : stage2;

endmodule
