`timescale 1ns/1ps

module register_reset_tb;

  localparam real CLK_PERIOD_NS = 7.142;
  localparam real CFG_PERIOD_NS = 25.0;
  localparam real CFG_PHASE_NS = 3.3;
  localparam real SAMPLE_NS = 1.0;
  localparam real DRIVE_NS = 2.0;
  localparam real RESET_LOW_NS = 76.0;
  localparam real SWEEP_START_NS = 0.1;
  localparam real SWEEP_STEP_NS = 0.5;
  localparam int  ACK_CYCLES = 16;
  localparam int  SYNC_EDGES = 2;
  localparam int  DROP_DELAYS = 8;
  localparam int  RESET_DROPS = 4;
  localparam int  GAPS = 2;
  localparam int  WAIT_LIMIT = 40;
  localparam int  CASE_EDGES = 400;
  localparam int  SHOWN_CASES = 12;
  localparam int  NEVER = 1 << 30;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_PAIR_SUM = 16'h0010;
  localparam logic [15:0] ADDR_UNLISTED = 16'h00FF;
  localparam logic [31:0] ID_VALUE = 32'h5354_0001;
  localparam logic [31:0] PAIR_SUM_RESET = 32'd1750;

  // access held through the reset
  localparam int HELD_ID = 0;
  localparam int HELD_PAIR_SUM = 1;
  localparam int HELD_WRITE = 2;

  // where the held access got its acknowledge, against the fall of cfg_rst_n
  localparam int SAMPLED_BEFORE = 0;
  localparam int RAISED_BEFORE = 1;
  localparam int FIRST_EDGE = 2;
  localparam int AFTER_RELEASE = 3;
  localparam int DURING_RESET = 4;
  localparam int UNACKNOWLEDGED = 5;
  localparam int FORMS = 6;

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
  string   test_name = "sampled_before";
  bit      corrupt = 1'b0;
  bit      verbose = 1'b0;
  realtime cfg_rise_at = 0.0;
  int      cfg_edges = 0;
  longint  cycle = 0;
  int      errors = 0;
  int      printed = 0;
  int      print_limit = 40;
  int      sweep_steps = 300;
  bit      monitors_on = 1'b0;
  bit      finished = 1'b0;
  string   case_text = "start-up";
  int      case_start_edge = 0;

  // clocks
  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(CFG_PHASE_NS);
    forever begin
      cfg_edges++;
      cfg_rise_at = $realtime;
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // reporting
  function automatic void fail(input string message);
    errors++;
    if (printed < print_limit)
      $display("ERROR %0s edge %0d, %0s: %0s", test_name, cfg_edges, case_text, message);
    printed++;
  endfunction

  // cases by form, failed cases by form and by drop delay
  int cases [FORMS] = '{default: 0};
  int failed [FORMS] = '{default: 0};
  int failed_by_drop [FORMS][RESET_DROPS + DROP_DELAYS] = '{default: '{default: 0}};
  int drops_in_reset = 0;
  int drops_after_release = 0;
  int failed_drops_in_reset = 0;
  int failed_drops_after_release = 0;
  int dropped_writes_performed = 0;
  int dropped_writes_not_performed = 0;
  int ack_pulses = 0;
  int ack_levels = 0;
  int acks_without_request = 0;
  int acks_kept_high = 0;
  int second_acks = 0;
  int acks_in_reset = 0;
  int write_acks_with_data = 0;
  int wrong_reads = 0;
  int late_acks = 0;
  int fastest_ack = NEVER;
  int slowest_ack = 0;

  function automatic string form_name(input int form);
    case (form)
      SAMPLED_BEFORE: return "acknowledge sampled before the fall";
      RAISED_BEFORE: return "acknowledge raised before the fall and sampled after it";
      FIRST_EDGE: return "acknowledge raised at the first edge after the fall";
      AFTER_RELEASE: return "acknowledge after the release";
      DURING_RESET: return "acknowledge raised during the reset";
      default: return "dropped in the reset without an acknowledge";
    endcase
  endfunction

  task automatic finish_run();
    int total;
    int total_failed;
    if (finished)
      return;
    finished = 1'b1;
    total = 0;
    total_failed = 0;
    for (int form = 0; form < FORMS; form++) begin
      total += cases[form];
      total_failed += failed[form];
      if (cases[form] > 0) begin
        string by_drop;
        by_drop = "";
        for (int drop = 0; drop < RESET_DROPS + DROP_DELAYS; drop++)
          by_drop = {by_drop, $sformatf(" %0d", failed_by_drop[form][drop])};
        $display("%0s: %0d cases, %0d failed (by drop delay -%0d to %0d:%0s)", form_name(form), cases[form],
                 failed[form], RESET_DROPS, DROP_DELAYS - 1, by_drop);
      end
    end
    $display("FIGURE cases %0d", total);
    $display("FIGURE cases_failed %0d", total_failed);
    $display("FIGURE sampled_before_fall %0d", cases[SAMPLED_BEFORE]);
    $display("FIGURE raised_before_fall %0d", cases[RAISED_BEFORE]);
    $display("FIGURE raised_at_first_edge_after_fall %0d", cases[FIRST_EDGE]);
    $display("FIGURE acknowledged_after_release %0d", cases[AFTER_RELEASE]);
    $display("FIGURE raised_during_reset %0d", cases[DURING_RESET]);
    $display("FIGURE dropped_without_acknowledge %0d", cases[UNACKNOWLEDGED]);
    $display("FIGURE drops_during_reset %0d", drops_in_reset);
    $display("FIGURE drops_during_reset_failed %0d", failed_drops_in_reset);
    $display("FIGURE drops_after_release %0d", drops_after_release);
    $display("FIGURE drops_after_release_failed %0d", failed_drops_after_release);
    $display("FIGURE dropped_writes_performed %0d", dropped_writes_performed);
    $display("FIGURE dropped_writes_not_performed %0d", dropped_writes_not_performed);
    $display("FIGURE ack_edges_min %0d", fastest_ack);
    $display("FIGURE ack_edges_max %0d", slowest_ack);
    $display("FIGURE reg_ack_pulses_without_level %0d", ack_pulses - ack_levels);
    $display("FIGURE acks_without_request %0d", acks_without_request);
    $display("FIGURE acks_kept_high_without_request %0d", acks_kept_high);
    $display("FIGURE second_acks %0d", second_acks);
    $display("FIGURE acks_during_reset %0d", acks_in_reset);
    $display("FIGURE write_acks_with_data %0d", write_acks_with_data);
    $display("FIGURE wrong_reads %0d", wrong_reads);
    $display("FIGURE late_acks %0d", late_acks);
    $display("FIGURE cfg_edges %0d", cfg_edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // the release is the first cfg_clk edge that samples cfg_rst_n high, and both sides of the port are out of
  // reset two synchroniser edges later (Resets at the ports)
  int fall_edge = NEVER;
  int release_edge = NEVER;
  int release_due = NEVER;
  int ready_edge = 0;
  bit reset_pending = 1'b0;

  // cfg_clk edges that sample cfg_rst_n low when it falls this long after an edge
  function automatic int reset_edges(input real after_edge);
    real phase;
    phase = after_edge - CFG_PERIOD_NS * $floor(after_edge / CFG_PERIOD_NS);
    return $rtoi((phase + RESET_LOW_NS) / CFG_PERIOD_NS);
  endfunction

  task automatic pulse_reset(input realtime fall_at);
    reset_pending = 1'b1;
    fall_edge = NEVER;
    release_edge = NEVER;
    release_due = NEVER;
    fork
      begin
        #(fall_at - $realtime);
        cfg_rst_n = 1'b0;
        fall_edge = cfg_edges + 1;
        release_due = fall_edge + reset_edges($realtime - cfg_rise_at);
        ready_edge = NEVER;
        #(RESET_LOW_NS);
        cfg_rst_n = 1'b1;
        release_edge = cfg_edges + 1;
        if (release_edge != release_due)
          fail($sformatf("release at edge %0d, expected at edge %0d", release_edge, release_due));
        ready_edge = release_edge + SYNC_EDGES;
        reset_pending = 1'b0;
      end
    join_none
  endtask

  // master state, read by the monitor
  int          access_id = 0;
  int          access_rises = 0;
  int          access_first_edge = 0;
  int          drop_edge = 0;
  bit          held_write = 1'b0;
  logic [15:0] held_address = '0;

  // the monitor runs just after each cfg_clk edge, so reg_req is the level that the edge sampled, and reg_ack
  // and reg_rdata are what the block drove there for the master to sample at the next edge
  logic        ack_driven = 1'b0;
  logic [31:0] rdata_driven = '0;
  logic        ack_at_edge = 1'b0;
  logic [31:0] rdata_at_edge = '0;

  function automatic string access_text();
    return $sformatf("access %0d (%0s of %04h)", access_id, held_write ? "write" : "read", held_address);
  endfunction

  always @(posedge cfg_clk) begin
    #(SAMPLE_NS);
    ack_at_edge = ack_driven;
    rdata_at_edge = rdata_driven;
    if (monitors_on) begin
      if (reg_ack && !ack_driven) begin
        ack_levels++;
        if (!reg_req) begin
          acks_without_request++;
          fail($sformatf("reg_ack rose at an edge that sampled reg_req low, after %0s", access_text()));
        end
        else begin
          access_rises++;
          if (access_rises > 1) begin
            second_acks++;
            fail($sformatf("second reg_ack for %0s, which the master still holds", access_text()));
          end
        end
      end
      else if (reg_ack && !reg_req) begin
        acks_kept_high++;
        fail($sformatf("reg_ack stayed high at an edge that sampled reg_req low, after %0s", access_text()));
      end
      // held low from the second edge after the fall (Assertion)
      if (reg_ack && cfg_edges > fall_edge && cfg_edges < release_edge) begin
        if (!ack_driven || cfg_edges == fall_edge + 1)
          acks_in_reset++;
        fail($sformatf("reg_ack high after cfg_clk edge %0d after cfg_rst_n fell", cfg_edges - fall_edge + 1));
      end
      if (reg_ack && held_write && reg_rdata !== '0) begin
        if (!ack_driven)
          write_acks_with_data++;
        fail($sformatf("reg_rdata %08h with reg_ack high for %0s", reg_rdata, access_text()));
      end
      if (reg_ack && ack_driven && reg_rdata !== rdata_driven)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_driven, reg_rdata));
    end
    ack_driven = reg_ack;
    rdata_driven = reg_rdata;
  end

  always @(posedge reg_ack) ack_pulses++;

  always @(reg_ack) begin
    if (monitors_on && $realtime != cfg_rise_at)
      fail("reg_ack changed between cfg_clk edges");
  end

  // register port master; it drives its outputs DRIVE_NS after an edge and acts on what that edge sampled
  task automatic next_edge();
    @(posedge cfg_clk);
    #(DRIVE_NS);
    if (cfg_edges - case_start_edge > CASE_EDGES) begin
      fail("the case did not finish");
      finish_run();
    end
  endtask

  task automatic raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    access_id++;
    access_rises = 0;
    held_write = write;
    held_address = address;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    access_first_edge = cfg_edges + 1;
  endtask

  // after reg_ack is sampled high the other request fields are free to change
  task automatic drop();
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = ADDR_UNLISTED;
    reg_wdata = 32'hA5A5_5A5A;
    drop_edge = cfg_edges + 1;
  endtask

  // the acknowledge must rise within 16 cfg_clk cycles of the first edge that samples reg_req high with both
  // sides of the port out of reset (Handshake)
  function automatic bit ack_late();
    int start;
    start = access_first_edge > ready_edge ? access_first_edge : ready_edge;
    if (reset_pending || start >= NEVER)
      return 1'b0;
    return cfg_edges - 1 >= start + ACK_CYCLES;
  endfunction

  function automatic void note_latency(input int start, input int sample_edge);
    if (sample_edge - 1 - start < fastest_ack)
      fastest_ack = sample_edge - 1 - start;
    if (sample_edge - 1 - start > slowest_ack)
      slowest_ack = sample_edge - 1 - start;
  endfunction

  task automatic wait_ack(output logic [31:0] rdata);
    bit late;
    late = 1'b0;
    forever begin
      next_edge();
      if (ack_at_edge)
        break;
      if (ack_late() && !late) begin
        late_acks++;
        fail($sformatf("no reg_ack within %0d cfg_clk cycles for %0s", ACK_CYCLES, access_text()));
        late = 1'b1;
      end
      if (cfg_edges - access_first_edge > WAIT_LIMIT && !reset_pending) begin
        fail($sformatf("no reg_ack for %0s", access_text()));
        finish_run();
      end
    end
    note_latency(access_first_edge > ready_edge ? access_first_edge : ready_edge, cfg_edges);
    rdata = rdata_at_edge;
  endtask

  // the next request rises in the cycle after the master samples reg_ack low (Handshake), with gap 0 taking
  // that sample from the first edge that samples reg_req low and with gap 1 from the edge after
  task automatic wait_ack_low(input int gap);
    do begin
      next_edge();
    end while ((cfg_edges < drop_edge + gap || ack_at_edge) && cfg_edges < drop_edge + WAIT_LIMIT);
    if (ack_at_edge) begin
      fail($sformatf("reg_ack stays high after the request of %0s fell", access_text()));
      finish_run();
    end
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    raise(write, address, data);
    wait_ack(rdata);
    drop();
    wait_ack_low(0);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_access(1'b0, address, '0, data);
    if (data !== expected) begin
      wrong_reads++;
      fail($sformatf("read of %04h %0s returned %08h, expected %08h", address, what, data, expected));
    end
  endtask

  // an access held through cfg_rst_n, then a write, its read back and a read of ID, each at the earliest.
  // offset places the fall after edge R, the first edge that samples the held request, or with after_ack
  // after the edge at which the master samples the acknowledge. The held request falls after edge
  // release + drop_delay, and never before its acknowledge is sampled. A negative drop_delay drops it in the
  // reset, not before the first edge that samples cfg_rst_n low, and without an acknowledge only while none
  // is on its way; the access may then have been performed or not.
  int case_index = 0;
  int shown = 0;

  task automatic held_case(input int held, input bit after_ack, input real offset, input int drop_delay,
                           input int gap);
    logic [31:0] before_value;
    logic [31:0] after_value;
    logic [31:0] held_data;
    logic [31:0] write_value;
    logic [31:0] rdata;
    logic [15:0] address;
    int          errors_before;
    int          request_edge;
    int          sample_edge;
    int          rise_edge;
    int          form;
    int          drop_after;
    bit          acked;
    bit          scheduled;
    bit          in_reset;

    case_index++;
    case_start_edge = cfg_edges;
    errors_before = errors;
    held_data = 32'h100 + 32'((case_index * 7) % 'h300);
    write_value = 32'h400 + 32'((case_index * 13) % 'h200);
    address = held == HELD_ID ? ADDR_ID : ADDR_PAIR_SUM;
    case_text = $sformatf("case %0d (held %0s of %04h, fall %0.1f ns after edge %0s, drop after release %0s %0d, gap %0d)",
                          case_index, held == HELD_WRITE ? "write" : "read", address, offset,
                          after_ack ? "of the acknowledge" : "R", drop_delay < 0 ? "-" : "+",
                          drop_delay < 0 ? -drop_delay : drop_delay, gap);

    // values of the held access: before the reset, and when performed after the release
    if (held == HELD_PAIR_SUM) begin
      reg_write_word(ADDR_PAIR_SUM, held_data);
      before_value = held_data;
      after_value = PAIR_SUM_RESET;
    end
    else if (held == HELD_ID) begin
      before_value = ID_VALUE;
      after_value = ID_VALUE;
    end
    else begin
      before_value = '0;
      after_value = '0;
    end

    raise(held == HELD_WRITE, address, held_data);
    request_edge = access_first_edge;
    scheduled = 1'b0;
    if (!after_ack) begin
      pulse_reset(cfg_rise_at + CFG_PERIOD_NS + offset);
      scheduled = 1'b1;
    end

    acked = 1'b0;
    sample_edge = NEVER;
    rdata = '0;
    forever begin
      next_edge();
      if (!acked && ack_at_edge) begin
        acked = 1'b1;
        sample_edge = cfg_edges;
        rdata = rdata_at_edge;
        if (!scheduled) begin
          pulse_reset(cfg_rise_at + offset);
          scheduled = 1'b1;
        end
      end
      if (drop_delay >= 0 && acked && !reset_pending && cfg_edges >= release_edge + drop_delay)
        break;
      if (drop_delay < 0 && scheduled && cfg_edges >= fall_edge && cfg_edges >= release_due + drop_delay &&
          (acked || !ack_driven))
        break;
      if (!acked && ack_late()) begin
        late_acks++;
        fail($sformatf("no reg_ack within %0d cfg_clk cycles for the held %0s", ACK_CYCLES, access_text()));
        finish_run();
      end
    end
    drop();
    drop_after = cfg_edges;
    in_reset = cfg_edges < release_due;

    // form of the acknowledge
    rise_edge = sample_edge - 1;
    if (!acked)
      form = UNACKNOWLEDGED;
    else if (sample_edge < fall_edge)
      form = SAMPLED_BEFORE;
    else if (rise_edge < fall_edge)
      form = RAISED_BEFORE;
    else if (rise_edge == fall_edge)
      form = FIRST_EDGE;
    else if (rise_edge >= release_edge)
      form = AFTER_RELEASE;
    else
      form = DURING_RESET;
    if (form == SAMPLED_BEFORE)
      note_latency(request_edge, sample_edge);
    if (form == AFTER_RELEASE)
      note_latency(request_edge > ready_edge ? request_edge : ready_edge, sample_edge);
    if (form == DURING_RESET)
      fail($sformatf("the held access was acknowledged at edge %0d after the fall", rise_edge - fall_edge + 1));
    if (form != AFTER_RELEASE && form != UNACKNOWLEDGED && rdata !== before_value) begin
      wrong_reads++;
      fail($sformatf("held access acknowledged at edge R + %0d (%0s) with reg_rdata %08h, expected %08h",
                     rise_edge - request_edge, form_name(form), rdata, before_value));
    end
    if (form == AFTER_RELEASE && rdata !== after_value) begin
      wrong_reads++;
      fail($sformatf("held access acknowledged at edge R + %0d (%0s) with reg_rdata %08h, expected %08h",
                     rise_edge - request_edge, form_name(form), rdata, after_value));
    end
    wait_ack_low(gap);

    // a held write takes effect only when it is performed after the release, since the reset clears PAIR_SUM.
    // Dropped without an acknowledge, it may have been performed or not, and whichever it was must stay so.
    if (held == HELD_WRITE && form != UNACKNOWLEDGED)
      reg_check(ADDR_PAIR_SUM, form == AFTER_RELEASE ? held_data : PAIR_SUM_RESET, "after the reset");
    if (held == HELD_WRITE && form == UNACKNOWLEDGED) begin
      reg_access(1'b0, ADDR_PAIR_SUM, '0, rdata);
      if (rdata === held_data)
        dropped_writes_performed++;
      else if (rdata === PAIR_SUM_RESET)
        dropped_writes_not_performed++;
      else begin
        wrong_reads++;
        fail($sformatf("read of %04h after the dropped write returned %08h, expected %08h or %08h",
                       ADDR_PAIR_SUM, rdata, held_data, PAIR_SUM_RESET));
      end
      reg_check(ADDR_PAIR_SUM, rdata, "again after the dropped write");
    end
    reg_write_word(ADDR_PAIR_SUM, write_value);
    reg_check(ADDR_PAIR_SUM, corrupt ? write_value ^ 32'h1 : write_value, "after its write");
    reg_check(ADDR_ID, ID_VALUE, "after the reset");

    cases[form]++;
    if (in_reset)
      drops_in_reset++;
    else
      drops_after_release++;
    if (errors > errors_before) begin
      failed[form]++;
      failed_by_drop[form][RESET_DROPS + drop_delay]++;
      if (in_reset)
        failed_drops_in_reset++;
      else
        failed_drops_after_release++;
    end
    if (verbose || (errors > errors_before && shown < SHOWN_CASES)) begin
      $display("%0s %0s: edge R is %0d, %0s%0s, fall before edge R + %0d, release at edge R + %0d, request dropped after edge R + %0d",
               errors > errors_before ? "failed" : "passed", case_text, request_edge, form_name(form),
               acked ? $sformatf(", acknowledge raised at edge R + %0d", rise_edge - request_edge) : "",
               fall_edge - request_edge, release_edge - request_edge, drop_after - request_edge);
      if (errors > errors_before)
        shown++;
    end
    case_text = "between cases";
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #(CLK_PERIOD_NS * 0.3);
    monitors_on = 1'b1;
    repeat (4) @(posedge cfg_clk);
    #(CFG_PERIOD_NS * 0.37);
    rst_n = 1'b1;
    @(posedge clk);
    #(CLK_PERIOD_NS * 0.61);
    cfg_rst_n = 1'b1;
    ready_edge = cfg_edges + 1 + SYNC_EDGES;
    repeat (SYNC_EDGES + 1) next_edge();
    case_start_edge = cfg_edges;
    reg_check(ADDR_ID, ID_VALUE, "after start-up");
    reg_check(ADDR_PAIR_SUM, PAIR_SUM_RESET, "after start-up");
  endtask

  // the acknowledge is sampled at an edge and cfg_rst_n falls a few ns after it
  localparam int AFTER_ACK_OFFSETS = 5;
  localparam real AFTER_ACK_NS [AFTER_ACK_OFFSETS] = '{2.6, 6.1, 14.0, 19.7, 24.1};

  task automatic test_sampled_before();
    for (int held = HELD_ID; held <= HELD_WRITE; held++)
      for (int offset = 0; offset < AFTER_ACK_OFFSETS; offset++)
        for (int drop_delay = -reset_edges(AFTER_ACK_NS[offset]); drop_delay < DROP_DELAYS; drop_delay++)
          for (int gap = 0; gap < GAPS; gap++)
            held_case(held, 1'b1, AFTER_ACK_NS[offset], drop_delay, gap);
    if (cases[SAMPLED_BEFORE] != case_index)
      fail($sformatf("only %0d of %0d cases had the acknowledge sampled before the fall", cases[SAMPLED_BEFORE],
                     case_index));
    if (drops_in_reset == 0)
      fail("no case dropped its request during the reset");
  endtask

  // fall in 0.5 ns steps over six cycles from edge R, past the undisturbed acknowledge; every form is
  // checked, and the acknowledge raised at the first edge after the fall must turn up
  task automatic test_sweep(input int held);
    for (int step = 0; step < sweep_steps; step++)
      for (int drop_delay = -reset_edges(SWEEP_START_NS + SWEEP_STEP_NS * step); drop_delay < DROP_DELAYS;
           drop_delay++)
        for (int gap = 0; gap < GAPS; gap++)
          held_case(held, 1'b0, SWEEP_START_NS + SWEEP_STEP_NS * step, drop_delay, gap);
    if (cases[FIRST_EDGE] == 0)
      fail("no case of the sweep had its acknowledge raised at the first edge after the fall");
    if (cases[AFTER_RELEASE] == 0)
      fail("no case of the sweep held an unacknowledged request through the reset");
    if (cases[SAMPLED_BEFORE] == 0)
      fail("no case of the sweep had its acknowledge sampled before the fall");
    if (drops_in_reset == 0)
      fail("no case of the sweep dropped its request during the reset");
    if (cases[UNACKNOWLEDGED] == 0)
      fail("no case of the sweep dropped its request during the reset without an acknowledge");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("print=%d", print_limit));
    void'($value$plusargs("steps=%d", sweep_steps));
    if ($test$plusargs("corrupt"))
      corrupt = 1'b1;
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    power_up();
    case (test_name)
      "sampled_before": test_sampled_before();
      "sweep_id": test_sweep(HELD_ID);
      "sweep_pair_sum": test_sweep(HELD_PAIR_SUM);
      "sweep_write": test_sweep(HELD_WRITE);
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    finish_run();
  end

endmodule
