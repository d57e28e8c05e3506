// Acknowledgment intake that assigns walkers, merges follow-on acknowledgments and takes probe jobs.
module scb_ack_dispatch
  import scb_pkg::*;
#(
  parameter int NUM_WALKERS = 6,
  parameter int SEND_SLOTS = 4
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               test_en,
  input  logic                               core_active,

  // ACKNOWLEDGMENTS
  input  logic                               ack_valid,
  output logic                               ack_ready,
  input  logic [63:0]                        ack_data,

  // PROBE JOBS
  input  logic                               pj_valid,
  input  logic [CONN_W-1:0]                  pj_conn,
  output logic                               pj_ready,

  // START ON THE WALKER LANE
  output logic                               ds_valid,
  output logic [WID_W-1:0]                   ds_id,
  output logic [CONN_W-1:0]                  ds_conn,
  input  logic                               ds_gnt,

  // DESCRIPTORS AHEAD OF THEIR APPEND
  input  logic [SEND_SLOTS-1:0][CONN_W-1:0]  queue_conn,
  input  logic [SEND_SLOTS-1:0]              append_wait,
  input  logic [SEND_SLOTS-1:0]              taken_slot,
  input  logic [CONN_W-1:0]                  taken_conn,

  // WALKERS
  input  logic [NUM_WALKERS-1:0]             wk_busy,
  input  logic [NUM_WALKERS-1:0][CONN_W-1:0] wk_conn,
  input  logic [NUM_WALKERS-1:0]             wk_done,
  output logic [NUM_WALKERS-1:0]             job_load,
  output logic                               job_probe,
  output logic [CONN_W-1:0]                  job_conn,
  output logic [PSN_W-1:0]                   job_cum,
  output logic [PSN_W-1:0]                   job_sel_start,
  output logic [SEL_LEN_W-1:0]               job_sel_len,
  output logic                               job_start_issued,
  output logic                               ack_pulse
);

  localparam int ACK_W = CONN_W + 2 * PSN_W + SEL_LEN_W;

  typedef struct packed {
    logic [CONN_W-1:0]    conn;
    logic [PSN_W-1:0]     cum;
    logic [PSN_W-1:0]     start;
    logic [SEL_LEN_W-1:0] len;
  } ack_t;

  function automatic logic [NUM_WALKERS-1:0] lowest(input logic [NUM_WALKERS-1:0] candidates);
    return candidates & (~candidates + 1'b1);
  endfunction

  // A range ends at or before a cumulative PSN when that PSN lies at least its length past the start.
  function automatic logic range_passed(input logic [PSN_W-1:0] distance, input logic [SEL_LEN_W-1:0] len);
    return ~distance[PSN_W-1] & ((distance[PSN_W-2:SEL_LEN_W] != '0) | (distance[SEL_LEN_W-1:0] >= len));
  endfunction

  // INPUT REGISTERS
  logic in_valid;
  ack_t in_ack;
  logic skid_valid;
  ack_t skid_ack;
  logic ack_ready_q;

  // The acknowledgment in the input register may have had its START queued as it arrived.
  logic                   early_valid;
  logic [NUM_WALKERS-1:0] early_walker;

  // FOLLOW-ON ENTRIES
  logic [NUM_WALKERS-1:0] follow_valid;
  ack_t [NUM_WALKERS-1:0] follow;
  logic [NUM_WALKERS-1:0][SEND_SLOTS-1:0] follow_wait;

  // PROBE REGISTER
  logic              probe_valid;
  logic [CONN_W-1:0] probe_conn;

  // START QUEUE
  logic [1:0]                   start_valid;
  logic [1:0][WID_W-1:0]        start_id;
  logic [1:0][CONN_W-1:0]       start_conn;
  logic [1:0][SEND_SLOTS-1:0]   start_wait;     // descriptor slots whose APPEND goes first
  logic                         start_older;    // slot of the older START
  logic                         start_ready;    // a START is offered
  logic                         start_pick;     // slot of the offered START
  logic                         early_wait;     // the early START of the last cycle waits for an APPEND
  logic                         start_room;
  logic                         start_slot;

  assign start_room = ~&start_valid;
  assign start_slot = start_valid[0];

  // WALKER BUSY COPY
  // The walkers' busy outputs are decoded late from their state, so ownership uses a copy kept here.
  // A walker becomes busy when it takes a load and is free again after its done cycle, which the copy follows exactly.
  logic [NUM_WALKERS-1:0] walker_busy;
  logic [NUM_WALKERS-1:0] walker_idle;

  assign walker_idle = ~walker_busy | wk_done;

  // OWNERSHIP
  logic [NUM_WALKERS-1:0] early_load;
  logic [NUM_WALKERS-1:0] ack_owner;
  logic [NUM_WALKERS-1:0] probe_owner;
  logic [NUM_WALKERS-1:0] handover_ready;
  logic [NUM_WALKERS-1:0] walker_free;

  assign early_load = early_walker & {NUM_WALKERS{early_valid}};

  logic [NUM_WALKERS-1:0] follow_match;

  for (genvar k = 0; k < NUM_WALKERS; k++) begin : g_own
    assign follow_match[k] = follow_valid[k] & (follow[k].conn == in_ack.conn);
    assign ack_owner[k] = (walker_busy[k] & (wk_conn[k] == in_ack.conn)) | follow_match[k];
    assign probe_owner[k] = (walker_busy[k] & (wk_conn[k] == probe_conn)) | (follow_valid[k] & (follow[k].conn == probe_conn))
                          | (early_load[k] & (in_ack.conn == probe_conn));
    assign handover_ready[k] = follow_valid[k] & walker_idle[k] & ~(|follow_wait[k]);
    assign walker_free[k] = walker_idle[k] & ~follow_valid[k] & ~early_load[k];
  end

  // A walker in its done cycle counts as free, because it can take a job in that cycle.
  // The early load takes the job fields in its cycle, so a handover waits one cycle.
  logic [NUM_WALKERS-1:0] handover_select;
  logic [NUM_WALKERS-1:0] handover_load;
  logic [NUM_WALKERS-1:0] free_select;
  logic                   handover;
  logic                   any_free;
  logic [WID_W-1:0]       free_id;
  ack_t                   handover_entry;
  ack_t                   owner_entry;

  assign handover_select = lowest(handover_ready);
  assign handover = (|handover_ready) & ~early_valid;
  assign handover_load = handover_select & {NUM_WALKERS{handover}};
  assign free_select = lowest(walker_free);
  assign any_free = |walker_free;

  always_comb begin
    free_id = '0;
    handover_entry = '0;
    owner_entry = '0;
    for (int k = 0; k < NUM_WALKERS; k++) begin
      free_id = free_id | (WID_W'(k) & {WID_W{free_select[k]}});
      handover_entry = handover_entry | (follow[k] & {ACK_W{handover_select[k]}});
      owner_entry = owner_entry | (follow[k] & {ACK_W{follow_match[k]}});
    end
  end

  // MERGE
  // The merge is judged from registers and applied in the next cycle, while the acknowledgment waits.
  logic              newer_later;
  logic [PSN_W-1:0]  merged_cum;
  logic              older_passed;
  logic              newer_passed;
  logic              older_keep;
  logic              newer_keep;
  logic [PSN_W-1:0]  forward;
  logic [PSN_W-1:0]  backward;
  logic              older_first;
  logic [PSN_W-1:0]  lead_gap;
  logic [SEL_LEN_W-1:0] lead_len;
  logic [SEL_LEN_W-1:0] trail_len;
  logic              touching;
  logic [SEL_LEN_W:0] reach;
  logic [SEL_LEN_W:0] union_len;
  logic              union_fits;
  logic              merge_ok;
  ack_t              merged;
  logic              merge_checked;   // merge_fits and merge_value belong to the waiting acknowledgment
  logic              merge_fits;
  ack_t              merge_value;

  assign newer_later = psn_lt(owner_entry.cum, in_ack.cum);
  assign merged_cum = newer_later ? in_ack.cum : owner_entry.cum;
  assign older_passed = newer_later ? range_passed(in_ack.cum - owner_entry.start, owner_entry.len)
                                    : range_passed(owner_entry.cum - owner_entry.start, owner_entry.len);
  assign newer_passed = newer_later ? range_passed(in_ack.cum - in_ack.start, in_ack.len)
                                    : range_passed(owner_entry.cum - in_ack.start, in_ack.len);
  assign older_keep = (owner_entry.len != '0) & ~older_passed;
  assign newer_keep = (in_ack.len != '0) & ~newer_passed;

  assign forward = in_ack.start - owner_entry.start;
  assign backward = owner_entry.start - in_ack.start;
  assign older_first = ~forward[PSN_W-1];
  assign lead_gap = older_first ? forward : backward;
  assign lead_len = older_first ? owner_entry.len : in_ack.len;
  assign trail_len = older_first ? in_ack.len : owner_entry.len;
  assign touching = (lead_gap[PSN_W-1:SEL_LEN_W] == '0) & (lead_gap[SEL_LEN_W-1:0] <= lead_len);
  assign reach = {1'b0, lead_gap[SEL_LEN_W-1:0]} + {1'b0, trail_len};
  assign union_len = (reach > {1'b0, lead_len}) ? reach : {1'b0, lead_len};
  assign union_fits = touching & ~union_len[SEL_LEN_W];
  assign merge_ok = ~(older_keep & newer_keep) | union_fits;

  always_comb begin
    merged.conn = in_ack.conn;
    merged.cum = merged_cum;
    merged.start = in_ack.start;
    merged.len = '0;
    if (older_keep & newer_keep) begin
      merged.start = older_first ? owner_entry.start : in_ack.start;
      merged.len = union_len[SEL_LEN_W-1:0];
    end else if (older_keep) begin
      merged.start = owner_entry.start;
      merged.len = owner_entry.len;
    end else if (newer_keep) begin
      merged.len = in_ack.len;
    end
  end

  // DISPATCH
  // Every decision here comes from registers, and the walker lane grant only pops the START queue.
  logic                   waiting;
  logic                   owned;
  logic [NUM_WALKERS-1:0] insert;
  logic [NUM_WALKERS-1:0] merge;
  logic                   ack_fresh;
  logic                   probe_drop;
  logic                   probe_fresh;
  logic                   normal_push;
  logic                   in_taken;
  logic                   probe_taken;
  logic                   ack_job;

  assign waiting = in_valid & ~early_valid;
  assign owned = |ack_owner;
  assign insert = {NUM_WALKERS{waiting}} & ack_owner & (~follow_valid | handover_load);
  assign merge = {NUM_WALKERS{waiting & merge_checked & merge_fits}} & ack_owner & follow_valid & ~handover_load;
  assign ack_fresh = waiting & ~owned & any_free & ~handover & start_room;
  assign probe_drop = probe_valid & (|probe_owner);
  assign probe_fresh = probe_valid & ~(|probe_owner) & any_free & ~handover & ~early_valid & ~ack_fresh & start_room;
  assign normal_push = ack_fresh | probe_fresh;
  assign in_taken = early_valid | (|insert) | (|merge) | ack_fresh;
  assign probe_taken = probe_drop | probe_fresh;

  // Without a handover, a load carries the acknowledgment whenever one could be dispatched, so the choice
  // needs no free walker and is made before the walkers' done flags arrive.
  assign ack_job = early_valid | (waiting & ~owned);

  // JOB LOAD
  // A walker loaded with a queued START waits for its answer by id, so the grant may come in any later cycle.
  ack_t job_fields;

  always_comb begin
    job_fields = '0;
    job_fields.conn = probe_conn;
    if (handover) begin
      job_fields = handover_entry;
    end else if (ack_job) begin
      job_fields = in_ack;
    end
  end

  assign job_load = handover_load | early_load | (free_select & {NUM_WALKERS{normal_push}});
  assign job_probe = ~handover & ~ack_job;
  assign job_conn = job_fields.conn;
  assign job_cum = job_fields.cum;
  assign job_sel_start = job_fields.start;
  assign job_sel_len = job_fields.len;
  assign job_start_issued = ~handover;

  // INPUT QUEUE
  logic accept;
  logic in_open;
  logic in_load;
  logic skid_load;
  logic in_valid_next;
  logic skid_valid_next;

  assign accept = ack_valid & ack_ready_q;
  assign in_open = ~in_valid | in_taken;
  assign in_load = in_open & (skid_valid | accept);
  assign skid_load = accept & (~in_open | skid_valid);
  assign in_valid_next = in_open ? (skid_valid | accept) : 1'b1;
  assign skid_valid_next = (skid_valid & ~in_open) | skid_load;

  assign ack_ready = ack_ready_q;
  assign ack_pulse = accept;
  assign pj_ready = ~probe_valid;

  // EARLY START
  // An acknowledgment that enters an empty input register queues its START in the same cycle when no walker can own its connection by then.
  // This keeps the START in the cycle after the handshake, as the lone acknowledgment bound needs.
  ack_t                   arriving;
  logic [NUM_WALKERS-1:0] arriving_follow;
  logic [NUM_WALKERS-1:0] arriving_owner;
  logic                   arriving_clear;
  logic                   early_next;

  assign arriving = skid_valid ? skid_ack : ack_t'(ack_data);

  for (genvar k = 0; k < NUM_WALKERS; k++) begin : g_arriving
    assign arriving_follow[k] = follow_valid[k] & (follow[k].conn == arriving.conn);
    assign arriving_owner[k] = (walker_busy[k] & (wk_conn[k] == arriving.conn)) | arriving_follow[k];
  end

  assign arriving_clear = ~(|arriving_owner)
                        & ~(in_valid & (in_ack.conn == arriving.conn))
                        & ~(probe_valid & (probe_conn == arriving.conn));
  assign early_next = (~in_valid | early_valid) & (skid_valid | accept) & arriving_clear & any_free & ~normal_push & start_room;

  // APPEND ORDER
  // A START waits until the APPEND of every descriptor for its connection taken up to its acknowledgment has reached
  // the pipeline, because a walk that starts earlier ends at the old tail. Each START slot and follow-on entry keeps
  // the descriptor slots that it waits for.
  logic [SEND_SLOTS-1:0] wait_ack;         // for the acknowledgment in the input register
  logic [SEND_SLOTS-1:0] wait_arriving;    // for the arriving one, with the descriptor taken now
  logic                  taken_match;

  assign taken_match = taken_conn == arriving.conn;

  for (genvar i = 0; i < SEND_SLOTS; i++) begin : g_append_order
    assign wait_ack[i] = append_wait[i] & (queue_conn[i] == in_ack.conn);
    assign wait_arriving[i] = (append_wait[i] & (queue_conn[i] == arriving.conn)) | (taken_slot[i] & taken_match);
  end

  // READY
  // The skid entry must not take an acknowledgment while the one ahead of it is held, so ready also drops
  // when the input register keeps its entry or takes one that may have to merge.
  logic hold_next;

  assign hold_next = (waiting & ~in_taken)
                   | (in_load & ((|arriving_follow) | (in_valid & (in_ack.conn == arriving.conn))));

  // START QUEUE
  // A START that waits for an APPEND stays in its slot, and the START in the other slot goes ahead of it.
  // The offered slot and its valid come from flops, so the lane sees no compare.
  logic                  start_push;
  logic                  start_pop;
  logic [CONN_W-1:0]     push_conn;
  logic [SEND_SLOTS-1:0] push_wait;
  logic                  push_held;
  logic [1:0]            start_written;
  logic [1:0]            start_valid_next;
  logic [1:0]            ready_next;
  logic                  older_next;

  assign start_push = early_next | normal_push;
  assign start_pop = ds_gnt;
  assign push_conn = normal_push ? (ack_job ? in_ack.conn : probe_conn) : arriving.conn;
  assign push_wait = normal_push ? (wait_ack & {SEND_SLOTS{ack_fresh}}) : wait_arriving;
  assign push_held = ack_fresh & (|wait_ack);

  // An early START counts as ready here, which keeps the acknowledgment input off start_ready. If it waits for an
  // APPEND, early_wait holds the lane offer for one cycle, and its slot's wait bits hold it from then on.
  for (genvar k = 0; k < 2; k++) begin : g_start
    assign start_written[k] = start_room & (start_slot == 1'(k));
    assign start_valid_next[k] = start_written[k] ? start_push : start_valid[k] & ~(start_pop & (start_pick == 1'(k)));
    assign ready_next[k] = start_written[k] ? start_push & ~push_held
                                            : start_valid_next[k] & ~(|(start_wait[k] & append_wait));
  end

  assign older_next = start_room ? ~start_slot : start_older;

  assign ds_valid = start_ready & ~early_wait;
  assign ds_id = start_id[start_pick];
  assign ds_conn = start_conn[start_pick];

  // The free slot is written in every cycle with room, and only its valid flag says whether it holds a START.
  // This keeps the early start, which is decided late from the acknowledgment input, off the slot registers.
  always_ff @(posedge clk) begin
    if (start_room) begin
      start_id[start_slot] <= free_id;
      start_conn[start_slot] <= push_conn;
    end
    for (int k = 0; k < 2; k++) begin
      start_wait[k] <= start_written[k] ? push_wait : start_wait[k] & append_wait;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
      ack_ready_q <= 1'b0;
      early_valid <= 1'b0;
      merge_checked <= 1'b0;
      follow_valid <= '0;
      probe_valid <= 1'b0;
      start_valid <= '0;
      start_older <= 1'b0;
      start_ready <= 1'b0;
      start_pick <= 1'b0;
      early_wait <= 1'b0;
      walker_busy <= '0;
    end else begin
      in_valid <= in_valid_next;
      skid_valid <= skid_valid_next;
      ack_ready_q <= core_active & ~(in_valid_next & skid_valid_next) & ~hold_next;
      early_valid <= early_next;
      merge_checked <= waiting & ~in_taken;
      follow_valid <= (follow_valid & ~handover_load) | insert | merge;
      probe_valid <= (probe_valid & ~probe_taken) | (pj_valid & ~probe_valid);
      start_valid <= start_valid_next;
      start_older <= older_next;
      start_ready <= |ready_next;
      start_pick <= ready_next[1] & (~ready_next[0] | older_next);
      early_wait <= early_next & (|wait_arriving);
      walker_busy <= (walker_busy & ~wk_done) | (job_load & walker_idle);
    end
  end

  always_ff @(posedge clk) begin
    early_walker <= free_select;
    if (waiting) begin
      merge_fits <= merge_ok;
      merge_value <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (~probe_valid) begin
      probe_conn <= pj_conn;
    end
  end

  // CLOCK GATES
  logic in_clock;
  logic skid_clock;

  scb_clock_gate u_in_gate (
    .clk     (clk),
    .en      (in_load | rst),
    .test_en (test_en),
    .gclk    (in_clock)
  );

  scb_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load | rst),
    .test_en (test_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge in_clock) begin
    in_ack <= skid_valid ? skid_ack : ack_t'(ack_data);
  end

  always_ff @(posedge skid_clock) begin
    skid_ack <= ack_t'(ack_data);
  end

  // Each entry picks its own source, so the walkers' done flags reach one entry's select only.
  // A valid entry with a merge pending takes the merge unless it is handed over in this cycle.
  // A merge keeps the connection of the acknowledgment, which stays in the input register until it is taken.
  for (genvar k = 0; k < NUM_WALKERS; k++) begin : g_follow
    logic follow_clock;
    logic take_ack;
    ack_t entry;
    logic [SEND_SLOTS-1:0] entry_wait;

    assign take_ack = ~(follow_valid[k] & merge_checked & merge_fits) | handover_select[k];

    scb_clock_gate u_follow_gate (
      .clk     (clk),
      .en      (insert[k] | merge[k] | rst),
      .test_en (test_en),
      .gclk    (follow_clock)
    );

    always_ff @(posedge follow_clock) begin
      entry.conn <= in_ack.conn;
      entry.cum <= take_ack ? in_ack.cum : merge_value.cum;
      entry.start <= take_ack ? in_ack.start : merge_value.start;
      entry.len <= take_ack ? in_ack.len : merge_value.len;
    end

    assign follow[k] = entry;

    // A merge adds the slots that the later acknowledgment waits for.
    always_ff @(posedge clk) begin
      entry_wait <= (entry_wait & append_wait & {SEND_SLOTS{~insert[k]}}) | (wait_ack & {SEND_SLOTS{insert[k] | merge[k]}});
    end

    assign follow_wait[k] = entry_wait;
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      // At most one walker owns the connection of the waiting acknowledgment.
      if (waiting) begin
        assert ((ack_owner & (ack_owner - 1'b1)) == '0);
      end
      // An early start finds its walker still free and its connection still unowned.
      if (early_valid) begin
        assert (((early_walker & wk_busy & ~wk_done) == '0) && !owned);
      end
      // The offered START waits for no APPEND.
      if (ds_valid) begin
        assert (start_valid[start_pick] && (start_wait[start_pick] == '0));
      end
      assert (walker_busy == wk_busy);
    end
  end

endmodule
