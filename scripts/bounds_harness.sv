module bounds_harness;

  import scb_pkg::*;
  import scb_ref_model::bench_fail;

  localparam int WALKERS = 8;         // as the testbench builds them
  localparam int CHASE_BOUND = 2;
  localparam int LONE_BOUND = 10;

  boninite_scb_tb tb ();

  // LONE WATCH
  // The lone run names the connection that it acknowledges and the port figure it measures. A
  // change of figure disarms the monitor for one cycle, which restarts its count.
  logic              lone_armed = 1'b0;
  logic [CONN_W-1:0] lone_conn = '0;
  string             lone_figure = "";
  bit                lone_empties = 0;
  logic              lone_done;
  int                lone_cycles;
  conn_state_t       lone_state;
  int                chase_longest;
  longint            chase_count;

  always @(posedge tb.core_clk) begin : lone_watch
    string figure;
    figure = "";
    if (tb.lone_watch_id >= 0) begin
      if (tb.lone_watch_figure == "lone_alone_ack_to_send_cycles") figure = "lone_alone_ack_cycles";
      if (tb.lone_watch_figure == "lone_pair_ack_to_send_cycles") figure = "lone_pair_ack_cycles";
    end
    lone_armed = (figure != "") && (figure == lone_figure);
    lone_figure = figure;
    lone_empties = (figure == "lone_alone_ack_cycles");
    lone_conn = CONN_W'(tb.lone_watch_id);
  end

  // WALKER-LANE INSERTS
  // A walker-lane op writes one entry of its macro's buffer, which computes the new state as it
  // is written. The entry written in the cycle before is shown here.
  localparam int BUFFER_DEPTH = 8;
  logic [3:0]                   walker_insert;
  logic [3:0][BUFFER_DEPTH-1:0] walker_target;
  logic [3:0][BUFFER_DEPTH-1:0] walker_target_q;
  logic [3:0][119:0]            walker_entry;
  conn_state_t [3:0][BUFFER_DEPTH-1:0] buffer_state;

  assign walker_target = {tb.dut.u_state_pipe.g_buffer[3].u_buffer.write_target[1], tb.dut.u_state_pipe.g_buffer[2].u_buffer.write_target[1],
                          tb.dut.u_state_pipe.g_buffer[1].u_buffer.write_target[1], tb.dut.u_state_pipe.g_buffer[0].u_buffer.write_target[1]};
  assign buffer_state = {tb.dut.u_state_pipe.g_buffer[3].u_buffer.entry_state, tb.dut.u_state_pipe.g_buffer[2].u_buffer.entry_state,
                         tb.dut.u_state_pipe.g_buffer[1].u_buffer.entry_state, tb.dut.u_state_pipe.g_buffer[0].u_buffer.entry_state};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      walker_insert[m] = |walker_target[m];
      walker_entry[m] = '0;
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        if (walker_target_q[m][e]) walker_entry[m] = buffer_state[m][e][127:8];
      end
    end
  end

  always @(posedge tb.core_clk) walker_target_q <= walker_target;

  // BOUNDARY MONITOR
  bound_monitor #(
    .NUM_WALKERS (WALKERS),
    .CHASE_BOUND (CHASE_BOUND)
  ) bounds (
    .clk           (tb.core_clk),
    .rst           (tb.dut.core_rst),
    .ack_valid     (tb.ack_valid),
    .ack_ready     (tb.ack_ready),
    .ack_data      (tb.ack_data),
    .bk_valid      (tb.dut.bk_valid[WALKERS+1:2]),
    .bk_op         (tb.dut.bk_op[WALKERS+1:2]),
    .bk_bank       (tb.dut.bk_bank[WALKERS+1:2]),
    .bk_row        (tb.dut.bk_row[WALKERS+1:2]),
    .bk_gnt        (tb.dut.bk_gnt[WALKERS+1:2]),
    .bk_rd_valid   (tb.dut.bk_rd_valid[WALKERS+1:2]),
    .bk_rd_data    (tb.dut.bk_rd_data[WALKERS+1:2]),
    .w_valid       (tb.dut.u_state_pipe.w_valid),
    .w_ready       (tb.dut.u_state_pipe.w_ready),
    .w_op          (tb.dut.u_state_pipe.w_op),
    .w_id          (tb.dut.u_state_pipe.w_id),
    .w_conn        (tb.dut.u_state_pipe.w_conn),
    .wb_insert     (walker_insert),
    .wb_row        ({tb.dut.u_state_pipe.g_buffer[3].u_buffer.op_row[1], tb.dut.u_state_pipe.g_buffer[2].u_buffer.op_row[1],
                     tb.dut.u_state_pipe.g_buffer[1].u_buffer.op_row[1], tb.dut.u_state_pipe.g_buffer[0].u_buffer.op_row[1]}),
    .wb_data       (walker_entry),
    .lone_armed    (lone_armed),
    .lone_conn     (lone_conn),
    .lone_done     (lone_done),
    .lone_cycles   (lone_cycles),
    .lone_state    (lone_state),
    .chase_longest (chase_longest),
    .chase_count   (chase_count)
  );

  // FIGURES
  always @(posedge tb.workload_measured) begin
    $display("FIGURE chase_longest_cycles %0d", chase_longest);
    $display("FIGURE chase_reads_measured %0d", chase_count);
    if (chase_count == 0) bench_fail("no walker read followed its previous read's next pointer");
  end

  always @(posedge lone_done) begin
    $display("FIGURE %s %0d", lone_figure, lone_cycles);
    if (lone_cycles > LONE_BOUND) begin
      bench_fail($sformatf("%s: state update and release %0d cycles after the lone acknowledgment, bound %0d",
                           lone_figure, lone_cycles, LONE_BOUND));
    end
    if (lone_state.list_valid === lone_empties) begin
      bench_fail($sformatf("%s: the COMMIT wrote list_valid %0b", lone_figure, lone_state.list_valid));
    end
  end

endmodule
