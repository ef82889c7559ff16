`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 7.142;
  localparam real CFG_PERIOD_NS = 25.0;
  localparam real CFG_PHASE_NS = 3.3;
  localparam int RESET_EDGES = 6;
  localparam int LANE_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 1024;
  localparam int SCRIPT_DEPTH = 4096;
  localparam int REG_TIMEOUT = 200;
  localparam int STALL_LIMIT = 4000;
  localparam int DRAIN_CYCLES = 200;
  localparam longint WATCHDOG_CYCLES = 300000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;

  // ports; the block's own state starts unknown, and data inputs carry X outside a transfer
  logic          clk;
  logic          cfg_clk;
  logic          rst_n;
  logic          cfg_rst_n;
  logic [127:0]  hit_data;
  logic [3:0]    hit_valid;
  wire  [3:0]    hit_ready;
  logic [129:0]  readout_in;
  wire  [129:0]  readout_out;
  wire           trig_valid;
  wire  [31:0]   trig_data;
  logic          reg_req;
  logic          reg_write;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  logic          scan_en;
  logic          test_mode;
  logic [7:0]    scan_in;
  wire  [7:0]    scan_out;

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

  string  test_name;
  string  case_root;
  string  case_dir;
  longint cycle;
  int     errors;
  int     unknown_count;
  bit     checking;
  bit     quiet;

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = !clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
    end
  end

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("FAIL %0s cycle %0d: %0s", test_name, cycle, message);
  endtask

  task automatic finish_run();
    $display("%0s: %0d unknown control outputs, %0d errors", test_name, unknown_count, errors);
    if (errors == 0)
      $display("PASS %0s", test_name);
    else
      $display("FAIL %0s", test_name);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  // control outputs sampled a quarter period after each edge of their clock
  always @(posedge clk) begin
    #(CLK_PERIOD_NS / 4.0);
    if (checking) begin
      if ($isunknown(hit_ready) || $isunknown(trig_valid) || $isunknown(scan_out)) begin
        unknown_count = unknown_count + 1;
        fail($sformatf("hit_ready %b trig_valid %b scan_out %b", hit_ready, trig_valid, scan_out));
      end
      else if (trig_valid && $isunknown(trig_data)) begin
        unknown_count = unknown_count + 1;
        fail($sformatf("trig_data %h with trig_valid", trig_data));
      end
      if (quiet && (hit_ready != 4'b0000 || trig_valid !== 1'b0))
        fail($sformatf("hit_ready %b trig_valid %b in reset", hit_ready, trig_valid));
    end
  end

  always @(posedge cfg_clk) begin
    #(CFG_PERIOD_NS / 4.0);
    if (checking) begin
      if ($isunknown(reg_ack)) begin
        unknown_count = unknown_count + 1;
        fail($sformatf("reg_ack %b", reg_ack));
      end
      else if (reg_ack && $isunknown(reg_rdata)) begin
        unknown_count = unknown_count + 1;
        fail($sformatf("reg_rdata %h with reg_ack", reg_rdata));
      end
    end
  end

  task automatic clk_step();
    @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 4.0);
  endtask

  // lane drivers: {gap[15:0], word[31:0]} after a count
  logic [47:0] lane0_words [LANE_DEPTH];
  logic [47:0] lane1_words [LANE_DEPTH];
  logic [47:0] lane2_words [LANE_DEPTH];
  logic [47:0] lane3_words [LANE_DEPTH];
  int          lane_count [4];
  int          lane_index [4];
  int          lane_gap [4];
  longint      lane_accepted [4];
  bit          lanes_on;
  longint      last_progress;

  function automatic logic [47:0] lane_entry(input int lane, input int index);
    case (lane)
      0: lane_entry = lane0_words[index];
      1: lane_entry = lane1_words[index];
      2: lane_entry = lane2_words[index];
      default: lane_entry = lane3_words[index];
    endcase
  endfunction

  function automatic bit lanes_done();
    lanes_done = 1'b1;
    for (int n = 0; n < 4; n++)
      if (lane_index[n] <= lane_count[n])
        lanes_done = 1'b0;
  endfunction

  task automatic load_lanes(input string phase);
    lane0_words[0] = '1;
    lane1_words[0] = '1;
    lane2_words[0] = '1;
    lane3_words[0] = '1;
    $readmemh({case_dir, "/", phase, "_lane0.hex"}, lane0_words);
    $readmemh({case_dir, "/", phase, "_lane1.hex"}, lane1_words);
    $readmemh({case_dir, "/", phase, "_lane2.hex"}, lane2_words);
    $readmemh({case_dir, "/", phase, "_lane3.hex"}, lane3_words);
    for (int n = 0; n < 4; n++) begin
      if (lane_entry(n, 0) >= LANE_DEPTH) begin
        fail($sformatf("cannot read %0s/%0s_lane%0d.hex", case_dir, phase, n));
        finish_run();
      end
      lane_count[n] = int'(lane_entry(n, 0));
      lane_index[n] = 1;
      lane_gap[n] = -1;
      lane_accepted[n] = 0;
    end
  endtask

  always @(posedge clk) begin
    logic [3:0]   next_valid;
    logic [127:0] next_data;
    logic [47:0]  entry;
    next_valid = 4'b0000;
    next_data = 'x;
    for (int n = 0; n < 4; n++) begin
      if (lanes_on && hit_valid[n] === 1'b1 && hit_ready[n] === 1'b1) begin
        lane_accepted[n] = lane_accepted[n] + 1;
        lane_index[n] = lane_index[n] + 1;
        lane_gap[n] = -1;
        last_progress = cycle;
      end
      if (lanes_on && lane_index[n] <= lane_count[n]) begin
        entry = lane_entry(n, lane_index[n]);
        if (lane_gap[n] < 0)
          lane_gap[n] = int'(entry[47:32]);
        if (lane_gap[n] > 0) begin
          lane_gap[n] = lane_gap[n] - 1;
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

  // primitive monitor against the model's primitives
  logic [31:0] expect_words [EXPECT_DEPTH];
  int          expect_count;
  int          primitive_index;

  task automatic load_expect(input string phase);
    expect_words[0] = '1;
    $readmemh({case_dir, "/", phase, "_expect.hex"}, expect_words);
    if (expect_words[0] >= EXPECT_DEPTH) begin
      fail($sformatf("cannot read %0s/%0s_expect.hex", case_dir, phase));
      finish_run();
    end
    expect_count = int'(expect_words[0]);
    primitive_index = 0;
  endtask

  always @(posedge clk) begin
    #(CLK_PERIOD_NS / 4.0);
    if (checking && trig_valid === 1'b1) begin
      last_progress = cycle;
      if (primitive_index >= expect_count)
        fail($sformatf("unexpected primitive %08h", trig_data));
      else if (trig_data !== expect_words[primitive_index + 1])
        fail($sformatf("primitive %0d: got %08h, expected %08h", primitive_index, trig_data,
                       expect_words[primitive_index + 1]));
      primitive_index = primitive_index + 1;
    end
  end

  // register port master; request fields carry X outside a request
  bit reg_busy;

  always @(negedge cfg_clk) begin
    if (!reg_busy) begin
      reg_write = 1'bx;
      reg_addr = 'x;
      reg_wdata = 'x;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    cfg_step();
    reg_busy = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    waited = 0;
    while (reg_ack !== 1'b1 && waited <= REG_TIMEOUT) begin
      cfg_step();
      waited = waited + 1;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_busy = 1'b0;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for %04h", address));
      finish_run();
    end
    waited = 0;
    while (reg_ack !== 1'b0 && waited <= REG_TIMEOUT) begin
      cfg_step();
      waited = waited + 1;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays %b after the request to %04h", reg_ack, address));
      finish_run();
    end
  endtask

  // register scripts: {op, address, data, mask}, op 0 writes, op 1 reads and compares
  logic [95:0] script_words [SCRIPT_DEPTH];

  task automatic run_script(input string name);
    run_script_file({case_dir, "/", name, ".hex"});
  endtask

  task automatic run_script_file(input string path);
    logic [95:0] entry;
    logic [31:0] data;
    script_words[0] = '1;
    $readmemh(path, script_words);
    if (script_words[0] >= SCRIPT_DEPTH) begin
      fail($sformatf("cannot read %0s", path));
      finish_run();
    end
    for (int i = 1; i <= int'(script_words[0]); i++) begin
      entry = script_words[i];
      reg_access(entry[95:92] == 4'd0, entry[79:64], entry[63:32], data);
      if (entry[95:92] != 4'd0 && (data & entry[31:0]) !== (entry[63:32] & entry[31:0]))
        fail($sformatf("register %04h read %08h, expected %08h", entry[79:64], data, entry[63:32]));
    end
  endtask

  task automatic set_run(input bit value);
    logic [31:0] unused;
    reg_access(1'b1, ADDR_CONTROL, {31'd0, value}, unused);
  endtask

  // reset from the unknown start: every control output known and low once the reset has acted
  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    hit_valid = 4'b0000;
    hit_data = 'x;
    readout_in = 'x;
    reg_req = 1'b0;
    reg_busy = 1'b0;
    lanes_on = 1'b0;
    checking = 1'b0;
    quiet = 1'b1;
    repeat (RESET_EDGES) @(posedge clk);
    checking = 1'b1;
    repeat (4) @(posedge cfg_clk);
    #(CFG_PERIOD_NS * 0.37);
    rst_n = 1'b1;
    @(posedge clk);
    #(CLK_PERIOD_NS * 0.61);
    cfg_rst_n = 1'b1;
  endtask

  task automatic start_traffic(input string phase);
    load_lanes(phase);
    load_expect(phase);
    clk_step();
    lanes_on = 1'b1;
    last_progress = cycle;
  endtask

  task automatic finish_phase(input string phase);
    last_progress = cycle;
    while (!(lanes_done() && primitive_index >= expect_count)) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("%0s stalled: primitives %0d of %0d", phase, primitive_index, expect_count));
        finish_run();
      end
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    $display("%0s %0s: %0d words accepted, %0d primitives matched", test_name, phase,
             lane_accepted[0] + lane_accepted[1] + lane_accepted[2] + lane_accepted[3], primitive_index);
  endtask

  // lane 0 has taken the given number of words of the first phase
  task automatic wait_words(input longint words);
    last_progress = cycle;
    while (lane_accepted[0] < words) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail("stalled before the mid-traffic reset");
        finish_run();
      end
    end
  endtask

  // mid-traffic point of the case: lane 0 has taken the given words and waited the given cycles
  logic [47:0] point_words [4];

  task automatic wait_reset_point();
    point_words[0] = '1;
    $readmemh({case_dir, "/reset_point.hex"}, point_words);
    if (point_words[0] != 48'd3) begin
      fail($sformatf("cannot read %0s/reset_point.hex", case_dir));
      finish_run();
    end
    wait_words(longint'(point_words[1]));
    repeat (int'(point_words[2])) @(posedge clk);
    if (lanes_done())
      fail("the lanes ran out of words before the reset");
  endtask

  task automatic expect_quiet();
    repeat (RESET_EDGES) clk_step();
    quiet = 1'b1;
    lanes_on = 1'b0;
  endtask

  // runs
  task automatic test_power_up();
    power_up();
    run_script_file({case_root, "/reset_config/cleared.hex"});
    run_script("config");
    quiet = 1'b0;
    set_run(1'b1);
    start_traffic("p1");
    finish_phase("p1");
    run_script("p1_counters");
  endtask

  task automatic test_reset_datapath();
    power_up();
    run_script("config");
    quiet = 1'b0;
    set_run(1'b1);
    start_traffic("p1");
    wait_reset_point();
    @(posedge clk);
    #(CLK_PERIOD_NS * 0.37);
    rst_n = 1'b0;
    expect_quiet();
    run_script("in_reset");
    @(posedge clk);
    #(CLK_PERIOD_NS * 0.55);
    rst_n = 1'b1;
    quiet = 1'b0;
    start_traffic("p2");
    finish_phase("p2");
    run_script("p2_counters");
  endtask

  task automatic test_reset_config();
    power_up();
    run_script("config");
    quiet = 1'b0;
    set_run(1'b1);
    start_traffic("p1");
    wait_reset_point();
    @(posedge clk);
    #(CLK_PERIOD_NS * 0.43);
    cfg_rst_n = 1'b0;
    expect_quiet();
    repeat (10) @(posedge cfg_clk);
    @(posedge clk);
    #(CLK_PERIOD_NS * 0.29);
    cfg_rst_n = 1'b1;
    run_script("cleared");
    run_script("config");
    quiet = 1'b0;
    set_run(1'b1);
    start_traffic("p2");
    finish_phase("p2");
    run_script("p2_counters");
  endtask

  initial begin
    errors = 0;
    unknown_count = 0;
    checking = 1'b0;
    test_name = "power_up";
    case_root = "tests/cases/bench";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if (test_name == "power_up")
      case_dir = {case_root, "/candidates"};
    else
      case_dir = {case_root, "/", test_name};
    if (test_name == "power_up")
      test_power_up();
    else if (test_name == "reset_datapath")
      test_reset_datapath();
    else if (test_name == "reset_config")
      test_reset_config();
    else
      fail($sformatf("unknown test %0s", test_name));
    finish_run();
  end

endmodule
