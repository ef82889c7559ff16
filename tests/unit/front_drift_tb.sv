`timescale 1ns/1ps

module front_drift_tb;
  import straw_pkg::*;

  localparam int MAX_TIMES = 8192;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en = 1'b0;

  logic        write_enable = 1'b0;
  logic [4:0]  write_index = '0;
  logic [19:0] write_entry = '0;
  logic [4:0]  register_read_index = '0;
  logic [19:0] register_read_entry;

  logic [LANES-1:0][4:0]  lane_segment;
  logic [LANES-1:0][19:0] lane_entry;

  logic [31:0] settings [64];
  logic [11:0] time_value [MAX_TIMES];
  logic [9:0]  radius_expected [MAX_TIMES];

  int          time_count;
  int          enable_percent;
  int          valid_percent;
  int          failures = 0;
  int          checked = 0;
  string       case_dir;
  int          seed;
  logic        running = 1'b0;

  logic              enable = 1'b0;
  logic [LANES-1:0]  in_valid = '0;
  logic [11:0]       in_time [LANES];
  logic [15:0]       in_tag [LANES];
  logic [LANES-1:0]  out_valid;
  logic [9:0]        out_radius [LANES];
  logic [15:0]       out_tag [LANES];
  int                sent [LANES];
  int                received [LANES];

  always #5 clk = !clk;

  drift_table u_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .write_enable        (write_enable),
    .write_index         (write_index),
    .write_entry         (write_entry),
    .register_read_index (register_read_index),
    .register_read_entry (register_read_entry),
    .lane_segment        (lane_segment),
    .lane_entry          (lane_entry)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    drift_convert #(
      .TAG_WIDTH (16)
    ) u_convert (
      .clk           (clk),
      .rst_n         (rst_n),
      .enable        (enable),
      .in_valid      (in_valid[l]),
      .in_time       (in_time[l]),
      .in_tag        (in_tag[l]),
      .table_segment (lane_segment[l]),
      .table_entry   (lane_entry[l]),
      .out_valid     (out_valid[l]),
      .out_radius    (out_radius[l]),
      .out_tag       (out_tag[l])
    );
  end

  // each lane reads the list from its own starting point
  function automatic int lane_index(int lane_number, int position);
    return (position + lane_number * 97) % time_count;
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("FAIL %s: %s", case_dir, message);
    end
  endtask

  // output check, items leave when the stage ahead takes them
  always @(posedge clk) begin
    if (rst_n && enable) begin
      for (int l = 0; l < LANES; l++) begin
        if (out_valid[l]) begin
          if (received[l] >= time_count) begin
            fail($sformatf("lane %0d extra radius %0d", l, out_radius[l]));
          end else if (out_tag[l] != 16'(received[l])) begin
            fail($sformatf("lane %0d item %0d arrived with tag %0d", l, received[l], out_tag[l]));
          end else if (out_radius[l] !== radius_expected[lane_index(l, received[l])]) begin
            fail($sformatf("lane %0d time %03h radius %0d, expected %0d", l,
                           time_value[lane_index(l, received[l])], out_radius[l],
                           radius_expected[lane_index(l, received[l])]));
          end
          received[l]++;
          checked++;
        end
      end
    end
  end

  // stimulus, every port sees its own gaps and all see the same stalls
  always @(posedge clk) begin
    if (running) begin
      for (int l = 0; l < LANES; l++) begin
        if (enable && in_valid[l]) begin
          sent[l]++;
        end
      end
      enable <= ($urandom_range(99) < enable_percent);
      for (int l = 0; l < LANES; l++) begin
        if (sent[l] < time_count && (in_valid[l] && !enable || $urandom_range(99) < valid_percent)) begin
          in_valid[l] <= 1'b1;
          in_time[l]  <= time_value[lane_index(l, sent[l])];
          in_tag[l]   <= 16'(sent[l]);
        end else begin
          in_valid[l] <= 1'b0;
          in_time[l]  <= 12'($urandom);
        end
      end
    end
  end

  initial begin
    int cycles;
    logic all_done;

    rst_n = 1'b0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case given");
    end
    $readmemh({case_dir, "/settings.hex"}, settings);
    time_count     = int'(settings[0]);
    enable_percent = int'(settings[1]);
    valid_percent  = int'(settings[2]);
    seed = int'(settings[3]);
    void'($urandom(seed));
    $readmemh({case_dir, "/times.hex"}, time_value);
    $readmemh({case_dir, "/radii.hex"}, radius_expected);

    for (int l = 0; l < LANES; l++) begin
      sent[l]     = 0;
      received[l] = 0;
      in_time[l]  = '0;
      in_tag[l]   = '0;
    end

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // reset value and write, then read back through the register port, whose index and data are
    // registered
    for (int e = 0; e < 32; e++) begin
      register_read_index = 5'(e);
      repeat (2) @(posedge clk);
      #1;
      if (register_read_entry !== 20'd0) begin
        fail($sformatf("entry %0d reads %05h after reset", e, register_read_entry));
      end
    end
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
    write_entry  = 20'hfffff;
    repeat (2) @(posedge clk);
    for (int e = 0; e < 32; e++) begin
      register_read_index = 5'(e);
      repeat (2) @(posedge clk);
      #1;
      if (register_read_entry !== settings[32 + e][19:0]) begin
        fail($sformatf("entry %0d reads %05h, written %05h", e, register_read_entry, settings[32 + e][19:0]));
      end
    end

    running = 1'b1;
    cycles  = 0;
    all_done = 1'b0;
    while (!all_done && cycles < 20 * time_count + 1000) begin
      @(posedge clk);
      cycles++;
      all_done = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (received[l] < time_count) begin
          all_done = 1'b0;
        end
      end
    end

    repeat (10) @(posedge clk);
    for (int l = 0; l < LANES; l++) begin
      if (received[l] != time_count) begin
        fail($sformatf("lane %0d gave %0d radii of %0d", l, received[l], time_count));
      end
    end
    if (failures == 0) begin
      $display("PASS %s: %0d radii checked", case_dir, checked);
    end
    $finish;
  end

endmodule
