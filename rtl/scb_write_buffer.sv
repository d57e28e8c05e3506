// Write buffer of one connection-state macro, merging writes by row.
module scb_write_buffer
  import scb_pkg::*;
#(
  parameter int  DEPTH = 8,
  localparam int STORE_W = 120    // the state without its spare byte
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  // STAGE 1 LOOKUP
  input  logic [1:0][ROW_W-1:0] look_row,
  output logic [1:0][DEPTH-1:0] look_match,     // dirty entries holding the row
  output logic [1:0][DEPTH-1:0] write_target,   // entries the stage 2 ops write at this edge

  // STAGE 2 ACCESS
  input  logic [1:0][ROW_W-1:0] op_row,
  input  logic [1:0]            op_bypass,      // stage 1 skipped the SRAM read
  input  logic [1:0][DEPTH-1:0] op_entry,       // entry found in stage 1
  input  logic [1:0]            op_read,        // the lane's op reads this buffer
  output logic [STORE_W-1:0]    op_data,        // held state of the bypassing op
  input  logic [1:0]            ins_alloc,      // the lane's op writes a free entry (APPEND on port 0, COMMIT on port 1)
  input  logic [1:0]            ins_merge,      // the lane's op writes the entry that it read

  // OPERANDS
  input  logic [STORE_W-1:0]    sram_data,      // the macro's read, for the op that did not bypass
  input  logic [REC_W-1:0]      append_rec,
  input  logic [TIME_W-1:0]     append_stime,
  input  logic                  append_retx,
  input  commit_t               commit,
  output logic                  tail_same,      // the walker op's tail check holds

  // DRAIN
  input  logic                  drain,
  output logic                  drain_valid,
  output logic [ROW_W-1:0]      drain_row,
  output logic [STORE_W-1:0]    drain_data,
  output logic                  full,
  output logic                  nearly_full    // two entries or fewer free
);

  // ENTRIES
  logic [DEPTH-1:0]              entry_valid;
  logic [DEPTH-1:0]              entry_dirty;   // newer than the SRAM row
  logic [DEPTH-1:0][ROW_W-1:0]   entry_row;
  logic [DEPTH-1:0][STORE_W-1:0] entry_data;

  // STAGE 1 LOOKUP
  // Only dirty entries count here: a clean entry was written to the SRAM in the cycle before, so a read now returns the same state.
  logic [DEPTH-1:0] looked;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      looked[e] = (entry_row[e] == look_row[0]) | (entry_row[e] == look_row[1]);
      for (int p = 0; p < 2; p++) begin
        look_match[p][e] = entry_dirty[e] & (entry_row[e] == look_row[p]);
      end
    end
  end

  // READ PORT
  // One read port serves the drain and the responses of a bypassing op. Both lanes bypass from one buffer in a cycle only when a debug read shares the send's entry.
  // While one lane does, only the entry it reads can drain, which is rare enough to cost nothing.
  logic [1:0]       bypass;
  logic [DEPTH-1:0] bypass_pick;
  logic [DEPTH-1:0] first_dirty;
  logic [DEPTH-1:0] read_pick;

  assign bypass = op_read;
  assign bypass_pick = (bypass[0] ? op_entry[0] : '0) | (bypass[1] ? op_entry[1] : '0);
  // Drains rotate over the entries. Lowest-first let one connection that is rewritten every other
  // cycle keep the lowest entry and win every drain, so the other rows never drained, the buffer
  // stayed nearly full and the walker lane starved.
  logic [DEPTH-1:0] drain_mask;     // entries above the last one drained
  logic [DEPTH-1:0] dirty_ahead;
  logic [DEPTH-1:0] first_ahead;
  logic [DEPTH-1:0] first_any;

  assign dirty_ahead = entry_dirty & drain_mask;
  assign first_ahead = dirty_ahead & (~dirty_ahead + 1'b1);
  assign first_any = entry_dirty & (~entry_dirty + 1'b1);
  assign first_dirty = (|dirty_ahead) ? first_ahead : first_any;
  assign read_pick = (|bypass) ? bypass_pick : first_dirty;

  always_comb begin
    drain_row = '0;
    op_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      drain_row = drain_row | (read_pick[e] ? entry_row[e] : '0);
      op_data = op_data | (read_pick[e] ? entry_data[e] : '0);
    end
  end

  assign drain_data = op_data;
  assign drain_valid = |(read_pick & entry_dirty);

  // FREE ENTRIES
  // The send port allocates from the bottom and the walker port from the top, so two allocations in one cycle never collide.
  logic [DEPTH-1:0]      entry_free;
  logic [1:0][DEPTH-1:0] free_pick;
  logic [1:0]            allocate;

  assign entry_free = ~entry_valid;
  assign free_pick[0] = entry_free & (~entry_free + 1'b1);

  always_comb begin
    logic found;
    found = 1'b0;
    free_pick[1] = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      free_pick[1][e] = entry_free[e] & ~found;
      found = found | entry_free[e];
    end
  end

  assign allocate = ins_alloc;

  // WRITE TARGETS
  // The lane selects come straight from AND gates on stage 2 flops, because synthesis folds them into
  // the data selects of every entry bit, and a deeper decode there sat in front of a long buffer tree.
  logic [DEPTH-1:0] send_alloc;
  logic [DEPTH-1:0] send_merge;
  logic [DEPTH-1:0] walker_alloc;
  logic [DEPTH-1:0] walker_merge;
  logic [DEPTH-1:0] write_send;
  logic [DEPTH-1:0] write_walker;
  logic [DEPTH-1:0] write_any;

  assign send_alloc = {DEPTH{ins_alloc[0]}} & free_pick[0];
  assign send_merge = {DEPTH{ins_merge[0]}} & op_entry[0];
  assign walker_alloc = {DEPTH{ins_alloc[1]}} & free_pick[1];
  assign walker_merge = {DEPTH{ins_merge[1]}} & op_entry[1];
  assign write_send = send_alloc | send_merge;
  assign write_walker = walker_alloc | walker_merge;
  assign write_any = write_send | write_walker;
  assign write_target = {write_walker, write_send};

  // OCCUPANCY
  // Full means a write allocating in the next cycle could find no entry, so the drain takes the SRAM port.
  // At most one op per macro allocates in a cycle, because allocating ops are the ones that read the SRAM.
  logic no_free;
  logic one_free;

  assign no_free = ~|entry_free;
  assign one_free = ~no_free & (free_pick[0] == free_pick[1]);
  assign full = no_free | (one_free & (|allocate));
  assign nearly_full = ~|(entry_free & ~free_pick[0] & ~free_pick[1]);

  // ENTRY STATE
  // An entry drained while stage 1 looks up its row stays valid, clean, for one more cycle, so that an op which skipped its read on it still finds it in stage 2.
  logic [DEPTH-1:0] drained;

  assign drained = {DEPTH{drain}} & read_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_dirty <= '0;
    end else begin
      entry_valid <= write_any | (entry_valid & entry_dirty & ~(drained & ~looked));
      entry_dirty <= write_any | (entry_dirty & ~drained);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_mask <= '1;
    end else if (drain) begin
      drain_mask <= ~(DEPTH'(read_pick << 1) - 1'b1);
    end
  end

  // OPERANDS
  // An op that bypassed writes back to the entry that it read, so each entry applies APPEND and COMMIT
  // to its own contents, and no entry takes its data through the read port. An op that read the SRAM
  // takes a free entry with the read data as its operand.
  conn_state_t       sram_state;
  logic [REC_W-1:0]  append_head;     // head and newest acknowledged time that an APPEND writes
  logic [TIME_W-1:0] append_nat;

  assign sram_state = {sram_data, 8'h00};

  // A merging APPEND writes these two fields only to an empty list, so it always writes the new record.
  assign append_head = (~op_bypass[0] & sram_state.list_valid) ? sram_state.head : append_rec;
  assign append_nat = (~op_bypass[0] & sram_state.list_valid) ? sram_state.nat : append_stime;

  // TAIL CHECK
  // The walker's bypass entry is read here straight from its stage 2 register, apart from the read port.
  conn_state_t [DEPTH-1:0] entry_state;
  logic [REC_W-1:0]        merge_tail;
  logic [REC_W-1:0]        walker_tail;

  always_comb begin
    merge_tail = '0;
    for (int e = 0; e < DEPTH; e++) begin
      entry_state[e] = {entry_data[e], 8'h00};
      merge_tail = merge_tail | (op_entry[1][e] ? entry_state[e].tail : '0);
    end
  end

  assign walker_tail = op_bypass[1] ? merge_tail : sram_state.tail;
  assign tail_same = commit.tail_check & (walker_tail == commit.tail_rec);

  // ENTRY DATA
  // The walker owns head, times, RTT and loss recheck. Tail and list valid stay as the send lane left them.
  // Each group of fields has its own clock gate, which stays closed when a merging op keeps the group.
  // Every data input then ORs two selected sources, where a hold term would cost a cell per bit.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    conn_state_t         held;
    logic                alloc;
    logic                source_listed;   // list valid of the operand
    logic                source_retx;
    logic                entry_clk;
    logic                tail_clk;
    logic                walker_clk;
    logic                head_clk;
    logic [ROW_W-1:0]    row_q;
    logic [REC_W-1:0]    head_q;
    logic [REC_W-1:0]    tail_q;
    logic                list_valid_q;
    logic [TIME_W-1:0]   nat_q;
    logic [PSN_W-1:0]    nap_q;
    logic [SRTT_W-1:0]   srtt_q;
    logic [RTTVAR_W-1:0] rttvar_q;
    logic                rtt_valid_q;
    logic                loss_recheck_q;
    logic                retx_q;

    assign held = entry_state[e];
    assign alloc = send_alloc[e] | walker_alloc[e];
    assign source_listed = alloc ? sram_state.list_valid : held.list_valid;
    assign source_retx = alloc ? sram_state.retx_on_list : held.retx_on_list;

    scb_clock_gate u_gate (
      .clk     (clk),
      .en      (write_any[e] | rst),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    scb_clock_gate u_tail_gate (
      .clk     (clk),
      .en      (write_send[e] | walker_alloc[e] | rst),
      .test_en (test_en),
      .gclk    (tail_clk)
    );

    scb_clock_gate u_walker_gate (
      .clk     (clk),
      .en      (write_walker[e] | send_alloc[e] | rst),
      .test_en (test_en),
      .gclk    (walker_clk)
    );

    scb_clock_gate u_head_gate (
      .clk     (clk),
      .en      (write_walker[e] | send_alloc[e] | (send_merge[e] & ~held.list_valid) | rst),
      .test_en (test_en),
      .gclk    (head_clk)
    );

    // The two ports never write one entry in the same cycle.
    always_ff @(posedge entry_clk) begin
      row_q <= (write_send[e] ? op_row[0] : '0) | (write_walker[e] ? op_row[1] : '0);
      list_valid_q <= write_send[e] | (write_walker[e] & source_listed & ~tail_same);
      retx_q <= (write_send[e] & ((source_listed & source_retx) | append_retx))
              | (write_walker[e] & source_retx & ~tail_same);
    end

    always_ff @(posedge tail_clk) begin
      tail_q <= (write_send[e] ? append_rec : '0) | (walker_alloc[e] ? sram_state.tail : '0);
    end

    always_ff @(posedge walker_clk) begin
      nap_q <= (write_walker[e] ? commit.nap : '0) | (send_alloc[e] ? sram_state.nap : '0);
      srtt_q <= (write_walker[e] ? commit.srtt : '0) | (send_alloc[e] ? sram_state.srtt : '0);
      rttvar_q <= (write_walker[e] ? commit.rttvar : '0) | (send_alloc[e] ? sram_state.rttvar : '0);
      rtt_valid_q <= (write_walker[e] & commit.rtt_valid) | (send_alloc[e] & sram_state.rtt_valid);
      loss_recheck_q <= (write_walker[e] & commit.loss_recheck) | (send_alloc[e] & sram_state.loss_recheck);
    end

    always_ff @(posedge head_clk) begin
      head_q <= (write_walker[e] ? commit.head : '0) | (write_send[e] ? append_head : '0);
      nat_q <= (write_walker[e] ? commit.nat : '0) | (write_send[e] ? append_nat : '0);
    end

    assign entry_row[e] = row_q;
    assign entry_data[e] = {head_q, tail_q, list_valid_q, nat_q, nap_q, srtt_q, rttvar_q, rtt_valid_q,
                            loss_recheck_q, retx_q};
  end

  // CHECKS
  logic [1:0][ROW_W-1:0] bypass_row;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      bypass_row[p] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        bypass_row[p] = bypass_row[p] | (op_entry[p][e] ? entry_row[e] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(allocate[0] || allocate[1]) || (|entry_free));
      assert (!(allocate[0] && allocate[1] && (free_pick[0] == free_pick[1])));
      assert (!bypass[0] || ((|(op_entry[0] & entry_valid)) && (bypass_row[0] == op_row[0])));
      assert (!bypass[1] || ((|(op_entry[1] & entry_valid)) && (bypass_row[1] == op_row[1])));
      assert (!(bypass[0] && bypass[1]) || (op_entry[0] == op_entry[1]));
    end
  end

endmodule
