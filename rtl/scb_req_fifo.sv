// Sixteen-entry loss and probe request FIFO with registered outputs.
module scb_req_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_active,
  input  logic        push_valid,
  input  logic [39:0] push_data,
  output logic        full,
  output logic        lrq_valid,
  input  logic        lrq_ready,
  output logic [39:0] lrq_data
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][39:0] storage;
  logic [3:0]             write_ptr;
  logic [3:0]             read_ptr;
  logic [4:0]             count;
  logic [4:0]             count_next;
  logic                   pop;
  logic [39:0]            second;

  // The port shows a copy of the head entry, so lrq_data leaves a flop and the entry after it is read ahead.
  assign pop = lrq_valid & lrq_ready;
  assign count_next = count + {4'b0, push_valid} - {4'b0, pop};
  assign second = storage[read_ptr + 4'd1];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      full <= 1'b0;
      lrq_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {3'b0, push_valid};
      read_ptr <= read_ptr + {3'b0, pop};
      count <= count_next;
      full <= count_next == 5'(DEPTH);
      lrq_valid <= core_active & (count_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      storage[write_ptr] <= push_data;
    end
    if (pop) begin
      lrq_data <= (count == 5'd1) ? push_data : second;
    end else if ((count == '0) & push_valid) begin
      lrq_data <= push_data;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      // The arbiter never pushes into a full FIFO.
      assert (!(push_valid && full));
    end
  end

endmodule
