module point_builder
  import straw_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  output logic               pipeline_enable,

  input  logic               in_valid,
  input  logic               in_end,
  input  logic [3:0]         in_slot,
  input  logic [1:0]         in_view,
  input  logic signed [13:0] in_coordinate,

  output logic               out_valid,
  input  logic               out_ready,
  output logic               out_end,
  output point_t             out_point,
  output logic [3:0]         out_slot
);

  logic signed [21:0] coordinate_times_181;

  logic               scaled_valid;
  logic               scaled_end;
  logic [3:0]         scaled_slot;
  logic [1:0]         scaled_view;
  logic signed [21:0] scaled_value;

  logic [3:0]         kept_valid;
  logic signed [13:0] kept_x;
  logic signed [13:0] kept_y;
  logic signed [21:0] kept_u;
  logic signed [21:0] kept_v;

  logic signed [13:0] first_plain;
  logic signed [13:0] second_plain;
  logic signed [21:0] first_scaled;
  logic signed [21:0] second_scaled;
  logic signed [22:0] rotated_difference;
  logic signed [22:0] rotated_sum;

  logic               combined_valid;
  logic               combined_end;
  logic [3:0]         combined_slot;
  logic signed [14:0] combined_x;
  logic signed [14:0] combined_y;

  logic               spare_valid;
  logic               spare_end;
  logic [3:0]         spare_slot;
  logic signed [14:0] spare_x;
  logic signed [14:0] spare_y;

  logic               out_load;
  logic               source_valid;
  logic               source_end;
  logic [3:0]         source_slot;
  logic signed [14:0] source_x;
  logic signed [14:0] source_y;

  // u and v are kept multiplied by 181, so that the rotation is a sum and a difference
  assign coordinate_times_181 = in_coordinate * 22'sd181;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else if (pipeline_enable) begin
      scaled_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pipeline_enable && in_valid) begin
      scaled_end   <= in_end;
      scaled_slot  <= in_slot;
      scaled_view  <= in_view;
      scaled_value <= in_view[1] ? coordinate_times_181 : 22'(in_coordinate);
    end
  end

  // latest coordinate of each view in the open slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= '0;
    end else if (pipeline_enable && scaled_valid) begin
      if (scaled_end) begin
        kept_valid <= '0;
      end else begin
        kept_valid[scaled_view] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pipeline_enable && scaled_valid && !scaled_end) begin
      case (scaled_view)
        2'd0: kept_x <= scaled_value[13:0];
        2'd1: kept_y <= scaled_value[13:0];
        2'd2: kept_u <= scaled_value;
        default: kept_v <= scaled_value;
      endcase
    end
  end

  // pair with the partner view (x with y, u with v)
  assign first_plain        = scaled_view[0] ? kept_x : scaled_value[13:0];
  assign second_plain       = scaled_view[0] ? scaled_value[13:0] : kept_y;
  assign first_scaled       = scaled_view[0] ? kept_u : scaled_value;
  assign second_scaled      = scaled_view[0] ? scaled_value : kept_v;
  assign rotated_difference = first_scaled - second_scaled;
  assign rotated_sum        = first_scaled + second_scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_valid <= 1'b0;
    end else if (pipeline_enable) begin
      combined_valid <= scaled_valid && (scaled_end || kept_valid[scaled_view ^ 2'd1]);
    end
  end

  always_ff @(posedge clk) begin
    if (pipeline_enable && scaled_valid) begin
      combined_end  <= scaled_end;
      combined_slot <= scaled_slot;
      combined_x    <= scaled_view[1] ? rotated_difference[22:8] : 15'(first_plain);
      combined_y    <= scaled_view[1] ? rotated_sum[22:8] : 15'(second_plain);
    end
  end

  // spare register, so that the pipeline enable comes from a flop and not from out_ready
  assign out_load        = !out_valid || out_ready;
  assign pipeline_enable = !spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      spare_valid <= !out_load;
    end else begin
      spare_valid <= combined_valid && !out_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid && combined_valid && !out_load) begin
      spare_end  <= combined_end;
      spare_slot <= combined_slot;
      spare_x    <= combined_x;
      spare_y    <= combined_y;
    end
  end

  assign source_valid = spare_valid || combined_valid;
  assign source_end   = spare_valid ? spare_end : combined_end;
  assign source_slot  = spare_valid ? spare_slot : combined_slot;
  assign source_x     = spare_valid ? spare_x : combined_x;
  assign source_y     = spare_valid ? spare_y : combined_y;

  // output register, x and y pass the clamp unchanged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && source_valid) begin
      out_end        <= source_end;
      out_slot       <= source_slot;
      out_point.slot <= source_slot;
      out_point.x    <= source_x > 15'sd8191 ? 14'sd8191 : source_x < -15'sd8192 ? -14'sd8192 : source_x[13:0];
      out_point.y    <= source_y > 15'sd8191 ? 14'sd8191 : source_y < -15'sd8192 ? -14'sd8192 : source_y[13:0];
    end
  end

endmodule
