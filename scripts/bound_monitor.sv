module bound_monitor
  import scb_pkg::*;
  import scb_ref_model::bench_fail;
#(
  parameter int NUM_WALKERS = 8,
  parameter int CHASE_BOUND = 2,
  parameter int LONE_LIMIT = 64       // cycles after the acknowledgment
) (
  input  logic                               clk,
  input  logic                               rst,

  // ACKNOWLEDGMENT PORT
  input  logic                               ack_valid,
  input  logic                               ack_ready,
  input  logic [63:0]                        ack_data,

  // WALKER BANK PORTS
  input  logic [NUM_WALKERS-1:0]             bk_valid,
  input  bank_op_t [NUM_WALKERS-1:0]         bk_op,
  input  logic [NUM_WALKERS-1:0][BANK_W-1:0] bk_bank,
  input  logic [NUM_WALKERS-1:0][ROW_W-1:0]  bk_row,
  input  logic [NUM_WALKERS-1:0]             bk_gnt,
  input  logic [NUM_WALKERS-1:0]             bk_rd_valid,
  input  logic [NUM_WALKERS-1:0][63:0]       bk_rd_data,

  // WALKER LANE INTO THE PIPELINE
  input  logic                               w_valid,
  input  logic                               w_ready,
  input  wlane_op_t                          w_op,
  input  logic [WID_W-1:0]                   w_id,
  input  logic [CONN_W-1:0]                  w_conn,

  // WALKER-LANE INSERTS INTO THE WRITE BUFFERS, ONE PER STATE MACRO
  input  logic [3:0]                         wb_insert,
  input  logic [3:0][ROW_W-1:0]              wb_row,
  input  logic [3:0][119:0]                  wb_data,

  // LONE ACKNOWLEDGMENT WATCH
  input  logic                               lone_armed,
  input  logic [CONN_W-1:0]                  lone_conn,
  output logic                               lone_done,
  output int                                 lone_cycles,
  output conn_state_t                        lone_state,

  // CHASE RESULT
  output int                                 chase_longest,
  output longint                             chase_count
);

  // Every signal is sampled on the falling edge, where the combinational grants have settled and
  // each sample belongs to the cycle that began at the rising edge before.
  longint cycle = 0;
  bit     verbose;

  initial verbose = $test$plusargs("verbose");

  always @(negedge clk) begin
    cycle = cycle + 1;
    chase_step();
    lone_step();
  end

  // CHASE
  // An interval runs from the grant of a walker's READ of record R to the first cycle in which the
  // same walker presents a READ of R's next pointer N, where N is not R itself (R is not the tail)
  // and no START of this walker entered the pipeline in between (same walk). It is left out when
  // the walker presents a write of its own two or more cycles after the grant and before that
  // READ, because that write took the slot in which the READ would have gone.
  longint           granted_at[NUM_WALKERS];
  logic [REC_W-1:0] granted_index[NUM_WALKERS];
  bit               walking[NUM_WALKERS];
  bit               next_known[NUM_WALKERS];
  logic [REC_W-1:0] next_index[NUM_WALKERS];
  bit               write_first[NUM_WALKERS];
  bit               read_waiting[NUM_WALKERS];

  initial begin
    chase_longest = 0;
    chase_count = 0;
  end

  function automatic void chase_step();
    logic [REC_W-1:0] index;
    record_t          record;
    longint           gap;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      index = {bk_row[w], bk_bank[w]};
      if (rst) begin
        walking[w] = 0;
        next_known[w] = 0;
        write_first[w] = 0;
        read_waiting[w] = 0;
      end else begin

        // new walk
        if (w_valid && w_ready && w_op == WOP_START && w_id == WID_W'(w)) begin
          walking[w] = 0;
          next_known[w] = 0;
        end

        // returned record
        if (bk_rd_valid[w] && walking[w]) begin
          record = record_t'(bk_rd_data[w]);
          next_known[w] = (record.next != granted_index[w]);
          next_index[w] = record.next;
        end

        // own write in the read's slot
        if (bk_valid[w] && bk_op[w] != OP_READ && cycle >= granted_at[w] + 2) write_first[w] = 1;

        // next read
        if (bk_valid[w] && bk_op[w] == OP_READ) begin
          if (!read_waiting[w] && next_known[w] && index == next_index[w] && !write_first[w]) begin
            gap = cycle - granted_at[w];
            chase_count++;
            if (gap > chase_longest) chase_longest = int'(gap);
            if (gap > CHASE_BOUND) begin
              bench_fail($sformatf("walker %0d presented the READ of record %0d %0d cycles after the READ of record %0d was granted, bound %0d",
                                   w, index, gap, granted_index[w], CHASE_BOUND));
            end
          end
          read_waiting[w] = !bk_gnt[w];
          if (bk_gnt[w]) begin
            granted_at[w] = cycle;
            granted_index[w] = index;
            walking[w] = 1;
            next_known[w] = 0;
            write_first[w] = 0;
          end
        end else begin
          read_waiting[w] = 0;
        end
      end
    end
  endfunction

  // LONE ACKNOWLEDGMENT
  // Cycle 0 is the cycle in which the acknowledgment for the watched connection is taken. The
  // walker is the one whose START for that connection enters the pipeline, and the retired record
  // is its first READ. The count ends with the later of two events: the walker lane's insert of
  // the connection's row into its macro's write buffer after that walker's COMMIT entered the
  // pipeline, and the grant of that walker's RELEASE of the record.
  bit               lone_started;
  bit               lone_late;
  longint           lone_start;
  int               lone_walker;
  bit               head_known;
  logic [REC_W-1:0] head_index;
  bit               commit_taken;
  bit               inserted;
  longint           inserted_at;
  bit               state_wait;
  bit               released;
  longint           released_at;

  function automatic void lone_step();
    int               w;
    int               macro;
    logic [REC_W-1:0] index;
    longint           last;

    if (!lone_armed || rst) begin
      lone_started = 0;
      lone_late = 0;
      lone_walker = -1;
      head_known = 0;
      commit_taken = 0;
      inserted = 0;
      state_wait = 0;
      released = 0;
      lone_done = 0;
      lone_cycles = 0;
    end else if (!lone_done && !lone_late) begin
      if (!lone_started && ack_valid && ack_ready && ack_data[63:54] == lone_conn) begin
        lone_started = 1;
        lone_start = cycle;
      end
      if (lone_started && lone_walker < 0 && w_valid && w_ready && w_op == WOP_START && w_conn == lone_conn) begin
        lone_walker = int'(w_id);
      end
      if (lone_walker >= 0) begin
        w = lone_walker;
        index = {bk_row[w], bk_bank[w]};
        macro = int'(lone_conn[1:0]);

        if (!head_known && bk_valid[w] && bk_op[w] == OP_READ && bk_gnt[w]) begin
          head_known = 1;
          head_index = index;
        end

        // The COMMIT is in stage 1 in the cycle it is taken, so its insert comes later. The
        // buffer entry computes the new state as it is written, so the state is read from the
        // written entry in the cycle after the insert.
        if (state_wait) begin
          lone_state = conn_state_t'({wb_data[macro], 8'h00});
          state_wait = 0;
        end
        if (commit_taken && !inserted && wb_insert[macro] && wb_row[macro] == lone_conn[9:2]) begin
          inserted = 1;
          inserted_at = cycle;
          state_wait = 1;
        end
        if (w_valid && w_ready && w_op == WOP_COMMIT && w_id == WID_W'(w)) commit_taken = 1;

        if (head_known && !released && bk_valid[w] && bk_op[w] == OP_RELEASE && bk_gnt[w] && index == head_index) begin
          released = 1;
          released_at = cycle;
        end

        if (inserted && !state_wait && released) begin
          last = (inserted_at > released_at) ? inserted_at : released_at;
          lone_cycles = int'(last - lone_start);
          lone_done = 1;
          if (verbose) begin
            $display("NOTE lone acknowledgment for connection %0d: walker %0d, COMMIT insert in cycle %0d, RELEASE of record %0d granted in cycle %0d",
                     lone_conn, w, inserted_at - lone_start, head_index, released_at - lone_start);
          end
        end
      end

      // watch given up
      if (lone_started && !lone_done && cycle - lone_start >= LONE_LIMIT) begin
        lone_late = 1;
        bench_fail($sformatf("no COMMIT insert and RELEASE grant for connection %0d within %0d cycles of its lone acknowledgment",
                             lone_conn, LONE_LIMIT));
      end
    end
  endfunction

endmodule
