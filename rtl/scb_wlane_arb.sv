// Walker-lane arbiter of the connection-state pipeline.
module scb_wlane_arb
  import scb_pkg::*;
#(
  parameter int NUM_WALKERS = 6
) (
  input  logic                               clk,
  input  logic                               rst,

  // DISPATCHER START
  input  logic                               ds_valid,
  input  logic [WID_W-1:0]                   ds_id,
  input  logic [CONN_W-1:0]                  ds_conn,
  output logic                               ds_gnt,

  // WALKERS
  input  logic [NUM_WALKERS-1:0]             wk_valid,
  input  wlane_op_t [NUM_WALKERS-1:0]        wk_op,
  input  logic [NUM_WALKERS-1:0][CONN_W-1:0] wk_conn,
  input  commit_t [NUM_WALKERS-1:0]          wk_commit,
  output logic [NUM_WALKERS-1:0]             wk_gnt,

  // DEBUG READ
  input  logic                               dbg_valid,
  input  logic [CONN_W-1:0]                  dbg_conn,
  output logic                               dbg_gnt,

  // PIPELINE LANE
  output logic                               w_valid,
  input  logic                               w_ready,
  output wlane_op_t                          w_op,
  output logic [WID_W-1:0]                   w_id,
  output logic [CONN_W-1:0]                  w_conn,
  output commit_t                            w_commit
);

  // ROUND ROBIN OVER WALKERS
  logic [NUM_WALKERS-1:0] after_last;    // walkers above the one granted last
  logic [NUM_WALKERS-1:0] wk_upper;
  logic [NUM_WALKERS-1:0] wk_pick;
  logic                   wk_any;

  assign wk_upper = wk_valid & after_last;
  assign wk_any = |wk_valid;

  always_comb begin
    logic [NUM_WALKERS-1:0] candidates;
    candidates = (|wk_upper) ? wk_upper : wk_valid;
    wk_pick = candidates & (~candidates + 1'b1);
  end

  // SELECTION
  logic                   ds_sel;
  logic [NUM_WALKERS-1:0] wk_sel;
  logic                   dbg_sel;

  assign ds_sel = ds_valid;
  assign wk_sel = ds_valid ? '0 : wk_pick;
  assign dbg_sel = dbg_valid & ~ds_valid & ~wk_any;

  assign w_valid = ds_valid | wk_any | dbg_valid;
  assign ds_gnt = ds_sel & w_ready;
  assign wk_gnt = wk_sel & {NUM_WALKERS{w_ready}};
  assign dbg_gnt = dbg_sel & w_ready;

  // LANE FIELDS
  always_comb begin
    logic [1:0] op_bits;
    op_bits = (ds_sel ? WOP_START : 2'b00) | (dbg_sel ? WOP_DEBUG : 2'b00);
    w_id = (ds_sel ? ds_id : '0) | (dbg_sel ? WID_DEBUG : '0);
    w_conn = (ds_sel ? ds_conn : '0) | (dbg_sel ? dbg_conn : '0);
    w_commit = '0;
    for (int k = 0; k < NUM_WALKERS; k++) begin
      op_bits = op_bits | (wk_sel[k] ? wk_op[k] : 2'b00);
      w_id = w_id | (wk_sel[k] ? WID_W'(k) : '0);
      w_conn = w_conn | (wk_sel[k] ? wk_conn[k] : '0);
      w_commit = w_commit | (wk_sel[k] ? wk_commit[k] : '0);
    end
    w_op = wlane_op_t'(op_bits);
  end

  // POINTER UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (|wk_gnt) begin
      after_last <= ~((wk_gnt << 1) - 1'b1);
    end
  end

endmodule
