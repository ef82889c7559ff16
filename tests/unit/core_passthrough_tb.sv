`timescale 1ns/1ps

module core_passthrough_tb;

  logic         clk = 1'b0;
  logic [129:0] data_in = '0;
  logic [129:0] data_out;
  logic [129:0] sent [$];
  logic [31:0]  settings [32];
  string        case_dir;
  int           seed;
  int           latency;
  int           failures = 0;
  int           checked = 0;

  always #3.571 clk = !clk;

  passthrough u_dut (
    .clk      (clk),
    .data_in  (data_in),
    .data_out (data_out)
  );

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case");
    end
    $readmemh({case_dir, "/settings.hex"}, settings);
    latency = settings[0];
    seed = 1234;
    void'($urandom(seed));

    // a new random word after every edge; the word driven before edge n must appear after edge n + 1
    for (int n = 0; n < 2000; n++) begin
      #0.5;
      data_in = {2'($urandom), $urandom, $urandom, $urandom, $urandom};
      sent.push_back(data_in);
      @(posedge clk);
      #0.1;
      if (sent.size() > latency) begin
        void'(sent.pop_front());
      end
      if (sent.size() == latency) begin
        checked++;
        if (((^(data_out)) === 1'bx) || data_out !== sent[0]) begin
          failures++;
          if (failures < 5) begin
            $display("FAIL %s edge %0d: out %h, expected %h", case_dir, n, data_out, sent[0]);
          end
        end
      end
    end
    if (failures == 0 && checked > 1000) begin
      $display("PASS %s: %0d words, latency %0d edges", case_dir, checked, latency);
    end else begin
      $display("FAIL %s: %0d of %0d words wrong", case_dir, failures, checked);
    end
    $finish;
  end

endmodule
