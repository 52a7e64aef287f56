// Bank input FIFO

module bank_in
  import rlcrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                seg_valid,
  input  logic [SEG_BITS-1:0] seg_desc,
  output logic                seg_credit,

  output logic                head_valid,
  output logic [SEG_BITS-1:0] head_desc,
  input  logic                head_pop
);

  // input register
  logic                in_valid;
  logic [SEG_BITS-1:0] in_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= seg_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_desc <= seg_desc;
  end

  // FIFO state
  logic [SEG_BITS-1:0]      entries [8];
  logic [2:0]               read_pointer;
  logic [2:0]               write_pointer;
  logic [3:0]               used;
  logic                     empty;
  logic                     bypass;
  logic                     fifo_write;
  logic                     fifo_read;

  assign empty = (used == 4'd0);

  // Issue straight from the input register when the FIFO is empty, to save a cycle of latency.
  assign head_valid = in_valid | !empty;
  assign head_desc = empty ? in_desc : entries[read_pointer];

  assign bypass = head_pop & empty;
  assign fifo_write = in_valid & !bypass;
  assign fifo_read = head_pop & !empty;

  // Clock each entry through its own gate, so that holding an entry costs no multiplexer.
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic                entry_clock;
    logic [SEG_BITS-1:0] entry;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write & (write_pointer == 3'(k))),
      .test_enable (test_mode),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= in_desc;
    end

    assign entries[k] = entry;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      used <= 4'd0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 3'd1;
      end

      if (fifo_read) begin
        read_pointer <= read_pointer + 3'd1;
      end

      used <= used + {3'd0, fifo_write} - {3'd0, fifo_read};
    end
  end

  // return one credit per segment taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_credit <= 1'b0;
    end else begin
      seg_credit <= head_pop;
    end
  end

endmodule
