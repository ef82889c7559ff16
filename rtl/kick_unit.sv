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

  localparam int LATENCY = 16;

  logic [16:0] slope_forward;
  logic [16:0] slope_backward;
  logic [16:0] beam_x_forward;
  logic [16:0] beam_x_backward;
  logic [16:0] beam_y_forward;
  logic [16:0] beam_y_backward;
  logic [16:0] slope_magnitude;
  logic [16:0] beam_x_magnitude;
  logic [16:0] beam_y_magnitude;

  logic [14:0] angle;
  logic [15:0] beam_x;
  logic [15:0] beam_y;

  logic [31:0] transverse_square;
  logic [15:0] transverse;
  logic [15:0] transverse_delay [6];

  logic [15:0] momentum;
  logic [14:0] divided_angle;

  logic [31:0] momentum_product;
  logic [31:0] c1_product;
  logic [30:0] c2_product;
  logic [31:0] c3_product;
  logic signed [26:0] partial_mass;
  logic signed [26:0] partial_mass_delay;
  logic signed [27:0] mass_wide;
  logic signed [15:0] mass_saturated;
  logic signed [15:0] mass;
  logic signed [16:0] key_forward;
  logic signed [16:0] key_backward;
  logic [15:0]        key_magnitude;

  logic       valid_pipe [LATENCY];
  logic       close_valid_pipe [LATENCY];
  logic [LATENCY*4-1:0] slot_pipe;
  logic [LATENCY*4-1:0] close_slot_pipe;
  logic       close_lost_pipe [LATENCY];

  // side band beside the arithmetic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LATENCY; i++) begin
        valid_pipe[i] <= 1'b0;
        close_valid_pipe[i] <= 1'b0;
      end
    end else begin
      valid_pipe[0] <= cand_valid;
      close_valid_pipe[0] <= cand_close.valid;
      for (int i = 1; i < LATENCY; i++) begin
        valid_pipe[i] <= valid_pipe[i-1];
        close_valid_pipe[i] <= close_valid_pipe[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_pipe[0 +: 4] <= cand.slot;
    close_slot_pipe[0 +: 4] <= cand_close.slot;
    close_lost_pipe[0] <= cand_close.lost;
    for (int i = 1; i < LATENCY; i++) begin
      slot_pipe[i*4 +: 4] <= slot_pipe[(i-1)*4 +: 4];
      close_slot_pipe[i*4 +: 4] <= close_slot_pipe[(i-1)*4 +: 4];
      close_lost_pipe[i] <= close_lost_pipe[i-1];
    end
  end

  // stage 1: slope difference and beam offsets as saturated magnitudes
  assign slope_forward = {cand.tx_down[15], cand.tx_down} - {cand.tx_up[15], cand.tx_up};
  assign slope_backward = {cand.tx_up[15], cand.tx_up} - {cand.tx_down[15], cand.tx_down};
  assign slope_magnitude = slope_forward[16] ? slope_backward : slope_forward;

  assign beam_x_forward = {cand.tx_up[15], cand.tx_up} - {cuts.beam_tx[15], cuts.beam_tx};
  assign beam_x_backward = {cuts.beam_tx[15], cuts.beam_tx} - {cand.tx_up[15], cand.tx_up};
  assign beam_x_magnitude = beam_x_forward[16] ? beam_x_backward : beam_x_forward;

  assign beam_y_forward = {cand.ty_up[15], cand.ty_up} - {cuts.beam_ty[15], cuts.beam_ty};
  assign beam_y_backward = {cuts.beam_ty[15], cuts.beam_ty} - {cand.ty_up[15], cand.ty_up};
  assign beam_y_magnitude = beam_y_forward[16] ? beam_y_backward : beam_y_forward;

  // sat16 limits a negative offset to 32768 and a positive one to 32767
  always_ff @(posedge clk) begin
    angle <= slope_magnitude > 17'd32767 ? 15'd32767 : slope_magnitude[14:0];
    if (beam_x_forward[16]) begin
      beam_x <= beam_x_magnitude > 17'd32768 ? 16'd32768 : beam_x_magnitude[15:0];
    end else begin
      beam_x <= beam_x_magnitude > 17'd32767 ? 16'd32767 : beam_x_magnitude[15:0];
    end
    if (beam_y_forward[16]) begin
      beam_y <= beam_y_magnitude > 17'd32768 ? 16'd32768 : beam_y_magnitude[15:0];
    end else begin
      beam_y <= beam_y_magnitude > 17'd32767 ? 16'd32767 : beam_y_magnitude[15:0];
    end
  end

  // stages 2 to 10: momentum from the divider
  kick_divider u_divider (
    .clk         (clk),
    .dividend    (cuts.k_p),
    .divisor     (angle),
    .quotient    (momentum),
    .divisor_out (divided_angle)
  );

  // stages 2 to 4: squared transverse slope beside the divider
  kick_square_sum #(.WIDTH(16)) u_square_sum (
    .clk (clk),
    .a   (beam_x),
    .b   (beam_y),
    .sum (transverse_square)
  );

  always_ff @(posedge clk) begin
    transverse <= transverse_square[31:26] != 6'd0 ? 16'hFFFF : transverse_square[25:10];
    transverse_delay[0] <= transverse;
    for (int i = 1; i < 6; i++) begin
      transverse_delay[i] <= transverse_delay[i-1];
    end
  end

  // stages 11 and 12: products of the momentum and the angle
  kick_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_momentum_product (
    .clk     (clk),
    .a       (momentum),
    .b       (transverse_delay[5]),
    .product (momentum_product)
  );

  kick_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_c1_product (
    .clk     (clk),
    .a       (cuts.c1),
    .b       (momentum),
    .product (c1_product)
  );

  kick_multiplier #(.A_WIDTH(16), .B_WIDTH(15)) u_c2_product (
    .clk     (clk),
    .a       (cuts.c2),
    .b       (divided_angle),
    .product (c2_product)
  );

  // stages 13 and 14: third product beside the partial sum
  kick_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_c3_product (
    .clk     (clk),
    .a       (cuts.c3),
    .b       (momentum_product[31:16]),
    .product (c3_product)
  );

  always_ff @(posedge clk) begin
    partial_mass <= 27'(cuts.c0) - 27'(c1_product[31:8]) - 27'(c2_product[30:8]);
    partial_mass_delay <= partial_mass;
  end

  // stage 15: missing mass squared, saturated
  assign mass_wide = 28'(partial_mass_delay) - 28'(c3_product[31:8]);

  always_comb begin
    if (mass_wide < -28'sd32768) begin
      mass_saturated = -16'sd32768;
    end else if (mass_wide > 28'sd32767) begin
      mass_saturated = 16'sd32767;
    end else begin
      mass_saturated = mass_wide[15:0];
    end
  end

  always_ff @(posedge clk) begin
    mass <= mass_saturated;
  end

  // stage 16: region and key
  assign key_forward = 17'(mass) - 17'(cuts.m2_center);
  assign key_backward = 17'(cuts.m2_center) - 17'(mass);
  assign key_magnitude = key_forward[16] ? key_backward[15:0] : key_forward[15:0];

  always_ff @(posedge clk) begin
    if (mass < cuts.r1) begin
      kick_region <= 2'd0;
    end else if (mass < cuts.r2) begin
      kick_region <= 2'd1;
    end else if (mass < cuts.r3) begin
      kick_region <= 2'd2;
    end else begin
      kick_region <= 2'd3;
    end
    kick_key <= key_magnitude > 16'd4095 ? 12'd4095 : key_magnitude[11:0];
  end

  assign kick_valid = valid_pipe[LATENCY-1];
  assign kick_slot = slot_pipe[(LATENCY-1)*4 +: 4];
  assign kick_close.valid = close_valid_pipe[LATENCY-1];
  assign kick_close.slot = close_slot_pipe[(LATENCY-1)*4 +: 4];
  assign kick_close.lost = close_lost_pipe[LATENCY-1];

endmodule
