`timescale 1ns/1ps

module core_road_search_tb;
  import straw_pkg::*;

  parameter bit UPSTREAM = 1'b1;

  localparam int MAX_ITEMS  = 4096;
  localparam int MAX_EVENTS = 4096;
  localparam int TIMEOUT    = 400000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic [31:0] settings [32];
  logic [36:0] queue_items [MAX_ITEMS];
  logic [36:0] map_items [MAX_ITEMS];
  logic [47:0] road [256];
  logic [71:0] events [MAX_EVENTS];
  string       case_dir;
  int          seed;

  int          failures = 0;
  int          cycle = 0;
  int          queue_sent = 0;
  int          map_sent = 0;
  int          map_ends = 0;
  int          events_seen = 0;
  int          dones_seen = 0;
  int          closes_given = 0;
  int          occupancy = 0;
  int          queue_stalls = 0;
  int          map_stalls = 0;
  int          register_reads = 0;
  int          register_writes = 0;
  int          longest_wait = 0;
  bit          started = 1'b0;
  bit          loaded = 1'b0;

  logic [3:0]  start_slot = '0;
  logic        start_release = 1'b0;
  logic [7:0]  scale;

  logic        queue_valid = 1'b0;
  logic        queue_ready;
  logic        queue_end = 1'b0;
  point_t      queue_point = '0;
  logic [3:0]  queue_slot = '0;

  logic        map_valid = 1'b0;
  logic        map_ready;
  logic        map_end = 1'b0;
  point_t      map_point = '0;
  logic [3:0]  map_slot = '0;

  logic        closed_valid = 1'b0;
  logic [4:0]  queue_free = 5'd16;

  logic        road_access_request = 1'b0;
  logic        road_access_write = 1'b0;
  logic [7:0]  road_access_address = '0;
  logic [47:0] road_access_data = '0;
  logic        road_access_grant;
  logic [47:0] road_read_data;

  logic        arm_valid;
  arm_t        arm;
  logic        done_valid;
  logic [3:0]  done_slot;
  logic        done_lost;
  logic [15:0] lost_points;
  logic [15:0] map_overwrites;

  int          close_due [$];

  always #3.571 clk = !clk;

  road_search #(.UPSTREAM(UPSTREAM)) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start_slot          (start_slot),
    .start_release       (start_release),
    .scale               (scale),
    .queue_valid         (queue_valid),
    .queue_ready         (queue_ready),
    .queue_end           (queue_end),
    .queue_point         (queue_point),
    .queue_slot          (queue_slot),
    .map_valid           (map_valid),
    .map_ready           (map_ready),
    .map_end             (map_end),
    .map_point           (map_point),
    .map_slot            (map_slot),
    .closed_valid        (closed_valid),
    .queue_free          (queue_free),
    .road_access_request (road_access_request),
    .road_access_write   (road_access_write),
    .road_access_address (road_access_address),
    .road_access_data    (road_access_data),
    .road_access_grant   (road_access_grant),
    .road_read_data      (road_read_data),
    .arm_valid           (arm_valid),
    .arm                 (arm),
    .done_valid          (done_valid),
    .done_slot           (done_slot),
    .done_lost           (done_lost),
    .lost_points         (lost_points),
    .map_overwrites      (map_overwrites)
  );

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  task automatic fail(string message);
    $display("FAIL %s cycle %0d: %s", case_dir, cycle, message);
    failures++;
  endtask

  // register access to the road table, as the configuration side makes it
  task automatic road_access(input logic write, input logic [7:0] address, input logic [47:0] data,
                             output logic [47:0] result);
    int waited;
    road_access_request = 1'b1;
    road_access_write   = write;
    road_access_address = address;
    road_access_data    = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!road_access_grant);
    #0.5;
    road_access_request = 1'b0;
    if (waited > longest_wait) begin
      longest_wait = waited;
    end
    if (waited > 4) begin
      fail($sformatf("road access waited %0d cycles for the port", waited));
    end
    @(posedge clk);
    @(posedge clk);
    #0.5;
    result = road_read_data;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus and end of test
  initial begin
    logic [47:0] unused;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case");
    end
    $readmemh({case_dir, "/settings.hex"}, settings);
    $readmemh({case_dir, "/queue.hex"}, queue_items);
    $readmemh({case_dir, "/map.hex"}, map_items);
    $readmemh({case_dir, "/road.hex"}, road);
    if (settings[2] != 0) begin
      $readmemh({case_dir, "/events.hex"}, events);
    end
    seed = settings[8];
    void'($urandom(seed));
    scale = settings[6][7:0];

    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.5;

    // table load while the search is idle
    for (int address = 0; address < 256; address++) begin
      road_access(1'b1, 8'(address), road[address], unused);
    end
    for (int address = 0; address < 256; address += 37) begin
      road_access(1'b0, 8'(address), '0, unused);
      if (unused !== road[address]) begin
        fail($sformatf("road entry %0d reads %h, written %h", address, unused, road[address]));
      end
    end
    loaded = 1'b1;

    @(posedge clk);
    #0.5;
    start_slot    = settings[5][3:0];
    start_release = 1'b1;
    @(posedge clk);
    #0.5;
    start_release = 1'b0;
    start_slot    = 4'($urandom);
    started       = 1'b1;

    while ((queue_sent < settings[0] || map_sent < settings[1] || events_seen < settings[2])
           && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (60) @(posedge clk);

    if (cycle >= TIMEOUT) begin
      fail($sformatf("timeout: queue %0d/%0d, map %0d/%0d, events %0d/%0d", queue_sent, settings[0],
                     map_sent, settings[1], events_seen, settings[2]));
    end
    if (lost_points != settings[3][15:0]) begin
      fail($sformatf("lost points %0d, expected %0d", lost_points, settings[3]));
    end
    if (map_overwrites != settings[4][15:0]) begin
      fail($sformatf("map overwrites %0d, expected %0d", map_overwrites, settings[4]));
    end
    if (settings[16] != 0 && map_stalls == 0) begin
      fail("the map lane never waited for a release");
    end
    if (settings[17] != 0 && queue_stalls == 0) begin
      fail("the queue lane never stalled");
    end
    if (settings[18] != 0 && register_reads + register_writes < 100) begin
      fail("too few register accesses during the search");
    end
    $display("%s: %0d events, queue stalls %0d, map stalls %0d, register reads %0d writes %0d, longest wait %0d",
             case_dir, events_seen, queue_stalls, map_stalls, register_reads, register_writes, longest_wait);
    if (failures == 0) begin
      $display("PASS %s", case_dir);
    end else begin
      $display("FAIL %s: %0d failures", case_dir, failures);
    end
    $finish;
  end

  // queue lane
  initial begin
    wait (started);
    repeat (settings[11]) @(posedge clk);
    while (queue_sent < settings[0]) begin
      @(posedge clk);
      if (queue_valid && queue_ready) begin
        queue_sent++;
      end else if (queue_valid) begin
        queue_stalls++;
      end
      #0.5;
      if (queue_sent < settings[0] && (queue_valid && !queue_ready || chance(settings[9]))) begin
        queue_valid = 1'b1;
        queue_end   = queue_items[queue_sent][36];
        queue_slot  = queue_items[queue_sent][35:32];
        queue_point = queue_items[queue_sent][31:0];
      end else begin
        queue_valid = 1'b0;
        queue_end   = 1'($urandom);
        queue_slot  = 4'($urandom);
        queue_point = $urandom;
      end
    end
    queue_valid = 1'b0;
  end

  // map lane
  initial begin
    wait (started);
    repeat (settings[12]) @(posedge clk);
    while (map_sent < settings[1]) begin
      @(posedge clk);
      if (map_valid && map_ready) begin
        // slot s + 2 only after the done event of slot s
        if (map_ends >= 2 && dones_seen + int'(done_valid) < map_ends - 1) begin
          fail($sformatf("map item of slot index %0d taken with %0d slots done", map_ends, dones_seen));
        end
        map_sent++;
        if (map_end) begin
          map_ends++;
        end
      end else if (map_valid) begin
        map_stalls++;
      end
      #0.5;
      if (map_sent < settings[1] && (map_valid && !map_ready || chance(settings[10]))) begin
        map_valid = 1'b1;
        map_end   = map_items[map_sent][36];
        map_slot  = map_items[map_sent][35:32];
        map_point = map_items[map_sent][31:0];
      end else begin
        map_valid = 1'b0;
        map_end   = 1'($urandom);
        map_slot  = 4'($urandom);
        map_point = $urandom;
      end
    end
    map_valid = 1'b0;
  end

  // register traffic on the road table during the search
  initial begin
    logic [47:0] result;
    logic [7:0]  address;
    wait (started);
    while (settings[13] != 0 && events_seen < settings[2] && cycle < TIMEOUT) begin
      @(posedge clk);
      #0.5;
      if (chance(settings[13])) begin
        address = 8'($urandom);
        if (chance(50)) begin
          road_access(1'b1, address, road[address], result);
          register_writes++;
        end else begin
          road_access(1'b0, address, 48'($urandom), result);
          register_reads++;
          if (result !== road[address]) begin
            fail($sformatf("road entry %0d reads %h during the search, expected %h", address, result,
                           road[address]));
          end
        end
      end
    end
  end

  // four-state check of the control outputs once the reset has acted (an xor reduction is x when any
  // bit is, and Icarus 13 misjudges $isunknown of a concatenation)
  always @(posedge clk) begin
    if (rst_n && ((^({queue_ready, map_ready, arm_valid, done_valid, road_access_grant, lost_points,
                             map_overwrites})) === 1'bx)) begin
      fail($sformatf("unknown control output: ready %b %b, valid %b %b, grant %b, counters %h %h", queue_ready,
                     map_ready, arm_valid, done_valid, road_access_grant, lost_points, map_overwrites));
    end
    if (arm_valid && ((^(arm)) === 1'bx) || done_valid && ((^({done_slot, done_lost})) === 1'bx)) begin
      fail("unknown arm or done event");
    end
  end

  // events in model order
  always @(posedge clk) begin
    logic [71:0] seen;
    int          slot_index;
    if (arm_valid && done_valid) begin
      fail("arm and done event in one cycle");
    end
    if (arm_valid || done_valid) begin
      seen = arm_valid ? {4'd1, 4'd0, arm} : {4'd2, 63'd0, done_slot, done_lost};
      slot_index = dones_seen;
      if (events_seen >= settings[2]) begin
        fail($sformatf("extra event %h", seen));
      end else if (seen !== events[events_seen]) begin
        fail($sformatf("event %0d is %h, expected %h", events_seen, seen, events[events_seen]));
      end
      // the upstream search starts slot k + 2 only after the arm match has closed slot k
      if (UPSTREAM && slot_index >= 2 && closes_given < slot_index - 1) begin
        fail($sformatf("event of slot index %0d with %0d slots closed", slot_index, closes_given));
      end
      events_seen++;
      if (done_valid) begin
        dones_seen <= dones_seen + 1;
        close_due.push_back(cycle + int'($urandom_range(settings[14])));
      end
    end
  end

  // arm match stand-ins: closes for the upstream search, and a queue that takes each output at the
  // next edge and shows its room from a register, for the downstream search
  always @(posedge clk) begin
    int next;
    bit pop;
    pop  = occupancy > 0 && chance(settings[15]);
    next = occupancy + int'(arm_valid) + int'(done_valid) - int'(pop);
    if (!UPSTREAM && next > 16) begin
      fail($sformatf("arm queue overflow, %0d entries", next));
    end
    occupancy = next;
    #0.5;
    queue_free   = 5'(next > 16 ? 0 : 16 - next);
    closed_valid = 1'b0;
    if (close_due.size() > 0 && close_due[0] <= cycle) begin
      void'(close_due.pop_front());
      closed_valid = 1'b1;
      closes_given++;
    end
  end

endmodule
