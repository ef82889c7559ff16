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

  typedef struct packed {
    logic               last;
    logic [3:0]         slot;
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

  assign in_ready = count != (INDEX_WIDTH + 1)'(MAP_BUFFER_DEPTH);
  assign push     = in_valid && in_ready;
  assign pop      = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= {in_end, in_slot, in_point.x, in_point.y};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (INDEX_WIDTH + 1)'(push) - (INDEX_WIDTH + 1)'(pop);
    end
  end

  // a point's own slot field equals the slot of its item
  assign head      = entry[read_index];
  assign out_valid = count != '0;
  assign out_end   = head.last;
  assign out_slot  = head.slot;

  always_comb begin
    out_point.x    = head.x;
    out_point.y    = head.y;
    out_point.slot = head.slot;
  end

endmodule
