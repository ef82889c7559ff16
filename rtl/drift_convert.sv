module drift_convert #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,

  input  logic                 in_valid,
  input  logic [11:0]          in_time,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic [4:0]           table_segment,
  input  logic [19:0]          table_entry,

  output logic                 out_valid,
  output logic [9:0]           out_radius,
  output logic [TAG_WIDTH-1:0] out_tag
);

  logic                 lookup_valid;
  logic [9:0]           lookup_offset;
  logic [9:0]           lookup_slope;
  logic [6:0]           lookup_fraction;
  logic [TAG_WIDTH-1:0] lookup_tag;

  logic                 product_valid;
  logic [9:0]           product_offset;
  logic [13:0]          product_high;
  logic [12:0]          product_low;
  logic [TAG_WIDTH-1:0] product_tag;

  logic [17:0]          radius_sum;

  // segment lookup
  assign table_segment = in_time[11:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (enable) begin
      lookup_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && in_valid) begin
      lookup_offset   <= table_entry[19:10];
      lookup_slope    <= table_entry[9:0];
      lookup_fraction <= in_time[6:0];
      lookup_tag      <= in_tag;
    end
  end

  // slope times fraction, as two partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (enable) begin
      product_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && lookup_valid) begin
      product_high   <= lookup_slope * lookup_fraction[6:3];
      product_low    <= lookup_slope * lookup_fraction[2:0];
      product_offset <= lookup_offset;
      product_tag    <= lookup_tag;
    end
  end

  // offset plus truncated product, saturated; the offset sits above the seven fraction bits
  assign radius_sum = {1'b0, product_offset, 7'd0} + {1'b0, product_high, 3'd0} + {5'd0, product_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && product_valid) begin
      out_radius <= radius_sum[17] ? 10'd1023 : radius_sum[16:7];
      out_tag    <= product_tag;
    end
  end

endmodule
