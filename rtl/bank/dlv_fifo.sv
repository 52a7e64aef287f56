// Delivery FIFO

module dlv_fifo
  import rlcrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                push,
  input  logic [DLV_BITS-1:0] push_desc,
  output logic                room,

  output logic                dlv_valid,
  output logic [DLV_BITS-1:0] dlv_desc,
  input  logic                dlv_pop
);

  // Hold seven entries behind the head register, eight in all.
  localparam int STORE = 7;

  logic [DLV_BITS-1:0]            entries [STORE];
  logic [2:0]                     read_pointer;
  logic [2:0]                     write_pointer;
  logic [2:0]                     used;
  logic                           head_free;
  logic                           store_read;
  logic                           store_write;

  // Use dlv_pop as it arrives, without a register, because the head must change in the
  // cycle after the pop. The spine drives it from a flop.
  assign head_free = !dlv_valid | dlv_pop;
  assign store_read = head_free & (used != 3'd0);
  assign store_write = push & !(head_free & (used == 3'd0));

  // Leave room for the segment in M1 and the one being issued.
  assign room = ({3'd0, dlv_valid} + {1'b0, used}) <= 4'd6;

  // head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dlv_valid <= 1'b0;
    end else if (head_free) begin
      dlv_valid <= store_read | push;
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      dlv_desc <= entries[read_pointer];
    end else if (head_free && push) begin
      dlv_desc <= push_desc;
    end
  end

  // store, one clock gate an entry
  for (genvar k = 0; k < STORE; k++) begin : g_entry
    logic                entry_clock;
    logic [DLV_BITS-1:0] entry;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (store_write & (write_pointer == 3'(k))),
      .test_enable (test_mode),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_desc;
    end

    assign entries[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      used <= 3'd0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == 3'(STORE - 1)) ? 3'd0 : write_pointer + 3'd1;
      end

      if (store_read) begin
        read_pointer <= (read_pointer == 3'(STORE - 1)) ? 3'd0 : read_pointer + 3'd1;
      end

      used <= used + {2'd0, store_write} - {2'd0, store_read};
    end
  end

endmodule
