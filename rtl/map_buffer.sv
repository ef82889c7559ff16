module map_buffer
  import straw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_end,
  input  point_t      in_point,
  input  logic [3:0]  in_slot,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_end,
  output point_t      out_point,
  output logic [3:0]  out_slot
);

  localparam int INDEX_WIDTH = $clog2(MAP_BUFFER_DEPTH);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(MAP_BUFFER_DEPTH - 1);

  typedef struct packed {
    logic               last;
    logic signed [13:0] x;
    logic signed [13:0] y;
  } item_t;

  item_t                  entry [MAP_BUFFER_DEPTH];
  item_t                  head;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   count;
  logic                   push;
  logic                   pop;
  logic                   refill;
  logic [3:0]             head_slot;

  assign in_ready = count != (INDEX_WIDTH + 1)'(MAP_BUFFER_DEPTH);
  assign push     = in_valid && in_ready;
  assign pop      = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= {in_end, in_point.x, in_point.y};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index == LAST_INDEX ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index == LAST_INDEX ? '0 : read_index + 1'b1;
      end
      count <= count + (INDEX_WIDTH + 1)'(push) - (INDEX_WIDTH + 1)'(pop);
    end
  end

  // the lane sends its items in slot order, one end for each slot, so the slot is stored only for
  // an item that arrives at an empty head and counted from there
  assign refill = push && (count == '0 || (count == (INDEX_WIDTH + 1)'(1) && pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot <= '0;
    end else if (refill) begin
      head_slot <= in_slot;
    end else if (pop && head.last) begin
      head_slot <= head_slot + 4'd1;
    end
  end

  assign head      = entry[read_index];
  assign out_valid = count != '0;
  assign out_end   = head.last;
  assign out_slot  = head_slot;

  always_comb begin
    out_point.x    = head.x;
    out_point.y    = head.y;
    out_point.slot = head_slot;
  end

endmodule
