module config_regs
  import straw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  request,
  input  logic                  request_write,
  input  logic [15:0]           request_address,
  input  logic [31:0]           request_data,
  output logic                  complete,
  output logic [31:0]           complete_data,

  output logic                  run,
  input  logic                  datapath_in_reset,
  output cuts_t                 cuts,

  output logic                  drift_write_enable,
  output logic [4:0]            drift_write_index,
  output logic [19:0]           drift_write_entry,
  output logic [4:0]            drift_read_index,
  input  logic [19:0]           drift_read_entry,

  output logic [1:0]            road_request,
  output logic                  road_write,
  output logic [7:0]            road_address,
  output logic [47:0]           road_write_data,
  input  logic [1:0]            road_grant,
  input  logic [1:0][47:0]      road_read_data,

  input  logic [LANES-1:0][7:0] lane_errors,
  input  logic [1:0][15:0]      lost_points,
  input  logic [1:0][15:0]      map_overwrites,
  input  logic [15:0]           lost_arms
);

  localparam logic [31:0] ID_VALUE = 32'h5354_0001;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    SETTLE,
    ROAD_WAIT,
    ROAD_READ,
    FINISHED
  } state_t;

  state_t      state;
  logic        request_synced;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] write_hold;
  logic [15:0] read_hold;
  logic [1:0]  road_delay;
  logic [1:0]  settle_delay;
  logic [31:0] read_value_held;

  logic        access_start;
  logic        road_access;
  logic        road_table;
  logic        road_high;
  logic        drift_access;
  logic        write_strobe;
  logic        road_start;
  logic        road_granted;
  logic [31:0] read_value;
  logic [47:0] road_entry;

  logic [13:0] cut_write;
  logic [15:0] scale;
  logic [31:0] beam;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // address decode
  assign road_access  = access_address[15:10] == 6'b000100;
  assign road_table   = access_address[9];
  assign road_high    = access_address[0];
  assign drift_access = access_address[15:5] == 11'h008;
  assign write_strobe = state == ACCESS && access_write;

  // low-word writes and high-word reads stay in the holding registers
  assign road_start   = road_access && (access_write == road_high);
  assign road_granted = |(road_request & road_grant);
  assign road_entry   = road_table ? road_read_data[1] : road_read_data[0];

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      complete      <= 1'b0;
      road_request  <= '0;
      road_delay    <= '0;
      settle_delay  <= '0;
      write_hold    <= '0;
      read_hold     <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (access_start) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (road_start) begin
            road_request[road_table] <= 1'b1;
            state                    <= ROAD_WAIT;
          end else begin
            settle_delay <= 2'd2;
            state        <= SETTLE;
          end
          if (road_access && access_write && !road_high) begin
            write_hold <= access_data;
          end
        end
        SETTLE: begin
          if (settle_delay == 2'd0) begin
            complete      <= 1'b1;
            state         <= FINISHED;
          end else begin
            settle_delay <= settle_delay - 2'd1;
          end
        end
        ROAD_WAIT: begin
          if (road_granted) begin
            road_request <= '0;
            road_delay   <= 2'd2;
            if (access_write) begin
              complete      <= 1'b1;
              state         <= FINISHED;
            end else begin
              state <= ROAD_READ;
            end
          end
        end
        ROAD_READ: begin
          if (road_delay == 2'd0) begin
            read_hold     <= road_entry[47:32];
            complete      <= 1'b1;
            state         <= FINISHED;
          end else begin
            road_delay <= road_delay - 2'd1;
          end
        end
        FINISHED: begin
          if (!request_synced) begin
            complete <= 1'b0;
            state    <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // completion data has no reset: a completion already in the cfg_clk synchroniser when cfg_rst_n
  // reaches this side is still acknowledged there, with the word the access left
  always_ff @(posedge clk) begin
    if (state == SETTLE && settle_delay == 2'd0) begin
      complete_data <= access_write ? 32'd0 : read_value_held;
    end else if (state == ROAD_WAIT && road_granted && access_write) begin
      complete_data <= '0;
    end else if (state == ROAD_READ && road_delay == 2'd0) begin
      complete_data <= road_entry[31:0];
    end
  end

  // request fields are stable while the synchronised request is high
  assign access_start = state == IDLE && request_synced && !complete;

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  // road table port
  assign road_write      = access_write;
  assign road_address    = access_address[8:1];
  assign road_write_data = {access_data[15:0], write_hold};

  // drift table port
  assign drift_write_enable = write_strobe && drift_access;
  assign drift_write_index  = access_address[4:0];
  assign drift_write_entry  = {access_data[25:16], access_data[9:0]};
  assign drift_read_index   = access_address[4:0];

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write_strobe && access_address == 16'h0001) begin
      run <= access_data[0];
    end
  end

  // cut registers, one clock gate per word
  always_comb begin
    for (int i = 0; i < 14; i++) begin
      cut_write[i] = write_strobe && access_address == 16'h0010 + 16'(i);
    end
  end

  config_word #(.WIDTH(11), .RESET_VALUE(11'd1750)) u_pair_sum (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (cut_write[0]),
    .data (access_data[10:0]), .value (cuts.pair_sum)
  );

  config_word #(.WIDTH(10), .RESET_VALUE(10'd100)) u_pair_tol (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (cut_write[1]),
    .data (access_data[9:0]), .value (cuts.pair_tol)
  );

  config_word #(.WIDTH(16), .RESET_VALUE({8'd13, 8'd13})) u_scale (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (cut_write[2]),
    .data (access_data[15:0]), .value (scale)
  );

  config_word #(.WIDTH(16), .RESET_VALUE(16'd200)) u_cut_ty (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (cut_write[3]),
    .data (access_data[15:0]), .value (cuts.cut_ty)
  );

  config_word #(.WIDTH(32), .RESET_VALUE({16'd0, 16'd600})) u_beam (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (cut_write[4]),
    .data (access_data), .value (beam)
  );

  config_word #(.WIDTH(24), .RESET_VALUE(24'd13500000)) u_k_p (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (cut_write[5]),
    .data (access_data[23:0]), .value (cuts.k_p)
  );

  config_word #(.WIDTH(16), .RESET_VALUE(16'd26322)) u_c0 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (cut_write[6]),
    .data (access_data[15:0]), .value (cuts.c0)
  );

  config_word #(.WIDTH(16), .RESET_VALUE(16'd832)) u_c1 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (cut_write[7]),
    .data (access_data[15:0]), .value (cuts.c1)
  );

  config_word #(.WIDTH(16), .RESET_VALUE(16'd277)) u_c2 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (cut_write[8]),
    .data (access_data[15:0]), .value (cuts.c2)
  );

  config_word #(.WIDTH(16), .RESET_VALUE(16'd5153)) u_c3 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (cut_write[9]),
    .data (access_data[15:0]), .value (cuts.c3)
  );

  config_word #(.WIDTH(16), .RESET_VALUE(16'd0)) u_r1 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (cut_write[10]),
    .data (access_data[15:0]), .value (cuts.r1)
  );

  config_word #(.WIDTH(16), .RESET_VALUE(16'd1000)) u_r2 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (cut_write[11]),
    .data (access_data[15:0]), .value (cuts.r2)
  );

  config_word #(.WIDTH(16), .RESET_VALUE(16'd2600)) u_r3 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (cut_write[12]),
    .data (access_data[15:0]), .value (cuts.r3)
  );

  config_word #(.WIDTH(16), .RESET_VALUE(16'd500)) u_m2_center (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .write (cut_write[13]),
    .data (access_data[15:0]), .value (cuts.m2_center)
  );

  assign cuts.scale_up   = scale[7:0];
  assign cuts.scale_down = scale[15:8];
  assign cuts.beam_tx    = beam[15:0];
  assign cuts.beam_ty    = beam[31:16];

  // read data, registered once more so that the drift table and the counters can lie across the die;
  // the drift table's read port adds two flops, and SETTLE waits for all three
  always_ff @(posedge clk) begin
    read_value_held <= read_value;
  end

  always_comb begin
    read_value = '0;
    if (drift_access) begin
      read_value = {6'd0, drift_read_entry[19:10], 6'd0, drift_read_entry[9:0]};
    end else if (road_access) begin
      read_value = {16'd0, read_hold};
    end else begin
      case (access_address)
        16'h0000: read_value = ID_VALUE;
        16'h0001: read_value = {31'd0, run};
        16'h0002: read_value = {31'd0, datapath_in_reset};
        16'h0010: read_value = {21'd0, cuts.pair_sum};
        16'h0011: read_value = {22'd0, cuts.pair_tol};
        16'h0012: read_value = {16'd0, scale};
        16'h0013: read_value = {16'd0, cuts.cut_ty};
        16'h0014: read_value = beam;
        16'h0015: read_value = {8'd0, cuts.k_p};
        16'h0016: read_value = {16'd0, cuts.c0};
        16'h0017: read_value = {16'd0, cuts.c1};
        16'h0018: read_value = {16'd0, cuts.c2};
        16'h0019: read_value = {16'd0, cuts.c3};
        16'h001A: read_value = {16'd0, cuts.r1};
        16'h001B: read_value = {16'd0, cuts.r2};
        16'h001C: read_value = {16'd0, cuts.r3};
        16'h001D: read_value = {16'd0, cuts.m2_center};
        16'h0020: read_value = {24'd0, lane_errors[0]};
        16'h0021: read_value = {24'd0, lane_errors[1]};
        16'h0022: read_value = {24'd0, lane_errors[2]};
        16'h0023: read_value = {24'd0, lane_errors[3]};
        16'h0024: read_value = {16'd0, lost_points[0]};
        16'h0025: read_value = {16'd0, lost_points[1]};
        16'h0026: read_value = {16'd0, map_overwrites[0]};
        16'h0027: read_value = {16'd0, map_overwrites[1]};
        16'h0028: read_value = {16'd0, lost_arms};
        default:  read_value = '0;
      endcase
    end
  end

endmodule
