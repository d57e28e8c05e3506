package scb_traffic;

  import scb_ref_model::*;

  localparam int WHEEL = 8192;

  typedef struct {
    int          id;
    int unsigned psn;
    bit          retx;
    int unsigned tag;
  } descriptor_t;

  typedef struct {
    int          id;
    int unsigned cum;
    int unsigned sel_start;
    int unsigned sel_len;
    longint      due;
  } ack_t;

  typedef struct {
    int          id;
    int unsigned psn;
  } packet_t;

  // RECEIVER OF ONE CONNECTION
  class receiver_state;
    int unsigned expected;
    bit          received[int unsigned];
    int          unacked;
    longint      first_unacked_cycle;
    int unsigned newest;

    function new(int unsigned base);
      expected = base;
      unacked = 0;
      first_unacked_cycle = 0;
      newest = base;
    endfunction
  endclass

  // PACKET BUILDER, NETWORK AND RECEIVERS
  // Each connection has a fixed one-way delay, so packets and acknowledgments stay in order.
  class traffic_source;
    bench_random     random;
    scoreboard_model model;
    bit              owned[NUM_CONNECTIONS];
    bit              paused[NUM_CONNECTIONS];
    int unsigned     acked_cum[NUM_CONNECTIONS];
    bit              acked_any[NUM_CONNECTIONS];
    ack_t            acked_ranges[NUM_CONNECTIONS][$];
    int              active[$];
    int unsigned     next_psn[NUM_CONNECTIONS];
    int              one_way[NUM_CONNECTIONS];
    int              coalesce[NUM_CONNECTIONS];
    bit              lossless[NUM_CONNECTIONS];
    receiver_state   receiver[NUM_CONNECTIONS];
    descriptor_t     resend[$];
    packet_t         arrivals[WHEEL][$];
    ack_t            returns[WHEEL][$];
    ack_t            pending_acks[$];
    int              in_flight;
    bit              sending;
    int              send_per_mille;
    int              loss_per_mille;
    int              duplicate_per_mille;
    int              ack_timeout;
    int              ack_every;          // cycles between paced acknowledgments, 0 to coalesce
    int              ack_turn;
    int              hot_id;
    bit              hot_turn;
    longint          packets_lost;

    function new(longint unsigned seed, scoreboard_model shared_model);
      random = new(seed);
      model = shared_model;
      foreach (owned[i]) begin
        owned[i] = 0;
        paused[i] = 0;
        acked_cum[i] = 0;
        acked_any[i] = 0;
        next_psn[i] = 0;
        one_way[i] = 100;
        coalesce[i] = 4;
        lossless[i] = 0;
        receiver[i] = null;
      end
      in_flight = 0;
      sending = 0;
      send_per_mille = 1000;
      loss_per_mille = 0;
      duplicate_per_mille = 0;
      ack_timeout = 400;
      ack_every = 0;
      ack_turn = 0;
      hot_id = -1;
      hot_turn = 0;
      packets_lost = 0;
    endfunction

    function void add_connection(int id, int delay, int unsigned psn_base, int packets_per_ack);
      owned[id] = 1;
      active.push_back(id);
      one_way[id] = delay;
      next_psn[id] = psn_base & PSN_MASK;
      coalesce[id] = packets_per_ack;
      receiver[id] = new(psn_base & PSN_MASK);
    endfunction

    // After a core reset every packet and acknowledgment in flight is gone. PSNs move on by a
    // large step so that nothing from before can be taken for a later packet.
    function void core_reset();
      foreach (arrivals[i]) arrivals[i].delete();
      foreach (returns[i]) returns[i].delete();
      pending_acks.delete();
      resend.delete();
      in_flight = 0;
      foreach (active[i]) begin
        next_psn[active[i]] = psn_add(next_psn[active[i]], 32'h10000);
        receiver[active[i]] = new(next_psn[active[i]]);
        acked_any[active[i]] = 0;
        acked_ranges[active[i]].delete();
      end
    endfunction

    // BUILDER
    function bit next_send(longint cycle, output descriptor_t d);
      int id;
      d = '{id: 0, psn: 0, retx: 0, tag: 0};
      // A PSN that an accepted acknowledgment already covers is not sent again: the walk of that
      // acknowledgment could meet the new record or not, and the receiver has the packet anyway.
      while (resend.size() != 0 && covered(resend[0].id, resend[0].psn)) void'(resend.pop_front());
      foreach (resend[i]) begin
        if (!paused[resend[i].id]) begin
          d = resend[i];
          resend.delete(i);
          return 1;
        end
      end
      if (!sending || active.size() == 0) return 0;
      if (!random.chance(send_per_mille)) return 0;
      if (hot_id >= 0 && hot_turn) id = hot_id;
      else id = active[random.below(active.size())];
      if (hot_id >= 0) hot_turn = !hot_turn;
      if (paused[id]) return 0;
      d.id = id;
      d.psn = next_psn[id];
      d.retx = 0;
      d.tag = random.below(16);
      next_psn[id] = psn_add(next_psn[id], 1);
      return 1;
    endfunction

    function void accepted(descriptor_t d, longint cycle);
      packet_t p;
      if (!owned[d.id]) return;
      if (!lossless[d.id] && random.chance(loss_per_mille)) begin
        packets_lost++;
        return;
      end
      p.id = d.id;
      p.psn = d.psn;
      arrivals[(cycle + one_way[d.id]) % WHEEL].push_back(p);
      in_flight++;
    endfunction

    function void ack_accepted(int id, int unsigned cum, int unsigned sel_start, int unsigned sel_len);
      ack_t a;
      if (!acked_any[id] || psn_before(acked_cum[id], cum)) acked_cum[id] = cum;
      acked_any[id] = 1;
      if (sel_len != 0) begin
        a = '{id: id, cum: cum, sel_start: sel_start, sel_len: sel_len, due: 0};
        acked_ranges[id].push_back(a);
        if (acked_ranges[id].size() > 8) void'(acked_ranges[id].pop_front());
      end
    endfunction

    function bit covered(int id, int unsigned psn);
      if (acked_any[id] && psn_before(psn, acked_cum[id])) return 1;
      foreach (acked_ranges[id][k]) begin
        if (((psn - acked_ranges[id][k].sel_start) & PSN_MASK) < acked_ranges[id][k].sel_len) return 1;
      end
      return 0;
    endfunction

    function void on_request(int id, int unsigned psn);
      descriptor_t d;
      if (!owned[id]) return;
      d.id = id;
      d.psn = psn;
      d.retx = 1;
      d.tag = random.below(16);
      resend.push_back(d);
    endfunction

    // RECEIVER
    function void receive(int id, int unsigned psn, longint cycle);
      receiver_state r;
      r = receiver[id];
      if (!psn_before(psn, r.expected)) begin
        r.received[psn] = 1;
        while (r.received.exists(r.expected)) begin
          r.received.delete(r.expected);
          r.expected = psn_add(r.expected, 1);
        end
      end
      r.newest = psn;
      if (r.unacked == 0) r.first_unacked_cycle = cycle;
      r.unacked++;
      if (ack_every == 0 && r.unacked >= coalesce[id]) make_ack(id, cycle);
    endfunction

    // The one selective range is the received block that holds the newest arrival, else the
    // lowest block above the cumulative PSN, cut to 63 PSNs.
    function void make_ack(int id, longint cycle);
      receiver_state r;
      ack_t a;
      int unsigned low;
      int unsigned high;
      bit found;
      r = receiver[id];
      a.id = id;
      a.cum = r.expected;
      a.sel_start = 0;
      a.sel_len = 0;
      found = 0;
      if (r.received.exists(r.newest)) begin
        low = r.newest;
        found = 1;
      end else begin
        for (int k = 1; k < 256 && !found; k++) begin
          if (r.received.exists(psn_add(r.expected, k))) begin
            low = psn_add(r.expected, k);
            found = 1;
          end
        end
      end
      if (found) begin
        high = low;
        while (r.received.exists(psn_add(high, 1)) && ((high - low) & PSN_MASK) < 62) high = psn_add(high, 1);
        while (r.received.exists(psn_add(low, PSN_MASK)) && ((high - low) & PSN_MASK) < 62) low = psn_add(low, PSN_MASK);
        a.sel_start = low;
        a.sel_len = ((high - low) & PSN_MASK) + 1;
      end
      a.due = cycle + one_way[id];
      returns[a.due % WHEEL].push_back(a);
      in_flight++;
      if (duplicate_per_mille != 0 && random.chance(duplicate_per_mille)) begin
        a.due = a.due + 1 + random.below(8);
        returns[a.due % WHEEL].push_back(a);
        in_flight++;
      end
      r.unacked = 0;
    endfunction

    // ONE CYCLE OF THE NETWORK
    function void step(longint cycle);
      int slot;
      int id;
      packet_t p;
      slot = cycle % WHEEL;
      while (arrivals[slot].size() != 0) begin
        p = arrivals[slot].pop_front();
        in_flight--;
        receive(p.id, p.psn, cycle);
      end

      // paced acknowledgments, the receivers in turn
      if (ack_every != 0 && cycle % ack_every == 0) begin
        for (int n = 0; n < active.size(); n++) begin
          id = active[ack_turn];
          ack_turn = (ack_turn + 1) % active.size();
          if (receiver[id].unacked != 0) begin
            make_ack(id, cycle);
            break;
          end
        end
      end
      if (ack_every == 0 && cycle % 16 == 0) begin
        foreach (active[i]) begin
          if (receiver[active[i]].unacked != 0 && cycle - receiver[active[i]].first_unacked_cycle >= ack_timeout) begin
            make_ack(active[i], cycle);
          end
        end
      end
      while (returns[slot].size() != 0) begin
        pending_acks.push_back(returns[slot].pop_front());
        in_flight--;
      end
    endfunction

    // Offer the oldest acknowledgment whose connection has no probe coming, keeping the order of
    // acknowledgments within each connection. An acknowledgment waits too while the one before it
    // on its connection may not have started: the two could merge, and a merged range can change
    // which records are declared lost. Only the hot connection, acknowledged cumulatively, merges.
    function bit next_ack(longint cycle, output ack_t a);
      bit blocked[int];
      a = '{id: 0, cum: 0, sel_start: 0, sel_len: 0, due: 0};
      foreach (pending_acks[i]) begin
        if (blocked.exists(pending_acks[i].id)) continue;
        if (paused[pending_acks[i].id]) begin
          blocked[pending_acks[i].id] = 1;
          continue;
        end
        if (model.probe_near(pending_acks[i].id, cycle, 64)
            || (pending_acks[i].id != hot_id && cycle <= model.connection[pending_acks[i].id].last_start_bound)) begin
          blocked[pending_acks[i].id] = 1;
          continue;
        end
        a = pending_acks[i];
        pending_acks.delete(i);
        return 1;
      end
      return 0;
    endfunction

    function bit idle();
      if (in_flight != 0 || pending_acks.size() != 0 || resend.size() != 0) return 0;
      foreach (active[i]) begin
        if (receiver[active[i]].unacked != 0) return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
