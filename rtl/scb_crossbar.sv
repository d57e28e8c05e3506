// Sixteen record banks with their request broadcast and one-hot read returns.
module scb_crossbar
  import scb_pkg::*;
#(
  parameter int NUM_PORTS = 9
) (
  input  logic                             clk,
  input  logic                             rst,

  // BANK PORTS
  input  logic [NUM_PORTS-1:0]             req_valid,
  input  logic [NUM_PORTS-1:0][BANK_W-1:0] req_bank,
  input  logic [NUM_PORTS-1:0][ROW_W-1:0]  req_row,
  input  bank_op_t [NUM_PORTS-1:0]         req_op,
  input  logic [NUM_PORTS-1:0][REC_W-1:0]  req_next,
  input  logic [NUM_PORTS-1:0][2:0]        req_flags,
  input  record_t                          wr_data,
  output logic [NUM_PORTS-1:0]             gnt,
  output logic [NUM_PORTS-1:0]             rd_valid,
  output logic [NUM_PORTS-1:0][63:0]       rd_data,

  // FREE RECORDS
  output logic [NUM_BANKS-1:0]             free_valid,
  output logic [NUM_BANKS-1:0][ROW_W-1:0]  free_row,
  input  logic [NUM_BANKS-1:0]             free_pop,
  output logic [NUM_BANKS-1:0]             released
);

  // Ports 0 and 1 only write, so the return selects start at the first walker.
  localparam int FIRST_READER = 2;

  // BANKS
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_gnt;
  logic [NUM_BANKS-1:0][63:0]          bank_rdata;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    scb_bank #(
      .BANK      (b),
      .NUM_PORTS (NUM_PORTS)
    ) u_bank (
      .clk        (clk),
      .rst        (rst),
      .req_valid  (req_valid),
      .req_bank   (req_bank),
      .req_row    (req_row),
      .req_op     (req_op),
      .req_next   (req_next),
      .req_flags  (req_flags),
      .wr_data    (wr_data),
      .gnt        (bank_gnt[b]),
      .rdata      (bank_rdata[b]),
      .free_valid (free_valid[b]),
      .free_row   (free_row[b]),
      .free_pop   (free_pop[b]),
      .released   (released[b])
    );
  end

  // GRANTS
  always_comb begin
    gnt = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      gnt = gnt | bank_gnt[b];
    end
  end

  // RETURN SELECTS
  logic [NUM_PORTS-1:FIRST_READER][NUM_BANKS-1:0] read_select;
  logic [NUM_PORTS-1:FIRST_READER]                read_gnt;
  logic [NUM_PORTS-1:FIRST_READER]                read_valid;

  always_comb begin
    for (int p = FIRST_READER; p < NUM_PORTS; p++) begin
      read_gnt[p] = gnt[p] & (req_op[p] == OP_READ);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = FIRST_READER; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        read_select[p][b] <= bank_gnt[b][p] & (req_op[p] == OP_READ);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= read_gnt;
    end
  end

  assign rd_valid = {read_valid, {FIRST_READER{1'b0}}};

  always_comb begin
    rd_data = '0;
    for (int p = FIRST_READER; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        rd_data[p] = rd_data[p] | ({64{read_select[p][b]}} & bank_rdata[b]);
      end
    end
  end

endmodule
