// Through bus pipeline

module thru_pipe
  import rlcrx_pkg::*;
(
  input  logic                 clk,
  input  logic [THRU_BITS-1:0] thru_in,
  output logic [THRU_BITS-1:0] thru_out
);

  // Keep these stages free of reset and clock gating, because the bus belongs to
  // another block and must pass through a core reset or an MBIST run untouched.
  logic [THRU_BITS-1:0] stage0;
  logic [THRU_BITS-1:0] stage1;
  logic [THRU_BITS-1:0] stage2;

  // south, middle and north stages
  always_ff @(posedge clk) begin
    stage0 <= thru_in;
    stage1 <= stage0;
    stage2 <= stage1;
  end

  assign thru_out = stage2;

endmodule
