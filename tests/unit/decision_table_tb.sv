`timescale 1ns/1ps

module decision_table_tb;
  import straw_pkg::*;

  // a word at the input shows in the entries and at trig_* two edges later
  localparam int LATENCY = 2;

  typedef struct {
    logic        trigger_valid;
    logic [31:0] trigger;
    logic [26:0] entries [SLOTS];
  } expect_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        port_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        kick_valid;
  logic [3:0]  kick_slot;
  logic [11:0] kick_key;
  logic [1:0]  kick_region;
  close_t      kick_close;
  logic        trig_valid;
  logic [31:0] trig_data;

  decision_table dut (
    .clk         (clk),
    .rst_n       (rst_n),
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

  always #3.571 clk = !clk;

  expect_t     pending [$];
  logic [26:0] last_entries [SLOTS];
  int          errors = 0;
  int          cycles = 0;
  int          primitives = 0;
  int          checked = 0;

  task automatic report(string what, int got, int want);
    errors++;
    if (errors <= 10) begin
      $display("FAIL decision_table cycle %0d: %s is %0h, expected %0h", cycles - LATENCY, what, got, want);
    end
  endtask

  task automatic compare(expect_t old);
    if (trig_valid !== old.trigger_valid) report("trig_valid", trig_valid, old.trigger_valid);
    if (old.trigger_valid && trig_data !== old.trigger) report("trig_data", trig_data, old.trigger);
    for (int i = 0; i < SLOTS; i++) begin
      if (dut.entry[i] !== old.entries[i]) report($sformatf("entry %0d", i), dut.entry[i], old.entries[i]);
    end
    primitives += old.trigger_valid;
    checked++;
  endtask

  // one cycle: check the word that entered LATENCY cycles ago, then drive the next
  task automatic step(expect_t next, logic valid, logic [3:0] slot, logic [11:0] key, logic [1:0] region,
                      close_t close);
    @(negedge clk);
    if (pending.size() == LATENCY) begin
      compare(pending.pop_front());
    end
    kick_valid = valid;
    kick_slot = slot;
    kick_key = key;
    kick_region = region;
    kick_close = close;
    pending.push_back(next);
    cycles++;
  endtask

  task automatic idle(int count);
    expect_t none;
    none.trigger_valid = 1'b0;
    none.trigger = '0;
    none.entries = last_entries;
    for (int i = 0; i < count; i++) begin
      step(none, 1'b0, 4'($urandom), 12'($urandom), 2'($urandom), '{valid: 1'b0, slot: 4'($urandom), lost: 1'b0});
    end
  endtask

  // port reset first and core reset one edge later, released in the same order
  task automatic data_path_reset(int count);
    idle(LATENCY);
    while (pending.size() != 0) begin
      @(negedge clk);
      compare(pending.pop_front());
    end
    port_rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (trig_valid !== 1'b0) report("trig_valid in reset", trig_valid, 0);
    end
    port_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    if (trig_valid !== 1'b0) report("trig_valid after reset", trig_valid, 0);
    for (int i = 0; i < SLOTS; i++) begin
      last_entries[i] = '0;
      if (dut.entry[i] !== 27'd0) report($sformatf("entry %0d after reset", i), dut.entry[i], 0);
    end
  endtask

  initial begin
    string   case_file;
    string   tag;
    int      fd;
    int      count;
    int      values [25];
    expect_t next;

    if (!$value$plusargs("case=%s", case_file)) begin
      $display("FAIL decision_table: no +case file");
      $finish;
    end
    fd = $fopen(case_file, "r");
    if (fd == 0) begin
      $display("FAIL decision_table: cannot open %s", case_file);
      $finish;
    end

    kick_valid = 1'b0;
    kick_slot = '0;
    kick_key = '0;
    kick_region = '0;
    kick_close = '0;
    for (int i = 0; i < SLOTS; i++) last_entries[i] = '0;
    repeat (2) @(negedge clk);
    port_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(fd, "%s", tag) == 1) begin
      if (tag == "W") begin
        count = 0;
        for (int i = 0; i < 25; i++) begin
          count += $fscanf(fd, "%h", values[i]);
        end
        if (count != 25) begin
          $display("FAIL decision_table: bad word line");
          errors++;
          break;
        end
        next.trigger_valid = values[7][0];
        next.trigger = values[8];
        for (int i = 0; i < SLOTS; i++) begin
          next.entries[i] = 27'(values[9+i]);
        end
        last_entries = next.entries;
        step(next, values[0][0], values[1][3:0], values[2][11:0], values[3][1:0],
             '{valid: values[4][0], slot: values[5][3:0], lost: values[6][0]});
      end else if (tag == "R") begin
        if ($fscanf(fd, "%h", values[0]) != 1) begin
          $display("FAIL decision_table: bad reset line");
          errors++;
          break;
        end
        data_path_reset(values[0]);
      end else begin
        $display("FAIL decision_table: unknown line tag %s", tag);
        errors++;
        break;
      end
    end
    idle(LATENCY + 1);
    $fclose(fd);

    if (primitives == 0) begin
      $display("FAIL decision_table %s: no primitives checked", case_file);
    end else if (errors == 0) begin
      $display("PASS decision_table %s: %0d cycles of table state and %0d primitives", case_file, checked,
               primitives);
    end else begin
      $display("FAIL decision_table %s: %0d mismatches", case_file, errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL decision_table: watchdog");
    $finish;
  end

endmodule
