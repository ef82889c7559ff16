module point_builder
  import straw_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,

  input  logic               in_valid,
  input  logic               in_end,
  input  logic [3:0]         in_slot,
  input  logic [1:0]         in_view,
  input  logic signed [13:0] in_wire,
  input  logic               in_partner_above,
  input  logic [9:0]         in_radius,

  output logic               out_valid,
  output logic               out_end,
  output point_t             out_point,
  output logic [3:0]         out_slot
);

  localparam logic signed [14:0] COORD_MAX = 15'sd8191;
  localparam logic signed [14:0] COORD_MIN = -15'sd8192;

  logic [15:0]              radius_scaled;
  logic [4:0]               radius_quarter;
  logic signed [14:0]       coordinate_sum;

  logic                     coord_valid;
  logic                     coord_end;
  logic [3:0]               coord_slot;
  logic [1:0]               coord_view;
  logic signed [13:0]       coord_value;

  logic [3:0]               kept_valid;
  logic signed [13:0]       kept_value [4];

  logic                     partner_valid;
  logic signed [13:0]       first_value;
  logic signed [13:0]       second_value;

  logic                     combine_valid;
  logic                     combine_end;
  logic                     combine_rotate;
  logic [3:0]               combine_slot;
  logic signed [14:0]       combine_first;
  logic signed [14:0]       combine_second;

  logic signed [23:0]       rotated_x_product;
  logic signed [23:0]       rotated_y_product;
  logic signed [15:0]       rotated_x;
  logic signed [15:0]       rotated_y;

  // view coordinate from wire and radius
  assign radius_scaled  = {6'd0, in_radius} * 16'd41;
  assign radius_quarter = radius_scaled[15:11];
  assign coordinate_sum = in_partner_above ? in_wire + $signed({10'd0, radius_quarter})
                                           : in_wire - $signed({10'd0, radius_quarter});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coord_valid <= 1'b0;
    end else if (enable) begin
      coord_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && in_valid) begin
      coord_end   <= in_end;
      coord_slot  <= in_slot;
      coord_view  <= in_view;
      coord_value <= coordinate_sum > COORD_MAX ? 14'sd8191
                   : coordinate_sum < COORD_MIN ? -14'sd8192
                   : coordinate_sum[13:0];
    end
  end

  // latest coordinate of each view in the open slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= '0;
    end else if (enable && coord_valid) begin
      if (coord_end) begin
        kept_valid <= '0;
      end else begin
        kept_valid[coord_view] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable && coord_valid && !coord_end) begin
      kept_value[coord_view] <= coord_value;
    end
  end

  // pair with the partner view (x with y, u with v)
  assign partner_valid = kept_valid[coord_view ^ 2'd1];
  assign first_value   = coord_view[0] ? kept_value[coord_view ^ 2'd1] : coord_value;
  assign second_value  = coord_view[0] ? coord_value : kept_value[coord_view ^ 2'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
    end else if (enable) begin
      combine_valid <= coord_valid && (coord_end || partner_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (enable && coord_valid) begin
      combine_end    <= coord_end;
      combine_rotate <= coord_view[1];
      combine_slot   <= coord_slot;
      if (coord_view[1]) begin
        combine_first  <= first_value - second_value;
        combine_second <= first_value + second_value;
      end else begin
        combine_first  <= 15'(first_value);
        combine_second <= 15'(second_value);
      end
    end
  end

  // u and v rotated by 45 degrees
  assign rotated_x_product = combine_first * 24'sd181;
  assign rotated_y_product = combine_second * 24'sd181;
  assign rotated_x         = rotated_x_product[23:8];
  assign rotated_y         = rotated_y_product[23:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= combine_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && combine_valid) begin
      out_end  <= combine_end;
      out_slot <= combine_slot;
      if (combine_rotate) begin
        out_point.x <= rotated_x > 16'sd8191 ? 14'sd8191 : rotated_x < -16'sd8192 ? -14'sd8192 : rotated_x[13:0];
        out_point.y <= rotated_y > 16'sd8191 ? 14'sd8191 : rotated_y < -16'sd8192 ? -14'sd8192 : rotated_y[13:0];
      end else begin
        out_point.x <= combine_first[13:0];
        out_point.y <= combine_second[13:0];
      end
      out_point.slot <= combine_slot;
    end
  end

endmodule
