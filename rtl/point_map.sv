module point_map
  import straw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [3:0]  start_slot,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_end,
  input  point_t      in_point,
  input  logic [3:0]  in_slot,

  output logic [3:0]  release_slot,
  output logic [1:0]  half_ended,
  input  logic        release_half,

  input  logic        read,
  input  logic [7:0]  read_address,
  output point_t      read_point,
  output logic        read_valid,

  output logic [15:0] overwrites
);

  logic           started;
  logic [3:0]     slot_distance;
  logic [7:0]     write_address;
  logic           accept_point;
  logic           accept_end;
  logic [255:0]   cell_valid;
  logic           overwrite_seen;
  logic           cell_valid_read;

  logic           ram_write_enable;
  logic [7:0]     ram_write_address;
  point_t         ram_write_data;
  logic           ram_read_enable;
  logic [7:0]     ram_read_address;

  logic           item_valid;
  logic           item_ready;
  logic           item_end;
  point_t         item_point;
  logic [3:0]     item_slot;

  // the buffer takes the lane's points while both halves are held, so that a long search does not
  // stall the lane
  map_buffer u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_end    (in_end),
    .in_point  (in_point),
    .in_slot   (in_slot),
    .out_valid (item_valid),
    .out_ready (item_ready),
    .out_end   (item_end),
    .out_point (item_point),
    .out_slot  (item_slot)
  );

  // two slots at most are held, one in each half; slot s+2 waits until slot s is released.
  // valid bits are set from the memory write flops, a cycle after the item is taken, which is
  // still before the end event of the slot can be taken and the search can read the half
  assign slot_distance = item_slot - release_slot;
  assign item_ready    = started && slot_distance[3:1] == 3'd0;
  assign accept_point  = item_valid && item_ready && !item_end;
  assign accept_end    = item_valid && item_ready && item_end;

  // cell from the top bits of x and y, offset binary
  assign write_address = {item_slot[0], !item_point.x[13], item_point.x[12:10], !item_point.y[13], item_point.y[12:11]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      release_slot <= '0;
      half_ended   <= '0;
      cell_valid   <= '0;
    end else begin
      if (start && !started) begin
        started      <= 1'b1;
        release_slot <= start_slot;
      end
      if (release_half) begin
        release_slot                <= release_slot + 4'd1;
        half_ended[release_slot[0]] <= 1'b0;
        cell_valid[{release_slot[0], 7'd0} +: 128] <= '0;
      end
      if (accept_end) begin
        half_ended[item_slot[0]] <= 1'b1;
      end
      if (ram_write_enable) begin
        cell_valid[ram_write_address] <= 1'b1;
      end
    end
  end

  // overwrite count, from the bit as it was before this write set it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overwrite_seen <= 1'b0;
      overwrites     <= '0;
    end else begin
      overwrite_seen <= ram_write_enable && cell_valid[ram_write_address];
      if (overwrite_seen && overwrites != 16'hFFFF) begin
        overwrites <= overwrites + 16'd1;
      end
    end
  end

  // memory inputs come straight from flops
  always_ff @(posedge clk) begin
    ram_write_enable  <= accept_point;
    ram_write_address <= write_address;
    ram_write_data    <= item_point;
    ram_read_enable   <= read;
    ram_read_address  <= read_address;
  end

  // valid bit follows the read by the same two edges as the memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid_read <= 1'b0;
      read_valid      <= 1'b0;
    end else begin
      cell_valid_read <= cell_valid[ram_read_address];
      read_valid      <= cell_valid_read;
    end
  end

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
