module lane_lead
  import straw_pkg::*;
(
  input  logic                  start_release,
  input  logic [LANES-1:0][5:0] position,
  input  logic [LANES-1:0]      hit_ready,
  output logic [LANES-1:0]      lead_hold
);

  logic [5:0] lead;

  // a lane holds while its next word could take it more than LEAD_LIMIT slots past the slowest lane,
  // counting a word that its raised hit_ready may already be taking
  always_comb begin
    lead_hold = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        lead = position[i] + 6'(hit_ready[i]) - position[j];
        lead_hold[i] = lead_hold[i] || (start_release && !lead[5] && lead >= 6'(LEAD_LIMIT));
      end
    end
  end

endmodule
