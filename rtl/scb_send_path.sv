// Send path: record allocation, new-record writes, appends and list links.
module scb_send_path
  import scb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_en,
  input  logic                            core_active,
  input  logic [TIME_W-1:0]               now,

  // SEND DESCRIPTORS
  input  logic                            snd_valid,
  output logic                            snd_ready,
  input  logic [47:0]                     snd_data,

  // FREE RECORDS
  input  logic [NUM_BANKS-1:0]            free_valid,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0] free_row,
  output logic [NUM_BANKS-1:0]            free_pop,
  input  logic [NUM_BANKS-1:0]            released,

  // NEW-RECORD WRITE, BANK PORT 0
  output logic                            wr_valid,
  output logic [BANK_W-1:0]               wr_bank,
  output logic [ROW_W-1:0]                wr_row,
  output record_t                         wr_data,
  input  logic                            wr_gnt,

  // LINK, BANK PORT 1
  output logic                            ln_valid,
  output logic [BANK_W-1:0]               ln_bank,
  output logic [ROW_W-1:0]                ln_row,
  output logic [REC_W-1:0]                ln_next,
  input  logic                            ln_gnt,

  // SEND LANE
  output logic                            s_valid,
  input  logic                            s_ready,
  output logic [CONN_W-1:0]               s_conn,
  output logic [REC_W-1:0]                s_rec,
  output logic [TIME_W-1:0]               s_stime,
  output logic                            s_retx,
  input  logic                            s_rsp_valid,
  input  logic                            s_rsp_was_empty,
  input  logic [REC_W-1:0]                s_rsp_old_tail,

  // DESCRIPTORS AHEAD OF THEIR APPEND
  output logic [3:0][CONN_W-1:0]          queue_conn,
  output logic [3:0]                      append_wait,     // slot holds a descriptor still to append after this cycle
  output logic [3:0]                      taken_slot,
  output logic [CONN_W-1:0]               taken_conn,

  // COUNTS
  output logic [12:0]                     free_count,
  output logic                            send_pulse,
  output logic                            stall_pulse
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PTR_W = 2;
  localparam int LINK_DEPTH = 10;
  localparam int LINK_PTR_W = 4;

  typedef struct packed {
    logic [CONN_W-1:0] conn;
    logic [PSN_W-1:0]  psn;
    logic [TAG_W-1:0]  tag;
    logic              retx;
    logic [REC_W-1:0]  rec;
    logic [TIME_W-1:0] stime;
  } descriptor_t;

  typedef struct packed {
    logic [REC_W-1:0] target;    // old tail
    logic [REC_W-1:0] next;      // new record
  } link_t;

  // BANK DECODE
  function automatic logic [NUM_BANKS-1:0] bank_bit(input logic [BANK_W-1:0] bank);
    logic [NUM_BANKS-1:0] bits;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bits[b] = bank == BANK_W'(b);
    end
    return bits;
  endfunction

  // OLDEST SLOT OF A SET
  // ahead[i][j], kept for i < j only, is set while slot i holds the older link.
  function automatic logic [LINK_DEPTH-1:0] oldest(input logic [LINK_DEPTH-1:0] set,
                                                   input logic [LINK_DEPTH-1:0][LINK_DEPTH-1:0] ahead);
    logic [LINK_DEPTH-1:0] first;
    logic                  beaten;
    for (int i = 0; i < LINK_DEPTH; i++) begin
      beaten = 1'b0;
      for (int j = 0; j < LINK_DEPTH; j++) begin
        if (j < i) begin
          beaten = beaten | (set[j] & ahead[j][i]);
        end else if (j > i) begin
          beaten = beaten | (set[j] & ~ahead[i][j]);
        end
      end
      first[i] = set[i] & ~beaten;
    end
    return first;
  endfunction

  // FIRST SET BIT AT OR AFTER A ROTATION POINT
  // The set is searched twice over, masked the first time, so one prefix OR serves both passes.
  function automatic logic [NUM_BANKS-1:0] first_after(input logic [NUM_BANKS-1:0] set,
                                                       input logic [NUM_BANKS-1:0] after);
    logic [2*NUM_BANKS-1:0] doubled;
    logic [2*NUM_BANKS-1:0] seen;
    logic [2*NUM_BANKS-1:0] first;
    doubled = {set, set & after};
    seen = doubled << 1;
    for (int s = 1; s < 2 * NUM_BANKS; s = s * 2) begin
      seen = seen | (seen << s);
    end
    first = doubled & ~seen;
    return first[2*NUM_BANKS-1:NUM_BANKS] | first[NUM_BANKS-1:0];
  endfunction

  logic accept;

  assign accept = snd_valid && snd_ready;

  // DESCRIPTOR QUEUE
  descriptor_t                      incoming;
  descriptor_t [QUEUE_DEPTH-1:0]    queue;
  logic [PTR_W-1:0]                 tail_ptr;
  logic [PTR_W-1:0]                 append_ptr;
  logic [PTR_W-1:0]                 wr_ptr;
  logic [PTR_W:0]                   append_count;    // entries not yet appended
  logic [PTR_W:0]                   wr_count;        // entries not yet written
  descriptor_t                      wr_entry;
  logic [NUM_BANKS-1:0]             pick;            // bank of the next new record
  logic                             pick_valid;


  // LINK STORE
  logic [LINK_DEPTH-1:0][REC_W-1:0]      pending;     // new records of appends awaiting a response
  logic [LINK_PTR_W-1:0]                 pending_head;
  logic [LINK_PTR_W-1:0]                 pending_tail;
  logic                                  rsp_link;
  logic                                  rsp_empty;
  link_t                                 arriving;

  link_t [LINK_DEPTH-1:0]                links;
  logic [LINK_DEPTH-1:0]                 held;
  logic [LINK_DEPTH-1:0][LINK_DEPTH-1:0] ahead;       // i < j only, slot i holds the older link
  logic [LINK_DEPTH-1:0][LINK_DEPTH-1:0] shared;      // i < j only, both slots in one bank
  logic [LINK_DEPTH-1:0]                 vacant;      // lowest empty slot
  logic [LINK_DEPTH-1:0]                 arrival_match;  // slots in the arriving link's bank
  logic [LINK_PTR_W:0]                   link_slots;  // pending responses, stored links and the offered one

  assign rsp_link = s_rsp_valid && !s_rsp_was_empty;
  assign rsp_empty = s_rsp_valid && s_rsp_was_empty;
  assign arriving.target = s_rsp_old_tail;
  assign arriving.next = pending[pending_head];

  always_comb begin
    logic filled;
    filled = 1'b1;
    for (int i = 0; i < LINK_DEPTH; i++) begin
      vacant[i] = filled & ~held[i];
      filled = filled & held[i];
    end
  end

  always_comb begin
    for (int i = 0; i < LINK_DEPTH; i++) begin
      arrival_match[i] = links[i].target[BANK_W-1:0] == arriving.target[BANK_W-1:0];
    end
  end

  // LINK PORT
  // The port is fed from the offer register, and the slot that goes next is chosen a cycle ahead.
  logic                  offer_valid;
  link_t                 offer;
  logic [LINK_DEPTH-1:0] next_link;
  logic                  next_link_valid;
  link_t                 next_entry;
  logic [NUM_BANKS-1:0]  write_banks;    // banks of queued writes, a cycle old
  logic [NUM_BANKS-1:0]  next_bank;
  logic                  hold;
  logic                  load;
  logic                  take;
  logic                  direct;
  logic                  arrival_hold;
  logic                  link_push;
  logic                  linked;

  always_comb begin
    next_entry = '0;
    next_bank = '0;
    for (int i = 0; i < LINK_DEPTH; i++) begin
      next_entry = next_entry | ({$bits(link_t){next_link[i]}} & links[i]);
      next_bank = next_bank | ({NUM_BANKS{next_link[i]}} & bank_bit(links[i].target[BANK_W-1:0]));
    end
  end

  // A link whose bank has a queued new record, or the record of a descriptor taken now, stays in
  // next_link. Once granted, its RMW would refuse that write in the following cycle, and a refused
  // write costs a send, while the link store has room for the wait. The pick counts only while a
  // descriptor is taken, because it moves only then, and a link held on an idle pick would wait
  // for the next descriptor.
  assign hold = |(next_bank & (write_banks | ({NUM_BANKS{accept}} & pick)));

  // A link that arrives with none stored waits by the same rule before it may go straight to the offer.
  // Behind a write backlog the record of the descriptor taken now is written two cycles later, in the
  // cycle that the link's RMW would hold its bank.
  assign arrival_hold = |(bank_bit(arriving.target[BANK_W-1:0]) & (write_banks | ({NUM_BANKS{accept}} & pick)));

  assign ln_valid = offer_valid;
  assign ln_bank = offer.target[BANK_W-1:0];
  assign ln_row = offer.target[REC_W-1:BANK_W];
  assign ln_next = offer.next;

  assign linked = offer_valid && ln_gnt;
  assign load = !offer_valid || ln_gnt;
  assign take = load && next_link_valid && !hold;
  assign direct = load && !next_link_valid && rsp_link && !arrival_hold;
  assign link_push = rsp_link && !direct;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
    end else if (load) begin
      offer_valid <= take || direct;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      offer <= next_entry;
    end else if (direct) begin
      offer <= arriving;
    end
  end

  // NEXT LINK
  // A link chosen now reaches the port two cycles later at the earliest. It should avoid the bank of
  // the link just ahead of it, which an RMW will keep busy, and the banks of queued new records,
  // because port 0 wins there and a granted link would then block the write behind it.
  // Every stored link is legal, so the two preferences only order the choice. The pick's bank is
  // avoided here even while no descriptor comes, because the next descriptor takes it.
  logic [NUM_BANKS-1:0]  queued_banks;
  logic [LINK_DEPTH-1:0] candidates;
  logic [LINK_DEPTH-1:0] clash;
  logic [LINK_DEPTH-1:0] clear;
  logic [LINK_DEPTH-1:0] apart;
  logic [LINK_DEPTH-1:0] favoured;
  logic [LINK_DEPTH-1:0] following_link;
  logic                  following_link_valid;
  logic                  arrival_next;

  assign candidates = held & ~next_link;

  always_comb begin
    for (int i = 0; i < LINK_DEPTH; i++) begin
      clash[i] = 1'b0;
      for (int j = 0; j < LINK_DEPTH; j++) begin
        if (j < i) begin
          clash[i] = clash[i] | (next_link[j] & shared[j][i]);
        end else if (j > i) begin
          clash[i] = clash[i] | (next_link[j] & shared[i][j]);
        end
      end
      clear[i] = ~|(bank_bit(links[i].target[BANK_W-1:0]) & (write_banks | pick));
    end
  end

  // Without a next link the arriving link may go straight to the offer, so its bank is avoided as well.
  assign apart = candidates & ~clash
               & ~({LINK_DEPTH{!next_link_valid && rsp_link}} & arrival_match);
  assign favoured = apart & clear;

  // The arriving link is chosen only when no stored one is left, at once if it may not go straight to
  // the offer. It lands in the vacant slot.
  assign arrival_next = rsp_link && (next_link_valid || arrival_hold);

  always_comb begin
    if (|favoured) begin
      following_link = oldest(favoured, ahead);
    end else if (|apart) begin
      following_link = oldest(apart, ahead);
    end else if (|candidates) begin
      following_link = oldest(candidates, ahead);
    end else begin
      following_link = {LINK_DEPTH{arrival_next}} & vacant;
    end
  end

  assign following_link_valid = (|candidates) || arrival_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_link <= '0;
      next_link_valid <= 1'b0;
    end else if (take || !next_link_valid) begin
      next_link <= following_link;
      next_link_valid <= following_link_valid;
    end
  end

  // STORE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= (held & ~({LINK_DEPTH{take}} & next_link)) | ({LINK_DEPTH{link_push}} & vacant);
    end
  end

  // The slot contents and orderings are written on every arriving link, also one that goes straight
  // to the offer, which keeps the link port's grant off their enables. A slot that is not held is
  // never read, and every pair with a slot is written again when the slot fills.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LINK_DEPTH; i++) begin
      if (rsp_link && vacant[i]) begin
        links[i] <= arriving;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINK_DEPTH; i++) begin
      for (int j = i + 1; j < LINK_DEPTH; j++) begin
        if (rsp_link && vacant[j]) begin
          ahead[i][j] <= 1'b1;
          shared[i][j] <= arrival_match[i];
        end else if (rsp_link && vacant[i]) begin
          ahead[i][j] <= 1'b0;
          shared[i][j] <= arrival_match[j];
        end
      end
    end
  end

  // PREFERENCE REGISTERS
  // Both vectors are a cycle old when used. A stale bank only reorders the choice, and legality
  // comes from the current free slots, pick and stored links.
  logic [NUM_BANKS-1:0] link_banks;    // banks that links are about to make busy
  logic [NUM_BANKS-1:0] stored_banks;

  always_comb begin
    queued_banks = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queued_banks = queued_banks
                   | ({NUM_BANKS{3'(PTR_W'(i - wr_ptr)) < wr_count}} & bank_bit(queue[i].rec[BANK_W-1:0]));
    end
  end

  always_comb begin
    stored_banks = '0;
    for (int i = 0; i < LINK_DEPTH; i++) begin
      stored_banks = stored_banks | ({NUM_BANKS{held[i]}} & bank_bit(links[i].target[BANK_W-1:0]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_banks <= '0;
      link_banks <= '0;
    end else begin
      write_banks <= queued_banks | ({NUM_BANKS{accept}} & pick);
      link_banks <= stored_banks
                  | ({NUM_BANKS{offer_valid}} & bank_bit(offer.target[BANK_W-1:0]))
                  | ({NUM_BANKS{rsp_link}} & bank_bit(arriving.target[BANK_W-1:0]));
    end
  end

  // ALLOCATOR
  // The bank for the next descriptor is picked a cycle ahead, so free_pop and the new record come from flops.
  // The following pick leaves out the current one, which may be popped now, and every other bank keeps its free slot
  // because only this allocator pops. New records avoid the banks that links are about to make busy, unless no other
  // bank is free.
  logic [NUM_BANKS-1:0] others;
  logic [NUM_BANKS-1:0] spread;
  logic [NUM_BANKS-1:0] after;       // banks above the current pick
  logic [NUM_BANKS-1:0] following;
  logic                 following_valid;
  logic [BANK_W-1:0]    chosen_bank;
  logic [ROW_W-1:0]     chosen_row;

  always_comb begin
    after = pick << 1;
    for (int s = 1; s < NUM_BANKS; s = s * 2) begin
      after = after | (after << s);
    end
  end

  assign others = free_valid & ~pick;
  // A link that arrives now with none stored can go straight to its bank and hold it two cycles on, when the
  // descriptor picked now writes its record, and link_banks does not show it yet. The grant is left out of the
  // test to keep the bank arbiters off the pick.
  assign spread = others & ~link_banks & ~({NUM_BANKS{rsp_link && !next_link_valid}} & bank_bit(arriving.target[BANK_W-1:0]));
  assign following = (|spread) ? first_after(spread, after) : first_after(others, after);
  assign following_valid = |others;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick <= '0;
      pick_valid <= 1'b0;
    end else if (accept || !pick_valid) begin
      pick <= following;
      pick_valid <= following_valid;
    end
  end

  always_comb begin
    chosen_bank = '0;
    chosen_row = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      chosen_bank = chosen_bank | ({BANK_W{pick[b]}} & BANK_W'(b));
      chosen_row = chosen_row | ({ROW_W{pick[b]}} & free_row[b]);
    end
  end

  assign free_pop = {NUM_BANKS{accept}} & pick;

  // DESCRIPTOR ENTRIES
  assign incoming.conn = snd_data[47:38];
  assign incoming.psn = snd_data[37:14];
  assign incoming.tag = snd_data[4:1];
  assign incoming.retx = snd_data[0];
  assign incoming.rec = {chosen_row, chosen_bank};
  assign incoming.stime = now;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    descriptor_t entry;

    scb_clock_gate u_gate (
      .clk     (clk),
      .en      ((accept && tail_ptr == PTR_W'(i)) || rst),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign queue[i] = entry;
  end

  // POINTER AND COUNT UPDATES
  logic                written;
  logic                appended;
  logic [PTR_W-1:0]    wr_ptr_next;
  logic [PTR_W-1:0]    append_ptr_next;
  logic [PTR_W:0]      wr_count_next;
  logic [PTR_W:0]      append_count_next;
  logic [LINK_PTR_W:0] link_slots_next;

  assign wr_ptr_next = wr_ptr + PTR_W'(written);
  assign append_ptr_next = append_ptr + PTR_W'(appended);
  assign wr_count_next = wr_count + 3'(accept) - 3'(written);
  assign append_count_next = append_count + 3'(accept) - 3'(appended);
  assign link_slots_next = link_slots + (LINK_PTR_W + 1)'(appended) - (LINK_PTR_W + 1)'(rsp_empty) - (LINK_PTR_W + 1)'(linked);

  // PORT ENTRIES
  // The new-record write and the send lane are fed from registers that hold what their queue slots
  // will hold in the next cycle, because both ports cross to the banks and the state assembly.
  // A descriptor accepted now is the next slot only when the queue empties behind it.
  descriptor_t wr_entry_next;
  descriptor_t append_entry_next;

  assign wr_entry_next = (accept && tail_ptr == wr_ptr_next) ? incoming : queue[wr_ptr_next];
  assign append_entry_next = (accept && tail_ptr == append_ptr_next) ? incoming : queue[append_ptr_next];

  descriptor_t append_entry;
  logic        append_valid;

  always_ff @(posedge clk) begin
    wr_entry <= wr_entry_next;
    append_entry <= append_entry_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      append_valid <= 1'b0;
    end else begin
      wr_valid <= wr_count_next != '0;
      append_valid <= (append_count_next != '0) && (append_count_next >= wr_count_next) && (link_slots_next != (LINK_PTR_W + 1)'(LINK_DEPTH));
    end
  end

  // NEW-RECORD WRITE
  assign wr_bank = wr_entry.rec[BANK_W-1:0];
  assign wr_row = wr_entry.rec[REC_W-1:BANK_W];
  assign wr_data.next = wr_entry.rec;
  assign wr_data.psn = wr_entry.psn;
  assign wr_data.stime = wr_entry.stime;
  assign wr_data.tag = wr_entry.tag;
  assign wr_data.rtt_inel = wr_entry.retx;
  assign wr_data.sacked = 1'b0;
  assign wr_data.lost = 1'b0;

  assign written = wr_valid && wr_gnt;

  // APPEND
  // An append waits until its record's write is on port 0 or done. Only a busy bank refuses port 0,
  // and never twice in a row, so the write lands before the response and before any link to it.
  assign s_valid = append_valid;
  assign s_conn = append_entry.conn;
  assign s_rec = append_entry.rec;
  assign s_stime = append_entry.stime;
  assign s_retx = append_entry.retx;

  assign appended = s_valid && s_ready;

  always_ff @(posedge clk) begin
    if (appended) begin
      pending[pending_tail] <= append_entry.rec;
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_ptr <= '0;
      append_ptr <= '0;
      wr_ptr <= '0;
      append_count <= '0;
      wr_count <= '0;
      pending_head <= '0;
      pending_tail <= '0;
      link_slots <= '0;
    end else begin
      tail_ptr <= tail_ptr + PTR_W'(accept);
      append_ptr <= append_ptr_next;
      wr_ptr <= wr_ptr_next;
      append_count <= append_count_next;
      wr_count <= wr_count_next;
      if (s_rsp_valid) begin
        pending_head <= (pending_head == LINK_PTR_W'(LINK_DEPTH - 1)) ? '0 : pending_head + 1'b1;
      end
      if (appended) begin
        pending_tail <= (pending_tail == LINK_PTR_W'(LINK_DEPTH - 1)) ? '0 : pending_tail + 1'b1;
      end
      link_slots <= link_slots_next;
    end
  end

  // SEND READY
  logic [PTR_W:0] occupancy;
  logic           room;
  logic           bank_next;

  assign occupancy = (wr_count > append_count) ? wr_count : append_count;

  // The ready flop decides for the next cycle, so it counts the descriptor that may arrive now and
  // no departure, and while a pop may be under way it needs a bank other than the current pick.
  assign room = (occupancy + 3'(snd_ready)) < 3'(QUEUE_DEPTH);
  assign bank_next = following_valid || (pick_valid && !snd_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      snd_ready <= 1'b0;
    end else begin
      snd_ready <= core_active && room && bank_next;
    end
  end

  // DESCRIPTORS FOR THE DISPATCHER
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_view
    assign queue_conn[i] = queue[i].conn;
    assign append_wait[i] = (3'(PTR_W'(i - append_ptr)) < append_count) && !(appended && append_ptr == PTR_W'(i));
    assign taken_slot[i] = accept && tail_ptr == PTR_W'(i);
  end

  assign taken_conn = incoming.conn;

  // FREE COUNT AND PULSES
  // The releases are summed into a register first, because they come from flops in banks up to
  // 250 um away. FREE_COUNT then counts them a cycle later than the pops.
  logic [BANK_W:0] released_sum;
  logic [BANK_W:0] released_total;

  always_comb begin
    released_sum = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      released_sum = released_sum + (BANK_W + 1)'(released[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      released_total <= '0;
      free_count <= 13'(NUM_RECORDS);
      send_pulse <= 1'b0;
      stall_pulse <= 1'b0;
    end else begin
      released_total <= released_sum;
      free_count <= free_count + 13'(released_total) - 13'(send_pulse);
      send_pulse <= accept;
      stall_pulse <= snd_valid && !snd_ready;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!accept || (pick_valid && (|(pick & free_valid))));
      assert (!link_push || (|vacant));
      assert ((next_link & ~held) == '0);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        assert (!ln_valid || 3'(PTR_W'(i - wr_ptr)) >= wr_count || queue[i].rec != ln_next);
      end
    end
  end

endmodule
