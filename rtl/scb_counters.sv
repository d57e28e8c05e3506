// Event counters of the core, each behind its own clock gate.
module scb_counters #(
  parameter int NUM_WALKERS = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,
  input  logic                   send_pulse,
  input  logic                   ack_pulse,
  input  logic [NUM_WALKERS-1:0] retired_pulse,
  input  logic                   loss_pulse,
  input  logic                   probe_pulse,
  input  logic                   stall_pulse,
  output logic [5:0][31:0]       count         // sends, acks, retired, losses, probes, stalls
);

  localparam int STEP_W = $clog2(NUM_WALKERS + 1);

  // EVENT REGISTERS
  // The pulses are registered first so that the gate enables and adders start from flops.
  logic                   send_event;
  logic                   ack_event;
  logic [NUM_WALKERS-1:0] retired_event;
  logic                   loss_event;
  logic                   probe_event;
  logic                   stall_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_event <= 1'b0;
      ack_event <= 1'b0;
      retired_event <= '0;
      loss_event <= 1'b0;
      probe_event <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      send_event <= send_pulse;
      ack_event <= ack_pulse;
      retired_event <= retired_pulse;
      loss_event <= loss_pulse;
      probe_event <= probe_pulse;
      stall_event <= stall_pulse;
    end
  end

  // RETIRED POPCOUNT
  logic [STEP_W-1:0] retired_step;

  always_comb begin
    retired_step = '0;
    for (int i = 0; i < NUM_WALKERS; i++) begin
      retired_step = retired_step + STEP_W'(retired_event[i]);
    end
  end

  // COUNTERS
  logic [5:0]             count_enable;
  logic [5:0][STEP_W-1:0] count_step;

  assign count_enable = {stall_event, probe_event, loss_event, |retired_event, ack_event, send_event};

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      count_step[k] = STEP_W'(1);
    end
    count_step[2] = retired_step;
  end

  for (genvar k = 0; k < 6; k++) begin : g_counter
    logic        count_clk;
    logic [31:0] value;

    scb_clock_gate u_gate (
      .clk     (clk),
      .en      (count_enable[k] | rst),
      .test_en (test_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= value + 32'(count_step[k]);
      end
    end

    assign count[k] = value;
  end

endmodule
