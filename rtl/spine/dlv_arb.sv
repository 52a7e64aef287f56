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

  // Keep the round-robin pointer as a mask of the banks at or above it, so that
  // the order of every pair of banks is known from registers alone. A mask of
  // all zeros serves as one of all ones.
  logic [BANKS-1:0] upper;
  logic [BANKS-1:0] first;
  logic [BANKS-1:0] second;
  logic             first_found;
  logic             second_found;

  // Tell whether more than one bit is set, as a flat AND-OR rather than a
  // subtraction.
  function automatic logic more_than_one(logic [BANKS-1:0] bits);
    logic below;
    more_than_one = 1'b0;
    below = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      more_than_one = more_than_one | (bits[k] & below);
      below = below | bits[k];
    end
  endfunction

  // find the first two eligible banks in rotated order, every bank at once
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      logic [BANKS-1:0] ahead;
      logic             none_ahead;
      logic             one_ahead;
      for (int j = 0; j < BANKS; j++) begin
        if (j < i) begin
          ahead[j] = eligible[j] & (upper[j] | ~upper[i]);
        end else if (j > i) begin
          ahead[j] = eligible[j] & upper[j] & ~upper[i];
        end else begin
          ahead[j] = 1'b0;
        end
      end
      none_ahead = ~|ahead;
      one_ahead = (|ahead) & ~more_than_one(ahead);
      first[i] = eligible[i] & none_ahead;
      second[i] = eligible[i] & one_ahead;
    end
  end

  assign first_found = |eligible;
  assign second_found = more_than_one(eligible);

  // select both candidates' descriptors ahead of the port choice
  logic [DLV_BITS-1:0] first_desc;
  logic [DLV_BITS-1:0] second_desc;

  always_comb begin
    first_desc = '0;
    second_desc = '0;
    for (int b = 0; b < BANKS; b++) begin
      first_desc = first_desc | ({DLV_BITS{first[b]}} & dlv_desc[b]);
      second_desc = second_desc | ({DLV_BITS{second[b]}} & dlv_desc[b]);
    end
  end

  // assign banks to free ports
  // Port 0 takes the first bank. Port 1 takes the second when port 0 is free,
  // and the first otherwise, so the late ready only steers the last selection.
  logic [PDCP_PORTS-1:0] port_free;
  logic [PDCP_PORTS-1:0] load;
  logic                  both_free;
  logic [BANKS-1:0]      grant;
  logic [BANKS-1:0]      last;
  logic [BANKS-1:0]      upper_next;

  assign port_free = ~pdcp_valid | pdcp_ready;
  assign both_free = &port_free;

  assign load[0] = port_free[0] & first_found;
  assign load[1] = port_free[1] & (port_free[0] ? second_found : first_found);

  assign grant = ({BANKS{|port_free}} & first) | ({BANKS{both_free}} & second);
  assign last = (both_free & second_found) ? second : first;

  always_comb begin
    upper_next[0] = 1'b0;
    for (int j = 1; j < BANKS; j++) begin
      upper_next[j] = upper_next[j - 1] | last[j - 1];
    end
  end

  // pointer, pops and port valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '1;
      dlv_pop <= '0;
      pdcp_valid <= '0;
      cmp_valid <= '0;
    end else begin
      if (|load) begin
        upper <= upper_next;
      end
      dlv_pop <= grant;
      pdcp_valid <= load | (pdcp_valid & ~pdcp_ready);
      cmp_valid <= load;
    end
  end

  // PDCP port registers
  // Load a free port whenever any bank is eligible, so that the grant stays off
  // the gate enable. A port that is not valid may show any data.
  logic [PDCP_PORTS-1:0][DLV_BITS-1:0] port_desc;

  assign port_desc[0] = first_desc;
  assign port_desc[1] = port_free[0] ? second_desc : first_desc;

  for (genvar p = 0; p < PDCP_PORTS; p++) begin : g_port
    logic                port_clk;
    logic [DLV_BITS-1:0] port_data;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (port_free[p] & first_found),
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

  // Count transfers, not loads. The flop has no reset, so that a transfer in the
  // cycle that a functional reset begins is still counted.
  always_ff @(posedge clk) begin
    delivered <= pdcp_valid & pdcp_ready;
  end

endmodule
