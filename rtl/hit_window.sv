module hit_window
  import straw_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,

  input  logic [10:0]        pair_sum,
  input  logic [9:0]         pair_tol,

  input  logic               in_valid,
  input  logic               in_end,
  input  logic [3:0]         in_slot,
  input  logic [1:0]         in_view,
  input  logic [1:0]         in_layer,
  input  logic [6:0]         in_straw,
  input  logic [9:0]         in_radius,

  output logic               out_valid,
  output logic               out_end,
  output logic [3:0]         out_slot,
  output logic [1:0]         out_view,
  output logic signed [13:0] out_coordinate
);

  typedef struct packed {
    logic [3:0] slot;
    logic [1:0] view;
    logic [1:0] layer;
    logic [6:0] straw;
    logic [9:0] radius;
  } entry_t;

  logic                      probe_valid;
  logic                      probe_end;
  logic [3:0]                probe_slot;
  logic [1:0]                probe_view;
  logic [1:0]                probe_layer;
  logic [6:0]                probe_straw;
  logic [9:0]                probe_radius;
  logic [WINDOW_DEPTH-1:0]   probe_key_equal;
  logic [WINDOW_DEPTH-1:0]   probe_same_straw;
  logic [WINDOW_DEPTH-1:0]   probe_neighbour_straw;
  logic signed [12:0]        probe_radius_low;
  logic signed [12:0]        probe_radius_high;
  logic signed [13:0]        probe_coordinate_above;
  logic signed [13:0]        probe_coordinate_below;

  logic signed [13:0]        wire_position;
  logic signed [12:0]        sum_minus_radius;
  logic [15:0]               radius_scaled;
  logic [4:0]                radius_quarters;
  logic [7:0]                in_neighbour_straw;

  entry_t [WINDOW_DEPTH-1:0] window;
  entry_t [WINDOW_DEPTH-1:0] window_next;
  entry_t                    probe_entry;
  logic [WINDOW_DEPTH-1:0]   window_valid;
  logic                      window_clk;
  logic                      window_shift;

  logic [WINDOW_DEPTH-1:0]   entry_match;
  logic [WINDOW_DEPTH-1:0]   entry_above;
  logic                      match_found;
  logic                      match_above;

  // probe precompute
  assign wire_position = 14'sd70 * $signed({7'd0, in_straw})
                       + (in_layer[0] ? 14'sd35 : 14'sd0)
                       + (in_layer[1] ? 14'sd17 : 14'sd0)
                       - 14'sd4480;

  // coordinate on either side of the wire, one of them chosen by the match; wire -4480 to 4462
  // and radius 0 to 20 keep it far inside 14 bits, so the clamp to 14 bits is left out
  assign radius_scaled   = {6'd0, in_radius} * 16'd41;
  assign radius_quarters = radius_scaled[15:11];

  assign sum_minus_radius = $signed({2'b0, pair_sum}) - $signed({3'b0, in_radius});

  // The key and straw compares are made a cycle early against the window as the new probe will
  // find it, since the window shifts in the old probe on the same edge that loads the new one.
  assign probe_entry        = {probe_slot, probe_view, probe_layer, probe_straw, probe_radius};
  assign window_next        = probe_valid ? {window[WINDOW_DEPTH-2:0], probe_entry} : window;
  assign in_neighbour_straw = in_layer[0] ? {1'b0, in_straw} + 8'd1 : {1'b0, in_straw} - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
    end else if (enable) begin
      probe_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && in_valid) begin
      probe_end              <= in_end;
      probe_slot             <= in_slot;
      probe_view             <= in_view;
      probe_layer            <= in_layer;
      probe_straw            <= in_straw;
      probe_radius           <= in_radius;
      for (int i = 0; i < WINDOW_DEPTH; i++) begin
        probe_key_equal[i]       <= {window_next[i].slot, window_next[i].view, window_next[i].layer}
                                 == {in_slot, in_view, in_layer[1], !in_layer[0]};
        probe_same_straw[i]      <= window_next[i].straw == in_straw;
        probe_neighbour_straw[i] <= {1'b0, window_next[i].straw} == in_neighbour_straw;
      end
      probe_radius_low       <= sum_minus_radius - $signed({3'b0, pair_tol});
      probe_radius_high      <= sum_minus_radius + $signed({3'b0, pair_tol});
      probe_coordinate_above <= wire_position + $signed({9'd0, radius_quarters});
      probe_coordinate_below <= wire_position - $signed({9'd0, radius_quarters});
    end
  end

  // compare the probe with every entry; the partner wire lies 35 units above the probe's when the
  // partner has the same straw behind an even probe or the neighbouring straw behind an odd one
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_compare
    logic radius_fits;

    assign radius_fits    = $signed({3'b0, window[i].radius}) >= probe_radius_low
                         && $signed({3'b0, window[i].radius}) <= probe_radius_high;
    assign entry_match[i] = window_valid[i] && probe_key_equal[i]
                         && (probe_same_straw[i] || probe_neighbour_straw[i]) && radius_fits;
    assign entry_above[i] = probe_same_straw[i] ^ probe_layer[0];
  end

  // newest match wins
  always_comb begin
    match_found = 1'b0;
    match_above = 1'b0;
    for (int i = WINDOW_DEPTH - 1; i >= 0; i--) begin
      if (entry_match[i]) begin
        match_found = 1'b1;
        match_above = entry_above[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= probe_valid && (probe_end || match_found);
    end
  end

  always_ff @(posedge clk) begin
    if (enable && probe_valid) begin
      out_end        <= probe_end;
      out_slot       <= probe_slot;
      out_view       <= probe_view;
      out_coordinate <= match_above ? probe_coordinate_above : probe_coordinate_below;
    end
  end

  // window shift, cleared at every slot end
  assign window_shift = enable && probe_valid;

  // open during reset so that the valid bits also clear on a clock edge, not only on the reset's
  // falling edge
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_shift || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // an old entry would otherwise match a hit of the slot 16 slots later, since slots are 4 bits
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else if (probe_end) begin
      window_valid <= '0;
    end else begin
      window_valid <= {window_valid[WINDOW_DEPTH-2:0], 1'b1};
    end
  end

  always_ff @(posedge window_clk) begin
    window <= {window[WINDOW_DEPTH-2:0], {probe_slot, probe_view, probe_layer, probe_straw, probe_radius}};
  end

endmodule
