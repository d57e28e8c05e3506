// Core half of the register handshakes, with the configuration, counters and debug reads.
module scb_core_regs
  import scb_pkg::*;
#(
  parameter int NUM_WALKERS = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,
  input  logic                   core_active,
  input  logic                   clear_done,

  // FABRIC HANDSHAKES
  input  logic                   cfg_req,
  input  logic [45:0]            cfg_data,
  output logic                   cfg_ack,
  input  logic                   rd_req,
  input  logic [2:0]             rd_kind,
  input  logic [11:0]            rd_index,
  output logic                   rd_ack,
  output logic [127:0]           rd_data,
  output logic                   core_alive,

  // CONFIGURATION
  output logic [TIME_W-1:0]      cfg_window,
  output logic [MULT_W-1:0]      cfg_mult,
  output logic [TIME_W-1:0]      cfg_init_timeout,
  output logic                   cfg_taken,

  // EVENTS
  input  logic                   send_pulse,
  input  logic                   ack_pulse,
  input  logic [NUM_WALKERS-1:0] retired_pulse,
  input  logic                   loss_pulse,
  input  logic                   probe_pulse,
  input  logic                   stall_pulse,
  input  logic [12:0]            free_count,

  // DEBUG PORTS
  output logic                   dbg_bk_valid,
  output logic [BANK_W-1:0]      dbg_bk_bank,
  output logic [ROW_W-1:0]       dbg_bk_row,
  input  logic                   dbg_bk_gnt,
  input  logic                   dbg_bk_rd_valid,
  input  logic [63:0]            dbg_bk_rd_data,
  output logic                   dbg_wl_valid,
  output logic [CONN_W-1:0]      dbg_wl_conn,
  input  logic                   dbg_wl_gnt,
  input  logic                   w_rsp_valid,
  input  logic [WID_W-1:0]       w_rsp_id,
  input  conn_state_t            w_rsp_state,
  output logic                   dbg_dl_valid,
  output logic [7:0]             dbg_dl_word,
  input  logic                   dbg_dl_gnt,
  input  logic                   dbg_dl_rsp_valid,
  input  logic [63:0]            dbg_dl_rsp_data
);

  // RESET VALUES
  localparam logic [TIME_W-1:0] WINDOW_RESET = 21'h000040;
  localparam logic [MULT_W-1:0] MULT_RESET = 4'h2;
  localparam logic [TIME_W-1:0] INIT_TIMEOUT_RESET = 21'h004000;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ISSUE,
    READ_WAIT,
    READ_ACK
  } read_state_t;

  // SYNCHRONIZERS
  logic cfg_req_sync;
  logic rd_req_sync;

  scb_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  scb_sync u_rd_req_sync (
    .clk (clk),
    .d   (rd_req),
    .q   (rd_req_sync)
  );

  // CORE ALIVE
  // The clearing sweep keeps this low for hundreds of cycles after every core reset, so the fabric always sees the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= clear_done;
    end
  end

  // CONFIGURATION CAPTURE
  logic cfg_capture;
  logic cfg_clk;

  assign cfg_capture = cfg_req_sync & ~cfg_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_taken <= 1'b0;
    end else if (cfg_capture) begin
      cfg_ack <= 1'b1;
      cfg_taken <= 1'b1;
    end else if (!cfg_req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  scb_clock_gate u_cfg_gate (
    .clk     (clk),
    .en      (cfg_capture | rst),
    .test_en (test_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cfg_window <= WINDOW_RESET;
      cfg_mult <= MULT_RESET;
      cfg_init_timeout <= INIT_TIMEOUT_RESET;
    end else begin
      {cfg_window, cfg_mult, cfg_init_timeout} <= cfg_data;
    end
  end

  // COUNTERS
  logic [5:0][31:0] count;

  scb_counters #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_counters (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .send_pulse    (send_pulse),
    .ack_pulse     (ack_pulse),
    .retired_pulse (retired_pulse),
    .loss_pulse    (loss_pulse),
    .probe_pulse   (probe_pulse),
    .stall_pulse   (stall_pulse),
    .count         (count)
  );

  // READ SEQUENCE
  read_state_t read_state;
  logic [2:0]  read_kind;
  logic [11:0] read_index;
  logic        read_cancelled;  // the request fell while the read was in progress
  logic        read_begin;
  logic        read_issued;
  logic        read_capture;
  logic        read_ends;

  assign read_begin = read_state == READ_IDLE && rd_req_sync && core_active;

  // Kind and index are held here, because a port request must stay stable until it is granted.
  always_ff @(posedge clk) begin
    if (read_begin) begin
      read_kind <= rd_kind;
      read_index <= rd_index;
    end
  end

  always_comb begin
    read_issued = 1'b0;
    read_capture = 1'b0;
    if (read_state == READ_ISSUE) begin
      case (read_kind)
        RD_RECORD: read_issued = dbg_bk_gnt;
        RD_STATE: read_issued = dbg_wl_gnt;
        RD_DEADLINE: read_issued = dbg_dl_gnt;
        default: read_capture = 1'b1;
      endcase
    end else if (read_state == READ_WAIT) begin
      case (read_kind)
        RD_RECORD: read_capture = dbg_bk_rd_valid;
        RD_STATE: read_capture = w_rsp_valid && w_rsp_id == WID_DEBUG;
        RD_DEADLINE: read_capture = dbg_dl_rsp_valid;
        default: read_capture = 1'b0;
      endcase
    end
  end

  // A read whose request fell before it ended is not acknowledged, so a stale answer never completes a later request.
  assign read_ends = read_capture & (read_cancelled | ~rd_req_sync);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_state <= READ_IDLE;
      read_cancelled <= 1'b0;
      rd_ack <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          read_cancelled <= 1'b0;
          if (read_begin) begin
            read_state <= READ_ISSUE;
          end
        end
        READ_ISSUE, READ_WAIT: begin
          if (!rd_req_sync) begin
            read_cancelled <= 1'b1;
          end
          if (read_ends) begin
            read_state <= READ_IDLE;
          end else if (read_capture) begin
            read_state <= READ_ACK;
            rd_ack <= 1'b1;
          end else if (read_issued) begin
            read_state <= READ_WAIT;
          end
        end
        READ_ACK: begin
          if (!rd_req_sync) begin
            read_state <= READ_IDLE;
            rd_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Debug answers arrive only for the one read in flight.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!dbg_bk_rd_valid || (read_state == READ_WAIT && read_kind == RD_RECORD));
      assert (!dbg_dl_rsp_valid || (read_state == READ_WAIT && read_kind == RD_DEADLINE));
      assert (!(w_rsp_valid && w_rsp_id == WID_DEBUG) || (read_state == READ_WAIT && read_kind == RD_STATE));
    end
  end

  // DEBUG PORT REQUESTS
  assign dbg_bk_valid = read_state == READ_ISSUE && read_kind == RD_RECORD;
  assign dbg_bk_bank = read_index[3:0];
  assign dbg_bk_row = read_index[11:4];
  assign dbg_wl_valid = read_state == READ_ISSUE && read_kind == RD_STATE;
  assign dbg_wl_conn = read_index[CONN_W-1:0];
  assign dbg_dl_valid = read_state == READ_ISSUE && read_kind == RD_DEADLINE;
  assign dbg_dl_word = read_index[7:0];

  // READ DATA
  logic [127:0] read_value;
  logic         read_data_clk;

  always_comb begin
    read_value = '0;
    case (read_kind)
      RD_COUNTER: begin
        if (read_index[2:0] < 3'd6) begin
          read_value[31:0] = count[read_index[2:0]];
        end
      end
      RD_FREE: read_value[12:0] = free_count;
      RD_RECORD: read_value[63:0] = dbg_bk_rd_data;
      RD_STATE: read_value = w_rsp_state;
      RD_DEADLINE: read_value[63:0] = dbg_dl_rsp_data;
      default: read_value = '0;
    endcase
  end

  // The answer has no reset, so a core reset leaves it stable while the fabric may still capture it.
  scb_clock_gate u_read_data_gate (
    .clk     (clk),
    .en      (read_capture),
    .test_en (test_en),
    .gclk    (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    rd_data <= read_value;
  end

endmodule
