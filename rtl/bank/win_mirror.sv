// RX_Next mirror

module win_mirror (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rxn_valid,
  input  logic [4:0]  rxn_bearer,
  input  logic [11:0] rxn_sn,

  input  logic        reest_valid,
  input  logic [4:0]  reest_bearer,

  input  logic [4:0]  lookup_bearer,
  output logic [11:0] lookup_rx_next
);

  logic [31:0][11:0] rx_next;

  // follow the broadcast, restart a re-established bearer at zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_next <= '0;
    end else begin
      if (rxn_valid) begin
        rx_next[rxn_bearer] <= rxn_sn;
      end

      if (reest_valid) begin
        rx_next[reest_bearer] <= 12'd0;
      end
    end
  end

  assign lookup_rx_next = rx_next[lookup_bearer];

endmodule
