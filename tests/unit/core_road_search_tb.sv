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
  int          events_seen = 0;
  int          dones_seen = 0;
  int          closes_given = 0;
  int          occupancy = 0;
  int          queue_stalls = 0;
  int          map_stalls = 0;
  int          register_reads = 0;
  int          register_writes = 0;
  int          longest_wait = 0;
  int          buffer_items;
  int          held = 0;
  int          most_held = 0;
  int          full_cycles = 0;
  int          map_taken = 0;
  int          smallest_gap = TIMEOUT;
  bit          written [2] = '{1'b0, 1'b0};
  logic [3:0]  written_slot [2];
  bit          read_seen [2] = '{1'b0, 1'b0};
  logic [3:0]  read_slot [2];
  int          read_cycle [2];
  bit          started = 1'b0;
  bit          loaded = 1'b0;
  bit          search_started = 1'b0;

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
    buffer_items = settings[7];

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
    repeat (settings[21]) @(posedge clk);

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
    if (map_taken != settings[1] || held != 0) begin
      fail($sformatf("the map took %0d of %0d items, %0d still held", map_taken, settings[1], held));
    end
    if (settings[19] != 0 && most_held < buffer_items) begin
      fail($sformatf("the map buffer never filled, at most %0d items held", most_held));
    end
    if (settings[20] != 0 && smallest_gap > int'(settings[20])) begin
      fail($sformatf("no release raced a write, the closest write of slot s + 2 came %0d cycles after the last read of slot s",
                     smallest_gap));
    end
    $display("%s: %0d events, queue stalls %0d, map stalls %0d, register reads %0d writes %0d, longest wait %0d",
             case_dir, events_seen, queue_stalls, map_stalls, register_reads, register_writes, longest_wait);
    $display("%s: map buffer at most %0d items, full for %0d cycles, closest write after a release %0d cycles",
             case_dir, most_held, full_cycles, smallest_gap);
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

  // map lane, from the table load on when it runs ahead of the start
  initial begin
    wait (settings[21] != 0 ? loaded : started);
    repeat (settings[12]) @(posedge clk);
    while (map_sent < settings[1]) begin
      @(posedge clk);
      if (map_valid && map_ready) begin
        map_sent++;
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

  // map buffer: the lane side is refused exactly when the buffer holds its full count, and the items
  // leave in order, each exactly once
  always @(posedge clk) begin
    logic [36:0] expected;
    if (rst_n) begin
      if (map_ready !== (held != buffer_items)) begin
        fail($sformatf("map_ready %b with %0d items held", map_ready, held));
      end
      if (dut.u_map.item_valid !== (held != 0)) begin
        fail($sformatf("buffer output valid %b with %0d items held", dut.u_map.item_valid, held));
      end
      if (dut.u_map.item_valid && dut.u_map.item_ready && !search_started) begin
        fail("map item taken before the search started");
      end
      if (dut.u_map.item_valid && dut.u_map.item_ready) begin
        expected = map_items[map_taken];
        if (dut.u_map.item_end !== expected[36] || dut.u_map.item_slot !== expected[35:32]
            || !expected[36] && dut.u_map.item_point !== expected[31:0]) begin
          fail($sformatf("map item %0d leaves the buffer as %b %h %h, expected %h", map_taken, dut.u_map.item_end,
                         dut.u_map.item_slot, dut.u_map.item_point, expected));
        end
        map_taken++;
      end
      held = held + int'(map_valid && map_ready) - int'(dut.u_map.item_valid && dut.u_map.item_ready);
      if (held > most_held) begin
        most_held = held;
      end
      if (held == buffer_items) begin
        full_cycles++;
      end
      if (start_release) begin
        search_started = 1'b1;
      end
    end
  end

  // map memory: slot s + 2 is written only into a freed half, and no read of slot s comes at or after
  // such a write or after the release of its half; a write on the edge of a read counts as before it
  always @(posedge clk) begin
    logic [3:0] slot;
    logic [3:0] distance;
    int         half;
    if (rst_n && dut.u_map.ram_write_enable) begin
      slot     = dut.u_map.ram_write_data.slot;
      half     = int'(dut.u_map.ram_write_address[7]);
      distance = slot - dut.release_slot;
      if (distance > 4'd1) begin
        fail($sformatf("slot %0d written with slot %0d not yet freed", slot, dut.release_slot));
      end
      if (slot[0] != dut.u_map.ram_write_address[7]) begin
        fail($sformatf("slot %0d written into half %0d", slot, half));
      end
      if (!written[half] || written_slot[half] != slot) begin
        if (read_seen[half] && read_slot[half] == slot - 4'd2 && cycle - read_cycle[half] < smallest_gap) begin
          smallest_gap = cycle - read_cycle[half];
        end
      end
      written[half]      = 1'b1;
      written_slot[half] = slot;
    end
    if (rst_n && dut.u_map.ram_read_enable) begin
      slot     = dut.stage_slot[7];
      half     = int'(dut.u_map.ram_read_address[7]);
      distance = slot - dut.release_slot;
      if (distance > 4'd1) begin
        fail($sformatf("slot %0d read after its half was freed", slot));
      end
      if (slot[0] != dut.u_map.ram_read_address[7]) begin
        fail($sformatf("slot %0d read from half %0d", slot, half));
      end
      if (written[half] && written_slot[half] == slot + 4'd2) begin
        fail($sformatf("slot %0d read from cell %h after slot %0d was written into its half", slot,
                       dut.u_map.ram_read_address, written_slot[half]));
      end
      read_seen[half]  = 1'b1;
      read_slot[half]  = slot;
      read_cycle[half] = cycle;
    end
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
