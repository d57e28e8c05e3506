// Shared widths, record and state layouts, operation codes and modular compares.
package scb_pkg;

  // SIZES
  localparam int CONN_W = 10;
  localparam int PSN_W = 24;
  localparam int TIME_W = 21;
  localparam int TAG_W = 4;
  localparam int REC_W = 12;
  localparam int ROW_W = 8;
  localparam int BANK_W = 4;
  localparam int NUM_BANKS = 16;
  localparam int NUM_RECORDS = 4096;
  localparam int SEL_LEN_W = 6;
  localparam int SRTT_W = 24;
  localparam int RTTVAR_W = 23;
  localparam int DL_UNIT_W = 15;
  localparam int MULT_W = 4;

  // RECORD, 64 BITS
  typedef struct packed {
    logic [REC_W-1:0]  next;     // own index marks the tail
    logic [PSN_W-1:0]  psn;
    logic [TIME_W-1:0] stime;
    logic [TAG_W-1:0]  tag;
    logic              rtt_inel;
    logic              sacked;
    logic              lost;
  } record_t;

  // CONNECTION STATE, 128 BITS
  typedef struct packed {
    logic [REC_W-1:0]    head;
    logic [REC_W-1:0]    tail;
    logic                list_valid;
    logic [TIME_W-1:0]   nat;        // newest acknowledged send time
    logic [PSN_W-1:0]    nap;        // newest acknowledged PSN
    logic [SRTT_W-1:0]   srtt;       // three fraction bits
    logic [RTTVAR_W-1:0] rttvar;     // two fraction bits
    logic                rtt_valid;
    logic                loss_recheck;
    logic                retx_on_list;
    logic [7:0]          spare;
  } conn_state_t;

  // BANK OPERATIONS
  typedef enum logic [2:0] {
    OP_READ      = 3'd0,
    OP_WRITE     = 3'd1,
    OP_RELEASE   = 3'd2,
    OP_SET_NEXT  = 3'd3,
    OP_SET_FLAGS = 3'd4
  } bank_op_t;

  // WALKER LANE OPERATIONS
  typedef enum logic [1:0] {
    WOP_START  = 2'd0,
    WOP_COMMIT = 2'd1,
    WOP_DEBUG  = 2'd2
  } wlane_op_t;

  // COMMIT FIELDS, WALKER TO PIPELINE
  typedef struct packed {
    logic [REC_W-1:0]    head;
    logic [TIME_W-1:0]   nat;
    logic [PSN_W-1:0]    nap;
    logic [SRTT_W-1:0]   srtt;
    logic [RTTVAR_W-1:0] rttvar;
    logic                rtt_valid;
    logic                loss_recheck;
    logic                tail_check;   // empty the list if its tail is still tail_rec
    logic [REC_W-1:0]    tail_rec;
  } commit_t;

  // WALKER LANE IDS
  localparam int WID_W = 4;
  localparam logic [WID_W-1:0] WID_DEBUG = 4'hF;

  // CORE READ KINDS, FABRIC TO CORE
  localparam logic [2:0] RD_COUNTER = 3'd0;
  localparam logic [2:0] RD_FREE = 3'd1;
  localparam logic [2:0] RD_RECORD = 3'd2;
  localparam logic [2:0] RD_STATE = 3'd3;
  localparam logic [2:0] RD_DEADLINE = 3'd4;

  // REQUEST KINDS
  localparam logic [1:0] KIND_LOSS = 2'b01;
  localparam logic [1:0] KIND_PROBE = 2'b10;

  // MODULAR COMPARES
  function automatic logic psn_lt(input logic [PSN_W-1:0] a, input logic [PSN_W-1:0] b);
    logic [PSN_W-1:0] diff;
    diff = a - b;
    return diff[PSN_W-1];
  endfunction

  function automatic logic time_lt(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b);
    logic [TIME_W-1:0] diff;
    diff = a - b;
    return diff[TIME_W-1];
  endfunction

endpackage
