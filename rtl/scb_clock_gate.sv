// Latch-based clock gate with a scan test enable.
module scb_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // Synthesis replaces this latch and AND with the kit's integrated clock gate (ICGx1_ASAP7_75t_R, pins CLK, ENA, SE, GCLK).
  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = en | test_en;
    end
  end

  assign gclk = clk & enable_latch;

endmodule
