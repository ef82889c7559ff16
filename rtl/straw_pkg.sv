package straw_pkg;

  parameter int WINDOW_DEPTH = 6;
  parameter int LANES = 4;
  parameter int SLOTS = 16;
  parameter int MAP_BUFFER_DEPTH = 10;
  parameter int LEAD_LIMIT = 6;

  typedef struct packed {
    logic        trailer;
    logic [3:0]  slot;
    logic [1:0]  view;
    logic [1:0]  layer;
    logic [6:0]  straw;
    logic [3:0]  reserved;
    logic [11:0] lead_time;
  } hit_word_t;

  typedef struct packed {
    logic signed [13:0] x;
    logic signed [13:0] y;
    logic [3:0]         slot;
  } point_t;

  typedef struct packed {
    logic [3:0]         slot;
    logic signed [13:0] x;
    logic signed [13:0] y;
    logic signed [15:0] tx;
    logic signed [15:0] ty;
  } arm_t;

  typedef struct packed {
    logic [3:0]         slot;
    logic signed [15:0] tx_up;
    logic signed [15:0] ty_up;
    logic signed [15:0] tx_down;
  } candidate_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] slot;
    logic       lost;
  } close_t;

  typedef struct packed {
    logic [10:0]        pair_sum;
    logic [9:0]         pair_tol;
    logic [7:0]         scale_up;
    logic [7:0]         scale_down;
    logic [15:0]        cut_ty;
    logic signed [15:0] beam_tx;
    logic signed [15:0] beam_ty;
    logic [23:0]        k_p;
    logic signed [15:0] c0;
    logic [15:0]        c1;
    logic [15:0]        c2;
    logic [15:0]        c3;
    logic signed [15:0] r1;
    logic signed [15:0] r2;
    logic signed [15:0] r3;
    logic signed [15:0] m2_center;
  } cuts_t;

endpackage
