module point_queue
  import straw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_end,
  input  point_t      in_point,
  input  logic [3:0]  in_slot,

  output logic        head_valid,
  output logic [3:0]  head_slot,
  output logic        head_lost,
  output logic        head_has_point,
  input  logic        read,
  input  logic        pop,
  output point_t      read_point,

  output logic [15:0] lost_points
);

  typedef struct packed {
    logic [8:0] end_pointer;
    logic [3:0] slot;
    logic       lost;
  } slot_end_t;

  logic [8:0]     write_pointer;
  logic [8:0]     read_pointer;
  slot_end_t      fifo [4];
  slot_end_t      head;
  logic [2:0]     fifo_write_index;
  logic [2:0]     fifo_read_index;
  logic           fifo_empty;
  logic           fifo_full;
  logic           queue_full;
  logic           open_lost;

  logic           accept_point;
  logic           accept_end;
  logic           drop_point;

  logic           ram_write_enable;
  logic [7:0]     ram_write_address;
  point_t         ram_write_data;
  logic           ram_read_enable;
  logic [7:0]     ram_read_address;

  // occupancy
  assign queue_full = write_pointer[8] != read_pointer[8] && write_pointer[7:0] == read_pointer[7:0];
  assign fifo_empty = fifo_write_index == fifo_read_index;
  assign fifo_full  = fifo_write_index[2] != fifo_read_index[2] && fifo_write_index[1:0] == fifo_read_index[1:0];

  // a full queue with no ended slot holds only the open slot, so the point is dropped instead of stalled
  assign in_ready     = in_end ? !fifo_full : !queue_full || fifo_empty;
  assign accept_point = in_valid && !in_end && !queue_full;
  assign drop_point   = in_valid && !in_end && queue_full && fifo_empty;
  assign accept_end   = in_valid && in_end && !fifo_full;

  // write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer    <= '0;
      fifo_write_index <= '0;
      open_lost        <= 1'b0;
      lost_points      <= '0;
    end else begin
      if (accept_point) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (drop_point) begin
        open_lost <= 1'b1;
        if (lost_points != 16'hFFFF) begin
          lost_points <= lost_points + 16'd1;
        end
      end
      if (accept_end) begin
        open_lost        <= 1'b0;
        fifo_write_index <= fifo_write_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_end) begin
      fifo[fifo_write_index[1:0]] <= {write_pointer, in_slot, open_lost};
    end
  end

  // memory inputs come straight from flops
  always_ff @(posedge clk) begin
    ram_write_enable  <= accept_point;
    ram_write_address <= write_pointer[7:0];
    ram_write_data    <= in_point;
    ram_read_enable   <= read;
    ram_read_address  <= read_pointer[7:0];
  end

  // search side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer    <= '0;
      fifo_read_index <= '0;
    end else begin
      if (read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      if (pop) begin
        fifo_read_index <= fifo_read_index + 3'd1;
      end
    end
  end

  assign head           = fifo[fifo_read_index[1:0]];
  assign head_valid     = !fifo_empty;
  assign head_slot      = head.slot;
  assign head_lost      = head.lost;
  assign head_has_point = read_pointer != head.end_pointer;

  pairing_ram u_ram (
    .clk           (clk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (read_point)
  );

endmodule
