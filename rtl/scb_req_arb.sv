// Round-robin arbiter that pushes one walker request per cycle into the request FIFO.
module scb_req_arb
  import scb_pkg::*;
#(
  parameter int NUM_WALKERS = 6
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [NUM_WALKERS-1:0]       rq_valid,
  input  logic [NUM_WALKERS-1:0][39:0] rq_data,
  output logic [NUM_WALKERS-1:0]       rq_gnt,
  input  logic                         fifo_full,
  output logic                         push_valid,
  output logic [39:0]                  push_data,
  output logic                         loss_pulse,
  output logic                         probe_pulse
);

  function automatic logic [NUM_WALKERS-1:0] lowest(input logic [NUM_WALKERS-1:0] candidates);
    return candidates & (~candidates + 1'b1);
  endfunction

  logic [NUM_WALKERS-1:0] after_last;    // walkers above the last one granted
  logic [NUM_WALKERS-1:0] request;
  logic [NUM_WALKERS-1:0] request_after;

  assign request = rq_valid & {NUM_WALKERS{~fifo_full}};
  assign request_after = request & after_last;
  assign rq_gnt = (request_after != '0) ? lowest(request_after) : lowest(request);
  assign push_valid = request != '0;

  always_comb begin
    push_data = '0;
    for (int k = 0; k < NUM_WALKERS; k++) begin
      push_data = push_data | (rq_data[k] & {40{rq_gnt[k]}});
    end
  end

  assign loss_pulse = push_valid & (push_data[39:38] == KIND_LOSS);
  assign probe_pulse = push_valid & (push_data[39:38] == KIND_PROBE);

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (push_valid) begin
      after_last <= ~((rq_gnt << 1) - 1'b1);
    end
  end

endmodule
