`timescale 1ns/1ps

module front_align_tb;
  import straw_pkg::*;

  localparam int MAX_CASES = 65536;

  logic        clk = 1'b0;
  logic        rst_n;

  logic [31:0] settings [16];
  logic [15:0] first_slots [MAX_CASES];
  logic [3:0]  start_expected [MAX_CASES];

  int          case_count;
  int          failures = 0;
  string       case_dir;
  int          seed;

  logic [LANES-1:0]      first_trailer_seen = '0;
  logic [LANES-1:0][3:0] first_slot = '0;
  logic [3:0]            start_slot;
  logic                  start_release;

  always #5 clk = !clk;

  slot_align u_align (
    .clk                (clk),
    .rst_n              (rst_n),
    .first_trailer_seen (first_trailer_seen),
    .first_slot         (first_slot),
    .start_slot         (start_slot),
    .start_release      (start_release)
  );

  task automatic fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("FAIL %s: %s", case_dir, message);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case given");
    end
    $readmemh({case_dir, "/settings.hex"}, settings);
    case_count = int'(settings[0]);
    seed = int'(settings[1]);
    void'($urandom(seed));
    $readmemh({case_dir, "/first_slots.hex"}, first_slots);
    $readmemh({case_dir, "/start.hex"}, start_expected);

    for (int c = 0; c < case_count; c++) begin
      @(posedge clk);
      #1;
      rst_n              = 1'b0;
      first_trailer_seen = '0;
      first_slot         = 16'($urandom);
      @(posedge clk);
      #1;
      rst_n = 1'b1;

      // lanes report their first trailers one by one, in random order and spacing
      while (first_trailer_seen != '1) begin
        int lane_number;

        lane_number = $urandom_range(LANES - 1);
        if (!first_trailer_seen[lane_number] && $urandom_range(1) == 1) begin
          first_trailer_seen[lane_number] = 1'b1;
          first_slot[lane_number]         = first_slots[c][4*lane_number +: 4];
        end
        @(posedge clk);
        #1;
        if (start_release && first_trailer_seen != '1) begin
          fail($sformatf("case %0d released before all lanes", c));
        end
      end
      if (!start_release) begin
        fail($sformatf("case %0d not released", c));
      end else if (start_slot !== start_expected[c]) begin
        fail($sformatf("first slots %04h start %0d, expected %0d", first_slots[c], start_slot, start_expected[c]));
      end
      first_slot = 16'($urandom);
      repeat (2) @(posedge clk);
      #1;
      if (!start_release || start_slot !== start_expected[c]) begin
        fail($sformatf("case %0d did not hold its start slot", c));
      end
    end

    if (failures == 0) begin
      $display("PASS %s: %0d first-slot sets checked", case_dir, case_count);
    end
    $finish;
  end

endmodule
