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

  logic [LANES-1:0] is_latest;
  logic [3:0]       latest_slot;

  // latest first slot: no other lies 1 to 8 slots after it; the lowest lane wins a tie, and lane 0
  // stands in when the first slots spread so far that none qualifies
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      is_latest[i] = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        if (4'(first_slot[i] - first_slot[j]) >= 4'd8) begin
          is_latest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    latest_slot = first_slot[0];
    for (int i = LANES - 1; i >= 0; i--) begin
      if (is_latest[i]) begin
        latest_slot = first_slot[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_release <= 1'b0;
      start_slot    <= '0;
    end else if (!start_release && &first_trailer_seen) begin
      start_release <= 1'b1;
      start_slot    <= latest_slot + 4'd1;
    end
  end

endmodule
