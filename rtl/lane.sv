module lane
  import straw_pkg::*;
(
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [31:0] hit_data,
  input  logic        hit_valid,
  output logic        hit_ready,

  output logic [4:0]  drift_segment,
  input  logic [19:0] drift_entry,

  input  logic [10:0] pair_sum,
  input  logic [9:0]  pair_tol,

  output logic        first_trailer_seen,
  output logic [3:0]  first_slot,
  input  logic [3:0]  start_slot,
  input  logic        start_release,
  output logic [5:0]  position,
  input  logic        lead_hold,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_end,
  output point_t      out_point,
  output logic [3:0]  out_slot,

  output logic [7:0]  error_count
);

  typedef struct packed {
    logic        trailer;
    logic [3:0]  slot;
    logic [1:0]  view;
    logic [1:0]  layer;
    logic [6:0]  straw;
    logic        malformed;
    logic [11:0] lead_time;
  } queued_word_t;

  typedef enum logic [1:0] {
    DISCARD,
    HOLD,
    RUN
  } phase_t;

  hit_word_t          port_word;
  logic               port_valid_seen;
  logic               port_ready_seen;
  logic               port_accepted;

  queued_word_t       skid_entry [4];
  logic [1:0]         skid_write_pointer;
  logic [1:0]         skid_read_pointer;
  logic [2:0]         skid_count;
  logic               skid_pop;
  queued_word_t       head;
  logic               head_valid;

  logic               advance;
  phase_t             phase;
  logic               start_phase;
  logic               catching_up;
  logic [3:0]         open_slot;
  logic [3:0]         slot_distance;
  logic               word_later;
  logic               word_stale;
  logic               emit_hit;
  logic               emit_end;
  logic               count_error;
  logic [2:0]         queued_trailers;
  logic [5:0]         slots_closed;
  logic [5:0]         lag;
  logic [3:0]         first_lag;

  logic               classified_valid;
  logic               classified_end;
  logic [3:0]         classified_slot;
  logic [1:0]         classified_view;
  logic [1:0]         classified_layer;
  logic [6:0]         classified_straw;
  logic [11:0]        classified_time;

  logic               drift_valid;
  logic [9:0]         drift_radius;
  logic               drift_end;
  logic [3:0]         drift_slot;
  logic [1:0]         drift_view;
  logic [1:0]         drift_layer;
  logic [6:0]         drift_straw;

  logic               pair_valid;
  logic               pair_end;
  logic [3:0]         pair_slot;
  logic [1:0]         pair_view;
  logic signed [13:0] pair_coordinate;

  // port capture, no logic ahead of these flops
  always_ff @(posedge clk) begin
    port_word <= hit_data;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_valid_seen <= 1'b0;
      port_ready_seen <= 1'b0;
    end else begin
      port_valid_seen <= hit_valid;
      port_ready_seen <= hit_ready;
    end
  end

  assign port_accepted = port_valid_seen && port_ready_seen;

  // skid queue
  always_ff @(posedge clk) begin
    if (port_accepted) begin
      skid_entry[skid_write_pointer] <= {
        port_word.trailer,
        port_word.slot,
        port_word.view,
        port_word.layer,
        port_word.straw,
        |port_word.reserved,
        port_word.lead_time
      };
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_write_pointer <= '0;
      skid_read_pointer  <= '0;
      skid_count         <= '0;
    end else begin
      if (port_accepted) begin
        skid_write_pointer <= skid_write_pointer + 2'd1;
      end
      if (skid_pop) begin
        skid_read_pointer <= skid_read_pointer + 2'd1;
      end
      skid_count <= skid_count + 3'(port_accepted) - 3'(skid_pop);
    end
  end

  assign head       = skid_entry[skid_read_pointer];
  assign head_valid = skid_count != 3'd0;

  // hit_ready is raised only when the queue can take every word already on its way, pops not counted
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= phase != HOLD && !lead_hold && skid_count + 3'(port_accepted) + 3'(hit_ready) <= 3'd3;
    end
  end

  // slot tracking
  assign slot_distance = head.slot - open_slot;
  assign word_later    = slot_distance != 4'd0 && !slot_distance[3];
  assign word_stale    = slot_distance[3];

  always_comb begin
    skid_pop    = 1'b0;
    emit_hit    = 1'b0;
    emit_end    = 1'b0;
    count_error = 1'b0;
    if (advance && head_valid) begin
      case (phase)
        DISCARD: begin
          skid_pop = 1'b1;
        end
        RUN: begin
          if (!head.trailer && head.malformed) begin
            skid_pop    = 1'b1;
            count_error = 1'b1;
          end else if (word_stale) begin
            skid_pop    = 1'b1;
            count_error = !start_phase;
          end else if (word_later) begin
            emit_end    = 1'b1;
            count_error = !catching_up;
          end else begin
            skid_pop = 1'b1;
            emit_hit = !head.trailer;
            emit_end = head.trailer;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase              <= DISCARD;
      start_phase        <= 1'b0;
      catching_up        <= 1'b0;
      open_slot          <= '0;
      first_trailer_seen <= 1'b0;
      first_slot         <= '0;
    end else begin
      case (phase)
        DISCARD: begin
          if (skid_pop && head.trailer) begin
            phase              <= HOLD;
            first_trailer_seen <= 1'b1;
            first_slot         <= head.slot;
          end
        end
        HOLD: begin
          if (start_release) begin
            phase       <= RUN;
            start_phase <= 1'b1;
            open_slot   <= start_slot;
          end
        end
        default: begin
          if (emit_end) begin
            open_slot <= open_slot + 4'd1;
          end
          if (emit_hit || emit_end) begin
            start_phase <= 1'b0;
          end
          if (skid_pop) begin
            catching_up <= 1'b0;
          end else if (emit_end) begin
            catching_up <= 1'b1;
          end
        end
      endcase
    end
  end

  // stream position, the slot of the next word at the port counted from the common start slot. It
  // follows the words the lane has handled, so stale and skipped slots are placed where the link put
  // them, and adds every trailer still between the port and the skid head.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queued_trailers <= '0;
    end else begin
      queued_trailers <= queued_trailers + 3'(port_accepted && port_word.trailer) - 3'(skid_pop && head.trailer);
    end
  end

  assign first_lag = first_slot - start_slot + 4'd1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slots_closed <= '0;
      lag          <= '0;
    end else if (phase == HOLD) begin
      lag <= {{2{first_lag[3]}}, first_lag};
    end else if (phase == RUN) begin
      slots_closed <= slots_closed + 6'(emit_end);
      if (skid_pop && !(head.malformed && !head.trailer)) begin
        lag <= word_stale ? {{2{slot_distance[3]}}, slot_distance} + 6'(head.trailer) : '0;
      end else if (emit_end) begin
        lag <= lag - 6'd1;
      end
    end
  end

  assign position = slots_closed + lag + 6'(queued_trailers) + 6'(port_accepted && port_word.trailer);

  // error counter, saturating
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_count <= '0;
    end else if (count_error && error_count != 8'hff) begin
      error_count <= error_count + 8'd1;
    end
  end

  // classified word
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      classified_valid <= 1'b0;
    end else if (advance) begin
      classified_valid <= emit_hit || emit_end;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_hit || emit_end) begin
      classified_end   <= emit_end;
      classified_slot  <= open_slot;
      classified_view  <= head.view;
      classified_layer <= head.layer;
      classified_straw <= head.straw;
      classified_time  <= head.lead_time;
    end
  end

  // drift radius
  drift_convert #(
    .TAG_WIDTH (16)
  ) u_drift (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (advance),
    .in_valid      (classified_valid),
    .in_time       (classified_time),
    .in_tag        ({classified_end, classified_slot, classified_view, classified_layer, classified_straw}),
    .table_segment (drift_segment),
    .table_entry   (drift_entry),
    .out_valid     (drift_valid),
    .out_radius    (drift_radius),
    .out_tag       ({drift_end, drift_slot, drift_view, drift_layer, drift_straw})
  );

  // staggered pair search and view coordinate
  hit_window u_window (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable         (advance),
    .pair_sum       (pair_sum),
    .pair_tol       (pair_tol),
    .in_valid       (drift_valid),
    .in_end         (drift_end),
    .in_slot        (drift_slot),
    .in_view        (drift_view),
    .in_layer       (drift_layer),
    .in_straw       (drift_straw),
    .in_radius      (drift_radius),
    .out_valid      (pair_valid),
    .out_end        (pair_end),
    .out_slot       (pair_slot),
    .out_view       (pair_view),
    .out_coordinate (pair_coordinate)
  );

  // coordinates and space points; the builder's spare register makes the lane's pipeline enable
  point_builder u_builder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pipeline_enable (advance),
    .in_valid        (pair_valid),
    .in_end          (pair_end),
    .in_slot         (pair_slot),
    .in_view         (pair_view),
    .in_coordinate   (pair_coordinate),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_end         (out_end),
    .out_point       (out_point),
    .out_slot        (out_slot)
  );

endmodule
