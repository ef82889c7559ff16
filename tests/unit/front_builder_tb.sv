`timescale 1ns/1ps

module front_builder_tb;
  import straw_pkg::*;

  localparam int MAX_TOKENS = 16384;

  logic        clk = 1'b0;
  logic        rst_n;

  logic [31:0] settings [16];
  logic [20:0] token [MAX_TOKENS];
  logic [36:0] expected [MAX_TOKENS];

  int          token_count;
  int          expected_count;
  int          ready_percent;
  int          valid_percent;
  int          failures = 0;
  int          sent = 0;
  int          received = 0;
  string       case_dir;
  int          seed;
  logic        held_before = 1'b0;
  logic [36:0] held_item;
  logic        running = 1'b0;

  logic        pipeline_enable;
  logic        in_valid = 1'b0;
  logic [20:0] in_token = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        out_end;
  point_t      out_point;
  logic [3:0]  out_slot;
  logic [36:0] out_item;

  always #5 clk = !clk;

  point_builder u_builder (
    .clk             (clk),
    .rst_n           (rst_n),
    .pipeline_enable (pipeline_enable),
    .in_valid        (in_valid),
    .in_end          (in_token[20]),
    .in_slot         (in_token[19:16]),
    .in_view         (in_token[15:14]),
    .in_coordinate   (in_token[13:0]),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_end         (out_end),
    .out_point       (out_point),
    .out_slot        (out_slot)
  );

  assign out_item = out_end ? {1'b1, out_slot, 32'd0} : {1'b0, out_slot, out_point};

  task automatic fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("FAIL %s: %s", case_dir, message);
    end
  endtask

  // output stream, held items must stay put
  always @(posedge clk) begin
    if (held_before && (!out_valid || out_item !== held_item)) begin
      fail("an item that was not taken changed");
    end
    held_before = rst_n && out_valid && !out_ready;
    held_item   = out_item;
    if (rst_n && out_ready && out_valid) begin
      if (received >= expected_count) begin
        fail($sformatf("extra item %010h", out_item));
      end else if (out_item !== expected[received]) begin
        fail($sformatf("item %0d is %010h, expected %010h", received, out_item, expected[received]));
      end
      received++;
    end
  end

  // stimulus with gaps, back-pressure from out_ready
  always @(posedge clk) begin
    if (running) begin
      if (pipeline_enable && in_valid) begin
        sent++;
      end
      out_ready <= ($urandom_range(99) < ready_percent);
      if (sent < token_count && (in_valid && !pipeline_enable || $urandom_range(99) < valid_percent)) begin
        in_valid <= 1'b1;
        in_token <= token[sent];
      end else begin
        in_valid <= 1'b0;
        in_token <= 21'($urandom);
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
    ready_percent  = int'(settings[2]);
    valid_percent  = int'(settings[3]);
    seed = int'(settings[4]);
    void'($urandom(seed));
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
    in_valid  = 1'b0;
    out_ready = 1'b1;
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
