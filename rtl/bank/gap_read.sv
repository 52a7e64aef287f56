// Gap read for STATUS

module gap_read
  import rlcrx_pkg::*;
#(
  parameter int INTERVALS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // request
  input  logic                       req_valid,
  input  logic [4:0]                 req_bearer,
  input  logic [11:3]                req_sn,
  output logic                       pending,
  output logic [7:0]                 slot,
  input  logic                       issue,

  // slot as seen in M1
  input  logic                       view_valid,
  input  logic [63:0]                view_tag,
  input  logic [INTERVALS-1:0][31:0] view_intervals,

  // response
  output logic                       gap_rsp_valid,
  output logic                       gap_rsp_last,
  output logic [2:0]                 gap_rsp_count,
  output logic [127:0]               gap_rsp_data
);

  // Up to INTERVALS + 1 gaps, four a beat.
  localparam int GAPS = INTERVALS + 1;
  localparam int REST = GAPS - 4;

  // request register
  logic [4:0]  bearer;
  logic [11:3] sn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (req_valid) begin
      pending <= 1'b1;
    end else if (issue) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      bearer <= req_bearer;
      sn <= req_sn;
    end
  end

  assign slot = {bearer, sn[5:3]};

  // slot state of this SN
  logic       hold;
  logic [3:0] count;
  logic       last_seen;

  assign hold = view_tag[TG_VALID] & (view_tag[TG_SNHI +: 6] == sn[11:6]);
  assign count = hold ? view_tag[TG_COUNT +: 4] : 4'd0;
  assign last_seen = hold & view_tag[TG_LAST];

  // Candidate gap j runs from the byte after interval j-1 to the byte before interval j,
  // or to the open end after the last interval. Interior gaps are never empty, and only
  // the leading gap and the open end gap can be absent.
  logic [GAPS-1:0][31:0] candidate;
  logic                  leading;

  assign leading = (count == 4'd0) | (view_intervals[0][15:0] != 16'd0);

  always_comb begin
    for (int j = 0; j < GAPS; j++) begin
      logic [15:0] gap_start;
      logic [15:0] gap_end;

      if (j == 0) begin
        gap_start = 16'd0;
      end else begin
        gap_start = view_intervals[(j == 0) ? 0 : j - 1][31:16] + 16'd1;
      end

      if (j < INTERVALS && 4'(j) < count) begin
        gap_end = view_intervals[(j < INTERVALS) ? j : 0][15:0] - 16'd1;
      end else begin
        gap_end = 16'hFFFF;
      end

      candidate[j] = {gap_end, gap_start};
    end
  end

  // drop an absent leading gap
  logic [GAPS-1:0][31:0] gaps;

  always_comb begin
    for (int i = 0; i < GAPS; i++) begin
      if (leading) begin
        gaps[i] = candidate[i];
      end else if (i + 1 < GAPS) begin
        gaps[i] = candidate[(i + 1 < GAPS) ? i + 1 : i];
      end else begin
        gaps[i] = 32'd0;
      end
    end
  end

  // count the gaps
  logic [3:0] total;

  always_comb begin
    if (count == 4'd0) begin
      total = 4'd1;
    end else if (leading && !last_seen) begin
      total = count + 4'd1;
    end else if (leading || !last_seen) begin
      total = count;
    end else begin
      total = count - 4'd1;
    end
  end

  // gaps still to send after the current beat
  logic [REST-1:0][31:0] rest;
  logic [3:0]            remaining;
  logic [3:0]            beat_total;
  logic [3:0][31:0]      beat_gaps;
  logic                  beat_valid;

  always_comb begin
    if (view_valid) begin
      beat_valid = 1'b1;
      beat_total = total;
      for (int i = 0; i < 4; i++) begin
        beat_gaps[i] = gaps[i];
      end
    end else begin
      beat_valid = (remaining != 4'd0);
      beat_total = remaining;
      for (int i = 0; i < 4; i++) begin
        beat_gaps[i] = (i < REST) ? rest[(i < REST) ? i : 0] : 32'd0;
      end
    end
  end

  // response beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_rsp_valid <= 1'b0;
      gap_rsp_last <= 1'b0;
      remaining <= 4'd0;
    end else begin
      gap_rsp_valid <= beat_valid;

      if (beat_valid) begin
        gap_rsp_last <= (beat_total <= 4'd4);
        remaining <= (beat_total > 4'd4) ? beat_total - 4'd4 : 4'd0;
      end
    end
  end

  // Drive zero between beats, so that the spine can merge the eight banks'
  // buses with OR gates along the spine.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      gap_rsp_count <= (beat_total > 4'd4) ? 3'd4 : beat_total[2:0];
      for (int i = 0; i < 4; i++) begin
        gap_rsp_data[32*i +: 32] <= (4'(i) < beat_total) ? beat_gaps[i] : 32'd0;
      end
    end else begin
      gap_rsp_count <= 3'd0;
      gap_rsp_data <= '0;
    end
  end

  // shift the rest down by one beat
  always_ff @(posedge clk) begin
    for (int i = 0; i < REST; i++) begin
      if (view_valid) begin
        rest[i] <= gaps[4 + i];
      end else if (beat_valid) begin
        rest[i] <= (i + 4 < REST) ? rest[(i + 4 < REST) ? i + 4 : i] : 32'd0;
      end
    end
  end

endmodule
