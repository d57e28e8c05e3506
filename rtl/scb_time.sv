// Tick counter that advances once every four core cycles.
module scb_time (
  input  logic                       clk,
  input  logic                       rst,
  output logic [scb_pkg::TIME_W-1:0] now,
  output logic [scb_pkg::TIME_W-1:0] now_next
);

  logic [1:0] phase;

  // The next count is an output as well, so every walker can register its own copy of the count.
  always_comb begin
    now_next = now;
    if (rst) begin
      now_next = '0;
    end else if (phase == 2'd3) begin
      now_next = now + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
    now <= now_next;
  end

endmodule
