// Tick counter that advances once every four core cycles.
module scb_time (
  input  logic                       clk,
  input  logic                       rst,
  output logic [scb_pkg::TIME_W-1:0] now
);

  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      now <= '0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        now <= now + 1'b1;
      end
    end
  end

endmodule
