module road_search
  import straw_pkg::*;
#(
  parameter bit UPSTREAM = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  start_slot,
  input  logic        start_release,
  input  logic [7:0]  scale,

  input  logic        queue_valid,
  output logic        queue_ready,
  input  logic        queue_end,
  input  point_t      queue_point,
  input  logic [3:0]  queue_slot,

  input  logic        map_valid,
  output logic        map_ready,
  input  logic        map_end,
  input  point_t      map_point,
  input  logic [3:0]  map_slot,

  input  logic        closed_valid,
  input  logic [4:0]  queue_free,

  input  logic        road_access_request,
  input  logic        road_access_write,
  input  logic [7:0]  road_access_address,
  input  logic [47:0] road_access_data,
  output logic        road_access_grant,
  output logic [47:0] road_read_data,

  output logic        arm_valid,
  output arm_t        arm,
  output logic        done_valid,
  output logic [3:0]  done_slot,
  output logic        done_lost,

  output logic [15:0] lost_points,
  output logic [15:0] map_overwrites
);

  localparam int LAST = 11;

  logic               started;
  logic [1:0]         credits;
  logic               slot_active;
  logic               slot_open;
  logic               flow_ok;
  logic               issue_hold;
  logic               issue_point;
  logic               issue_marker;
  logic [3:0]         in_flight;
  logic               leave;

  logic               head_valid;
  logic [3:0]         head_slot;
  logic               head_lost;
  logic               head_has_point;
  point_t             first_point;

  logic [3:0]         release_slot;
  logic [1:0]         half_ended;
  logic [3:0]         release_distance;
  logic               map_read;
  point_t             second_point;
  logic               second_valid;

  logic               road_enable;
  logic               road_write;
  logic [7:0]         road_address;
  logic               road_en;

  logic [LAST:1]      stage_point;
  logic [LAST:1]      stage_marker;
  logic [3:0]         stage_slot [1:LAST];
  logic               stage_lost [1:LAST];
  logic signed [13:0] stage_x [4:LAST];
  logic signed [13:0] stage_y [4:LAST];
  logic               stage_en [7:9];
  logic [39:0]        stage_window [7:9];

  logic signed [14:0] dx;
  logic signed [14:0] dy;
  logic signed [9:0]  dx_min;
  logic signed [9:0]  dx_max;
  logic signed [9:0]  dy_min;
  logic signed [9:0]  dy_max;
  logic signed [15:0] bound_x_low;
  logic signed [15:0] bound_x_high;
  logic signed [15:0] bound_y_low;
  logic signed [15:0] bound_y_high;
  logic signed [15:0] second_x;
  logic signed [15:0] second_y;
  logic               match;
  logic               hit;
  logic signed [14:0] hit_dx;
  logic signed [14:0] hit_dy;
  logic               scaled_hit;
  logic signed [23:0] scaled_dx;
  logic signed [23:0] scaled_dy;
  logic [7:0]         scale_held;

  point_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (queue_valid),
    .in_ready       (queue_ready),
    .in_end         (queue_end),
    .in_point       (queue_point),
    .in_slot        (queue_slot),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_lost      (head_lost),
    .head_has_point (head_has_point),
    .read           (issue_point),
    .pop            (issue_marker),
    .read_point     (first_point),
    .lost_points    (lost_points)
  );

  point_map u_map (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start_release),
    .start_slot   (start_slot),
    .in_valid     (map_valid),
    .in_ready     (map_ready),
    .in_end       (map_end),
    .in_point     (map_point),
    .in_slot      (map_slot),
    .release_slot (release_slot),
    .half_ended   (half_ended),
    .release_half (stage_marker[7]),
    .read         (map_read),
    .read_address ({stage_slot[6][0], road_read_data[46:40]}),
    .read_point   (second_point),
    .read_valid   (second_valid),
    .overwrites   (map_overwrites)
  );

  // slot k opens once both chambers have ended it and its map half holds it
  assign release_distance = head_slot - release_slot;
  assign slot_open = started && !slot_active && head_valid && half_ended[head_slot[0]]
                  && release_distance[3:1] == 3'd0 && (!UPSTREAM || credits != 2'd0);

  // the downstream search keeps room in the arm queue for every item still in its pipeline and for
  // its output register, which the queue takes at the next edge
  assign flow_ok = UPSTREAM || {1'b0, in_flight} + 5'd1 < queue_free;

  // a pending register access gets the road port at the first gap in the points ahead of the road
  // stage; with no gap there, the issue leaves one
  assign issue_hold   = road_access_request && stage_point[1] && stage_point[2] && stage_point[3];
  assign issue_point  = slot_active && flow_ok && !issue_hold && head_has_point;
  assign issue_marker = slot_active && flow_ok && !head_has_point;
  assign leave        = stage_point[LAST] || stage_marker[LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      credits     <= '0;
      slot_active <= 1'b0;
      in_flight   <= '0;
    end else begin
      if (start_release && !started) begin
        started <= 1'b1;
        credits <= 2'd2;
      end else if (UPSTREAM) begin
        credits <= credits + 2'(closed_valid) - 2'(slot_open);
      end
      if (slot_open) begin
        slot_active <= 1'b1;
      end else if (issue_marker) begin
        slot_active <= 1'b0;
      end
      in_flight <= in_flight + 4'(issue_point || issue_marker) - 4'(leave);
    end
  end

  // pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_point  <= '0;
      stage_marker <= '0;
    end else begin
      stage_point  <= {stage_point[LAST-1:1], issue_point};
      stage_marker <= {stage_marker[LAST-1:1], issue_marker};
    end
  end

  // pipeline data
  always_ff @(posedge clk) begin
    stage_slot[1] <= head_slot;
    stage_lost[1] <= head_lost;
    for (int i = 2; i <= LAST; i++) begin
      stage_slot[i] <= stage_slot[i-1];
      stage_lost[i] <= stage_lost[i-1];
    end
    stage_x[4] <= first_point.x;
    stage_y[4] <= first_point.y;
    for (int i = 5; i <= LAST; i++) begin
      stage_x[i] <= stage_x[i-1];
      stage_y[i] <= stage_y[i-1];
    end
    stage_en[7]     <= road_en;
    stage_window[7] <= road_read_data[39:0];
    for (int i = 8; i <= 9; i++) begin
      stage_en[i]     <= stage_en[i-1];
      stage_window[i] <= stage_window[i-1];
    end
  end

  // road table port, shared with the register access
  assign road_access_grant = road_access_request && !stage_point[3];

  always_ff @(posedge clk) begin
    road_enable  <= stage_point[3] || road_access_grant;
    road_write   <= road_access_grant && road_access_write;
    road_address <= stage_point[3] ? {!first_point.x[13], first_point.x[12:10], !first_point.y[13], first_point.y[12:10]}
                                   : road_access_address;
  end

  road_ram u_road_ram (
    .clk        (clk),
    .enable     (road_enable),
    .write      (road_write),
    .address    (road_address),
    .write_data (road_access_data),
    .read_data  (road_read_data)
  );

  // map cell named by the road entry; the marker frees the half at stage 7, a cycle after the last
  // point's valid bit and memory read have been sampled
  assign road_en  = road_read_data[47];
  assign map_read = stage_point[6] && road_en;

  // window and slot check: the bounds move onto x1 and y1 a stage early, since x2 - x1 >= dx_min is
  // x2 >= x1 + dx_min, so the cycle of the map read data holds only the compares
  assign dx_min = stage_window[8][39:30];
  assign dx_max = stage_window[8][29:20];
  assign dy_min = stage_window[8][19:10];
  assign dy_max = stage_window[8][9:0];

  always_ff @(posedge clk) begin
    bound_x_low  <= 16'(stage_x[8]) + 16'(dx_min);
    bound_x_high <= 16'(stage_x[8]) + 16'(dx_max);
    bound_y_low  <= 16'(stage_y[8]) + 16'(dy_min);
    bound_y_high <= 16'(stage_y[8]) + 16'(dy_max);
  end

  assign second_x = 16'(second_point.x);
  assign second_y = 16'(second_point.y);
  assign dx       = $signed({second_point.x[13], second_point.x}) - $signed({stage_x[9][13], stage_x[9]});
  assign dy       = $signed({second_point.y[13], second_point.y}) - $signed({stage_y[9][13], stage_y[9]});
  assign match    = stage_point[9] && stage_en[9] && second_valid && second_point.slot == stage_slot[9]
                 && second_x >= bound_x_low && second_x <= bound_x_high
                 && second_y >= bound_y_low && second_y <= bound_y_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit        <= 1'b0;
      scaled_hit <= 1'b0;
    end else begin
      hit        <= match;
      scaled_hit <= hit;
    end
  end

  // the scale register lies with the other cuts across the die, so a local copy feeds the product
  always_ff @(posedge clk) begin
    scale_held <= scale;
  end

  always_ff @(posedge clk) begin
    hit_dx    <= dx;
    hit_dy    <= dy;
    scaled_dx <= $signed({{9{hit_dx[14]}}, hit_dx}) * $signed({16'd0, scale_held});
    scaled_dy <= $signed({{9{hit_dy[14]}}, hit_dy}) * $signed({16'd0, scale_held});
  end

  // arm and done outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_valid  <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      arm_valid  <= scaled_hit;
      done_valid <= stage_marker[LAST];
    end
  end

  always_ff @(posedge clk) begin
    arm.slot  <= stage_slot[LAST];
    arm.x     <= stage_x[LAST];
    arm.y     <= stage_y[LAST];
    arm.tx    <= saturate(scaled_dx);
    arm.ty    <= saturate(scaled_dy);
    done_slot <= stage_slot[LAST];
    done_lost <= stage_lost[LAST];
  end

  function automatic logic signed [15:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -24'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
