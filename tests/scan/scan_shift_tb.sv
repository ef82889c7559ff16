`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  // Chain 7 shifts on cfg_clk at a period of its own, so that a flop on the wrong clock breaks its chain.
  localparam real CLK_PERIOD = 50.0;
  localparam real CFG_CLK_PERIOD = 70.0;

  logic          clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic [3:0]    hit_ready;
  logic [129:0]  readout_out;
  logic          trig_valid;
  logic [31:0]   trig_data;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  int            length [CHAINS];
  int            pattern_bits;
  int            longest = 0;
  int            given;
  bit            started = 1'b0;
  int            failed = 0;
  int            finished = 0;

  // shift mode: resets released, scan enable and test mode high, functional inputs quiet
  straw_trigger dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (1'b1),
    .hit_data    ('0),
    .hit_valid   ('0),
    .hit_ready   (hit_ready),
    .readout_in  ('0),
    .readout_out (readout_out),
    .trig_valid  (trig_valid),
    .trig_data   (trig_data),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(CFG_CLK_PERIOD / 2) cfg_clk = !cfg_clk;

  task automatic flush(int chain);
    bit expected [];
    logic [15:0] state;
    bit value;
    int run;
    logic observed;
    int mismatches = 0;
    int first_mismatch = -1;

    // Runs of one to eight equal bits, their lengths drawn from a 16-bit maximal-length sequence seeded by
    // the chain, so that no shift of the pattern matches itself and fewer flops toggle in each cycle.
    expected = new[pattern_bits];
    state = 16'h0035 + 16'(chain * 4099);
    value = 1'b0;
    run = 0;
    for (int position = 0; position < pattern_bits; position++) begin
      if (run == 0) begin
        value = !value;
        run = 1 + state[2:0];
        repeat (3) state = {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
      end
      expected[position] = value;
      run--;
    end

    // bit n enters before rising edge n + 1 and reaches scan_out after rising edge n + length
    scan_in[chain] = expected[0];
    for (int edge_count = 1; edge_count < length[chain] + pattern_bits; edge_count++) begin
      if (chain == CHAINS - 1) begin
        @(negedge cfg_clk);
      end else begin
        @(negedge clk);
      end
      if (edge_count >= length[chain]) begin
        observed = scan_out[chain];
        if (observed !== expected[edge_count - length[chain]]) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = edge_count - length[chain];
          end
        end
      end
      scan_in[chain] = edge_count < pattern_bits ? expected[edge_count] : 1'b0;
    end

    if (mismatches == 0) begin
      $display("PASS chain %0d: %0d bits out after exactly %0d shifts", chain, pattern_bits, length[chain]);
    end else begin
      failed++;
      $display("FAIL chain %0d: %0d of %0d bits wrong after %0d shifts, first at bit %0d", chain, mismatches,
               pattern_bits, length[chain], first_mismatch);
    end
    finished++;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("FAIL no length given for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = given;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    pattern_bits = longest + 64;
    started = 1'b1;
    wait (finished == CHAINS);

    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      wait (started);
      flush(chain);
    end
  end

  // watchdog
  initial begin
    #(CFG_CLK_PERIOD * 3 * 4096);
    $display("FAIL watchdog");
    $fatal(1);
  end

endmodule
