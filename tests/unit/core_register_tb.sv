`timescale 1ns/1ps

module core_register_tb;
  import straw_pkg::*;

  localparam int MAX_ROWS = 128;

  // reset modes: both sides from one input, the cfg_clk side alone, the clk side alone, data path only
  localparam int JOINT = 0;
  localparam int CFG_SIDE = 1;
  localparam int CLK_SIDE = 2;
  localparam int DATA_ONLY = 3;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cfg_side_raw_n = 1'b0;
  logic        clk_side_raw_n = 1'b0;
  logic        data_rst_n = 1'b0;
  logic        cfg_port_rst_n;
  logic        cfg_rst_sync_n;

  bit          loaded = 1'b0;
  logic [83:0] rows [MAX_ROWS];
  logic [31:0] settings [32];
  string       case_dir;
  int          seed;
  int          row_count;
  int          mode;
  int          failures = 0;
  int          accesses = 0;
  int          clean_checks = 0;
  int          uncertain = 0;
  int          resets = 0;
  int          first_after_reset = 0;
  bit          traffic = 1'b0;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        complete;
  logic [31:0] complete_data;

  logic        run;
  logic        datapath_in_reset;
  cuts_t       cuts;
  logic        drift_write_enable;
  logic [4:0]  drift_write_index;
  logic [19:0] drift_write_entry;
  logic [4:0]  drift_read_index;
  logic [19:0] drift_read_entry;
  logic [19:0] drift [32];

  logic [1:0]       road_request;
  logic             road_write;
  logic [7:0]       road_address;
  logic [47:0]      road_write_data;
  logic [1:0]       road_grant;
  logic [1:0][47:0] road_read_data;

  logic [LANES-1:0][7:0] lane_errors;
  logic [1:0][15:0]      lost_points;
  logic [1:0][15:0]      map_overwrites;
  logic [15:0]           lost_arms;

  // register image kept by the bench
  logic [31:0] image [MAX_ROWS];
  bit          image_known [MAX_ROWS];
  logic [47:0] road_image [2][256];
  bit          road_known [2][256];
  logic [31:0] write_hold;
  bit          write_hold_known;
  logic [15:0] read_hold;
  bit          read_hold_known;
  bit          clk_reset_during;
  bit          status_changed;
  int          clk_reset_cycles = 0;

  real         clk_half = 3.571;
  real         cfg_half;
  real         drive_delay;

  // clocks with the phase and configuration period of the case
  initial begin
    wait (loaded);
    #(settings[5] / 1000.0);
    forever #clk_half clk = !clk;
  end

  initial begin
    wait (loaded);
    cfg_half    = settings[4] / 2000.0;
    drive_delay = settings[4] * 0.0004;
    #(settings[6] / 1000.0);
    forever #cfg_half cfg_clk = !cfg_clk;
  end

  reset_sync u_cfg_port_reset_sync (
    .clk        (cfg_clk),
    .rst_raw_n  (cfg_side_raw_n),
    .test_mode  (1'b0),
    .rst_sync_n (cfg_port_rst_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk        (clk),
    .rst_raw_n  (clk_side_raw_n),
    .test_mode  (1'b0),
    .rst_sync_n (cfg_rst_sync_n)
  );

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
    .rst_n              (cfg_rst_sync_n),
    .scan_en            (1'b0),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .complete           (complete),
    .complete_data      (complete_data),
    .run                (run),
    .datapath_in_reset  (datapath_in_reset),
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

  // drift table stand-in with a registered read
  always_ff @(posedge clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      for (int i = 0; i < 32; i++) begin
        drift[i] <= '0;
      end
      drift_read_entry <= '0;
    end else begin
      if (drift_write_enable) begin
        drift[drift_write_index] <= drift_write_entry;
      end
      drift_read_entry <= drift[drift_read_index];
    end
  end

  // both road searches, idle or in data-path reset, own the road tables
  for (genvar t = 0; t < 2; t++) begin : g_search
    arm_t        arm;
    logic [3:0]  done_slot;
    logic [15:0] lost;
    logic [15:0] overwrites;
    logic        queue_ready;
    logic        map_ready;
    logic        arm_valid;
    logic        done_valid;
    logic        done_lost;

    road_search #(.UPSTREAM(t == 0)) u_search (
      .clk                 (clk),
      .rst_n               (data_rst_n),
      .start_slot          (4'd0),
      .start_release       (1'b0),
      .scale               (8'd13),
      .queue_valid         (1'b0),
      .queue_ready         (queue_ready),
      .queue_end           (1'b0),
      .queue_point         ('0),
      .queue_slot          (4'd0),
      .map_valid           (1'b0),
      .map_ready           (map_ready),
      .map_end             (1'b0),
      .map_point           ('0),
      .map_slot            (4'd0),
      .closed_valid        (1'b0),
      .queue_free          (5'd16),
      .road_access_request (road_request[t]),
      .road_access_write   (road_write),
      .road_access_address (road_address),
      .road_access_data    (road_write_data),
      .road_access_grant   (road_grant[t]),
      .road_read_data      (road_read_data[t]),
      .arm_valid           (arm_valid),
      .arm                 (arm),
      .done_valid          (done_valid),
      .done_slot           (done_slot),
      .done_lost           (done_lost),
      .lost_points         (lost),
      .map_overwrites      (overwrites)
    );
  end

  assign datapath_in_reset = !data_rst_n;

  function automatic logic [31:0] counter_value(logic [15:0] address);
    case (address)
      16'h0020, 16'h0021, 16'h0022, 16'h0023: return {24'd0, lane_errors[address[1:0]]};
      16'h0024, 16'h0025: return {16'd0, lost_points[address[0]]};
      16'h0026, 16'h0027: return {16'd0, map_overwrites[address[0]]};
      default: return {16'd0, lost_arms};
    endcase
  endfunction

  task automatic fail(string message);
    $display("FAIL %s at %0t: %s", case_dir, $time, message);
    failures++;
  endtask

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  task automatic reset_image();
    for (int i = 0; i < row_count; i++) begin
      image[i]       = rows[i][63:32];
      image_known[i] = 1'b1;
    end
    write_hold       = '0;
    write_hold_known = 1'b1;
    read_hold        = '0;
    read_hold_known  = 1'b1;
  endtask

  // the bench samples at its own clock edge and drives 40% of a period later, 10 ns at 40 MHz
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result, output bit clean);
    int waited;
    @(posedge cfg_clk);
    #(drive_delay);
    reg_req          = 1'b1;
    reg_write        = write;
    reg_addr         = address;
    reg_wdata        = data;
    clk_reset_during = 1'b0;
    status_changed   = 1'b0;
    waited           = 0;
    do begin
      @(posedge cfg_clk);
      if (cfg_port_rst_n && cfg_rst_sync_n) begin
        waited++;
      end
    end while (!reg_ack && waited < 300);
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", address));
    end
    result = reg_rdata;
    if (write && !clk_reset_during && reg_rdata !== '0) begin
      fail($sformatf("write of %h acknowledged with data %h", address, reg_rdata));
    end
    #(drive_delay);
    // after the acknowledge the fields are free, so they change at once
    reg_req   = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 16'($urandom);
    reg_wdata = $urandom;
    waited    = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack && waited < 300);
    if (reg_ack) begin
      fail("acknowledge stays high after the request fell");
    end
    // a clk-side reset at any time up to here leaves the outcome open
    clean = !clk_reset_during;
    accesses++;
  endtask

  task automatic check_read(string what, logic [31:0] value, logic [31:0] expected, bit known, bit clean);
    if (!clean || !known) begin
      uncertain++;
      return;
    end
    clean_checks++;
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", what, value, expected));
    end
  endtask

  // road entry as a low and a high word
  task automatic road_write_entry(int table_index, int entry);
    logic [31:0] result;
    logic [31:0] data;
    logic [15:0] base;
    bit          clean;
    base = (table_index == 0 ? 16'h1000 : 16'h1200) + 16'(2 * entry);
    data = $urandom;
    access(1'b1, base, data, result, clean);
    write_hold       = data;
    write_hold_known = clean;
    data = $urandom;
    access(1'b1, base + 16'd1, data, result, clean);
    if (clean && write_hold_known) begin
      road_image[table_index][entry] = {data[15:0], write_hold};
      road_known[table_index][entry] = 1'b1;
    end else begin
      road_known[table_index][entry] = 1'b0;
    end
  endtask

  // one random access, checked against the image
  task automatic random_access();
    logic [31:0] result;
    bit          clean;
    int          row;
    int          table_index;
    int          entry;
    logic [31:0] data;
    logic [15:0] base;

    case ($urandom_range(10))
      0, 1, 2: begin
        row  = $urandom_range(row_count - 1);
        data = chance(30) ? rows[row][63:32] : $urandom;
        access(1'b1, rows[row][79:64], data, result, clean);
        if (rows[row][83:80] == 0 && rows[row][31:0] != 0) begin
          if (clean) begin
            image[row]       = data & rows[row][31:0];
            image_known[row] = 1'b1;
          end else begin
            image_known[row] = 1'b0;
          end
        end
      end
      3, 4, 5: begin
        row = $urandom_range(row_count - 1);
        access(1'b0, rows[row][79:64], $urandom, result, clean);
        case (rows[row][83:80])
          0: check_read($sformatf("register %h", rows[row][79:64]), result, image[row], image_known[row], clean);
          1: check_read("STATUS", result, {31'd0, datapath_in_reset}, !status_changed, clean);
          default: check_read($sformatf("counter %h", rows[row][79:64]), result, counter_value(rows[row][79:64]),
                              1'b1, clean);
        endcase
      end
      6, 7: begin
        road_write_entry($urandom_range(1), chance(80) ? $urandom_range(15) * 17 : $urandom_range(255));
      end
      8: begin
        // a high word alone uses the holding registers as they are, also right after a reset
        table_index = $urandom_range(1);
        entry       = $urandom_range(15) * 17;
        base        = (table_index == 0 ? 16'h1000 : 16'h1200) + 16'(2 * entry) + 16'd1;
        if (chance(50)) begin
          access(1'b0, base, $urandom, result, clean);
          check_read($sformatf("road %0d high alone", table_index), result, {16'd0, read_hold},
                     read_hold_known, clean);
        end else begin
          data = $urandom;
          access(1'b1, base, data, result, clean);
          if (clean && write_hold_known) begin
            road_image[table_index][entry] = {data[15:0], write_hold};
          end else begin
            road_known[table_index][entry] = 1'b0;
          end
        end
      end
      default: begin
        table_index = $urandom_range(1);
        entry       = chance(80) ? $urandom_range(15) * 17 : $urandom_range(255);
        base        = (table_index == 0 ? 16'h1000 : 16'h1200) + 16'(2 * entry);
        access(1'b0, base, $urandom, result, clean);
        check_read($sformatf("road %0d entry %0d low", table_index, entry), result,
                   road_image[table_index][entry][31:0], road_known[table_index][entry], clean);
        read_hold       = road_image[table_index][entry][47:32];
        read_hold_known = clean && road_known[table_index][entry];
        access(1'b0, base + 16'd1, $urandom, result, clean);
        check_read($sformatf("road %0d entry %0d high", table_index, entry), result, {16'd0, read_hold},
                   read_hold_known, clean);
      end
    endcase
  endtask

  // clk side: a reset clears the image, and an access that sees one is uncertain
  always @(posedge clk) begin
    if (!cfg_rst_sync_n) begin
      clk_reset_during = 1'b1;
      reset_image();
    end
  end

  always @(datapath_in_reset) begin
    status_changed = 1'b1;
  end

  // four-state check of the handshake and the configuration outputs once each side's reset has acted
  always @(posedge cfg_clk) begin
    if (traffic && cfg_port_rst_n && ((^({reg_ack, request})) === 1'bx)) begin
      fail($sformatf("unknown handshake output on the cfg_clk side: ack %b request %b", reg_ack, request));
    end
  end

  always @(posedge clk) begin
    if (traffic && cfg_rst_sync_n && ((^({complete, run, cuts, road_request, drift_write_enable})) === 1'bx)) begin
      fail("unknown handshake or configuration output on the clk side");
    end
  end

  // no acknowledge while the cfg_clk side is in reset, or long after the clk side entered one
  always @(posedge cfg_clk) begin
    #0.1;
    if (!cfg_port_rst_n && reg_ack) begin
      fail("acknowledge while the cfg_clk side is in reset");
    end
  end

  always @(posedge cfg_clk) begin
    logic ack_before;
    logic request_before;
    ack_before     = reg_ack;
    request_before = reg_req;
    clk_reset_cycles = cfg_rst_sync_n ? 0 : clk_reset_cycles + 1;
    #0.1;
    if (reg_ack && !ack_before && clk_reset_cycles > 3) begin
      fail("acknowledge rose while the clk side was in reset");
    end
    if (reg_ack && !ack_before && !reg_req) begin
      fail("acknowledge without a request");
    end
    if (reg_ack && ack_before && !request_before) begin
      fail("acknowledge still high after an edge that sampled the request low");
    end
  end

  // resets in mid-traffic
  initial begin
    wait (traffic);
    forever begin
      #($urandom_range(12000, 3000));
      if (mode == DATA_ONLY) begin
        data_rst_n = 1'b0;
        #($urandom_range(6000, 20));
        data_rst_n = 1'b1;
      end else begin
        if (mode != CLK_SIDE) begin
          cfg_side_raw_n = 1'b0;
        end
        if (mode != CFG_SIDE) begin
          clk_side_raw_n = 1'b0;
        end
        #($urandom_range(800, 80));
        cfg_side_raw_n = 1'b1;
        clk_side_raw_n = 1'b1;
      end
      resets++;
    end
  end

  initial begin
    logic [31:0] result;
    bit          clean;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case");
    end
    $readmemh({case_dir, "/settings.hex"}, settings);
    $readmemh({case_dir, "/registers.hex"}, rows);
    loaded = 1'b1;
    seed = settings[1];
    void'($urandom(seed));
    row_count = settings[0];
    mode      = settings[2];
    for (int n = 0; n < LANES; n++) begin
      lane_errors[n] = 8'($urandom);
    end
    for (int a = 0; a < 2; a++) begin
      lost_points[a]    = 16'($urandom);
      map_overwrites[a] = 16'($urandom);
    end
    lost_arms = 16'($urandom);
    for (int t = 0; t < 2; t++) begin
      for (int e = 0; e < 256; e++) begin
        road_known[t][e] = 1'b0;
      end
    end

    #100;
    cfg_side_raw_n = 1'b1;
    clk_side_raw_n = 1'b1;
    data_rst_n     = 1'b1;
    reset_image();
    #200;
    traffic = 1'b1;

    // every register once from its reset value, then random traffic with resets in between
    for (int row = 0; row < row_count; row++) begin
      if (rows[row][83:80] == 0) begin
        access(1'b0, rows[row][79:64], $urandom, result, clean);
        check_read($sformatf("register %h after reset", rows[row][79:64]), result, image[row],
                   image_known[row], clean);
      end
    end
    for (int t = 0; t < 2; t++) begin
      for (int k = 0; k < 16; k++) begin
        road_write_entry(t, 17 * k);
      end
    end
    for (int n = 0; n < settings[3]; n++) begin
      // an access raised in the first cycle after a reset ends
      if ((!cfg_side_raw_n || !clk_side_raw_n) && chance(70)) begin
        wait (cfg_side_raw_n && clk_side_raw_n);
        first_after_reset++;
      end
      random_access();
    end

    $display("%s: %0d accesses, %0d checked, %0d uncertain after resets, %0d resets, %0d first after reset",
             case_dir, accesses, clean_checks, uncertain, resets, first_after_reset);
    if (clean_checks < settings[3] / 4 || resets < 5) begin
      fail("too few checked accesses or resets");
    end
    if (failures == 0) begin
      $display("PASS %s", case_dir);
    end else begin
      $display("FAIL %s: %0d failures", case_dir, failures);
    end
    $finish;
  end

endmodule
