package trg_pkg;

  // camera and frame
  localparam int COLUMNS = 20;
  localparam int ROWS = 22;
  localparam int SLOTS = 12;
  localparam int LABELS = 256;
  localparam int EXPIRY_FRAMES = 12;

  // op-queue entry, labeler to merge unit
  typedef struct packed {
    logic       has_run;
    logic       fresh;
    logic [7:0] label;
    logic       has_eq;
    logic [7:0] eq_label;
    logic [4:0] column;
    logic [4:0] row_lo;
    logic [4:0] row_hi;
    logic [7:0] frame;
  } op_t;

  // record operation, merge unit to record unit
  typedef enum logic [1:0] {
    REC_FRESH = 2'd0,
    REC_ADD   = 2'd1,
    REC_JOIN  = 2'd2
  } rec_kind_t;

  typedef struct packed {
    rec_kind_t  kind;
    logic       has_run;
    logic [7:0] root;
    logic [7:0] dead;
    logic [4:0] column;
    logic [4:0] row_lo;
    logic [4:0] row_hi;
    logic [7:0] frame;
  } rec_op_t;

  // record layout
  typedef struct packed {
    logic [2:0] zero;
    logic [5:0] order;
    logic [7:0] root;
    logic       fired;
    logic [7:0] thi2;
    logic [7:0] tlo2;
    logic [7:0] thi1;
    logic [7:0] tlo1;
    logic [7:0] thi0;
    logic [7:0] tlo0;
    logic [5:0] hi2;
    logic [5:0] lo2;
    logic [5:0] hi1;
    logic [5:0] lo1;
    logic [5:0] hi0;
    logic [5:0] lo0;
    logic [7:0] last;
    logic [7:0] first;
    logic [9:0] count;
  } record_t;

endpackage
