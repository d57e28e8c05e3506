// Connection-state pipeline with a send lane, a walker lane and one write buffer per macro.
module scb_state_pipe
  import scb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,
  output logic                   clear_done,

  // SEND LANE
  input  logic                   s_valid,
  output logic                   s_ready,
  input  logic [CONN_W-1:0]      s_conn,
  input  logic [REC_W-1:0]       s_rec,
  input  logic [TIME_W-1:0]      s_stime,
  input  logic                   s_retx,
  output logic                   s_rsp_valid,
  output logic                   s_rsp_was_empty,
  output logic [REC_W-1:0]       s_rsp_old_tail,

  // WALKER LANE
  input  logic                   w_valid,
  output logic                   w_ready,
  input  wlane_op_t              w_op,
  input  logic [WID_W-1:0]       w_id,
  input  logic [CONN_W-1:0]      w_conn,
  input  commit_t                w_commit,
  output logic                   w_rsp_valid,
  output logic [WID_W-1:0]       w_rsp_id,
  output conn_state_t            w_rsp_state,
  output logic                   w_rsp_empty,

  // DEADLINE EVENTS
  output logic [1:0]             dl_valid,
  output logic [1:0][CONN_W-1:0] dl_conn,
  output logic [1:0]             dl_arm,
  output logic [1:0]             dl_rtt_valid,
  output logic [1:0][SRTT_W-1:0] dl_srtt,
  input  logic                   dl_ready
);

  localparam int NUM_MACROS = 4;
  localparam int WB_DEPTH = 8;
  localparam int STORE_W = 120;    // the state without its spare byte, which is always written 0

  // CLEARING
  logic [ROW_W-1:0] clear_row;
  logic             clearing;

  assign clearing = ~clear_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_row <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1) begin
        clear_done <= 1'b1;
      end
    end
  end

  // STAGE 2 REGISTERS
  logic                  s2_valid;
  logic [CONN_W-1:0]     s2_conn;
  logic [REC_W-1:0]      s2_rec;
  logic [TIME_W-1:0]     s2_stime;
  logic                  s2_retx;
  logic [WB_DEPTH-1:0]   s2_entry;
  logic [NUM_MACROS-1:0] s2_from_sram;     // operand source, one hot over SRAMs and buffers
  logic [NUM_MACROS-1:0] s2_from_buffer;

  logic                  w2_valid;
  wlane_op_t             w2_op;
  logic [WID_W-1:0]      w2_id;
  logic [CONN_W-1:0]     w2_conn;
  commit_t               w2_commit;
  logic [WB_DEPTH-1:0]   w2_entry;
  logic [NUM_MACROS-1:0] w2_from_sram;
  logic [NUM_MACROS-1:0] w2_from_buffer;
  logic                  w2_writes;

  assign w2_writes = w2_valid & (w2_op == WOP_COMMIT);

  // WALKER LANE HOLD
  // The stage 2 walker registers take every op the lane accepts, so w_ready can come from a flop.
  // An op that cannot enter stage 2 waits in them, and the lane takes nothing while one waits,
  // so an op in stage 2 also still finds its fields there.
  logic              hold_valid;
  logic              w_take;
  logic              w_take_debug;
  logic              w1_valid;
  logic [CONN_W-1:0] w1_conn;

  assign w_take = w_valid & w_ready;
  assign w_take_debug = w_take & (w_op == WOP_DEBUG);
  assign w1_valid = hold_valid | (w_take & ~w_take_debug);
  assign w1_conn = hold_valid ? w2_conn : w_conn;

  // DEBUG READ
  // A debug read that cannot enter in the cycle it is taken waits in a flag of its own and not in the hold,
  // so the lane goes on taking walker ops. It is in stage 1 again only in a cycle in which the lane offers nothing,
  // and the arbiter then shows its fields on the lane.
  logic debug_wait;
  logic debug_go;

  assign debug_go = w_take_debug | (debug_wait & ~hold_valid & ~w_valid);

  // WRITE BUFFERS
  logic [NUM_MACROS-1:0][1:0][WB_DEPTH-1:0] wb_look_match;
  logic [NUM_MACROS-1:0][1:0][WB_DEPTH-1:0] wb_write_target;
  logic [NUM_MACROS-1:0][STORE_W-1:0]      wb_op_data;
  logic [NUM_MACROS-1:0]                   wb_drain;
  logic [NUM_MACROS-1:0]                   wb_drain_valid;
  logic [NUM_MACROS-1:0][ROW_W-1:0]        wb_drain_row;
  logic [NUM_MACROS-1:0][STORE_W-1:0]      wb_drain_data;
  logic [NUM_MACROS-1:0]                   wb_full;
  logic [NUM_MACROS-1:0]                   wb_nearly_full;
  logic [NUM_MACROS-1:0]                   wb_tail_same;
  logic [NUM_MACROS-1:0][127:0]            sram_rdata;

  for (genvar m = 0; m < NUM_MACROS; m++) begin : g_buffer
    logic [1:0] op_read;
    logic [1:0] ins_alloc;
    logic [1:0] ins_merge;

    // The operand source flops are one hot over the op's own macro, so they also stand for its macro.
    assign op_read = {w2_valid & w2_from_buffer[m], s2_valid & s2_from_buffer[m]};
    assign ins_alloc = {w2_writes & w2_from_sram[m], s2_valid & s2_from_sram[m]};
    assign ins_merge = {w2_writes & w2_from_buffer[m], op_read[0]};

    scb_write_buffer #(
      .DEPTH (WB_DEPTH)
    ) u_buffer (
      .clk          (clk),
      .rst          (rst),
      .test_en      (test_en),
      .look_row     ({w1_conn[9:2], s_conn[9:2]}),
      .look_match   (wb_look_match[m]),
      .write_target (wb_write_target[m]),
      .op_row       ({w2_conn[9:2], s2_conn[9:2]}),
      .op_bypass    ({w2_from_buffer[m], s2_from_buffer[m]}),
      .op_entry     ({w2_entry, s2_entry}),
      .op_read      (op_read),
      .op_data      (wb_op_data[m]),
      .ins_alloc    (ins_alloc),
      .ins_merge    (ins_merge),
      .sram_data    (sram_rdata[m][127:8]),
      .append_rec   (s2_rec),
      .append_stime (s2_stime),
      .append_retx  (s2_retx),
      .commit       (w2_commit),
      .tail_same    (wb_tail_same[m]),
      .drain        (wb_drain[m]),
      .drain_valid  (wb_drain_valid[m]),
      .drain_row    (wb_drain_row[m]),
      .drain_data   (wb_drain_data[m]),
      .full         (wb_full[m]),
      .nearly_full  (wb_nearly_full[m])
    );
  end

  // STAGE 1 BYPASS CHECK
  // An op needs no SRAM read when a dirty buffer entry or a writing op in stage 2 holds its connection.
  // The entry it will read in stage 2 is found here, so stage 2 needs no lookup.
  logic [1:0]          s_macro;
  logic [1:0]          w_macro;
  logic                s_after_send;
  logic                s_after_walker;
  logic                w_after_send;
  logic                w_after_walker;
  logic [WB_DEPTH-1:0] s_entry;
  logic [WB_DEPTH-1:0] w_entry;
  logic                s_hit;
  logic                w_hit;

  assign s_macro = s_conn[1:0];
  assign w_macro = w1_conn[1:0];

  assign s_after_send = s2_valid & (s2_conn == s_conn);
  assign s_after_walker = w2_writes & (w2_conn == s_conn);
  assign w_after_send = s2_valid & (s2_conn == w1_conn);
  assign w_after_walker = w2_writes & (w2_conn == w1_conn);

  assign s_entry = wb_look_match[s_macro][0]
                 | (s_after_send ? wb_write_target[s_macro][0] : '0)
                 | (s_after_walker ? wb_write_target[s_macro][1] : '0);
  assign w_entry = wb_look_match[w_macro][1]
                 | (w_after_send ? wb_write_target[w_macro][0] : '0)
                 | (w_after_walker ? wb_write_target[w_macro][1] : '0);

  assign s_hit = (|wb_look_match[s_macro][0]) | s_after_send | s_after_walker;
  assign w_hit = (|wb_look_match[w_macro][1]) | w_after_send | w_after_walker;

  // STAGE 1 ACCEPTANCE
  // The walker lane waits when the send lane takes the SRAM port of its macro, and when both lanes would bypass from one write buffer, which has a single read port.
  // Two ops on one connection meet one of these two cases, so the walker lane waits a cycle and then sees the send's result.
  // A send that would hit a full buffer waits too, which keeps the lookup out of s_ready.
  logic       lanes_open;
  logic       s_fire;
  logic       s_read;
  logic [3:0] lane_wait;      // cycles the walker op in stage 1 has been refused
  logic       walker_turn;
  logic       w_buffer_busy;
  logic       w_port_free;
  logic       w_fire;
  logic       s_bypass_here;
  logic       debug_fire;

  assign lanes_open = clear_done & dl_ready;

  // A walker op refused for 15 cycles takes its macro from the send lane until it enters, and an op on the send's connection then goes first.
  // The send lane waits for that macro whether its op hits or not, which keeps the lookup out of s_ready.
  // The walker op waits only on a full buffer, which frees an entry within three cycles because no other op of the macro enters meanwhile.
  assign walker_turn = &lane_wait;

  assign s_ready = lanes_open & ~wb_full[s_macro] & ~(walker_turn & (s_macro == w2_conn[1:0]));
  assign s_fire = s_valid & s_ready;
  assign s_read = s_fire & ~s_hit;

  assign w_buffer_busy = walker_turn ? wb_full[w_macro] : wb_nearly_full[w_macro];
  assign w_port_free = ~w_buffer_busy & ~(s_read & (s_macro == w_macro));
  assign w_fire = w1_valid
                & lanes_open
                & ~(s_fire & s_hit & w_hit & (s_macro == w_macro))
                & (w_hit | w_port_free);

  // A debug read reads the SRAM only in a cycle that leaves the port idle, so a drain never waits for it.
  // It writes nothing and raises no deadline event, so the deadline queues do not hold it.
  // A hit shares the buffer's read port only with a send on the same connection, which reads the same entry.
  // Otherwise it waits while its macro drains, so that its entry is still dirty in stage 2 and can drain there.
  assign s_bypass_here = s_fire & s_hit & (s_macro == w_macro);
  assign debug_fire = debug_go
                    & (w_hit ? (s_bypass_here ? (s_conn == w1_conn) : ~wb_drain[w_macro])
                             : ~(s_read & (s_macro == w_macro)) & ~wb_drain_valid[w_macro]);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      w_ready <= 1'b0;
      debug_wait <= 1'b0;
      lane_wait <= '0;
    end else begin
      hold_valid <= w1_valid & ~w_fire;
      debug_wait <= (w_take_debug | debug_wait) & ~debug_fire;
      w_ready <= clear_done & ~(w1_valid & ~w_fire);
      if (!w1_valid || w_fire) begin
        lane_wait <= '0;
      end else if (!walker_turn) begin
        lane_wait <= lane_wait + 1'b1;
      end
    end
  end

  logic w_take_clk;

  scb_clock_gate u_w_take_gate (
    .clk     (clk),
    .en      (w_take | debug_go | rst),
    .test_en (test_en),
    .gclk    (w_take_clk)
  );

  always_ff @(posedge w_take_clk) begin
    w2_op <= w_op;
    w2_id <= w_id;
    w2_conn <= w_conn;
    w2_commit <= w_commit;
  end

  // SRAM PORTS
  // Port order is send read, walker read, drain. A full buffer wins the port because neither lane may read then.
  // A buffer with two or fewer free entries already wins it from the walker lane, so that sends seldom find it full, except in the walker's turn.
  // The walker lane reads whenever the port is left to it, before its hit and hold checks are known, to keep the lookup off the SRAM input path. Such a read is unused when the op hits or waits.
  for (genvar m = 0; m < NUM_MACROS; m++) begin : g_macro
    logic             s_port;
    logic             w_port;
    logic             ce;
    logic             we;
    logic [ROW_W-1:0] addr;

    assign s_port = s_read & (s_macro == m);
    assign w_port = (w_macro == m)
                  & ~s_port
                  & ((w1_valid & lanes_open & ~(walker_turn ? wb_full[m] : wb_nearly_full[m])) | (debug_go & ~wb_drain_valid[m]));
    assign wb_drain[m] = wb_drain_valid[m] & ~s_port & ~w_port;

    // The walker row is the default address, so the late walker-lane select only reaches ce.
    assign ce = clearing | s_port | w_port | wb_drain[m];
    assign we = clearing | wb_drain[m];
    assign addr = clearing ? clear_row
                : s_port ? s_conn[9:2]
                : wb_drain[m] ? wb_drain_row[m]
                : w1_conn[9:2];

    // The drain data is zero while clearing, because no entry is dirty then.
    scb_sram_state u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata ({wb_drain_data[m], 8'h00}),
      .rdata (sram_rdata[m])
    );
  end

  // STAGE 2 LOAD
  logic                  s2_clk;
  logic                  w2_clk;
  logic [NUM_MACROS-1:0] s_macro_pick;
  logic [NUM_MACROS-1:0] w_macro_pick;

  assign s_macro_pick = NUM_MACROS'(1) << s_macro;
  assign w_macro_pick = NUM_MACROS'(1) << w_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      s2_valid <= s_fire;
      w2_valid <= w_fire | debug_fire;
    end
  end

  scb_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s_fire | rst),
    .test_en (test_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_conn <= s_conn;
    s2_rec <= s_rec;
    s2_stime <= s_stime;
    s2_retx <= s_retx;
    s2_entry <= s_entry;
    s2_from_sram <= s_hit ? '0 : s_macro_pick;
    s2_from_buffer <= s_hit ? s_macro_pick : '0;
  end

  scb_clock_gate u_w2_gate (
    .clk     (clk),
    .en      (w_fire | debug_fire | rst),
    .test_en (test_en),
    .gclk    (w2_clk)
  );

  always_ff @(posedge w2_clk) begin
    w2_entry <= w_entry;
    w2_from_sram <= w_hit ? '0 : w_macro_pick;
    w2_from_buffer <= w_hit ? w_macro_pick : '0;
  end

  // STAGE 2 OPERANDS
  logic [STORE_W-1:0] s_cur_store;
  logic [STORE_W-1:0] w_cur_store;
  conn_state_t        s_cur;
  conn_state_t        w_cur;

  always_comb begin
    s_cur_store = '0;
    w_cur_store = '0;
    for (int m = 0; m < NUM_MACROS; m++) begin
      s_cur_store = s_cur_store
                  | (s2_from_buffer[m] ? wb_op_data[m] : '0)
                  | (s2_from_sram[m] ? sram_rdata[m][127:8] : '0);
      w_cur_store = w_cur_store
                  | (w2_from_buffer[m] ? wb_op_data[m] : '0)
                  | (w2_from_sram[m] ? sram_rdata[m][127:8] : '0);
    end
  end

  assign s_cur = {s_cur_store, 8'h00};
  assign w_cur = {w_cur_store, 8'h00};

  // TAIL CHECK
  // The write buffers apply APPEND and COMMIT to their entries, and each answers the tail check for its macro.
  logic tail_same;

  assign tail_same = wb_tail_same[w2_conn[1:0]];

  // RESPONSES AND DEADLINE EVENTS
  logic              s_out_clk;
  logic              w_out_clk;
  logic              dl_walker_valid;
  logic [CONN_W-1:0] dl_send_conn;
  logic [CONN_W-1:0] dl_walker_conn;
  logic              dl_walker_arm;
  logic              dl_send_rtt_valid;
  logic              dl_walker_rtt_valid;
  logic [SRTT_W-1:0] dl_send_srtt;
  logic [SRTT_W-1:0] dl_walker_srtt;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_rsp_valid <= 1'b0;
      w_rsp_valid <= 1'b0;
      dl_walker_valid <= 1'b0;
    end else begin
      s_rsp_valid <= s2_valid;
      w_rsp_valid <= w2_valid;
      dl_walker_valid <= w2_writes;
    end
  end

  scb_clock_gate u_s_out_gate (
    .clk     (clk),
    .en      (s2_valid | rst),
    .test_en (test_en),
    .gclk    (s_out_clk)
  );

  always_ff @(posedge s_out_clk) begin
    s_rsp_was_empty <= ~s_cur.list_valid;
    s_rsp_old_tail <= s_cur.tail;
    dl_send_conn <= s2_conn;
    dl_send_rtt_valid <= s_cur.rtt_valid;
    dl_send_srtt <= s_cur.srtt;
  end

  scb_clock_gate u_w_out_gate (
    .clk     (clk),
    .en      (w2_valid | rst),
    .test_en (test_en),
    .gclk    (w_out_clk)
  );

  always_ff @(posedge w_out_clk) begin
    w_rsp_id <= w2_id;
    w_rsp_state <= w_cur;
    w_rsp_empty <= tail_same;
    dl_walker_conn <= w2_conn;
    dl_walker_arm <= ~tail_same;
    dl_walker_rtt_valid <= w2_commit.rtt_valid;
    dl_walker_srtt <= w2_commit.srtt;
  end

  assign dl_valid = {dl_walker_valid, s_rsp_valid};
  assign dl_conn = {dl_walker_conn, dl_send_conn};
  assign dl_arm = {dl_walker_arm, 1'b1};
  assign dl_rtt_valid = {dl_walker_rtt_valid, dl_send_rtt_valid};
  assign dl_srtt = {dl_walker_srtt, dl_send_srtt};

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(s2_valid && w2_valid && (w2_op != WOP_DEBUG) && (s2_conn == w2_conn)));
      assert (!(w2_writes && !w_cur.list_valid));
      assert (!(w_take_debug && debug_wait));
    end
  end

endmodule
