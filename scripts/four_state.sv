`timescale 1ns / 1fs

module four_state_tb;

  localparam realtime CORE_PERIOD = 1.111;
  localparam realtime FABRIC_PERIOD = 2.0;
  localparam realtime FABRIC_PHASE = 0.3;
  localparam int RESET_CORE_CYCLES = 8;     // minimum of the specification, section Resets
  localparam int RESET_FABRIC_CYCLES = 4;
  localparam int ACTIVE_TIMEOUT = 2000;     // core cycles
  localparam int MARGIN = 64;               // core cycles after the core is active

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;

  wire        snd_ready;
  wire        lrq_valid;
  wire [39:0] lrq_data;
  wire        ack_ready;
  wire        ahb_readyout;
  wire        ahb_resp;
  wire [31:0] ahb_rdata;
  wire [7:0]  scan_out;

  boninite_scb dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .snd_valid    (1'b0),
    .snd_ready    (snd_ready),
    .snd_data     (48'd0),
    .lrq_valid    (lrq_valid),
    .lrq_ready    (1'b0),
    .lrq_data     (lrq_data),
    .ack_valid    (1'b0),
    .ack_ready    (ack_ready),
    .ack_data     (64'd0),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'd0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd0),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // RESETS
  // Both resets are released together once each has lasted its minimum in
  // both clocks. The release is moved off the clock edges by 0.1 ns.
  realtime reset_length;
  bit      checking = 1'b0;
  string   never_reset = "";

  initial begin
    void'($value$plusargs("never_reset=%s", never_reset));
    reset_length = RESET_CORE_CYCLES * CORE_PERIOD;
    if (RESET_FABRIC_CYCLES * FABRIC_PERIOD > reset_length) begin
      reset_length = RESET_FABRIC_CYCLES * FABRIC_PERIOD;
    end
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    // The resets fall just after time 0, before the first clock edge, as a reset held low from
    // power-up does for the synchronizers' asynchronous clear.
    #0.01;
    core_rst_n = never_reset == "core_rst_n";
    fab_rst_n = never_reset == "fab_rst_n";
    #(reset_length - 0.01);
    checking = 1'b1;
    #0.1;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    $display("RESET released at %.3f ns", $realtime);
  end

  // CONTROL OUTPUTS
  wire [2:0] core_controls = {snd_ready, ack_ready, lrq_valid};
  wire [1:0] fabric_controls = {ahb_readyout, ahb_resp};
  int        unknown_count [5];
  realtime   first_unknown [5];
  int        failures = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      for (int index = 0; index < 3; index++) begin
        if ($isunknown(core_controls[index])) begin
          if (unknown_count[index] == 0) first_unknown[index] = $realtime;
          unknown_count[index]++;
        end
      end
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      for (int index = 0; index < 2; index++) begin
        if ($isunknown(fabric_controls[index])) begin
          if (unknown_count[3 + index] == 0) first_unknown[3 + index] = $realtime;
          unknown_count[3 + index]++;
        end
      end
    end
  end

  // During the fabric reset, from its first edge, the slave drives ahb_readyout high and ahb_resp
  // low (interface specification, Resets), whatever state the flops start in.
  int reset_misses = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)) begin
      if (reset_misses == 0) begin
        $display("RESET MISS ahb_readyout %b ahb_resp %b at %.3f ns, under fab_rst_n", ahb_readyout, ahb_resp, $realtime);
      end
      reset_misses++;
    end
  end

  task automatic report(input int index, input string name);
    if (unknown_count[index] > 0) begin
      $display("UNKNOWN %s from %.3f ns, at %0d edges", name, first_unknown[index], unknown_count[index]);
      failures++;
    end
  endtask

  // RUN
  initial begin
    bit active;
    active = 1'b0;
    wait (checking);
    for (int cycle = 0; cycle < ACTIVE_TIMEOUT && !active; cycle++) begin
      @(posedge core_clk);
      active = snd_ready === 1'b1;
    end
    if (active) begin
      $display("ACTIVE snd_ready rose at %.3f ns", $realtime);
    end else begin
      $display("NOT ACTIVE snd_ready did not rise within %0d core cycles", ACTIVE_TIMEOUT);
      failures++;
    end
    repeat (MARGIN) @(posedge core_clk);

    report(2, "snd_ready");
    report(1, "ack_ready");
    report(0, "lrq_valid");
    report(4, "ahb_readyout");
    report(3, "ahb_resp");
    if (reset_misses > 0) begin
      $display("UNDER RESET ahb_readyout or ahb_resp wrong at %0d fab_clk edges", reset_misses);
      failures++;
    end
    $display("CHECKED up to %.3f ns", $realtime);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
