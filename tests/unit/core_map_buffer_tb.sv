`timescale 1ns/1ps

module core_map_buffer_tb;
  import straw_pkg::*;

  localparam int TIMEOUT = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic [31:0] settings [32];
  string       case_dir;
  int          seed;
  int          depth;

  int          failures = 0;
  int          cycle = 0;
  int          sent = 0;
  int          received = 0;
  int          held = 0;
  int          most_held = 0;
  int          full_cycles = 0;
  int          refused = 0;
  int          lost = 0;
  int          resets = 0;
  bit          running = 1'b0;

  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_end = 1'b0;
  point_t      in_point = '0;
  logic [3:0]  in_slot = '0;

  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        out_end;
  point_t      out_point;
  logic [3:0]  out_slot;

  logic [36:0] expected [$];
  logic [3:0]  lane_slot = '0;

  always #3.571 clk = !clk;

  map_buffer dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_end    (in_end),
    .in_point  (in_point),
    .in_slot   (in_slot),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_end   (out_end),
    .out_point (out_point),
    .out_slot  (out_slot)
  );

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  task automatic fail(string message);
    $display("FAIL %s cycle %0d: %s", case_dir, cycle, message);
    failures++;
  endtask

  // the output side is held off for whole phases, so that the buffer fills and then drains
  function automatic bit output_phase();
    return settings[5] == 0 || (cycle / int'(settings[5])) % 2 == 1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus and end of test
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case");
    end
    $readmemh({case_dir, "/settings.hex"}, settings);
    depth = settings[1];
    seed  = settings[2];
    void'($urandom(seed));

    repeat (3) @(posedge clk);
    #0.5;
    rst_n   = 1'b1;
    running = 1'b1;

    while ((sent < settings[0] || received + lost < sent) && cycle < TIMEOUT) begin
      @(posedge clk);
      if (settings[6] != 0 && cycle == settings[6]) begin
        // reset in mid-traffic: every held item is lost, and the lane starts again on a new slot
        #0.5;
        rst_n   = 1'b0;
        running = 1'b0;
        repeat (2) @(posedge clk);
        #0.5;
        rst_n   = 1'b1;
        running = 1'b1;
        resets++;
      end
    end
    repeat (10) @(posedge clk);

    if (cycle >= TIMEOUT) begin
      fail($sformatf("timeout: sent %0d of %0d, received %0d", sent, settings[0], received));
    end
    if (settings[7] != 0 && most_held < depth) begin
      fail($sformatf("the buffer never filled, at most %0d items held", most_held));
    end
    if (settings[6] != 0 && resets == 0) begin
      fail("no reset in mid-traffic");
    end
    $display("%s: sent %0d, received %0d, lost %0d, at most %0d held, full for %0d cycles, %0d refused, %0d resets",
             case_dir, sent, received, lost, most_held, full_cycles, refused, resets);
    if (failures == 0) begin
      $display("PASS %s", case_dir);
    end else begin
      $display("FAIL %s: %0d failures", case_dir, failures);
    end
    $finish;
  end

  // lane side: items in slot order, an item held on the port until it is taken
  always @(posedge clk) begin
    if (running && in_valid && in_ready) begin
      sent++;
      if (in_end) begin
        lane_slot = lane_slot + 4'd1;
      end
    end else if (running && in_valid) begin
      refused++;
    end
    #0.5;
    if (!rst_n) begin
      in_valid  = 1'b0;
      lane_slot = 4'($urandom);
    end else if (!(in_valid && !in_ready)) begin
      if (sent < settings[0] && chance(settings[3])) begin
        in_valid       = 1'b1;
        in_end         = chance(15);
        in_slot        = lane_slot;
        in_point.x     = 14'($urandom);
        in_point.y     = 14'($urandom);
        in_point.slot  = lane_slot;
      end else begin
        in_valid = 1'b0;
        in_end   = 1'($urandom);
        in_slot  = 4'($urandom);
        in_point = $urandom;
      end
    end
    out_ready = output_phase() && chance(settings[4]);
  end

  // reference queue and checks on every edge
  always @(posedge clk) begin
    logic [36:0] head;
    if (!rst_n) begin
      lost += expected.size();
      expected.delete();
      held = 0;
    end else begin
      if ((^{in_ready, out_valid}) === 1'bx) begin
        fail($sformatf("unknown handshake output: in_ready %b, out_valid %b", in_ready, out_valid));
      end
      if (in_ready !== (held != depth)) begin
        fail($sformatf("in_ready %b with %0d items held", in_ready, held));
      end
      if (out_valid !== (held != 0)) begin
        fail($sformatf("out_valid %b with %0d items held", out_valid, held));
      end
      if (out_valid && held != 0) begin
        head = expected[0];
        if ({out_end, out_slot, out_point} !== head) begin
          fail($sformatf("head item %0d is %b %h %h, expected %h", received, out_end, out_slot, out_point, head));
        end
      end
      if (out_valid && out_ready && held != 0) begin
        void'(expected.pop_front());
        received++;
      end
      if (in_valid && in_ready) begin
        expected.push_back({in_end, in_slot, in_point});
      end
      held = expected.size();
      if (held > most_held) begin
        most_held = held;
      end
      if (held == depth) begin
        full_cycles++;
      end
    end
  end

endmodule
