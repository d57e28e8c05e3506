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
  // Each walker's pick is a flat test against the walkers ahead of it, so a request meets no carry chain on its way to the lane fields.
  // Walker j is ahead of walker k when j is above the last grant and k is not, or when both are on the same side and j is lower.
  logic [NUM_WALKERS-1:0] after_last;    // walkers above the one granted last
  logic [NUM_WALKERS-1:0] wk_pick;
  logic                   wk_any;

  assign wk_any = |wk_valid;

  always_comb begin
    for (int k = 0; k < NUM_WALKERS; k++) begin
      logic [NUM_WALKERS-1:0] ahead;
      for (int j = 0; j < NUM_WALKERS; j++) begin
        if (j < k) begin
          ahead[j] = after_last[j] | ~after_last[k];
        end else if (j > k) begin
          ahead[j] = after_last[j] & ~after_last[k];
        end else begin
          ahead[j] = 1'b0;
        end
      end
      wk_pick[k] = wk_valid[k] & ~|(wk_valid & ahead);
    end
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

  // DEBUG READ
  // The pipeline can hold a taken debug read until the lane is idle, and then takes its fields from the lane.
  logic [CONN_W-1:0] debug_conn;

  always_ff @(posedge clk) begin
    if (rst) begin
      debug_conn <= '0;
    end else if (dbg_gnt) begin
      debug_conn <= dbg_conn;
    end
  end

  // LANE FIELDS
  // The walkers' fields are selected by the pick alone, and the dispatcher and debug read are put in front of them last.
  // The commit fields count only for a COMMIT and have a whole cycle, so they take a select of their own, which keeps their wide fanout off the pick.
  logic [NUM_WALKERS-1:0] commit_pick;

  always_comb begin
    for (int k = 0; k < NUM_WALKERS; k++) begin
      commit_pick[k] = wk_pick[k] & ~ds_valid & (wk_op[k] == WOP_COMMIT);
    end
  end

  always_comb begin
    wlane_op_t         walker_op;
    logic [1:0]        op_bits;
    logic [WID_W-1:0]  walker_id;
    logic [CONN_W-1:0] walker_conn;
    commit_t           walker_commit;
    op_bits = 2'b00;
    walker_id = '0;
    walker_conn = '0;
    walker_commit = '0;
    for (int k = 0; k < NUM_WALKERS; k++) begin
      op_bits = op_bits | (wk_pick[k] ? wk_op[k] : 2'b00);
      walker_id = walker_id | (wk_pick[k] ? WID_W'(k) : '0);
      walker_conn = walker_conn | (wk_pick[k] ? wk_conn[k] : '0);
      walker_commit = walker_commit | (commit_pick[k] ? wk_commit[k] : '0);
    end
    walker_op = wlane_op_t'(op_bits);

    w_op = walker_op;
    w_id = walker_id;
    w_conn = walker_conn;
    w_commit = walker_commit;
    if (ds_valid) begin
      w_op = WOP_START;
      w_id = ds_id;
      w_conn = ds_conn;
    end else if (!wk_any) begin
      w_op = WOP_DEBUG;
      w_id = WID_DEBUG;
      w_conn = dbg_valid ? dbg_conn : debug_conn;
    end
  end

  // POINTER UPDATE
  logic [NUM_WALKERS-1:0] above_grant;

  always_comb begin
    logic below;
    below = 1'b0;
    for (int j = 0; j < NUM_WALKERS; j++) begin
      above_grant[j] = below;
      below = below | wk_gnt[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (|wk_gnt) begin
      after_last <= above_grant;
    end
  end

endmodule
