// Probe deadlines: rearm arithmetic, deadline write queues and the expiry sweep.
module scb_deadline
  import scb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,
  input  logic [TIME_W-1:0]      now,
  input  logic [MULT_W-1:0]      mult,
  input  logic [TIME_W-1:0]      init_timeout,
  output logic                   clear_done,

  // PIPELINE EVENTS
  input  logic [1:0]             dl_valid,
  input  logic [1:0][CONN_W-1:0] dl_conn,
  input  logic [1:0]             dl_arm,
  input  logic [1:0]             dl_rtt_valid,
  input  logic [1:0][SRTT_W-1:0] dl_srtt,
  output logic                   dl_ready,

  // PROBE JOBS
  output logic                   pj_valid,
  output logic [CONN_W-1:0]      pj_conn,
  input  logic                   pj_ready,

  // DEBUG READ
  input  logic                   dbg_valid,
  input  logic [7:0]             dbg_word,
  output logic                   dbg_gnt,
  output logic                   dbg_rsp_valid,
  output logic [63:0]            dbg_rsp_data
);

  localparam int NUM_MACROS = 4;
  localparam int DQ_DEPTH = 10;
  // dl_ready leaves a flop, so six entries stay free for events that the pipeline can deliver
  // after the cycle it was computed in: two from its stage 2, two accepted in that cycle and two
  // accepted in the next. A combinational ready made a round trip between the hub and the west end.
  localparam int DQ_RESERVE = 6;

  // CLEARING
  logic [6:0] clear_count;
  logic       clearing;

  assign clearing = ~clear_count[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= '0;
      clear_done <= 1'b0;
    end else begin
      if (clearing) begin
        clear_count <= clear_count + 1'b1;
      end
      if (clear_count[6]) begin
        clear_done <= 1'b1;
      end
    end
  end

  // REARM INTERVAL
  logic [1:0]             r1_valid;
  logic [1:0][CONN_W-1:0] r1_conn;
  logic [1:0]             r1_arm;
  logic [1:0][TIME_W-1:0] r1_interval;   // ticks

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= '0;
    end else begin
      r1_valid <= dl_valid;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_rearm
    logic              r1_clk;
    logic [TIME_W-1:0] scaled;
    logic [CONN_W-1:0] conn_q;
    logic              arm_q;
    logic [TIME_W-1:0] interval_q;

    // The product wraps at 2^21 ticks like the time itself.
    assign scaled = mult * dl_srtt[i][SRTT_W-1:3];

    scb_clock_gate u_gate (
      .clk     (clk),
      .en      (dl_valid[i] | rst),
      .test_en (test_en),
      .gclk    (r1_clk)
    );

    always_ff @(posedge r1_clk) begin
      conn_q <= dl_conn[i];
      arm_q <= dl_arm[i];
      interval_q <= dl_rtt_valid[i] ? scaled : init_timeout;
    end

    assign r1_conn[i] = conn_q;
    assign r1_arm[i] = arm_q;
    assign r1_interval[i] = interval_q;
  end

  // DEADLINE UNITS
  // Rounding up to whole 64-tick units and adding one unit is the same as adding 127 ticks and truncating.
  // The bias is added to the time a cycle ahead, so the insert cycle has one adder.
  logic [TIME_W-1:0] now_biased;
  logic [1:0][15:0]  lane_value;

  always_ff @(posedge clk) begin
    now_biased <= now + TIME_W'(127);
  end

  for (genvar i = 0; i < 2; i++) begin : g_units
    logic [TIME_W-1:0] deadline;

    assign deadline = now_biased + r1_interval[i];
    assign lane_value[i] = r1_arm[i] ? {1'b1, deadline[TIME_W-1:6]} : 16'h0000;
  end

  // SWEEP REGISTERS
  logic [7:0] sweep_ptr;       // next word, macro in the low bits
  logic       judge_valid;
  logic [7:0] judge_ptr;
  logic [3:0] judge_written;   // lanes written at the edge of the read
  logic [3:0] probe_mask;
  logic [7:0] probe_ptr;
  logic       disarm_valid;
  logic [1:0] probe_lane;      // declared ahead of the queues that take it
  logic [1:0] read_macro;

  // QUEUES
  logic [NUM_MACROS-1:0][3:0]  queue_count;
  logic [NUM_MACROS-1:0][3:0]  queue_read_written;
  logic [NUM_MACROS-1:0][3:0]  queue_judge_held;
  logic [NUM_MACROS-1:0][63:0] rd_data;
  logic [NUM_MACROS-1:0]       room_event;
  logic [NUM_MACROS-1:0]       room_disarm;
  logic                        sweep_read;
  logic                        read_now;
  logic [1:0]                  rd_macro;
  logic [5:0]                  rd_row;

  for (genvar q = 0; q < NUM_MACROS; q++) begin : g_queue
    logic [2:0]       in_valid;
    logic [3:0]       staying;
    logic [2:0]       incoming;
    logic             wr_en;
    logic [5:0]       wr_addr;
    logic [63:0]      wr_data;
    logic [63:0]      wr_mask;

    assign in_valid[0] = r1_valid[0] & (r1_conn[0][1:0] == q);
    assign in_valid[1] = r1_valid[1] & (r1_conn[1][1:0] == q);
    assign in_valid[2] = disarm_valid & (probe_ptr[1:0] == q);

    // Count every event already past the pipeline as a new entry, since merging cannot be known ahead.
    // The head entry leaves in this cycle whenever the queue holds one.
    assign staying = queue_count[q] - 4'(queue_count[q] != 4'd0);
    assign incoming = 3'(in_valid[0]) + 3'(in_valid[1]) + 3'(in_valid[2])
                    + 3'(dl_valid[0] & (dl_conn[0][1:0] == q))
                    + 3'(dl_valid[1] & (dl_conn[1][1:0] == q));
    assign room_event[q] = (5'(staying) + 5'(incoming)) <= 5'(DQ_DEPTH - DQ_RESERVE);
    assign room_disarm[q] = (5'(staying) + 5'(incoming)) < 5'(DQ_DEPTH - DQ_RESERVE);

    scb_deadline_queue u_queue (
      .clk          (clk),
      .rst          (rst),
      .test_en      (test_en),
      .clearing     (clearing),
      .clear_row    (clear_count[5:0]),
      .in_valid     (in_valid),
      .in_row       ({probe_ptr[7:2], r1_conn[1][9:4], r1_conn[0][9:4]}),
      .in_lane      ({probe_lane, r1_conn[1][3:2], r1_conn[0][3:2]}),
      .in_value     (lane_value),
      .count        (queue_count[q]),
      .read_row     (sweep_ptr[7:2]),
      .read_written (queue_read_written[q]),
      .judge_row    (judge_ptr[7:2]),
      .judge_held   (queue_judge_held[q]),
      .wr_en        (wr_en),
      .wr_addr      (wr_addr),
      .wr_data      (wr_data),
      .wr_mask      (wr_mask)
    );

    scb_sram_deadline u_sram (
      .clk     (clk),
      .rd_en   (read_now & (rd_macro == q)),
      .rd_addr (rd_row),
      .rd_data (rd_data[q]),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask (wr_mask)
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dl_ready <= 1'b0;
    end else begin
      dl_ready <= clear_done & (&room_event);
    end
  end

  // READ PORT
  // A debug read takes the port for one cycle and the sweep waits.
  assign dbg_gnt = dbg_valid & clear_done;
  assign sweep_read = clear_done & ~dbg_valid & (probe_mask == 4'b0000);
  assign read_now = dbg_gnt | sweep_read;
  assign rd_macro = dbg_gnt ? dbg_word[1:0] : sweep_ptr[1:0];
  assign rd_row = dbg_gnt ? dbg_word[7:2] : sweep_ptr[7:2];

  logic [63:0] read_word;

  always_comb begin
    read_word = '0;
    for (int q = 0; q < NUM_MACROS; q++) begin
      read_word = read_word | ((read_macro == 2'(q)) ? rd_data[q] : 64'h0);
    end
  end

  assign dbg_rsp_data = read_word;

  // JUDGEMENT
  // A lane is not judged when a write to it was in flight at the read, is still queued, or has already left the pipeline, because the word read may be older than that write.
  logic [DL_UNIT_W-1:0] now_units;
  logic [3:0]           expired;
  logic [3:0]           in_flight;
  logic [3:0]           found_lanes;
  logic                 found;

  assign now_units = now[TIME_W-1:6];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [DL_UNIT_W-1:0] late;
      late = now_units - read_word[16*lane +: DL_UNIT_W];
      expired[lane] = read_word[16*lane + 15] & ~late[DL_UNIT_W-1];
    end
    in_flight = judge_written | queue_judge_held[judge_ptr[1:0]];
    for (int i = 0; i < 2; i++) begin
      if (r1_valid[i] && ({r1_conn[i][9:4], r1_conn[i][1:0]} == judge_ptr)) begin
        in_flight[r1_conn[i][3:2]] = 1'b1;
      end
      if (dl_valid[i] && ({dl_conn[i][9:4], dl_conn[i][1:0]} == judge_ptr)) begin
        in_flight[dl_conn[i][3:2]] = 1'b1;
      end
    end
  end

  assign found_lanes = {4{judge_valid}} & expired & ~in_flight;
  assign found = |found_lanes;

  // SWEEP CONTROL
  // One expired lane is taken per judgement. When others remain, the word is read again, and the lane just taken
  // is then held in the queue or already disarmed, so it is never judged twice.
  // When a word has expired lanes the read already issued for the next word is dropped and repeated later.
  // Without room in the queue for the disarm, the same word is read again instead.
  logic       take;
  logic [3:0] take_lane;
  logic       more;

  assign take = found & room_disarm[judge_ptr[1:0]];
  assign take_lane = found_lanes & (~found_lanes + 1'b1);
  assign more = |(found_lanes & ~take_lane);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_ptr <= '0;
      judge_valid <= 1'b0;
      probe_mask <= '0;
      disarm_valid <= 1'b0;
      dbg_rsp_valid <= 1'b0;
    end else begin
      if (found) begin
        sweep_ptr <= (take && !more) ? judge_ptr + 1'b1 : judge_ptr;
      end else if (sweep_read) begin
        sweep_ptr <= sweep_ptr + 1'b1;
      end
      judge_valid <= sweep_read & ~found;
      disarm_valid <= take;
      if (take) begin
        probe_mask <= take_lane;
      end else if (pj_ready) begin
        probe_mask <= '0;
      end
      dbg_rsp_valid <= dbg_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_read) begin
      judge_ptr <= sweep_ptr;
      judge_written <= queue_read_written[sweep_ptr[1:0]];
    end
    if (take) begin
      probe_ptr <= judge_ptr;
    end
    if (read_now) begin
      read_macro <= rd_macro;
    end
  end

  // PROBE JOBS
  always_comb begin
    probe_lane = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (probe_mask[lane]) begin
        probe_lane = 2'(lane);
      end
    end
  end

  assign pj_valid = |probe_mask;
  assign pj_conn = {probe_ptr[7:2], probe_lane, probe_ptr[1:0]};

endmodule
