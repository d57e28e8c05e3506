// One record bank: arbiter, read-modify-write engine and free chain around its SRAM.
module scb_bank
  import scb_pkg::*;
#(
  parameter int BANK = 0,
  parameter int NUM_PORTS = 9
) (
  input  logic                             clk,
  input  logic                             rst,

  // REQUESTS, BROADCAST TO EVERY BANK
  input  logic [NUM_PORTS-1:0]             req_valid,
  input  logic [NUM_PORTS-1:0][BANK_W-1:0] req_bank,
  input  logic [NUM_PORTS-1:0][ROW_W-1:0]  req_row,
  input  bank_op_t [NUM_PORTS-1:0]         req_op,
  input  logic [NUM_PORTS-1:0][REC_W-1:0]  req_next,
  input  logic [NUM_PORTS-1:0][2:0]        req_flags,
  input  record_t                          wr_data,
  output logic [NUM_PORTS-1:0]             gnt,
  output logic [63:0]                      rdata,

  // FREE RECORDS
  output logic                             free_valid,
  output logic [ROW_W-1:0]                 free_row,
  input  logic                             free_pop,
  output logic                             released
);

  localparam int PORT_WRITE = 0;
  localparam int PORT_LINK = 1;
  localparam int FIRST_WALKER = 2;
  localparam int NUM_WALKERS = NUM_PORTS - 3;
  localparam int PORT_DEBUG = NUM_PORTS - 1;
  localparam logic [BANK_W-1:0] OWN_BANK = BANK_W'(BANK);

  // REQUEST DECODE
  logic [NUM_PORTS-1:0] hit;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      hit[p] = req_valid[p] & (req_bank[p] == OWN_BANK);
    end
  end

  // WALKER ROUND ROBIN
  logic [NUM_WALKERS-1:0] walk_req;
  logic [NUM_WALKERS-1:0] walk_after;
  logic [NUM_WALKERS-1:0] walk_pool;
  logic [NUM_WALKERS-1:0] walk_pick;
  logic [NUM_WALKERS-1:0] walk_beyond;
  logic [NUM_WALKERS-1:0] walk_mask;    // walkers after the one served last
  logic                   walk_any;
  logic [NUM_WALKERS-1:0] walk_release;

  assign walk_req = hit[FIRST_WALKER +: NUM_WALKERS];
  always_comb for (int w = 0; w < NUM_WALKERS; w++) walk_release[w] = req_op[FIRST_WALKER + w] == OP_RELEASE;
  assign walk_any = |walk_req;
  assign walk_after = walk_req & walk_mask;
  assign walk_pool = (|walk_after) ? walk_after : walk_req;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      walk_pick[w] = walk_pool[w] & ~seen;
      walk_beyond[w] = seen;
      seen = seen | walk_pool[w];
    end
  end

  // GRANT
  logic rmw_second;      // write cycle of SET_NEXT or SET_FLAGS
  logic chain_second;    // capture cycle of the free-chain read
  logic busy;
  logic chain_want;
  logic chain_gnt;

  assign busy = rmw_second;

  always_comb begin
    gnt = '0;
    chain_gnt = 1'b0;
    if (!busy) begin
      if (hit[PORT_WRITE]) begin
        gnt[PORT_WRITE] = 1'b1;
      end else if (hit[PORT_LINK]) begin
        gnt[PORT_LINK] = 1'b1;
      end else if (walk_any) begin
        gnt[FIRST_WALKER +: NUM_WALKERS] = walk_pick & ~({NUM_WALKERS{chain_second}} & walk_release);
      end else if (chain_want) begin
        chain_gnt = 1'b1;
      end else begin
        gnt[PORT_DEBUG] = hit[PORT_DEBUG];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_mask <= '0;
    end else if (!busy && !hit[PORT_WRITE] && !hit[PORT_LINK] && walk_any) begin
      walk_mask <= walk_beyond;
    end
  end

  // GRANTED OPERATION
  logic             op_release;
  logic             op_set_next;
  logic             op_set_flags;
  logic [ROW_W-1:0] sel_row;
  logic [REC_W-1:0] sel_next;
  logic [2:0]       sel_flags;

  always_comb begin
    op_release = 1'b0;
    op_set_next = gnt[PORT_LINK];
    op_set_flags = 1'b0;
    sel_row = '0;
    sel_next = {REC_W{gnt[PORT_LINK]}} & req_next[PORT_LINK];
    sel_flags = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      sel_row = sel_row | ({ROW_W{gnt[p]}} & req_row[p]);
    end
    for (int p = FIRST_WALKER; p < FIRST_WALKER + NUM_WALKERS; p++) begin
      op_release = op_release | (gnt[p] & (req_op[p] == OP_RELEASE));
      op_set_next = op_set_next | (gnt[p] & (req_op[p] == OP_SET_NEXT));
      op_set_flags = op_set_flags | (gnt[p] & (req_op[p] == OP_SET_FLAGS));
      sel_next = sel_next | ({REC_W{gnt[p] & (req_op[p] == OP_SET_NEXT)}} & req_next[p]);
      sel_flags = sel_flags | ({3{gnt[p] & (req_op[p] == OP_SET_FLAGS)}} & req_flags[p]);
    end
  end

  // READ-MODIFY-WRITE ENGINE
  logic [ROW_W-1:0] rmw_row;
  logic [REC_W-1:0] rmw_next;
  logic [2:0]       rmw_flags;
  logic             rmw_is_next;
  record_t          stored;       // record read in the previous cycle
  record_t          rmw_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_second <= 1'b0;
      chain_second <= 1'b0;
    end else begin
      rmw_second <= op_set_next | op_set_flags;
      chain_second <= chain_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (op_set_next || op_set_flags) begin
      rmw_row <= sel_row;
      rmw_next <= sel_next;
      rmw_flags <= sel_flags;
      rmw_is_next <= op_set_next;
    end
  end

  assign stored = rdata;

  always_comb begin
    rmw_word = stored;
    if (rmw_is_next) begin
      rmw_word.next = rmw_next;
    end
    rmw_word.rtt_inel = stored.rtt_inel | rmw_flags[2];
    rmw_word.sacked = stored.sacked | rmw_flags[1];
    rmw_word.lost = stored.lost | rmw_flags[0];
  end

  // FREE CHAIN
  logic             chain_valid;
  logic [ROW_W-1:0] chain_row;
  logic [ROW_W-1:0] chain_link;
  logic             chain_end;
  logic [REC_W-1:0] release_next;

  assign chain_link = stored.next[REC_W-1:BANK_W];
  assign chain_end = chain_link == chain_row;
  assign release_next = chain_valid ? {chain_row, OWN_BANK} : {sel_row, OWN_BANK};

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= 1'b0;
    end else if (op_release) begin
      chain_valid <= 1'b1;
    end else if (chain_second) begin
      chain_valid <= !chain_end;
    end
  end

  always_ff @(posedge clk) begin
    if (op_release) begin
      chain_row <= sel_row;
    end else if (chain_second) begin
      chain_row <= chain_link;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      released <= 1'b0;
    end else begin
      released <= op_release;
    end
  end

  // PREFETCH SLOTS
  logic             slot0_valid;
  logic             slot1_valid;
  logic [ROW_W-1:0] slot0_row;
  logic [ROW_W-1:0] slot1_row;
  logic             kept0_valid;
  logic             kept1_valid;
  logic [ROW_W-1:0] kept0_row;
  logic             fresh_left;
  logic [ROW_W-1:0] fresh_row;
  logic             fresh_fill;
  logic             fill_valid;
  logic [ROW_W-1:0] fill_row;

  assign kept0_valid = free_pop ? slot1_valid : slot0_valid;
  assign kept0_row = free_pop ? slot1_row : slot0_row;
  assign kept1_valid = !free_pop && slot1_valid;

  assign fresh_fill = fresh_left && !(kept0_valid && kept1_valid);
  assign fill_valid = fresh_fill || chain_second;
  assign fill_row = fresh_left ? fresh_row : chain_row;

  // A chain read starts only with a slot free before any pop, so its row always finds room.
  assign chain_want = !fresh_left && chain_valid && !chain_second && !(slot0_valid && slot1_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      fresh_left <= 1'b1;
      fresh_row <= '0;
    end else begin
      slot0_valid <= kept0_valid || fill_valid;
      slot1_valid <= kept1_valid || (kept0_valid && fill_valid);
      if (fresh_fill) begin
        fresh_left <= fresh_row != '1;
        fresh_row <= fresh_row + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot0_row <= kept0_valid ? kept0_row : fill_row;
    slot1_row <= kept1_valid ? slot1_row : fill_row;
  end

  assign free_valid = slot0_valid;
  assign free_row = slot0_row;

  // SRAM
  logic             ce;
  logic             we;
  logic [ROW_W-1:0] addr;
  logic [63:0]      wdata;

  assign ce = (|gnt) || chain_gnt || rmw_second;
  assign we = gnt[PORT_WRITE] || op_release || rmw_second;
  assign addr = sel_row | ({ROW_W{chain_gnt}} & chain_row) | ({ROW_W{rmw_second}} & rmw_row);
  assign wdata = ({64{gnt[PORT_WRITE]}} & wr_data)
               | ({64{op_release}} & {release_next, 52'b0})
               | ({64{rmw_second}} & rmw_word);

  scb_sram_rec u_sram (.clk, .ce, .we, .addr, .wdata, .rdata);

  // CHECKS
  logic [NUM_PORTS+1:0] access;

  assign access = {gnt, chain_gnt, rmw_second};

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (slot0_valid || !free_pop);
      assert ((access & (access - 1'b1)) == '0);
    end
  end

endmodule
