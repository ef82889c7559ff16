module register_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        complete,
  input  logic [31:0] complete_data
);

  logic complete_synced;
  logic idle;
  logic served;

  // address and data follow the port until a request is raised, then stay put for the crossing
  assign idle = !request && !reg_ack;

  always_ff @(posedge cfg_clk) begin
    if (idle) begin
      request_write   <= reg_write;
      request_address <= reg_addr;
      request_data    <= reg_wdata;
    end
  end

  sync_bit u_complete_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (complete),
    .q     (complete_synced)
  );

  // served: the master has seen reg_ack high for the request that it still holds. It samples reg_ack at the
  // same edges as the master and has no reset, so a request whose acknowledge was taken before cfg_rst_n is
  // not served again after the release; it clears at the first edge that samples reg_req low. The master
  // holds reg_req low from power-up until its first request, which sets it to a known value.
  always_ff @(posedge cfg_clk) begin
    served <= reg_req && (served || reg_ack);
  end

  // four-phase handshake on both sides of the crossing; reg_req only steers these flops, well inside
  // its input budget, so that reg_ack falls at the first edge that samples reg_req low. A completion is
  // acknowledged only while its request is still held, so no acknowledge answers another request.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else if (idle) begin
      request <= reg_req && !served && !complete_synced;
    end else if (request) begin
      if (complete_synced) begin
        request   <= 1'b0;
        reg_ack   <= reg_req;
        reg_rdata <= complete_data;
      end
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
