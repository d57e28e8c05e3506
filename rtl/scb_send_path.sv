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

  // COUNTS
  output logic [12:0]                     free_count,
  output logic                            send_pulse,
  output logic                            stall_pulse
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PTR_W = 2;
  localparam int LINK_DEPTH = 8;
  localparam int LINK_PTR_W = 3;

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

  logic accept;

  assign accept = snd_valid && snd_ready;

  // DESCRIPTOR QUEUE
  descriptor_t                      incoming;
  descriptor_t [QUEUE_DEPTH-1:0]    queue;
  logic [PTR_W-1:0]                 tail_ptr;
  logic [PTR_W-1:0]                 append_ptr;
  logic [PTR_W-1:0]                 wr_ptr;
  logic [PTR_W:0]                   append_count;    // entries not yet appended
  logic [PTR_W:0]                   wr_count;     // entries not yet written
  descriptor_t                      wr_entry;
  logic [NUM_BANKS-1:0]             pick;            // bank of the next new record
  logic                             pick_valid;

  assign wr_entry = queue[wr_ptr];

  // LINK QUEUE
  logic [LINK_DEPTH-1:0][REC_W-1:0] pending;    // new records of appends awaiting a response
  logic [LINK_PTR_W-1:0]            pending_head;
  logic [LINK_PTR_W-1:0]            pending_tail;
  logic                             rsp_link;
  logic                             rsp_empty;
  link_t                            arriving;

  link_t [LINK_DEPTH-1:0]           links;        // oldest first
  logic [LINK_PTR_W:0]              link_count;
  logic [LINK_PTR_W:0]              link_slots;   // pending responses, queued links and the offered one
  logic                             offer_valid;
  link_t                            offer;
  logic                             linked;
  logic                             load;

  assign rsp_link = s_rsp_valid && !s_rsp_was_empty;
  assign rsp_empty = s_rsp_valid && s_rsp_was_empty;
  assign arriving.target = s_rsp_old_tail;
  assign arriving.next = pending[pending_head];

  // LINK SELECTION
  // The next link is chosen a cycle ahead and offered from a register. It skips the bank of the
  // offered link, which an RMW will keep busy, and prefers banks that no pending write or the
  // allocator's pick will need, because port 0 wins there and a granted link would then block it.
  // Links of different records are independent, so any queued one may go.
  logic [NUM_BANKS-1:0]  write_banks;
  logic [LINK_DEPTH-1:0] held;
  logic [LINK_DEPTH-1:0] usable;
  logic [LINK_DEPTH-1:0] preferred;
  logic [LINK_DEPTH-1:0] eligible;
  logic [LINK_DEPTH-1:0] oldest;
  logic [LINK_DEPTH-1:0] shift;
  logic                  arriving_usable;
  logic                  arriving_preferred;
  logic                  from_queue;
  logic                  chosen_valid;
  link_t                 queued_link;
  link_t                 chosen_link;
  logic                  take_queued;
  logic                  take_arriving;
  logic                  link_push;
  logic [LINK_PTR_W:0]   fill_index;

  always_comb begin
    write_banks = pick & {NUM_BANKS{pick_valid}};
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      write_banks[queue[i].rec[BANK_W-1:0]] = write_banks[queue[i].rec[BANK_W-1:0]] | (3'(PTR_W'(i - wr_ptr)) < wr_count);
    end
  end

  always_comb begin
    for (int i = 0; i < LINK_DEPTH; i++) begin
      held[i] = (LINK_PTR_W + 1)'(i) < link_count;
      usable[i] = held[i] && !(offer_valid && links[i].target[BANK_W-1:0] == offer.target[BANK_W-1:0]);
      preferred[i] = usable[i] && !write_banks[links[i].target[BANK_W-1:0]];
    end
  end

  assign arriving_usable = rsp_link && !(offer_valid && arriving.target[BANK_W-1:0] == offer.target[BANK_W-1:0]);
  assign arriving_preferred = arriving_usable && !write_banks[arriving.target[BANK_W-1:0]];

  assign from_queue = (|preferred) || (!arriving_preferred && (|usable));
  assign eligible = (|preferred) ? preferred : usable;
  assign oldest = eligible & (~eligible + 1'b1);
  assign chosen_valid = from_queue || arriving_usable;

  always_comb begin
    queued_link = '0;
    for (int i = 0; i < LINK_DEPTH; i++) begin
      queued_link = queued_link | ({$bits(link_t){oldest[i]}} & links[i]);
    end
  end

  assign chosen_link = from_queue ? queued_link : arriving;

  // LINK PORT
  assign ln_valid = offer_valid;
  assign ln_bank = offer.target[BANK_W-1:0];
  assign ln_row = offer.target[REC_W-1:BANK_W];
  assign ln_next = offer.next;

  assign linked = offer_valid && ln_gnt;
  assign load = !offer_valid || ln_gnt;
  assign take_queued = load && from_queue;
  assign take_arriving = load && !from_queue && arriving_usable;
  assign link_push = rsp_link && !take_arriving;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
    end else if (load) begin
      offer_valid <= chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load && chosen_valid) begin
      offer <= chosen_link;
    end
  end

  // QUEUE UPDATE
  // A taken entry closes its gap, and the arriving link lands behind the last one kept.
  always_comb begin
    logic above;
    above = 1'b0;
    for (int i = 0; i < LINK_DEPTH; i++) begin
      above = above | (take_queued && oldest[i]);
      shift[i] = above;
    end
  end

  assign fill_index = link_count - (LINK_PTR_W + 1)'(take_queued);

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINK_DEPTH; i++) begin
      if (link_push && fill_index == (LINK_PTR_W + 1)'(i)) begin
        links[i] <= arriving;
      end else if (shift[i] && i < LINK_DEPTH - 1) begin
        links[i] <= links[(i + 1) % LINK_DEPTH];
      end
    end
  end

  // ALLOCATOR
  // The bank for the next descriptor is picked a cycle ahead, so free_pop and the new record come from flops.
  // The following pick leaves out the current one, which may be popped now, and every other bank keeps its free slot
  // because only this allocator pops.
  logic [NUM_BANKS-1:0] link_banks;
  logic [NUM_BANKS-1:0] others;
  logic [NUM_BANKS-1:0] spread;
  logic [NUM_BANKS-1:0] candidates;
  logic [NUM_BANKS-1:0] rotation;    // banks after the current pick
  logic [NUM_BANKS-1:0] after;
  logic [NUM_BANKS-1:0] pool;
  logic [NUM_BANKS-1:0] following;
  logic                 following_valid;
  logic [BANK_W-1:0]    chosen_bank;
  logic [ROW_W-1:0]     chosen_row;

  always_comb begin
    link_banks = '0;
    for (int i = 0; i < LINK_DEPTH; i++) begin
      link_banks[links[i].target[BANK_W-1:0]] = link_banks[links[i].target[BANK_W-1:0]] | held[i];
    end
    link_banks[offer.target[BANK_W-1:0]] = link_banks[offer.target[BANK_W-1:0]] | offer_valid;
    link_banks[arriving.target[BANK_W-1:0]] = link_banks[arriving.target[BANK_W-1:0]] | rsp_link;
  end

  // New records avoid the banks that links are about to make busy, unless no other bank is free.
  assign others = free_valid & ~pick;
  assign spread = others & ~link_banks;
  assign candidates = (|spread) ? spread : others;
  assign rotation = ~((pick << 1) - 1'b1);
  assign after = candidates & rotation;
  assign pool = (|after) ? after : candidates;
  assign following = pool & (~pool + 1'b1);
  assign following_valid = |pool;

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

  // NEW-RECORD WRITE
  logic written;

  assign wr_valid = wr_count != '0;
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
  descriptor_t append_entry;
  logic        appended;

  assign append_entry = queue[append_ptr];

  // An append waits until its record's write is on port 0 or done. Only a busy bank refuses port 0,
  // and never twice in a row, so the write lands before the response and before any link to it.
  assign s_valid = (append_count != '0) && (append_count >= wr_count) && (link_slots != (LINK_PTR_W + 1)'(LINK_DEPTH));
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
      link_count <= '0;
      link_slots <= '0;
    end else begin
      tail_ptr <= tail_ptr + PTR_W'(accept);
      append_ptr <= append_ptr + PTR_W'(appended);
      wr_ptr <= wr_ptr + PTR_W'(written);
      append_count <= append_count + 3'(accept) - 3'(appended);
      wr_count <= wr_count + 3'(accept) - 3'(written);
      pending_head <= pending_head + LINK_PTR_W'(s_rsp_valid);
      pending_tail <= pending_tail + LINK_PTR_W'(appended);
      link_count <= link_count + (LINK_PTR_W + 1)'(link_push) - (LINK_PTR_W + 1)'(take_queued);
      link_slots <= link_slots + (LINK_PTR_W + 1)'(appended) - (LINK_PTR_W + 1)'(rsp_empty) - (LINK_PTR_W + 1)'(linked);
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

  // FREE COUNT AND PULSES
  logic [BANK_W:0] released_total;

  always_comb begin
    released_total = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      released_total = released_total + BANK_W'(released[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 13'(NUM_RECORDS);
      send_pulse <= 1'b0;
      stall_pulse <= 1'b0;
    end else begin
      free_count <= free_count + 13'(released_total) - 13'(send_pulse);
      send_pulse <= accept;
      stall_pulse <= snd_valid && !snd_ready;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!accept || (pick_valid && (|(pick & free_valid))));
      assert (!link_push || link_count != (LINK_PTR_W + 1)'(LINK_DEPTH));
      assert (!s_rsp_valid || link_slots > link_count + (LINK_PTR_W + 1)'(offer_valid));
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        assert (!ln_valid || 3'(PTR_W'(i - wr_ptr)) >= wr_count || queue[i].rec != ln_next);
      end
    end
  end

endmodule
