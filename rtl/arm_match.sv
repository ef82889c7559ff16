module arm_match
  import straw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] cut_ty,

  input  logic        up_arm_valid,
  input  arm_t        up_arm,
  input  logic        up_done_valid,
  input  logic [3:0]  up_done_slot,
  input  logic        up_done_lost,

  input  logic        down_arm_valid,
  input  arm_t        down_arm,
  input  logic        down_done_valid,
  input  logic [3:0]  down_done_slot,
  input  logic        down_done_lost,

  output logic [4:0]  down_queue_free,

  output logic        closed_valid,
  output logic [3:0]  closed_slot,

  output logic [15:0] lost_arms,

  output logic        cand_valid,
  output candidate_t  cand,
  output close_t      cand_close
);

  localparam int UP_DEPTH = 8;
  localparam int DOWN_DEPTH = 16;

  typedef struct packed {
    logic        present;
    logic [15:0] score;
    logic [2:0]  index;
  } score_t;

  localparam int SCORE_WIDTH = $bits(score_t);

  function automatic score_t better(score_t low, score_t high);
    if (low.present && (!high.present || low.score <= high.score)) begin
      return low;
    end
    return high;
  endfunction

  // all six comparisons of a group side by side, then a one-hot select
  function automatic score_t best_of_four(score_t [3:0] group);
    logic [3:0] wins;
    score_t     best;
    wins = '1;
    for (int i = 0; i < 4; i++) begin
      if (!group[i].present) begin
        wins[i] = 1'b0;
      end
      for (int j = 0; j < 4; j++) begin
        if (j < i && group[j].present && group[j].score <= group[i].score) begin
          wins[i] = 1'b0;
        end
        if (j > i && group[j].present && group[j].score < group[i].score) begin
          wins[i] = 1'b0;
        end
      end
    end
    best = '0;
    for (int i = 0; i < 4; i++) begin
      best = best | (group[i] & {$bits(score_t){wins[i]}});
    end
    best.present = wins != 4'd0;
    return best;
  endfunction

  logic [3:0]  up_count [2];
  logic        up_complete [2];
  logic        up_lost [2];
  logic [15:0] up_tx [2][UP_DEPTH];
  logic [15:0] up_ty [2][UP_DEPTH];
  logic        up_half;
  logic        up_full;

  typedef struct packed {
    logic [3:0]  slot;
    logic [15:0] tx;
    logic [15:0] ty;
    logic        is_arm;
    logic        close;
    logic        lost;
  } queue_entry_t;

  queue_entry_t down_queue [DOWN_DEPTH];
  queue_entry_t pushed;
  queue_entry_t following;
  queue_entry_t head;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  read_next;
  logic [3:0]  tail_pointer;
  logic [3:0]  tail_slot;
  logic        tail_is_arm;
  logic        queue_empty;
  logic        last_entry;
  logic        tail_kept;
  logic        mark_tail;
  logic        push_arm;
  logic        push_token;
  logic        push;
  logic        head_half;
  logic        pop;
  logic        free_half;
  logic [16:0] score_forward [UP_DEPTH];
  logic [16:0] score_backward [UP_DEPTH];

  logic        stage1_valid;
  logic        stage1_is_arm;
  logic [3:0]  stage1_slot;
  logic [15:0] stage1_tx;
  logic        stage1_close;
  logic        stage1_lost;
  logic [UP_DEPTH*SCORE_WIDTH-1:0] stage1_score;

  logic        stage2_valid;
  logic        stage2_is_arm;
  logic [3:0]  stage2_slot;
  logic [15:0] stage2_tx;
  logic        stage2_close;
  logic        stage2_lost;
  logic [2*SCORE_WIDTH-1:0] stage2_score;
  score_t      best;
  logic        close_valid;
  logic [3:0]  close_slot;
  logic        close_lost;

  // upstream arm table, one half per slot parity
  assign up_half = up_arm.slot[0];
  assign up_full = up_count[up_half][3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_count[0] <= '0;
      up_count[1] <= '0;
      up_complete[0] <= 1'b0;
      up_complete[1] <= 1'b0;
      up_lost[0] <= 1'b0;
      up_lost[1] <= 1'b0;
      lost_arms <= '0;
    end else begin
      if (up_arm_valid && !up_full) begin
        up_count[up_half] <= up_count[up_half] + 4'd1;
      end
      if (up_arm_valid && up_full) begin
        up_lost[up_half] <= 1'b1;
        if (lost_arms != 16'hFFFF) begin
          lost_arms <= lost_arms + 16'd1;
        end
      end
      if (up_done_valid) begin
        up_complete[up_done_slot[0]] <= 1'b1;
        if (up_done_lost) begin
          up_lost[up_done_slot[0]] <= 1'b1;
        end
      end
      if (free_half) begin
        up_count[head_half] <= '0;
        up_complete[head_half] <= 1'b0;
        up_lost[head_half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (up_arm_valid && !up_full) begin
      up_tx[up_half][up_count[up_half][2:0]] <= up_arm.tx;
      up_ty[up_half][up_count[up_half][2:0]] <= up_arm.ty;
    end
  end

  // downstream queue; a done closes its slot on the tail arm, or else enters as a token
  assign queue_empty = down_queue_free == 5'(DOWN_DEPTH);
  assign last_entry = down_queue_free == 5'(DOWN_DEPTH - 1);
  assign tail_kept = !queue_empty && !(last_entry && pop);
  assign push_arm = down_arm_valid;
  assign mark_tail = down_done_valid && !push_arm && tail_kept && tail_is_arm && tail_slot == down_done_slot;
  assign push_token = down_done_valid && !push_arm && !mark_tail;
  assign push = push_arm || push_token;
  assign read_next = read_pointer + 4'd1;
  assign tail_pointer = write_pointer - 4'd1;

  // an arm that shares its cycle with the done of its slot carries the close itself
  always_comb begin
    pushed.slot = push_arm ? down_arm.slot : down_done_slot;
    pushed.tx = down_arm.tx;
    pushed.ty = down_arm.ty;
    pushed.is_arm = push_arm;
    pushed.close = down_done_valid;
    pushed.lost = down_done_lost;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      down_queue_free <= 5'(DOWN_DEPTH);
      tail_slot <= '0;
      tail_is_arm <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
        tail_slot <= pushed.slot;
        tail_is_arm <= push_arm;
      end
      if (pop) begin
        read_pointer <= read_next;
      end
      if (push && !pop) begin
        down_queue_free <= down_queue_free - 5'd1;
      end else if (pop && !push) begin
        down_queue_free <= down_queue_free + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      down_queue[write_pointer] <= pushed;
    end
    // close and lost are the two lowest bits of an entry
    if (mark_tail) begin
      down_queue[tail_pointer][1:0] <= {1'b1, down_done_lost};
    end
  end

  // copy of the head entry, so that stage 1 starts from flops and not from the read multiplexer
  always_comb begin
    following = down_queue[read_next];
    if (mark_tail && tail_pointer == read_next) begin
      following.close = 1'b1;
      following.lost = down_done_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !last_entry) begin
      head <= following;
    end else if (pop || queue_empty) begin
      head <= pushed;
    end else if (mark_tail && last_entry) begin
      head.close <= 1'b1;
      head.lost <= down_done_lost;
    end
  end

  // stage 1: head against every upstream arm of its slot
  assign head_half = head.slot[0];
  assign pop = !queue_empty && up_complete[head_half];
  assign free_half = pop && head.close;

  for (genvar i = 0; i < UP_DEPTH; i++) begin : g_score
    assign score_forward[i] = {head.ty[15], head.ty} - {up_ty[head_half][i][15], up_ty[head_half][i]};
    assign score_backward[i] = {up_ty[head_half][i][15], up_ty[head_half][i]} - {head.ty[15], head.ty};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    stage1_is_arm <= head.is_arm;
    stage1_slot <= head.slot;
    stage1_tx <= head.tx;
    stage1_close <= head.close;
    stage1_lost <= head.lost || up_lost[head_half];
    for (int i = 0; i < UP_DEPTH; i++) begin
      stage1_score[i*SCORE_WIDTH +: SCORE_WIDTH] <= {4'(i) < up_count[head_half],
                                                    score_forward[i][16] ? score_backward[i][15:0] : score_forward[i][15:0],
                                                    3'(i)};
    end
  end

  // stage 2: best of each group of four, lowest index on ties
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_is_arm <= stage1_is_arm;
    stage2_slot <= stage1_slot;
    stage2_tx <= stage1_tx;
    stage2_close <= stage1_close;
    stage2_lost <= stage1_lost;
    stage2_score[0 +: SCORE_WIDTH] <= best_of_four(stage1_score[0 +: 4*SCORE_WIDTH]);
    stage2_score[SCORE_WIDTH +: SCORE_WIDTH] <= best_of_four(stage1_score[4*SCORE_WIDTH +: 4*SCORE_WIDTH]);
  end

  // stage 3: best arm and the cut; the half is read here, before its close is signalled
  assign best = better(stage2_score[0 +: SCORE_WIDTH], stage2_score[SCORE_WIDTH +: SCORE_WIDTH]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      cand_valid <= stage2_valid && stage2_is_arm && best.present && best.score <= cut_ty;
      close_valid <= stage2_valid && stage2_close;
    end
  end

  always_ff @(posedge clk) begin
    cand.slot <= stage2_slot;
    cand.tx_up <= up_tx[stage2_slot[0]][best.index];
    cand.ty_up <= up_ty[stage2_slot[0]][best.index];
    cand.tx_down <= stage2_tx;
    close_slot <= stage2_slot;
    close_lost <= stage2_lost;
  end

  assign cand_close.valid = close_valid;
  assign cand_close.slot = close_slot;
  assign cand_close.lost = close_lost;
  assign closed_valid = close_valid;
  assign closed_slot = close_slot;

endmodule
