`timescale 1ns/1ps

module arm_match_tb;
  import straw_pkg::*;

  typedef struct {
    logic        is_done;
    logic [3:0]  slot;
    logic [15:0] tx;
    logic [15:0] ty;
    logic [13:0] x;
    logic [13:0] y;
    logic        lost;
    int          ordinal;
  } item_t;

  // what a search delivers in one cycle: an arm, a done, or an arm with its slot's done
  typedef struct {
    longint      arrival;
    logic        arm_valid;
    arm_t        arm;
    logic        done_valid;
    logic [3:0]  done_slot;
    logic        done_lost;
    int          ordinal;
  } unit_t;

  typedef struct {
    logic        is_close;
    logic [3:0]  slot;
    logic [15:0] tx_up;
    logic [15:0] ty_up;
    logic [15:0] tx_down;
    logic        lost;
  } event_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] cut_ty;
  logic        up_arm_valid;
  arm_t        up_arm;
  logic        up_done_valid;
  logic [3:0]  up_done_slot;
  logic        up_done_lost;
  logic        down_arm_valid;
  arm_t        down_arm;
  logic        down_done_valid;
  logic [3:0]  down_done_slot;
  logic        down_done_lost;
  logic [4:0]  down_queue_free;
  logic        closed_valid;
  logic [3:0]  closed_slot;
  logic [15:0] lost_arms;
  logic        cand_valid;
  candidate_t  cand;
  close_t      cand_close;

  arm_match dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cut_ty          (cut_ty),
    .up_arm_valid    (up_arm_valid),
    .up_arm          (up_arm),
    .up_done_valid   (up_done_valid),
    .up_done_slot    (up_done_slot),
    .up_done_lost    (up_done_lost),
    .down_arm_valid  (down_arm_valid),
    .down_arm        (down_arm),
    .down_done_valid (down_done_valid),
    .down_done_slot  (down_done_slot),
    .down_done_lost  (down_done_lost),
    .down_queue_free (down_queue_free),
    .closed_valid    (closed_valid),
    .closed_slot     (closed_slot),
    .lost_arms       (lost_arms),
    .cand_valid      (cand_valid),
    .cand            (cand),
    .cand_close      (cand_close)
  );

  always #3.571 clk = !clk;

  item_t  up_items [$];
  item_t  down_items [$];
  event_t expected [$];
  int     beside [$];
  int     race [$];
  logic   expect_full = 1'b0;
  int     expected_lost_arms = -1;
  int     start_slot;

  unit_t  up_pipe [$];
  unit_t  down_pipe [$];
  int     up_next = 0;
  int     down_next = 0;
  int     up_delay;
  int     down_delay;
  longint now = 0;
  longint last_progress = 0;
  longint down_done_cycle [int];
  longint up_done_arrival [int];
  int     down_arm_count [int];
  int     down_arm_seen [int];
  int     head_marks = 0;
  int     following_marks = 0;
  int     race_hits = 0;

  int     errors = 0;
  int     matched = 0;
  int     candidates = 0;
  int     closes = 0;
  int     shared_words = 0;
  int     minimum_free = 16;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("FAIL arm_match cycle %0d: %s", now, text);
    end
  endtask

  task automatic load(string case_file);
    int    fd;
    string tag;
    int    values [6];
    int    ordinal_up = 0;
    int    ordinal_down = 0;
    item_t item;
    event_t event_item;

    fd = $fopen(case_file, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", case_file));
      return;
    end
    while ($fscanf(fd, "%s", tag) == 1) begin
      item = '{default: '0};
      event_item = '{default: '0};
      case (tag)
        "S": begin
          void'($fscanf(fd, "%h %h", values[0], values[1]));
          start_slot = values[0];
          cut_ty = 16'(values[1]);
        end
        "U", "D": begin
          void'($fscanf(fd, "%h %h %h %h %h", values[0], values[1], values[2], values[3], values[4]));
          item.slot = 4'(values[0]);
          item.tx = 16'(values[1]);
          item.ty = 16'(values[2]);
          item.x = 14'(values[3]);
          item.y = 14'(values[4]);
          item.ordinal = tag == "U" ? ordinal_up : ordinal_down;
          if (tag == "U") begin
            up_items.push_back(item);
          end else begin
            down_items.push_back(item);
            if (down_arm_count.exists(ordinal_down)) down_arm_count[ordinal_down]++;
            else down_arm_count[ordinal_down] = 1;
          end
        end
        "u", "d": begin
          void'($fscanf(fd, "%h %h", values[0], values[1]));
          item.is_done = 1'b1;
          item.slot = 4'(values[0]);
          item.lost = values[1][0];
          if (tag == "u") begin
            item.ordinal = ordinal_up++;
            up_items.push_back(item);
          end else begin
            item.ordinal = ordinal_down++;
            down_items.push_back(item);
          end
        end
        "B": begin
          void'($fscanf(fd, "%h", values[0]));
          beside.push_back(values[0]);
        end
        "T": begin
          void'($fscanf(fd, "%h", values[0]));
          race.push_back(values[0]);
        end
        "Q": expect_full = 1'b1;
        "K": begin
          void'($fscanf(fd, "%h %h %h %h", values[0], values[1], values[2], values[3]));
          event_item.slot = 4'(values[0]);
          event_item.tx_up = 16'(values[1]);
          event_item.ty_up = 16'(values[2]);
          event_item.tx_down = 16'(values[3]);
          expected.push_back(event_item);
        end
        "L": begin
          void'($fscanf(fd, "%h %h", values[0], values[1]));
          event_item.is_close = 1'b1;
          event_item.slot = 4'(values[0]);
          event_item.lost = values[1][0];
          expected.push_back(event_item);
        end
        "A": begin
          void'($fscanf(fd, "%h", values[0]));
          expected_lost_arms = values[0];
        end
        default: fail($sformatf("unknown line tag %s", tag));
      endcase
    end
    $fclose(fd);
  endtask

  function automatic logic is_beside(int ordinal);
    foreach (beside[i]) begin
      if (beside[i] == ordinal) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic is_race(int ordinal);
    foreach (race[i]) begin
      if (race[i] == ordinal) return 1'b1;
    end
    return 1'b0;
  endfunction

  // outputs of the edge just passed
  task automatic check_outputs();
    event_t want;
    if (closed_valid !== cand_close.valid || (closed_valid && closed_slot !== cand_close.slot)) begin
      fail("closed_valid/closed_slot differ from the close beside the candidates");
    end
    if (down_queue_free > 16) fail($sformatf("down_queue_free %0d", down_queue_free));
    // the head register must equal the queue entry at the read pointer (unit bench only reaches inside)
    if (down_queue_free != 16 && dut.head !== dut.down_queue[dut.read_pointer]) begin
      fail($sformatf("head register %0h differs from queue entry %0h", dut.head, dut.down_queue[dut.read_pointer]));
    end
    if (down_queue_free < minimum_free) minimum_free = down_queue_free;
    if (cand_valid === 1'b1) begin
      last_progress = now;
      if (matched >= expected.size() || expected[matched].is_close) begin
        fail($sformatf("candidate of slot %0d not expected here", cand.slot));
      end else begin
        want = expected[matched];
        if (cand.slot !== want.slot || cand.tx_up !== want.tx_up || cand.ty_up !== want.ty_up
            || cand.tx_down !== want.tx_down) begin
          fail($sformatf("candidate %0h %0h %0h %0h, expected %0h %0h %0h %0h", cand.slot, cand.tx_up, cand.ty_up,
                         cand.tx_down, want.slot, want.tx_up, want.ty_up, want.tx_down));
        end
      end
      matched++;
      candidates++;
    end else if (cand_valid !== 1'b0) begin
      fail("cand_valid unknown");
    end
    if (cand_close.valid === 1'b1) begin
      last_progress = now;
      if (matched >= expected.size() || !expected[matched].is_close) begin
        fail($sformatf("close of slot %0d before its candidates", cand_close.slot));
      end else begin
        want = expected[matched];
        if (cand_close.slot !== want.slot || cand_close.lost !== want.lost) begin
          fail($sformatf("close %0h lost %0h, expected %0h lost %0h", cand_close.slot, cand_close.lost, want.slot,
                         want.lost));
        end
      end
      if (is_beside(closes)) begin
        if (cand_valid !== 1'b1 || cand.slot !== cand_close.slot) begin
          fail($sformatf("close of slot %0d left its last candidate", cand_close.slot));
        end
        shared_words++;
      end
      matched++;
      closes++;
    end else if (cand_close.valid !== 1'b0) begin
      fail("close valid unknown");
    end
  endtask

  // a done marking the head entry itself, or the entry that becomes head at this edge
  always @(posedge clk) begin
    if (dut.mark_tail === 1'b1 && dut.last_entry === 1'b1) head_marks++;
    if (dut.mark_tail === 1'b1 && dut.pop === 1'b1 && dut.tail_pointer == dut.read_next) following_marks++;
  end

  // the downstream search issues while the queue has room for everything in flight
  task automatic issue_down();
    unit_t unit;
    if (down_next >= down_items.size() || $urandom_range(99) < 15) return;
    if (down_queue_free <= 5'(down_pipe.size())) return;
    unit = '{default: '0};
    unit.arrival = now + down_delay;
    if (!down_items[down_next].is_done) begin
      unit.arm_valid = 1'b1;
      unit.arm = '{slot: down_items[down_next].slot, x: down_items[down_next].x, y: down_items[down_next].y,
                   tx: down_items[down_next].tx, ty: down_items[down_next].ty};
      unit.ordinal = down_items[down_next].ordinal;
      down_next++;
    end
    if (down_next < down_items.size() && down_items[down_next].is_done
        && (!unit.arm_valid || ($urandom_range(99) < 30 && !is_race(down_items[down_next].ordinal)))) begin
      unit.done_valid = 1'b1;
      unit.done_slot = down_items[down_next].slot;
      unit.done_lost = down_items[down_next].lost;
      unit.ordinal = down_items[down_next].ordinal;
      down_next++;
    end
    down_pipe.push_back(unit);
  endtask

  // the upstream search starts slot k once slot k-2 has been closed
  task automatic issue_up();
    unit_t unit;
    item_t item;
    if (up_next >= up_items.size() || $urandom_range(99) < 15) return;
    item = up_items[up_next];
    if (item.ordinal >= 2 && closes < item.ordinal - 1) return;
    unit = '{default: '0};
    unit.arrival = now + up_delay;
    if (!item.is_done) begin
      unit.arm_valid = 1'b1;
      unit.arm = '{slot: item.slot, x: item.x, y: item.y, tx: item.tx, ty: item.ty};
      up_next++;
    end
    if (up_next < up_items.size() && up_items[up_next].is_done && (!unit.arm_valid || $urandom_range(99) < 30)) begin
      item = up_items[up_next];
      if (is_race(item.ordinal)) begin
        if (unit.arm_valid) begin
          up_pipe.push_back(unit);
          return;
        end
        if (!(down_arm_seen.exists(item.ordinal) && down_arm_seen[item.ordinal] == down_arm_count[item.ordinal]
              && down_queue_free == 5'(16 - down_arm_count[item.ordinal]))) return;
        up_done_arrival[item.ordinal] = unit.arrival;
      end
      if (is_beside(item.ordinal)
          && !(down_done_cycle.exists(item.ordinal) && now > down_done_cycle[item.ordinal] + 2)) begin
        if (!unit.arm_valid) return;
      end else begin
        unit.done_valid = 1'b1;
        unit.done_slot = item.slot;
        unit.done_lost = item.lost;
        up_next++;
      end
    end
    up_pipe.push_back(unit);
  endtask

  task automatic drive();
    up_arm_valid = 1'b0;
    up_done_valid = 1'b0;
    down_arm_valid = 1'b0;
    down_done_valid = 1'b0;
    up_arm = arm_t'({$urandom, $urandom});
    down_arm = arm_t'({$urandom, $urandom});
    up_done_slot = 4'($urandom);
    down_done_slot = 4'($urandom);
    up_done_lost = 1'($urandom);
    down_done_lost = 1'($urandom);
    if (up_pipe.size() != 0 && up_pipe[0].arrival == now) begin
      up_arm_valid = up_pipe[0].arm_valid;
      if (up_pipe[0].arm_valid) up_arm = up_pipe[0].arm;
      up_done_valid = up_pipe[0].done_valid;
      if (up_pipe[0].done_valid) begin
        up_done_slot = up_pipe[0].done_slot;
        up_done_lost = up_pipe[0].done_lost;
      end
      void'(up_pipe.pop_front());
    end
    // a race done waits at the head for the cycle after its slot's upstream done
    if (down_pipe.size() != 0 && down_pipe[0].arrival <= now && down_pipe[0].done_valid
        && is_race(down_pipe[0].ordinal)) begin
      if (!up_done_arrival.exists(down_pipe[0].ordinal) || now < up_done_arrival[down_pipe[0].ordinal] + 1) return;
      if (now == up_done_arrival[down_pipe[0].ordinal] + 1
          && down_queue_free == 5'(16 - down_arm_count[down_pipe[0].ordinal])) race_hits++;
    end
    if (down_pipe.size() != 0 && down_pipe[0].arrival <= now) begin
      if (down_queue_free == 0) fail("push into a full downstream queue");
      if (down_pipe[0].arm_valid) begin
        if (down_arm_seen.exists(down_pipe[0].ordinal)) down_arm_seen[down_pipe[0].ordinal]++;
        else down_arm_seen[down_pipe[0].ordinal] = 1;
      end
      down_arm_valid = down_pipe[0].arm_valid;
      if (down_pipe[0].arm_valid) down_arm = down_pipe[0].arm;
      down_done_valid = down_pipe[0].done_valid;
      if (down_pipe[0].done_valid) begin
        down_done_slot = down_pipe[0].done_slot;
        down_done_lost = down_pipe[0].done_lost;
        down_done_cycle[down_pipe[0].ordinal] = now;
      end
      void'(down_pipe.pop_front());
    end
  endtask

  initial begin
    string case_file;
    int    seed;

    if (!$value$plusargs("case=%s", case_file)) begin
      $display("FAIL arm_match: no +case file");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    up_delay = $urandom_range(4);
    down_delay = $urandom_range(4);
    load(case_file);

    drive();
    up_arm_valid = 1'b0;
    down_arm_valid = 1'b0;
    up_done_valid = 1'b0;
    down_done_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (errors == 0 && (matched < expected.size() || up_next < up_items.size() || down_next < down_items.size()
                           || up_pipe.size() != 0 || down_pipe.size() != 0)) begin
      @(negedge clk);
      now++;
      check_outputs();
      issue_up();
      issue_down();
      drive();
      if (now - last_progress > 3000) begin
        fail($sformatf("no output for 3000 cycles, %0d of %0d events seen", matched, expected.size()));
      end
    end
    drive();
    repeat (20) begin
      @(negedge clk);
      now++;
      check_outputs();
    end

    if (lost_arms !== 16'(expected_lost_arms)) fail($sformatf("lost_arms %0d, expected %0d", lost_arms, expected_lost_arms));
    if (matched != expected.size()) fail($sformatf("%0d events seen, %0d expected", matched, expected.size()));
    if (shared_words != beside.size()) fail($sformatf("%0d closes beside a candidate, %0d expected", shared_words, beside.size()));
    if (race_hits != race.size()) fail($sformatf("%0d done and pop meetings, %0d expected", race_hits, race.size()));
    if (expect_full && minimum_free != 0) fail($sformatf("downstream queue never full, least room %0d", minimum_free));
    if (expect_full && (head_marks == 0 || following_marks == 0)) begin
      fail($sformatf("%0d dones marked the head and %0d the next head", head_marks, following_marks));
    end
    if (candidates == 0) fail("no candidates");

    if (errors == 0) begin
      $display("PASS arm_match %s seed %0d: %0d candidates, %0d closes (%0d beside, %0d meeting a pop), least queue room %0d, %0d lost arms, head marked %0d+%0d",
               case_file, seed, candidates, closes, shared_words, race_hits, minimum_free, lost_arms, head_marks,
               following_marks);
    end else begin
      $display("FAIL arm_match %s seed %0d: %0d mismatches", case_file, seed, errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL arm_match: watchdog");
    $finish;
  end

endmodule
