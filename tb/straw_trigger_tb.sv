`timescale 1ns/1ps

module straw_trigger_tb;

  localparam int LANES = 4;
  localparam int LANE_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 1024;
  localparam int SCRIPT_DEPTH = 4096;
  localparam real CFG_PERIOD_NS = 25.0;
  localparam real CFG_PHASE_NS = 3.3;
  localparam int RESET_EDGES = 4;
  localparam int READY_EDGES = 6;
  localparam int ACK_CYCLES = 16;
  localparam int REG_TIMEOUT = 200;
  localparam int STALL_LIMIT = 4000;
  localparam int DRAIN_CYCLES = 300;
  localparam int WINDOW_START_WORDS = 64;
  localparam int WINDOW_CYCLES = 2048;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam logic [47:0] MISSING = '1;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [31:0] ID_VALUE = 32'h5354_0001;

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
  string   test_name = "workload";
  string   case_root = "tests/cases/bench";
  string   case_dir = "";
  int      seed = 1;
  real     period_ns = 7.142;
  realtime clk_rise_at = 0.0;
  realtime cfg_rise_at = 0.0;
  longint  cycle = 0;
  int      errors = 0;
  bit      monitors_on = 1'b0;
  bit      quiet = 1'b0;
  bit      finished = 1'b0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_rise_at = $realtime;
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
  // a repeated check prints its first three failures and is counted after that
  int kind_errors [string];
  int printed = 0;

  function automatic void fail(input string message, input string kind = "");
    errors++;
    if (kind != "") begin
      if (!kind_errors.exists(kind))
        kind_errors[kind] = 0;
      kind_errors[kind]++;
      if (kind_errors[kind] > 3)
        return;
    end
    if (printed < 60)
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
      foreach (kind_errors[kind])
        if (kind_errors[kind] > 3)
          $display("%0d failures of the %0s check", kind_errors[kind], kind);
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

  // pass-through check: readout_out equals readout_in of exactly two edges earlier
  logic [129:0] readout_newer = '0;
  logic [129:0] readout_older = '0;
  int           readout_filled = 0;
  longint       readout_checked = 0;

  always @(posedge clk) begin
    if (readout_filled >= 2) begin
      readout_checked++;
      if (readout_out !== readout_older)
        fail($sformatf("readout_out %h, expected %h", readout_out, readout_older), "pass-through");
    end
    readout_older = readout_newer;
    readout_newer = readout_in;
    if (readout_filled < 2)
      readout_filled++;
    readout_in <= {$urandom, $urandom, $urandom, $urandom, $urandom} >> 30;
  end

  // port outputs move only at their own clock edge
  always @(hit_ready or trig_valid or trig_data) begin
    if (monitors_on && $realtime != clk_rise_at)
      fail($sformatf("hit_ready %b, trig_valid %b or trig_data changed between clk edges", hit_ready, trig_valid),
           "clk edge");
  end

  always @(reg_ack) begin
    if (monitors_on && $realtime != cfg_rise_at)
      fail("reg_ack changed between cfg_clk edges", "cfg_clk edge");
  end

  // quiet periods: data path in reset or held by CONTROL.run
  always @(posedge clk) begin
    if (monitors_on && quiet) begin
      if (hit_ready != 4'b0000)
        fail($sformatf("hit_ready %b while the data path is in reset", hit_ready), "reset hit_ready");
      if (trig_valid)
        fail("trig_valid while the data path is in reset", "reset trig_valid");
    end
  end

  // register port protocol
  logic        ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(posedge reg_ack) begin
    if (monitors_on) begin
      if (!cfg_rst_n)
        fail("reg_ack rose while cfg_rst_n is asserted");
      if (!reg_req)
        fail("reg_ack rose without a request");
    end
  end

  always @(negedge reg_ack) begin
    if (monitors_on && reg_req && cfg_rst_n)
      fail("reg_ack fell while the request was still held");
  end

  always @(posedge cfg_clk) begin
    if (monitors_on && reg_ack && ack_before && reg_rdata !== rdata_before)
      fail("reg_rdata changed while reg_ack was high", "read data hold");
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // lane drivers
  logic [47:0] lane0_words [LANE_DEPTH];
  logic [47:0] lane1_words [LANE_DEPTH];
  logic [47:0] lane2_words [LANE_DEPTH];
  logic [47:0] lane3_words [LANE_DEPTH];
  int          lane_count [LANES] = '{default: 0};
  int          lane_index [LANES] = '{default: 1};
  int          lane_gap [LANES] = '{default: 0};
  int          lane_generation [LANES] = '{default: 0};
  int          lane_started [LANES] = '{default: 0};
  longint      lane_phase_accepted [LANES] = '{default: 0};
  longint      last_progress = 0;

  function automatic logic [47:0] lane_entry(input int lane, input int index);
    case (lane)
      0: return lane0_words[index];
      1: return lane1_words[index];
      2: return lane2_words[index];
      default: return lane3_words[index];
    endcase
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
    next_valid = hit_valid;
    next_data = hit_data;
    for (int n = 0; n < LANES; n++) begin
      if (hit_valid[n] && hit_ready[n]) begin
        lane_phase_accepted[n]++;
        last_progress = cycle;
        if (lane_started[n] == lane_generation[n]) begin
          lane_index[n]++;
          lane_gap[n] = -1;
        end
      end
      if (lane_started[n] != lane_generation[n]) begin
        lane_started[n] = lane_generation[n];
        lane_count[n] = int'(lane_entry(n, 0));
        lane_index[n] = 1;
        lane_gap[n] = -1;
        lane_phase_accepted[n] = 0;
      end
      if (lane_index[n] > lane_count[n]) begin
        next_valid[n] = 1'b0;
      end
      else begin
        entry = lane_entry(n, lane_index[n]);
        if (lane_gap[n] < 0)
          lane_gap[n] = int'(entry[47:32]);
        if (lane_gap[n] > 0) begin
          next_valid[n] = 1'b0;
          lane_gap[n]--;
        end
        else begin
          next_valid[n] = 1'b1;
          next_data[32*n +: 32] = entry[31:0];
        end
      end
    end
    hit_valid <= next_valid;
    hit_data <= next_data;
  end

  // primitive monitor
  logic [31:0] expect_words [EXPECT_DEPTH];
  int          expect_count = 0;
  int          expect_generation = 0;
  int          expect_started = 0;
  int          primitive_index = 0;
  longint      primitives_checked = 0;

  always @(posedge clk) begin
    if (expect_started != expect_generation) begin
      expect_started = expect_generation;
      expect_count = int'(expect_words[0]);
      primitive_index = 0;
    end
    if (monitors_on && trig_valid) begin
      last_progress = cycle;
      if (primitive_index >= expect_count)
        fail($sformatf("unexpected primitive %0d: %0s", primitive_index, primitive_text(trig_data)));
      else if (trig_data !== expect_words[primitive_index + 1])
        fail($sformatf("primitive %0d: got %0s, expected %0s", primitive_index, primitive_text(trig_data),
                       primitive_text(expect_words[primitive_index + 1])));
      else
        primitives_checked++;
      primitive_index++;
    end
  end

  // case files
  function automatic string case_file(input string name);
    return {case_dir, "/", name, ".hex"};
  endfunction

  task automatic load_lanes(input string phase);
    lane0_words[0] = MISSING;
    lane1_words[0] = MISSING;
    lane2_words[0] = MISSING;
    lane3_words[0] = MISSING;
    $readmemh(case_file({phase, "_lane0"}), lane0_words);
    $readmemh(case_file({phase, "_lane1"}), lane1_words);
    $readmemh(case_file({phase, "_lane2"}), lane2_words);
    $readmemh(case_file({phase, "_lane3"}), lane3_words);
    for (int n = 0; n < LANES; n++)
      if (lane_entry(n, 0) == MISSING || lane_entry(n, 0) >= LANE_DEPTH)
        fail($sformatf("cannot read %0s", case_file($sformatf("%0s_lane%0d", phase, n))));
  endtask

  task automatic load_expect(input string phase);
    logic [31:0] count;
    expect_words[0] = '1;
    $readmemh(case_file({phase, "_expect"}), expect_words);
    count = expect_words[0];
    if (count == '1 || count >= EXPECT_DEPTH) begin
      fail($sformatf("cannot read %0s", case_file({phase, "_expect"})));
      expect_words[0] = '0;
    end
  endtask

  // lanes and expected primitives switch together at a clock edge
  task automatic start_phase(input string phase);
    load_lanes(phase);
    load_expect(phase);
    clk_step();
    expect_generation++;
    for (int n = 0; n < LANES; n++)
      lane_generation[n]++;
    clk_step();
  endtask

  // the bench drives and samples a quarter period after an edge, so no input changes at an edge the block samples
  task automatic clk_step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 4.0);
  endtask

  // outside a request the block must ignore reg_write, reg_addr and reg_wdata, so they carry noise then
  bit     reg_busy = 1'b0;
  longint reg_accesses = 0;

  always @(negedge cfg_clk) begin
    if (!reg_busy) begin
      reg_write = $urandom_range(1);
      reg_addr = $urandom;
      reg_wdata = $urandom;
    end
  end

  // register port master
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int slack = 0);
    int waited;
    cfg_step();
    reg_busy = 1'b1;
    reg_accesses++;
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
    end while (!reg_ack && waited <= REG_TIMEOUT);
    rdata = reg_rdata;
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for the %0s of %04h", write ? "write" : "read", address));
      finish_run();
    end
    if (waited > ACK_CYCLES + slack + 1)
      fail($sformatf("reg_ack for %04h came %0d cfg_clk cycles after the request", address, waited - 1),
           "acknowledge time");
    if (write && rdata !== '0)
      fail($sformatf("reg_rdata %08h on the acknowledge of a write to %04h", rdata, address));
    // the master may hold the request after the acknowledge; reg_ack must stay high until it falls
    if ($urandom_range(3) == 0) begin
      repeat (1 + $urandom_range(1)) begin
        cfg_step();
        if (!reg_ack)
          fail($sformatf("reg_ack fell while the request to %04h was held", address));
      end
    end
    reg_req = 1'b0;
    reg_busy = 1'b0;
    waited = 0;
    do begin
      cfg_step();
      waited++;
    end while (reg_ack && waited <= REG_TIMEOUT);
    if (reg_ack) begin
      fail($sformatf("reg_ack stays high after the request to %04h fell", address));
      finish_run();
    end
    if (waited != 1)
      fail($sformatf("reg_ack fell %0d cfg_clk edges after reg_req was sampled low, not at that edge", waited - 1),
           "acknowledge release");
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_access(1'b0, address, '0, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %04h read %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  // register scripts: {op, address, data, mask}, op 0 writes, op 1 reads and compares
  logic [95:0] script_words [SCRIPT_DEPTH];

  task automatic run_script(input string name);
    int count;
    logic [95:0] entry;
    script_words[0] = '1;
    $readmemh(case_file(name), script_words);
    if (script_words[0] == '1 || script_words[0] >= SCRIPT_DEPTH) begin
      fail($sformatf("cannot read %0s", case_file(name)));
      return;
    end
    count = int'(script_words[0]);
    for (int i = 1; i <= count; i++) begin
      entry = script_words[i];
      if (entry[95:92] == 4'd0)
        reg_write_word(entry[79:64], entry[63:32]);
      else
        reg_check(entry[79:64], entry[63:32], entry[31:0]);
    end
  endtask

  longint ready_high_at [LANES] = '{default: -1};

  always @(posedge clk) begin
    for (int n = 0; n < LANES; n++)
      if (hit_ready[n])
        ready_high_at[n] = cycle;
  end

  // control
  task automatic set_run(input bit value);
    if (value) begin
      longint requested;
      quiet = 1'b0;
      requested = cycle;
      reg_write_word(ADDR_CONTROL, 32'd1);
      repeat (READY_EDGES + 1) @(posedge clk);
      for (int n = 0; n < LANES; n++)
        if (ready_high_at[n] < requested)
          fail($sformatf("hit_ready[%0d] not raised after CONTROL.run was set", n));
    end
    else begin
      reg_write_word(ADDR_CONTROL, 32'd0);
      if (hit_ready != 4'b0000 || trig_valid)
        fail($sformatf("hit_ready %b trig_valid %b after the write of CONTROL.run = 0", hit_ready, trig_valid));
      quiet = 1'b1;
    end
  endtask

  // the handshake outputs must be low within RESET_EDGES clk edges, and stay low from then on
  task automatic expect_quiet(input string cause);
    int dropped;
    dropped = 0;
    for (int edges = 1; edges <= RESET_EDGES; edges++) begin
      clk_step();
      if (dropped == 0 && hit_ready == 4'b0000 && !trig_valid)
        dropped = edges;
    end
    if (hit_ready != 4'b0000 || trig_valid)
      fail($sformatf("hit_ready %b trig_valid %b still high %0d clk edges after %0s", hit_ready, trig_valid,
                     RESET_EDGES, cause));
    else
      $display("handshake outputs low at clk edge %0d after %0s", dropped, cause);
    quiet = 1'b1;
  endtask

  // after the last reset condition ends every lane raises hit_ready within READY_EDGES clk edges
  task automatic expect_ready(input string cause);
    logic [3:0] seen;
    seen = '0;
    for (int edges = 1; edges <= READY_EDGES; edges++) begin
      clk_step();
      seen |= hit_ready;
    end
    if (seen != 4'b1111)
      fail($sformatf("hit_ready %b not raised within %0d clk edges after %0s", seen, READY_EDGES, cause));
  endtask

  // mid-traffic point: lane 0 has sent the given number of words and waited the given number of cycles
  logic [47:0] point_words [4];

  task automatic wait_reset_point();
    point_words[0] = MISSING;
    $readmemh(case_file("reset_point"), point_words);
    if (point_words[0] != 3) begin
      fail($sformatf("cannot read %0s", case_file("reset_point")));
      finish_run();
    end
    last_progress = cycle;
    while (lane_phase_accepted[0] < longint'(point_words[1])) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("stalled before lane 0 word %0d", point_words[1]));
        finish_run();
      end
    end
    repeat (int'(point_words[2])) @(posedge clk);
    if (primitive_index < int'(point_words[3]))
      fail($sformatf("only %0d primitives before the mid-traffic step", primitive_index));
    if (lane_phase_accepted[0] != longint'(point_words[1]) || lanes_done())
      fail("the lanes are not in mid-traffic at the reset point");
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    quiet = 1'b1;
    repeat (12) @(posedge clk);
    #(period_ns * 0.3);
    monitors_on = 1'b1;
    if (hit_ready != 4'b0000 || trig_valid || reg_ack)
      fail("handshake outputs not low in the power-up reset");
    repeat (4) @(posedge cfg_clk);
    #(CFG_PERIOD_NS * 0.37);
    rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.61);
    cfg_rst_n = 1'b1;
  endtask

  // wait for every lane to finish and every expected primitive, then for silence
  task automatic finish_phase(input string phase);
    last_progress = cycle;
    while (!(lanes_done() && primitive_index >= expect_count)) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("%0s stalled: primitives %0d of %0d", phase, primitive_index, expect_count));
        for (int n = 0; n < LANES; n++)
          $display("  lane %0d: word %0d of %0d, hit_valid %b hit_ready %b", n, lane_index[n], lane_count[n],
                   hit_valid[n], hit_ready[n]);
        finish_run();
      end
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    $display("%0s: %0d words accepted (%0d %0d %0d %0d), %0d primitives matched", phase,
             lane_phase_accepted[0] + lane_phase_accepted[1] + lane_phase_accepted[2] + lane_phase_accepted[3],
             lane_phase_accepted[0], lane_phase_accepted[1], lane_phase_accepted[2], lane_phase_accepted[3],
             primitive_index);
  endtask

  task automatic wait_primitives(input int count);
    last_progress = cycle;
    while (primitive_index < count) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("stalled before primitive %0d", count));
        finish_run();
      end
    end
    if (lanes_done())
      fail("the lanes ran out of words before the mid-traffic step");
  endtask

  // tests
  task automatic start_running();
    power_up();
    run_script("config");
    set_run(1'b1);
  endtask

  task automatic test_workload();
    longint window_accepted;
    realtime window_start;
    int low_cycles;
    start_running();
    start_phase("p1");
    wait (lane_phase_accepted[0] >= WINDOW_START_WORDS && lane_phase_accepted[1] >= WINDOW_START_WORDS &&
          lane_phase_accepted[2] >= WINDOW_START_WORDS && lane_phase_accepted[3] >= WINDOW_START_WORDS);
    @(posedge clk);
    window_start = $realtime;
    window_accepted = 0;
    low_cycles = 0;
    for (int i = 0; i < WINDOW_CYCLES; i++) begin
      #(period_ns / 4.0);
      if (hit_valid != 4'b1111)
        fail("a lane ran out of words inside the measurement window");
      if (hit_ready != 4'b1111)
        low_cycles++;
      window_accepted += $countones(hit_valid & hit_ready);
      @(posedge clk);
    end
    $display("FIGURE hits_per_cycle %0.3f", real'(window_accepted) / real'(WINDOW_CYCLES));
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (low_cycles != 0)
      fail($sformatf("hit_ready fell in %0d of %0d window cycles", low_cycles, WINDOW_CYCLES));
    finish_phase("p1");
    run_script("p1_counters");
  endtask

  task automatic test_registers();
    power_up();
    run_script("registers");
    run_script("config");
    set_run(1'b1);
    start_phase("p1");
    wait_primitives(1);
    run_script("during");
    if (lanes_done())
      fail("the traffic ended before the road-table accesses did");
    finish_phase("p1");
    run_script("p1_counters");
  endtask

  // rst_n in mid-flight, with the next phase offered from the cycle before the release
  task automatic datapath_reset(input bit mid_traffic);
    if (mid_traffic && lanes_done())
      fail("the lanes ran out of words before the reset");
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    expect_quiet("rst_n fell");
    run_script("in_reset");
    load_lanes("p2");
    load_expect("p2");
    repeat (20) clk_step();
    expect_generation++;
    for (int n = 0; n < LANES; n++)
      lane_generation[n]++;
    @(posedge clk);
    #(period_ns * 0.55);
    rst_n = 1'b1;
    quiet = 1'b0;
    fork
      expect_ready("rst_n rose");
      run_script("after_release");
    join
    finish_phase("p2");
    run_script("p2_counters");
  endtask

  task automatic test_reset_datapath();
    start_running();
    start_phase("p1");
    wait_reset_point();
    run_script("before");
    datapath_reset(1'b1);
    test_mode_reset();
  endtask

  // with test_mode high the reset synchronisers are bypassed, so rst_n clears the port handshake at once,
  // between clock edges; the edge monitors are off for this step
  task automatic test_mode_reset();
    monitors_on = 1'b0;
    clk_step();
    test_mode = 1'b1;
    clk_step();
    if (hit_ready != 4'b1111)
      fail($sformatf("hit_ready %b in test mode with both resets released", hit_ready));
    #(period_ns / 8.0);
    rst_n = 1'b0;
    #(period_ns / 8.0);
    if (hit_ready != 4'b0000 || trig_valid)
      fail($sformatf("hit_ready %b trig_valid %b a fraction of a cycle after rst_n fell in test mode", hit_ready,
                     trig_valid));
    clk_step();
    rst_n = 1'b1;
    test_mode = 1'b0;
    repeat (READY_EDGES) clk_step();
  endtask

  task automatic test_malformed();
    start_running();
    start_phase("p1");
    finish_phase("p1");
    run_script("p1_counters");
    datapath_reset(1'b0);
  endtask

  int reset_parity = 0;

  task automatic test_reset_config();
    logic [31:0] id;
    start_running();
    start_phase("p1");
    wait_reset_point();
    run_script("before");
    if (lanes_done())
      fail("the lanes ran out of words before the reset");
    @(posedge clk);
    #(period_ns * 0.43);
    reset_parity = reg_accesses % 2;
    cfg_rst_n = 1'b0;
    expect_quiet("cfg_rst_n fell");
    load_lanes("p2");
    load_expect("p2");
    fork
      reg_access(1'b0, ADDR_ID, '0, id, 3);
      begin
        repeat (10) @(posedge cfg_clk);
        clk_step();
        expect_generation++;
        for (int n = 0; n < LANES; n++)
          lane_generation[n]++;
        @(posedge clk);
        #(period_ns * 0.29);
        cfg_rst_n = 1'b1;
      end
    join
    if (id !== ID_VALUE)
      fail($sformatf("ID read held through the configuration reset gave %08h", id));
    run_script("cleared");
    repeat (100) @(posedge clk);
    if (lane_phase_accepted[0] + lane_phase_accepted[1] + lane_phase_accepted[2] + lane_phase_accepted[3] != 0)
      fail("hit words accepted on cleared configuration");
    run_script("config");
    set_run(1'b1);
    finish_phase("p2");
    run_script("p2_counters");

    // an idle configuration reset after the other parity of requests: nothing may be acknowledged unasked
    if (reg_accesses % 2 == reset_parity)
      reg_check(ADDR_ID, ID_VALUE, '1);
    config_reset_idle();
    run_script("cleared");
  endtask

  task automatic config_reset_idle();
    cfg_step();
    #(CFG_PERIOD_NS * 0.3);
    cfg_rst_n = 1'b0;
    expect_quiet("cfg_rst_n fell");
    repeat (6) @(posedge cfg_clk);
    #(CFG_PERIOD_NS * 0.45);
    cfg_rst_n = 1'b1;
    repeat (40) cfg_step();
  endtask

  task automatic test_run_enable();
    power_up();
    start_phase("p1");
    repeat (40) @(posedge cfg_clk);
    run_script("held");
    run_script("config");
    repeat (100) @(posedge clk);
    if (lane_phase_accepted[0] + lane_phase_accepted[1] + lane_phase_accepted[2] + lane_phase_accepted[3] != 0)
      fail("hit words accepted while CONTROL.run is 0");
    set_run(1'b1);
    finish_phase("p1");
    run_script("p1_counters");
    start_phase("p2");
    wait_reset_point();
    set_run(1'b0);
    run_script("stopped");
    start_phase("p3");
    repeat (100) @(posedge clk);
    if (lane_phase_accepted[0] + lane_phase_accepted[1] + lane_phase_accepted[2] + lane_phase_accepted[3] != 0)
      fail("hit words accepted while CONTROL.run is 0");
    set_run(1'b1);
    finish_phase("p3");
    run_script("p3_counters");
  endtask

  // rate window of a phase: lanes that keep hit_ready high while every lane is offered a word each cycle,
  // and lanes that must drop it
  logic [47:0] ready_words [5];

  task automatic watch_ready(input string phase);
    logic [3:0] hold_lanes;
    logic [3:0] stall_lanes;
    longint     from_words;
    longint     to_words;
    int         low_cycles [LANES];
    int         window_cycles;
    real        lowest;
    ready_words[0] = MISSING;
    $readmemh(case_file({phase, "_ready"}), ready_words);
    if (ready_words[0] != 4) begin
      fail($sformatf("cannot read %0s", case_file({phase, "_ready"})));
      return;
    end
    hold_lanes = ready_words[1][3:0];
    stall_lanes = ready_words[2][3:0];
    from_words = longint'(ready_words[3]);
    to_words = longint'(ready_words[4]);
    low_cycles = '{default: 0};
    window_cycles = 0;
    wait (lane_phase_accepted[0] >= from_words && lane_phase_accepted[1] >= from_words &&
          lane_phase_accepted[2] >= from_words && lane_phase_accepted[3] >= from_words);
    @(posedge clk);
    while (lane_phase_accepted[0] < to_words && lane_phase_accepted[1] < to_words &&
           lane_phase_accepted[2] < to_words && lane_phase_accepted[3] < to_words) begin
      #(period_ns / 4.0);
      window_cycles++;
      for (int n = 0; n < LANES; n++) begin
        if (hold_lanes[n] && !hit_valid[n])
          fail($sformatf("lane %0d not offered a word inside the %0s rate window", n, phase), "rate window");
        if (!hit_ready[n])
          low_cycles[n]++;
      end
      @(posedge clk);
    end
    if (window_cycles == 0) begin
      fail($sformatf("the %0s rate window is empty", phase));
      return;
    end
    lowest = 1.0;
    for (int n = 0; n < LANES; n++) begin
      if (hold_lanes[n] && real'(window_cycles - low_cycles[n]) / real'(window_cycles) < lowest)
        lowest = real'(window_cycles - low_cycles[n]) / real'(window_cycles);
      if (hold_lanes[n] && low_cycles[n] != 0)
        fail($sformatf("hit_ready[%0d] fell in %0d of %0d %0s window cycles", n, low_cycles[n], window_cycles,
                       phase));
      if (stall_lanes[n] && low_cycles[n] == 0)
        fail($sformatf("hit_ready[%0d] stayed high through %0d %0s window cycles beyond the rate condition", n,
                       window_cycles, phase));
    end
    if (hold_lanes != 4'b0000)
      $display("FIGURE %0s_ready_min %0.3f", phase, lowest);
    $display("FIGURE %0s_window_cycles %0d", phase, window_cycles);
    for (int n = 0; n < LANES; n++)
      $display("FIGURE %0s_ready_low_lane%0d %0d", phase, n, low_cycles[n]);
  endtask

  // flow control, then alternating long and short slots within the rate condition and beyond it, then the
  // chamber-2 map lane held behind a long search
  task automatic test_backpressure();
    start_running();
    start_phase("p1");
    finish_phase("p1");
    run_script("p1_counters");
    start_phase("p2");
    fork
      watch_ready("p2");
      finish_phase("p2");
    join
    run_script("p2_counters");
    start_phase("p3");
    fork
      watch_ready("p3");
      finish_phase("p3");
    join
    run_script("p3_counters");
    start_phase("p4");
    finish_phase("p4");
    run_script("p4_counters");
  endtask

  task automatic test_traffic();
    start_running();
    start_phase("p1");
    finish_phase("p1");
    run_script("p1_counters");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($urandom(seed));
    case_dir = test_name == "random" ? $sformatf("%0s/random_seed%0d", case_root, seed)
                                      : {case_root, "/", test_name};
    $display("test %0s, clk period %0.3f ns, cases in %0s", test_name, period_ns, case_dir);
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "reset_datapath": test_reset_datapath();
      "malformed": test_malformed();
      "reset_config": test_reset_config();
      "run_enable": test_run_enable();
      "backpressure": test_backpressure();
      "candidates", "views", "overflow", "random": test_traffic();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    $display("%0d primitives and %0d pass-through words checked", primitives_checked, readout_checked);
    finish_run();
  end

endmodule
