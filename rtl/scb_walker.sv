// List walker that serves one acknowledgment or probe job at a time.
module scb_walker
  import scb_pkg::*;
#(
  parameter int ID = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic [TIME_W-1:0]    now,
  input  logic [TIME_W-1:0]    window,

  // JOBS
  input  logic                 job_load,
  input  logic                 job_probe,
  input  logic [CONN_W-1:0]    job_conn,
  input  logic [PSN_W-1:0]     job_cum,
  input  logic [PSN_W-1:0]     job_sel_start,
  input  logic [SEL_LEN_W-1:0] job_sel_len,
  input  logic                 job_start_issued,
  output logic                 busy,
  output logic [CONN_W-1:0]    conn,
  output logic                 done,

  // WALKER LANE
  output logic                 wl_valid,
  output wlane_op_t            wl_op,
  output logic [CONN_W-1:0]    wl_conn,
  output commit_t              wl_commit,
  input  logic                 wl_gnt,
  input  logic                 rsp_valid,
  input  logic [WID_W-1:0]     rsp_id,
  input  conn_state_t          rsp_state,
  input  logic                 rsp_empty,

  // BANK PORT
  output logic                 bk_valid,
  output logic [BANK_W-1:0]    bk_bank,
  output logic [ROW_W-1:0]     bk_row,
  output bank_op_t             bk_op,
  output logic [REC_W-1:0]     bk_next,
  output logic [2:0]           bk_flags,
  input  logic                 bk_gnt,
  input  logic                 bk_rd_valid,
  input  logic [63:0]          bk_rd_data,

  // LOSS AND PROBE REQUESTS
  output logic                 rq_valid,
  output logic [39:0]          rq_data,
  input  logic                 rq_gnt,
  input  logic                 fifo_full,
  output logic                 retired_pulse
);

  localparam int QUEUE_DEPTH = 2;
  localparam logic [WID_W-1:0] OWN_ID = WID_W'(ID);
  localparam logic [2:0] FLAG_SACKED = 3'b010;
  localparam logic [2:0] FLAG_LOST = 3'b001;

  typedef enum logic [3:0] {
    IDLE,
    ISSUE_START,
    WAIT_START,
    FIRST_PASS,
    SECOND_PASS_SETUP,
    SECOND_PASS,
    PROBE_VISIT,
    COMMIT,
    WAIT_TAIL_CHECK,
    LAST_RELEASE,
    FINISH
  } walk_state_t;

  typedef enum logic [1:0] {
    MODE_FIRST,
    MODE_REREAD,
    MODE_SECOND,
    MODE_PROBE
  } visit_mode_t;

  // An unlink is one entry: the predecessor's link is written first, then the entry turns into the release.
  typedef struct packed {
    bank_op_t         op;
    logic [REC_W-1:0] rec;
    logic [REC_W-1:0] arg;           // next pointer, or flags in the low bits
    logic             then_release;
    logic [REC_W-1:0] unlinked;
    logic             retired;
  } write_t;

  // CONTROL
  walk_state_t      state;
  walk_state_t      state_next;
  logic             wl_valid_q;
  logic             wl_valid_next;
  wlane_op_t        wl_op_q;
  wlane_op_t        wl_op_next;
  logic             rq_valid_q;
  logic             rq_valid_next;
  logic             present_read;
  logic             present_read_next;
  logic             present_write;
  logic             present_write_next;
  logic             read_wanted;
  logic             read_wanted_next;
  logic             read_wanted_final;
  logic [REC_W-1:0] read_rec;
  logic [REC_W-1:0] read_rec_next;
  logic             visit_pending;
  logic             tail_check;
  logic             tail_check_next;
  logic             reread;
  logic             reread_next;
  logic             refetch;
  logic             refetch_next;
  logic             skipped;
  logic             skipped_next;
  logic             commit_response_due;
  logic             job_started;
  logic             chase_due;

  // JOB
  logic             job_is_probe;
  logic [CONN_W-1:0] job_conn_q;
  logic [PSN_W-1:0] cum;
  logic [PSN_W-1:0] range_start;
  logic [SEL_LEN_W-1:0] range_length;
  logic [PSN_W-1:0] range_end;      // summed once the state answer arrives, off the job load path
  logic             range_valid;

  // STATE COPY
  logic [SRTT_W-1:0]   srtt_start;
  logic [RTTVAR_W-1:0] rttvar_start;
  logic                rtt_valid_start;
  logic                recheck_start;
  logic                retx_on_list;
  logic [SRTT_W-1:0]   srtt_decay;     // floor(7 * srtt / 8)
  logic [RTTVAR_W+1:0] rttvar_triple;  // 3 * rttvar
  logic [SRTT_W+2:0]   srtt_times7;

  // WALK
  logic [REC_W-1:0]  head;
  logic [REC_W-1:0]  previous_rec;
  logic              at_head;
  logic [TIME_W-1:0] newest_time;
  logic [PSN_W-1:0]  newest_psn;
  logic [TIME_W-1:0] threshold;      // newest time minus the reorder window
  logic [TIME_W-1:0] threshold_next;
  logic              sample_valid;
  logic [TIME_W-1:0] sample;
  logic              unacked_found;
  logic              unacked_old;
  logic              unacked_at_head;
  logic [REC_W-1:0]  unacked_rec;
  logic [REC_W-1:0]  unacked_prev;
  logic [TIME_W-1:0] unacked_limit;  // send time of the first unacknowledged record plus the window

  // VISIT
  visit_mode_t       visit_mode;
  logic [REC_W-1:0]  visit_rec;
  logic [REC_W-1:0]  visit_next;
  logic [PSN_W-1:0]  visit_psn;
  logic [TIME_W-1:0] visit_stime;
  logic [TAG_W-1:0]  visit_tag;
  logic [TIME_W-1:0] visit_rtt;
  logic              visit_tail;
  logic              visit_acked;
  logic              visit_mark;
  logic              visit_unacked;
  logic              visit_old;
  logic              visit_newest;
  logic              visit_sample;
  logic              visit_remove;
  logic              visit_declare;

  // WRITE QUEUE
  write_t [QUEUE_DEPTH-1:0] queue;
  write_t [QUEUE_DEPTH-1:0] queue_next;
  logic [1:0]               queue_count;
  logic [1:0]               queue_count_next;
  logic [1:0]               queue_base;
  logic                     push;
  write_t                   push_entry;
  logic                     write_done;
  logic                     pop;
  logic                     port_free;

  // EVENTS
  logic start_response;
  logic tail_response;
  logic take_job;
  logic second_setup;
  logic tail_release;
  logic commit_grant;

  assign take_job = job_load & ((state == IDLE) | (state == FINISH));
  assign start_response = rsp_valid & (rsp_id == OWN_ID) & (state == WAIT_START) & ~commit_response_due;
  assign tail_response = rsp_valid & (rsp_id == OWN_ID) & (state == WAIT_TAIL_CHECK);
  assign tail_release = tail_response & rsp_empty;
  assign second_setup = (state == SECOND_PASS_SETUP) & ~visit_pending;
  assign commit_grant = wl_valid_q & wl_gnt & (wl_op_q == WOP_COMMIT);

  // MODULAR COMPARES
  // These are the package compares written as a comparison tree, which is much shallower than the subtraction on the return path.
  function automatic logic lower_less(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] less;
    logic [31:0] same;
    less = ~a & b;
    same = ~(a ^ b);
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i + span < 32; i = i + 2 * span) begin
        less[i] = less[i + span] | (same[i + span] & less[i]);
        same[i] = same[i + span] & same[i];
      end
    end
    return less[0];
  endfunction

  function automatic logic psn_before(input logic [PSN_W-1:0] a, input logic [PSN_W-1:0] b);
    return a[PSN_W-1] ^ b[PSN_W-1] ^ lower_less(32'(a[PSN_W-2:0]), 32'(b[PSN_W-2:0]));
  endfunction

  function automatic logic time_before(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b);
    return a[TIME_W-1] ^ b[TIME_W-1] ^ lower_less(32'(a[TIME_W-2:0]), 32'(b[TIME_W-2:0]));
  endfunction

  // CLASSIFICATION
  record_t fetched;
  logic    walking;
  logic    visit;
  logic    discard;
  logic    first_visit;
  logic    reread_visit;
  logic    second_visit;
  logic    probe_visit;

  assign fetched = record_t'(bk_rd_data);
  assign walking = (state == FIRST_PASS) | (state == SECOND_PASS) | (state == PROBE_VISIT);
  assign visit = bk_rd_valid & walking & ~rq_valid_q;
  assign discard = bk_rd_valid & walking & rq_valid_q;
  assign first_visit = visit & (state == FIRST_PASS) & ~reread;
  assign reread_visit = visit & (state == FIRST_PASS) & reread;
  assign second_visit = visit & (state == SECOND_PASS);
  assign probe_visit = visit & (state == PROBE_VISIT);

  // The returned record is judged in the cycle it arrives, and every test here is a single modular compare to keep that cycle short.
  logic is_tail;
  logic is_acked;
  logic before_end;
  logic in_range;
  logic is_mark;
  logic is_newly;
  logic not_older;
  logic is_below;
  logic after_limit;
  logic is_unacked;

  assign is_tail = fetched.next == read_rec;
  assign is_acked = psn_before(fetched.psn, cum);
  assign before_end = psn_before(fetched.psn, range_end);
  assign in_range = range_valid & ~psn_before(fetched.psn, range_start) & before_end;
  assign is_mark = ~is_acked & in_range & ~fetched.sacked;
  assign is_newly = is_acked | is_mark;
  assign not_older = ~time_before(fetched.stime, newest_time);
  assign is_below = time_before(fetched.stime, threshold);
  assign after_limit = time_before(unacked_limit, fetched.stime);
  assign is_unacked = ~is_acked & ~in_range & ~fetched.sacked & ~unacked_found;

  // first pass
  // The need for a second pass is settled at the stop visit. The first unacknowledged record is compared with the threshold when it is found and with every newer acknowledged send time after it.
  logic tail_rule;
  logic first_continue;
  logic first_writes;
  logic visit_old_now;
  logic second_needed;

  assign tail_rule = is_acked & at_head & is_tail;
  assign first_continue = ~is_tail & (is_acked | retx_on_list | (range_valid & before_end));
  assign first_writes = (is_acked & ~(at_head & is_tail)) | is_mark;
  assign visit_old_now = (is_unacked & is_below) | (unacked_found & is_newly & after_limit);
  assign second_needed = unacked_old | visit_old_now | (recheck_start & (unacked_found | is_unacked | ~is_tail));

  // second pass
  logic remove_lost;
  logic declare;
  logic second_continue;

  assign remove_lost = is_below & fetched.lost & ~is_tail;
  assign declare = is_below & ~fetched.sacked & ~fetched.lost;
  assign second_continue = is_below & ~is_tail;

  logic continue_now;
  logic visit_writes;

  assign continue_now = (first_visit & first_continue)
                      | (reread_visit & (is_tail | ~job_is_probe))
                      | (second_visit & second_continue);
  assign visit_writes = (first_visit & first_writes) | (reread_visit & ~is_tail) | (second_visit & remove_lost);

  // APPLY
  // A visit takes effect in the cycle after its data, or once its request has been granted.
  logic apply;
  logic skip_now;
  logic apply_first;
  logic apply_reread;
  logic apply_second;
  logic apply_probe;
  logic retire_head;
  logic unlink_first;
  logic mark_first;
  logic retain_first;
  logic removal;
  logic lost_tail;

  assign apply = visit_pending & (~rq_valid_q | rq_gnt);
  assign skip_now = rq_valid_q & ~rq_gnt & fifo_full;
  assign apply_first = apply & (visit_mode == MODE_FIRST);
  assign apply_reread = apply & (visit_mode == MODE_REREAD);
  assign apply_second = apply & (visit_mode == MODE_SECOND);
  assign apply_probe = apply & (visit_mode == MODE_PROBE);
  assign retire_head = visit_acked & at_head & ~visit_tail;
  assign unlink_first = visit_acked & ~at_head & ~visit_tail;
  assign mark_first = (visit_acked & ~at_head & visit_tail) | visit_mark;
  assign retain_first = ~visit_acked | (~at_head & visit_tail);
  assign removal = visit_remove | (visit_declare & ~visit_tail);
  assign lost_tail = visit_declare & visit_tail;

  logic              newest_pending;
  logic              sample_pending;
  logic [TIME_W-1:0] newest_time_now;
  logic [PSN_W-1:0]  newest_psn_now;
  logic [TIME_W-1:0] sample_now;
  logic              sample_valid_now;

  assign newest_pending = visit_pending & (visit_mode == MODE_FIRST) & visit_newest;
  assign sample_pending = visit_pending & (visit_mode == MODE_FIRST) & visit_sample;
  assign newest_time_now = newest_pending ? visit_stime : newest_time;
  assign newest_psn_now = newest_pending ? visit_psn : newest_psn;
  assign sample_now = sample_pending ? visit_rtt : sample;
  assign sample_valid_now = sample_valid | sample_pending;

  // TRANSITIONS
  always_comb begin
    state_next = state;
    read_wanted_next = read_wanted;
    read_rec_next = read_rec;
    rq_valid_next = rq_valid_q;
    tail_check_next = tail_check;
    reread_next = reread;
    refetch_next = refetch;
    skipped_next = skipped;

    case (state)
      IDLE, FINISH: begin
        state_next = IDLE;
        if (take_job) begin
          state_next = job_start_issued ? WAIT_START : ISSUE_START;
        end
      end

      ISSUE_START: begin
        if (wl_valid_q & wl_gnt) begin
          state_next = WAIT_START;
        end
      end

      WAIT_START: begin
        if (start_response) begin
          tail_check_next = 1'b0;
          reread_next = 1'b0;
          refetch_next = 1'b0;
          skipped_next = 1'b0;
          if (!rsp_state.list_valid) begin
            state_next = FINISH;
          end else begin
            read_rec_next = rsp_state.head;
            read_wanted_next = 1'b1;
            state_next = job_is_probe ? PROBE_VISIT : FIRST_PASS;
          end
        end
      end

      FIRST_PASS: begin
        if (first_visit) begin
          read_rec_next = fetched.next;
          if (tail_rule) begin
            tail_check_next = 1'b1;
            state_next = COMMIT;
          end else if (first_continue) begin
            read_wanted_next = 1'b1;
          end else if (second_needed) begin
            state_next = SECOND_PASS_SETUP;
          end else begin
            state_next = COMMIT;
          end
        end
        if (reread_visit) begin
          read_rec_next = fetched.next;
          if (is_tail) begin
            read_wanted_next = 1'b1;
          end else begin
            reread_next = 1'b0;
            if (job_is_probe) begin
              state_next = COMMIT;
            end else begin
              read_wanted_next = 1'b1;
            end
          end
        end
      end

      SECOND_PASS_SETUP: begin
        if (second_setup) begin
          read_rec_next = unacked_found ? unacked_rec : visit_next;
          read_wanted_next = 1'b1;
          state_next = SECOND_PASS;
        end
      end

      // The read after a declared record goes out before the request is granted and is fetched again if its data comes back too early.
      SECOND_PASS: begin
        if (second_visit) begin
          read_rec_next = fetched.next;
          if (declare) begin
            rq_valid_next = 1'b1;
            read_wanted_next = ~is_tail;
          end else if (second_continue) begin
            read_wanted_next = 1'b1;
          end else begin
            state_next = COMMIT;
          end
        end
        if (rq_valid_q) begin
          if (rq_gnt) begin
            rq_valid_next = 1'b0;
            refetch_next = 1'b0;
            if (visit_tail) begin
              state_next = COMMIT;
            end else if (refetch | discard) begin
              read_wanted_next = 1'b1;
            end
          end else if (fifo_full) begin
            rq_valid_next = 1'b0;
            refetch_next = 1'b0;
            read_wanted_next = 1'b0;
            skipped_next = 1'b1;
            state_next = COMMIT;
          end else if (discard) begin
            refetch_next = 1'b1;
          end
        end
      end

      PROBE_VISIT: begin
        if (probe_visit) begin
          read_rec_next = fetched.next;
          rq_valid_next = 1'b1;
        end
        if (rq_valid_q) begin
          if (rq_gnt) begin
            rq_valid_next = 1'b0;
            tail_check_next = visit_tail;
            state_next = COMMIT;
          end else if (fifo_full) begin
            rq_valid_next = 1'b0;
            state_next = COMMIT;
          end
        end
      end

      COMMIT: begin
        if (commit_grant) begin
          state_next = tail_check ? WAIT_TAIL_CHECK : FINISH;
        end
      end

      WAIT_TAIL_CHECK: begin
        if (tail_response) begin
          tail_check_next = 1'b0;
          if (rsp_empty) begin
            state_next = LAST_RELEASE;
          end else begin
            reread_next = 1'b1;
            read_wanted_next = 1'b1;
            state_next = FIRST_PASS;
          end
        end
      end

      LAST_RELEASE: begin
        if (queue_count_next == 2'd0) begin
          state_next = FINISH;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // WRITE QUEUE
  always_comb begin
    push = 1'b0;
    push_entry = '{op: OP_RELEASE, rec: visit_rec, arg: '0, then_release: 1'b0, unlinked: visit_rec, retired: 1'b0};

    if (tail_release) begin
      push = 1'b1;
      push_entry.rec = read_rec;
      push_entry.retired = ~job_is_probe;
    end

    if (apply_first & (retire_head | unlink_first | mark_first)) begin
      push = 1'b1;
      push_entry.retired = 1'b1;
      if (unlink_first) begin
        push_entry.op = OP_SET_NEXT;
        push_entry.rec = previous_rec;
        push_entry.arg = visit_next;
        push_entry.then_release = 1'b1;
      end else if (mark_first) begin
        push_entry.op = OP_SET_FLAGS;
        push_entry.arg = REC_W'(FLAG_SACKED);
        push_entry.retired = 1'b0;
      end
    end

    if (apply_reread & ~visit_tail) begin
      push = 1'b1;
      push_entry.retired = ~job_is_probe;
    end

    if (apply_second & (removal | lost_tail)) begin
      push = 1'b1;
      if (removal & ~at_head) begin
        push_entry.op = OP_SET_NEXT;
        push_entry.rec = previous_rec;
        push_entry.arg = visit_next;
        push_entry.then_release = 1'b1;
      end else if (lost_tail) begin
        push_entry.op = OP_SET_FLAGS;
        push_entry.arg = REC_W'(FLAG_LOST);
      end
    end

    if (apply_probe & ~visit_tail) begin
      push = 1'b1;
    end
  end

  assign write_done = present_write & bk_gnt;
  assign pop = write_done & ~queue[0].then_release;
  assign queue_base = queue_count - {1'b0, pop};
  assign queue_count_next = queue_base + {1'b0, push};

  always_comb begin
    queue_next = queue;
    if (pop) begin
      queue_next[0] = queue[1];
    end
    if (write_done & queue[0].then_release) begin
      queue_next[0].op = OP_RELEASE;
      queue_next[0].rec = queue[0].unlinked;
      queue_next[0].then_release = 1'b0;
    end
    if (push) begin
      queue_next[queue_base[0]] = push_entry;
    end
  end

  // BANK PORT
  // A read goes out only behind an empty queue, and the write of a visit takes the slot after the next read.
  assign port_free = ~(present_read | present_write) | bk_gnt;

  always_comb begin
    present_read_next = present_read & ~bk_gnt;
    present_write_next = present_write & ~bk_gnt;
    read_wanted_final = read_wanted_next;
    if (port_free) begin
      if (read_wanted_next & (queue_count_next == 2'd0)) begin
        present_read_next = 1'b1;
        read_wanted_final = 1'b0;
      end else if (queue_count_next != 2'd0) begin
        present_write_next = 1'b1;
      end
    end
  end

  // The port multiplexer sits behind the registers. The returned next pointer then reaches a register without waiting for the classification.
  assign bk_valid = present_read | present_write;
  assign bk_op = present_read ? OP_READ : queue[0].op;
  assign {bk_row, bk_bank} = present_read ? read_rec : queue[0].rec;
  assign bk_next = queue[0].arg;
  assign bk_flags = queue[0].arg[2:0];
  assign retired_pulse = pop & queue[0].retired;

  // WALKER LANE REQUEST
  always_comb begin
    wl_valid_next = 1'b0;
    wl_op_next = WOP_COMMIT;
    if (state_next == ISSUE_START) begin
      wl_valid_next = 1'b1;
      wl_op_next = WOP_START;
    end else if (state_next == COMMIT) begin
      wl_valid_next = (queue_count_next == 2'd0) & ~present_read_next & ~(visit & visit_writes);
    end
  end

  // RTT RESULT
  // The result is formed from registered terms within the cycle (two adders deep for the variance), which lets a commit go out in the cycle after the sampling visit.
  // No saturation is needed because each blend is a convex combination that stays inside its field.
  logic [SRTT_W-1:0]   srtt_blend;
  logic [SRTT_W:0]     error;
  logic [SRTT_W:0]     error_back;
  logic [SRTT_W-1:0]   error_size;
  logic [RTTVAR_W+2:0] rttvar_sum;
  logic [RTTVAR_W-1:0] rttvar_blend;
  logic [SRTT_W-1:0]   srtt_result;
  logic [RTTVAR_W-1:0] rttvar_result;

  assign srtt_blend = srtt_decay + SRTT_W'(sample_now);
  assign error = {1'b0, sample_now, 3'b000} - {1'b0, srtt_start};
  assign error_back = {1'b0, srtt_start} - {1'b0, sample_now, 3'b000};
  assign error_size = error[SRTT_W] ? error_back[SRTT_W-1:0] : error[SRTT_W-1:0];
  assign rttvar_sum = {1'b0, rttvar_triple} + {3'b000, error_size[SRTT_W-1:1]};
  assign rttvar_blend = rttvar_sum[RTTVAR_W+1:2];

  always_comb begin
    srtt_result = srtt_start;
    rttvar_result = rttvar_start;
    if (sample_valid_now & ~rtt_valid_start) begin
      srtt_result = {sample_now, 3'b000};
      rttvar_result = {1'b0, sample_now, 1'b0};
    end else if (sample_valid_now) begin
      srtt_result = srtt_blend;
      rttvar_result = rttvar_blend;
    end
  end

  // OUTPUTS
  assign busy = state != IDLE;
  assign done = state == FINISH;
  assign conn = job_conn_q;
  assign wl_valid = wl_valid_q;
  assign wl_op = wl_op_q;
  assign wl_conn = job_conn_q;
  assign wl_commit.head = tail_check ? read_rec : head;
  assign wl_commit.nat = newest_time_now;
  assign wl_commit.nap = newest_psn_now;
  assign wl_commit.srtt = srtt_result;
  assign wl_commit.rttvar = rttvar_result;
  assign wl_commit.rtt_valid = rtt_valid_start | sample_valid_now;
  assign wl_commit.loss_recheck = job_is_probe ? recheck_start : skipped;
  assign wl_commit.clear_retx = 1'b0;
  assign wl_commit.tail_check = tail_check;
  assign wl_commit.tail_rec = read_rec;
  assign rq_valid = rq_valid_q;
  assign rq_data = {job_is_probe ? KIND_PROBE : KIND_LOSS, job_conn_q, visit_psn, visit_tag};

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wl_valid_q <= 1'b0;
      rq_valid_q <= 1'b0;
      present_read <= 1'b0;
      present_write <= 1'b0;
      read_wanted <= 1'b0;
      visit_pending <= 1'b0;
      queue_count <= '0;
      commit_response_due <= 1'b0;
      job_started <= 1'b0;
      chase_due <= 1'b0;
    end else begin
      state <= state_next;
      wl_valid_q <= wl_valid_next;
      rq_valid_q <= rq_valid_next;
      present_read <= present_read_next;
      present_write <= present_write_next;
      read_wanted <= read_wanted_final;
      visit_pending <= visit | (visit_pending & ~apply & ~skip_now);
      queue_count <= queue_count_next;
      commit_response_due <= (commit_grant & ~tail_check) | (commit_response_due & ~(rsp_valid & (rsp_id == OWN_ID)));
      job_started <= (job_started & ~take_job) | start_response;
      chase_due <= continue_now & port_free & (queue_base == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    wl_op_q <= wl_op_next;
    read_rec <= read_rec_next;
    tail_check <= tail_check_next;
    reread <= reread_next;
    refetch <= refetch_next;
    skipped <= skipped_next;
  end

  // CLOCK GATES
  logic job_clock;
  logic copy_clock;
  logic walk_clock;
  logic visit_clock;
  logic queue_clock;

  scb_clock_gate u_job_gate (
    .clk     (clk),
    .en      (take_job | rst),
    .test_en (test_en),
    .gclk    (job_clock)
  );

  scb_clock_gate u_copy_gate (
    .clk     (clk),
    .en      (start_response | rst),
    .test_en (test_en),
    .gclk    (copy_clock)
  );

  scb_clock_gate u_walk_gate (
    .clk     (clk),
    .en      (start_response | apply | second_setup | rst),
    .test_en (test_en),
    .gclk    (walk_clock)
  );

  scb_clock_gate u_visit_gate (
    .clk     (clk),
    .en      (visit | rst),
    .test_en (test_en),
    .gclk    (visit_clock)
  );

  scb_clock_gate u_queue_gate (
    .clk     (clk),
    .en      (write_done | push | rst),
    .test_en (test_en),
    .gclk    (queue_clock)
  );

  // JOB REGISTERS
  always_ff @(posedge job_clock) begin
    job_is_probe <= job_probe;
    job_conn_q <= job_conn;
    cum <= job_cum;
    range_start <= job_sel_start;
    range_length <= job_sel_len;
    range_valid <= job_sel_len != '0;
  end

  // STATE COPY REGISTERS
  assign srtt_times7 = {rsp_state.srtt, 3'b000} - {3'b000, rsp_state.srtt};

  always_ff @(posedge copy_clock) begin
    range_end <= range_start + PSN_W'(range_length);
    srtt_start <= rsp_state.srtt;
    rttvar_start <= rsp_state.rttvar;
    rtt_valid_start <= rsp_state.rtt_valid;
    recheck_start <= rsp_state.loss_recheck;
    retx_on_list <= rsp_state.retx_on_list;
    srtt_decay <= srtt_times7[SRTT_W+2:3];
    rttvar_triple <= {2'b00, rsp_state.rttvar} + {1'b0, rsp_state.rttvar, 1'b0};
  end

  // WALK REGISTERS
  assign threshold_next = (start_response ? rsp_state.nat : newest_time_now) - window;

  always_ff @(posedge walk_clock) begin
    if (start_response) begin
      head <= rsp_state.head;
      newest_time <= rsp_state.nat;
      newest_psn <= rsp_state.nap;
      threshold <= threshold_next;
      at_head <= 1'b1;
      sample_valid <= 1'b0;
      unacked_found <= 1'b0;
      unacked_old <= 1'b0;
    end

    if (apply_first) begin
      if (retire_head) begin
        head <= visit_next;
      end
      if (retain_first) begin
        previous_rec <= visit_rec;
        at_head <= 1'b0;
      end
      if (visit_unacked) begin
        unacked_found <= 1'b1;
        unacked_rec <= visit_rec;
        unacked_prev <= previous_rec;
        unacked_at_head <= at_head;
        unacked_limit <= visit_stime + window;
      end
      unacked_old <= unacked_old | visit_old;
      newest_time <= newest_time_now;
      newest_psn <= newest_psn_now;
      threshold <= threshold_next;
      sample <= sample_now;
      sample_valid <= sample_valid_now;
    end

    if ((apply_reread | apply_probe) & ~visit_tail) begin
      head <= visit_next;
    end

    if (apply_second) begin
      if (removal & at_head) begin
        head <= visit_next;
      end
      if (~removal) begin
        previous_rec <= visit_rec;
        at_head <= 1'b0;
      end
    end

    if (second_setup) begin
      previous_rec <= unacked_found ? unacked_prev : visit_rec;
      at_head <= unacked_found & unacked_at_head;
    end
  end

  // VISIT REGISTERS
  always_ff @(posedge visit_clock) begin
    if (first_visit) begin
      visit_mode <= MODE_FIRST;
    end else if (reread_visit) begin
      visit_mode <= MODE_REREAD;
    end else if (second_visit) begin
      visit_mode <= MODE_SECOND;
    end else begin
      visit_mode <= MODE_PROBE;
    end
    visit_rec <= read_rec;
    visit_next <= fetched.next;
    visit_psn <= fetched.psn;
    visit_stime <= fetched.stime;
    visit_tag <= fetched.tag;
    visit_rtt <= now - fetched.stime;
    visit_tail <= is_tail;
    visit_acked <= is_acked;
    visit_mark <= is_mark;
    visit_unacked <= is_unacked;
    visit_old <= visit_old_now;
    visit_newest <= is_newly & not_older;
    visit_sample <= is_newly & ~fetched.sacked & ~fetched.rtt_inel & ~fetched.lost;
    visit_remove <= remove_lost;
    visit_declare <= declare;
  end

  always_ff @(posedge queue_clock) begin
    queue <= queue_next;
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      // A read granted two cycles ago whose record has a successor to visit, with no write queued or refused, is followed by the read of that successor.
      if (chase_due) begin
        assert (bk_valid && (bk_op == OP_READ) && ({bk_row, bk_bank} == visit_next));
      end
      // A commit belongs to the job whose state this walker read and never outlives it, and no job replaces a running one.
      if (wl_valid && (wl_op == WOP_COMMIT)) begin
        assert (busy && !done && job_started && (wl_conn == conn));
      end
      if (job_load) begin
        assert (!busy || done);
      end
    end
  end

endmodule
