module boninite_scb_tb;

  import scb_pkg::*;
  import scb_ref_model::*;
  import scb_traffic::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_STATUS = 12'h000;
  localparam logic [11:0] ADDR_WINDOW = 12'h004;
  localparam logic [11:0] ADDR_MULT = 12'h008;
  localparam logic [11:0] ADDR_INIT = 12'h00C;
  localparam logic [11:0] ADDR_FREE = 12'h010;
  localparam logic [11:0] ADDR_SENDS = 12'h020;
  localparam logic [11:0] ADDR_ACKS = 12'h024;
  localparam logic [11:0] ADDR_RETIRED = 12'h028;
  localparam logic [11:0] ADDR_LOSSES = 12'h02C;
  localparam logic [11:0] ADDR_PROBES = 12'h030;
  localparam logic [11:0] ADDR_STALLS = 12'h034;
  localparam logic [11:0] ADDR_DBG_ADDR = 12'h040;
  localparam logic [11:0] ADDR_DBG_DATA0 = 12'h044;

  localparam int RESET_WINDOW = 32'h40;
  localparam int RESET_MULT = 2;
  localparam int RESET_INIT = 32'h4000;

  localparam int DEBUG_RECORD = 0;
  localparam int DEBUG_STATE = 1;
  localparam int DEBUG_DEADLINE = 2;
  localparam int DEBUG_RESERVED = 3;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_HUNG = 3;

  localparam int KIND_LOSS_CODE = 1;
  localparam int KIND_PROBE_CODE = 2;

  // Minimum reset length: 8 core cycles, which also covers the 4 fabric cycles.
  localparam int RESET_MIN_CORE_EDGES = 8;

  // The clearing sweep writes 256 rows, so no port may be ready sooner after a core reset.
  localparam int CLEARING_CYCLES = 256;

  // Port view of the lone-acknowledgment bound: the 10 cycles of the target, then the refill of
  // the bank's free slot from its chain (two cycles), the allocator, the snd_ready flop and the
  // accepting edge.
  localparam int LONE_PORT_BOUND = 16;

  // Port bounds for walks and sends under load, set wide of the cycles they measure
  localparam int STREAM_WALK_BOUND = 200;     // acknowledgment to loss request beside a send stream
  localparam int DEBUG_WALK_BOUND = 40;       // the same beside a waiting state read
  localparam int SEND_STALL_BOUND = 200;      // snd_ready low with a record free and no walk

  localparam int CALIBRATION_BASE = 1019;

  localparam int WORKLOAD_TARGET = 990;       // sends per 1,000 cycles

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  real  core_period = 1.111;
  real  fab_period = 2.000;
  real  fab_phase = 0.37;

  initial begin : core_clock
    real requested;
    requested = 0.0;
    if ($value$plusargs("period_ns=%f", requested)) core_period = requested;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : fabric_clock
    #(fab_phase);
    forever begin
      fab_clk = ~fab_clk;
      #(fab_period / 2.0);
    end
  end

  // PORTS
  logic        snd_valid = 1'b0;
  logic        snd_ready;
  logic [47:0] snd_data = '0;
  logic        lrq_valid;
  logic        lrq_ready = 1'b0;
  logic [39:0] lrq_data;
  logic        ack_valid = 1'b0;
  logic        ack_ready;
  logic [63:0] ack_data = '0;
  logic        ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'b010;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic [7:0]  scan_out;
  logic        test_mode = 1'b0;

  // single slave, so the bus ready is the slave's own
  assign ahb_ready = ahb_readyout;

  // A slave keeps HREADYOUT high and HRESP low at every rising edge of fab_clk while fab_rst_n is
  // low (interface specification, Resets; AMBA AHB-Lite, Reset), from the first assertion on, the
  // power-up reset included, whatever state the flops start in.
  bit fab_reset_asserted = 0;

  always @(negedge fab_rst_n) fab_reset_asserted = 1;

  always @(posedge fab_clk) begin
    if (fab_reset_asserted && !fab_rst_n) begin
      if (ahb_readyout !== 1'b1) bench_fail($sformatf("ahb_readyout is %b at a fab_clk edge during a fabric reset", ahb_readyout));
      if (ahb_resp !== 1'b0) bench_fail($sformatf("ahb_resp is %b at a fab_clk edge during a fabric reset", ahb_resp));
    end
  end

  boninite_scb dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .snd_valid    (snd_valid),
    .snd_ready    (snd_ready),
    .snd_data     (snd_data),
    .lrq_valid    (lrq_valid),
    .lrq_ready    (lrq_ready),
    .lrq_data     (lrq_data),
    .ack_valid    (ack_valid),
    .ack_ready    (ack_ready),
    .ack_data     (ack_data),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // BENCH STATE
  scb_ref_model::scoreboard_model model = new();
  scb_traffic::traffic_source   traffic = null;
  scb_ref_model::bench_random     random = null;
  string           test_name = "workload";
  longint unsigned seed = 1;
  longint          cycle = 0;
  longint          watchdog_cycles = 400000;
  bit              judging = 0;
  bit              verbose = 0;

  typedef struct {
    int          kind;
    int          id;
    int unsigned psn;
    int unsigned tag;
    longint      cycle;
  } request_t;

  request_t    request_log[$];

  // send driver
  scb_traffic::descriptor_t directed_sends[$];
  int          directed_send_tickets[$];
  scb_traffic::descriptor_t offered_send = '{id: 0, psn: 0, retx: 0, tag: 0};
  int          offered_send_ticket = 0;
  bit          offering_send = 0;
  longint      send_accepted[int];

  // acknowledgment driver
  scb_traffic::ack_t        directed_acks[$];
  int          directed_ack_tickets[$];
  scb_traffic::ack_t        offered_ack = '{id: 0, cum: 0, sel_start: 0, sel_len: 0, due: 0};
  int          offered_ack_ticket = 0;
  bit          offering_ack = 0;
  longint      ack_accepted[int];
  int          next_ticket = 1;

  // The next directed acknowledgment is taken no sooner than ack_release_cycle, which the send
  // with ack_release_ticket sets ack_release_delay cycles after its own.
  longint      ack_release_cycle = 0;
  int          ack_release_ticket = 0;
  int          ack_release_delay = 0;

  // send stream, offered whenever no directed send waits
  typedef struct {
    int unsigned psn;
    longint      cycle;
  } stream_send_t;

  int           stream_ids[$];
  bit           stream_uniform = 0;       // draw each connection instead of taking turns
  int           stream_turn = 0;
  int unsigned  stream_psn[NUM_CONNECTIONS];
  stream_send_t stream_log[NUM_CONNECTIONS][$];
  scb_ref_model::bench_random stream_random = null;

  // request port
  int          lrq_mode = 0;              // 0 ready, 1 held low, 2 random
  int          lrq_low_per_mille = 0;
  int          lrq_low_left = 0;
  longint      lrq_low_since = 0;
  bit          lrq_stalled = 0;
  logic [39:0] lrq_stalled_data = '0;

  // counts at the ports
  longint      sends_accepted = 0;
  longint      acks_accepted = 0;
  longint      stalls_since_release = 0;
  longint      stalls_since_ready = 0;
  bit          ready_seen_since_release = 0;
  longint      core_release_cycle = -1000000;

  // acknowledgment watch
  bit          ack_watch = 0;
  int          ack_low_streak = 0;
  int          ack_low_longest = 0;
  int          last_ack_id = 0;
  longint      last_ack_cycle = 0;

  // Three cycles allow for a START that the walker lane does not take at once.
  localparam int ACK_LOW_LIMIT = 3;

  // send watch
  bit          stall_watch = 0;
  int          stall_streak = 0;
  bit          send_deadlock = 0;

  // walkers built, as the specification's section Size gives them
  localparam int WALKERS = 8;

  // The bound harness reads these and the testbench never does.
  int          lone_watch_id = -1;          // connection of the lone acknowledgment being measured
  string       lone_watch_figure = "";      // its port figure
  bit          workload_measured = 0;       // the workload's window has closed

  // CORE SIDE: MONITOR AND DRIVERS
  always @(posedge core_clk) begin : core_side
    bit send_done;
    bit ack_done;
    bit request_done;
    bit next_lrq_ready;
    scb_traffic::descriptor_t d;
    scb_traffic::ack_t a;

    cycle = cycle + 1;
    bench_cycle = cycle;

    if (!core_rst_n) begin

      // no transfer completes while the core is in reset
      if (judging) begin
        if (snd_ready !== 1'b0) bench_fail("snd_ready is high during a core reset");
        if (ack_ready !== 1'b0) bench_fail("ack_ready is high during a core reset");
        if (lrq_valid !== 1'b0) bench_fail("lrq_valid is high during a core reset");
      end
      lrq_stalled = 0;
    end else if (judging) begin
      send_done = snd_valid && (snd_ready === 1'b1);
      ack_done = ack_valid && (ack_ready === 1'b1);
      request_done = (lrq_valid === 1'b1) && lrq_ready;

      // ports stay closed through the clearing sweep
      if (cycle - core_release_cycle <= CLEARING_CYCLES) begin
        if (snd_ready === 1'b1) bench_fail("snd_ready rose before the clearing sweep could end");
        if (ack_ready === 1'b1) bench_fail("ack_ready rose before the clearing sweep could end");
        if (lrq_valid === 1'b1) bench_fail("lrq_valid rose before the clearing sweep could end");
      end
      if ($isunknown({snd_ready, ack_ready, lrq_valid})) bench_fail("a port handshake output is unknown");

      // request port holds a stalled request
      if (lrq_stalled) begin
        if (lrq_valid !== 1'b1) bench_fail("lrq_valid fell before lrq_ready");
        else if (lrq_data !== lrq_stalled_data) bench_fail("lrq_data changed while stalled");
      end
      lrq_stalled = (lrq_valid === 1'b1) && !lrq_ready;
      lrq_stalled_data = lrq_data;

      // stall count as the counter defines it
      if (snd_ready === 1'b1) ready_seen_since_release = 1;
      if (snd_valid && snd_ready !== 1'b1) begin
        stalls_since_release++;
        if (ready_seen_since_release) stalls_since_ready++;
      end

      // accepted transfers, sends ahead of acknowledgments within one cycle
      if (send_done) begin
        model.send(offered_send.id, offered_send.psn, offered_send.retx, offered_send.tag, cycle);
        if (traffic != null) traffic.accepted(offered_send, cycle);
        if (offered_send_ticket > 0) send_accepted[offered_send_ticket] = cycle;
        if (offered_send_ticket < 0) stream_log[offered_send.id].push_back('{psn: offered_send.psn, cycle: cycle});
        if (offered_send_ticket > 0 && offered_send_ticket == ack_release_ticket) ack_release_cycle = cycle + ack_release_delay;
        sends_accepted++;
        offering_send = 0;
      end
      if (ack_done) begin
        model.ack(offered_ack.id, offered_ack.cum, offered_ack.sel_start, offered_ack.sel_len, cycle);
        if (offered_ack_ticket != 0) ack_accepted[offered_ack_ticket] = cycle;
        last_ack_id = offered_ack.id;
        last_ack_cycle = cycle;
        note($sformatf("acknowledgment for connection %0d cum %06h range %06h+%0d", offered_ack.id, offered_ack.cum,
                       offered_ack.sel_start, offered_ack.sel_len));
        if (traffic != null) traffic.ack_accepted(offered_ack.id, offered_ack.cum, offered_ack.sel_start, offered_ack.sel_len);
        acks_accepted++;
        offering_ack = 0;
      end
      if (request_done) take_request(lrq_data);

      // A descriptor may wait long only while every record is outstanding or a walk may still
      // free one.
      if (stall_watch && snd_valid && snd_ready !== 1'b1) begin
        stall_streak++;
        if (stall_streak >= SEND_STALL_BOUND && !send_deadlock && model.outstanding < NUM_RECORDS
            && cycle - last_ack_cycle > SEND_STALL_BOUND) begin
          bench_fail($sformatf("snd_ready low for %0d cycles with %0d records free", SEND_STALL_BOUND,
                               NUM_RECORDS - model.outstanding));
          send_deadlock = 1;
        end
      end else begin
        stall_streak = 0;
      end
      if (!lrq_ready) model.lrq_last_low_cycle = cycle;
      model.lrq_held_low = (lrq_mode == 1) && (cycle - lrq_low_since > 64);
      if (walkers_may_be_full()) model.walkers_full_cycle = cycle;

      // An acknowledgment for a connection without a walk may not wait while a walker is free. One
      // for a busy connection may wait when its ranges cannot merge.
      if (ack_watch && ack_valid && ack_ready !== 1'b1 && model.connection[offered_ack.id].busy_until < cycle
          && walkers_surely_free()) begin
        ack_low_streak++;
        if (ack_low_streak > ack_low_longest) ack_low_longest = ack_low_streak;
        if (ack_low_streak == ACK_LOW_LIMIT + 1) begin
          bench_fail($sformatf("ack_ready low for more than %0d cycles while walkers were free (offered for connection %0d, last taken for connection %0d at cycle %0d)",
                               ACK_LOW_LIMIT, offered_ack.id, last_ack_id, last_ack_cycle));
        end
      end else begin
        ack_low_streak = 0;
      end

      if (traffic != null) traffic.step(cycle);
      if (cycle % 64 == 0) model.check_overdue(cycle);
    end

    // next send
    if (!offering_send) begin
      if (directed_sends.size() != 0) begin
        offered_send = directed_sends.pop_front();
        offered_send_ticket = directed_send_tickets.pop_front();
        offering_send = 1;
      end else if (stream_ids.size() != 0 && core_rst_n && judging) begin
        if (stream_uniform) d.id = stream_ids[stream_random.below(stream_ids.size())];
        else d.id = stream_ids[stream_turn % stream_ids.size()];
        stream_turn++;
        d.psn = stream_psn[d.id];
        d.retx = 0;
        d.tag = stream_psn[d.id] & 4'hF;
        stream_psn[d.id] = psn_add(stream_psn[d.id], 1);
        offered_send = d;
        offered_send_ticket = -1;
        offering_send = 1;
      end else if (traffic != null && core_rst_n && judging) begin
        if (traffic.next_send(cycle, d)) begin
          offered_send = d;
          offered_send_ticket = 0;
          offering_send = 1;
        end
      end
    end
    snd_valid <= offering_send;
    snd_data <= {offered_send.id[9:0], offered_send.psn[23:0], 9'd0, offered_send.tag[3:0], offered_send.retx};

    // next acknowledgment
    if (!offering_ack) begin
      if (directed_acks.size() != 0) begin
        if (cycle + 1 >= ack_release_cycle) begin
          offered_ack = directed_acks.pop_front();
          offered_ack_ticket = directed_ack_tickets.pop_front();
          offering_ack = 1;
        end
      end else if (traffic != null && core_rst_n && judging) begin
        if (traffic.next_ack(cycle, a)) begin
          offered_ack = a;
          offered_ack_ticket = 0;
          offering_ack = 1;
        end
      end
    end
    ack_valid <= offering_ack;
    ack_data <= {offered_ack.id[9:0], offered_ack.cum[23:0], offered_ack.sel_start[23:0], offered_ack.sel_len[5:0]};

    // request port ready
    case (lrq_mode)
      0: next_lrq_ready = 1;
      1: next_lrq_ready = 0;
      default: begin
        if (model.fifo_expected >= 4) begin
          lrq_low_left = 0;
          next_lrq_ready = 1;
        end else if (lrq_low_left > 0) begin
          lrq_low_left--;
          next_lrq_ready = 0;
        end else if (random != null && random.chance(lrq_low_per_mille)) begin
          lrq_low_left = random.below(6);
          next_lrq_ready = 0;
        end else begin
          next_lrq_ready = 1;
        end
      end
    endcase
    if (next_lrq_ready && !lrq_ready) lrq_low_since = cycle;
    if (!next_lrq_ready && lrq_ready) lrq_low_since = cycle;
    lrq_ready <= next_lrq_ready;

    if (cycle > watchdog_cycles) begin
      bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  function automatic void take_request(logic [39:0] data);
    request_t r;
    r.kind = int'(data[39:38]);
    r.id = int'(data[37:28]);
    r.psn = int'(data[27:4]);
    r.tag = int'(data[3:0]);
    r.cycle = cycle;
    request_log.push_back(r);
    if (r.kind == KIND_LOSS_CODE) begin
      model.loss_seen(r.id, r.psn, r.tag, cycle);
      if (traffic != null) traffic.on_request(r.id, r.psn);
    end else if (r.kind == KIND_PROBE_CODE) begin
      model.probe_seen(r.id, r.psn, r.tag, cycle, model.lrq_last_low_cycle < cycle - SWEEP_CYCLES * 2);
      if (traffic != null) traffic.on_request(r.id, r.psn);
    end else begin
      bench_fail($sformatf("request of unknown kind %0d", r.kind));
    end
  endfunction

  // Connections with a walk that may still run; when fewer than the planned six, a walker is free.
  function automatic bit walkers_surely_free();
    int busy;
    busy = 0;
    for (int i = 0; i < NUM_CONNECTIONS; i++) begin
      if (model.connection[i].busy_until >= cycle) busy++;
    end
    return busy < 6;
  endfunction

  // Connections with a walk that may still run, against the walkers built
  function automatic bit walkers_may_be_full();
    int busy;
    busy = 0;
    for (int i = 0; i < NUM_CONNECTIONS; i++) begin
      if (model.connection[i].busy_until >= cycle) busy++;
    end
    return busy >= WALKERS;
  endfunction

  function automatic void note(string message);
    if (verbose) $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", bench_errors, test_name);
    $finish;
  endtask

  // DIRECTED TRANSFERS
  // Tests queue work on a falling edge, so the driver takes it at the next rising edge.
  task automatic to_falling_edge();
    @(negedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(negedge core_clk);
  endtask

  function automatic int queue_send(int id, int unsigned psn, bit retx, int unsigned tag);
    scb_traffic::descriptor_t d;
    d.id = id;
    d.psn = psn & PSN_MASK;
    d.retx = retx;
    d.tag = tag & 4'hF;
    directed_sends.push_back(d);
    directed_send_tickets.push_back(next_ticket);
    next_ticket++;
    return next_ticket - 1;
  endfunction

  function automatic int queue_ack(int id, int unsigned cum, int unsigned sel_start, int unsigned sel_len);
    scb_traffic::ack_t a;
    a.id = id;
    a.cum = cum & PSN_MASK;
    a.sel_start = sel_start & PSN_MASK;
    a.sel_len = sel_len;
    a.due = 0;
    directed_acks.push_back(a);
    directed_ack_tickets.push_back(next_ticket);
    next_ticket++;
    return next_ticket - 1;
  endfunction

  task automatic wait_send(int ticket, output longint accepted, input int limit = 20000);
    int waited;
    waited = 0;
    while (!send_accepted.exists(ticket) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!send_accepted.exists(ticket)) begin
      bench_fail($sformatf("a send was not accepted within %0d cycles", limit));
      accepted = -1;
    end else begin
      accepted = send_accepted[ticket];
    end
  endtask

  task automatic wait_ack(int ticket, output longint accepted, input int limit = 20000);
    int waited;
    waited = 0;
    while (!ack_accepted.exists(ticket) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!ack_accepted.exists(ticket)) begin
      bench_fail($sformatf("an acknowledgment was not accepted within %0d cycles", limit));
      accepted = -1;
    end else begin
      accepted = ack_accepted[ticket];
    end
  endtask

  task automatic send_packet(int id, int unsigned psn, bit retx, int unsigned tag, output longint accepted);
    int ticket;
    to_falling_edge();
    ticket = queue_send(id, psn, retx, tag);
    wait_send(ticket, accepted);
  endtask

  task automatic send_ack(int id, int unsigned cum, int unsigned sel_start, int unsigned sel_len,
                          output longint accepted);
    int ticket;
    to_falling_edge();
    ticket = queue_ack(id, cum, sel_start, sel_len);
    wait_ack(ticket, accepted);
  endtask

  // Wait until no walk, request or probe is pending for the connection and nothing is offered
  // for it at the ports.
  function automatic bit quiet(int id);
    if (offering_send && offered_send.id == id) return 0;
    if (offering_ack && offered_ack.id == id) return 0;
    return model.settled(id, cycle);
  endfunction

  task automatic wait_settled(int id, int limit = 20000, bit optional = 0);
    int waited;
    waited = 0;
    while (!quiet(id) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit && !optional) bench_fail($sformatf("connection %0d did not settle", id));
  endtask

  // Wait until the network is empty and every predicted request has been seen.
  task automatic wait_quiet(int limit = 60000);
    int waited;
    waited = 0;
    while (waited < limit) begin
      if ((traffic == null || traffic.idle()) && directed_sends.size() == 0 && directed_acks.size() == 0
          && !offering_send && !offering_ack && model.pending_losses() == 0 && !walk_in_progress()) break;
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      bench_fail($sformatf("traffic did not drain: network %0d, acknowledgments waiting %0d, resends %0d, offered %0b%0b, losses due %0d, walk %0b",
                           (traffic == null) ? 0 : traffic.in_flight, (traffic == null) ? 0 : traffic.pending_acks.size(),
                           (traffic == null) ? 0 : traffic.resend.size(), offering_send, offering_ack,
                           model.pending_losses(), walk_in_progress()));
      if (offering_ack) begin
        bench_fail($sformatf("offered acknowledgment for connection %0d: cum %06h range %06h+%0d, probe near %0b",
                             offered_ack.id, offered_ack.cum, offered_ack.sel_start, offered_ack.sel_len,
                             model.probe_near(offered_ack.id, cycle, 512)));
      end
      if (traffic != null && traffic.pending_acks.size() != 0) begin
        bench_fail($sformatf("first waiting acknowledgment for connection %0d, probe near %0b, window %0d..%0d",
                             traffic.pending_acks[0].id, model.probe_near(traffic.pending_acks[0].id, cycle, 512),
                             model.connection[traffic.pending_acks[0].id].fire_lo,
                             model.connection[traffic.pending_acks[0].id].fire_hi));
      end
    end
    wait_cycles(64);
  endtask

  function automatic bit walk_in_progress();
    for (int i = 0; i < NUM_CONNECTIONS; i++) begin
      if (model.connection[i].busy_until + 32 >= cycle) begin
        note($sformatf("walk of connection %0d may run until cycle %0d", i, model.connection[i].busy_until));
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_probe_clear(int id, int margin = 1024, int limit = 40000);
    int waited;
    waited = 0;
    while (model.probe_near(id, cycle, margin) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  function automatic int count_requests(int kind, int id, int unsigned psn);
    int count;
    count = 0;
    foreach (request_log[i]) begin
      if (request_log[i].kind == kind && request_log[i].id == id && request_log[i].psn == psn) count++;
    end
    return count;
  endfunction

  task automatic wait_request(int kind, int id, int unsigned psn, int limit, output longint seen);
    int waited;
    seen = -1;
    waited = 0;
    while (waited < limit) begin
      foreach (request_log[i]) begin
        if (request_log[i].kind == kind && request_log[i].id == id && request_log[i].psn == psn) begin
          seen = request_log[i].cycle;
        end
      end
      if (seen >= 0) break;
      @(negedge core_clk);
      waited++;
    end
    if (seen < 0) begin
      bench_fail($sformatf("no %s request for connection %0d PSN %06h within %0d cycles",
                           (kind == KIND_LOSS_CODE) ? "loss" : "probe", id, psn, limit));
    end
  endtask

  // AHB MASTER
  // One process drives the bus and tests queue their transfers to it. The transfer code is then
  // built once, where a task called from every test would be copied into each caller.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    bit          immediate;
    int          ticket;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  logic [31:0]  ahb_result_data[int];
  int           ahb_result_status[int];
  int           ahb_next_ticket = 1;
  event         ahb_request_event;
  event         ahb_done_event;

  // With immediate set, the address phase is driven at once (the caller is between fabric
  // edges), else from the next rising edge.
  initial begin : ahb_master
    ahb_request_t request;
    logic [31:0] rdata;
    int status;
    int waits;
    bit error_first;
    forever begin
      while (ahb_requests.size() == 0) @(ahb_request_event);
      request = ahb_requests.pop_front();
      rdata = '0;
      if (request.immediate) begin
        ahb_sel = 1'b1;
        ahb_trans = 2'b10;
        ahb_addr = request.address;
        ahb_write = request.write;
        ahb_size = 3'b010;
      end else begin
        @(posedge fab_clk);
        ahb_sel <= 1'b1;
        ahb_trans <= 2'b10;
        ahb_addr <= request.address;
        ahb_write <= request.write;
        ahb_size <= 3'b010;
      end

      // address phase
      waits = 0;
      status = AHB_OKAY;
      do begin
        @(posedge fab_clk);
        waits++;
        if (!fab_rst_n) status = AHB_ABORTED;
      end while (status == AHB_OKAY && ahb_ready !== 1'b1 && waits < 4000);
      if (status == AHB_OKAY && waits >= 4000) status = AHB_HUNG;

      // data phase
      ahb_sel <= 1'b0;
      ahb_trans <= 2'b00;
      if (request.write) ahb_wdata <= request.wdata;
      error_first = 0;
      waits = 0;
      if (status == AHB_OKAY) begin
        do begin
          @(posedge fab_clk);
          waits++;
          if (!fab_rst_n) status = AHB_ABORTED;
          else if (ahb_resp === 1'b1 && ahb_readyout !== 1'b1) error_first = 1;
        end while (status == AHB_OKAY && ahb_readyout !== 1'b1 && waits < 4000);
        if (status == AHB_OKAY && waits >= 4000) status = AHB_HUNG;
        if (status == AHB_OKAY) begin
          rdata = ahb_rdata;
          if (ahb_resp === 1'b1) begin
            status = AHB_ERROR;
            if (!error_first) bench_fail($sformatf("ERROR response at %03h without its first wait cycle", request.address));
          end else if (ahb_resp !== 1'b0) begin
            bench_fail($sformatf("HRESP unknown at %03h", request.address));
          end
          if (!request.write && $isunknown(rdata)) bench_fail($sformatf("read data unknown at %03h", request.address));
        end
      end
      if (status == AHB_HUNG) bench_fail($sformatf("AHB transfer at %03h hung", request.address));
      ahb_result_data[request.ticket] = rdata;
      ahb_result_status[request.ticket] = status;
      -> ahb_done_event;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int status, input bit immediate = 0);
    int ticket;
    ticket = ahb_next_ticket;
    ahb_next_ticket++;
    ahb_requests.push_back('{write: write, address: address, wdata: wdata, immediate: immediate, ticket: ticket});
    -> ahb_request_event;
    while (!ahb_result_status.exists(ticket)) @(ahb_done_event);
    rdata = ahb_result_data[ticket];
    status = ahb_result_status[ticket];
    ahb_result_data.delete(ticket);
    ahb_result_status.delete(ticket);
  endtask

  task automatic ahb_read_word(input logic [11:0] address, output logic [31:0] data, output int status);
    ahb_transfer(1'b0, address, '0, data, status);
  endtask

  task automatic ahb_write_word(input logic [11:0] address, input logic [31:0] data, output int status);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused, status);
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    int status;
    ahb_read_word(address, data, status);
    if (status != AHB_OKAY) bench_fail($sformatf("read of %03h got status %0d", address, status));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    int status;
    ahb_write_word(address, data, status);
    if (status != AHB_OKAY) bench_fail($sformatf("write of %03h got status %0d", address, status));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected) bench_fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  task automatic expect_error(logic [11:0] address, string name);
    logic [31:0] data;
    int status;
    ahb_read_word(address, data, status);
    if (status != AHB_ERROR) bench_fail($sformatf("%s gave status %0d, expected an ERROR response", name, status));
  endtask

  task automatic debug_read(int kind, int index, output logic [127:0] data);
    logic [31:0] word;
    int words;
    data = '0;
    write_ok(ADDR_DBG_ADDR, {18'd0, kind[1:0], index[11:0]});
    words = (kind == DEBUG_STATE) ? 4 : 2;
    for (int w = 0; w < words; w++) begin
      read_ok(ADDR_DBG_DATA0 + 12'(4 * w), word);
      data[32*w +: 32] = word;
    end
  endtask

  task automatic read_state(int id, output conn_state_t state);
    logic [127:0] data;
    debug_read(DEBUG_STATE, id, data);
    state = conn_state_t'(data);
  endtask

  task automatic read_record(int index, output record_t record);
    logic [127:0] data;
    debug_read(DEBUG_RECORD, index, data);
    record = record_t'(data[63:0]);
  endtask

  // STATUS AND CONFIGURATION
  task automatic wait_core_active(int limit_polls = 400);
    logic [31:0] status_word;
    int polls;
    polls = 0;
    status_word = '0;
    while (polls < limit_polls) begin
      read_ok(ADDR_STATUS, status_word);
      if (status_word[0] === 1'b1 && status_word[1] === 1'b0) break;
      repeat (8) @(posedge fab_clk);
      polls++;
    end
    if (polls >= limit_polls) bench_fail($sformatf("core not active after a reset (STATUS %08h)", status_word));
  endtask

  task automatic wait_config_idle(int limit_polls = 400);
    logic [31:0] status_word;
    int polls;
    polls = 0;
    status_word = '0;
    while (polls < limit_polls) begin
      read_ok(ADDR_STATUS, status_word);
      if (status_word[1] === 1'b0 && status_word[0] === 1'b1) break;
      repeat (2) @(posedge fab_clk);
      polls++;
    end
    if (polls >= limit_polls) bench_fail($sformatf("configuration handshake never finished (STATUS %08h)", status_word));
  endtask

  task automatic configure(int window, int mult, int init);
    model.widen_config(mult, init);
    write_ok(ADDR_WINDOW, window);
    write_ok(ADDR_MULT, mult);
    write_ok(ADDR_INIT, init);
    wait_config_idle();
    model.set_config(window, mult, init);
    expect_read(ADDR_WINDOW, window, "REORDER_WINDOW");
    expect_read(ADDR_MULT, mult, "PROBE_MULT");
    expect_read(ADDR_INIT, init, "INIT_TIMEOUT");
  endtask

  task automatic check_config_reset_values(string where);
    expect_read(ADDR_WINDOW, RESET_WINDOW, {where, " REORDER_WINDOW"});
    expect_read(ADDR_MULT, RESET_MULT, {where, " PROBE_MULT"});
    expect_read(ADDR_INIT, RESET_INIT, {where, " INIT_TIMEOUT"});
    expect_read(ADDR_DBG_ADDR, 0, {where, " DBG_ADDR"});
    for (int w = 0; w < 4; w++) expect_read(ADDR_DBG_DATA0 + 12'(4 * w), 0, $sformatf("%s DBG_DATA%0d", where, w));
  endtask

  task automatic check_counters(string where, bit stalls_exact = 1);
    logic [31:0] value;
    expect_read(ADDR_SENDS, 32'(model.sends), {where, " CNT_SENDS"});
    expect_read(ADDR_ACKS, 32'(model.acks), {where, " CNT_ACKS"});
    expect_read(ADDR_RETIRED, 32'(model.retired), {where, " CNT_RETIRED"});
    expect_read(ADDR_LOSSES, 32'(model.losses), {where, " CNT_LOSSES"});
    expect_read(ADDR_PROBES, 32'(model.probes), {where, " CNT_PROBES"});
    expect_read(ADDR_FREE, 32'(NUM_RECORDS - model.outstanding), {where, " FREE_COUNT"});
    read_ok(ADDR_STALLS, value);
    if (stalls_exact && value != 32'(stalls_since_release)) begin
      bench_fail($sformatf("%s CNT_STALLS reads %0d, expected %0d", where, value, stalls_since_release));
    end
    if (!stalls_exact && (value < 32'(stalls_since_ready) || value > 32'(stalls_since_release))) begin
      bench_fail($sformatf("%s CNT_STALLS reads %0d, expected %0d..%0d", where, value, stalls_since_ready,
                           stalls_since_release));
    end
  endtask

  // CONNECTION CHECKS BY DEBUG READ
  // Connection checks run in one process for the same reason as the AHB master.
  typedef struct {
    int    id;
    int    walk_limit;
    string where;
    bit    optional;
    int    ticket;
  } check_request_t;

  check_request_t check_requests[$];
  int             checks_done[int];
  int             check_next_ticket = 1;
  event           check_request_event;
  event           check_done_event;

  initial begin : connection_checker
    check_request_t request;
    forever begin
      while (check_requests.size() == 0) @(check_request_event);
      request = check_requests.pop_front();
      if (traffic != null) traffic.paused[request.id] = 1;
      wait_settled(request.id, request.optional ? 400 : 20000, request.optional);
      if (quiet(request.id)) check_connection_now(request.id, request.walk_limit, request.where);
      if (traffic != null) traffic.paused[request.id] = 0;
      checks_done[request.ticket] = 1;
      -> check_done_event;
    end
  end

  // An optional check is left out when the connection does not settle soon (traffic runs).
  task automatic check_connection(int id, int walk_limit, string where, bit optional = 0);
    int ticket;
    ticket = check_next_ticket;
    check_next_ticket++;
    check_requests.push_back('{id: id, walk_limit: walk_limit, where: where, optional: optional, ticket: ticket});
    -> check_request_event;
    while (!checks_done.exists(ticket)) @(check_done_event);
    checks_done.delete(ticket);
  endtask

  task automatic check_connection_now(int id, int walk_limit, string where);
    conn_state_t state;
    record_t record;
    scb_ref_model::connection_model c;
    scb_ref_model::model_record_t expected;
    int index;
    int count;
    c = model.connection[id];
    read_state(id, state);
    count = c.records.size();
    if (state.list_valid !== (count != 0)) begin
      bench_fail($sformatf("%s: connection %0d list_valid %0b, model holds %0d records", where, id, state.list_valid, count));
      return;
    end
    if (state.spare !== 8'd0) bench_fail($sformatf("%s: connection %0d spare bits %02h", where, id, state.spare));
    if (state.rtt_valid !== c.rtt.valid) begin
      bench_fail($sformatf("%s: connection %0d rtt_valid %0b, expected %0b", where, id, state.rtt_valid, c.rtt.valid));
    end else if (c.rtt.valid) begin
      if (longint'(state.srtt) < c.rtt.srtt_lo || longint'(state.srtt) > c.rtt.srtt_hi) begin
        bench_fail($sformatf("%s: connection %0d srtt %0d outside %0d..%0d", where, id, state.srtt, c.rtt.srtt_lo,
                             c.rtt.srtt_hi));
      end
      if (longint'(state.rttvar) < c.rtt.rttvar_lo || longint'(state.rttvar) > c.rtt.rttvar_hi) begin
        bench_fail($sformatf("%s: connection %0d rttvar %0d outside %0d..%0d", where, id, state.rttvar,
                             c.rtt.rttvar_lo, c.rtt.rttvar_hi));
      end
    end
    if (c.recheck_known && state.loss_recheck !== c.loss_recheck) begin
      bench_fail($sformatf("%s: connection %0d loss_recheck %0b, expected %0b", where, id, state.loss_recheck,
                           c.loss_recheck));
    end
    if (c.retx_known && state.retx_on_list !== c.retx_on_list) begin
      bench_fail($sformatf("%s: connection %0d retx_on_list %0b, expected %0b", where, id, state.retx_on_list,
                           c.retx_on_list));
    end
    if (count == 0) return;
    if (model.calibrated && c.nat_known && state.nat !== c.nat[20:0]) begin
      bench_fail($sformatf("%s: connection %0d nat %0d, expected %0d", where, id, state.nat, c.nat));
    end
    if (c.nap_known && state.nap !== c.nap[23:0]) begin
      bench_fail($sformatf("%s: connection %0d nap %06h, expected %06h", where, id, state.nap, c.nap));
    end

    // list order from the head
    index = state.head;
    for (int j = 0; j < count && j < walk_limit; j++) begin
      read_record(index, record);
      expected = c.records[j];
      if (record.psn !== expected.psn[23:0] || record.tag !== expected.tag[3:0]
          || (model.calibrated && record.stime !== expected.stime[20:0])
          || record.rtt_inel !== expected.rtt_inel || record.sacked !== expected.sacked
          || record.lost !== expected.lost) begin
        bench_fail($sformatf("%s: connection %0d record %0d (index %0d) holds PSN %06h time %0d tag %0h flags %0b%0b%0b, expected PSN %06h time %0d tag %0h flags %0b%0b%0b",
                             where, id, j, index, record.psn, record.stime, record.tag, record.rtt_inel,
                             record.sacked, record.lost, expected.psn, expected.stime, expected.tag,
                             expected.rtt_inel, expected.sacked, expected.lost));
        return;
      end
      if (j == count - 1) begin
        if (record.next != 12'(index)) bench_fail($sformatf("%s: connection %0d tail %0d does not point to itself", where, id, index));
        if (state.tail != 12'(index)) bench_fail($sformatf("%s: connection %0d tail field %0d, list ends at %0d", where, id, state.tail, index));
      end else if (record.next == 12'(index)) begin
        bench_fail($sformatf("%s: connection %0d list ends after %0d of %0d records", where, id, j + 1, count));
        return;
      end
      index = record.next;
    end

    // the tail, when the walk stopped short of it
    if (count > walk_limit) begin
      read_record(state.tail, record);
      expected = c.records[count - 1];
      if (record.psn !== expected.psn[23:0] || record.next !== state.tail) begin
        bench_fail($sformatf("%s: connection %0d tail record PSN %06h next %0d, expected PSN %06h", where, id,
                             record.psn, record.next, expected.psn));
      end
    end
  endtask

  task automatic check_deadline_word(int word, string where);
    logic [127:0] data;
    scb_ref_model::connection_model c;
    int id;
    logic [15:0] lane;
    longint units;
    bit ready;
    ready = 1;
    for (int l = 0; l < 4; l++) begin
      id = deadline_connection(word, l);
      if (traffic != null) traffic.paused[id] = 1;
    end
    for (int l = 0; l < 4; l++) begin
      id = deadline_connection(word, l);
      wait_settled(id, 400, 1);
      ready = ready && quiet(id);
    end
    if (ready) debug_read(DEBUG_DEADLINE, word, data);
    for (int l = 0; l < 4; l++) begin
      id = deadline_connection(word, l);
      if (traffic != null) traffic.paused[id] = 0;
    end
    if (!ready) return;
    for (int l = 0; l < 4; l++) begin
      id = deadline_connection(word, l);
      c = model.connection[id];
      lane = data[16*l +: 16];
      if (lane[15] !== (c.armed && c.records.size() != 0)) begin
        bench_fail($sformatf("%s: deadline of connection %0d armed %0b, expected %0b", where, id, lane[15],
                             c.armed && c.records.size() != 0));
      end else if (lane[15]) begin
        units = longint'(lane[14:0]);
        if (((units - c.units_lo) & 64'h7FFF) > ((c.units_hi - c.units_lo) & 64'h7FFF)) begin
          bench_fail($sformatf("%s: deadline of connection %0d is unit %0d, expected %0d..%0d", where, id,
                               units, c.units_lo & 64'h7FFF, c.units_hi & 64'h7FFF));
        end
      end
    end
  endtask

  // RESETS
  // Core reset: asserted just after a rising edge, so the next edge sees it, and released after
  // the given number of edges.
  task automatic core_reset_pulse(int edges);
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    model.core_reset(cycle);
    if (traffic != null) traffic.core_reset();
    repeat (edges) @(posedge core_clk);
    #(0.3);
    release_core();
  endtask

  function automatic void release_core();
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    model.tick_origin = cycle;
    stalls_since_release = 0;
    stalls_since_ready = 0;
    ready_seen_since_release = 0;
    lrq_stalled = 0;
  endfunction

  // Keep immediate AHB drives off a fabric rising edge.
  task automatic away_from_fabric_edge();
    real phase;
    phase = $realtime - fab_phase;
    while (phase >= fab_period) phase = phase - fab_period;
    if (phase < 0.1 || phase > fab_period - 0.1) #(0.2);
  endtask

  // The resets fall just after time 0, before the first clock edge, so that the synchronizers'
  // asynchronous clear acts as it does for a reset held low from power-up.
  task automatic power_up(int edges);
    if ($realtime < 0.01) #(0.01);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    judging = 1;
    repeat ((edges > 4) ? edges - 4 : 0) @(posedge core_clk);
    #(0.3);
    fab_rst_n = 1'b1;
    model.core_reset(cycle);
    release_core();
  endtask

  // TIME BASE
  // Five sends on consecutive cycles cross one tick boundary, and their stored send times, read
  // back through the debug port, give the cycle in which tick 0 began. The model's send times are
  // then exact; the directed runs still keep several ticks between a decision and its threshold.
  // Tick 0 must begin as the reset ends, after the two edges of the reset synchronizer, so it
  // covers the four cycles from the third rising edge after the release. Test mode bypasses the
  // synchronizer, and the check is left out there.
  localparam int TICK_ZERO_EDGES = 3;

  task automatic calibrate_time();
    int tickets[5];
    longint accepted[$];
    int unsigned stimes[$];
    conn_state_t state;
    record_t record;
    longint when;
    int unsigned psn;
    for (int attempt = 0; attempt < 3 && !model.calibrated; attempt++) begin
      to_falling_edge();
      for (int k = 0; k < 5; k++) tickets[k] = queue_send(CALIBRATION_BASE + k, 24'hCA0000 + attempt * 16 + k, 0, k);
      for (int k = 0; k < 5; k++) begin
        wait_send(tickets[k], when);
        accepted.push_back(when);
      end
      wait_cycles(40);
      for (int k = 0; k < 5; k++) begin
        read_state(CALIBRATION_BASE + k, state);
        read_record(state.head, record);
        stimes.push_back(record.stime);
      end
      if (!model.calibrate(accepted, stimes) && attempt == 2) bench_fail("the tick counter could not be located");
      for (int k = 0; k < 5; k++) begin
        psn = 24'hCA0000 + attempt * 16 + k;
        to_falling_edge();
        tickets[k] = queue_ack(CALIBRATION_BASE + k, psn + 1, 0, 0);
      end
      for (int k = 0; k < 5; k++) wait_ack(tickets[k], when);
    end
    if (model.calibrated && !test_mode && model.tick_origin != core_release_cycle + TICK_ZERO_EDGES) begin
      bench_fail($sformatf("tick 0 began %0d cycles after the core reset was released, expected %0d",
                           model.tick_origin - core_release_cycle, TICK_ZERO_EDGES));
    end
    for (int k = 0; k < 5; k++) wait_settled(CALIBRATION_BASE + k);
  endtask

  task automatic bring_up(int window, int mult, int init, int edges = 32);
    power_up(edges);
    wait_core_active();
    check_config_reset_values("after power-up");
    check_counters("after power-up");
    configure(window, mult, init);
    calibrate_time();
  endtask

  // Two sends gap_ticks apart and an acknowledgment of the second alone: the first is lost
  // exactly when the gap exceeds the reorder window the core holds. Callers keep the gap at
  // least eight ticks from every window that may be in force, so neither the tick phase nor
  // a late configuration can move the outcome.
  task automatic gap_check(int id, int unsigned psn, int gap_ticks, bit expect_loss, string where);
    longint first;
    longint second;
    longint when;
    int ticket;
    int earlier;
    send_packet(id, psn, 0, 4'h5, first);
    wait_until_cycle(first + TICK_CYCLES * gap_ticks - 1);
    ticket = queue_send(id, psn + 1, 0, 4'h6);
    wait_send(ticket, second);
    wait_cycles(16);
    earlier = count_requests(KIND_LOSS_CODE, id, psn);
    send_ack(id, psn, psn + 1, 1, when);
    wait_cycles(200);
    if ((count_requests(KIND_LOSS_CODE, id, psn) != earlier) != expect_loss) begin
      bench_fail($sformatf("%s: gap of %0d ticks %s a loss", where, (second - first) / TICK_CYCLES,
                           expect_loss ? "did not give" : "gave"));
    end
    send_ack(id, psn + 2, 0, 0, when);
    wait_settled(id);
  endtask

  // TRAFFIC SET-UP
  function automatic void start_traffic(int count, int first_id, int stride, int delay, int loss, int per_mille,
                                        int packets_per_ack);
    int id;
    traffic = new(seed * 7919 + 17, model);
    traffic.loss_per_mille = loss;
    traffic.send_per_mille = per_mille;
    for (int k = 0; k < count; k++) begin
      id = (first_id + k * stride) % CALIBRATION_BASE;
      traffic.add_connection(id, delay, random.below(32'h0100_0000), packets_per_ack);
    end
    traffic.sending = 1;
  endfunction

  task automatic stop_traffic();
    if (traffic != null) traffic.sending = 0;
    wait_quiet();
  endtask

  // SEND STREAM
  // Callers set stream_psn of each connection first.
  task automatic start_stream(int ids[$], bit uniform = 0);
    foreach (ids[k]) stream_log[ids[k]].delete();
    stream_uniform = uniform;
    stream_turn = 0;
    stream_ids = ids;
  endtask

  task automatic stop_stream(int limit = 20000);
    int waited;
    stream_ids.delete();
    waited = 0;
    while (offering_send && offered_send_ticket < 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit) bench_fail("the last descriptor of a stream was not accepted");
  endtask

  // one acknowledgment for each connection that retires its whole list
  task automatic retire_lists(int ids[$]);
    int tickets[$];
    longint when;
    scb_ref_model::connection_model c;
    int unsigned cum;
    to_falling_edge();
    foreach (ids[k]) begin
      c = model.connection[ids[k]];
      if (c.records.size() == 0) continue;
      cum = c.records[0].psn;
      foreach (c.records[j]) if (psn_before(cum, c.records[j].psn)) cum = c.records[j].psn;
      tickets.push_back(queue_ack(ids[k], psn_add(cum, 1), 0, 0));
    end
    foreach (tickets[k]) wait_ack(tickets[k], when);
    foreach (ids[k]) wait_settled(ids[k]);
  endtask

  function automatic longint request_cycle(int kind, int id, int unsigned psn);
    foreach (request_log[i]) begin
      if (request_log[i].kind == kind && request_log[i].id == id && request_log[i].psn == psn) return request_log[i].cycle;
    end
    return -1;
  endfunction

  // RUN SELECTION
  initial begin : main
    int unsigned seed_value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed_value = 1;
    if ($value$plusargs("seed=%d", seed_value)) seed = seed_value;
    random = new(seed);
    stream_random = new(seed * 31 + 7);
    if ($value$plusargs("trace=%d", seed_value)) model.trace_id = seed_value;
    verbose = $test$plusargs("verbose");
    case (test_name)
      "workload": test_workload();
      "lone": test_lone();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "resets": test_resets();
      "full": test_full();
      "hot": test_hot();
      "rtt": test_rtt();
      "deadline": test_deadline();
      "burst": test_burst();
      "stop_rule": test_stop_rule();
      "random": test_random();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WORKLOAD
  task automatic test_workload();
    localparam int ONE_WAY = 150;
    localparam int ACK_EVERY = 4;
    localparam int WARM_UP = 4500;
    localparam int WINDOW = 8000;
    int id;
    int figure;
    longint window_start;
    longint sends_start;
    longint acks_start;
    longint retired_start;
    longint losses_start;

    watchdog_cycles = 60000;
    bring_up(RESET_WINDOW, 15, RESET_INIT);
    model.contention_cycles = 64;

    // every connection active and drawn uniformly for each send
    // Every fourth cycle the next receiver in turn acknowledges what it has received, which is
    // about four packets of its connection.
    traffic = new(seed * 7919 + 17, model);
    traffic.loss_per_mille = 10;
    traffic.send_per_mille = 1000;
    traffic.ack_every = ACK_EVERY;
    for (id = 0; id < NUM_CONNECTIONS; id++) begin
      traffic.add_connection(id, ONE_WAY, (id % 8 == 0) ? 24'hFFFFE0 : random.below(32'h0100_0000), 0);
    end
    traffic.sending = 1;

    // measurement window after the lists have filled
    wait_cycles(WARM_UP);
    window_start = cycle;
    sends_start = sends_accepted;
    acks_start = acks_accepted;
    retired_start = model.retired;
    losses_start = model.losses;
    wait_cycles(WINDOW);
    figure = int'((sends_accepted - sends_start) * 1000 / (cycle - window_start));
    $display("FIGURE sends_per_kcycle %0d", figure);
    $display("FIGURE acks_per_kcycle %0d", (acks_accepted - acks_start) * 1000 / (cycle - window_start));
    $display("FIGURE retired_per_kcycle %0d", (model.retired - retired_start) * 1000 / (cycle - window_start));
    $display("FIGURE losses_per_kcycle %0d", (model.losses - losses_start) * 1000 / (cycle - window_start));
    workload_measured = 1;
    if (figure < WORKLOAD_TARGET) begin
      bench_fail($sformatf("workload: %0d sends per 1,000 cycles, target %0d", figure, WORKLOAD_TARGET));
    end

    // the receivers answer every cycle to drain
    traffic.ack_every = 1;
    stop_traffic();
    check_counters("workload end");
    for (int k = 0; k < 12; k++) check_connection(random.below(NUM_CONNECTIONS), 12, "workload end", 1);
    for (int k = 0; k < 4; k++) check_deadline_word(random.below(256), "workload end");
  endtask

  // LONE ACKNOWLEDGMENTS
  task automatic lone_measure(int id, int unsigned cum, int waiting_id, int unsigned waiting_psn, string figure);
    int ticket;
    longint acked;
    longint sent;
    lone_watch_id = -1;
    to_falling_edge();
    ticket = queue_send(waiting_id, waiting_psn, 0, 4'h9);
    wait_cycles(48);
    if (send_accepted.exists(ticket)) bench_fail("a send was accepted with every record outstanding");
    lone_watch_id = id;
    lone_watch_figure = figure;
    send_ack(id, cum, 0, 0, acked);
    wait_send(ticket, sent, 200);
    $display("FIGURE %s %0d", figure, sent - acked);
    if (sent - acked > LONE_PORT_BOUND) begin
      bench_fail($sformatf("%s: send accepted %0d cycles after the lone acknowledgment, bound %0d", figure,
                           sent - acked, LONE_PORT_BOUND));
    end
  endtask

  task automatic test_lone();
    localparam int ALONE = 100;
    localparam int PAIR = 101;
    localparam int LONG = 102;
    localparam int WAITING = 103;
    int ticket;
    int id;
    int unsigned filler_psn;
    int first_ack;
    int second_ack;
    longint first_acked;
    longint when;

    watchdog_cycles = 40000;
    bring_up(RESET_WINDOW, RESET_MULT, RESET_INIT);

    // fill every record: one alone, a pair, a list of 100, then filler
    to_falling_edge();
    void'(queue_send(ALONE, 24'h001000, 0, 4'h1));
    void'(queue_send(PAIR, 24'h002000, 0, 4'h2));
    void'(queue_send(PAIR, 24'h002001, 0, 4'h3));
    for (int k = 0; k < 100; k++) void'(queue_send(LONG, 24'h003000 + k, 0, k));
    id = 200;
    filler_psn = 24'h100000;
    for (int k = 0; k < NUM_RECORDS - 103; k++) begin
      ticket = queue_send(id, filler_psn, 0, k);
      id = (id == 1000) ? 200 : id + 1;
      if (id == 200) filler_psn++;
    end
    wait_send(ticket, when, 10000);
    wait_cycles(32);
    expect_read(ADDR_FREE, 0, "FREE_COUNT with every record outstanding");

    // each lone acknowledgment frees one record for the waiting send
    lone_measure(ALONE, 24'h001001, WAITING, 24'h004000, "lone_alone_ack_to_send_cycles");
    lone_measure(PAIR, 24'h002001, WAITING, 24'h004001, "lone_pair_ack_to_send_cycles");
    lone_measure(LONG, 24'h003001, WAITING, 24'h004002, "lone_long_ack_to_send_cycles");

    // The first pass stops at the first unacknowledged record, so a second acknowledgment of the
    // long list starts within the bound of the first and frees its record within the bound again.
    to_falling_edge();
    void'(queue_send(WAITING, 24'h004003, 0, 4'hA));
    ticket = queue_send(WAITING, 24'h004004, 0, 4'hB);
    wait_cycles(48);
    to_falling_edge();
    first_ack = queue_ack(LONG, 24'h003002, 0, 0);
    second_ack = queue_ack(LONG, 24'h003003, 0, 0);
    wait_ack(first_ack, first_acked);
    wait_ack(second_ack, when);
    wait_send(ticket, when, 400);
    $display("FIGURE lone_long_second_ack_to_send_cycles %0d", when - first_acked);
    if (when - first_acked > 2 * LONE_PORT_BOUND) begin
      bench_fail($sformatf("second acknowledgment of a long list freed its record %0d cycles after the first, bound %0d",
                           when - first_acked, 2 * LONE_PORT_BOUND));
    end

    wait_cycles(64);
    check_connection(ALONE, 4, "lone");
    check_connection(PAIR, 4, "lone");
    check_connection(LONG, 100, "lone");
    check_connection(WAITING, 4, "lone");
    check_counters("lone", 0);
    reserved_debug_kind(LONG);
  endtask

  // A DBG_ADDR write of the reserved kind is stored and reads nothing, so DBG_DATA keeps the
  // words of the state read before it. The wait gives a read that was started wrongly time to
  // cross to the core and back.
  task automatic reserved_debug_kind(int id);
    logic [127:0] kept;
    logic [31:0] reserved;
    logic [31:0] status_word;
    debug_read(DEBUG_STATE, id, kept);
    if (kept[127:96] == 0) bench_fail($sformatf("state read of connection %0d left DBG_DATA3 at zero", id));
    reserved = {18'd0, 2'(DEBUG_RESERVED), 12'(id)};
    write_ok(ADDR_DBG_ADDR, reserved);
    expect_read(ADDR_DBG_ADDR, reserved, "DBG_ADDR after a write of the reserved kind");
    wait_cycles(64);
    for (int w = 0; w < 4; w++) begin
      expect_read(ADDR_DBG_DATA0 + 12'(4 * w), kept[32*w +: 32], $sformatf("DBG_DATA%0d after a write of the reserved kind", w));
    end
    read_ok(ADDR_STATUS, status_word);
    if (status_word !== 32'h1) bench_fail($sformatf("STATUS reads %08h after a write of the reserved kind", status_word));
    expect_read(ADDR_SENDS, 32'(model.sends), "CNT_SENDS after a write of the reserved kind");
  endtask

  // CORE RESET ALONE
  task automatic test_core_reset();
    localparam int GAP = 1010;
    watchdog_cycles = 60000;
    bring_up(48, 3, RESET_INIT);
    model.contention_cycles = 32;
    start_traffic(32, 3, 31, 120, 20, 600, 4);
    wait_cycles(2500);

    // assert in the middle of a cycle in which a send and an acknowledgment are offered
    @(negedge core_clk);
    while (!(snd_valid && ack_valid)) @(negedge core_clk);
    core_rst_n = 1'b0;
    model.core_reset(cycle);
    traffic.core_reset();
    traffic.sending = 0;
    repeat (4) @(posedge core_clk);
    expect_error(ADDR_SENDS, "CNT_SENDS read during a core reset");
    expect_read(ADDR_WINDOW, 48, "REORDER_WINDOW during a core reset");
    expect_error(ADDR_FREE, "FREE_COUNT read during a core reset");
    repeat (8) @(posedge core_clk);
    @(posedge fab_clk);
    #(0.4);
    release_core();

    // the first fabric cycle after the reset: core values are not there yet
    begin
      logic [31:0] unused;
      int status;
      ahb_transfer(1'b0, ADDR_ACKS, '0, unused, status, 1'b1);
      if (status != AHB_ERROR) bench_fail($sformatf("CNT_ACKS read in the first cycle after a core reset: status %0d", status));
    end
    if (!snd_valid) bench_fail("the send offered at the reset disappeared");

    wait_core_active();
    expect_read(ADDR_WINDOW, 48, "REORDER_WINDOW after a core reset");
    expect_read(ADDR_MULT, 3, "PROBE_MULT after a core reset");
    wait_cycles(32);
    check_counters("after a core reset", 0);
    calibrate_time();

    // same connections again
    traffic.sending = 1;
    wait_cycles(2500);
    stop_traffic();
    gap_check(GAP, 24'h777000, 56, 1, "window after a core reset");
    check_counters("core_reset end", 0);
    foreach (traffic.active[k]) begin
      if (k % 4 == 0) check_connection(traffic.active[k], 8, "core_reset end", 1);
    end
  endtask

  // FABRIC RESET ALONE
  task automatic test_fab_reset();
    localparam int GAP_BEFORE = 1011;
    localparam int GAP_AFTER = 1012;
    localparam int PROBE_BEFORE = 1013;
    localparam int PROBE_AFTER = 1014;
    localparam int HELD = 700;
    localparam int STREAM_FIRST = 600;    // sixteen connections of state macro 0, 4 apart
    longint when;
    longint sends_before;
    logic [31:0] value;
    int status;
    logic [127:0] expected;
    logic [127:0] data;
    int tickets[$];
    int passes;
    bit streaming;

    watchdog_cycles = 60000;
    bring_up(40, 5, 300);
    model.contention_cycles = 32;

    // the values the core holds before
    gap_check(GAP_BEFORE, 24'h123000, 52, 1, "window 40 before the fabric reset");
    send_packet(PROBE_BEFORE, 24'h222000, 0, 4'h7, when);
    wait_request(KIND_PROBE_CODE, PROBE_BEFORE, 24'h222000, 3000, when);

    // lossless traffic, so the change of window cannot move a loss decision
    start_traffic(32, 5, 29, 100, 0, 500, 4);
    wait_cycles(1500);
    sends_before = sends_accepted;

    @(posedge fab_clk);
    #(0.4);
    fab_rst_n = 1'b0;
    model.widen_config(RESET_MULT, RESET_INIT);
    repeat (10) @(posedge fab_clk);
    #(0.4);
    fab_rst_n = 1'b1;

    // the first fabric cycle after the reset
    begin
      logic [31:0] first_read;
      ahb_transfer(1'b0, ADDR_WINDOW, '0, first_read, status, 1'b1);
      if (status != AHB_OKAY || first_read !== RESET_WINDOW) begin
        bench_fail($sformatf("REORDER_WINDOW in the first cycle after a fabric reset: status %0d data %08h",
                             status, first_read));
      end
    end
    check_config_reset_values("after a fabric reset");
    if (sends_accepted - sends_before < 10) bench_fail("sends stopped during the fabric reset");
    read_ok(ADDR_SENDS, value);
    if (value > 32'(model.sends) || value < 32'(sends_before)) bench_fail("CNT_SENDS disturbed by the fabric reset");
    wait_config_idle();
    model.set_config(RESET_WINDOW, RESET_MULT, RESET_INIT);

    // the core took the reset values
    send_packet(PROBE_AFTER, 24'h333000, 0, 4'h8, when);
    gap_check(GAP_AFTER, 24'h124000, 52, 0, "window 64 after the fabric reset");
    wait_cycles(1500);
    stop_traffic();
    if (count_requests(KIND_PROBE_CODE, PROBE_AFTER, 24'h333000) != 0) bench_fail("probe with the old initial timeout");
    check_counters("fab_reset end", 1);
    check_connection(PROBE_AFTER, 4, "fab_reset end");

    // debug read across a fabric reset
    // Sends cycling over sixteen connections of one state macro keep its port from the walker
    // lane, so a state read of another connection there waits. The fabric reset drops that read,
    // and the next one, made while the first still waits, must answer with its own word.
    note("debug read across a fabric reset");
    send_packet(HELD, 24'h444000, 1, 4'h2, when);
    wait_settled(HELD);
    debug_read(DEBUG_STATE, PROBE_AFTER, expected);
    streaming = 1;
    passes = 0;
    fork
      begin
        while (streaming) begin
          tickets.delete();
          to_falling_edge();
          for (int k = 0; k < 16; k++) tickets.push_back(queue_send(STREAM_FIRST + 4 * k, 24'h450000 + passes, 1, k));
          foreach (tickets[k]) wait_send(tickets[k], when);
          passes++;
        end
      end
      begin
        wait_cycles(64);
        fork
          begin
            ahb_write_word(ADDR_DBG_ADDR, {18'd0, 2'(DEBUG_STATE), 12'(HELD)}, status);
            if (status != AHB_ABORTED) begin
              bench_fail($sformatf("state read under the send stream ended with status %0d before the fabric reset", status));
            end
          end
          begin
            wait_cycles(48);
            fab_reset_pulse(RESET_MIN_CORE_EDGES);
          end
        join
        wait_core_active();
        model.set_config(RESET_WINDOW, RESET_MULT, RESET_INIT);
        fork
          debug_read(DEBUG_STATE, PROBE_AFTER, data);
          begin
            wait_cycles(32);
            streaming = 0;
          end
        join
        if (data !== expected) begin
          bench_fail($sformatf("state read after a fabric reset returned %032h, expected %032h", data, expected));
        end
      end
    join
    to_falling_edge();
    for (int k = 0; k < 16; k++) void'(queue_ack(STREAM_FIRST + 4 * k, 24'h450000 + passes, 0, 0));
    send_ack(HELD, 24'h444001, 0, 0, when);
    wait_quiet();
    check_connection(PROBE_AFTER, 4, "after the debug read across a fabric reset");
    check_counters("debug read across a fabric reset", 1);

    // accesses at the first edges after a fabric reset
    // A core register read and a DBG_ADDR write answer ERROR there, and the write is not
    // stored. A configuration write is local and is stored.
    note("first edges after a fabric reset");
    expect_read(ADDR_FREE, 32'(NUM_RECORDS - model.outstanding), "FREE_COUNT before a fabric reset");
    fab_reset_from_edge(0);
    ahb_transfer(1'b0, ADDR_SENDS, '0, value, status, 1'b1);
    if (status != AHB_ERROR) begin
      bench_fail($sformatf("CNT_SENDS read at the first edge after a fabric reset: status %0d data %08h, expected an ERROR response",
                           status, value));
    end
    wait_core_active();
    model.set_config(RESET_WINDOW, RESET_MULT, RESET_INIT);
    expect_read(ADDR_SENDS, 32'(model.sends), "CNT_SENDS after a fabric reset");
    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      fab_reset_from_edge(edge_index);
      ahb_transfer(1'b1, ADDR_DBG_ADDR, {18'd0, 2'(DEBUG_STATE), 12'(PROBE_AFTER)}, value, status, 1'b1);
      if (status != AHB_ERROR) begin
        bench_fail($sformatf("DBG_ADDR write at edge %0d after a fabric reset: status %0d, expected an ERROR response",
                             edge_index + 1, status));
      end
      expect_read(ADDR_DBG_ADDR, 0, $sformatf("DBG_ADDR after a write at edge %0d after a fabric reset", edge_index + 1));
      wait_core_active();
      model.set_config(RESET_WINDOW, RESET_MULT, RESET_INIT);
    end
    fab_reset_from_edge(0);
    ahb_transfer(1'b1, ADDR_WINDOW, 32'd48, value, status, 1'b1);
    if (status != AHB_OKAY) bench_fail($sformatf("REORDER_WINDOW write at the first edge after a fabric reset: status %0d", status));
    expect_read(ADDR_WINDOW, 48, "REORDER_WINDOW written at the first edge after a fabric reset");
    wait_config_idle();
    model.set_config(48, RESET_MULT, RESET_INIT);
    gap_check(GAP_AFTER, 24'h125000, 56, 1, "window written at the first edge after a fabric reset");
    configure(RESET_WINDOW, RESET_MULT, RESET_INIT);
    check_counters("fab_reset end", 1);
  endtask

  // Fabric reset of five fabric cycles, the minimum on that clock's edges, released just after
  // an edge. The caller's immediate transfer then has its address phase at the given edge
  // (0 for the first edge at which fab_rst_n is high).
  task automatic fab_reset_from_edge(int edge_index);
    @(posedge fab_clk);
    #(0.4);
    fab_rst_n = 1'b0;
    model.widen_config(RESET_MULT, RESET_INIT);
    repeat (5) @(posedge fab_clk);
    #(0.4);
    fab_rst_n = 1'b1;
    repeat (edge_index) @(posedge fab_clk);
    if (edge_index != 0) #(0.4);
  endtask

  // RESETS AT MINIMUM LENGTH
  task automatic fab_reset_pulse(int edges);
    @(posedge core_clk);
    #(0.3);
    fab_rst_n = 1'b0;
    model.widen_config(RESET_MULT, RESET_INIT);
    repeat (edges) @(posedge core_clk);
    #(0.3);
    fab_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(int edges);
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    model.core_reset(cycle);
    if (traffic != null) traffic.core_reset();
    repeat (edges) @(posedge core_clk);
    #(0.3);
    fab_rst_n = 1'b1;
    release_core();
  endtask

  task automatic after_core_reset(string where, bit fabric_reset_too = 0);
    bit was_sending;
    was_sending = (traffic != null) && traffic.sending;
    if (traffic != null) traffic.sending = 0;
    wait_core_active();
    wait_cycles(16);
    check_counters(where, 0);
    if (fabric_reset_too) check_config_reset_values(where);
    calibrate_time();
    if (traffic != null) traffic.sending = was_sending;
  endtask

  task automatic test_resets();
    localparam int GAP_BASE = 900;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] earlier;
    int status;
    int gap_id;
    int unsigned gap_psn;
    longint when;

    watchdog_cycles = 150000;

    // both resets together at minimum length from power-up
    power_up(RESET_MIN_CORE_EDGES);
    wait_core_active();
    check_config_reset_values("after a minimum power-up reset");
    check_counters("after a minimum power-up reset");
    calibrate_time();
    model.contention_cycles = 32;

    // random state, then the core reset alone
    start_traffic(32, 11, 37, 90, 0, 700, 3);
    lrq_mode = 2;
    lrq_low_per_mille = 50;
    wait_cycles(1200);
    core_reset_pulse(RESET_MIN_CORE_EDGES);
    after_core_reset("after a minimum core reset");
    wait_cycles(600);

    // fabric reset alone, traffic running
    write_ok(ADDR_WINDOW, 48);
    wait_config_idle();
    fab_reset_pulse(RESET_MIN_CORE_EDGES);
    away_from_fabric_edge();
    ahb_transfer(1'b0, ADDR_WINDOW, '0, value, status, 1'b1);
    if (status != AHB_OKAY || value !== RESET_WINDOW) bench_fail("REORDER_WINDOW not back to its reset value");
    check_config_reset_values("after a minimum fabric reset");
    wait_config_idle();
    model.set_config(RESET_WINDOW, RESET_MULT, RESET_INIT);
    wait_cycles(600);

    // both together, traffic running
    both_reset_pulse(RESET_MIN_CORE_EDGES);
    after_core_reset("after both minimum resets", 1);
    wait_cycles(600);
    stop_traffic();
    lrq_mode = 0;
    check_counters("after traffic", 0);

    // a core reset in each core cycle of a configuration transfer
    note("core reset sweep");
    gap_id = GAP_BASE;
    gap_psn = 24'h400000;
    for (int offset = 0; offset < 24; offset++) begin
      written = (offset % 2 == 0) ? 8 : 20;
      write_ok(ADDR_WINDOW, written);
      repeat (offset) @(posedge core_clk);
      core_reset_pulse(RESET_MIN_CORE_EDGES);
      wait_core_active();
      wait_config_idle();
      expect_read(ADDR_WINDOW, written, $sformatf("REORDER_WINDOW after a core reset at offset %0d", offset));
      model.set_config(written, RESET_MULT, RESET_INIT);
      gap_check(gap_id, gap_psn, 32, 1, $sformatf("core reset at offset %0d of a transfer", offset));
      gap_psn += 16;
    end

    // a fabric reset in each fabric cycle of a configuration transfer
    note("fabric reset sweep");
    calibrate_time();
    for (int offset = 0; offset < 14; offset++) begin
      written = (offset % 2 == 0) ? 8 : 20;
      write_ok(ADDR_WINDOW, written);
      model.set_config(written, RESET_MULT, RESET_INIT);
      repeat (offset) @(posedge fab_clk);
      fab_reset_pulse(RESET_MIN_CORE_EDGES);
      wait_config_idle();
      expect_read(ADDR_WINDOW, RESET_WINDOW, $sformatf("REORDER_WINDOW after a fabric reset at offset %0d", offset));
      model.set_config(RESET_WINDOW, RESET_MULT, RESET_INIT);
      gap_check(gap_id + 1, gap_psn, 32, 0, $sformatf("fabric reset at offset %0d of a transfer", offset));
      gap_psn += 16;
    end

    // a core reset in each cycle of a counter read, which may end either way but never hangs
    note("read sweep");
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          ahb_read_word(ADDR_SENDS, value, status);
          if (status != AHB_OKAY && status != AHB_ERROR) bench_fail("counter read lost in a core reset");
        end
        begin
          repeat (offset) @(posedge core_clk);
          core_reset_pulse(RESET_MIN_CORE_EDGES);
        end
      join
      wait_core_active();
      expect_read(ADDR_SENDS, 0, "CNT_SENDS after a core reset");
    end
    calibrate_time();
    gap_check(gap_id + 2, gap_psn, 32, 0, "window after the read sweep");

    // a core reset in each cycle of a state read: a write answered ERROR leaves DBG_ADDR alone
    note("debug address sweep");
    for (int offset = 0; offset < 12; offset++) begin
      earlier = {18'd0, 2'(DEBUG_STATE), 12'(12'h100 + offset)};
      written = {18'd0, 2'(DEBUG_STATE), 12'(12'h200 + offset)};
      write_ok(ADDR_DBG_ADDR, earlier);
      fork
        ahb_write_word(ADDR_DBG_ADDR, written, status);
        begin
          do @(posedge fab_clk); while (!(ahb_sel && ahb_trans[1] && ahb_ready === 1'b1));
          repeat (offset) @(posedge core_clk);
          core_reset_pulse(RESET_MIN_CORE_EDGES);
        end
      join
      read_ok(ADDR_DBG_ADDR, value);
      if (status == AHB_ERROR && value !== earlier) begin
        bench_fail($sformatf("DBG_ADDR reads %08h after a write answered ERROR, %0d core cycles before a core reset, expected %08h",
                             value, offset, earlier));
      end else if (status == AHB_OKAY && value !== written) begin
        bench_fail($sformatf("DBG_ADDR reads %08h after a write answered OKAY, expected %08h", value, written));
      end else if (status != AHB_OKAY && status != AHB_ERROR) begin
        bench_fail($sformatf("DBG_ADDR write %0d core cycles before a core reset ended with status %0d", offset, status));
      end
      wait_core_active();
    end
    calibrate_time();

    // test mode passes the reset input to the logic without the synchronizer
    note("test mode");
    test_mode = 1'b1;
    core_reset_pulse(RESET_MIN_CORE_EDGES);
    after_core_reset("after a core reset in test mode");
    gap_check(gap_id + 3, gap_psn + 16, 32, 0, "window after a core reset in test mode");
    test_mode = 1'b0;
    check_counters("resets end");
  endtask

  // FULL SCOREBOARD
  // Lossy lists of the full run. Their loss requests fill the request FIFO twice, and each entry
  // holds the inverse of its first request's connection, PSN and tag the second time.
  localparam int FILL_IDS[FIFO_DEPTH] = '{10'h0AA, 10'h3AA, 10'h033, 10'h333, 10'h03C, 10'h33C, 10'h069, 10'h369,
                                          10'h05A, 10'h35A, 10'h1AA, 10'h22A, 10'h233, 10'h1B3, 10'h1E1, 10'h24B};

  function automatic int lossy_id(int k);
    if (k < FIFO_DEPTH) return FILL_IDS[k];
    return NUM_CONNECTIONS - 1 - FILL_IDS[k - FIFO_DEPTH];
  endfunction

  function automatic int unsigned lossy_psn(int k);
    int unsigned pattern;
    pattern = (24'h5A3C96 ^ (24'h111111 * (k % FIFO_DEPTH))) & PSN_MASK;
    if (k < FIFO_DEPTH) return pattern;
    return ~pattern & PSN_MASK;
  endfunction

  function automatic int unsigned lossy_tag(int k);
    if (k < FIFO_DEPTH) return k;
    return 15 - (k - FIFO_DEPTH);
  endfunction

  task automatic test_full();
    localparam int LOSSY = 2 * FIFO_DEPTH;
    localparam int FIRST_ZERO = 1005;
    localparam int OUTAGE = 1001;
    int ids[$];
    int unsigned bases[$];
    int tag_offsets[$];
    int ticket;
    int extra_tickets[$];
    int ack_tickets[$];
    longint when;
    int unsigned base;
    conn_state_t state;

    watchdog_cycles = 150000;

    // The largest probe multiplier keeps every probe beyond the time the request port is closed.
    bring_up(RESET_WINDOW, 15, RESET_INIT);
    model.contention_cycles = 64;

    // every record outstanding with the request port closed
    lrq_mode = 1;
    for (int k = 0; k < LOSSY; k++) begin
      ids.push_back(lossy_id(k));
      bases.push_back((lossy_psn(k) - 2) & PSN_MASK);
      tag_offsets.push_back(lossy_tag(k) - 2);
    end
    for (int id = 0; ids.size() < 512; id++) begin
      if (id inside {ids}) continue;
      bases.push_back(24'h010000 * (ids.size() % 200));
      tag_offsets.push_back(ids.size());
      ids.push_back(id);
    end
    to_falling_edge();
    for (int j = 0; j < 8; j++) begin
      foreach (ids[k]) ticket = queue_send(ids[k], bases[k] + j, 0, j + tag_offsets[k]);
    end
    wait_send(ticket, when, 10000);
    for (int k = 0; k < 200; k++) extra_tickets.push_back(queue_send(600 + k, 24'h500000, 0, k));
    wait_cycles(64);
    if (send_accepted.exists(extra_tickets[0])) bench_fail("a send was accepted with every record outstanding");
    expect_read(ADDR_FREE, 0, "FREE_COUNT with every record outstanding");

    // lossy connections lose their third packet; the others are acknowledged whole
    note("acknowledgments with the request port closed");
    for (int k = 0; k < 512; k++) begin
      base = bases[k];
      to_falling_edge();
      if (k < LOSSY) begin
        wait_cycles(100);
        ack_tickets.push_back(queue_ack(ids[k], base + 2, base + 3, 5));
      end else begin
        ack_tickets.push_back(queue_ack(ids[k], base + 8, 0, 0));
      end
    end
    foreach (ack_tickets[k]) wait_ack(ack_tickets[k], when, 2000);
    foreach (extra_tickets[k]) wait_send(extra_tickets[k], when, 2000);
    wait_cycles(200);
    if (model.losses != FIFO_DEPTH) bench_fail($sformatf("model queued %0d losses, expected %0d", model.losses, FIFO_DEPTH));
    check_counters("full with the request port closed", 1);
    read_state(ids[LOSSY - 1], state);
    if (state.loss_recheck !== 1'b1) bench_fail("loss_recheck not set after a skipped declaration");

    // open the request port, then repeat the skipped acknowledgments with it closed again, so
    // their declarations fill the FIFO a second time
    note("request port open");
    lrq_mode = 0;
    for (int k = 0; k < FIFO_DEPTH; k++) wait_request(KIND_LOSS_CODE, ids[k], bases[k] + 2, 500, when);
    wait_cycles(100);
    lrq_mode = 1;
    for (int k = FIFO_DEPTH; k < LOSSY; k++) begin
      if (count_requests(KIND_LOSS_CODE, ids[k], bases[k] + 2) != 0) bench_fail("a skipped declaration was made");
      send_ack(ids[k], bases[k] + 2, bases[k] + 3, 5, when);
    end
    wait_cycles(100);
    lrq_mode = 0;
    for (int k = FIFO_DEPTH; k < LOSSY; k++) wait_request(KIND_LOSS_CODE, ids[k], bases[k] + 2, 500, when);

    // resend what was declared
    for (int k = 0; k < LOSSY; k++) send_packet(ids[k], bases[k] + 2, 1, 4'hE, when);
    wait_cycles(100);
    for (int k = 0; k < LOSSY; k++) send_ack(ids[k], bases[k] + 8, 0, 0, when);
    for (int k = 0; k < 200; k++) send_ack(600 + k, 24'h500001, 0, 0, when);
    wait_quiet();
    check_counters("full after recovery", 1);
    check_connection(ids[LOSSY - 1], 4, "full after recovery");
    check_connection(ids[0], 4, "full after recovery");

    // PSN 0 lost on a new connection, and an outage answered by probes
    note("PSN 0 and outage");
    configure(RESET_WINDOW, RESET_MULT, 300);
    fork
      begin
        for (int k = 0; k < 6; k++) begin
          if (k != 0) send_packet(FIRST_ZERO, k, 0, k, when);
          else send_packet(FIRST_ZERO, 0, 0, 4'hA, when);
          wait_cycles(100);
        end
        send_ack(FIRST_ZERO, 0, 1, 3, when);
        wait_request(KIND_LOSS_CODE, FIRST_ZERO, 0, 500, when);
        send_packet(FIRST_ZERO, 0, 1, 4'hB, when);
        wait_cycles(200);
        send_ack(FIRST_ZERO, 6, 0, 0, when);
      end
      begin
        for (int k = 0; k < 5; k++) begin
          send_packet(OUTAGE, 24'h000100 + k, 0, k, when);
          wait_cycles(40);
        end
        wait_request(KIND_PROBE_CODE, OUTAGE, 24'h000100, 4000, when);
        send_packet(OUTAGE, 24'h000100, 1, 4'hC, when);
        wait_request(KIND_PROBE_CODE, OUTAGE, 24'h000101, 4000, when);
        send_packet(OUTAGE, 24'h000101, 1, 4'hD, when);
        wait_cycles(100);
        wait_probe_clear(OUTAGE);
        send_ack(OUTAGE, 24'h000100, 24'h000101, 1, when);
        for (int k = 2; k < 5; k++) begin
          wait_request(KIND_LOSS_CODE, OUTAGE, 24'h000100 + k, 500, when);
          send_packet(OUTAGE, 24'h000100 + k, 1, k, when);
        end
        wait_request(KIND_LOSS_CODE, OUTAGE, 24'h000100, 500, when);
        send_packet(OUTAGE, 24'h000100, 1, 4'hF, when);
        wait_cycles(200);
        wait_probe_clear(OUTAGE);
        send_ack(OUTAGE, 24'h000105, 0, 0, when);
      end
    join
    wait_quiet();
    check_connection(FIRST_ZERO, 4, "PSN 0 lost");
    check_connection(OUTAGE, 4, "outage");
    check_counters("after the outage", 1);

    configure(RESET_WINDOW, 15, RESET_INIT);
    bursts_into_three_banks();
    check_counters("after the bursts into three banks", 1);

    probe_with_fifo_full();
    check_counters("full end", 1);
  endtask

  // PROBE WITH THE REQUEST FIFO FULL
  // After a core reset no connection has an RTT sample. Loss requests fill the FIFO with the port
  // closed, and a connection then reaches its initial timeout. Its probe job must commit the
  // state unchanged, which rearms the deadline, so the probe comes one timeout later with the
  // port open, and not when it opens.
  localparam int SKIP_ID = 700;
  localparam int unsigned SKIP_PSN = 24'h7E1000;
  localparam int SKIP_INIT = 400;

  task automatic probe_with_fifo_full();
    int ids[$];
    int tickets[$];
    int ticket;
    longint when;
    longint skip_end;
    note("probe with the request FIFO full");
    core_reset_pulse(RESET_MIN_CORE_EDGES);
    after_core_reset("before the probe with the FIFO full");

    // each filler list loses its second packet, sent a reorder window before its third
    foreach (FILL_IDS[k]) ids.push_back(FILL_IDS[k]);
    for (int j = 0; j < 3; j++) begin
      to_falling_edge();
      foreach (ids[k]) ticket = queue_send(ids[k], 24'h7E0000 + j, 0, j);
      wait_send(ticket, when, 2000);
      wait_cycles(TICK_CYCLES * RESET_WINDOW * 2);
    end
    lrq_mode = 1;
    wait_cycles(100);
    to_falling_edge();
    foreach (ids[k]) tickets.push_back(queue_ack(ids[k], 24'h7E0001, 24'h7E0002, 1));
    foreach (tickets[k]) wait_ack(tickets[k], when, 2000);
    wait_cycles(300);
    if (model.fifo_expected != FIFO_DEPTH) bench_fail($sformatf("bench: %0d losses queued, expected %0d", model.fifo_expected, FIFO_DEPTH));

    // the probe is due while the FIFO is full
    configure(RESET_WINDOW, 15, SKIP_INIT);
    send_packet(SKIP_ID, SKIP_PSN, 0, 4'h7, when);
    skip_end = model.probe_latest(model.connection[SKIP_ID]);
    wait_until_cycle(skip_end + 64);
    if (model.connection[SKIP_ID].fire_lo <= skip_end) bench_fail("bench: the model kept the probe window of the full FIFO");
    lrq_mode = 0;
    foreach (ids[k]) wait_request(KIND_LOSS_CODE, ids[k], 24'h7E0001, 500, when);
    wait_request(KIND_PROBE_CODE, SKIP_ID, SKIP_PSN, TICK_CYCLES * SKIP_INIT * 2, when);
    if (count_requests(KIND_PROBE_CODE, SKIP_ID, SKIP_PSN) > 1) bench_fail("more than one probe after a full FIFO");
    check_connection(SKIP_ID, 1, "probe after a full FIFO");

    retire_lists(ids);
    wait_quiet();
    configure(RESET_WINDOW, 15, RESET_INIT);
  endtask

  // FREE RECORDS IN THREE BANKS
  // After a core reset the allocator hands out fresh rows bank after bank, so four sends to
  // every connection in turn leave each list in one bank. Freeing the lists of three banks
  // leaves free records only there. Bursts over three of the freed connections then run while
  // walks that retire nothing run on other lists, and after each burst no descriptor comes.
  // An acknowledgment of each list must still empty it, and every descriptor must be taken
  // while a record is free.
  localparam int THREE_BANKS[3] = '{3, 4, 5};
  localparam int LISTS_PER_BANK = 8;
  localparam int BANK_BURSTS = 4;
  localparam int BANK_BURST_SENDS = 24;
  localparam int WALKED_LISTS = 8;

  task automatic bursts_into_three_banks();
    int ids[$];
    int freed[$];
    int burst[$];
    int walked[$];
    int tickets[$];
    int unsigned next_psn[3];
    int ticket;
    int bank;
    int first_bank;
    longint when;
    conn_state_t state;
    note("bursts into three banks");
    core_reset_pulse(RESET_MIN_CORE_EDGES);
    after_core_reset("before the bursts into three banks");

    to_falling_edge();
    for (int j = 0; j < 4; j++) begin
      for (int id = 0; id < NUM_CONNECTIONS; id++) ticket = queue_send(id, 24'h7C0000 + 4 * id + j, 0, j);
    end
    for (int id = 0; id < NUM_CONNECTIONS; id++) ids.push_back(id);
    wait_send(ticket, when, 10000);
    wait_cycles(64);
    expect_read(ADDR_FREE, 0, "FREE_COUNT before the bursts into three banks");

    // lists whose head and tail are in the chosen banks
    read_state(0, state);
    first_bank = int'(state.head[3:0]);
    foreach (THREE_BANKS[b]) begin
      bank = 0;
      for (int id = (THREE_BANKS[b] - first_bank + 16) % 16; bank < LISTS_PER_BANK && id < NUM_CONNECTIONS; id += 16) begin
        read_state(id, state);
        if (state.head[3:0] != 4'(THREE_BANKS[b]) || state.tail[3:0] != 4'(THREE_BANKS[b])) continue;
        freed.push_back(id);
        bank++;
      end
    end
    retire_lists(freed);
    expect_read(ADDR_FREE, 32'(4 * freed.size()), "FREE_COUNT with free records in three banks");

    burst = freed[0:2];
    foreach (burst[k]) next_psn[k] = 24'h7D0000 + 24'h1000 * k;
    stall_watch = 1;
    for (int r = 0; r < BANK_BURSTS; r++) begin
      walked.delete();
      for (int id = 512 + WALKED_LISTS * r; walked.size() < WALKED_LISTS; id++) begin
        if (!(id inside {freed})) walked.push_back(id);
      end
      tickets.delete();
      to_falling_edge();
      for (int k = 0; k < BANK_BURST_SENDS + r; k++) begin
        tickets.push_back(queue_send(burst[k % 3], next_psn[k % 3], 0, k));
        next_psn[k % 3]++;
      end
      foreach (walked[w]) void'(queue_ack(walked[w], 24'h7C0000 + 4 * walked[w], 0, 0));
      while (!send_accepted.exists(tickets[tickets.size() - 1]) && !send_deadlock) begin
        @(negedge core_clk);
      end
      if (send_deadlock) begin
        bench_fail($sformatf("burst %0d into three banks stopped with records free, and only a reset starts the send path again", r));
        finish_run();
      end
      wait_cycles(100);
      retire_lists(burst);
      foreach (burst[k]) check_connection(burst[k], 1, $sformatf("burst %0d into three banks acknowledged", r));
      expect_read(ADDR_FREE, 32'(NUM_RECORDS - model.outstanding), $sformatf("FREE_COUNT after burst %0d into three banks", r));
    end
    stall_watch = 0;
    retire_lists(ids);
  endtask

  // HOT CONNECTION
  localparam int FOLLOW_RECORDS = 24;
  localparam int FOLLOW_LENGTHS[WALKERS] = '{11, 13, 14, 7, 13, 14, 7, 11};
  localparam int ALL_WALKERS_BOUND = 4 * WALKERS;

  // lists of the follow-on case, clear of the hot run's traffic (every fifth connection)
  function automatic int follow_id(int w);
    return 401 + w + w / 4;
  endfunction

  task automatic test_hot();
    localparam int HOT = 7;
    localparam int MERGED = 301;
    localparam int unsigned MERGE_BASE = 24'hFFFFFC;
    longint when;
    int tickets[$];
    longint merge_cycles[$];
    longint follow_cycles[$];
    int macro_ids[$];
    int streamed[$];

    watchdog_cycles = 60000;
    bring_up(RESET_WINDOW, 15, RESET_INIT);
    model.contention_cycles = 64;

    // every second send to one connection, acknowledged every fourth packet
    start_traffic(200, 20, 5, 100, 5, 1000, 4);
    traffic.add_connection(HOT, 100, 24'hFFFF00, 4);
    traffic.lossless[HOT] = 1;
    traffic.hot_id = HOT;
    wait_cycles(500);
    ack_watch = 1;
    wait_cycles(3000);
    ack_watch = 0;
    $display("FIGURE hot_ack_ready_longest_low %0d", ack_low_longest);
    stop_traffic();

    // merge rule: acknowledgments wait behind a long walk of one connection
    // The PSNs cross the wrap, so the merge compares PSNs with every bit set.
    note("merge rule");
    configure(2000, 15, RESET_INIT);
    to_falling_edge();
    for (int k = 0; k < 48; k++) tickets.push_back(queue_send(MERGED, MERGE_BASE + k, 1, k));
    foreach (tickets[k]) wait_send(tickets[k], when);
    wait_cycles(64);
    tickets.delete();

    // The first acknowledgment walks all 48 records (a resend is on the list), two cycles each.
    // The second waits in the follow-on entry and the third, whose range touches it, merges and
    // brings the later cumulative PSN, so the fourth is taken at once. The fourth cannot merge
    // (its range touches neither) and holds the input register until the walk ends, so the fifth
    // waits at least 48 cycles. Eight cycles cover the dispatcher's own pipeline.
    to_falling_edge();
    tickets.push_back(queue_ack(MERGED, MERGE_BASE, MERGE_BASE + 40, 2));
    tickets.push_back(queue_ack(MERGED, MERGE_BASE, MERGE_BASE + 5, 3));
    tickets.push_back(queue_ack(MERGED, MERGE_BASE + 2, MERGE_BASE + 8, 2));
    tickets.push_back(queue_ack(MERGED, MERGE_BASE, MERGE_BASE + 13, 2));
    tickets.push_back(queue_ack(MERGED, MERGE_BASE, MERGE_BASE + 1, 2));
    foreach (tickets[k]) begin
      wait_ack(tickets[k], when);
      merge_cycles.push_back(when);
    end
    $display("FIGURE merge_fourth_ack_cycles %0d", merge_cycles[3] - merge_cycles[0]);
    $display("FIGURE merge_fifth_ack_cycles %0d", merge_cycles[4] - merge_cycles[0]);
    if (merge_cycles[3] - merge_cycles[0] > 8) begin
      bench_fail($sformatf("acknowledgment with a touching range not merged: the next one waited %0d cycles",
                           merge_cycles[3] - merge_cycles[0]));
    end
    if (merge_cycles[4] - merge_cycles[0] < 48) begin
      bench_fail($sformatf("acknowledgment with a separate range merged: the next one waited only %0d cycles",
                           merge_cycles[4] - merge_cycles[0]));
    end
    wait_settled(MERGED);
    check_connection(MERGED, 48, "merge rule");
    send_ack(MERGED, MERGE_BASE + 48, 0, 0, when);
    wait_settled(MERGED);
    check_connection(MERGED, 4, "merge rule end");

    // follow-on entries of every walker
    // Walks that start on consecutive cycles go to the walkers in order, so the second
    // acknowledgment of each list waits in a different walker's entry. The range lengths set
    // and clear every length bit across the walkers. The records are resends, which give no RTT
    // sample, so no probe comes before the initial timeout.
    note("follow-on entries");
    tickets.delete();
    to_falling_edge();
    for (int w = 0; w < WALKERS; w++) begin
      for (int k = 0; k < FOLLOW_RECORDS; k++) begin
        tickets.push_back(queue_send(follow_id(w), 24'h5A0000 + 64 * w + k, 1, k));
      end
    end
    foreach (tickets[k]) wait_send(tickets[k], when);
    wait_cycles(64);
    tickets.delete();
    to_falling_edge();
    for (int w = 0; w < WALKERS; w++) tickets.push_back(queue_ack(follow_id(w), 24'h5A0008 + 64 * w, 0, 0));
    for (int w = 0; w < WALKERS; w++) begin
      tickets.push_back(queue_ack(follow_id(w), 24'h5A0008 + 64 * w, 24'h5A0009 + 64 * w, FOLLOW_LENGTHS[w]));
    end
    foreach (tickets[k]) begin
      wait_ack(tickets[k], when);
      follow_cycles.push_back(when);
    end

    // Each walk runs the whole list, two cycles a record. Every acknowledgment is taken before any
    // walk can end only if each walker took a first one and holds the second in its entry.
    $display("FIGURE all_walkers_ack_cycles %0d", follow_cycles[2 * WALKERS - 1] - follow_cycles[0]);
    if (follow_cycles[2 * WALKERS - 1] - follow_cycles[0] > ALL_WALKERS_BOUND) begin
      bench_fail($sformatf("%0d acknowledgments for %0d idle connections took %0d cycles, bound %0d", 2 * WALKERS, WALKERS,
                           follow_cycles[2 * WALKERS - 1] - follow_cycles[0], ALL_WALKERS_BOUND));
    end
    for (int w = 0; w < WALKERS; w++) wait_settled(follow_id(w));
    for (int w = 0; w < WALKERS; w++) begin
      check_connection(follow_id(w), FOLLOW_RECORDS, $sformatf("follow-on entry %0d", w));
    end
    for (int w = 0; w < WALKERS; w++) send_ack(follow_id(w), 24'h5A0000 + 64 * w + FOLLOW_RECORDS, 0, 0, when);
    for (int w = 0; w < WALKERS; w++) wait_settled(follow_id(w));
    check_counters("after the follow-on entries", 0);

    // walks beside send streams
    // Each walk declares a loss, and the stream runs on until the loss is due. Connections of
    // the hot run's traffic are left out, since a declared loss of theirs would be resent. The
    // model allows each walk the bound before its START. Each walk has a connection of its own.
    // On a reused connection the model takes the earlier walk and its retiring acknowledgment as a
    // possible merge, and the SRTT range that follows opens the probe window at once.
    note("walks beside send streams");
    configure(4, 15, RESET_INIT);
    model.contention_cycles = STREAM_WALK_BOUND;
    macro_ids_of(3, 19, macro_ids);
    streamed = macro_ids[0:0];
    walk_beside_stream(macro_ids[0], 24'h710000, streamed, "stream_own_walk");
    streamed = macro_ids[1:8];
    walk_beside_stream(macro_ids[17], 24'h720000, streamed, "stream_8_walk");
    streamed = macro_ids[1:16];
    walk_beside_stream(macro_ids[18], 24'h730000, streamed, "stream_16_walk");
    model.contention_cycles = 64;

    // walks and sends beside waiting state reads
    note("state reads beside streams");
    macro_ids_of(2, 1, streamed);
    macro_ids_of(1, 1, macro_ids);
    walk_beside_read(streamed[0], macro_ids[0], 24'h740000, 0, "read_free_walk");
    walk_beside_read(streamed[0], macro_ids[0], 24'h750000, 1, "read_waiting_walk");
    macro_ids_of(0, 4, streamed);
    sends_beside_reads(streamed, 24'h760000, 1000);
    configure(RESET_WINDOW, 15, RESET_INIT);
    check_counters("hot end", 0);
  endtask

  // Connections of one state macro from 600 on, outside the traffic
  task automatic macro_ids_of(int macro, int count, output int ids[$]);
    ids.delete();
    for (int id = 600 + macro; ids.size() < count; id += 4) begin
      if (traffic != null && traffic.owned[id]) continue;
      ids.push_back(id);
    end
  endtask

  // X holds an older record A and a newer B, ten ticks apart, so an acknowledgment of A's PSN
  // with a range of B declares A lost under a window of 4 ticks.
  task automatic prepare_pair(int id, int unsigned psn);
    longint when;
    send_packet(id, psn, 0, 4'h1, when);
    wait_cycles(TICK_CYCLES * 10);
    send_packet(id, psn + 1, 0, 4'h2, when);
    wait_settled(id);
  endtask

  // Waits up to the bound for the loss of A, then for it at all.
  task automatic loss_latency(int id, int unsigned psn, longint acked, int bound, string figure);
    longint seen;
    seen = -1;
    while (seen < 0 && cycle <= acked + bound) begin
      seen = request_cycle(KIND_LOSS_CODE, id, psn);
      if (seen < 0) @(negedge core_clk);
    end
    if (seen < 0) begin
      bench_fail($sformatf("%s: no loss request for connection %0d within %0d cycles of its acknowledgment", figure, id,
                           bound));
    end
  endtask

  task automatic loss_figure(int id, int unsigned psn, longint acked, string figure);
    longint seen;
    wait_request(KIND_LOSS_CODE, id, psn, 8000, seen);
    $display("FIGURE %s_cycles %0d", figure, seen - acked);
  endtask

  // From cycle 0 a descriptor is offered every cycle to the stream, and at cycle 500 X is
  // acknowledged. X belongs to the stream's state macro.
  task automatic walk_beside_stream(int id, int unsigned psn, int stream[$], string figure);
    int ticket;
    longint start;
    longint acked;
    prepare_pair(id, psn);
    foreach (stream[k]) stream_psn[stream[k]] = (stream[k] == id) ? psn + 2 : psn + 24'h100 * (k + 1);
    start = cycle;
    start_stream(stream);
    wait_until_cycle(start + 498);
    ticket = queue_ack(id, psn, psn + 1, 1);
    wait_ack(ticket, acked);
    loss_latency(id, psn, acked, STREAM_WALK_BOUND, figure);
    stop_stream();
    loss_figure(id, psn, acked, figure);
    if (!(id inside {stream})) stream.push_back(id);
    retire_lists(stream);
    check_connection(id, 4, figure);
  endtask

  // The stream runs over S from cycle 0. At cycle 500 a state read of S starts, when asked for,
  // and at cycle 700 X of another state macro is acknowledged.
  task automatic walk_beside_read(int stream_id, int id, int unsigned psn, bit reading, string figure);
    int ticket;
    int status;
    longint start;
    longint acked;
    int stream[$];
    prepare_pair(id, psn);
    stream_psn[stream_id] = psn + 24'h100;
    start = cycle;
    stream.push_back(stream_id);
    start_stream(stream);
    fork
      if (reading) begin
        wait_until_cycle(start + 500);
        ahb_write_word(ADDR_DBG_ADDR, {18'd0, 2'(DEBUG_STATE), 12'(stream_id)}, status);
        if (status != AHB_OKAY) bench_fail($sformatf("%s: state read of connection %0d gave status %0d", figure, stream_id, status));
      end
      begin
        wait_until_cycle(start + 698);
        ticket = queue_ack(id, psn, psn + 1, 1);
        wait_ack(ticket, acked);
        loss_latency(id, psn, acked, DEBUG_WALK_BOUND, figure);
        stop_stream();
      end
    join
    loss_figure(id, psn, acked, figure);
    stream.push_back(id);
    retire_lists(stream);
    check_connection(id, 4, figure);
  endtask

  // A stream over four connections of one state macro keeps one send a cycle while their
  // states are read back to back.
  task automatic sends_beside_reads(int ids[$], int unsigned psn, int count);
    int tickets[$];
    int status;
    longint first;
    longint last;
    bit sending;
    to_falling_edge();
    for (int k = 0; k < count; k++) tickets.push_back(queue_send(ids[k % 4], psn + k / 4, 0, k));
    sending = 1;
    fork
      begin
        wait_send(tickets[0], first);
        wait_send(tickets[count - 1], last);
        sending = 0;
      end
      for (int k = 0; sending; k++) begin
        ahb_write_word(ADDR_DBG_ADDR, {18'd0, 2'(DEBUG_STATE), 12'(ids[k % 4])}, status);
        if (status != AHB_OKAY) bench_fail($sformatf("state read of connection %0d gave status %0d", ids[k % 4], status));
      end
    join
    $display("FIGURE reads_beside_sends_per_kcycle %0d", count * 1000 / (last - first + 1));
    if (last - first + 1 > count + 2) begin
      bench_fail($sformatf("%0d sends over four connections of state macro %0d took %0d cycles beside state reads, bound %0d",
                           count, ids[0] % 4, last - first + 1, count + 2));
    end
    retire_lists(ids);
  endtask

  // RTT AND PROBES
  task automatic test_rtt();
    localparam int LONG_TRIP = 40;
    localparam int SILENT = 41;
    localparam int STEADY = 42;
    localparam int IDLE = 43;
    longint when;
    longint sent;
    longint probed;
    conn_state_t earlier;
    conn_state_t later;
    int unsigned psn;

    watchdog_cycles = 80000;
    bring_up(RESET_WINDOW, RESET_MULT, 600);
    model.contention_cycles = 4;

    send_packet(IDLE, 24'h900000, 0, 4'h1, when);
    wait_cycles(400);
    send_ack(IDLE, 24'h900001, 0, 0, when);
    fork
      // first sample on a long round trip, well inside the initial timeout
      begin
        longint sent;
        longint when;
        send_packet(LONG_TRIP, 24'h100000, 0, 4'h3, sent);
        wait_until_cycle(sent + 1600);
        send_ack(LONG_TRIP, 24'h100001, 0, 0, when);
        wait_settled(LONG_TRIP);
        check_connection(LONG_TRIP, 4, "first RTT sample");
      end

      // no acknowledgment: the probe waits for the initial timeout
      begin
        longint sent;
        longint probed;
        send_packet(SILENT, 24'h200000, 0, 4'h4, sent);
        wait_request(KIND_PROBE_CODE, SILENT, 24'h200000, 6000, probed);
        $display("FIGURE initial_probe_ticks %0d", (probed - sent) / TICK_CYCLES);
        if (probed - sent < TICK_CYCLES * 600) bench_fail("probe before the initial timeout");
        wait_settled(SILENT);
        check_connection(SILENT, 4, "initial timeout probe");
      end

      // steady round trips of 100 ticks, then tail loss and an earlier selective acknowledgment
      begin
        longint sent;
        longint when;
        longint probed;
        int unsigned psn;
        conn_state_t earlier;
        conn_state_t later;
        psn = 24'h300000;
        for (int k = 0; k < 4; k++) begin
          send_packet(STEADY, psn, 0, k, sent);
          wait_until_cycle(sent + 400);
          send_ack(STEADY, psn + 1, 0, 0, when);
          psn++;
          wait_settled(STEADY);
          check_connection(STEADY, 4, $sformatf("round trip %0d", k));
        end

        // tail loss: the last of four is lost and found by a probe
        for (int k = 0; k < 4; k++) begin
          send_packet(STEADY, psn + k, 0, 4 + k, sent);
          wait_cycles(8);
        end
        wait_until_cycle(sent + 400);
        send_ack(STEADY, psn + 3, 0, 0, when);
        wait_cycles(60);
        read_state(STEADY, earlier);
        wait_request(KIND_PROBE_CODE, STEADY, psn + 3, 6000, probed);
        send_packet(STEADY, psn + 3, 1, 4'hD, sent);
        wait_until_cycle(sent + 400);
        wait_probe_clear(STEADY);
        send_ack(STEADY, psn + 4, 0, 0, when);
        wait_settled(STEADY);
        read_state(STEADY, later);
        if (later.srtt !== earlier.srtt || later.rttvar !== earlier.rttvar) begin
          bench_fail($sformatf("RTT moved by the resend after a probe: srtt %0d to %0d", earlier.srtt, later.srtt));
        end
        check_connection(STEADY, 4, "after tail loss");
        psn = psn + 4;

        // earlier selective acknowledgment: the first of four is lost
        for (int k = 0; k < 4; k++) begin
          send_packet(STEADY, psn + k, 0, 8 + k, sent);
          wait_cycles(8);
        end
        wait_until_cycle(sent + 400);
        send_ack(STEADY, psn, psn + 1, 3, when);
        wait_cycles(60);
        read_state(STEADY, earlier);
        wait_request(KIND_PROBE_CODE, STEADY, psn, 6000, probed);
        send_packet(STEADY, psn, 1, 4'hE, sent);
        wait_until_cycle(sent + 400);
        wait_probe_clear(STEADY);
        send_ack(STEADY, psn + 4, 0, 0, when);
        wait_settled(STEADY);
        read_state(STEADY, later);
        if (later.srtt !== earlier.srtt || later.rttvar !== earlier.rttvar) begin
          bench_fail($sformatf("RTT sampled from records acknowledged selectively before: srtt %0d to %0d",
                               earlier.srtt, later.srtt));
        end
        check_connection(STEADY, 4, "after earlier selective acknowledgment");
      end
    join

    // A gap beyond half the 21-bit time range (4.7 ms) is too long to simulate. The idle
    // connection has waited some 2,000 ticks; the check is that its first send sets nat.
    psn = 24'h900001;
    send_packet(IDLE, psn, 0, 0, sent);
    wait_cycles(40);
    read_state(IDLE, later);
    if (later.nat !== model.tick_at(sent)) begin
      bench_fail($sformatf("send to an empty list left nat at %0d, send time %0d", later.nat, model.tick_at(sent)));
    end
    for (int k = 1; k < 10; k++) begin
      wait_until_cycle(sent + 48 * k);
      send_packet(IDLE, psn + k, 0, k, when);
      if (k == 3) send_ack(IDLE, psn + 2, psn + 3, 1, when);
      if (k == 5) send_ack(IDLE, psn + 2, psn + 3, 3, when);
    end
    send_ack(IDLE, psn + 2, psn + 3, 7, when);
    wait_request(KIND_LOSS_CODE, IDLE, psn + 2, 500, when);
    send_packet(IDLE, psn + 2, 1, 4'hF, when);
    wait_cycles(100);
    send_ack(IDLE, psn + 10, 0, 0, when);
    wait_settled(IDLE);
    check_connection(IDLE, 4, "after idle gap");
    tail_rule_samples();
    check_counters("rtt end", 1);
  endtask

  // TAIL RULE AND THE FIRST SAMPLE
  // A lone record X is acknowledged and a send to its connection is taken a few cycles later, so
  // the append reaches the pipeline between the walk's START and its tail-check COMMIT, and the
  // walker reads X again before it goes on at the new record. Each connection is fresh and quiet,
  // so walker 0 takes the walk, and X gives the first RTT sample. That sample belongs to X's own
  // deciding cycle, six cycles after the acknowledgment, and the re-read must not take another.
  // Two more cycles allow for the link's read-modify-write on X's bank.
  localparam int TAIL_RACE_FIRST = 200;
  localparam int TAIL_RACE_OFFSETS = 8;
  localparam int TAIL_RACE_PHASES = 3;
  localparam int TAIL_RACE_TRIP = 120;
  localparam int TAIL_RACE_DECIDE_LAST = 8;

  task automatic tail_rule_samples();
    int id;
    int ticket;
    int unsigned psn;
    int unsigned stime;
    longint sent;
    longint acked;
    longint when;
    longint sample_lo;
    longint sample_hi;
    int send_ticket;
    string where;
    conn_state_t state;
    record_t record;
    note("tail rule and the first sample");
    for (int k = 0; k < TAIL_RACE_OFFSETS * TAIL_RACE_PHASES; k++) begin
      id = TAIL_RACE_FIRST + k;
      psn = 24'h5E0000 + 16 * k;
      send_packet(id, psn, 0, k, sent);
      stime = model.connection[id].records[0].stime;
      wait_until_cycle(sent + TAIL_RACE_TRIP + k / TAIL_RACE_OFFSETS);
      to_falling_edge();
      ticket = queue_ack(id, psn + 1, 0, 0);
      wait_cycles(k % TAIL_RACE_OFFSETS);
      send_ticket = queue_send(id, psn + 1, 0, 4'hF);
      wait_ack(ticket, acked);
      wait_send(send_ticket, sent);
      where = $sformatf("tail rule with a send %0d cycles after the acknowledgment", sent - acked);
      wait_cycles(40);

      // The new record's deadline follows the short first sample, so the list is read and
      // emptied before its probe can come.
      read_state(id, state);
      sample_lo = time_sub(model.tick_at(acked + 2), stime);
      sample_hi = time_sub(model.tick_at(acked + TAIL_RACE_DECIDE_LAST), stime);
      if (state.rtt_valid !== 1'b1 || longint'(state.srtt) < (sample_lo << 3) || longint'(state.srtt) > (sample_hi << 3)) begin
        bench_fail($sformatf("%s: rtt_valid %0b srtt %0d, expected %0d..%0d", where, state.rtt_valid, state.srtt,
                             sample_lo << 3, sample_hi << 3));
      end
      if (state.list_valid !== 1'b1 || state.head !== state.tail) begin
        bench_fail($sformatf("%s: list_valid %0b head %0d tail %0d, expected the new record alone", where,
                             state.list_valid, state.head, state.tail));
      end else begin
        read_record(state.head, record);
        if (record.psn !== 24'(psn + 1) || record.next !== state.head || record.sacked || record.lost) begin
          bench_fail($sformatf("%s: head holds PSN %06h next %0d flags %0b%0b, expected PSN %06h alone", where,
                               record.psn, record.next, record.sacked, record.lost, psn + 1));
        end
      end
      send_ack(id, psn + 2, 0, 0, when);
    end
    for (int k = 0; k < TAIL_RACE_OFFSETS * TAIL_RACE_PHASES; k++) wait_settled(TAIL_RACE_FIRST + k);
    expect_read(ADDR_FREE, 32'(NUM_RECORDS - model.outstanding), "FREE_COUNT after the tail rule cases");
  endtask

  // PROBE DEADLINES
  task automatic test_deadline();
    localparam int QUEUED = 12'h0B4;      // lane 1 of word 44, deadline macro 0
    localparam int STREAM_FIRST = 130;
    localparam int STREAM_COUNT = 25;
    localparam int ROUNDS = 11;
    int xs[$];
    int ys[$];
    int all_ids[$];
    int tickets[$];
    longint when;
    longint start;
    longint acked;
    int id;
    int offset;
    int rows[4] = '{30, 41, 55, 60};      // lanes 2, 1, 3 and 0
    int unsigned head_psn;
    bit words[int];

    watchdog_cycles = 60000;
    bring_up(RESET_WINDOW, RESET_MULT, 256);

    // Up to sixteen lanes expire in one sweep and each probe takes a walker, so a probe may
    // leave up to 64 cycles after its sweep slot.
    model.contention_cycles = 64;

    // pairs on deadline macro 0: a commit rearms one while a send arms the other
    for (int k = 0; k < 12; k++) begin
      xs.push_back(4 * (2 * k + 1));
      ys.push_back(4 * (2 * k + 2));
    end
    xs.push_back(12'h0C8);
    ys.push_back(12'h0C9);
    start = cycle;
    foreach (ys[k]) begin
      send_packet(ys[k], 24'h600000 + 16 * k, 0, 1, when);
      send_packet(ys[k], 24'h600001 + 16 * k, 0, 2, when);
      wait_cycles(38);
    end
    foreach (ys[k]) begin
      wait_until_cycle(start + 800 + 40 * k);
      offset = k - 2;
      to_falling_edge();
      if (offset < 0) begin
        void'(queue_send(xs[k], 24'h700000 + 16 * k, 0, 3));
        wait_cycles(-offset);
        void'(queue_ack(ys[k], 24'h600001 + 16 * k, 0, 0));
      end else begin
        void'(queue_ack(ys[k], 24'h600001 + 16 * k, 0, 0));
        wait_cycles(offset);
        void'(queue_send(xs[k], 24'h700000 + 16 * k, 0, 3));
      end
    end

    // one record on 64 connections over every macro and lane
    for (int m = 0; m < 4; m++) begin
      for (int r = 0; r < 4; r++) begin
        for (int l = 0; l < 4; l++) begin
          id = m * 256 + rows[r] * 4 + l;
          all_ids.push_back(id);
          send_packet(id, 24'h800000 + id, 0, l, when);
          wait_cycles(3);
        end
      end
    end

    // an armed deadline cleared by an acknowledgment never probes
    send_packet(12'h3E0, 24'h810000, 0, 0, when);
    wait_cycles(100);
    send_ack(12'h3E0, 24'h810001, 0, 0, when);

    // every probe must come in its window
    note("waiting for probes");
    foreach (xs[k]) wait_request(KIND_PROBE_CODE, xs[k], 24'h700000 + 16 * k, 6000, when);
    foreach (ys[k]) wait_request(KIND_PROBE_CODE, ys[k], 24'h600001 + 16 * k, 6000, when);
    foreach (all_ids[k]) wait_request(KIND_PROBE_CODE, all_ids[k], 24'h800000 + all_ids[k], 6000, when);
    wait_quiet();
    foreach (all_ids[k]) words[deadline_word_of(all_ids[k])] = 1;
    foreach (xs[k]) words[deadline_word_of(xs[k])] = 1;
    foreach (ys[k]) words[deadline_word_of(ys[k])] = 1;
    words[deadline_word_of(12'h3E0)] = 1;
    foreach (words[w]) check_deadline_word(w, "after probes");

    // commit rearm behind a send stream
    // The connection's own probe comes first, so the sweep's last disarm was for this lane. In
    // each round a send stream arms one lane of the macro a cycle, and the commit for this
    // connection joins it in mid-stream. A round makes 27 deadline writes to the macro, a count
    // prime to the write queue's depth, so over eleven rounds the commit waits in every place of
    // the queue. Every packet here is a resend, so no RTT sample shortens the initial timeout.
    note("commit rearm behind sends");
    send_packet(QUEUED, 24'hE00000, 1, 0, when);
    wait_request(KIND_PROBE_CODE, QUEUED, 24'hE00000, 6000, when);
    wait_settled(QUEUED);
    configure(RESET_WINDOW, RESET_MULT, RESET_INIT);
    head_psn = 24'hE00001;
    send_packet(QUEUED, head_psn, 1, 1, when);
    send_packet(QUEUED, head_psn + 1, 1, 2, when);
    for (int round = 0; round < ROUNDS; round++) begin
      tickets.delete();
      to_falling_edge();
      for (int k = 0; k < STREAM_COUNT; k++) begin
        tickets.push_back(queue_send(STREAM_FIRST + k, 24'hE10000 + round, 1, k));
      end
      void'(queue_ack(QUEUED, head_psn + 1, 0, 0));
      foreach (tickets[k]) wait_send(tickets[k], when);
      check_deadline_word(deadline_word_of(QUEUED), $sformatf("commit rearm in round %0d", round));
      head_psn++;
      send_packet(QUEUED, head_psn + 1, 1, 3, when);
    end
    to_falling_edge();
    for (int k = 0; k < STREAM_COUNT; k++) void'(queue_ack(STREAM_FIRST + k, 24'hE10000 + ROUNDS, 0, 0));
    send_ack(QUEUED, head_psn + 2, 0, 0, when);
    wait_quiet();
    check_counters("after the commit rearms", 1);
    stream_over_deadline_macro();
    merges_beside_sends();
    check_counters("deadline end", 1);
  endtask

  // STREAM OVER ONE DEADLINE MACRO
  // Connections 0 to 255 share deadline macro 0 and spread over the four state macros. Every
  // fourth cycle one of them, in turn, is acknowledged up to what it sent 300 cycles before,
  // so every send and every commit rearms a deadline in that macro.
  localparam int MACRO_STREAM_TRIP = 300;
  localparam int MACRO_STREAM_WARM_UP = 600;
  localparam int MACRO_STREAM_WINDOW = 3000;

  task automatic stream_over_deadline_macro();
    int ids[$];
    int id;
    int figure;
    int unsigned cum;
    bit covered;
    bit acking;
    longint window_start;
    longint sends_start;
    note("stream over one deadline macro");
    configure(RESET_WINDOW, 15, RESET_INIT);
    for (id = 0; id < 256; id++) begin
      ids.push_back(id);
      stream_psn[id] = 24'h3A0000 + 24'h100 * id;
    end
    start_stream(ids, 1);
    acking = 1;
    fork
      for (int turn = 0; acking; turn++) begin
        wait_cycles(4);
        id = turn % 256;
        covered = 0;
        while (stream_log[id].size() != 0 && stream_log[id][0].cycle <= cycle - MACRO_STREAM_TRIP) begin
          cum = psn_add(stream_log[id][0].psn, 1);
          void'(stream_log[id].pop_front());
          covered = 1;
        end
        if (covered) void'(queue_ack(id, cum, 0, 0));
      end
      begin
        wait_cycles(MACRO_STREAM_WARM_UP);
        window_start = cycle;
        sends_start = sends_accepted;
        wait_cycles(MACRO_STREAM_WINDOW);
        figure = int'((sends_accepted - sends_start) * 1000 / (cycle - window_start));
        acking = 0;
      end
    join
    $display("FIGURE deadline_macro_sends_per_kcycle %0d", figure);
    if (figure < WORKLOAD_TARGET) begin
      bench_fail($sformatf("stream over deadline macro 0: %0d sends per 1,000 cycles, target %0d", figure, WORKLOAD_TARGET));
    end
    while (directed_acks.size() != 0 || offering_ack) @(negedge core_clk);
    stop_stream();
    retire_lists(ids);
    check_deadline_word(deadline_word_of(ids[0]), "after the stream over one deadline macro");
    check_deadline_word(deadline_word_of(ids[255]), "after the stream over one deadline macro");
  endtask

  // DEADLINE MERGES BESIDE A SEND STREAM
  // Every connection here is in deadline macro 0, and every packet is a resend, so no probe comes.
  // X's lone record is acknowledged at cycle 0 and Z is acknowledged at cycle -2 without retiring
  // anything. V takes two sends and X one just after its acknowledgment, so X's commit rearms its
  // deadline while the rearm of X's append still waits in the queue behind Z's, and the two merge.
  // A stream over three more connections follows, and commits of Y1 and Y2 join it. Counted with
  // that merge, the queue keeps the six free entries that it needs and never holds the pipeline,
  // and no walker operation of the macro waits for a turn, so every descriptor is taken at once.
  // The queue's entries are used in rotation, so filler sends between the cases move the entry in
  // which the merge happens. Each group of ten cases adds a fixed number of fillers, from one to
  // four, so at least one group steps by a count prime to ten and meets every entry.
  localparam int MERGE_FIRST = 512;
  localparam int MERGE_FILLER = 1016;
  localparam int MERGE_STREAM_SENDS = 12;
  localparam int MERGE_STREAM_START = 6;
  localparam int MERGE_GROUPS = 4;

  task automatic merges_beside_sends();
    int x;
    int y1;
    int y2;
    int z;
    int v;
    int stream[3];
    int ids[$];
    int fill;
    int unsigned psn;
    longint when;
    longint start;
    longint stalls_before;
    note("deadline merges beside a send stream");
    psn = 24'h3C0000;
    for (int round = 0; round < 10 * MERGE_GROUPS; round++) begin
      fill = 1 + round / 10;
      x = MERGE_FIRST + 32 * (round % 15);
      y1 = x + 4;
      y2 = x + 8;
      z = x + 12;
      v = x + 16;
      for (int k = 0; k < 3; k++) stream[k] = x + 20 + 4 * k;
      for (int e = 0; e < fill; e++) begin
        send_packet(MERGE_FILLER, psn, 1, 0, when);
        psn++;
        wait_cycles(3);
      end
      send_packet(x, psn, 1, 1, when);
      send_packet(z, psn + 1, 1, 2, when);
      send_packet(y1, psn + 1, 1, 2, when);
      send_packet(y2, psn + 1, 1, 2, when);
      wait_cycles(60);
      start = cycle + 20;
      stalls_before = stalls_since_release;
      for (int t = -2; t < MERGE_STREAM_START + MERGE_STREAM_SENDS; t++) begin
        wait_until_cycle(start + t - 1);
        if (t == -2) void'(queue_ack(z, psn + 1, 0, 0));
        if (t == 0) void'(queue_ack(x, psn + 1, 0, 0));
        if (t == 0) void'(queue_ack(y1, psn + 1, 0, 0));
        if (t == 1) void'(queue_ack(y2, psn + 1, 0, 0));
        if (t == 4 || t == 5) void'(queue_send(v, psn + 2 + t, 1, 4));
        if (t == 5) void'(queue_send(x, psn + 2, 1, 3));
        if (t >= MERGE_STREAM_START) void'(queue_send(stream[(t - MERGE_STREAM_START) % 3], psn + 3 + t, 1, 5));
      end
      wait_cycles(40);
      if (stalls_since_release != stalls_before) begin
        bench_fail($sformatf("deadline merges beside a send stream, round %0d: descriptors waited %0d cycles", round,
                             stalls_since_release - stalls_before));
      end
      ids = '{x, y1, y2, z, v, stream[0], stream[1], stream[2], MERGE_FILLER};
      retire_lists(ids);
      psn += 64;
    end
  endtask

  // RESEND BEHIND A LONE TAIL
  // Each X holds record A (PSN 1000) from well before. With a stream on three other
  // connections keeping the link port busy, a resend R (PSN 990) is taken for X, and one to
  // three cycles later an acknowledgment of PSN 1000, which covers R and not A. R must be
  // marked, its send time becomes the newest acknowledged one, and A is declared lost.
  localparam int RACE_CASES = 40;
  localparam int RACE_FIRST = 800;
  localparam int RACE_STREAM[3] = '{900, 901, 902};

  task automatic resend_behind_tail();
    int ticket;
    int ack_ticket;
    int stream[$];
    longint sent;
    longint acked;
    int delay;
    note("resends behind a lone tail");
    to_falling_edge();
    for (int k = 0; k < RACE_CASES; k++) ticket = queue_send(RACE_FIRST + k, 1000, 0, k);
    wait_send(ticket, sent);
    wait_cycles(TICK_CYCLES * RESET_WINDOW + 200);
    foreach (RACE_STREAM[k]) begin
      stream.push_back(RACE_STREAM[k]);
      stream_psn[RACE_STREAM[k]] = 24'h780000 + 24'h1000 * k;
    end
    start_stream(stream);
    for (int k = 0; k < RACE_CASES; k++) begin
      wait_cycles(6 + (7 * k) % 17);
      delay = 1 + k % 3;
      ticket = queue_send(RACE_FIRST + k, 990, 1, 4'hA);
      ack_release_ticket = ticket;
      ack_release_delay = delay;
      ack_release_cycle = NEVER;
      ack_ticket = queue_ack(RACE_FIRST + k, 1000, 0, 0);
      wait_ack(ack_ticket, acked);
      wait_send(ticket, sent);
      if (acked - sent != delay) begin
        bench_fail($sformatf("resend behind a lone tail, case %0d: acknowledgment taken %0d cycles after the resend, expected %0d",
                             k, acked - sent, delay));
      end
    end
    stop_stream();
    for (int k = 0; k < RACE_CASES; k++) begin
      wait_settled(RACE_FIRST + k);
      check_connection(RACE_FIRST + k, 2, $sformatf("resend behind a lone tail, case %0d", k));
    end
    for (int k = 0; k < RACE_CASES; k++) stream.push_back(RACE_FIRST + k);
    retire_lists(stream);
  endtask

  // BURSTS AND RECORD 4095
  function automatic int racing_id(int offset_index, int w);
    return 400 + WALKERS * offset_index + w;
  endfunction

  task automatic test_burst();
    localparam int BURST = 77;
    localparam int STREAM_FIRST = 640;           // deadline macro 2
    localparam int STREAM_SENDS = 256;
    localparam int STREAM_WIDTHS[2] = '{4, 16};
    localparam int STREAM_CYCLES[2] = '{1, 2};   // per send
    localparam int BESIDE_IDS[6] = '{16, 18, 19, 48, 50, 51};   // deadline macro 0, not state macro 1
    int tickets[$];
    longint first;
    longint last;
    longint when;
    longint stalls;
    int offset;
    record_t record;
    conn_state_t state;
    int owner;
    int position;
    int spare_owner;
    int target;
    bit found;
    int unsigned target_psn;

    watchdog_cycles = 80000;
    bring_up(RESET_WINDOW, 15, RESET_INIT);
    model.contention_cycles = 16;

    // one connection at one send per cycle
    // Other connections of its deadline macro, in other state macros, are acknowledged during the
    // burst, so their rearms share the deadline write queue with the burst's own. The burst must
    // still run at one send a cycle.
    to_falling_edge();
    for (int c = 0; c < 6; c++) begin
      for (int r = 0; r < 6; r++) tickets.push_back(queue_send(BESIDE_IDS[c], 24'hA80000 + 16 * c + r, 0, r));
    end
    foreach (tickets[k]) wait_send(tickets[k], when);
    wait_cycles(40);
    tickets.delete();
    to_falling_edge();
    for (int k = 0; k < 512; k++) tickets.push_back(queue_send(BURST, 24'hA00000 + k, 0, k));
    fork
      begin
        wait_send(tickets[0], first);
        wait_send(tickets[511], last);
      end
      begin
        for (int a = 0; a < 30; a++) begin
          wait_cycles(16);
          void'(queue_ack(BESIDE_IDS[a % 6], 24'hA80001 + 16 * (a % 6) + a / 6, 0, 0));
        end
      end
    join
    // Two cycles allow for the first link of the burst; the bypass must carry the rest.
    stalls = last - first + 1 - 512;
    $display("FIGURE burst_sends_per_kcycle %0d", 512 * 1000 / (last - first + 1));
    if (stalls > 2) bench_fail($sformatf("one-connection burst stalled %0d cycles", stalls));
    wait_cycles(64);
    check_connection(BURST, 32, "burst");
    for (int c = 0; c < 6; c++) check_connection(BESIDE_IDS[c], 2, "acknowledged beside the burst");
    tickets.delete();
    to_falling_edge();
    for (int c = 0; c < 6; c++) tickets.push_back(queue_ack(BESIDE_IDS[c], 24'hA80006 + 16 * c, 0, 0));
    foreach (tickets[k]) wait_ack(tickets[k], when);
    for (int k = 1; k <= 8; k++) begin
      send_ack(BURST, 24'hA00000 + 64 * k, 0, 0, when);
      wait_cycles(100);
    end
    wait_settled(BURST);
    check_connection(BURST, 4, "burst acknowledged");

    // both lanes on one connection: an acknowledgment empties the list as a send arrives
    // Each offset runs on eight connections at once. Their acknowledgments and sends are taken on
    // consecutive cycles, so every walker meets the race at the same offset, and each of them
    // sees the tail rule find the append first at some offset. The first record is a resend, so
    // no RTT sample brings a probe before the checks end.
    for (int k = 0; k < 16; k++) begin
      offset = k - 3;
      tickets.delete();
      to_falling_edge();
      for (int w = 0; w < WALKERS; w++) tickets.push_back(queue_send(racing_id(k, w), 24'hB00000, 1, 1));
      foreach (tickets[t]) wait_send(tickets[t], when);
      wait_cycles(60);
      to_falling_edge();
      if (offset < 0) begin
        for (int w = 0; w < WALKERS; w++) void'(queue_send(racing_id(k, w), 24'hB00001, 0, 2));
        wait_cycles(-offset);
        for (int w = 0; w < WALKERS; w++) void'(queue_ack(racing_id(k, w), 24'hB00001, 0, 0));
      end else begin
        for (int w = 0; w < WALKERS; w++) void'(queue_ack(racing_id(k, w), 24'hB00001, 0, 0));
        wait_cycles(offset);
        for (int w = 0; w < WALKERS; w++) void'(queue_send(racing_id(k, w), 24'hB00001, 0, 2));
      end
      wait_cycles(40);
      for (int w = 0; w < WALKERS; w++) begin
        check_connection(racing_id(k, w), 4, $sformatf("send %0d cycles after the acknowledgment, walker %0d", offset, w));
      end
      tickets.delete();
      to_falling_edge();
      for (int w = 0; w < WALKERS; w++) tickets.push_back(queue_ack(racing_id(k, w), 24'hB00002, 0, 0));
      foreach (tickets[t]) wait_ack(tickets[t], when);
    end
    wait_quiet();

    // streams over the connections of one state macro
    // Four connections of one macro stay in its write buffer and run at one send a cycle. Sixteen
    // do not, and each send then costs a read and a drain, so one send every two cycles is the
    // rate the stream must get. Two cycles allow for the first link, as in the burst above.
    note("state macro streams");
    for (int m = 0; m < 4; m++) begin
      foreach (STREAM_WIDTHS[w]) begin
        tickets.delete();
        to_falling_edge();
        for (int k = 0; k < STREAM_SENDS; k++) begin
          tickets.push_back(queue_send(STREAM_FIRST + m + 4 * (k % STREAM_WIDTHS[w]),
                                       24'hA90000 + 256 * w + k / STREAM_WIDTHS[w], 0, k));
        end
        wait_send(tickets[0], first);
        wait_send(tickets[STREAM_SENDS - 1], last);
        if (last - first + 1 > STREAM_SENDS * STREAM_CYCLES[w] + 2) begin
          bench_fail($sformatf("%0d sends over %0d connections of state macro %0d took %0d cycles, bound %0d", STREAM_SENDS,
                               STREAM_WIDTHS[w], m, last - first + 1, STREAM_SENDS * STREAM_CYCLES[w] + 2));
        end

        // The first send of each list set its newest acknowledged time while the earlier lists
        // of the stream still waited in the macro's write buffer.
        for (int k = 0; k < 4; k++) check_connection(STREAM_FIRST + m + 4 * k, 2, $sformatf("stream over state macro %0d", m));
        tickets.delete();
        to_falling_edge();
        for (int k = 0; k < STREAM_WIDTHS[w]; k++) begin
          tickets.push_back(queue_ack(STREAM_FIRST + m + 4 * k, 24'hA90000 + 256 * w + STREAM_SENDS / STREAM_WIDTHS[w], 0, 0));
        end
        foreach (tickets[k]) wait_ack(tickets[k], when);
        for (int k = 0; k < STREAM_WIDTHS[w]; k++) wait_settled(STREAM_FIRST + m + 4 * k);
      end
    end
    check_counters("after the state macro streams", 0);
    resend_behind_tail();

    // every record outstanding, then record 4095 found and reused
    tickets.delete();
    to_falling_edge();
    for (int j = 0; j < 4; j++) begin
      for (int id = 0; id < NUM_CONNECTIONS; id++) tickets.push_back(queue_send(id, 24'hC00000 + 4 * id + j, 0, id + j));
    end
    wait_send(tickets[tickets.size() - 1], when, 10000);
    wait_cycles(64);
    expect_read(ADDR_FREE, 0, "FREE_COUNT with every record outstanding");
    read_record(4095, record);
    owner = model.find_record(record.psn, record.stime, record.tag, position);
    if (owner < 0) begin
      bench_fail($sformatf("record 4095 holds PSN %06h, which no list has", record.psn));
      return;
    end
    target = (owner + 3) % NUM_CONNECTIONS;
    for (int k = 0; k < 3; k++) begin
      spare_owner = (owner + k) % NUM_CONNECTIONS;
      send_ack(spare_owner, 24'hC00000 + 4 * spare_owner + 4, 0, 0, when);
    end
    for (int k = 0; k < 3; k++) wait_settled((owner + k) % NUM_CONNECTIONS);
    expect_read(ADDR_FREE, 12, "FREE_COUNT after freeing three lists");

    // append until record 4095 is the tail of the target list
    found = 0;
    target_psn = 24'hC00000 + 4 * target + 4;
    for (int k = 0; k < 11 && !found; k++) begin
      send_packet(target, target_psn, 0, k, when);
      target_psn++;
      wait_cycles(40);
      read_state(target, state);
      found = (state.tail == 12'd4095);
    end
    if (!found) begin
      bench_fail("record 4095 was never handed out again");
      return;
    end
    wait_settled(target);
    check_connection(target, 16, "record 4095 as the tail");

    // one more append puts it in the middle; walk over it, then retire it
    send_packet(target, target_psn, 0, 4'hF, when);
    wait_settled(target);
    check_connection(target, 16, "record 4095 in the middle");
    send_ack(target, 24'hC00000 + 4 * target, target_psn, 1, when);
    wait_settled(target);
    check_connection(target, 16, "walk over record 4095");
    send_ack(target, target_psn + 1, 0, 0, when);
    wait_settled(target);
    check_connection(target, 4, "record 4095 retired");
    check_counters("burst end", 0);
  endtask

  // FIRST-PASS STOP RULE AND PROBE ORDER
  task automatic test_stop_rule();
    localparam int RETX_PLAIN = 500;
    localparam int RETX_RANGE = 501;
    localparam int NO_RETX = 502;
    localparam int RETX_ALONE = 503;
    localparam int SHRINK = 520;
    localparam int LOST_TAIL = 530;
    localparam int UNLINKED = 540;
    localparam int LINKED = 550;
    localparam int UNLINK_TRIPLES = 16;
    localparam int LINK_ROUNDS = 12;
    localparam int LOST_WINDOW = 21'h180000;      // wraps the time compare
    localparam int PROBE_CHAIN_LIMIT = 32000;     // ten probes of (15 x 32 + 191) ticks and their paths
    longint when;
    longint losses_before;
    longint fires[12];
    logic [31:0] retired_before;
    logic [31:0] retired_after;
    int tickets[$];
    int id;

    watchdog_cycles = 60000;
    bring_up(RESET_WINDOW, 15, RESET_INIT);
    model.contention_cycles = 8;

    // a resent packet behind an unacknowledged one is still retired
    send_packet(RETX_PLAIN, 20, 0, 1, when);
    send_packet(RETX_PLAIN, 15, 1, 2, when);
    send_packet(RETX_PLAIN, 21, 0, 3, when);
    wait_cycles(40);
    read_ok(ADDR_RETIRED, retired_before);
    send_ack(RETX_PLAIN, 16, 0, 0, when);
    wait_settled(RETX_PLAIN);
    read_ok(ADDR_RETIRED, retired_after);
    if (retired_after != retired_before + 1) bench_fail("resent record behind the first unacknowledged one not retired");
    check_connection(RETX_PLAIN, 4, "resend behind the first unacknowledged record");

    send_packet(RETX_RANGE, 30, 0, 1, when);
    send_packet(RETX_RANGE, 25, 1, 2, when);
    send_packet(RETX_RANGE, 31, 0, 3, when);
    send_packet(RETX_RANGE, 32, 0, 4, when);
    wait_cycles(40);
    send_ack(RETX_RANGE, 26, 32, 1, when);
    wait_settled(RETX_RANGE);
    check_connection(RETX_RANGE, 4, "resend with a selective range");

    // without resends the pass stops early, with the same outcome
    note("stop rule without resends");
    for (int k = 0; k < 10; k++) begin
      send_packet(NO_RETX, 40 + k, 0, k, when);
      wait_cycles(8);
    end
    wait_cycles(40);
    send_ack(NO_RETX, 40, 42, 2, when);

    // The range gives an SRTT of about 32 ticks, so the ten records are probed one by one at
    // 15 times that, and the connection settles only near the end of the chain.
    wait_settled(NO_RETX, PROBE_CHAIN_LIMIT);
    check_connection(NO_RETX, 10, "stop after the selective range");
    send_ack(NO_RETX, 45, 0, 0, when);
    wait_settled(NO_RETX);
    check_connection(NO_RETX, 10, "stop at the first unacknowledged record");

    // the resend flag goes with the list
    note("resend flag");
    send_ack(RETX_PLAIN, 22, 0, 0, when);
    send_ack(RETX_RANGE, 33, 0, 0, when);
    send_ack(NO_RETX, 50, 0, 0, when);
    wait_settled(RETX_PLAIN);
    check_connection(RETX_PLAIN, 4, "emptied");
    send_packet(RETX_PLAIN, 22, 0, 5, when);
    wait_settled(RETX_PLAIN);
    check_connection(RETX_PLAIN, 4, "new list without resends");
    send_ack(RETX_PLAIN, 23, 0, 0, when);

    // a resend alone on its list, then acknowledged
    send_packet(RETX_ALONE, 60, 1, 6, when);
    wait_cycles(40);
    send_ack(RETX_ALONE, 61, 0, 0, when);
    wait_settled(RETX_ALONE);
    check_connection(RETX_ALONE, 4, "resend alone, acknowledged");

    // resends unlinked behind retained records, in every walker, while sends link
    // Each list repeats a new packet and two resends of older PSNs, and an acknowledgment that
    // covers only the resends unlinks all but the last of them from behind a retained record and
    // marks that last one, the tail. Allocation rotates over the banks, so over sixteen such
    // triples the retained records, and the records that their unlinks point to, fall in every
    // bank. The eight walks run at once while a send stream links new records in every bank, so
    // links, unlinks and marks also meet at the banks. Every record left keeps the flags of its
    // own descriptor and walk.
    note("unlinks in every walker");

    // The walks wait at the banks behind each other and behind the links, far more than the
    // directed runs allow for, so the model widens its allowance until they have ended.
    model.contention_cycles = 64;
    tickets.delete();
    to_falling_edge();
    for (int w = 0; w < WALKERS; w++) begin
      for (int k = 0; k < UNLINK_TRIPLES; k++) begin
        tickets.push_back(queue_send(UNLINKED + w, 24'h6D0080 + 256 * w + k, 0, k));
        tickets.push_back(queue_send(UNLINKED + w, 24'h6D0000 + 256 * w + 2 * k, 1, k + 1));
        tickets.push_back(queue_send(UNLINKED + w, 24'h6D0001 + 256 * w + 2 * k, 1, k + 2));
      end
    end
    foreach (tickets[k]) wait_send(tickets[k], when);
    wait_cycles(40);
    tickets.delete();
    to_falling_edge();
    for (int w = 0; w < WALKERS; w++) void'(queue_ack(UNLINKED + w, 24'h6D0040 + 256 * w, 0, 0));
    for (int r = 0; r < LINK_ROUNDS; r++) begin
      for (int j = 0; j < WALKERS; j++) tickets.push_back(queue_send(LINKED + j, 24'h6E0000 + 256 * j + r, r % 3 == 1, r + j));
    end
    foreach (tickets[k]) wait_send(tickets[k], when);
    for (int w = 0; w < WALKERS; w++) check_connection(UNLINKED + w, UNLINK_TRIPLES + 1, $sformatf("unlinks in walker %0d", w));
    for (int j = 0; j < WALKERS; j++) check_connection(LINKED + j, LINK_ROUNDS, "links beside unlinks");
    tickets.delete();
    to_falling_edge();
    for (int w = 0; w < WALKERS; w++) tickets.push_back(queue_ack(UNLINKED + w, 24'h6D0080 + 256 * w + UNLINK_TRIPLES, 0, 0));
    for (int j = 0; j < WALKERS; j++) tickets.push_back(queue_ack(LINKED + j, 24'h6E0000 + 256 * j + LINK_ROUNDS, 0, 0));
    foreach (tickets[k]) wait_ack(tickets[k], when);
    for (int w = 0; w < WALKERS; w++) wait_settled(UNLINKED + w);
    for (int j = 0; j < WALKERS; j++) wait_settled(LINKED + j);
    model.contention_cycles = 8;

    // a smaller window declares at the first visit, in every walker
    // Each list holds five old records and a newer resend, which a range acknowledges while the
    // window is wide. After the window shrinks, a repeated acknowledgment finds the head older
    // than the threshold at its first visit. The walks start on consecutive cycles, so each
    // walker judges one list with the threshold of its own START. The resend gives no RTT
    // sample, so no probe comes before the initial timeout.
    note("smaller window");
    losses_before = model.losses;
    configure(400, 15, RESET_INIT);
    tickets.delete();
    to_falling_edge();
    for (int w = 0; w < WALKERS; w++) begin
      for (int k = 0; k < 5; k++) tickets.push_back(queue_send(SHRINK + w, 24'h6B0000 + 16 * w + k, 0, k));
    end
    foreach (tickets[k]) wait_send(tickets[k], when);
    wait_cycles(TICK_CYCLES * 100);
    tickets.delete();
    to_falling_edge();
    for (int w = 0; w < WALKERS; w++) tickets.push_back(queue_send(SHRINK + w, 24'h6B0005 + 16 * w, 1, 5));
    foreach (tickets[k]) wait_send(tickets[k], when);
    wait_cycles(40);
    tickets.delete();
    to_falling_edge();
    for (int w = 0; w < WALKERS; w++) begin
      tickets.push_back(queue_ack(SHRINK + w, 24'h6B0000 + 16 * w, 24'h6B0005 + 16 * w, 1));
    end
    foreach (tickets[k]) wait_ack(tickets[k], when);
    for (int w = 0; w < WALKERS; w++) wait_settled(SHRINK + w);
    if (model.losses != losses_before) bench_fail("the wide window declared a loss");
    configure(40, 15, RESET_INIT);
    tickets.delete();
    to_falling_edge();
    for (int w = 0; w < WALKERS; w++) tickets.push_back(queue_ack(SHRINK + w, 24'h6B0000 + 16 * w, 0, 0));
    foreach (tickets[k]) wait_ack(tickets[k], when);
    for (int w = 0; w < WALKERS; w++) begin
      for (int k = 0; k < 5; k++) wait_request(KIND_LOSS_CODE, SHRINK + w, 24'h6B0000 + 16 * w + k, 500, when);
    end
    for (int w = 0; w < WALKERS; w++) wait_settled(SHRINK + w);
    for (int w = 0; w < WALKERS; w++) check_connection(SHRINK + w, 4, $sformatf("smaller window %0d", w));
    for (int w = 0; w < WALKERS; w++) send_ack(SHRINK + w, 24'h6B0006 + 16 * w, 0, 0, when);
    configure(RESET_WINDOW, 15, RESET_INIT);

    // a lost tail released behind a later send, in every walker
    // The newest acknowledged time never passes the tail's send time, so with a normal window a
    // tail is never older than the threshold. A window of three quarters of the time range wraps
    // the modular compare instead, and an acknowledgment that covers nothing declares every record
    // of its list lost, the tail included. A send then links a record behind the lost tail, and the
    // repeated acknowledgment must release it. Acknowledgments on consecutive cycles go to the
    // walkers in order.
    note("lost tails");
    configure(LOST_WINDOW, 15, RESET_INIT);
    for (int w = 0; w < WALKERS; w++) send_packet(LOST_TAIL + w, 24'h6C0000 + 16 * w, 0, w, when);
    wait_cycles(40);
    for (int round = 0; round < 2; round++) begin
      tickets.delete();
      to_falling_edge();
      for (int w = 0; w < WALKERS; w++) tickets.push_back(queue_ack(LOST_TAIL + w, 24'h6C0000 + 16 * w, 0, 0));
      foreach (tickets[k]) wait_ack(tickets[k], when);
      for (int w = 0; w < WALKERS; w++) wait_request(KIND_LOSS_CODE, LOST_TAIL + w, 24'h6C0000 + 16 * w + round, 500, when);
      for (int w = 0; w < WALKERS; w++) wait_settled(LOST_TAIL + w);
      for (int w = 0; w < WALKERS; w++) check_connection(LOST_TAIL + w, 4, $sformatf("lost tail %0d round %0d", w, round));
      check_counters($sformatf("lost tails round %0d", round), 1);
      if (round == 0) begin
        for (int w = 0; w < WALKERS; w++) send_packet(LOST_TAIL + w, 24'h6C0001 + 16 * w, 0, 8 + w, when);
        wait_cycles(40);
      end
    end
    for (int w = 0; w < WALKERS; w++) send_ack(LOST_TAIL + w, 24'h6C0002 + 16 * w, 0, 0, when);
    for (int w = 0; w < WALKERS; w++) wait_settled(LOST_TAIL + w);
    configure(RESET_WINDOW, 15, RESET_INIT);

    // a probe and a send on one connection: the probe names the old head whichever comes first
    note("probe and send race");
    configure(RESET_WINDOW, 15, 200);
    for (int k = 0; k < 12; k++) begin
      send_packet(600 + k, 24'hD00000 + k, 0, k, when);
      wait_cycles(4);
    end
    for (int k = 0; k < 12; k++) fires[k] = model.connection[600 + k].fire_lo;
    for (int k = 0; k < 12; k++) begin
      wait_until_cycle(fires[k] - 32 + 24 * k);
      void'(queue_send(600 + k, 24'hD00100 + k, 0, 4'hF - k));
    end
    for (int k = 0; k < 12; k++) begin
      wait_request(KIND_PROBE_CODE, 600 + k, 24'hD00000 + k, 4000, when);
      wait_probe_clear(600 + k, 200);
      send_ack(600 + k, 24'hD00101 + k, 0, 0, when);
    end
    for (int k = 0; k < 12; k++) check_connection(600 + k, 4, "after the probe and send");
    wait_quiet();
    check_counters("stop_rule end", 1);
  endtask

  // RANDOM MIXED TRAFFIC
  task automatic test_random();
    int window;
    int mult;
    int init;
    int choice;
    int id;
    int address;
    logic [31:0] value;
    longint low;
    longint stop_at;
    bit running;

    watchdog_cycles = 100000;
    window = random.between(40, 96);
    mult = random.between(3, 8);
    init = random.between(400, 900);
    bring_up(window, mult, init);
    model.contention_cycles = 48;

    start_traffic(48, random.below(1000), 1 + 2 * random.below(200), 150, 15, 700, 4);
    foreach (traffic.active[k]) begin
      traffic.one_way[traffic.active[k]] = random.between(60, 300);
      traffic.coalesce[traffic.active[k]] = random.between(1, 5);
    end
    traffic.duplicate_per_mille = 20;
    traffic.ack_timeout = 200;
    lrq_mode = 2;
    lrq_low_per_mille = 60;

    stop_at = cycle + 7000;
    while (cycle < stop_at) begin
      choice = random.below(10);
      case (choice)
        0, 1: begin
          low = sends_accepted;
          read_ok(ADDR_SENDS, value);
          if (value < 32'(low) || value > 32'(sends_accepted)) begin
            bench_fail($sformatf("CNT_SENDS %0d outside %0d..%0d", value, low, sends_accepted));
          end
        end
        2: begin
          low = acks_accepted;
          read_ok(ADDR_ACKS, value);
          if (value < 32'(low) || value > 32'(acks_accepted)) begin
            bench_fail($sformatf("CNT_ACKS %0d outside %0d..%0d", value, low, acks_accepted));
          end
        end
        3: begin
          mult = random.between(3, 8);
          model.widen_config(mult, init);
          write_ok(ADDR_MULT, mult);
          wait_config_idle();
          model.set_config(window, mult, init);
          expect_read(ADDR_MULT, mult, "PROBE_MULT");
        end
        4: begin
          init = random.between(400, 900);
          model.widen_config(mult, init);
          write_ok(ADDR_INIT, init);
          wait_config_idle();
          model.set_config(window, mult, init);
          expect_read(ADDR_INIT, init, "INIT_TIMEOUT");
        end
        5: begin
          write_ok(ADDR_WINDOW, window);
          expect_read(ADDR_WINDOW, window, "REORDER_WINDOW");
        end
        6: begin
          address = 12'h100 + 4 * random.below(900);
          write_ok(12'(address), 32'hDEAD_BEEF);
          expect_read(12'(address), 0, $sformatf("unmapped address %03h", address));
        end
        7, 8: begin
          id = traffic.active[random.below(traffic.active.size())];
          check_connection(id, 6, "random", 1);
        end
        default: begin
          id = traffic.active[random.below(traffic.active.size())];
          check_deadline_word(deadline_word_of(id), "random");
        end
      endcase
      wait_cycles(random.between(10, 80));
    end
    lrq_mode = 0;
    stop_traffic();
    check_counters("random end", 1);
    expect_read(ADDR_STATUS, 1, "STATUS");
  endtask

endmodule
