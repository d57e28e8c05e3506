// AHB-Lite register slave and the fabric half of the core handshakes.
module scb_ahb_slave
  import scb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_asserted,   // fab_rst_n is low
  input  logic         test_en,

  // AHB-LITE
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,

  // CORE HANDSHAKES
  output logic         cfg_req,
  output logic [45:0]  cfg_data,
  input  logic         cfg_ack,
  output logic         rd_req,
  output logic [2:0]   rd_kind,
  output logic [11:0]  rd_index,
  input  logic         rd_ack,
  input  logic [127:0] rd_data,
  input  logic         core_alive
);

  // WORD ADDRESSES
  localparam logic [9:0] WORD_STATUS = 10'h000;
  localparam logic [9:0] WORD_WINDOW = 10'h001;
  localparam logic [9:0] WORD_MULT = 10'h002;
  localparam logic [9:0] WORD_INIT_TIMEOUT = 10'h003;
  localparam logic [9:0] WORD_FREE_COUNT = 10'h004;
  localparam logic [9:0] WORD_COUNTER_FIRST = 10'h008;
  localparam logic [9:0] WORD_COUNTER_LAST = 10'h00D;
  localparam logic [9:0] WORD_DBG_ADDR = 10'h010;
  localparam logic [9:0] WORD_DBG_DATA0 = 10'h011;
  localparam logic [9:0] WORD_DBG_DATA1 = 10'h012;
  localparam logic [9:0] WORD_DBG_DATA2 = 10'h013;
  localparam logic [9:0] WORD_DBG_DATA3 = 10'h014;

  // RESET VALUES
  localparam logic [TIME_W-1:0] WINDOW_RESET = 21'h000040;
  localparam logic [MULT_W-1:0] MULT_RESET = 4'h2;
  localparam logic [TIME_W-1:0] INIT_TIMEOUT_RESET = 21'h004000;

  // Debug kind 3 is reserved, so a write of it is stored and starts no read.
  localparam logic [1:0] DEBUG_RESERVED = 2'd3;

  typedef enum logic [2:0] {
    PHASE_LOCAL,
    PHASE_CONFIG,
    PHASE_CORE_READ,
    PHASE_DEBUG,
    PHASE_ERROR
  } phase_class_t;

  // SYNCHRONIZERS
  logic cfg_ack_sync;
  logic rd_ack_sync;
  logic core_alive_sync;

  scb_sync u_cfg_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  scb_sync u_rd_ack_sync (
    .clk (clk),
    .d   (rd_ack),
    .q   (rd_ack_sync)
  );

  scb_sync u_core_alive_sync (
    .clk (clk),
    .d   (core_alive),
    .q   (core_alive_sync)
  );

  // DECLARATIONS
  logic              phase_active;    // a transfer is in its data phase
  logic              phase_write;
  logic [9:0]        phase_word;
  logic              phase_first;     // first cycle of the data phase
  phase_class_t      phase_class;
  logic              readyout_q;
  logic              resp_q;

  logic [TIME_W-1:0] window;
  logic [MULT_W-1:0] mult;
  logic [TIME_W-1:0] init_timeout;
  logic [13:0]       dbg_addr;
  logic [127:0]      dbg_data;
  logic [31:0]       core_rdata;

  logic              cfg_req_q;
  logic              cfg_dirty;       // the core does not hold the current values
  logic              cfg_delivered;   // a configuration was taken since the core came up
  logic              rd_req_q;
  logic              core_active;

  // ADDRESS PHASE
  logic [9:0] word;
  logic       address_valid;
  logic       address_core;
  logic       address_config;

  assign word = ahb_addr[11:2];
  assign address_valid = ahb_sel & ahb_trans[1] & ahb_ready;
  assign address_config = ahb_write & (word == WORD_WINDOW || word == WORD_MULT || word == WORD_INIT_TIMEOUT);

  always_comb begin
    address_core = 1'b0;
    if (ahb_write) begin
      address_core = word == WORD_DBG_ADDR;
    end else begin
      address_core = word == WORD_FREE_COUNT || (word >= WORD_COUNTER_FIRST && word <= WORD_COUNTER_LAST);
    end
  end

  // HANDSHAKE CONDITIONS
  logic phase_waiting;
  logic complete;
  logic cfg_start;
  logic cfg_done;
  logic cfg_abort;
  logic cfg_idle;
  logic read_wanted;
  logic read_start;
  logic read_done;
  logic read_abort;
  logic read_debug;

  assign core_active = core_alive_sync & cfg_delivered;
  assign phase_waiting = phase_active & ~readyout_q;
  assign complete = phase_active & readyout_q;

  // No handshake starts during a config write's data phase, so the write never lands while one is in flight.
  assign cfg_idle = ~cfg_req_q & ~cfg_ack_sync;
  assign cfg_start = cfg_dirty & core_alive_sync & cfg_idle & ~(phase_active & phase_class == PHASE_CONFIG);
  assign cfg_done = cfg_req_q & cfg_ack_sync & core_alive_sync;
  assign cfg_abort = cfg_req_q & ~core_alive_sync;

  assign read_wanted = phase_class == PHASE_CORE_READ || (phase_class == PHASE_DEBUG && ahb_wdata[13:12] != DEBUG_RESERVED);
  assign read_start = phase_waiting & ~resp_q & read_wanted & ~rd_req_q & ~rd_ack_sync & core_active;
  assign read_done = rd_req_q & rd_ack_sync & core_active;
  assign read_abort = rd_req_q & ~core_active;
  assign read_debug = rd_kind != RD_COUNTER && rd_kind != RD_FREE;

  // RESET ASSERTION
  logic [1:0] reset_seen;   // rst at the last two edges
  logic       reset_taken;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], rst};
  end

  assign reset_taken = &reset_seen;

  // DATA PHASE CONTROL
  // The bus leaves reset two edges before this slave, so a transfer may start while rst is still high.
  // Such a transfer is decoded as usual and waits until rst falls. One still waiting at its third edge under rst is dropped, because the reset was asserted again.
  logic phase_drop;

  assign phase_drop = rst & ~(reset_taken & (address_valid | phase_first));

  always_ff @(posedge clk) begin
    if (phase_drop) begin
      phase_active <= 1'b0;
      phase_write <= 1'b0;
      phase_word <= '0;
      phase_first <= 1'b0;
      phase_class <= PHASE_LOCAL;
      readyout_q <= 1'b1;
      resp_q <= 1'b0;
    end else if (address_valid) begin
      phase_active <= 1'b1;
      phase_write <= ahb_write;
      phase_word <= word;
      phase_first <= 1'b1;
      resp_q <= 1'b0;
      if (address_core && !core_active) begin
        phase_class <= PHASE_ERROR;
        readyout_q <= 1'b0;
        resp_q <= 1'b1;
      end else if (address_core && ahb_write) begin
        phase_class <= PHASE_DEBUG;
        readyout_q <= 1'b0;
      end else if (address_core) begin
        phase_class <= PHASE_CORE_READ;
        readyout_q <= 1'b0;
      end else if (address_config) begin
        phase_class <= PHASE_CONFIG;
        readyout_q <= 1'b0;
      end else begin
        phase_class <= PHASE_LOCAL;
        readyout_q <= ~rst;
      end
    end else if (rst) begin
      phase_first <= 1'b0;
    end else if (complete) begin
      phase_active <= 1'b0;
      resp_q <= 1'b0;
    end else if (phase_active) begin
      phase_first <= 1'b0;
      case (phase_class)
        PHASE_ERROR: begin
          readyout_q <= 1'b1;
        end
        PHASE_CONFIG: begin
          readyout_q <= cfg_idle;
        end
        PHASE_CORE_READ, PHASE_DEBUG: begin
          if (!core_active) begin
            phase_class <= PHASE_ERROR;
            resp_q <= 1'b1;
          end else if (read_done) begin
            readyout_q <= 1'b1;
          end else if (phase_class == PHASE_DEBUG && phase_first && ahb_wdata[13:12] == DEBUG_RESERVED) begin
            readyout_q <= 1'b1;
          end
        end
        default: begin
          readyout_q <= 1'b1;
        end
      endcase
    end
  end

  // The bus must keep HREADY low while this slave stretches a data phase.
  always_ff @(posedge clk) begin
    if (!rst && phase_waiting) begin
      assert (!address_valid);
    end
  end

  // The flops take a reset only at an edge and start at any value, so a ready OKAY is forced while fab_rst_n is low. Two edges
  // under the reset set readyout_q, which then holds the port high until the first edge after the release.
  // ahb_resp stays low while rst is high, so an ERROR decoded in the first cycle after a fabric reset starts one cycle later.
  assign ahb_readyout = readyout_q | rst_asserted;
  assign ahb_resp = resp_q & ~rst;

  // REGISTER WRITES
  logic write_now;
  logic window_write;
  logic mult_write;
  logic init_timeout_write;
  logic dbg_addr_write;
  logic cfg_written;

  assign write_now = complete & phase_write & ~resp_q;
  assign window_write = write_now & phase_word == WORD_WINDOW;
  assign mult_write = write_now & phase_word == WORD_MULT;
  assign init_timeout_write = write_now & phase_word == WORD_INIT_TIMEOUT;
  assign cfg_written = window_write | mult_write | init_timeout_write;
  assign dbg_addr_write = write_now & phase_word == WORD_DBG_ADDR;

  logic window_clk;
  logic mult_clk;
  logic init_timeout_clk;
  logic dbg_addr_clk;

  scb_clock_gate u_window_gate (
    .clk     (clk),
    .en      (window_write | rst),
    .test_en (test_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (window_write) begin
      window <= ahb_wdata[TIME_W-1:0];
    end else begin
      window <= WINDOW_RESET;
    end
  end

  scb_clock_gate u_mult_gate (
    .clk     (clk),
    .en      (mult_write | rst),
    .test_en (test_en),
    .gclk    (mult_clk)
  );

  always_ff @(posedge mult_clk) begin
    if (mult_write) begin
      mult <= ahb_wdata[MULT_W-1:0];
    end else begin
      mult <= MULT_RESET;
    end
  end

  scb_clock_gate u_init_timeout_gate (
    .clk     (clk),
    .en      (init_timeout_write | rst),
    .test_en (test_en),
    .gclk    (init_timeout_clk)
  );

  always_ff @(posedge init_timeout_clk) begin
    if (init_timeout_write) begin
      init_timeout <= ahb_wdata[TIME_W-1:0];
    end else begin
      init_timeout <= INIT_TIMEOUT_RESET;
    end
  end

  scb_clock_gate u_dbg_addr_gate (
    .clk     (clk),
    .en      (dbg_addr_write | rst),
    .test_en (test_en),
    .gclk    (dbg_addr_clk)
  );

  always_ff @(posedge dbg_addr_clk) begin
    if (rst) begin
      dbg_addr <= '0;
    end else begin
      dbg_addr <= ahb_wdata[13:0];
    end
  end

  // CONFIGURATION HANDSHAKE
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_req_q <= 1'b0;
      cfg_dirty <= 1'b1;
      cfg_delivered <= 1'b0;
    end else begin
      if (cfg_start) begin
        cfg_req_q <= 1'b1;
      end else if (cfg_done || cfg_abort) begin
        cfg_req_q <= 1'b0;
      end

      if (!core_alive_sync || cfg_written) begin
        cfg_dirty <= 1'b1;
      end else if (cfg_start) begin
        cfg_dirty <= 1'b0;
      end

      if (!core_alive_sync) begin
        cfg_delivered <= 1'b0;
      end else if (cfg_done) begin
        cfg_delivered <= 1'b1;
      end
    end
  end

  // The handshake carries a copy of the registers, because a fabric reset clears the registers while the core may still be capturing.
  // The copy has no reset value, so its gate needs no reset term.
  logic cfg_copy_clk;

  scb_clock_gate u_cfg_copy_gate (
    .clk     (clk),
    .en      (cfg_start),
    .test_en (test_en),
    .gclk    (cfg_copy_clk)
  );

  always_ff @(posedge cfg_copy_clk) begin
    cfg_data <= {window, mult, init_timeout};
  end

  assign cfg_req = cfg_req_q;

  // READ HANDSHAKE
  // Kind and index have no reset, so a fabric reset cannot change them while the core samples them.
  // A debug read takes them from the write data, because DBG_ADDR is written only when the write completes with OKAY.
  always_ff @(posedge clk) begin
    if (read_start) begin
      if (phase_class == PHASE_DEBUG) begin
        rd_kind <= RD_RECORD + {1'b0, ahb_wdata[13:12]};
        rd_index <= ahb_wdata[11:0];
      end else if (phase_word == WORD_FREE_COUNT) begin
        rd_kind <= RD_FREE;
        rd_index <= '0;
      end else begin
        rd_kind <= RD_COUNTER;
        rd_index <= {8'd0, phase_word[3:0] - WORD_COUNTER_FIRST[3:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req_q <= 1'b0;
    end else if (read_start) begin
      rd_req_q <= 1'b1;
    end else if (read_done || read_abort) begin
      rd_req_q <= 1'b0;
    end
  end

  assign rd_req = rd_req_q;

  // READ DATA CAPTURE
  logic dbg_data_clk;
  logic core_rdata_clk;

  scb_clock_gate u_dbg_data_gate (
    .clk     (clk),
    .en      ((read_done & read_debug) | rst),
    .test_en (test_en),
    .gclk    (dbg_data_clk)
  );

  always_ff @(posedge dbg_data_clk) begin
    if (rst) begin
      dbg_data <= '0;
    end else begin
      dbg_data <= rd_data;
    end
  end

  scb_clock_gate u_core_rdata_gate (
    .clk     (clk),
    .en      (read_done & ~read_debug),
    .test_en (test_en),
    .gclk    (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    core_rdata <= rd_data[31:0];
  end

  // READ DATA MUX
  logic cfg_busy;

  assign cfg_busy = cfg_dirty | ~cfg_idle;

  always_comb begin
    ahb_rdata = '0;
    case (phase_word)
      WORD_STATUS: ahb_rdata = {30'd0, cfg_busy, core_active};
      WORD_WINDOW: ahb_rdata = {11'd0, window};
      WORD_MULT: ahb_rdata = {28'd0, mult};
      WORD_INIT_TIMEOUT: ahb_rdata = {11'd0, init_timeout};
      WORD_DBG_ADDR: ahb_rdata = {18'd0, dbg_addr};
      WORD_DBG_DATA0: ahb_rdata = dbg_data[31:0];
      WORD_DBG_DATA1: ahb_rdata = dbg_data[63:32];
      WORD_DBG_DATA2: ahb_rdata = dbg_data[95:64];
      WORD_DBG_DATA3: ahb_rdata = dbg_data[127:96];
      default: begin
        if (phase_word == WORD_FREE_COUNT || (phase_word >= WORD_COUNTER_FIRST && phase_word <= WORD_COUNTER_LAST)) begin
          ahb_rdata = core_rdata;
        end
      end
    endcase
  end

endmodule
