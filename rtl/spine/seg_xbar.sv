// Segment crossbar

module seg_xbar
  import rlcrx_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  input  logic [LANES-1:0]                lane_valid,
  input  logic [LANES-1:0][SEG_BITS-1:0]  lane_desc,
  input  logic [LANES-1:0][2:0]           lane_bank,
  input  logic [LANES-1:0]                second_valid,
  input  logic [LANES-1:0][2:0]           second_bank,
  output logic [LANES-1:0]                lane_grant,
  output logic [LANES-1:0]                second_grant,

  output logic [BANKS-1:0]                seg_valid,
  output logic [BANKS-1:0][SEG_BITS-1:0]  seg_desc,
  input  logic [BANKS-1:0]                seg_credit,

  output logic                            xbar_idle
);

  // bank state
  logic [BANKS-1:0][3:0] credit;
  logic [BANKS-1:0][1:0] priority_lane;
  logic [BANKS-1:0]      bank_grant;
  logic [BANKS-1:0][1:0] bank_lane;

  // grant older entries, one lane per bank, starting at the bank's priority lane
  logic [BANKS-1:0]      head_wanted;
  logic [BANKS-1:0]      head_taken;
  logic [BANKS-1:0][1:0] head_lane;

  always_comb begin
    lane_grant = '0;
    head_wanted = '0;
    head_taken = '0;
    head_lane = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < LANES; k++) begin
        logic [1:0] lane;
        lane = priority_lane[b] + k[1:0];
        if (lane_valid[lane] && lane_bank[lane] == b[2:0]) begin
          head_wanted[b] = 1'b1;
          if (!head_taken[b] && credit[b] != '0) begin
            head_taken[b] = 1'b1;
            head_lane[b] = lane;
            lane_grant[lane] = 1'b1;
          end
        end
      end
    end
  end

  // Offer a bank that no older entry wants to the first lane in its priority
  // order whose younger entry goes there. That lane takes it only when its own
  // older entry is not granted. A lane further down the order waits even then,
  // so that the offer depends on no lane's grant and is ready with it.
  logic [BANKS-1:0]      second_found;
  logic [BANKS-1:0][1:0] second_lane;
  logic [LANES-1:0]      second_offer;

  always_comb begin
    second_found = '0;
    second_lane = '0;
    second_offer = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < LANES; k++) begin
        logic [1:0] lane;
        lane = priority_lane[b] + k[1:0];
        if (!second_found[b] && second_valid[lane] && second_bank[lane] == b[2:0]) begin
          second_found[b] = 1'b1;
          second_lane[b] = lane;
          second_offer[lane] = ~head_wanted[b] & (credit[b] != '0);
        end
      end
    end
  end

  assign second_grant = second_offer & ~lane_grant;

  // settle each bank's grant
  logic [BANKS-1:0] bank_offer;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_offer[b] = head_taken[b] | (second_found[b] & ~head_wanted[b] & (credit[b] != '0));
      bank_grant[b] = head_taken[b] | (second_found[b] & second_grant[second_lane[b]]);
      bank_lane[b] = head_taken[b] ? head_lane[b] : second_lane[b];
    end
  end

  // Count both outcomes of a bank's credit return, which crosses the spine
  // late, and pick one with it at the end.
  logic [BANKS-1:0][3:0] credit_kept;
  logic [BANKS-1:0][3:0] credit_returned;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_kept[b] = credit[b] - {3'd0, bank_grant[b]};
      credit_returned[b] = bank_grant[b] ? credit[b] : credit[b] + 4'd1;
    end
  end

  // credits and priority
  // A bank's priority moves past a lane it offered to even when that lane takes
  // its older entry instead, which keeps the update clear of the lane grants.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= 4'd8;
        priority_lane[b] <= 2'd0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= seg_credit[b] ? credit_returned[b] : credit_kept[b];
        if (bank_offer[b]) begin
          priority_lane[b] <= bank_lane[b] + 2'd1;
        end
      end
    end
  end

  // crossbar register
  logic [LANES-1:0][SEG_BITS-1:0] held_desc;
  logic [BANKS-1:0]               held_valid;
  logic [BANKS-1:0][1:0]          held_lane;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic                held_clk;
    logic [SEG_BITS-1:0] held_data;

    // Enable with the offer rather than the younger entry's grant, which is
    // the same once ORed with the older entry's grant and settles earlier.
    clk_gate u_gate (
      .clk         (clk),
      .enable      (lane_grant[i] | second_offer[i]),
      .test_enable (test_mode),
      .gclk        (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_data <= lane_desc[i];
    end

    assign held_desc[i] = held_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= bank_grant;
    end
  end

  always_ff @(posedge clk) begin
    held_lane <= bank_lane;
  end

  // select each bank's segment
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      seg_valid[b] = held_valid[b];
      seg_desc[b] = held_desc[held_lane[b]];
    end
  end

  // report idle for the re-establish drain
  logic credits_home;

  always_comb begin
    credits_home = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (credit[b] != 4'd8) begin
        credits_home = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_idle <= 1'b0;
    end else begin
      xbar_idle <= credits_home & ~(|lane_valid);
    end
  end

endmodule
