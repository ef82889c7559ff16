module straw_trigger
  import straw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic [127:0] hit_data,
  input  logic [3:0]   hit_valid,
  output logic [3:0]   hit_ready,

  input  logic [129:0] readout_in,
  output logic [129:0] readout_out,

  output logic         trig_valid,
  output logic [31:0]  trig_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                   data_rst_sync_n;
  logic                   cfg_rst_sync_n;
  logic                   cfg_port_rst_n;
  logic                   cfg_regs_rst_n;
  logic                   port_reset;
  logic                   core_reset;
  logic                   port_rst_n;
  logic                   core_rst_n;

  logic                   run;
  cuts_t                  cuts;

  logic                   request;
  logic                   request_write;
  logic [15:0]            request_address;
  logic [31:0]            request_data;
  logic                   complete;
  logic [31:0]            complete_data;

  logic                   drift_write_enable;
  logic [4:0]             drift_write_index;
  logic [19:0]            drift_write_entry;
  logic [4:0]             drift_read_index;
  logic [19:0]            drift_read_entry;
  logic [LANES-1:0][4:0]  drift_segment;
  logic [LANES-1:0][19:0] drift_entry;

  logic [1:0]             road_request;
  logic                   road_write;
  logic [7:0]             road_address;
  logic [47:0]            road_write_data;
  logic [1:0]             road_grant;
  logic [1:0][47:0]       road_read_data;

  logic [LANES-1:0]       first_trailer_seen;
  logic [LANES-1:0][3:0]  first_slot;
  logic [3:0]             start_slot;
  logic                   start_release;
  logic [LANES-1:0][5:0]  lane_position;
  logic [LANES-1:0]       lead_hold;

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0]       lane_end;
  point_t [LANES-1:0]     lane_point;
  logic [LANES-1:0][3:0]  lane_slot;
  logic [LANES-1:0][7:0]  lane_errors;

  logic [1:0]             arm_valid;
  arm_t [1:0]             arm;
  logic [1:0]             done_valid;
  logic [1:0][3:0]        done_slot;
  logic [1:0]             done_lost;
  logic [1:0][15:0]       lost_points;
  logic [1:0][15:0]       map_overwrites;

  logic [4:0]             down_queue_free;
  logic                   closed_valid;
  logic [3:0]             closed_slot;
  logic [15:0]            lost_arms;

  logic                   cand_valid;
  candidate_t             cand;
  close_t                 cand_close;

  logic                   kick_valid;
  logic [3:0]             kick_slot;
  logic [11:0]            kick_key;
  logic [1:0]             kick_region;
  close_t                 kick_close;

  // reset synchronisers, one per reset and clock domain
  reset_sync u_data_reset_sync (
    .clk        (clk),
    .rst_raw_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (data_rst_sync_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk        (clk),
    .rst_raw_n  (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  reset_sync u_cfg_port_reset_sync (
    .clk        (cfg_clk),
    .rst_raw_n  (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_port_rst_n)
  );

  // the registers behind the register port enter and leave reset after the port, as it is seen in clk, so
  // that reg_ack never rises while they are in reset
  reset_sync u_cfg_regs_reset_sync (
    .clk        (clk),
    .rst_raw_n  (cfg_port_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_regs_rst_n)
  );

  // the port handshake outputs enter reset one cycle before the logic behind them
  always_ff @(posedge clk) begin
    port_reset <= !(data_rst_sync_n && cfg_rst_sync_n && run);
    core_reset <= port_reset;
  end

  assign port_rst_n = test_mode ? rst_n && cfg_rst_n : !port_reset;
  assign core_rst_n = test_mode ? rst_n && cfg_rst_n : !core_reset;

  // readout pass-through
  passthrough u_passthrough (
    .clk      (clk),
    .data_in  (readout_in),
    .data_out (readout_out)
  );

  // register port and configuration
  register_port u_register_port (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_port_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .complete        (complete),
    .complete_data   (complete_data)
  );

  config_regs u_config_regs (
    .clk                (clk),
    .rst_n              (cfg_regs_rst_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .complete           (complete),
    .complete_data      (complete_data),
    .run                (run),
    .datapath_in_reset  (core_reset),
    .cuts               (cuts),
    .drift_write_enable (drift_write_enable),
    .drift_write_index  (drift_write_index),
    .drift_write_entry  (drift_write_entry),
    .drift_read_index   (drift_read_index),
    .drift_read_entry   (drift_read_entry),
    .road_request       (road_request),
    .road_write         (road_write),
    .road_address       (road_address),
    .road_write_data    (road_write_data),
    .road_grant         (road_grant),
    .road_read_data     (road_read_data),
    .lane_errors        (lane_errors),
    .lost_points        (lost_points),
    .map_overwrites     (map_overwrites),
    .lost_arms          (lost_arms)
  );

  drift_table u_drift_table (
    .clk                 (clk),
    .rst_n               (cfg_regs_rst_n),
    .scan_en             (scan_en),
    .write_enable        (drift_write_enable),
    .write_index         (drift_write_index),
    .write_entry         (drift_write_entry),
    .register_read_index (drift_read_index),
    .register_read_entry (drift_read_entry),
    .lane_segment        (drift_segment),
    .lane_entry          (drift_entry)
  );

  // chamber lanes
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    lane u_lane (
      .clk                (clk),
      .port_rst_n         (port_rst_n),
      .core_rst_n         (core_rst_n),
      .scan_en            (scan_en),
      .hit_data           (hit_data[32*n +: 32]),
      .hit_valid          (hit_valid[n]),
      .hit_ready          (hit_ready[n]),
      .drift_segment      (drift_segment[n]),
      .drift_entry        (drift_entry[n]),
      .pair_sum           (cuts.pair_sum),
      .pair_tol           (cuts.pair_tol),
      .first_trailer_seen (first_trailer_seen[n]),
      .first_slot         (first_slot[n]),
      .start_slot         (start_slot),
      .start_release      (start_release),
      .position           (lane_position[n]),
      .lead_hold          (lead_hold[n]),
      .out_valid          (lane_valid[n]),
      .out_ready          (lane_ready[n]),
      .out_end            (lane_end[n]),
      .out_point          (lane_point[n]),
      .out_slot           (lane_slot[n]),
      .error_count        (lane_errors[n])
    );
  end

  slot_align u_slot_align (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .first_trailer_seen (first_trailer_seen),
    .first_slot         (first_slot),
    .start_slot         (start_slot),
    .start_release      (start_release)
  );

  lane_lead u_lane_lead (
    .start_release (start_release),
    .position      (lane_position),
    .hit_ready     (hit_ready),
    .lead_hold     (lead_hold)
  );

  // road searches, upstream on lanes 0 and 1, downstream on lanes 2 and 3
  road_search #(.UPSTREAM(1'b1)) u_search_up (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .start_slot          (start_slot),
    .start_release       (start_release),
    .scale               (cuts.scale_up),
    .queue_valid         (lane_valid[0]),
    .queue_ready         (lane_ready[0]),
    .queue_end           (lane_end[0]),
    .queue_point         (lane_point[0]),
    .queue_slot          (lane_slot[0]),
    .map_valid           (lane_valid[1]),
    .map_ready           (lane_ready[1]),
    .map_end             (lane_end[1]),
    .map_point           (lane_point[1]),
    .map_slot            (lane_slot[1]),
    .closed_valid        (closed_valid),
    .queue_free          (5'd0),
    .road_access_request (road_request[0]),
    .road_access_write   (road_write),
    .road_access_address (road_address),
    .road_access_data    (road_write_data),
    .road_access_grant   (road_grant[0]),
    .road_read_data      (road_read_data[0]),
    .arm_valid           (arm_valid[0]),
    .arm                 (arm[0]),
    .done_valid          (done_valid[0]),
    .done_slot           (done_slot[0]),
    .done_lost           (done_lost[0]),
    .lost_points         (lost_points[0]),
    .map_overwrites      (map_overwrites[0])
  );

  road_search #(.UPSTREAM(1'b0)) u_search_down (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .start_slot          (start_slot),
    .start_release       (start_release),
    .scale               (cuts.scale_down),
    .queue_valid         (lane_valid[2]),
    .queue_ready         (lane_ready[2]),
    .queue_end           (lane_end[2]),
    .queue_point         (lane_point[2]),
    .queue_slot          (lane_slot[2]),
    .map_valid           (lane_valid[3]),
    .map_ready           (lane_ready[3]),
    .map_end             (lane_end[3]),
    .map_point           (lane_point[3]),
    .map_slot            (lane_slot[3]),
    .closed_valid        (1'b0),
    .queue_free          (down_queue_free),
    .road_access_request (road_request[1]),
    .road_access_write   (road_write),
    .road_access_address (road_address),
    .road_access_data    (road_write_data),
    .road_access_grant   (road_grant[1]),
    .road_read_data      (road_read_data[1]),
    .arm_valid           (arm_valid[1]),
    .arm                 (arm[1]),
    .done_valid          (done_valid[1]),
    .done_slot           (done_slot[1]),
    .done_lost           (done_lost[1]),
    .lost_points         (lost_points[1]),
    .map_overwrites      (map_overwrites[1])
  );

  // arm match, kick and decision
  arm_match u_arm_match (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cut_ty          (cuts.cut_ty),
    .up_arm_valid    (arm_valid[0]),
    .up_arm          (arm[0]),
    .up_done_valid   (done_valid[0]),
    .up_done_slot    (done_slot[0]),
    .up_done_lost    (done_lost[0]),
    .down_arm_valid  (arm_valid[1]),
    .down_arm        (arm[1]),
    .down_done_valid (done_valid[1]),
    .down_done_slot  (done_slot[1]),
    .down_done_lost  (done_lost[1]),
    .down_queue_free (down_queue_free),
    .closed_valid    (closed_valid),
    .closed_slot     (closed_slot),
    .lost_arms       (lost_arms),
    .cand_valid      (cand_valid),
    .cand            (cand),
    .cand_close      (cand_close)
  );

  kick_unit u_kick_unit (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cuts        (cuts),
    .cand_valid  (cand_valid),
    .cand        (cand),
    .cand_close  (cand_close),
    .kick_valid  (kick_valid),
    .kick_slot   (kick_slot),
    .kick_key    (kick_key),
    .kick_region (kick_region),
    .kick_close  (kick_close)
  );

  decision_table u_decision_table (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (port_rst_n),
    .scan_en     (scan_en),
    .kick_valid  (kick_valid),
    .kick_slot   (kick_slot),
    .kick_key    (kick_key),
    .kick_region (kick_region),
    .kick_close  (kick_close),
    .trig_valid  (trig_valid),
    .trig_data   (trig_data)
  );

  // scan chains are stitched at insertion
  assign scan_out = '0;

endmodule
