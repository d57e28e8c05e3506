// Loss-detection scoreboard of one transmit port.
module boninite_scb #(
  parameter int NUM_WALKERS = 8
) (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  // SEND DESCRIPTORS
  input  logic        snd_valid,
  output logic        snd_ready,
  input  logic [47:0] snd_data,

  // LOSS AND PROBE REQUESTS
  output logic        lrq_valid,
  input  logic        lrq_ready,
  output logic [39:0] lrq_data,

  // ACKNOWLEDGMENTS
  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [63:0] ack_data,

  // AHB-LITE SLAVE
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import scb_pkg::*;

  localparam int NUM_PORTS = NUM_WALKERS + 3;
  localparam int PORT_DEBUG = NUM_WALKERS + 2;

  // Scan chains are stitched after placement, so the RTL only reserves the ports.
  assign scan_out = '0;

  // RESETS
  logic core_rst;
  logic fab_rst;
  logic fab_rst_asserted;

  scb_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst),
    .asserted  ()
  );

  scb_reset_sync u_fab_rst (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst       (fab_rst),
    .asserted  (fab_rst_asserted)
  );

  // TIME
  logic [TIME_W-1:0] now;
  logic [TIME_W-1:0] now_next;

  scb_time u_time (
    .clk      (core_clk),
    .rst      (core_rst),
    .now      (now),
    .now_next (now_next)
  );

  // CONFIGURATION AND STATUS
  logic [TIME_W-1:0] cfg_window;
  logic [MULT_W-1:0] cfg_mult;
  logic [TIME_W-1:0] cfg_init_timeout;
  logic              cfg_taken;
  logic              state_clear_done;
  logic              deadline_clear_done;
  logic              core_active;

  assign core_active = cfg_taken & state_clear_done & deadline_clear_done;

  // BANK PORTS
  logic [NUM_PORTS-1:0]             bk_valid;
  logic [NUM_PORTS-1:0][BANK_W-1:0] bk_bank;
  logic [NUM_PORTS-1:0][ROW_W-1:0]  bk_row;
  bank_op_t [NUM_PORTS-1:0]         bk_op;
  logic [NUM_PORTS-1:0][REC_W-1:0]  bk_next;
  logic [NUM_PORTS-1:0][2:0]        bk_flags;
  logic [NUM_PORTS-1:0]             bk_gnt;
  logic [NUM_PORTS-1:0]             bk_rd_valid;
  logic [NUM_PORTS-1:0][63:0]       bk_rd_data;
  record_t                          wr_data;

  logic [NUM_BANKS-1:0]             free_valid;
  logic [NUM_BANKS-1:0][ROW_W-1:0]  free_row;
  logic [NUM_BANKS-1:0]             free_pop;
  logic [NUM_BANKS-1:0]             released;

  scb_crossbar #(
    .NUM_PORTS (NUM_PORTS)
  ) u_crossbar (
    .clk         (core_clk),
    .rst         (core_rst),
    .req_valid   (bk_valid),
    .req_bank    (bk_bank),
    .req_row     (bk_row),
    .req_op      (bk_op),
    .req_next    (bk_next),
    .req_flags   (bk_flags),
    .wr_data     (wr_data),
    .gnt         (bk_gnt),
    .rd_valid    (bk_rd_valid),
    .rd_data     (bk_rd_data),
    .free_valid  (free_valid),
    .free_row    (free_row),
    .free_pop    (free_pop),
    .released    (released)
  );

  // SEND PATH
  logic              s_valid;
  logic              s_ready;
  logic [CONN_W-1:0] s_conn;
  logic [REC_W-1:0]  s_rec;
  logic [TIME_W-1:0] s_stime;
  logic              s_retx;
  logic              s_rsp_valid;
  logic              s_rsp_was_empty;
  logic [REC_W-1:0]  s_rsp_old_tail;
  logic              snd_ready_q;
  logic [12:0]       free_count;
  logic              send_pulse;
  logic              stall_pulse;
  logic [3:0][CONN_W-1:0] queue_conn;
  logic [3:0]        append_wait;
  logic [3:0]        taken_slot;
  logic [CONN_W-1:0] taken_conn;

  scb_send_path u_send_path (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_en          (scan_en),
    .core_active     (core_active),
    .now             (now),
    .snd_valid       (snd_valid),
    .snd_ready       (snd_ready_q),
    .snd_data        (snd_data),
    .free_valid      (free_valid),
    .free_row        (free_row),
    .free_pop        (free_pop),
    .released        (released),
    .wr_valid        (bk_valid[0]),
    .wr_bank         (bk_bank[0]),
    .wr_row          (bk_row[0]),
    .wr_data         (wr_data),
    .wr_gnt          (bk_gnt[0]),
    .ln_valid        (bk_valid[1]),
    .ln_bank         (bk_bank[1]),
    .ln_row          (bk_row[1]),
    .ln_next         (bk_next[1]),
    .ln_gnt          (bk_gnt[1]),
    .s_valid         (s_valid),
    .s_ready         (s_ready),
    .s_conn          (s_conn),
    .s_rec           (s_rec),
    .s_stime         (s_stime),
    .s_retx          (s_retx),
    .s_rsp_valid     (s_rsp_valid),
    .s_rsp_was_empty (s_rsp_was_empty),
    .s_rsp_old_tail  (s_rsp_old_tail),
    .queue_conn      (queue_conn),
    .append_wait     (append_wait),
    .taken_slot      (taken_slot),
    .taken_conn      (taken_conn),
    .free_count      (free_count),
    .send_pulse      (send_pulse),
    .stall_pulse     (stall_pulse)
  );

  assign bk_op[0] = OP_WRITE;
  assign bk_next[0] = '0;
  assign bk_flags[0] = '0;
  assign bk_op[1] = OP_SET_NEXT;
  assign bk_flags[1] = '0;

  // Ready and valid outputs drop as soon as a reset is asserted, so no transfer completes in its first cycle.
  assign snd_ready = snd_ready_q & ~core_rst;

  // WALKER LANE
  logic              ds_valid;
  logic [WID_W-1:0]  ds_id;
  logic [CONN_W-1:0] ds_conn;
  logic              ds_gnt;

  logic [NUM_WALKERS-1:0]             wk_wl_valid;
  wlane_op_t [NUM_WALKERS-1:0]        wk_wl_op;
  logic [NUM_WALKERS-1:0][CONN_W-1:0] wk_wl_conn;
  commit_t [NUM_WALKERS-1:0]          wk_wl_commit;
  logic [NUM_WALKERS-1:0]             wk_wl_gnt;

  logic              dbg_wl_valid;
  logic [CONN_W-1:0] dbg_wl_conn;
  logic              dbg_wl_gnt;

  logic              w_valid;
  logic              w_ready;
  wlane_op_t         w_op;
  logic [WID_W-1:0]  w_id;
  logic [CONN_W-1:0] w_conn;
  commit_t           w_commit;
  logic              w_rsp_valid;
  logic [WID_W-1:0]  w_rsp_id;
  conn_state_t       w_rsp_state;
  logic              w_rsp_empty;

  scb_wlane_arb #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_wlane_arb (
    .clk           (core_clk),
    .rst           (core_rst),
    .ds_valid      (ds_valid),
    .ds_id         (ds_id),
    .ds_conn       (ds_conn),
    .ds_gnt        (ds_gnt),
    .wk_valid      (wk_wl_valid),
    .wk_op         (wk_wl_op),
    .wk_conn       (wk_wl_conn),
    .wk_commit     (wk_wl_commit),
    .wk_gnt        (wk_wl_gnt),
    .dbg_valid     (dbg_wl_valid),
    .dbg_conn      (dbg_wl_conn),
    .dbg_gnt       (dbg_wl_gnt),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_op          (w_op),
    .w_id          (w_id),
    .w_conn        (w_conn),
    .w_commit      (w_commit)
  );

  // CONNECTION STATE PIPELINE
  logic [1:0]                   dl_valid;
  logic [1:0][CONN_W-1:0]       dl_conn;
  logic [1:0]                   dl_arm;
  logic [1:0]                   dl_rtt_valid;
  logic [1:0][SRTT_W-1:0]       dl_srtt;
  logic                         dl_ready;

  scb_state_pipe u_state_pipe (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_en          (scan_en),
    .clear_done      (state_clear_done),
    .s_valid         (s_valid),
    .s_ready         (s_ready),
    .s_conn          (s_conn),
    .s_rec           (s_rec),
    .s_stime         (s_stime),
    .s_retx          (s_retx),
    .s_rsp_valid     (s_rsp_valid),
    .s_rsp_was_empty (s_rsp_was_empty),
    .s_rsp_old_tail  (s_rsp_old_tail),
    .w_valid         (w_valid),
    .w_ready         (w_ready),
    .w_op            (w_op),
    .w_id            (w_id),
    .w_conn          (w_conn),
    .w_commit        (w_commit),
    .w_rsp_valid     (w_rsp_valid),
    .w_rsp_id        (w_rsp_id),
    .w_rsp_state     (w_rsp_state),
    .w_rsp_empty     (w_rsp_empty),
    .dl_valid        (dl_valid),
    .dl_conn         (dl_conn),
    .dl_arm          (dl_arm),
    .dl_rtt_valid    (dl_rtt_valid),
    .dl_srtt         (dl_srtt),
    .dl_ready        (dl_ready)
  );

  // DEADLINES AND PROBE SWEEP
  logic              pj_valid;
  logic [CONN_W-1:0] pj_conn;
  logic              pj_ready;
  logic              dbg_dl_valid;
  logic [7:0]        dbg_dl_word;
  logic              dbg_dl_gnt;
  logic              dbg_dl_rsp_valid;
  logic [63:0]       dbg_dl_rsp_data;

  scb_deadline u_deadline (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (scan_en),
    .now              (now),
    .mult             (cfg_mult),
    .init_timeout     (cfg_init_timeout),
    .clear_done       (deadline_clear_done),
    .dl_valid         (dl_valid),
    .dl_conn          (dl_conn),
    .dl_arm           (dl_arm),
    .dl_rtt_valid     (dl_rtt_valid),
    .dl_srtt          (dl_srtt),
    .dl_ready         (dl_ready),
    .pj_valid         (pj_valid),
    .pj_conn          (pj_conn),
    .pj_ready         (pj_ready),
    .dbg_valid        (dbg_dl_valid),
    .dbg_word         (dbg_dl_word),
    .dbg_gnt          (dbg_dl_gnt),
    .dbg_rsp_valid    (dbg_dl_rsp_valid),
    .dbg_rsp_data     (dbg_dl_rsp_data)
  );

  // ACK DISPATCH
  logic [NUM_WALKERS-1:0]                job_load;
  logic                                  job_probe;
  logic [CONN_W-1:0]                     job_conn;
  logic [PSN_W-1:0]                      job_cum;
  logic [PSN_W-1:0]                      job_sel_start;
  logic [SEL_LEN_W-1:0]                  job_sel_len;
  logic                                  job_start_issued;
  logic [NUM_WALKERS-1:0]                wk_busy;
  logic [NUM_WALKERS-1:0][CONN_W-1:0]    wk_conn;
  logic [NUM_WALKERS-1:0]                wk_done;
  logic                                  ack_ready_q;
  logic                                  ack_pulse;

  scb_ack_dispatch #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_ack_dispatch (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (scan_en),
    .core_active      (core_active),
    .ack_valid        (ack_valid),
    .ack_ready        (ack_ready_q),
    .ack_data         (ack_data),
    .pj_valid         (pj_valid),
    .pj_conn          (pj_conn),
    .pj_ready         (pj_ready),
    .ds_valid         (ds_valid),
    .ds_id            (ds_id),
    .ds_conn          (ds_conn),
    .ds_gnt           (ds_gnt),
    .queue_conn       (queue_conn),
    .append_wait      (append_wait),
    .taken_slot       (taken_slot),
    .taken_conn       (taken_conn),
    .wk_busy          (wk_busy),
    .wk_conn          (wk_conn),
    .wk_done          (wk_done),
    .job_load         (job_load),
    .job_probe        (job_probe),
    .job_conn         (job_conn),
    .job_cum          (job_cum),
    .job_sel_start    (job_sel_start),
    .job_sel_len      (job_sel_len),
    .job_start_issued (job_start_issued),
    .ack_pulse        (ack_pulse)
  );

  assign ack_ready = ack_ready_q & ~core_rst;

  // WALKERS
  logic [NUM_WALKERS-1:0]         rq_valid;
  logic [NUM_WALKERS-1:0][39:0]   rq_data;
  logic [NUM_WALKERS-1:0]         rq_gnt;
  logic                           fifo_full;
  logic [NUM_WALKERS-1:0]         retired_pulse;

  for (genvar walker = 0; walker < NUM_WALKERS; walker++) begin : g_walker
    scb_walker #(
      .ID (walker)
    ) u_walker (
      .clk              (core_clk),
      .rst              (core_rst),
      .test_en          (scan_en),
      .now_next         (now_next),
      .window           (cfg_window),
      .job_load         (job_load[walker]),
      .job_probe        (job_probe),
      .job_conn         (job_conn),
      .job_cum          (job_cum),
      .job_sel_start    (job_sel_start),
      .job_sel_len      (job_sel_len),
      .job_start_issued (job_start_issued),
      .busy             (wk_busy[walker]),
      .conn             (wk_conn[walker]),
      .done             (wk_done[walker]),
      .wl_valid         (wk_wl_valid[walker]),
      .wl_op            (wk_wl_op[walker]),
      .wl_conn          (wk_wl_conn[walker]),
      .wl_commit        (wk_wl_commit[walker]),
      .wl_gnt           (wk_wl_gnt[walker]),
      .rsp_valid        (w_rsp_valid),
      .rsp_id           (w_rsp_id),
      .rsp_state        (w_rsp_state),
      .rsp_empty        (w_rsp_empty),
      .bk_valid         (bk_valid[walker + 2]),
      .bk_bank          (bk_bank[walker + 2]),
      .bk_row           (bk_row[walker + 2]),
      .bk_op            (bk_op[walker + 2]),
      .bk_next          (bk_next[walker + 2]),
      .bk_flags         (bk_flags[walker + 2]),
      .bk_gnt           (bk_gnt[walker + 2]),
      .bk_rd_valid      (bk_rd_valid[walker + 2]),
      .bk_rd_data       (bk_rd_data[walker + 2]),
      .rq_valid         (rq_valid[walker]),
      .rq_data          (rq_data[walker]),
      .rq_gnt           (rq_gnt[walker]),
      .fifo_full        (fifo_full),
      .retired_pulse    (retired_pulse[walker])
    );
  end

  // REQUEST OUTPUT
  logic        push_valid;
  logic [39:0] push_data;
  logic        lrq_valid_q;
  logic        loss_pulse;
  logic        probe_pulse;

  scb_req_arb #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_req_arb (
    .clk         (core_clk),
    .rst         (core_rst),
    .rq_valid    (rq_valid),
    .rq_data     (rq_data),
    .rq_gnt      (rq_gnt),
    .fifo_full   (fifo_full),
    .push_valid  (push_valid),
    .push_data   (push_data),
    .loss_pulse  (loss_pulse),
    .probe_pulse (probe_pulse)
  );

  scb_req_fifo u_req_fifo (
    .clk        (core_clk),
    .rst        (core_rst),
    .core_active (core_active),
    .push_valid (push_valid),
    .push_data  (push_data),
    .full       (fifo_full),
    .lrq_valid  (lrq_valid_q),
    .lrq_ready  (lrq_ready),
    .lrq_data   (lrq_data)
  );

  assign lrq_valid = lrq_valid_q & ~core_rst;

  // CORE-SIDE REGISTERS AND COUNTERS
  logic               cfg_req;
  logic [45:0]        cfg_data;
  logic               cfg_ack;
  logic               rd_req;
  logic [2:0]         rd_kind;
  logic [11:0]        rd_index;
  logic               rd_ack;
  logic [127:0]       rd_data;
  logic               core_alive;

  scb_core_regs #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_core_regs (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (scan_en),
    .core_active      (core_active),
    .clear_done       (state_clear_done & deadline_clear_done),
    .cfg_req          (cfg_req),
    .cfg_data         (cfg_data),
    .cfg_ack          (cfg_ack),
    .rd_req           (rd_req),
    .rd_kind          (rd_kind),
    .rd_index         (rd_index),
    .rd_ack           (rd_ack),
    .rd_data          (rd_data),
    .core_alive       (core_alive),
    .cfg_window       (cfg_window),
    .cfg_mult         (cfg_mult),
    .cfg_init_timeout (cfg_init_timeout),
    .cfg_taken        (cfg_taken),
    .send_pulse       (send_pulse),
    .ack_pulse        (ack_pulse),
    .retired_pulse    (retired_pulse),
    .loss_pulse       (loss_pulse),
    .probe_pulse      (probe_pulse),
    .stall_pulse      (stall_pulse),
    .free_count       (free_count),
    .dbg_bk_valid     (bk_valid[PORT_DEBUG]),
    .dbg_bk_bank      (bk_bank[PORT_DEBUG]),
    .dbg_bk_row       (bk_row[PORT_DEBUG]),
    .dbg_bk_gnt       (bk_gnt[PORT_DEBUG]),
    .dbg_bk_rd_valid  (bk_rd_valid[PORT_DEBUG]),
    .dbg_bk_rd_data   (bk_rd_data[PORT_DEBUG]),
    .dbg_wl_valid     (dbg_wl_valid),
    .dbg_wl_conn      (dbg_wl_conn),
    .dbg_wl_gnt       (dbg_wl_gnt),
    .w_rsp_valid      (w_rsp_valid),
    .w_rsp_id         (w_rsp_id),
    .w_rsp_state      (w_rsp_state),
    .dbg_dl_valid     (dbg_dl_valid),
    .dbg_dl_word      (dbg_dl_word),
    .dbg_dl_gnt       (dbg_dl_gnt),
    .dbg_dl_rsp_valid (dbg_dl_rsp_valid),
    .dbg_dl_rsp_data  (dbg_dl_rsp_data)
  );

  assign bk_op[PORT_DEBUG] = OP_READ;
  assign bk_next[PORT_DEBUG] = '0;
  assign bk_flags[PORT_DEBUG] = '0;

  // AHB SLAVE, FABRIC DOMAIN
  scb_ahb_slave u_ahb_slave (
    .clk          (fab_clk),
    .rst          (fab_rst),
    .rst_asserted (fab_rst_asserted),
    .test_en          (scan_en),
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
    .cfg_req      (cfg_req),
    .cfg_data     (cfg_data),
    .cfg_ack      (cfg_ack),
    .rd_req       (rd_req),
    .rd_kind      (rd_kind),
    .rd_index     (rd_index),
    .rd_ack       (rd_ack),
    .rd_data      (rd_data),
    .core_alive   (core_alive)
  );

endmodule
