`timescale 1ns/1ps

module kick_unit_tb;
  import straw_pkg::*;

  localparam int LATENCY = 16;

  typedef struct {
    logic        valid;
    logic [3:0]  slot;
    logic [11:0] key;
    logic [1:0]  region;
    logic        close_valid;
    logic [3:0]  close_slot;
    logic        close_lost;
  } expect_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  cuts_t       cuts;
  logic        cand_valid;
  candidate_t  cand;
  close_t      cand_close;
  logic        kick_valid;
  logic [3:0]  kick_slot;
  logic [11:0] kick_key;
  logic [1:0]  kick_region;
  close_t      kick_close;

  kick_unit dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cuts        (cuts),
    .cand_valid  (cand_valid),
    .cand        (cand),
    .cand_close  (cand_close),
    .kick_valid  (kick_valid),
    .kick_slot   (kick_slot),
    .kick_key    (kick_key),
    .kick_region (kick_region),
    .kick_close  (kick_close)
  );

  always #3.571 clk = !clk;

  expect_t pending [$];
  int      errors = 0;
  int      words = 0;
  int      candidates = 0;

  task automatic report(string what, int got, int want);
    errors++;
    if (errors <= 10) begin
      $display("FAIL kick_unit word %0d: %s is %0h, expected %0h", words - LATENCY, what, got, want);
    end
  endtask

  // one cycle: check the word that entered LATENCY cycles ago, then drive the next
  task automatic step(expect_t next, logic valid, candidate_t word, close_t close);
    expect_t old;
    @(negedge clk);
    if (pending.size() == LATENCY) begin
      old = pending.pop_front();
      if (kick_valid !== old.valid) report("kick_valid", kick_valid, old.valid);
      if (old.valid && kick_slot !== old.slot) report("kick_slot", kick_slot, old.slot);
      if (old.valid && kick_key !== old.key) report("kick_key", kick_key, old.key);
      if (old.valid && kick_region !== old.region) report("kick_region", kick_region, old.region);
      if (kick_close.valid !== old.close_valid) report("close valid", kick_close.valid, old.close_valid);
      if (old.close_valid && kick_close.slot !== old.close_slot) report("close slot", kick_close.slot, old.close_slot);
      if (old.close_valid && kick_close.lost !== old.close_lost) report("close lost", kick_close.lost, old.close_lost);
    end
    cand_valid = valid;
    cand = word;
    cand_close = close;
    pending.push_back(next);
    words++;
  endtask

  task automatic idle(int cycles);
    expect_t none;
    none = '{default: '0};
    for (int i = 0; i < cycles; i++) begin
      step(none, 1'b0, candidate_t'($urandom), close_t'('0));
    end
  endtask

  initial begin
    string   case_file;
    string   tag;
    int      fd;
    int      count;
    int      values [12];
    expect_t next;
    close_t  close;

    if (!$value$plusargs("case=%s", case_file)) begin
      $display("FAIL kick_unit: no +case file");
      $finish;
    end
    fd = $fopen(case_file, "r");
    if (fd == 0) begin
      $display("FAIL kick_unit: cannot open %s", case_file);
      $finish;
    end

    cuts = '0;
    cand_valid = 1'b0;
    cand = '0;
    cand_close = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(fd, "%s", tag) == 1) begin
      if (tag == "C") begin
        count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h", values[0], values[1], values[2], values[3],
                        values[4], values[5], values[6], values[7], values[8], values[9], values[10], values[11]);
        if (count != 12) begin
          $display("FAIL kick_unit: bad configuration line");
          errors++;
          break;
        end
        // drain the pipeline so that no word sees two configurations
        idle(LATENCY + 2);
        cuts.cut_ty = 16'(values[0]);
        cuts.beam_tx = 16'(values[1]);
        cuts.beam_ty = 16'(values[2]);
        cuts.k_p = 24'(values[3]);
        cuts.c0 = 16'(values[4]);
        cuts.c1 = 16'(values[5]);
        cuts.c2 = 16'(values[6]);
        cuts.c3 = 16'(values[7]);
        cuts.r1 = 16'(values[8]);
        cuts.r2 = 16'(values[9]);
        cuts.r3 = 16'(values[10]);
        cuts.m2_center = 16'(values[11]);
      end else if (tag == "W") begin
        count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h", values[0], values[1], values[2], values[3],
                        values[4], values[5], values[6], values[7], values[8], values[9]);
        if (count != 10) begin
          $display("FAIL kick_unit: bad word line");
          errors++;
          break;
        end
        next.valid = values[0][0];
        next.slot = values[1][3:0];
        next.key = values[8][11:0];
        next.region = values[9][1:0];
        next.close_valid = values[5][0];
        next.close_slot = values[6][3:0];
        next.close_lost = values[7][0];
        close = '{valid: values[5][0], slot: values[6][3:0], lost: values[7][0]};
        step(next, values[0][0], '{slot: values[1][3:0], tx_up: values[2][15:0], ty_up: values[3][15:0],
                                   tx_down: values[4][15:0]}, close);
        candidates += values[0][0];
      end else begin
        $display("FAIL kick_unit: unknown line tag %s", tag);
        errors++;
        break;
      end
    end
    idle(LATENCY + 2);
    $fclose(fd);

    if (candidates == 0) begin
      $display("FAIL kick_unit %s: no candidates read", case_file);
    end else if (errors == 0) begin
      $display("PASS kick_unit %s: %0d candidates in %0d cycles", case_file, candidates, words);
    end else begin
      $display("FAIL kick_unit %s: %0d mismatches", case_file, errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL kick_unit: watchdog");
    $finish;
  end

endmodule
