`timescale 1ns/1ps

module lane_tb;
  import straw_pkg::*;

  localparam int MAX_WORDS = 16384;

  logic        clk = 1'b0;
  logic        config_rst_n;
  logic        port_rst_n;
  logic        core_rst_n;

  logic [31:0] settings [64];
  logic [31:0] words [LANES * MAX_WORDS];
  logic [36:0] expected [LANES * MAX_WORDS];

  int          valid_percent;
  int          ready_percent;
  logic        full_rate;
  int          failures = 0;
  string       case_dir;
  int          seed;

  logic                   write_enable = 1'b0;
  logic [4:0]             write_index = '0;
  logic [19:0]            write_entry = '0;
  logic [19:0]            register_read_entry;
  logic [LANES-1:0][4:0]  drift_segment;
  logic [LANES-1:0][19:0] drift_entry;

  logic [LANES-1:0][31:0] hit_data;
  logic [LANES-1:0]       hit_valid = '0;
  logic [LANES-1:0]       hit_ready;
  logic [LANES-1:0]       first_trailer_seen;
  logic [LANES-1:0][3:0]  first_slot;
  logic [3:0]             start_slot;
  logic                   start_release;
  logic [LANES-1:0]       out_valid;
  logic [LANES-1:0]       out_ready = '0;
  logic [LANES-1:0]       out_end;
  point_t [LANES-1:0]     out_point;
  logic [LANES-1:0][3:0]  out_slot;
  logic [LANES-1:0][7:0]  error_count;

  int                     word_count [LANES];
  int                     item_count [LANES];
  int                     sent [LANES];
  int                     received [LANES];
  logic [LANES-1:0]       seen_before;
  logic                   release_before;
  logic [LANES-1:0]       held_before;
  logic [LANES-1:0][36:0] held_item;
  int                     run_cycles;
  logic                   running = 1'b0;

  always #5 clk = !clk;

  always_ff @(posedge clk) begin
    core_rst_n <= port_rst_n;
  end

  drift_table u_table (
    .clk                 (clk),
    .rst_n               (config_rst_n),
    .scan_en             (1'b0),
    .write_enable        (write_enable),
    .write_index         (write_index),
    .write_entry         (write_entry),
    .register_read_index (5'd0),
    .register_read_entry (register_read_entry),
    .lane_segment        (drift_segment),
    .lane_entry          (drift_entry)
  );

  slot_align u_align (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .first_trailer_seen (first_trailer_seen),
    .first_slot         (first_slot),
    .start_slot         (start_slot),
    .start_release      (start_release)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk                (clk),
      .port_rst_n         (port_rst_n),
      .core_rst_n         (core_rst_n),
      .scan_en            (1'b0),
      .hit_data           (hit_data[l]),
      .hit_valid          (hit_valid[l]),
      .hit_ready          (hit_ready[l]),
      .drift_segment      (drift_segment[l]),
      .drift_entry        (drift_entry[l]),
      .pair_sum           (settings[0][10:0]),
      .pair_tol           (settings[1][9:0]),
      .first_trailer_seen (first_trailer_seen[l]),
      .first_slot         (first_slot[l]),
      .start_slot         (start_slot),
      .start_release      (start_release),
      .out_valid          (out_valid[l]),
      .out_ready          (out_ready[l]),
      .out_end            (out_end[l]),
      .out_point          (out_point[l]),
      .out_slot           (out_slot[l]),
      .error_count        (error_count[l])
    );
  end

  function automatic logic [36:0] item_of(int l);
    return out_end[l] ? {1'b1, out_slot[l], 32'd0} : {1'b0, out_slot[l], out_point[l]};
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("FAIL %s: %s", case_dir, message);
    end
  endtask

  // output stream, held items must stay put
  always @(posedge clk) begin
    if (core_rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (held_before[l] && (!out_valid[l] || item_of(l) !== held_item[l])) begin
          fail($sformatf("lane %0d changed an item that was not taken", l));
        end
        if (out_valid[l] && out_ready[l]) begin
          if (received[l] >= item_count[l]) begin
            fail($sformatf("lane %0d extra item %010h", l, item_of(l)));
          end else if (item_of(l) !== expected[l * MAX_WORDS + received[l]]) begin
            fail($sformatf("lane %0d item %0d is %010h, expected %010h", l, received[l], item_of(l),
                           expected[l * MAX_WORDS + received[l]]));
          end
          received[l]++;
        end
        held_before[l] = out_valid[l] && !out_ready[l];
        held_item[l]   = item_of(l);
      end
    end
  end

  // a lane holding after its first trailer takes no word; no control output is unknown out of reset
  always @(posedge clk) begin
    if (core_rst_n) begin
      if ((^{hit_ready, out_valid, first_trailer_seen, first_slot, error_count, start_release, start_slot}) === 1'bx) begin
        fail("unknown control output");
      end
      for (int l = 0; l < LANES; l++) begin
        if (hit_ready[l] && seen_before[l] && !release_before) begin
          fail($sformatf("lane %0d ready while holding", l));
        end
      end
    end
    seen_before    <= first_trailer_seen;
    release_before <= start_release;
  end

  // stimulus, valid stays up until taken
  always @(posedge clk) begin
    if (running) begin
      for (int l = 0; l < LANES; l++) begin
        if (hit_valid[l] && hit_ready[l]) begin
          sent[l]++;
        end
        if (full_rate && run_cycles > 8 && sent[l] < word_count[l] && !hit_ready[l]) begin
          fail($sformatf("lane %0d dropped hit_ready at full rate", l));
        end
        if (sent[l] < word_count[l] && (hit_valid[l] && !hit_ready[l] || full_rate
                                        || $urandom_range(99) < valid_percent)) begin
          hit_valid[l] <= 1'b1;
          hit_data[l]  <= words[l * MAX_WORDS + sent[l]];
        end else begin
          hit_valid[l] <= 1'b0;
          hit_data[l]  <= $urandom;
        end
        out_ready[l] <= full_rate || $urandom_range(99) < ready_percent;
      end
      if (start_release) begin
        run_cycles++;
      end
    end
  end

  initial begin
    int cycles;
    logic all_done;

    config_rst_n = 1'b0;
    port_rst_n   = 1'b0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case given");
    end
    $readmemh({case_dir, "/settings.hex"}, settings);
    valid_percent = int'(settings[2]);
    ready_percent = int'(settings[3]);
    seed = int'(settings[4]);
    void'($urandom(seed));
    full_rate = settings[6][0];
    for (int l = 0; l < LANES; l++) begin
      word_count[l] = int'(settings[8 + l]);
      item_count[l] = int'(settings[12 + l]);
      sent[l]       = 0;
      received[l]   = 0;
      hit_data[l]   = '0;
    end
    $readmemh({case_dir, "/words0.hex"}, words, 0 * MAX_WORDS);
    $readmemh({case_dir, "/words1.hex"}, words, 1 * MAX_WORDS);
    $readmemh({case_dir, "/words2.hex"}, words, 2 * MAX_WORDS);
    $readmemh({case_dir, "/words3.hex"}, words, 3 * MAX_WORDS);
    $readmemh({case_dir, "/items0.hex"}, expected, 0 * MAX_WORDS);
    $readmemh({case_dir, "/items1.hex"}, expected, 1 * MAX_WORDS);
    $readmemh({case_dir, "/items2.hex"}, expected, 2 * MAX_WORDS);
    $readmemh({case_dir, "/items3.hex"}, expected, 3 * MAX_WORDS);
    seen_before    = '0;
    release_before = 1'b0;
    held_before    = '0;
    run_cycles     = 0;

    // configuration first, then the data path leaves reset
    repeat (2) @(posedge clk);
    #1;
    config_rst_n = 1'b1;
    for (int e = 0; e < 32; e++) begin
      @(posedge clk);
      #1;
      write_enable = 1'b1;
      write_index  = 5'(e);
      write_entry  = settings[32 + e][19:0];
    end
    @(posedge clk);
    #1;
    write_enable = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    port_rst_n = 1'b1;
    running    = 1'b1;

    cycles   = 0;
    all_done = 1'b0;
    while (!all_done && cycles < 40 * MAX_WORDS) begin
      @(posedge clk);
      cycles++;
      all_done = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (sent[l] < word_count[l] || received[l] < item_count[l]) begin
          all_done = 1'b0;
        end
      end
    end

    running = 1'b0;
    #1;
    out_ready = '1;
    hit_valid = '0;
    repeat (50) @(posedge clk);
    if (!start_release) begin
      fail("lanes never released");
    end else if (start_slot !== settings[5][3:0]) begin
      fail($sformatf("start slot %0d, expected %0d", start_slot, settings[5][3:0]));
    end
    for (int l = 0; l < LANES; l++) begin
      if (sent[l] != word_count[l] || received[l] != item_count[l]) begin
        fail($sformatf("lane %0d sent %0d of %0d words, received %0d of %0d items", l, sent[l],
                       word_count[l], received[l], item_count[l]));
      end
      if (first_slot[l] !== settings[20 + l][3:0]) begin
        fail($sformatf("lane %0d first slot %0d, expected %0d", l, first_slot[l], settings[20 + l][3:0]));
      end
      if (error_count[l] !== settings[16 + l][7:0]) begin
        fail($sformatf("lane %0d error count %0d, expected %0d", l, error_count[l], settings[16 + l][7:0]));
      end
    end
    if (failures == 0) begin
      $display("PASS %s: %0d words in %0d cycles", case_dir, sent[0] + sent[1] + sent[2] + sent[3], cycles);
    end
    $finish;
  end

endmodule
