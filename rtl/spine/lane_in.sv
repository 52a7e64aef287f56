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
  input  logic                lane_grant,

  output logic                accepted,
  output logic                drop_malformed,
  output logic                drop_disabled,

  output logic                sn_valid,
  output logic [4:0]          sn_bearer,
  output logic [11:0]         sn,
  output logic                sn_poll
);

  // descriptor fields
  logic [4:0]  in_bearer;
  logic [1:0]  in_si;
  logic [15:0] in_so;
  logic [15:0] in_len;
  logic [12:0] in_reserved;
  logic [16:0] in_end;

  assign in_bearer = mac_desc[MD_BEARER +: 5];
  assign in_si = mac_desc[MD_SI +: 2];
  assign in_so = mac_desc[MD_SO +: 16];
  assign in_len = mac_desc[MD_LEN +: 16];
  assign in_reserved = mac_desc[MD_RSVD +: 13];

  // check descriptor
  logic push;
  logic malformed;
  logic disabled;
  logic store;

  assign in_end = {1'b0, in_so} + {1'b0, in_len};

  assign push = mac_valid & mac_ready;

  assign malformed = (in_reserved != '0)
                   | (in_len == '0)
                   | (in_end > 17'h1_0000)
                   | (((in_si == SI_WHOLE) | (in_si == SI_FIRST)) & (in_so != '0));

  assign disabled = ~malformed & ~cfg_bearer_en[in_bearer];

  assign store = push & ~malformed & ~disabled;

  // strip poll bit to bank segment format
  logic [SEG_BITS-1:0] in_segment;

  assign in_segment = {mac_desc[MD_ADDR +: 31], mac_desc[MD_POLL-1:0]};

  // holding register
  logic [1:0]          entry_valid;
  logic                write_pointer;
  logic                read_pointer;
  logic [SEG_BITS-1:0] entry_desc [2];
  logic [1:0]          entry_poll;

  // Write the data of every pushed descriptor, dropped or not, so the gate enable
  // stays off the field checks. A dropped one lands in a free entry and is never
  // marked valid.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                entry_write;
    logic                entry_clk;
    logic [SEG_BITS-1:0] entry_data;
    logic                entry_data_poll;

    assign entry_write = push & (write_pointer == e[0]);

    clk_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_segment;
      entry_data_poll <= mac_desc[MD_POLL];
    end

    assign entry_desc[e] = entry_data;
    assign entry_poll[e] = entry_data_poll;
  end

  // drive the crossbar from the oldest entry
  assign lane_valid = entry_valid[read_pointer];
  assign lane_desc = entry_desc[read_pointer];
  assign lane_bank = entry_desc[read_pointer][SD_SN +: 3];

  // update occupancy
  logic       pop;
  logic [1:0] valid_next;

  assign pop = lane_grant & lane_valid;

  always_comb begin
    valid_next = entry_valid;
    if (pop) begin
      valid_next[read_pointer] = 1'b0;
    end
    if (store) begin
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
      write_pointer <= write_pointer ^ store;
      read_pointer <= read_pointer ^ pop;
      mac_ready <= ~init_busy & ~hold & ~(&valid_next);
    end
  end

  // register event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sn_valid <= 1'b0;
      drop_malformed <= 1'b0;
      drop_disabled <= 1'b0;
    end else begin
      sn_valid <= store;
      drop_malformed <= push & malformed;
      drop_disabled <= push & disabled;
    end
  end

  assign accepted = sn_valid;

  // Take the SN report from the entry written at the last edge. No write can reach
  // that entry while the report is shown, so it needs no register of its own.
  logic last_entry;

  assign last_entry = ~write_pointer;
  assign sn_bearer = entry_desc[last_entry][SD_BEARER +: 5];
  assign sn = entry_desc[last_entry][SD_SN +: 12];
  assign sn_poll = entry_poll[last_entry];

endmodule
