`timescale 1ns/1ps

module throughput_tb;

  localparam int LANES = 4;
  localparam int LANE_DEPTH = 32768;
  localparam int CONFIG_DEPTH = 2048;
  localparam real PERIOD_NS = 7.142;
  localparam real CFG_PERIOD_NS = 25.0;
  localparam int REG_TIMEOUT = 200;
  localparam int STALL_LIMIT = 4000;

  logic          clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic [127:0]  hit_data = '0;
  logic [3:0]    hit_valid = '0;
  logic [3:0]    hit_ready;
  logic [129:0]  readout_out;
  logic          trig_valid;
  logic [31:0]   trig_data;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [7:0]    scan_out;

  straw_trigger dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .hit_data    (hit_data),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .readout_in  ('0),
    .readout_out (readout_out),
    .trig_valid  (trig_valid),
    .trig_data   (trig_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  initial begin
    #3.3;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = !cfg_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  string case_dir;
  string expected = "run";
  string close_wait = "free";
  bit    trace = 1'b0;
  int    errors = 0;

  logic [31:0] lane0_words [LANE_DEPTH];
  logic [31:0] lane1_words [LANE_DEPTH];
  logic [31:0] lane2_words [LANE_DEPTH];
  logic [31:0] lane3_words [LANE_DEPTH];
  logic [47:0] config_words [CONFIG_DEPTH];
  int          lane_count [LANES];
  int          lane_index [LANES] = '{default: 0};

  function automatic logic [31:0] lane_word(input int n, input int index);
    case (n)
      0: return lane0_words[index];
      1: return lane1_words[index];
      2: return lane2_words[index];
      default: return lane3_words[index];
    endcase
  endfunction

  // register port master
  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 4.0);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (!reg_ack && waited < REG_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    #(CFG_PERIOD_NS / 4.0);
    if (!reg_ack) begin
      $display("FAIL no reg_ack for the write of %04h", address);
      $finish;
    end
    reg_req = 1'b0;
    while (reg_ack) @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 4.0);
  endtask

  // lanes offer a word in every cycle while they have one
  bit     driving = 1'b0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_accepted = 0;
  int     low_cycles [LANES] = '{default: 0};
  longint first_low [LANES] = '{default: -1};
  int     close_waits = 0;
  int     queue_pauses = 0;
  int     lead_holds [LANES] = '{default: 0};
  int     primitives = 0;
  int     slots = 0;

  always @(posedge clk) begin
    if (driving) begin
      // the window opens once every lane has passed its start-up hold
      if (window_start < 0 && hit_ready == 4'b1111 && lane_index[0] > 16 && lane_index[1] > 16 && lane_index[2] > 16
          && lane_index[3] > 16)
        window_start = cycle;
      if (window_start >= 0 && window_end < 0) begin
        if (hit_valid != 4'b1111) begin
          window_end = cycle;
        end
        else begin
          window_accepted += $countones(hit_ready);
          for (int n = 0; n < LANES; n++)
            if (!hit_ready[n]) begin
              low_cycles[n]++;
              if (first_low[n] < 0)
                first_low[n] = cycle;
            end
        end
      end
      for (int n = 0; n < LANES; n++)
        if (hit_valid[n] && hit_ready[n]) begin
          if (trace && hit_data[32 * n + 31])
            $display("EVENT %0d trailer lane %0d slot %0d", cycle, n, hit_data[32 * n + 27 +: 4]);
          lane_index[n]++;
        end
    end
    if (trig_valid)
      primitives++;
  end

  // cycles in which the upstream search has its slot ready and waits only for the close of slot k - 2, in
  // which the downstream search keeps room in the arm queue, and in which a lane is held for its lead
  always @(posedge clk) begin
    if (driving && dut.u_search_up.started && !dut.u_search_up.slot_active && dut.u_search_up.head_valid
        && dut.u_search_up.half_ended[dut.u_search_up.head_slot[0]]
        && dut.u_search_up.release_distance[3:1] == 3'd0 && dut.u_search_up.credits == 2'd0)
      close_waits++;
    if (driving && dut.u_search_down.slot_active && !dut.u_search_down.flow_ok)
      queue_pauses++;
    for (int n = 0; n < LANES; n++)
      if (driving && dut.lead_hold[n])
        lead_holds[n]++;
  end

  always @(posedge clk) begin
    #(PERIOD_NS / 4.0);
    for (int n = 0; n < LANES; n++) begin
      hit_valid[n] = driving && lane_index[n] < lane_count[n];
      hit_data[32 * n +: 32] = hit_valid[n] ? lane_word(n, lane_index[n]) : '0;
    end
  end

  // events of the searches and the arm match, for the cycle relations
  always @(posedge clk) begin
    if (trace && driving) begin
      if (dut.u_search_up.u_map.accept_end)
        $display("EVENT %0d map_end arm 0 slot %0d behind %0d", cycle, dut.u_search_up.u_map.item_slot,
                 dut.u_search_up.u_map.u_buffer.count - 1);
      if (dut.u_search_down.u_map.accept_end)
        $display("EVENT %0d map_end arm 1 slot %0d behind %0d", cycle, dut.u_search_down.u_map.item_slot,
                 dut.u_search_down.u_map.u_buffer.count - 1);
      if (dut.u_search_up.slot_open)
        $display("EVENT %0d open arm 0 slot %0d", cycle, dut.u_search_up.head_slot);
      if (dut.u_search_down.slot_open)
        $display("EVENT %0d open arm 1 slot %0d", cycle, dut.u_search_down.head_slot);
      if (dut.u_search_up.issue_marker)
        $display("EVENT %0d marker arm 0 slot %0d", cycle, dut.u_search_up.head_slot);
      if (dut.u_search_down.issue_marker)
        $display("EVENT %0d marker arm 1 slot %0d", cycle, dut.u_search_down.head_slot);
      if (dut.u_search_up.u_map.release_half)
        $display("EVENT %0d release arm 0 slot %0d", cycle, dut.u_search_up.u_map.release_slot);
      if (dut.u_search_down.u_map.release_half)
        $display("EVENT %0d release arm 1 slot %0d", cycle, dut.u_search_down.u_map.release_slot);
      if (dut.u_arm_match.pop)
        $display("EVENT %0d pop slot %0d arm %0d close %0d", cycle, dut.u_arm_match.head.slot,
                 dut.u_arm_match.head.is_arm, dut.u_arm_match.head.close);
      if (dut.u_arm_match.closed_valid)
        $display("EVENT %0d close slot %0d", cycle, dut.u_arm_match.closed_slot);
      if (dut.u_search_down.slot_active && !dut.u_search_down.flow_ok)
        $display("EVENT %0d pause arm 1 in_flight %0d queue_free %0d", cycle, dut.u_search_down.in_flight,
                 dut.u_arm_match.down_queue_free);
      for (int n = 0; n < LANES; n++)
        if (hit_valid[n] && !hit_ready[n])
          $display("EVENT %0d low lane %0d", cycle, n);
    end
  end

  initial begin
    int count;
    longint last_progress;
    int last_primitives;
    real rate;
    bit held;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL no +case");
      $finish;
    end
    void'($value$plusargs("expect=%s", expected));
    void'($value$plusargs("close_wait=%s", close_wait));
    trace = $test$plusargs("trace");

    lane0_words[0] = '1;
    $readmemh({case_dir, "/lane0.hex"}, lane0_words);
    $readmemh({case_dir, "/lane1.hex"}, lane1_words);
    $readmemh({case_dir, "/lane2.hex"}, lane2_words);
    $readmemh({case_dir, "/lane3.hex"}, lane3_words);
    config_words[0] = '1;
    $readmemh({case_dir, "/config.hex"}, config_words);
    if (lane0_words[0] == '1 || config_words[0] == '1) begin
      $display("FAIL cannot read the case in %0s", case_dir);
      $finish;
    end

    // the first entry of every file is its count; the words follow
    lane_count[0] = int'(lane0_words[0]) + 1;
    lane_count[1] = int'(lane1_words[0]) + 1;
    lane_count[2] = int'(lane2_words[0]) + 1;
    lane_count[3] = int'(lane3_words[0]) + 1;
    for (int n = 0; n < LANES; n++)
      lane_index[n] = 1;
    for (int i = 2; i < lane_count[0]; i++)
      slots += lane0_words[i][31];

    // power-up, configuration, run
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    count = int'(config_words[0]);
    for (int i = 1; i <= count; i++)
      reg_write_word(config_words[i][47:32], config_words[i][31:0]);
    repeat (20) @(posedge clk);
    @(posedge clk);
    driving = 1'b1;

    // every word and one primitive per slot
    last_progress = cycle;
    last_primitives = 0;
    while (lane_index[0] < lane_count[0] || lane_index[1] < lane_count[1] || lane_index[2] < lane_count[2] ||
           lane_index[3] < lane_count[3] || primitives < slots) begin
      @(posedge clk);
      if (primitives != last_primitives || hit_valid & hit_ready) begin
        last_primitives = primitives;
        last_progress = cycle;
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        $display("FAIL stalled: words %0d %0d %0d %0d, primitives %0d of %0d", lane_index[0], lane_index[1],
                 lane_index[2], lane_index[3], primitives, slots);
        $finish;
      end
    end
    repeat (50) @(posedge clk);

    rate = real'(window_accepted) / real'(window_end - window_start);
    held = low_cycles[0] + low_cycles[1] + low_cycles[2] + low_cycles[3] != 0;
    $display("FIGURE %0s slots %0d window %0d cycles hits_per_cycle %0.3f", case_dir, slots,
             window_end - window_start, rate);
    for (int n = 0; n < LANES; n++)
      $display("FIGURE %0s hit_ready[%0d] low %0d cycles, first at %0d", case_dir, n, low_cycles[n],
               first_low[n] < 0 ? -1 : first_low[n] - window_start);
    $display("FIGURE %0s upstream search waited for the close in %0d cycles", case_dir, close_waits);
    $display("FIGURE %0s downstream search paused for the arm queue in %0d cycles", case_dir, queue_pauses);
    $display("FIGURE %0s lead limit held lanes 0 to 3 in %0d %0d %0d %0d cycles", case_dir, lead_holds[0],
             lead_holds[1], lead_holds[2], lead_holds[3]);
    if (primitives != slots) begin
      $display("FAIL %0s: %0d primitives for %0d slots", case_dir, primitives, slots);
      errors++;
    end
    if (expected == "run" && held) begin
      $display("FAIL %0s: hit_ready fell inside the rate condition", case_dir);
      errors++;
    end
    if (expected == "hold" && !held) begin
      $display("FAIL %0s: hit_ready stayed high beyond the rate condition", case_dir);
      errors++;
    end
    if (close_wait == "never" && close_waits != 0) begin
      $display("FAIL %0s: the upstream search waited for the close of slot k - 2", case_dir);
      errors++;
    end
    if (errors == 0)
      $display("PASS %0s: %0s, %0.3f hits per cycle", case_dir,
               held ? "hit_ready held as expected beyond the condition" : "hit_ready high on every lane", rate);
    $finish;
  end

endmodule
