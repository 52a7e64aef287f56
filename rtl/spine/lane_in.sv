// MAC lane input

module lane_in
  import rlcrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                init_busy,
  input  logic                hold,
  input  logic [BEARERS-1:0]  cfg_bearer_en,

  input  logic                mac_valid,
  output logic                mac_ready,
  input  logic [95:0]         mac_desc,

  output logic                lane_valid,
  output logic [SEG_BITS-1:0] lane_desc,
  output logic [2:0]          lane_bank,
  output logic                second_valid,
  output logic [2:0]          second_bank,
  input  logic                lane_grant,
  input  logic                second_grant,

  output logic                accepted,
  output logic                drop_malformed,
  output logic                drop_disabled,

  output logic                sn_valid,
  output logic [4:0]          sn_bearer,
  output logic [11:0]         sn
);

  // descriptor fields
  logic [4:0]  in_bearer;
  logic [1:0]  in_si;
  logic [15:0] in_so;
  logic [15:0] in_len;
  logic [12:0] in_reserved;

  assign in_bearer = mac_desc[MD_BEARER +: 5];
  assign in_si = mac_desc[MD_SI +: 2];
  assign in_so = mac_desc[MD_SO +: 16];
  assign in_len = mac_desc[MD_LEN +: 16];
  assign in_reserved = mac_desc[MD_RSVD +: 13];

  // Find the carry out of a 16-bit sum with a tree of group carries, because the
  // check follows the lane's late input delay.
  function automatic logic carry_out(logic [15:0] a, logic [15:0] b);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a | b;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i < 16; i = i + 2 * span) begin
        generate_bits[i + 2 * span - 1] = generate_bits[i + 2 * span - 1]
          | (propagate_bits[i + 2 * span - 1] & generate_bits[i + span - 1]);
        propagate_bits[i + 2 * span - 1] = propagate_bits[i + 2 * span - 1] & propagate_bits[i + span - 1];
      end
    end
    return generate_bits[15];
  endfunction

  // check descriptor
  // SO + length exceeds 65,536 when the sum carries out of 16 bits and its low
  // half is not zero. The low half is zero exactly when each bit of SO xor
  // length equals the OR of SO and length one bit lower, which needs no carry
  // chain.
  logic push;
  logic sum_carry;
  logic sum_low_zero;
  logic malformed;

  assign push = mac_valid & mac_ready;

  assign sum_carry = carry_out(in_so, in_len);
  assign sum_low_zero = ((in_so ^ in_len) == {in_so[14:0] | in_len[14:0], 1'b0});

  assign malformed = (in_reserved != '0)
                   | (in_len == '0)
                   | (sum_carry & ~sum_low_zero)
                   | (((in_si == SI_WHOLE) | (in_si == SI_FIRST)) & (in_so != '0));

  // Register the check results and let every push take an entry. A descriptor
  // that fails its checks is dropped from its entry in the next cycle, so the
  // checks end at a register instead of steering the pointers and mac_ready.
  logic fresh;
  logic fresh_malformed;
  logic fresh_bearer_off;
  logic fresh_disabled;
  logic drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= push;
    end
  end

  always_ff @(posedge clk) begin
    fresh_malformed <= malformed;
    fresh_bearer_off <= ~cfg_bearer_en[in_bearer];
  end

  assign fresh_disabled = ~fresh_malformed & fresh_bearer_off;
  assign drop = fresh & (fresh_malformed | fresh_bearer_off);

  // strip reserved bits to bank segment format
  logic [SEG_BITS-1:0] in_segment;

  assign in_segment = {mac_desc[MD_ADDR +: 31], mac_desc[MD_POLL], mac_desc[MD_POLL-1:0]};

  // holding register
  logic [1:0]          entry_valid;
  logic                write_pointer;
  logic                read_pointer;
  logic [SEG_BITS-1:0] entry_desc [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                entry_write;
    logic                entry_clk;
    logic [SEG_BITS-1:0] entry_data;

    assign entry_write = push & (write_pointer == e[0]);

    clk_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_segment;
    end

    assign entry_desc[e] = entry_data;
  end

  // The entry written at the last edge is the one behind the write pointer. When
  // it is dropped as the only entry the read pointer steps over it, and behind an
  // older entry the write pointer steps back onto it.
  logic last_entry;
  logic drop_at_read;

  assign last_entry = ~write_pointer;
  assign drop_at_read = drop & (read_pointer != write_pointer);

  // offer the older entry to the crossbar
  assign lane_valid = entry_valid[read_pointer] & ~drop_at_read;
  assign lane_bank = entry_desc[read_pointer][SD_SN +: 3];

  // Offer the younger entry too when it goes to another bank. The crossbar can
  // then take it past a waiting older entry, and each bank still receives its
  // segments in lane order.
  assign second_bank = entry_desc[~read_pointer][SD_SN +: 3];
  assign second_valid = entry_valid[~read_pointer] & ~drop & (second_bank != lane_bank);

  // Select with the older entry's grant, the earlier of the two, because the
  // crossbar takes the younger entry only when it does not grant the older.
  assign lane_desc = lane_grant ? entry_desc[read_pointer] : entry_desc[~read_pointer];

  // update occupancy
  // Taking the younger entry frees the slot behind the older one, so the write
  // pointer steps back onto it.
  logic       pop;
  logic [1:0] valid_next;

  assign pop = lane_grant & lane_valid;

  always_comb begin
    valid_next = entry_valid;
    if (pop) begin
      valid_next[read_pointer] = 1'b0;
    end
    if (second_grant) begin
      valid_next[~read_pointer] = 1'b0;
    end
    if (drop) begin
      valid_next[last_entry] = 1'b0;
    end
    if (push) begin
      valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      mac_ready <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      write_pointer <= write_pointer ^ push ^ (drop & ~drop_at_read) ^ second_grant;
      read_pointer <= read_pointer ^ pop ^ drop_at_read;
      mac_ready <= ~init_busy & ~hold & ~(&valid_next);
    end
  end

  // event pulses
  assign accepted = fresh & ~fresh_malformed & ~fresh_bearer_off;
  assign drop_malformed = fresh & fresh_malformed;
  assign drop_disabled = fresh & fresh_disabled;

  // Load the SN report every cycle from the lane, so that it is shown from
  // registers of its own in the cycle after the push and the scanner's window
  // check starts from them, not from an entry selection.
  logic [4:0]  report_bearer;
  logic [11:0] report_sn;

  always_ff @(posedge clk) begin
    report_bearer <= in_bearer;
    report_sn <= mac_desc[MD_SN +: 12];
  end

  assign sn_valid = accepted;
  assign sn_bearer = report_bearer;
  assign sn = report_sn;

endmodule
