// Reset synchronizer with asynchronous assertion and synchronous release.
module scb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst,
  output logic asserted    // rst_n_in is low
);

  // These two flops are the only ones in the design with an asynchronous reset.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Scan bypasses the stages so that the tester controls reset directly.
  assign rst = test_mode ? ~rst_n_in : ~sync_stage2;

  // Taken from the pin, not from the first stage, which may be metastable after the release and feeds only the second.
  assign asserted = ~rst_n_in;

endmodule
