`timescale 1ns/1ps

module front_window_tb;
  import straw_pkg::*;

  localparam int MAX_TOKENS = 16384;

  logic        clk = 1'b0;
  logic        rst_n;

  logic [31:0] settings [16];
  logic [25:0] token [MAX_TOKENS];
  logic [20:0] expected [MAX_TOKENS];

  int          token_count;
  int          expected_count;
  int          enable_percent;
  int          valid_percent;
  int          failures = 0;
  int          sent = 0;
  int          received = 0;
  string       case_dir;
  int          seed;
  logic        running = 1'b0;

  logic               enable = 1'b0;
  logic [10:0]        pair_sum;
  logic [9:0]         pair_tol;
  logic               in_valid = 1'b0;
  logic [25:0]        in_token = '0;
  logic               out_valid;
  logic               out_end;
  logic [3:0]         out_slot;
  logic [1:0]         out_view;
  logic signed [13:0] out_coordinate;
  logic [20:0]        out_item;

  always #5 clk = !clk;

  hit_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .enable         (enable),
    .pair_sum       (pair_sum),
    .pair_tol       (pair_tol),
    .in_valid       (in_valid),
    .in_end         (in_token[25]),
    .in_slot        (in_token[24:21]),
    .in_view        (in_token[20:19]),
    .in_layer       (in_token[18:17]),
    .in_straw       (in_token[16:10]),
    .in_radius      (in_token[9:0]),
    .out_valid      (out_valid),
    .out_end        (out_end),
    .out_slot       (out_slot),
    .out_view       (out_view),
    .out_coordinate (out_coordinate)
  );

  // an end item carries its slot only
  assign out_item = out_end ? {1'b1, out_slot, 16'd0} : {1'b0, out_slot, out_view, out_coordinate};

  task automatic fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("FAIL %s: %s", case_dir, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && enable && out_valid) begin
      if (received >= expected_count) begin
        fail($sformatf("extra item %06h", out_item));
      end else if (out_item !== expected[received]) begin
        fail($sformatf("item %0d is %06h, expected %06h", received, out_item, expected[received]));
      end
      received++;
    end
  end

  // stimulus with gaps and stalls
  always @(posedge clk) begin
    if (running) begin
      if (enable && in_valid) begin
        sent++;
      end
      enable <= ($urandom_range(99) < enable_percent);
      if (sent < token_count && (in_valid && !enable || $urandom_range(99) < valid_percent)) begin
        in_valid <= 1'b1;
        in_token <= token[sent];
      end else begin
        in_valid <= 1'b0;
        in_token <= 26'($urandom);
      end
    end
  end

  initial begin
    int cycles;

    rst_n = 1'b0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case given");
    end
    $readmemh({case_dir, "/settings.hex"}, settings);
    token_count    = int'(settings[0]);
    expected_count = int'(settings[1]);
    enable_percent = int'(settings[2]);
    valid_percent  = int'(settings[3]);
    seed = int'(settings[4]);
    void'($urandom(seed));
    pair_sum       = settings[5][10:0];
    pair_tol       = settings[6][9:0];
    $readmemh({case_dir, "/tokens.hex"}, token);
    if (expected_count > 0) begin
      $readmemh({case_dir, "/expected.hex"}, expected);
    end

    repeat (3) @(posedge clk);
    #1;
    rst_n   = 1'b1;
    running = 1'b1;

    cycles = 0;
    while (cycles < 20 * token_count + 1000 && (sent < token_count || received < expected_count)) begin
      @(posedge clk);
      cycles++;
    end

    running = 1'b0;
    #1;
    in_valid = 1'b0;
    enable   = 1'b1;
    repeat (10) @(posedge clk);
    if (sent != token_count || received != expected_count) begin
      fail($sformatf("sent %0d of %0d tokens, received %0d of %0d items", sent, token_count, received,
                     expected_count));
    end
    if (failures == 0) begin
      $display("PASS %s: %0d tokens, %0d items checked", case_dir, token_count, received);
    end
    $finish;
  end

endmodule
