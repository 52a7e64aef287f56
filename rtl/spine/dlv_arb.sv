// Delivery arbiter

module dlv_arb
  import rlcrx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  input  logic [BANKS-1:0]                     dlv_valid,
  input  logic [BANKS-1:0][DLV_BITS-1:0]       dlv_desc,
  output logic [BANKS-1:0]                     dlv_pop,

  output logic [PDCP_PORTS-1:0]                pdcp_valid,
  output logic [PDCP_PORTS-1:0][DLV_BITS-1:0]  pdcp_desc,
  input  logic [PDCP_PORTS-1:0]                pdcp_ready,

  output logic [PDCP_PORTS-1:0]                cmp_valid,
  output logic [PDCP_PORTS-1:0][4:0]           cmp_bearer,
  output logic [PDCP_PORTS-1:0][11:0]          cmp_sn,
  output logic [PDCP_PORTS-1:0]                delivered
);

  // Mask the banks popped last cycle, because their old head is still shown.
  logic [BANKS-1:0] eligible;

  assign eligible = dlv_valid & ~dlv_pop;

  // find the first two eligible banks from the round-robin pointer
  logic [2:0] pointer;
  logic       first_found;
  logic [2:0] first_bank;
  logic       second_found;
  logic [2:0] second_bank;

  always_comb begin
    first_found = 1'b0;
    first_bank = '0;
    second_found = 1'b0;
    second_bank = '0;
    for (int k = 0; k < BANKS; k++) begin
      logic [2:0] bank;
      bank = pointer + k[2:0];
      if (eligible[bank]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_bank = bank;
        end else if (!second_found) begin
          second_found = 1'b1;
          second_bank = bank;
        end
      end
    end
  end

  // assign banks to free ports
  logic [PDCP_PORTS-1:0] port_free;
  logic [PDCP_PORTS-1:0] load;
  logic [2:0]            port1_bank;
  logic [2:0]            last_bank;
  logic [BANKS-1:0]      grant;

  assign port_free = ~pdcp_valid | pdcp_ready;

  assign port1_bank = port_free[0] ? second_bank : first_bank;

  assign load[0] = port_free[0] & first_found;
  assign load[1] = port_free[1] & (port_free[0] ? second_found : first_found);

  assign last_bank = load[1] ? port1_bank : first_bank;

  always_comb begin
    grant = '0;
    if (load[0]) begin
      grant[first_bank] = 1'b1;
    end
    if (load[1]) begin
      grant[port1_bank] = 1'b1;
    end
  end

  // pointer, pops and port valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      dlv_pop <= '0;
      pdcp_valid <= '0;
      cmp_valid <= '0;
    end else begin
      if (|load) begin
        pointer <= last_bank + 3'd1;
      end
      dlv_pop <= grant;
      pdcp_valid <= load | (pdcp_valid & ~pdcp_ready);
      cmp_valid <= load;
    end
  end

  // PDCP port registers
  logic [PDCP_PORTS-1:0][DLV_BITS-1:0] port_desc;

  assign port_desc[0] = dlv_desc[first_bank];
  assign port_desc[1] = dlv_desc[port1_bank];

  for (genvar p = 0; p < PDCP_PORTS; p++) begin : g_port
    logic                port_clk;
    logic [DLV_BITS-1:0] port_data;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (load[p]),
      .test_enable (test_mode),
      .gclk        (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_data <= port_desc[p];
    end

    assign pdcp_desc[p] = port_data;
  end

  // Read the completion report from the port register loaded at the same edge. The
  // earliest reload is at the edge that takes the report, so no register of its own
  // is needed.
  always_comb begin
    for (int p = 0; p < PDCP_PORTS; p++) begin
      cmp_bearer[p] = pdcp_desc[p][DD_BEARER +: 5];
      cmp_sn[p] = pdcp_desc[p][DD_SN +: 12];
    end
  end

  assign delivered = cmp_valid;

endmodule
