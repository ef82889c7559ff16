`timescale 1ns/1ps

module restart_tb;

  localparam int LANES = 4;
  localparam int LANE_DEPTH = 4096;
  localparam int SLOT_DEPTH = 512;
  localparam int CONFIG_DEPTH = 2048;
  localparam real CFG_PERIOD_NS = 25.0;
  localparam real CFG_PHASE_NS = 3.3;
  localparam real RESET_LOW_NS = 100.0;
  localparam int ACK_CYCLES = 16;
  localparam int STALL_LIMIT = 4000;
  localparam int DRAIN_CYCLES = 300;
  localparam int CHECK_SLOTS = 100;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam logic [47:0] MISSING = '1;

  // restart point: a spread of 9 slots between the lanes, or the widest spread seen once chamber 1 has
  // passed RESET_SLOT, or RESET_LATEST at the latest. The map runs take the lead of lane 1 over lane 0
  // in place of the spread.
  localparam int RESET_SPREAD = 9;
  localparam int RESET_SLOT = 150;
  localparam int RESET_LATEST = 190;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_PAIR_SUM = 16'h0010;
  localparam logic [15:0] ADDR_ROAD0 = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h5354_0001;
  localparam logic [31:0] PAIR_SUM_VALUE = 32'h0000_04D2;
  localparam logic [31:0] PAIR_SUM_RESET = 32'd1750;
  localparam int ROAD_ENTRY = 8'h5A;
  localparam logic [47:0] ROAD_VALUE = 48'h2468_1357_9BDF;

  // ports
  logic          clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic [127:0]  hit_data = '0;
  logic [3:0]    hit_valid = '0;
  logic [3:0]    hit_ready;
  logic [129:0]  readout_in = '0;
  logic [129:0]  readout_out;
  logic          trig_valid;
  logic [31:0]   trig_data;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  straw_trigger dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .hit_data    (hit_data),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .readout_in  (readout_in),
    .readout_out (readout_out),
    .trig_valid  (trig_valid),
    .trig_data   (trig_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run state
  string   test_name = "skew_restart";
  string   vector_dir = "build/restart/vectors";
  real     period_ns = 7.142;
  realtime cfg_rise_at = 0.0;
  longint  cycle = 0;
  int      errors = 0;
  bit      monitors_on = 1'b0;
  bit      finished = 1'b0;
  bit      map_lead = 1'b0;

  // clocks
  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(CFG_PHASE_NS);
    forever begin
      cfg_rise_at = $realtime;
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // reporting
  int printed = 0;

  function automatic void fail(input string message);
    errors++;
    if (printed < 40)
      $display("ERROR %0s cycle %0d: %0s", test_name, cycle, message);
    printed++;
  endfunction

  function automatic string primitive_text(input logic [31:0] word);
    return $sformatf("%08h (slot %0d counts %0d %0d %0d %0d lost %0d best %0d region %0d key %0d)",
                     word, word[31:28], word[27:25], word[24:22], word[21:19], word[18:16], word[15],
                     word[14], word[13:12], word[11:0]);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  // register port protocol
  int fall_edges = 0;

  // An acknowledge may rise at the first cfg_clk edge after cfg_rst_n falls, not later. reg_ack is judged as a
  // master samples it, a quarter period after each edge, since the port reset can set and clear it at one
  // edge without a level that any edge samples. Such pulses are counted.
  logic ack_sampled = 1'b0;
  int   ack_pulses = 0;
  int   ack_levels = 0;

  always @(posedge reg_ack) ack_pulses++;

  always @(posedge cfg_clk) begin
    logic req_at_edge;
    int   edges_at_edge;
    if (!cfg_rst_n)
      fall_edges++;
    else
      fall_edges = 0;
    req_at_edge = reg_req;
    edges_at_edge = fall_edges;
    #(CFG_PERIOD_NS / 4.0);
    if (monitors_on && reg_ack && !ack_sampled) begin
      if (!req_at_edge)
        fail("reg_ack rose without a request");
      if (!cfg_rst_n && edges_at_edge >= 2)
        fail($sformatf("reg_ack rose at cfg_clk edge %0d after cfg_rst_n fell", edges_at_edge));
    end
    if (reg_ack && !ack_sampled)
      ack_levels++;
    ack_sampled = reg_ack;
  end

  always @(reg_ack) begin
    if (monitors_on && $realtime != cfg_rise_at)
      fail("reg_ack changed between cfg_clk edges");
  end

  // lane drivers: every lane is offered a word in every cycle until its stream ends
  logic [47:0] lane0_words [LANE_DEPTH];
  logic [47:0] lane1_words [LANE_DEPTH];
  logic [47:0] lane2_words [LANE_DEPTH];
  logic [47:0] lane3_words [LANE_DEPTH];
  int          lane_count [LANES] = '{default: 0};
  int          lane_index [LANES] = '{default: 1};
  bit          feeding = 1'b0;
  bit          restarted = 1'b0;
  int          first_trailer [LANES] = '{default: -1};
  longint      last_progress = 0;

  function automatic logic [47:0] lane_entry(input int lane, input int index);
    case (lane)
      0: return lane0_words[index];
      1: return lane1_words[index];
      2: return lane2_words[index];
      default: return lane3_words[index];
    endcase
  endfunction

  // stream slot of the word a lane offers, or one past the last slot once its stream has ended
  function automatic int offered_slot(input int lane);
    if (lane_index[lane] > lane_count[lane])
      return int'(lane_entry(lane, lane_count[lane]) >> 32) + 1;
    return int'(lane_entry(lane, lane_index[lane]) >> 32);
  endfunction

  function automatic int slot_spread();
    int low;
    int high;
    low = offered_slot(0);
    high = low;
    for (int n = 1; n < LANES; n++) begin
      low = offered_slot(n) < low ? offered_slot(n) : low;
      high = offered_slot(n) > high ? offered_slot(n) : high;
    end
    return high - low;
  endfunction

  function automatic int restart_measure();
    return map_lead ? offered_slot(1) - offered_slot(0) : slot_spread();
  endfunction

  function automatic bit lanes_done();
    for (int n = 0; n < LANES; n++)
      if (lane_index[n] <= lane_count[n])
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    logic [3:0]   next_valid;
    logic [127:0] next_data;
    logic [47:0]  entry;
    next_valid = '0;
    next_data = hit_data;
    for (int n = 0; n < LANES; n++) begin
      if (hit_valid[n] && hit_ready[n]) begin
        entry = lane_entry(n, lane_index[n]);
        if (restarted && first_trailer[n] < 0 && entry[31])
          first_trailer[n] = int'(entry[47:32]);
        lane_index[n]++;
        last_progress = cycle;
      end
      if (feeding && lane_index[n] <= lane_count[n]) begin
        next_valid[n] = 1'b1;
        next_data[32*n +: 32] = lane_entry(n, lane_index[n]) & 48'hFFFF_FFFF;
      end
    end
    hit_valid <= next_valid;
    hit_data <= next_data;
  end

  // Before the restart the lanes began together at stream slot 0, so primitive k is that of stream slot
  // k + 1. After it every primitive is kept and placed once the common start slot is known.
  logic [31:0] expect_words [SLOT_DEPTH];
  logic [31:0] skewed_down [SLOT_DEPTH];
  logic [31:0] skewed_all [SLOT_DEPTH];
  logic [31:0] skewed_map [SLOT_DEPTH];
  logic [31:0] after_words [SLOT_DEPTH];
  longint      after_cycles [SLOT_DEPTH];
  int          before_count = 0;
  int          after_count = 0;

  always @(posedge clk) begin
    if (monitors_on && trig_valid) begin
      last_progress = cycle;
      if (!restarted) begin
        if (before_count + 1 >= int'(expect_words[0]))
          fail($sformatf("unexpected primitive %0s before the restart", primitive_text(trig_data)));
        else if (trig_data !== expect_words[before_count + 2])
          fail($sformatf("stream slot %0d before the restart: got %0s, expected %0s", before_count + 1,
                         primitive_text(trig_data), primitive_text(expect_words[before_count + 2])));
        before_count++;
      end
      else if (after_count < SLOT_DEPTH) begin
        after_words[after_count] = trig_data;
        after_cycles[after_count] = cycle;
        after_count++;
      end
    end
  end

  // vectors
  task automatic load_vectors();
    lane0_words[0] = MISSING;
    lane1_words[0] = MISSING;
    lane2_words[0] = MISSING;
    lane3_words[0] = MISSING;
    $readmemh({vector_dir, "/lane0.hex"}, lane0_words);
    $readmemh({vector_dir, "/lane1.hex"}, lane1_words);
    $readmemh({vector_dir, "/lane2.hex"}, lane2_words);
    $readmemh({vector_dir, "/lane3.hex"}, lane3_words);
    for (int n = 0; n < LANES; n++) begin
      if (lane_entry(n, 0) == MISSING || lane_entry(n, 0) >= LANE_DEPTH) begin
        fail($sformatf("cannot read %0s/lane%0d.hex", vector_dir, n));
        finish_run();
      end
      lane_count[n] = int'(lane_entry(n, 0));
    end
    expect_words[0] = '1;
    skewed_down[0] = '1;
    skewed_all[0] = '1;
    skewed_map[0] = '1;
    $readmemh({vector_dir, "/expect.hex"}, expect_words);
    $readmemh({vector_dir, "/skewed_down.hex"}, skewed_down);
    $readmemh({vector_dir, "/skewed_all.hex"}, skewed_all);
    $readmemh({vector_dir, "/skewed_map.hex"}, skewed_map);
    if (expect_words[0] == '1 || expect_words[0] >= SLOT_DEPTH || skewed_down[0] >= SLOT_DEPTH
        || skewed_all[0] >= SLOT_DEPTH || skewed_map[0] >= SLOT_DEPTH) begin
      fail($sformatf("cannot read the expected primitives in %0s", vector_dir));
      finish_run();
    end
  endtask

  task automatic clk_step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 4.0);
  endtask

  // register port master
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    cfg_step();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    waited = 0;
    do begin
      cfg_step();
      waited++;
      if (!cfg_rst_n)
        waited = 0;
    end while (!reg_ack && waited <= ACK_CYCLES);
    rdata = reg_rdata;
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for the %0s of %04h", write ? "write" : "read", address));
      finish_run();
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      cfg_step();
      waited++;
    end while (reg_ack && waited <= ACK_CYCLES);
    if (reg_ack) begin
      fail($sformatf("reg_ack stays high after the request to %04h fell", address));
      finish_run();
    end
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_access(1'b0, address, '0, data);
    if (data !== expected)
      fail($sformatf("register %04h read %08h, expected %08h", address, data, expected));
  endtask

  logic [47:0] config_words [CONFIG_DEPTH];

  task automatic load_config();
    config_words[0] = MISSING;
    $readmemh({vector_dir, "/config.hex"}, config_words);
    if (config_words[0] == MISSING || config_words[0] >= CONFIG_DEPTH) begin
      fail($sformatf("cannot read %0s/config.hex", vector_dir));
      finish_run();
    end
    for (int i = 1; i <= int'(config_words[0]); i++)
      reg_write_word(config_words[i][47:32], config_words[i][31:0]);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #(period_ns * 0.3);
    monitors_on = 1'b1;
    repeat (4) @(posedge cfg_clk);
    #(CFG_PERIOD_NS * 0.37);
    rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.61);
    cfg_rst_n = 1'b1;
  endtask

  // skew and restart
  task automatic wait_restart_point();
    int widest;
    widest = 0;
    last_progress = cycle;
    forever begin
      clk_step();
      if (restart_measure() > widest)
        widest = restart_measure();
      if (restart_measure() >= RESET_SPREAD)
        break;
      if (offered_slot(0) >= RESET_SLOT && restart_measure() >= widest)
        break;
      if (offered_slot(0) >= RESET_LATEST)
        break;
      if (lanes_done() || cycle - last_progress > STALL_LIMIT) begin
        fail("the lanes stopped before the restart point");
        finish_run();
      end
    end
    $display("restart at stream slots %0d %0d %0d %0d (spread %0d, %0s %0d before), %0d primitives before",
             offered_slot(0), offered_slot(1), offered_slot(2), offered_slot(3), slot_spread(),
             map_lead ? "widest lead of lane 1" : "widest", widest, before_count);
    $display("lane leads at the restart: lane 1 over lane 0 %0d slots, lane 3 over lane 2 %0d, lanes 2 and 3 over lane 0 %0d %0d",
             offered_slot(1) - offered_slot(0), offered_slot(3) - offered_slot(2), offered_slot(2) - offered_slot(0),
             offered_slot(3) - offered_slot(0));
    $display("FIGURE spread_at_restart %0d", slot_spread());
    $display("FIGURE lane1_lead_at_restart %0d", offered_slot(1) - offered_slot(0));
  endtask

  // common start slot by the start-up rule, from the stream slots of the first trailers after the restart
  function automatic int aligned_start();
    int latest;
    bit found;
    found = 1'b0;
    latest = 0;
    for (int i = 0; i < LANES && !found; i++) begin
      found = 1'b1;
      for (int j = 0; j < LANES; j++)
        if (((first_trailer[i] - first_trailer[j]) & 15) >= 8)
          found = 1'b0;
      if (found)
        latest = i;
    end
    return first_trailer[latest] + 1;
  endfunction

  task automatic check_after_restart();
    int start;
    int expected_count;
    int matched;
    int wrong;
    int down_like;
    int all_like;
    int map_like;
    int shown;

    last_progress = cycle;
    while (first_trailer[0] < 0 || first_trailer[1] < 0 || first_trailer[2] < 0 || first_trailer[3] < 0) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail("a lane took no trailer after the restart");
        finish_run();
      end
    end
    start = aligned_start();
    expected_count = int'(expect_words[0]) - start;
    $display("first trailers after the restart: stream slots %0d %0d %0d %0d, common start slot %0d = stream slot %0d",
             first_trailer[0], first_trailer[1], first_trailer[2], first_trailer[3], start & 15, start);

    last_progress = cycle;
    while (after_count < expected_count) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT)
        break;
    end
    repeat (DRAIN_CYCLES) @(posedge clk);

    // every primitive against the aligned one of its stream slot
    matched = 0;
    wrong = 0;
    down_like = 0;
    all_like = 0;
    map_like = 0;
    shown = 0;
    for (int k = 0; k < after_count && start + k < SLOT_DEPTH; k++) begin
      logic [31:0] expected;
      expected = start + k < int'(expect_words[0]) ? expect_words[start + k + 1] : 'x;
      if (after_words[k] === expected) begin
        matched++;
      end
      else begin
        wrong++;
        if (start + k < int'(skewed_down[0]) && after_words[k] === skewed_down[start + k + 1])
          down_like++;
        if (start + k < int'(skewed_all[0]) && after_words[k] === skewed_all[start + k + 1])
          all_like++;
        if (start + k < int'(skewed_map[0]) && after_words[k] === skewed_map[start + k + 1])
          map_like++;
        if (shown < 8) begin
          fail($sformatf("stream slot %0d (primitive %0d after the restart, cycle %0d): got %0s, expected %0s",
                         start + k, k, after_cycles[k], primitive_text(after_words[k]), primitive_text(expected)));
          shown++;
        end
      end
    end
    $display("after the restart: %0d primitives, %0d expected, %0d matched, %0d wrong", after_count,
             expected_count, matched, wrong);
    if (wrong > 0) begin
      fail($sformatf("%0d of %0d primitives after the restart differ from their stream slot's", wrong, after_count));
      $display("of these, %0d equal stream slot n of chambers 1 and 2 with slot n + 16 of chambers 3 and 4, %0d slot n of chamber 1 with slot n + 16 of chambers 2 to 4, %0d slot n of chambers 1 and 3 with slot n + 16 of chambers 2 and 4",
               down_like, all_like, map_like);
    end
    if (after_count == 0)
      fail("no primitive after the restart");
    else if (after_count != expected_count)
      fail($sformatf("%0d primitives after the restart, expected %0d (stream slots %0d to %0d)", after_count,
                     expected_count, start, int'(expect_words[0]) - 1));
    if (matched < CHECK_SLOTS)
      fail($sformatf("only %0d primitives after the restart matched, at least %0d needed", matched, CHECK_SLOTS));
    if (before_count == 0)
      fail("no primitive before the restart");
    $display("FIGURE primitives_before %0d", before_count);
    $display("FIGURE primitives_after %0d", after_count);
  endtask

  task automatic test_skew(input bit by_run);
    load_vectors();
    power_up();
    feeding = 1'b1;
    load_config();
    wait_restart_point();
    if (by_run) begin
      reg_write_word(ADDR_CONTROL, 32'd0);
      restarted = 1'b1;
      reg_write_word(ADDR_CONTROL, 32'd1);
    end
    else begin
      @(posedge clk);
      #(period_ns * 0.37);
      rst_n = 1'b0;
      #(RESET_LOW_NS);
      restarted = 1'b1;
      rst_n = 1'b1;
    end
    check_after_restart();
  endtask

  // register reads that meet cfg_rst_n
  int reads = 0;
  int acked_before = 0;
  int acked_after = 0;
  int not_acked = 0;
  int wrong_reads = 0;

  task automatic restart_config(input bit rewrite);
    cfg_step();
    if (rewrite)
      reg_write_word(ADDR_PAIR_SUM, PAIR_SUM_VALUE);
  endtask

  // the fall of cfg_rst_n lands offset ns after edge R, the first edge that samples reg_req high
  task automatic read_meets_reset(input logic [15:0] address, input logic [31:0] expected, input real offset);
    realtime request_edge;
    realtime fall_at;
    bit      fallen;
    bit      released;
    int      waited;

    cfg_step();
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    request_edge = cfg_rise_at + CFG_PERIOD_NS;
    fall_at = request_edge + offset;
    released = 1'b0;
    fork
      begin
        #(fall_at - $realtime);
        cfg_rst_n = 1'b0;
        #(RESET_LOW_NS);
        cfg_rst_n = 1'b1;
        released = 1'b1;
      end
    join_none
    reads++;

    // The master takes an acknowledge seen at an edge. At the first edge that finds cfg_rst_n low without one
    // it drops the request, as its own reset would.
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      fallen = fall_at < $realtime;
      #(CFG_PERIOD_NS / 4.0);
      waited++;
      if (reg_ack) begin
        if (fallen)
          acked_after++;
        else
          acked_before++;
        if (reg_rdata !== expected) begin
          wrong_reads++;
          if (wrong_reads <= 6)
            fail($sformatf("read of %04h with cfg_rst_n falling %0.1f ns after edge R: acknowledged %0.1f ns after the fall with reg_rdata %08h, expected %08h",
                           address, offset, cfg_rise_at - fall_at, reg_rdata, expected));
        end
        break;
      end
      if (fallen) begin
        not_acked++;
        break;
      end
      if (waited > ACK_CYCLES) begin
        fail($sformatf("no reg_ack for the read of %04h", address));
        finish_run();
      end
    end
    reg_req = 1'b0;
    wait (released);
    repeat (2) cfg_step();
    if (reg_ack)
      fail($sformatf("reg_ack high after the reset during the read of %04h", address));
  endtask

  // edges from R to the acknowledge of an undisturbed read, which the sweep spans with one cycle to spare
  task automatic read_latency(input logic [15:0] address, output int edges);
    realtime requested;
    cfg_step();
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    requested = cfg_rise_at + CFG_PERIOD_NS;
    edges = 0;
    do begin
      cfg_step();
      edges++;
    end while (!reg_ack && edges <= ACK_CYCLES);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for the read of %04h", address));
      finish_run();
    end
    edges = int'((cfg_rise_at - requested) / CFG_PERIOD_NS + 0.5);
    reg_req = 1'b0;
    repeat (2) cfg_step();
  endtask

  task automatic sweep_read(input logic [15:0] address, input logic [31:0] expected, input bit rewrite);
    int edges;
    int steps;
    int counts [5];
    read_latency(address, edges);
    counts = '{reads, acked_before, acked_after, not_acked, wrong_reads};
    steps = int'((edges + 1) * CFG_PERIOD_NS / 0.5);
    for (int step = 0; step < steps; step++) begin
      read_meets_reset(address, expected, 0.1 + 0.5 * step);
      restart_config(rewrite);
    end
    $display("reads of %04h (undisturbed acknowledge at edge R + %0d): %0d, %0d acknowledged before the fall, %0d after it, %0d not acknowledged, %0d wrong",
             address, edges, reads - counts[0], acked_before - counts[1], acked_after - counts[2],
             not_acked - counts[3], wrong_reads - counts[4]);
  endtask

  task automatic test_read_reset();
    power_up();
    reg_write_word(ADDR_PAIR_SUM, PAIR_SUM_VALUE);
    reg_check(ADDR_PAIR_SUM, PAIR_SUM_VALUE);
    reg_write_word(ADDR_ROAD0 + 2 * ROAD_ENTRY, ROAD_VALUE[31:0]);
    reg_write_word(ADDR_ROAD0 + 2 * ROAD_ENTRY + 1, {16'h0, ROAD_VALUE[47:32]});
    reg_check(ADDR_ROAD0 + 2 * ROAD_ENTRY, ROAD_VALUE[31:0]);
    reg_check(ADDR_ID, ID_VALUE);

    sweep_read(ADDR_PAIR_SUM, PAIR_SUM_VALUE, 1'b1);
    sweep_read(ADDR_ID, ID_VALUE, 1'b0);
    sweep_read(ADDR_ROAD0 + 2 * ROAD_ENTRY, ROAD_VALUE[31:0], 1'b0);

    // the last sweeps rewrite nothing, so PAIR_SUM is back at its reset value and the road table unchanged
    reg_check(ADDR_PAIR_SUM, PAIR_SUM_RESET);
    reg_check(ADDR_ROAD0 + 2 * ROAD_ENTRY, ROAD_VALUE[31:0]);

    $display("%0d reads: %0d acknowledged before the fall, %0d after it, %0d not acknowledged, %0d with wrong data",
             reads, acked_before, acked_after, not_acked, wrong_reads);
    $display("FIGURE reads_acknowledged_after_fall %0d", acked_after);
    $display("FIGURE reg_ack_pulses_without_level %0d", ack_pulses - ack_levels);
    if (wrong_reads > 0)
      fail($sformatf("%0d acknowledged reads returned wrong data", wrong_reads));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vector_dir));
    case (test_name)
      "skew_restart": test_skew(1'b0);
      "skew_run_enable": test_skew(1'b1);
      "skew_restart_map": begin
        map_lead = 1'b1;
        test_skew(1'b0);
      end
      "skew_run_enable_map": begin
        map_lead = 1'b1;
        test_skew(1'b1);
      end
      "read_reset": begin
        period_ns = 7.142;
        test_read_reset();
      end
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    finish_run();
  end

endmodule
