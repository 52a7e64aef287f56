// Segment pipeline

module slot_pipe
  import rlcrx_pkg::*;
#(
  parameter int INTERVALS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // input FIFO
  input  logic                       head_valid,
  input  logic [SEG_BITS-1:0]        head_desc,
  output logic                       head_pop,

  // gap read
  input  logic                       gap_pending,
  input  logic [7:0]                 gap_slot,
  output logic                       gap_issue,
  output logic                       gap_view,
  output logic [63:0]                view_tag,
  output logic [INTERVALS-1:0][31:0] view_intervals,

  // edge control
  output logic                       phase,
  output logic                       sweep_active,
  output logic [7:0]                 sweep_index,

  // bitmap port
  output logic                       bmp_read,
  output logic [7:0]                 bmp_read_row,
  output logic                       bmp_write,
  output logic [7:0]                 bmp_write_row,
  output logic [63:0]                bmp_write_data,
  input  logic [63:0]                bmp_row,
  input  logic                       bmp_skip,
  input  logic                       bmp_clear_now,
  input  logic [7:0]                 bmp_clear_row,
  input  logic [63:0]                bmp_clear_mask,
  output logic                       mark_valid,
  output logic [7:0]                 mark_row,
  output logic [5:0]                 mark_bit,

  // window mirror
  output logic [4:0]                 mirror_bearer,
  input  logic [11:0]                mirror_rx_next,

  // broadcasts
  input  logic [2:0]                 bank_id,
  input  logic                       rxn_valid,
  input  logic [4:0]                 rxn_bearer,
  input  logic [11:0]                rxn_sn,
  input  logic                       reest_valid,
  input  logic [4:0]                 reest_bearer,

  // tag macro
  output logic                       tag_ce,
  output logic                       tag_we,
  output logic [7:0]                 tag_addr,
  output logic [63:0]                tag_wdata,
  input  logic [63:0]                tag_rdata,

  // interval macros
  output logic                       int_ce,
  output logic                       int_we,
  output logic [7:0]                 int_addr,
  output logic [INTERVALS-1:0][31:0] int_wdata,
  input  logic [INTERVALS-1:0][31:0] int_rdata,

  // delivery
  output logic                       dlv_push,
  output logic [DLV_BITS-1:0]        dlv_push_desc,
  input  logic                       dlv_room,

  // reports
  output logic                       hole_valid,
  output logic [4:0]                 hole_bearer,
  output logic [11:0]                hole_sn,
  output logic                       hole_flag,
  output logic                       drop_dup,
  output logic                       drop_window,
  output logic                       drop_conflict,
  output logic                       verdict_valid,
  output logic [4:0]                 verdict_bearer,
  output logic [11:0]                verdict_sn,
  output logic                       verdict_placed,
  output logic                       verdict_poll
);

  // The edge ending a cycle with phase 0 reads the macros, the one ending phase 1 writes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Sweep all 256 tag and bitmap words after reset, or the eight of one bearer.
  logic sweep_all;
  logic sweep_last;

  assign sweep_last = sweep_all ? (sweep_index == 8'hFF) : (sweep_index[2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_all <= 1'b1;
      sweep_index <= 8'd0;
    end else if (sweep_active) begin
      sweep_active <= !sweep_last;
      sweep_index <= sweep_index + 8'd1;
    end else if (reest_valid) begin
      sweep_active <= 1'b1;
      sweep_all <= 1'b0;
      sweep_index <= {reest_bearer, 3'd0};
    end
  end

  // Issue
  logic        read_edge;
  logic        segment_issue;
  logic [7:0]  head_slot;
  logic [7:0]  head_row;
  logic [7:0]  issue_slot;

  assign read_edge = !phase & !sweep_active;
  assign gap_issue = read_edge & gap_pending;
  assign segment_issue = read_edge & !gap_pending & !bmp_skip & head_valid & dlv_room;
  assign head_pop = segment_issue;

  assign head_slot = {head_desc[SD_BEARER +: 5], head_desc[SD_SN + 3 +: 3]};
  assign head_row = {head_desc[SD_BEARER +: 5], head_desc[SD_SN + 9 +: 3]};
  assign issue_slot = gap_pending ? gap_slot : head_slot;

  assign bmp_read = segment_issue;
  assign bmp_read_row = head_row;

  // lookup register
  logic                lookup_segment;
  logic                lookup_gap;
  logic [SEG_BITS-1:0] lookup_desc;
  logic [7:0]          lookup_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_segment <= 1'b0;
      lookup_gap <= 1'b0;
    end else if (!phase) begin
      lookup_segment <= segment_issue;
      lookup_gap <= gap_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      lookup_desc <= head_desc;
      lookup_slot <= issue_slot;
    end
  end

  logic [4:0]  lookup_bearer;
  logic [11:0] lookup_sn;
  logic        lookup_poll;
  logic [1:0]  lookup_si;
  logic [15:0] lookup_so;
  logic [15:0] lookup_length;
  logic [30:0] lookup_address;
  logic [7:0]  lookup_row;

  assign lookup_bearer = lookup_desc[SD_BEARER +: 5];
  assign lookup_sn = lookup_desc[SD_SN +: 12];
  assign lookup_poll = lookup_desc[SD_POLL];
  assign lookup_si = lookup_desc[SD_SI +: 2];
  assign lookup_so = lookup_desc[SD_SO +: 16];
  assign lookup_length = lookup_desc[SD_LEN +: 16];
  assign lookup_address = lookup_desc[SD_ADDR +: 31];
  assign lookup_row = {lookup_bearer, lookup_sn[11:9]};

  // Register the byte range, window and forwarding checks in cycle 1. These registers
  // load every cycle and are read only in the M1 cycle that follows. The slot hit is kept
  // once per interval and once for the tag, to spread its load of 320 selects.
  logic [15:0]        start_below;
  logic               start_zero;
  logic [15:0]        range_end;
  logic [16:0]        end_next;
  logic               in_window;
  logic               at_rx_next;
  logic [INTERVALS:0] slot_hit;
  logic               row_hit;

  logic        merge_valid;
  logic [4:0]  merge_bearer;
  logic [11:0] merge_sn;
  logic [7:0]  merge_slot;
  logic [7:0]  merge_row;

  assign mirror_bearer = lookup_bearer;
  assign merge_slot = {merge_bearer, merge_sn[5:3]};
  assign merge_row = {merge_bearer, merge_sn[11:9]};

  always_ff @(posedge clk) begin
    start_below <= lookup_so - 16'd1;
    start_zero <= (lookup_so == 16'd0);
    range_end <= lookup_so + lookup_length - 16'd1;
    end_next <= {1'b0, lookup_so} + {1'b0, lookup_length};
    in_window <= (lookup_sn - mirror_rx_next) < 12'd2048;
    at_rx_next <= (lookup_sn == mirror_rx_next);
    slot_hit <= {(INTERVALS + 1){merge_valid & (merge_slot == lookup_slot)}};
    row_hit <= merge_valid & (merge_row == lookup_row);
  end

  // macro outputs
  logic [63:0]                tag_read;
  logic [INTERVALS-1:0][31:0] intervals_read;

  always_ff @(posedge clk) begin
    tag_read <= tag_rdata;
    intervals_read <= int_rdata;
  end

  // Take slot and row from the forward register when the previous segment used them.
  logic [63:0]                forward_tag;
  logic [INTERVALS-1:0][31:0] forward_intervals;
  logic [63:0]                forward_row;
  logic [63:0]                view_row;

  assign view_tag = slot_hit[INTERVALS] ? forward_tag : tag_read;
  assign view_row = row_hit ? forward_row : bmp_row;

  always_comb begin
    for (int k = 0; k < INTERVALS; k++) begin
      view_intervals[k] = slot_hit[k] ? forward_intervals[k] : intervals_read[k];
    end
  end
  assign gap_view = lookup_gap & !phase;

  // M1 checks
  logic        check_valid;
  logic        check_whole;
  logic        check_last;
  logic        check_hold;
  logic [3:0]  check_count;
  logic        check_window_drop;
  logic        check_dup_drop;
  logic        check_conflict;
  logic        check_first_seen;
  logic        check_last_seen;
  logic [30:0] check_base;
  logic [15:0] check_length;

  assign check_valid = lookup_segment & !phase;
  assign check_whole = (lookup_si == SI_WHOLE);
  assign check_last = (lookup_si == SI_LAST);
  assign check_hold = view_tag[TG_VALID] & (view_tag[TG_SNHI +: 6] == lookup_sn[11:6]);
  assign check_count = check_hold ? view_tag[TG_COUNT +: 4] : 4'd0;

  assign check_window_drop = !in_window;
  assign check_dup_drop = in_window & view_row[lookup_sn[8:3]];
  assign check_conflict = in_window & !view_row[lookup_sn[8:3]] & !check_whole &
                          view_tag[TG_VALID] & !check_hold;

  assign check_first_seen = start_zero | (check_hold & view_tag[TG_FIRST]);
  assign check_last_seen = check_last | (check_hold & view_tag[TG_LAST]);
  assign check_base = start_zero ? lookup_address :
                      (check_hold ? view_tag[TG_BASE +: 31] : 31'd0);
  assign check_length = (check_whole | check_last) ? end_next[15:0] :
                        (check_hold ? view_tag[TG_LEN +: 16] : 16'd0);

  // interval compare (M1) and merge (M2)
  logic [INTERVALS-1:0][31:0] merged_intervals;
  logic [INTERVALS-1:0][31:0] kept_intervals;
  logic [3:0]                 merged_count;
  logic                       merged_single;
  logic                       merged_no_touch;
  logic                       merged_full;
  logic                       merged_covered;

  interval_merge #(
    .INTERVALS (INTERVALS)
  ) u_interval_merge (
    .clk          (clk),
    .intervals    (view_intervals),
    .count        (check_count),
    .range_start  (lookup_so),
    .range_end    (range_end),
    .start_below  (start_below),
    .start_zero   (start_zero),
    .end_next     (end_next),
    .merged       (merged_intervals),
    .kept         (kept_intervals),
    .merged_count (merged_count),
    .single       (merged_single),
    .no_touch     (merged_no_touch),
    .full         (merged_full),
    .covered      (merged_covered)
  );

  // Drop the bits that a bitmap clear writes now from the forwarded row, because it
  // was read before the clear. The clear writes at the end of the M2 cycle, so the
  // M1 view of the next segment is the only other copy, and the port masks that.
  logic [63:0] merge_clear;

  assign merge_clear = (bmp_clear_now && merge_row == bmp_clear_row) ? bmp_clear_mask : '0;

  // M2 register
  logic        merge_whole;
  logic        merge_poll;
  logic        merge_at_rx_next;
  logic        merge_window_drop;
  logic        merge_dup_drop;
  logic        merge_conflict;
  logic        merge_hold;
  logic        merge_first_seen;
  logic        merge_last_seen;
  logic [30:0] merge_base;
  logic [15:0] merge_length;
  logic [63:0] merge_tag;
  logic [63:0] merge_row_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_bearer <= lookup_bearer;
    merge_sn <= lookup_sn;
    merge_whole <= check_whole;
    merge_poll <= lookup_poll;
    merge_at_rx_next <= at_rx_next;
    merge_window_drop <= check_window_drop;
    merge_dup_drop <= check_dup_drop;
    merge_conflict <= check_conflict;
    merge_hold <= check_hold;
    merge_first_seen <= check_first_seen;
    merge_last_seen <= check_last_seen;
    merge_base <= check_base;
    merge_length <= check_length;
    merge_tag <= view_tag;
    merge_row_bits <= view_row;
  end

  // M2 decisions
  logic        overflow;
  logic        accept;
  logic        placed;
  logic        complete;
  logic        slot_write;
  logic        intervals_write;
  logic        hole_new;
  logic [63:0] tag_new;
  logic [63:0] sn_bit;
  logic [63:0] row_new;

  assign overflow = !merge_whole & merged_no_touch & merged_full;
  assign accept = merge_valid & !merge_window_drop & !merge_dup_drop & !merge_conflict & !overflow;
  assign complete = merge_whole | (merge_first_seen & merge_last_seen & merged_single);

  // An accepted segment whose bytes one interval already holds, and that brings no
  // new last-segment mark, is discarded as TS 38.322 section 5.2.3.2.2 asks. It
  // cannot complete the SDU, so only the slot write and the reports leave it out.
  assign placed = accept & (merge_whole | !merged_covered |
                            (merge_last_seen & !(merge_hold & merge_tag[TG_LAST])));
  assign slot_write = placed & (!merge_whole | merge_hold);
  assign intervals_write = placed & !complete;
  assign hole_new = !merged_single | !merge_first_seen;

  always_comb begin
    tag_new = '0;
    if (!complete) begin
      tag_new[TG_VALID] = 1'b1;
      tag_new[TG_SNHI +: 6] = merge_sn[11:6];
      tag_new[TG_BASE +: 31] = merge_base;
      tag_new[TG_LEN +: 16] = merge_length;
      tag_new[TG_LAST] = merge_last_seen;
      tag_new[TG_FIRST] = merge_first_seen;
      tag_new[TG_COUNT +: 4] = merged_count;
    end
  end

  always_comb begin
    sn_bit = '0;
    sn_bit[merge_sn[8:3]] = accept & complete;
  end

  assign row_new = merge_row_bits | sn_bit;

  // forward register
  always_ff @(posedge clk) begin
    forward_tag <= slot_write ? tag_new : merge_tag;
    forward_intervals <= intervals_write ? merged_intervals : kept_intervals;
    forward_row <= row_new & ~merge_clear;
  end

  // tag and interval macro ports
  always_comb begin
    tag_ce = 1'b0;
    tag_we = 1'b0;
    tag_addr = issue_slot;
    tag_wdata = '0;
    int_ce = 1'b0;
    int_we = 1'b0;
    int_addr = issue_slot;

    if (sweep_active) begin
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_addr = sweep_index;
    end else if (!phase) begin
      tag_ce = segment_issue | gap_issue;
      int_ce = segment_issue | gap_issue;
    end else begin
      tag_ce = slot_write;
      tag_we = slot_write;
      tag_addr = merge_slot;
      tag_wdata = tag_new;
      int_ce = intervals_write;
      int_we = intervals_write;
      int_addr = merge_slot;
    end
  end

  assign int_wdata = merged_intervals;

  // bitmap completion write
  assign bmp_write = accept & complete;
  assign bmp_write_row = merge_row;
  assign bmp_write_data = row_new;

  // Mark the poll of a placed segment, or of one dropped for its slot or intervals, in
  // the row of SN + 2048, which lies outside the window.
  assign mark_valid = merge_valid & merge_poll & (placed | merge_conflict |
                      (!merge_window_drop & !merge_dup_drop & overflow));
  assign mark_row = {merge_bearer, !merge_sn[11], merge_sn[10:9]};
  assign mark_bit = merge_sn[8:3];

  // delivery
  assign dlv_push = accept & complete;

  always_comb begin
    dlv_push_desc = '0;
    dlv_push_desc[DD_BEARER +: 5] = merge_bearer;
    dlv_push_desc[DD_SN +: 12] = merge_sn;
    dlv_push_desc[DD_LEN +: 16] = merge_length;
    dlv_push_desc[DD_ADDR +: 31] = merge_base;
  end

  // drop pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_window <= 1'b0;
      drop_dup <= 1'b0;
      drop_conflict <= 1'b0;
    end else begin
      drop_window <= merge_valid & merge_window_drop;
      drop_dup <= merge_valid & merge_dup_drop;
      drop_conflict <= merge_valid & (merge_conflict |
                       (!merge_window_drop & !merge_dup_drop & overflow));
    end
  end

  // verdict on every segment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_bearer <= merge_bearer;
    verdict_sn <= merge_sn;
    verdict_placed <= placed;
    verdict_poll <= merge_poll;
  end

  // Set or clear the slot's hole flag on every merge of a partial SDU, and clear it when
  // the slot is freed or swept.
  logic [255:0] hole;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hole <= '0;
    end else begin
      if (slot_write) begin
        hole[merge_slot] <= !complete & hole_new;
      end

      if (reest_valid) begin
        hole[{reest_bearer, 3'd0} +: 8] <= 8'd0;
      end
    end
  end

  // Report holes. A merge at RX_Next goes first, and a broadcast lookup that meets it
  // waits a cycle in the holding register.
  logic        merge_report;
  logic        broadcast_report;
  logic        broadcast_flag;
  logic        held_valid;
  logic [4:0]  held_bearer;
  logic [11:0] held_sn;
  logic        held_flag;

  assign merge_report = placed & !merge_whole & !complete & merge_at_rx_next;
  assign broadcast_report = rxn_valid & (rxn_sn[2:0] == bank_id);
  assign broadcast_flag = hole[{rxn_bearer, rxn_sn[5:3]}];

  logic held_keep;
  logic held_load;

  assign held_keep = held_valid & merge_report;
  assign held_load = broadcast_report & (merge_report | held_valid) & !held_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hole_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      hole_valid <= merge_report | held_valid | broadcast_report;
      held_valid <= held_keep | held_load;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_report) begin
      hole_bearer <= merge_bearer;
      hole_sn <= merge_sn;
      hole_flag <= hole_new;
    end else if (held_valid) begin
      hole_bearer <= held_bearer;
      hole_sn <= held_sn;
      hole_flag <= held_flag;
    end else begin
      hole_bearer <= rxn_bearer;
      hole_sn <= rxn_sn;
      hole_flag <= broadcast_flag;
    end

    if (held_load) begin
      held_bearer <= rxn_bearer;
      held_sn <= rxn_sn;
      held_flag <= broadcast_flag;
    end
  end

  // checks
  hold_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(merge_report && held_valid && broadcast_report));

endmodule
