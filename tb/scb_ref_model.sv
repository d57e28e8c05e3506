package scb_ref_model;

  // LIMITS AND TIME BASE
  localparam int NUM_CONNECTIONS = 1024;
  localparam int NUM_RECORDS = 4096;
  localparam int FIFO_DEPTH = 16;
  localparam int TICK_CYCLES = 4;
  localparam int UNIT_TICKS = 64;
  localparam int SWEEP_CYCLES = 256;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int unsigned PSN_MASK = 32'h00FF_FFFF;
  localparam int unsigned TIME_MASK = 32'h001F_FFFF;
  localparam longint SRTT_MAX = (64'd1 << 24) - 1;
  localparam longint RTTVAR_MAX = (64'd1 << 23) - 1;

  // WALK TIMING ALLOWANCES
  // These bound when a walk reads the time and commits. They only widen the RTT and deadline
  // windows; the loss and retirement outcome of a walk does not depend on them. An RTT sample is
  // taken between two cycles after the acknowledgment and its start bound plus three cycles per
  // record before the sampled one plus the contention allowance of the run, so SRTT and its
  // variance are checked against the range that those samples give (a few ticks in the directed
  // runs).
  localparam int START_CYCLES = 4;
  localparam int VISIT_CYCLES = 6;
  localparam int CYCLES_PER_RECORD = 3;
  localparam int COMMIT_CYCLES = 12;
  localparam int SEND_REARM_CYCLES = 12;
  localparam int PROBE_PATH_CYCLES = 48;
  localparam int PROBE_COMMIT_CYCLES = 40;

  // REPORTING
  int bench_errors = 0;
  longint bench_cycle = 0;

  function automatic void bench_fail(string message);
    $display("BENCH FAIL cycle %0d: %s", bench_cycle, message);
    bench_errors++;
    if (bench_errors >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", bench_errors);
      $finish;
    end
  endfunction

  // MODULAR ARITHMETIC
  function automatic int unsigned psn_add(int unsigned a, int unsigned b);
    return (a + b) & PSN_MASK;
  endfunction

  function automatic bit psn_before(int unsigned a, int unsigned b);
    return ((a - b) & PSN_MASK) >= 32'h0080_0000;
  endfunction

  function automatic int unsigned time_sub(int unsigned a, int unsigned b);
    return (a - b) & TIME_MASK;
  endfunction

  function automatic bit time_before(int unsigned a, int unsigned b);
    return ((a - b) & TIME_MASK) >= 32'h0010_0000;
  endfunction

  function automatic longint max_of(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min_of(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

  // DEADLINE WORDS
  // Word {C[9:4], C[1:0]} holds four connections, and C[3:2] picks the lane.
  function automatic int deadline_word_of(int id);
    return ((id >> 4) << 2) | (id & 3);
  endfunction

  function automatic int deadline_connection(int word, int lane);
    return ((word >> 2) << 4) | (lane << 2) | (word & 3);
  endfunction

  // PSEUDO-RANDOM SOURCE
  // The bench keeps its own generator so that a run repeats exactly whatever $urandom is seeded with.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned bound);
      longint unsigned value;
      if (bound == 0) return 0;
      value = next() >> 11;
      return int'(value % longint'(bound));
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned per_mille);
      return below(1000) < per_mille;
    endfunction
  endclass

  // RECORDS AND RTT RANGES
  typedef struct {
    int unsigned psn;
    int unsigned stime;
    int unsigned tag;
    bit          rtt_inel;
    bit          sacked;
    bit          lost;
    longint      send_cycle;
  } model_record_t;

  typedef struct {
    int unsigned psn;
    int unsigned tag;
    longint      queued_cycle;
  } expected_loss_t;

  typedef struct {
    bit     valid;
    longint srtt_lo;
    longint srtt_hi;
    longint rttvar_lo;
    longint rttvar_hi;
  } rtt_range_t;

  function automatic rtt_range_t rtt_hull(rtt_range_t a, rtt_range_t b);
    rtt_range_t result;
    if (!a.valid) return b;
    if (!b.valid) return a;
    result.valid = 1;
    result.srtt_lo = min_of(a.srtt_lo, b.srtt_lo);
    result.srtt_hi = max_of(a.srtt_hi, b.srtt_hi);
    result.rttvar_lo = min_of(a.rttvar_lo, b.rttvar_lo);
    result.rttvar_hi = max_of(a.rttvar_hi, b.rttvar_hi);
    return result;
  endfunction

  // One RTT update over a range of samples and a range of state. Both updates are monotonic in
  // the old value and the sample, so the bounds map onto bounds; only the absolute error needs
  // care where the error range spans zero.
  function automatic rtt_range_t rtt_step(rtt_range_t state, longint sample_lo, longint sample_hi);
    rtt_range_t result;
    longint error_lo;
    longint error_hi;
    longint abs_lo;
    longint abs_hi;
    result.valid = 1;
    if (!state.valid) begin
      result.srtt_lo = sample_lo <<< 3;
      result.srtt_hi = sample_hi <<< 3;
      result.rttvar_lo = sample_lo <<< 1;
      result.rttvar_hi = sample_hi <<< 1;
    end else begin
      error_lo = (sample_lo <<< 3) - state.srtt_hi;
      error_hi = (sample_hi <<< 3) - state.srtt_lo;
      if (error_lo > 0) begin
        abs_lo = error_lo;
        abs_hi = error_hi;
      end else if (error_hi < 0) begin
        abs_lo = -error_hi;
        abs_hi = -error_lo;
      end else begin
        abs_lo = 0;
        abs_hi = max_of(-error_lo, error_hi);
      end
      abs_lo = abs_lo >>> 1;
      abs_hi = abs_hi >>> 1;
      result.rttvar_lo = floor_div(3 * state.rttvar_lo + abs_lo, 4);
      result.rttvar_hi = floor_div(3 * state.rttvar_hi + abs_hi, 4);
      result.srtt_lo = floor_div(7 * state.srtt_lo + (sample_lo <<< 3), 8);
      result.srtt_hi = floor_div(7 * state.srtt_hi + (sample_hi <<< 3), 8);
    end
    result.srtt_lo = min_of(result.srtt_lo, SRTT_MAX);
    result.srtt_hi = min_of(result.srtt_hi, SRTT_MAX);
    result.rttvar_lo = min_of(result.rttvar_lo, RTTVAR_MAX);
    result.rttvar_hi = min_of(result.rttvar_hi, RTTVAR_MAX);
    return result;
  endfunction

  // CONNECTION
  class connection_model;
    model_record_t  records[$];
    expected_loss_t losses[$];
    int unsigned    nat;
    bit             nat_known;
    int unsigned    nap;
    bit             nap_known;
    rtt_range_t     rtt;
    rtt_range_t     rtt_input;          // state that the last sample was applied to
    bit             loss_recheck;
    bit             recheck_known;
    bit             retx_on_list;
    bit             retx_known;
    bit             armed;
    longint         units_lo;
    longint         units_hi;
    longint         fire_lo;            // earliest cycle a probe may show at the port
    longint         fire_hi;            // latest cycle, with a clear request path
    bit             ack_seen;
    longint         last_start_bound;
    longint         busy_until;
    longint         last_send_cycle;
    longint         last_event_cycle;
    bit             touched;

    function new();
      nat = 0;
      nat_known = 0;
      nap = 0;
      nap_known = 0;
      rtt = '{valid: 0, srtt_lo: 0, srtt_hi: 0, rttvar_lo: 0, rttvar_hi: 0};
      rtt_input = rtt;
      loss_recheck = 0;
      recheck_known = 1;
      retx_on_list = 0;
      retx_known = 1;
      armed = 0;
      units_lo = 0;
      units_hi = 0;
      fire_lo = NEVER;
      fire_hi = NEVER;
      ack_seen = 0;
      last_start_bound = -1;
      busy_until = -1;
      last_send_cycle = -NEVER;
      last_event_cycle = -NEVER;
      touched = 0;
    endfunction
  endclass

  // SCOREBOARD
  class scoreboard_model;
    connection_model connection[NUM_CONNECTIONS];
    longint      tick_origin;
    bit          calibrated;
    int unsigned window;
    int unsigned mult_lo;
    int unsigned mult_hi;
    int unsigned init_lo;
    int unsigned init_hi;
    int          fifo_expected;
    int          outstanding;
    longint      sends;
    longint      acks;
    longint      retired;
    longint      losses;
    longint      probes;
    int          contention_cycles;
    bit          lrq_held_low;
    longint      lrq_last_low_cycle;
    int          trace_id;
    longint      walkers_full_cycle;    // last cycle in which every walker may have been busy

    function new();
      foreach (connection[i]) connection[i] = new();
      tick_origin = 0;
      calibrated = 0;
      window = 32'h40;
      mult_lo = 2;
      mult_hi = 2;
      init_lo = 32'h4000;
      init_hi = 32'h4000;
      contention_cycles = 16;
      lrq_held_low = 0;
      lrq_last_low_cycle = -NEVER;
      trace_id = -1;
      walkers_full_cycle = -NEVER;
      clear_counts();
    endfunction

    function void clear_counts();
      fifo_expected = 0;
      outstanding = 0;
      sends = 0;
      acks = 0;
      retired = 0;
      losses = 0;
      probes = 0;
    endfunction

    // A core reset empties every list and restarts the time base. The state macros keep nat,
    // so it is unknown until the first send to each connection sets it.
    function void core_reset(longint cycle);
      foreach (connection[i]) connection[i] = new();
      clear_counts();
      calibrated = 0;
      tick_origin = cycle;
    endfunction

    function void set_config(int unsigned new_window, int unsigned new_mult, int unsigned new_init);
      window = new_window;
      mult_lo = new_mult;
      mult_hi = new_mult;
      init_lo = new_init;
      init_hi = new_init;
    endfunction

    // While a configuration crosses to the core the old and new values both hold.
    function void widen_config(int unsigned new_mult, int unsigned new_init);
      mult_lo = (new_mult < mult_lo) ? new_mult : mult_lo;
      mult_hi = (new_mult > mult_hi) ? new_mult : mult_hi;
      init_lo = (new_init < init_lo) ? new_init : init_lo;
      init_hi = (new_init > init_hi) ? new_init : init_hi;
    endfunction

    // TIME
    function longint tick_linear(longint cycle);
      longint delta;
      delta = cycle - tick_origin;
      if (delta < 0) return 0;
      return delta / TICK_CYCLES;
    endfunction

    function int unsigned tick_at(longint cycle);
      return int'(tick_linear(cycle) & longint'(TIME_MASK));
    endfunction

    function longint cycle_of_tick(longint tick);
      return tick_origin + tick * TICK_CYCLES;
    endfunction

    // Each observation (accept cycle, stored send time) bounds the cycle at which tick 0 began.
    function bit calibrate(longint cycles[$], int unsigned stimes[$]);
      longint low;
      longint high;
      low = -NEVER;
      high = NEVER;
      foreach (cycles[i]) begin
        low = max_of(low, cycles[i] - TICK_CYCLES * longint'(stimes[i]) - (TICK_CYCLES - 1));
        high = min_of(high, cycles[i] - TICK_CYCLES * longint'(stimes[i]));
      end
      if (low != high) return 0;
      tick_origin = low;
      calibrated = 1;
      foreach (connection[i]) begin
        foreach (connection[i].records[j]) begin
          connection[i].records[j].stime = tick_at(connection[i].records[j].send_cycle);
        end
        if (connection[i].records.size() != 0) begin
          if (connection[i].ack_seen) connection[i].nat_known = 0;
          else connection[i].nat = connection[i].records[0].stime;
        end
      end
      return 1;
    endfunction

    // DEADLINES
    function void rearm(connection_model c, longint first_cycle, longint last_cycle);
      longint interval_lo;
      longint interval_hi;
      longint due_lo;
      longint due_hi;
      longint new_units_lo;
      longint new_units_hi;
      longint new_fire_lo;
      longint new_fire_hi;
      if (c.rtt.valid) begin
        interval_lo = longint'(mult_lo) * (c.rtt.srtt_lo >>> 3);
        interval_hi = longint'(mult_hi) * (c.rtt.srtt_hi >>> 3);
      end else begin
        interval_lo = init_lo;
        interval_hi = init_hi;
      end
      due_lo = tick_linear(first_cycle) + interval_lo;
      due_hi = tick_linear(last_cycle) + interval_hi;
      new_units_lo = (due_lo + UNIT_TICKS - 1) / UNIT_TICKS + 1;
      new_units_hi = (due_hi + UNIT_TICKS - 1) / UNIT_TICKS + 1;
      new_fire_lo = cycle_of_tick(new_units_lo * UNIT_TICKS);
      new_fire_hi = cycle_of_tick(new_units_hi * UNIT_TICKS) + SWEEP_CYCLES + PROBE_PATH_CYCLES + contention_cycles;

      // the sweep may already have judged the old deadline
      if (c.armed && c.fire_lo <= last_cycle + SWEEP_CYCLES) begin
        new_units_lo = min_of(new_units_lo, c.units_lo);
        new_units_hi = max_of(new_units_hi, c.units_hi);
        new_fire_lo = min_of(new_fire_lo, c.fire_lo);
        new_fire_hi = max_of(new_fire_hi, c.fire_hi);
      end
      if (c.records.size() != 0 && c.records[0].send_cycle >= 0 && trace_id >= 0 && connection[trace_id] == c) begin
        $display("TRACE rearm connection %0d: cycles %0d..%0d, units %0d..%0d, probe window %0d..%0d", trace_id,
                 first_cycle, last_cycle, new_units_lo, new_units_hi, new_fire_lo, new_fire_hi);
      end
      c.armed = 1;
      c.units_lo = new_units_lo;
      c.units_hi = new_units_hi;
      c.fire_lo = new_fire_lo;
      c.fire_hi = new_fire_hi;
    endfunction

    // A probe job waits for a free walker, and the sweep holds behind it, so a cycle in which every
    // walker may be busy moves the end of an open window by the sweep and the probe path.
    function longint probe_latest(connection_model c);
      if (c.fire_hi == NEVER || walkers_full_cycle < c.fire_lo - SWEEP_CYCLES) return c.fire_hi;
      return max_of(c.fire_hi, walkers_full_cycle + SWEEP_CYCLES + PROBE_PATH_CYCLES + contention_cycles);
    endfunction

    function void disarm(connection_model c);
      c.armed = 0;
      c.fire_lo = NEVER;
      c.fire_hi = NEVER;
    endfunction

    // True when a probe for this connection can come within the given number of cycles, so an
    // acknowledgment must not be offered for it (the order of the two would be undefined).
    function bit probe_near(int id, longint cycle, longint margin);
      connection_model c;
      c = connection[id];
      if (!c.armed || c.records.size() == 0) return 0;
      return c.fire_lo <= cycle + margin + longint'(CYCLES_PER_RECORD * c.records.size());
    endfunction

    // SEND
    function void send(int id, int unsigned psn, bit retx, int unsigned tag, longint cycle);
      connection_model c;
      model_record_t r;
      bit was_empty;
      c = connection[id];
      was_empty = (c.records.size() == 0);
      r.psn = psn & PSN_MASK;
      r.stime = tick_at(cycle);
      r.tag = tag & 4'hF;
      r.rtt_inel = retx;
      r.sacked = 0;
      r.lost = 0;
      r.send_cycle = cycle;
      c.records.push_back(r);
      c.touched = 1;
      outstanding++;
      sends++;
      if (outstanding > NUM_RECORDS) bench_fail("model: a send was accepted with every record outstanding");
      if (was_empty) begin
        c.nat = r.stime;
        c.nat_known = 1;
        c.retx_on_list = retx;

        // A walk that emptied the list may still be committing; if the send comes first, the
        // walk keeps the list and neither nat nor the resend flag is reset.
        if (cycle <= c.busy_until) begin
          c.nat_known = 0;
          c.retx_known = 0;
        end
      end else begin
        c.retx_on_list = c.retx_on_list | retx;
      end
      c.last_send_cycle = cycle;
      c.last_event_cycle = cycle;
      if (id == trace_id) $display("TRACE cycle %0d: connection %0d send PSN %06h retx %0b tag %0h time %0d", cycle, id,
                                   r.psn, retx, r.tag, r.stime);
      rearm(c, cycle, cycle + SEND_REARM_CYCLES + contention_cycles);
    endfunction

    // ACKNOWLEDGMENT
    function void ack(int id, int unsigned cum, int unsigned sel_start, int unsigned sel_len, longint cycle);
      connection_model c;
      bit maybe_merged;
      longint start_bound;
      c = connection[id];
      acks++;
      maybe_merged = c.ack_seen && (cycle <= c.last_start_bound);
      start_bound = max_of(cycle, c.busy_until) + START_CYCLES + contention_cycles;
      c.ack_seen = 1;
      c.last_start_bound = start_bound;
      c.last_event_cycle = cycle;
      if (c.records.size() == 0) begin
        c.busy_until = start_bound + COMMIT_CYCLES;
        return;
      end
      walk(c, id, cum & PSN_MASK, sel_start & PSN_MASK, sel_len & 6'h3F, cycle, start_bound, maybe_merged);
    endfunction

    function void walk(connection_model c, int id, int unsigned cum, int unsigned sel_start, int unsigned sel_len,
                       longint cycle, longint start_bound, bit maybe_merged);
      model_record_t kept[$];
      model_record_t final_list[$];
      model_record_t x;
      int unsigned sel_end;
      int unsigned nat_new;
      bit nat_new_known;
      int unsigned nap_new;
      bit nap_new_known;
      int unsigned sample_stime;
      int sample_position;
      bit have_sample;
      bit at_head;
      bit stopped;
      bit acked;
      bit in_sel;
      bit newly;
      bit is_tail;
      int first_unacked;
      int visited;
      int total;
      int unsigned threshold;
      bit run_second;
      bit skipped;
      bit stop_second;
      int start;
      longint visit_hi;
      longint end_bound;
      longint sample_lo;
      longint sample_hi;

      sel_end = psn_add(sel_start, sel_len);
      nat_new = c.nat;
      nat_new_known = c.nat_known;
      nap_new = c.nap;
      nap_new_known = c.nap_known;
      have_sample = 0;
      sample_stime = 0;
      sample_position = 0;
      at_head = 1;
      stopped = 0;
      first_unacked = -1;
      visited = 0;
      total = c.records.size();

      // FIRST PASS
      for (int i = 0; i < total; i++) begin
        x = c.records[i];
        if (stopped) begin
          kept.push_back(x);
          continue;
        end
        visited++;
        is_tail = (i == total - 1);
        acked = psn_before(x.psn, cum);
        in_sel = (sel_len != 0) && (((x.psn - sel_start) & PSN_MASK) < sel_len);
        newly = acked || (in_sel && !x.sacked);

        // newest acknowledged send time and its PSN
        if (newly) begin
          if (time_before(nat_new, x.stime)) begin
            nat_new = x.stime;
            nat_new_known = 1;
            nap_new = x.psn;
            nap_new_known = 1;
          end else if (x.stime == nat_new && nap_new != x.psn) begin
            nap_new_known = 0;
          end
        end

        // RTT candidates exclude records acknowledged selectively by an earlier acknowledgment
        if (newly && !x.sacked && !x.rtt_inel && !x.lost) begin
          if (!have_sample || !time_before(x.stime, sample_stime)) begin
            sample_stime = x.stime;
            sample_position = visited;
            have_sample = 1;
          end
        end

        if (acked && at_head) begin
          retired++;
          outstanding--;
        end else if (acked && !is_tail) begin
          retired++;
          outstanding--;
        end else if (acked) begin
          x.sacked = 1;
          kept.push_back(x);
          at_head = 0;
        end else if (in_sel && !x.sacked) begin
          x.sacked = 1;
          kept.push_back(x);
          at_head = 0;
        end else begin
          if (!x.sacked && first_unacked < 0) first_unacked = kept.size();
          kept.push_back(x);
          at_head = 0;
        end

        // stop rule
        if (!acked && !c.retx_on_list) begin
          if (sel_len == 0) stopped = 1;
          else if (!psn_before(x.psn, sel_end)) stopped = 1;
        end
      end

      // SECOND PASS
      threshold = (nat_new - window) & TIME_MASK;
      run_second = c.loss_recheck;
      if (first_unacked >= 0) begin
        if (time_before(kept[first_unacked].stime, threshold)) run_second = 1;
      end
      skipped = 0;
      stop_second = 0;
      start = (first_unacked >= 0) ? first_unacked : 0;
      for (int i = 0; i < kept.size(); i++) begin
        x = kept[i];
        is_tail = (i == kept.size() - 1);
        if (!run_second || i < start || stop_second) begin
          final_list.push_back(x);
          continue;
        end
        if (!time_before(x.stime, threshold)) begin
          stop_second = 1;
          final_list.push_back(x);
          continue;
        end
        if (!x.sacked && !x.lost) begin

          // The FIFO fills only while the request port is held closed; otherwise the bench keeps
          // it open whenever requests are due, and it drains faster than walkers fill it.
          if (skipped || (lrq_held_low && fifo_expected >= FIFO_DEPTH)) begin
            skipped = 1;
            final_list.push_back(x);
            continue;
          end
          c.losses.push_back('{psn: x.psn, tag: x.tag, queued_cycle: cycle});
          fifo_expected++;
          losses++;
          if (is_tail) begin
            x.lost = 1;
            final_list.push_back(x);
          end else begin
            outstanding--;
          end
        end else if (x.lost && !is_tail) begin
          outstanding--;
        end else begin
          final_list.push_back(x);
        end
      end

      // RTT SAMPLE
      if (have_sample) begin
        visit_hi = start_bound + VISIT_CYCLES + CYCLES_PER_RECORD * sample_position + contention_cycles;
        sample_lo = time_sub(tick_at(cycle + 2), sample_stime);
        sample_hi = time_sub(tick_at(visit_hi), sample_stime);
        if (maybe_merged) begin
          rtt_range_t from_current;
          rtt_range_t from_input;
          from_current = rtt_step(c.rtt, sample_lo, sample_hi);
          from_input = rtt_step(c.rtt_input, sample_lo, sample_hi);
          c.rtt_input = rtt_hull(c.rtt_input, c.rtt);
          c.rtt = rtt_hull(from_current, from_input);
        end else begin
          c.rtt_input = c.rtt;
          c.rtt = rtt_step(c.rtt, sample_lo, sample_hi);
        end
      end

      // COMMIT
      c.records = final_list;
      c.nat = nat_new;
      c.nat_known = nat_new_known;
      c.nap = nap_new;
      c.nap_known = nap_new_known;
      c.loss_recheck = skipped;
      c.recheck_known = 1;
      end_bound = start_bound + COMMIT_CYCLES + CYCLES_PER_RECORD * (visited + (run_second ? kept.size() : 0))
                  + contention_cycles;

      // Acknowledgments that merge share one walk, so a chain of them cannot push the end of the
      // walk further out than two walks of the whole list.
      c.busy_until = min_of(end_bound, cycle + 2 * (START_CYCLES + COMMIT_CYCLES + 2 * CYCLES_PER_RECORD * total
                                                   + contention_cycles));
      if (id == trace_id) begin
        $display("TRACE cycle %0d: connection %0d ack cum %06h range %06h+%0d: %0d of %0d records left, nat %0d, recheck %0b, rtt %0b srtt %0d..%0d rttvar %0d..%0d, merged %0b",
                 cycle, id, cum, sel_start, sel_len, final_list.size(), total, nat_new, skipped, c.rtt.valid,
                 c.rtt.srtt_lo, c.rtt.srtt_hi, c.rtt.rttvar_lo, c.rtt.rttvar_hi, maybe_merged);
      end
      if (c.records.size() == 0) begin
        disarm(c);
        c.retx_on_list = 0;
        c.retx_known = 1;
      end else begin
        rearm(c, cycle + START_CYCLES, end_bound);
      end
    endfunction

    // REQUESTS SEEN AT THE PORT
    function void loss_seen(int id, int unsigned psn, int unsigned tag, longint cycle);
      connection_model c;
      expected_loss_t e;
      c = connection[id];
      if (id == trace_id) $display("TRACE cycle %0d: connection %0d loss PSN %06h tag %0h", cycle, id, psn, tag);
      if (c.losses.size() == 0) begin
        bench_fail($sformatf("unexpected loss request: connection %0d PSN %06h tag %0h", id, psn, tag));
        return;
      end
      e = c.losses.pop_front();
      fifo_expected--;
      if (e.psn != psn || e.tag != tag) begin
        bench_fail($sformatf("loss request for connection %0d names PSN %06h tag %0h, expected PSN %06h tag %0h",
                             id, psn, tag, e.psn, e.tag));
      end
    endfunction

    function void probe_seen(int id, int unsigned psn, int unsigned tag, longint cycle, bit path_clear);
      connection_model c;
      model_record_t head;
      c = connection[id];
      c.last_event_cycle = cycle;
      if (id == trace_id) $display("TRACE cycle %0d: connection %0d probe PSN %06h tag %0h, window %0d..%0d", cycle, id,
                                   psn, tag, c.fire_lo, c.fire_hi);
      if (c.records.size() == 0) begin
        bench_fail($sformatf("probe request for connection %0d, whose list is empty", id));
        return;
      end
      if (!c.armed) begin
        bench_fail($sformatf("probe request for connection %0d, whose deadline is not armed", id));
      end else if (cycle < c.fire_lo) begin
        bench_fail($sformatf("probe request for connection %0d at cycle %0d, before its deadline (earliest %0d)",
                             id, cycle, c.fire_lo));
      end else if (path_clear && cycle > probe_latest(c)) begin
        bench_fail($sformatf("probe request for connection %0d at cycle %0d, after its window (latest %0d)",
                             id, cycle, probe_latest(c)));
      end
      head = c.records[0];
      if (head.psn != psn || head.tag != tag) begin
        bench_fail($sformatf("probe for connection %0d names PSN %06h tag %0h, head is PSN %06h tag %0h",
                             id, psn, tag, head.psn, head.tag));
      end
      void'(c.records.pop_front());
      outstanding--;
      probes++;

      // a send just before the probe may have met an empty list instead
      if (cycle - c.last_send_cycle < 128) begin
        c.nat_known = 0;
        c.retx_known = 0;
      end
      if (c.loss_recheck) c.recheck_known = 0;
      disarm(c);
      if (c.records.size() == 0) begin
        c.retx_on_list = 0;
        c.retx_known = 1;
      end else begin
        rearm(c, cycle - PROBE_COMMIT_CYCLES - contention_cycles, cycle);
      end
      c.busy_until = max_of(c.busy_until, cycle);
    endfunction

    // A probe job that finds the request FIFO full commits the state unchanged, and that COMMIT,
    // somewhere in the old window, rearms the deadline. Loss requests alone must fill the FIFO,
    // since the model does not count the probes that it holds.
    function void probe_skipped(connection_model c);
      longint first_cycle;
      longint last_cycle;
      first_cycle = c.fire_lo;
      last_cycle = probe_latest(c);
      disarm(c);
      rearm(c, first_cycle, last_cycle);
      c.busy_until = max_of(c.busy_until, last_cycle);
    endfunction

    // CHECKS OVER TIME
    function void check_overdue(longint cycle);
      connection_model c;
      for (int i = 0; i < NUM_CONNECTIONS; i++) begin
        c = connection[i];
        if (c.losses.size() != 0) begin
          if (cycle - max_of(c.losses[0].queued_cycle, lrq_last_low_cycle) > 2000) begin
            bench_fail($sformatf("loss request for connection %0d PSN %06h never came", i, c.losses[0].psn));
            void'(c.losses.pop_front());
            fifo_expected--;
          end
        end
        if (lrq_held_low && c.armed && c.records.size() != 0 && cycle > c.fire_lo && c.fire_hi != NEVER) begin
          if (fifo_expected >= FIFO_DEPTH) begin
            probe_skipped(c);
          end else begin
            bench_fail($sformatf("bench: probe window of connection %0d opened with the request port held closed", i));
            c.fire_hi = NEVER;
          end
        end
        if (c.armed && c.records.size() != 0 && cycle > probe_latest(c) && c.fire_hi != NEVER) begin
          if (lrq_last_low_cycle < c.fire_lo - SWEEP_CYCLES) begin
            bench_fail($sformatf("probe for connection %0d missing (window %0d..%0d)", i, c.fire_lo, probe_latest(c)));
          end
          c.fire_hi = NEVER;
        end
      end
    endfunction

    function bit settled(int id, longint cycle);
      connection_model c;
      c = connection[id];
      if (cycle < c.busy_until + 32) return 0;
      if (cycle < c.last_send_cycle + 64) return 0;
      if (cycle < c.last_event_cycle + 64) return 0;
      if (c.losses.size() != 0) return 0;
      if (probe_near(id, cycle, 2000 + 60 * c.records.size())) return 0;
      return 1;
    endfunction

    function int pending_losses();
      int count;
      count = 0;
      foreach (connection[i]) count += connection[i].losses.size();
      return count;
    endfunction

    // Locate a record by PSN, send time and tag. Returns the connection or -1.
    function int find_record(int unsigned psn, int unsigned stime, int unsigned tag, output int position);
      position = -1;
      foreach (connection[i]) begin
        foreach (connection[i].records[j]) begin
          if (connection[i].records[j].psn == psn && connection[i].records[j].stime == stime
              && connection[i].records[j].tag == tag) begin
            position = j;
            return i;
          end
        end
      end
      return -1;
    endfunction
  endclass

endpackage
