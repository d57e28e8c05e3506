// List walker that serves one acknowledgment or probe job at a time.
module scb_walker
  import scb_pkg::*;
#(
  parameter int ID = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic [TIME_W-1:0]    now_next,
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

  // An unlink is one entry: the predecessor's link is written first, then the entry turns into the release of the unlinked record.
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
  walk_state_t      walk_next;       // next state before the last release ends the job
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
  logic             decide;          // the cycle after a visit, in which the walk acts on it
  logic             chase_armed;     // the next read goes out in the deciding cycle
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
  logic              unacked_found;
  logic              unacked_old;
  logic              unacked_at_head;
  logic [REC_W-1:0]  unacked_rec;
  logic [REC_W-1:0]  unacked_prev;
  logic [TIME_W-1:0] unacked_limit;  // send time of the first unacknowledged record plus the window
  logic [REC_W-1:0]  list_tail;      // tail that the pipeline last showed
  logic              beyond_tail;    // the walk has passed that tail

  // VISIT
  visit_mode_t       visit_mode;
  logic [REC_W-1:0]  visit_rec;
  record_t           visit_record;   // the record as it returned
  logic [REC_W-1:0]  visit_next;
  logic [PSN_W-1:0]  visit_psn;
  logic [TIME_W-1:0] visit_stime;
  logic [TAG_W-1:0]  visit_tag;
  logic [TIME_W-1:0] now;            // own copy of the tick count
  logic [TIME_W-1:0] visit_rtt;
  logic              visit_null;     // the next pointer is the record's own index
  logic              visit_last;     // the record is list_tail
  logic              visit_tail;
  logic              visit_link_due;
  logic              visit_wait;
  logic              visit_acked;
  logic              visit_mark;
  logic              visit_unacked;
  logic              visit_old;
  logic              visit_newest;
  logic              visit_sample;
  logic              visit_remove;
  logic              visit_declare;
  logic              visit_continue;
  logic              visit_tail_rule;
  logic              visit_second;

  // COMMIT RESULT
  logic [SRTT_W-1:0]   srtt_commit;
  logic [RTTVAR_W-1:0] rttvar_commit;

  // WRITE QUEUE
  write_t                   port_entry;        // the write on the port, first in the queue
  write_t                   second_entry;
  write_t                   port_load;
  logic                     port_entry_load;
  logic                     first_push;        // a push into the empty queue
  logic                     second_entry_load;
  logic                     retire_ready;
  logic [1:0]               queue_count;
  logic [1:0]               queue_count_next;
  logic [1:0]               count_held;
  logic [1:0]               count_granted;
  logic [1:0]               base_granted;
  logic                     queue_empty_next;
  logic                     push;
  write_t                   push_entry;
  logic                     pop_ready;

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
  assign second_setup = state == SECOND_PASS_SETUP;
  assign commit_grant = wl_gnt & (wl_op_q == WOP_COMMIT);

  // MODULAR COMPARES
  // These are the package compares written as a comparison tree, which is much shallower than a subtraction.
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

  // CAPTURE
  // The returned record goes into the visit registers as it is, and its next pointer becomes the next read address.
  record_t fetched;
  logic    walking;
  logic    visit;
  logic    discard;

  assign fetched = record_t'(bk_rd_data);
  assign walking = (state == FIRST_PASS) | (state == SECOND_PASS) | (state == PROBE_VISIT);
  assign visit = bk_rd_valid & walking & ~rq_valid_q;
  assign discard = bk_rd_valid & walking & rq_valid_q;

  // CLASSIFICATION
  // The registered record is classified in the deciding cycle.
  logic mode_first;
  logic before_end;
  logic in_range;
  logic is_newly;
  logic not_older;
  logic is_below;
  logic after_limit;

  assign visit_next = visit_record.next;
  assign visit_psn = visit_record.psn;
  assign visit_stime = visit_record.stime;
  assign visit_tag = visit_record.tag;
  assign visit_rtt = now - visit_stime;

  assign mode_first = visit_mode == MODE_FIRST;
  // A null pointer ends the list only at the tail that the walk knows, or beyond it. Anywhere else
  // the append's link is still to be written, so the walk reads the record again and judges it once
  // the link is there. A probe visit leaves this to the tail rule.
  assign visit_null = visit_next == visit_rec;
  assign visit_last = visit_rec == list_tail;
  assign visit_tail = visit_null & (beyond_tail | visit_last);
  assign visit_link_due = visit_null & ~visit_tail;
  assign visit_wait = visit_link_due & (visit_mode != MODE_PROBE);
  assign visit_acked = psn_before(visit_psn, cum);
  assign before_end = psn_before(visit_psn, range_end);
  assign in_range = range_valid & ~psn_before(visit_psn, range_start) & before_end;
  assign visit_mark = ~visit_acked & in_range & ~visit_record.sacked;
  assign is_newly = visit_acked | visit_mark;
  assign not_older = ~time_before(visit_stime, newest_time);
  assign is_below = time_before(visit_stime, threshold);
  assign after_limit = time_before(unacked_limit, visit_stime);
  assign visit_unacked = ~visit_acked & ~in_range & ~visit_record.sacked & ~unacked_found;
  assign visit_newest = mode_first & is_newly & not_older;
  assign visit_sample = mode_first & is_newly & ~visit_record.sacked & ~visit_record.rtt_inel & ~visit_record.lost;

  // first pass
  // The need for a second pass is settled at the stop visit. The first unacknowledged record is compared with the threshold when it is found and with every newer acknowledged send time after it.
  logic first_continue;

  assign visit_tail_rule = visit_acked & at_head & visit_tail;
  assign first_continue = ~visit_tail & (visit_acked | retx_on_list | (range_valid & before_end));
  assign visit_old = (visit_unacked & is_below) | (unacked_found & is_newly & after_limit);
  assign visit_second = unacked_old | visit_old | (recheck_start & (unacked_found | visit_unacked | ~visit_tail));

  // second pass
  logic second_continue;

  assign visit_remove = is_below & visit_record.lost & ~visit_tail;
  assign visit_declare = is_below & ~visit_record.sacked & ~visit_record.lost;
  assign second_continue = is_below & ~visit_tail;

  // A re-read of the old tail waits for its link like any other, and a probe stops once the link is there.
  assign visit_continue = visit_wait
                        | (mode_first & first_continue)
                        | ((visit_mode == MODE_REREAD) & ~job_is_probe)
                        | ((visit_mode == MODE_SECOND) & second_continue);

  // APPLY
  // A visit takes effect in its deciding cycle. A declared record and a probe visit wait for the grant of their request.
  logic apply;
  logic skip_now;
  logic walk_on;
  logic request_due;
  logic apply_first;
  logic apply_reread;
  logic apply_second;
  logic apply_probe;
  logic decide_first;
  logic decide_reread;
  logic decide_second;
  logic retire_head;
  logic unlink_first;
  logic mark_first;
  logic retain_first;
  logic removal;
  logic lost_tail;

  assign decide_first = decide & mode_first;
  assign decide_reread = decide & (visit_mode == MODE_REREAD);
  assign decide_second = decide & (visit_mode == MODE_SECOND);
  assign walk_on = decide & visit_continue;
  assign request_due = decide_second & visit_declare & ~visit_wait;
  assign apply = visit_pending & ~visit_wait & ~request_due & (~rq_valid_q | rq_gnt);
  assign skip_now = rq_valid_q & ~rq_gnt & fifo_full;
  assign apply_first = apply & mode_first;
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
  logic              sample_valid_now;

  assign newest_pending = decide & visit_newest;
  assign sample_pending = decide & visit_sample & ~visit_wait;
  assign newest_time_now = newest_pending ? visit_stime : newest_time;
  assign newest_psn_now = newest_pending ? visit_psn : newest_psn;
  assign sample_valid_now = sample_valid | sample_pending;

  // TRANSITIONS
  // The walk acts on a visit in the cycle after its data. The next read has already been offered in that cycle when the port was free, so only a read that had to wait is asked for here.
  always_comb begin
    walk_next = state;
    read_wanted_next = read_wanted;
    read_rec_next = read_rec;
    rq_valid_next = rq_valid_q;
    tail_check_next = tail_check;
    reread_next = reread;
    refetch_next = refetch;
    skipped_next = skipped;

    case (state)
      IDLE, FINISH: begin
        walk_next = IDLE;
        if (take_job) begin
          walk_next = job_start_issued ? WAIT_START : ISSUE_START;
        end
      end

      ISSUE_START: begin
        if (wl_gnt) begin
          walk_next = WAIT_START;
        end
      end

      WAIT_START: begin
        if (start_response) begin
          tail_check_next = 1'b0;
          reread_next = 1'b0;
          refetch_next = 1'b0;
          skipped_next = 1'b0;
          if (!rsp_state.list_valid) begin
            walk_next = FINISH;
          end else begin
            read_rec_next = rsp_state.head;
            read_wanted_next = 1'b1;
            walk_next = job_is_probe ? PROBE_VISIT : FIRST_PASS;
          end
        end
      end

      FIRST_PASS: begin
        if (decide_first) begin
          if (visit_tail_rule) begin
            tail_check_next = 1'b1;
            walk_next = COMMIT;
          end else if (visit_continue) begin
            read_wanted_next = ~chase_armed;
          end else if (visit_second) begin
            walk_next = SECOND_PASS_SETUP;
          end else begin
            walk_next = COMMIT;
          end
        end
        if (decide_reread) begin
          if (!visit_wait) begin
            reread_next = 1'b0;
          end
          if (visit_continue) begin
            read_wanted_next = ~chase_armed;
          end else begin
            walk_next = COMMIT;
          end
        end
      end

      SECOND_PASS_SETUP: begin
        read_rec_next = unacked_found ? unacked_rec : visit_next;
        read_wanted_next = 1'b1;
        walk_next = SECOND_PASS;
      end

      // The read after a declared record goes out before the request is granted, so its data is discarded and the record fetched again after the grant.
      SECOND_PASS: begin
        if (decide_second) begin
          if (visit_continue) begin
            read_wanted_next = ~chase_armed;
          end else if (!visit_declare) begin
            walk_next = COMMIT;
          end
        end
        if (rq_valid_q) begin
          if (rq_gnt) begin
            rq_valid_next = 1'b0;
            refetch_next = 1'b0;
            if (visit_tail) begin
              walk_next = COMMIT;
            end else if (refetch | discard) begin
              read_wanted_next = 1'b1;
            end
          end else if (fifo_full) begin
            rq_valid_next = 1'b0;
            refetch_next = 1'b0;
            read_wanted_next = 1'b0;
            skipped_next = 1'b1;
            walk_next = COMMIT;
          end else if (discard) begin
            refetch_next = 1'b1;
          end
        end
      end

      PROBE_VISIT: begin
        if (rq_valid_q) begin
          if (rq_gnt) begin
            rq_valid_next = 1'b0;
            tail_check_next = visit_null;
            walk_next = COMMIT;
          end else if (fifo_full) begin
            rq_valid_next = 1'b0;
            walk_next = COMMIT;
          end
        end
      end

      COMMIT: begin
        if (commit_grant) begin
          walk_next = tail_check ? WAIT_TAIL_CHECK : FINISH;
        end
      end

      WAIT_TAIL_CHECK: begin
        if (tail_response) begin
          tail_check_next = 1'b0;
          if (rsp_empty) begin
            walk_next = LAST_RELEASE;
          end else begin
            reread_next = 1'b1;
            read_wanted_next = 1'b1;
            walk_next = FIRST_PASS;
          end
        end
      end

      // The job ends once the last release has been granted, which is decided below from the grant.
      LAST_RELEASE: begin
        walk_next = LAST_RELEASE;
      end

      default: begin
        walk_next = IDLE;
      end
    endcase

    // The returned next pointer reaches the read address through its last multiplexer only.
    if (visit) begin
      read_rec_next = fetched.next;
    end
    if (request_due | (visit & (state == PROBE_VISIT))) begin
      rq_valid_next = 1'b1;
    end
  end

  assign state_next = ((state == LAST_RELEASE) & queue_empty_next) ? FINISH : walk_next;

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

    if (apply_reread) begin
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

    if (apply_probe & ~visit_null) begin
      push = 1'b1;
    end
  end

  // The port's write is the first entry, so the bank sees the queue's registers directly.
  // The grant comes late from the far bank's arbiter. It only enables the first entry's clock gate and selects between the counts formed for a refused and a granted write.
  // What a granted write leaves in the first entry is chosen ahead of the grant: the release that follows a granted link, else the next entry.
  assign pop_ready = present_write & ~port_entry.then_release;
  assign retire_ready = pop_ready & port_entry.retired;
  assign base_granted = queue_count - {1'b0, pop_ready};
  assign count_held = queue_count + {1'b0, push};
  assign count_granted = base_granted + {1'b0, push};

  assign port_entry_load = (present_write & bk_gnt) | first_push;
  assign second_entry_load = push & (queue_count != 2'd0);

  always_comb begin
    port_load = (present_write & queue_count[1]) ? second_entry : push_entry;
    if (present_write & port_entry.then_release) begin
      port_load.op = OP_RELEASE;
      port_load.rec = port_entry.unlinked;
      port_load.then_release = 1'b0;
      port_load.retired = port_entry.retired;
    end
  end

  assign queue_count_next = bk_gnt ? count_granted : count_held;
  assign queue_empty_next = bk_gnt ? (count_granted == 2'd0) : (count_held == 2'd0);

  // BANK PORT
  // A read goes out only behind an empty queue, and the write of a visit takes the slot after the next read.
  // The next read is offered in the deciding cycle before the walk knows whether it goes on, so the request comes from registers alone. A refused read is withdrawn if the walk stops, and the data of a granted one is not taken.
  logic read_offer;
  logic read_kept;
  logic port_idle;
  logic port_free;
  logic read_start_held;
  logic read_start_granted;
  logic read_held;
  logic write_granted;
  logic write_held;
  logic chase_wanted;
  logic chase_granted;
  logic chase_held;

  assign read_offer = present_read | chase_armed;
  assign read_kept = present_read | (chase_armed & walk_on);
  assign port_idle = ~(read_offer | present_write);
  assign port_free = ~(read_kept | present_write);
  assign read_start_held = port_free & read_wanted_next & (count_held == 2'd0);
  assign read_start_granted = read_wanted_next & (count_granted == 2'd0);
  assign read_held = read_kept | read_start_held;
  assign write_granted = ~read_start_granted & (count_granted != 2'd0);
  assign write_held = present_write | (port_free & ~read_start_held & (count_held != 2'd0));

  assign present_read_next = bk_gnt ? read_start_granted : read_held;
  assign present_write_next = bk_gnt ? write_granted : write_held;
  assign read_wanted_final = read_wanted_next & ~(bk_gnt ? read_start_granted : read_start_held);

  // A visit may chase when the port is free for the next cycle and no write is left to go first.
  assign chase_wanted = visit & (state != PROBE_VISIT);
  assign chase_granted = chase_wanted & (base_granted == 2'd0);
  assign chase_held = chase_wanted & port_idle & (queue_count == 2'd0);

  // Every bank's arbiter decodes the request's valid and bank, so these two are registered as they will be shown and reach the far banks straight from flops.
  logic              port_valid;
  logic              port_valid_next;
  logic [BANK_W-1:0] port_bank;
  logic [BANK_W-1:0] port_bank_next;
  logic [BANK_W-1:0] entry_bank_granted;
  logic [BANK_W-1:0] entry_bank_held;

  assign first_push = push & (queue_count == 2'd0);
  assign entry_bank_granted = (present_write | first_push) ? port_load.rec[BANK_W-1:0] : port_entry.rec[BANK_W-1:0];
  assign entry_bank_held = first_push ? port_load.rec[BANK_W-1:0] : port_entry.rec[BANK_W-1:0];

  assign port_valid_next = bk_gnt ? (read_start_granted | write_granted | chase_granted)
                                  : (read_held | write_held | chase_held);
  assign port_bank_next = bk_gnt ? (write_granted ? entry_bank_granted : read_rec_next[BANK_W-1:0])
                                 : (write_held ? entry_bank_held : read_rec_next[BANK_W-1:0]);

  assign bk_valid = port_valid;
  assign bk_bank = port_bank;
  assign bk_op = present_write ? port_entry.op : OP_READ;
  assign bk_row = present_write ? port_entry.rec[REC_W-1:BANK_W] : read_rec[REC_W-1:BANK_W];
  assign bk_next = port_entry.arg;
  assign bk_flags = port_entry.arg[2:0];
  assign retired_pulse = retire_ready & bk_gnt;

  // WALKER LANE REQUEST
  always_comb begin
    wl_valid_next = 1'b0;
    wl_op_next = WOP_COMMIT;
    if (walk_next == ISSUE_START) begin
      wl_valid_next = 1'b1;
      wl_op_next = WOP_START;
    end else if (walk_next == COMMIT) begin
      wl_valid_next = bk_gnt ? ((count_granted == 2'd0) & ~read_start_granted) : ((count_held == 2'd0) & ~read_held);
    end
  end

  // RTT RESULT
  // The result is registered when the state arrives and again for every newer sample, so the sample is never selected ahead of the adders.
  // No saturation is needed because each blend is a convex combination that stays inside its field.
  // The variance is formed for both signs of the error at once, each as a three-operand carry-save sum ahead of one adder, and the sign compare only selects between the two.
  logic [SRTT_W-1:0]   srtt_blend;
  logic                error_negative;   // 8 * sample below srtt
  logic [RTTVAR_W+1:0] rise_srtt;        // ~floor(srtt / 2)
  logic [RTTVAR_W+1:0] rise_sample;      // 4 * sample
  logic [RTTVAR_W+1:0] rise_save;
  logic [RTTVAR_W+1:0] rise_carry;
  logic [RTTVAR_W+1:0] rttvar_rise;      // 3 * rttvar + (8 * sample - srtt) / 2
  logic [RTTVAR_W+1:0] fall_srtt;        // floor(srtt / 2)
  logic [RTTVAR_W+1:0] fall_sample;      // ~(4 * sample)
  logic [RTTVAR_W+1:0] fall_save;
  logic [RTTVAR_W+1:0] fall_carry;
  logic [RTTVAR_W+1:0] rttvar_fall;      // 3 * rttvar + (srtt - 8 * sample) / 2
  logic [RTTVAR_W-1:0] rttvar_blend;
  logic [SRTT_W-1:0]   srtt_result;
  logic [RTTVAR_W-1:0] rttvar_result;

  assign srtt_blend = srtt_decay + SRTT_W'(visit_rtt);
  assign error_negative = lower_less(32'({visit_rtt, 3'b000}), 32'(srtt_start));

  // error at or above zero
  // The carry-in of the inverted srtt bit 0 makes the subtracted half of srtt round up, as the halved error rounds down.
  assign rise_srtt = {2'b11, ~srtt_start[SRTT_W-1:1]};
  assign rise_sample = {2'b00, visit_rtt, 2'b00};
  assign rise_save = rttvar_triple ^ rise_sample ^ rise_srtt;
  assign rise_carry = (rttvar_triple & rise_sample) | (rttvar_triple & rise_srtt) | (rise_sample & rise_srtt);
  assign rttvar_rise = rise_save + {rise_carry[RTTVAR_W:0], ~srtt_start[0]};

  // error below zero
  // The carry-in completes the negation of the sample.
  assign fall_srtt = {2'b00, srtt_start[SRTT_W-1:1]};
  assign fall_sample = {2'b11, ~visit_rtt, 2'b11};
  assign fall_save = rttvar_triple ^ fall_sample ^ fall_srtt;
  assign fall_carry = (rttvar_triple & fall_sample) | (rttvar_triple & fall_srtt) | (fall_sample & fall_srtt);
  assign rttvar_fall = fall_save + {fall_carry[RTTVAR_W:0], 1'b1};

  assign rttvar_blend = error_negative ? rttvar_fall[RTTVAR_W+1:2] : rttvar_rise[RTTVAR_W+1:2];

  always_comb begin
    srtt_result = srtt_blend;
    rttvar_result = rttvar_blend;
    if (start_response) begin
      srtt_result = rsp_state.srtt;
      rttvar_result = rsp_state.rttvar;
    end else if (!rtt_valid_start) begin
      srtt_result = {visit_rtt, 3'b000};
      rttvar_result = {1'b0, visit_rtt, 1'b0};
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
  assign wl_commit.nat = newest_time;
  assign wl_commit.nap = newest_psn;
  assign wl_commit.srtt = srtt_commit;
  assign wl_commit.rttvar = rttvar_commit;
  assign wl_commit.rtt_valid = rtt_valid_start | sample_valid;
  assign wl_commit.loss_recheck = job_is_probe ? recheck_start : skipped;
  assign wl_commit.tail_check = tail_check;
  assign wl_commit.tail_rec = read_rec;
  assign rq_valid = rq_valid_q;
  assign rq_data = {job_is_probe ? KIND_PROBE : KIND_LOSS, job_conn_q, visit_psn, visit_tag};

  // TICK COPY
  // The copy is loaded from the time unit's next count, so it equals the count in every cycle without the count crossing the strip in the deciding cycle.
  always_ff @(posedge clk) begin
    now <= now_next;
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wl_valid_q <= 1'b0;
      rq_valid_q <= 1'b0;
      present_read <= 1'b0;
      present_write <= 1'b0;
      port_valid <= 1'b0;
      read_wanted <= 1'b0;
      visit_pending <= 1'b0;
      decide <= 1'b0;
      chase_armed <= 1'b0;
      queue_count <= '0;
      commit_response_due <= 1'b0;
      job_started <= 1'b0;
    end else begin
      state <= state_next;
      wl_valid_q <= wl_valid_next;
      rq_valid_q <= rq_valid_next;
      present_read <= present_read_next;
      present_write <= present_write_next;
      port_valid <= port_valid_next;
      read_wanted <= read_wanted_final;
      visit_pending <= visit | (visit_pending & ~apply & ~skip_now);
      decide <= visit;
      chase_armed <= bk_gnt ? chase_granted : chase_held;
      queue_count <= queue_count_next;
      commit_response_due <= (commit_grant & ~tail_check) | (commit_response_due & ~(rsp_valid & (rsp_id == OWN_ID)));
      job_started <= (job_started & ~take_job) | start_response;
    end
  end

  always_ff @(posedge clk) begin
    wl_op_q <= wl_op_next;
    read_rec <= read_rec_next;
    port_bank <= port_bank_next;
    tail_check <= tail_check_next;
    reread <= reread_next;
    refetch <= refetch_next;
    skipped <= skipped_next;
  end

  // KNOWN TAIL
  always_ff @(posedge clk) begin
    if (start_response | tail_response) begin
      list_tail <= rsp_state.tail;
      beyond_tail <= 1'b0;
    end else if (decide & visit_last & ~visit_null) begin
      beyond_tail <= 1'b1;
    end
  end

  // CLOCK GATES
  logic job_clock;
  logic copy_clock;
  logic walk_clock;
  logic unacked_clock;
  logic visit_clock;
  logic port_clock;
  logic second_clock;
  logic rtt_clock;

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

  // The late classification only opens this gate, rather than steering a multiplexer in front of every bit.
  scb_clock_gate u_unacked_gate (
    .clk     (clk),
    .en      ((apply_first & visit_unacked) | rst),
    .test_en (test_en),
    .gclk    (unacked_clock)
  );

  scb_clock_gate u_visit_gate (
    .clk     (clk),
    .en      (visit | rst),
    .test_en (test_en),
    .gclk    (visit_clock)
  );

  scb_clock_gate u_port_gate (
    .clk     (clk),
    .en      (port_entry_load | rst),
    .test_en (test_en),
    .gclk    (port_clock)
  );

  scb_clock_gate u_second_gate (
    .clk     (clk),
    .en      (second_entry_load | rst),
    .test_en (test_en),
    .gclk    (second_clock)
  );

  scb_clock_gate u_rtt_gate (
    .clk     (clk),
    .en      (start_response | sample_pending | rst),
    .test_en (test_en),
    .gclk    (rtt_clock)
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
  // Both thresholds are formed in parallel, so the late newest-time decision only selects between them.
  logic [TIME_W-1:0] threshold_held;
  logic [TIME_W-1:0] threshold_visit;

  assign threshold_held = (start_response ? rsp_state.nat : newest_time) - window;
  assign threshold_visit = visit_stime - window;
  assign threshold_next = (newest_pending & ~start_response) ? threshold_visit : threshold_held;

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
      end
      unacked_old <= unacked_old | visit_old;
      newest_time <= newest_time_now;
      newest_psn <= newest_psn_now;
      threshold <= threshold_next;
      sample_valid <= sample_valid_now;
    end

    if (apply_reread | (apply_probe & ~visit_null)) begin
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

  // FIRST UNACKNOWLEDGED RECORD
  always_ff @(posedge unacked_clock) begin
    unacked_rec <= visit_rec;
    unacked_prev <= previous_rec;
    unacked_at_head <= at_head;
    unacked_limit <= visit_stime + window;
  end

  // VISIT REGISTERS
  always_ff @(posedge visit_clock) begin
    if (state == SECOND_PASS) begin
      visit_mode <= MODE_SECOND;
    end else if (state == PROBE_VISIT) begin
      visit_mode <= MODE_PROBE;
    end else if (reread) begin
      visit_mode <= MODE_REREAD;
    end else begin
      visit_mode <= MODE_FIRST;
    end
    visit_rec <= read_rec;
    visit_record <= fetched;
  end

  always_ff @(posedge port_clock) begin
    port_entry <= port_load;
  end

  always_ff @(posedge second_clock) begin
    second_entry <= push_entry;
  end

  // A commit is only offered once its last visit has been applied, so this result is final by then.
  always_ff @(posedge rtt_clock) begin
    srtt_commit <= srtt_result;
    rttvar_commit <= rttvar_result;
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      // A read granted two cycles ago whose record has a successor to visit, with no write queued or refused, is followed by the read of that successor.
      if (chase_armed && walk_on) begin
        assert (bk_valid && (bk_op == OP_READ) && ({bk_row, bk_bank} == visit_next));
      end
      // A commit belongs to the job whose state this walker read and never outlives it, and no job replaces a running one.
      if (wl_valid && (wl_op == WOP_COMMIT)) begin
        assert (busy && !done && job_started && (wl_conn == conn));
      end
      if (job_load) begin
        assert (!busy || done);
      end
      // A re-read of the old tail is applied only once its link is there.
      if (apply_reread) begin
        assert (!visit_null);
      end
      // The registered request matches the port registers behind it.
      assert (port_valid == (read_offer | present_write));
      if (port_valid) begin
        assert (port_bank == (present_write ? port_entry.rec[BANK_W-1:0] : read_rec[BANK_W-1:0]));
      end
      // The write queue holds two entries and never takes a third.
      if (push && (queue_count == 2'd2)) begin
        assert (bk_gnt && pop_ready);
      end
    end
  end

endmodule
