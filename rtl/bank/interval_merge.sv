// Interval merge

module interval_merge #(
  parameter int INTERVALS = 8
) (
  input  logic                       clk,

  // check stage
  input  logic [INTERVALS-1:0][31:0] intervals,
  input  logic [3:0]                 count,
  input  logic [15:0]                range_start,
  input  logic [15:0]                range_end,
  input  logic [15:0]                start_below,
  input  logic                       start_zero,
  input  logic [16:0]                end_next,

  // merge stage
  output logic [INTERVALS-1:0][31:0] merged,
  output logic [INTERVALS-1:0][31:0] kept,
  output logic [3:0]                 merged_count,
  output logic                       single,
  output logic                       no_touch,
  output logic                       full,
  output logic                       covered
);

  // Compare the new range with every interval. An interval is left or right of the
  // range only when a gap of at least one byte separates them, so adjacent ones merge.
  logic [INTERVALS-1:0] check_left;
  logic [INTERVALS-1:0] check_right;
  logic [INTERVALS-1:0] check_touch;
  logic [INTERVALS-1:0] check_start_below;
  logic [INTERVALS-1:0] check_end_above;
  logic [INTERVALS-1:0] check_cover;

  always_comb begin
    for (int k = 0; k < INTERVALS; k++) begin
      logic        present;
      logic [15:0] first_byte;
      logic [15:0] last_byte;

      present = (4'(k) < count);
      first_byte = intervals[k][15:0];
      last_byte = intervals[k][31:16];

      check_left[k] = present & !start_zero & (last_byte < start_below);
      check_right[k] = present & !end_next[16] & (end_next[15:0] < first_byte);
      check_touch[k] = present & !check_left[k] & !check_right[k];
      check_start_below[k] = first_byte < range_start;
      check_end_above[k] = last_byte > range_end;
      check_cover[k] = present & (first_byte <= range_start) & (last_byte >= range_end);
    end
  end

  // stage register
  logic [INTERVALS-1:0][31:0] stage_intervals;
  logic [3:0]                 stage_count;
  logic [15:0]                stage_start;
  logic [15:0]                stage_end;
  logic [INTERVALS-1:0]       left;
  logic [INTERVALS-1:0]       right;
  logic [INTERVALS-1:0]       touch;
  logic [INTERVALS-1:0]       start_below_range;
  logic [INTERVALS-1:0]       end_above_range;
  logic [INTERVALS-1:0]       holds_range;

  always_ff @(posedge clk) begin
    stage_intervals <= intervals;
    stage_count <= count;
    stage_start <= range_start;
    stage_end <= range_end;
    left <= check_left;
    right <= check_right;
    touch <= check_touch;
    start_below_range <= check_start_below;
    end_above_range <= check_end_above;
    holds_range <= check_cover;
  end

  assign kept = stage_intervals;

  // Find the merged interval's position (number of intervals left of the range) and the
  // first interval right of it, both one-hot over 0..INTERVALS.
  logic [INTERVALS:0] left_run;
  logic [INTERVALS:0] covered_run;
  logic [INTERVALS:0] position;
  logic [INTERVALS:0] rest;

  assign left_run = {1'b0, left};
  assign covered_run = {1'b0, left | touch};

  always_comb begin
    for (int j = 0; j <= INTERVALS; j++) begin
      position[j] = !left_run[j] & ((j == 0) || left_run[(j == 0) ? 0 : j - 1]);
      rest[j] = !covered_run[j] & ((j == 0) || covered_run[(j == 0) ? 0 : j - 1]);
    end
  end

  // one-hot number of touched intervals
  logic [INTERVALS:0] span;

  always_comb begin
    span = '0;
    for (int m = 0; m <= INTERVALS; m++) begin
      for (int j = 0; j + m <= INTERVALS; j++) begin
        span[m] = span[m] | (position[j] & rest[j + m]);
      end
    end
  end

  // bounds of the merged interval
  logic [INTERVALS-1:0] start_pick;
  logic [INTERVALS-1:0] end_pick;
  logic [15:0]          picked_start;
  logic [15:0]          picked_end;
  logic [15:0]          new_start;
  logic [15:0]          new_end;

  always_comb begin
    picked_start = '0;
    picked_end = '0;
    for (int k = 0; k < INTERVALS; k++) begin
      logic touch_next;

      touch_next = (k + 1 < INTERVALS) ? touch[(k + 1 < INTERVALS) ? k + 1 : k] : 1'b0;
      start_pick[k] = position[k] & touch[k] & start_below_range[k];
      end_pick[k] = touch[k] & !touch_next & end_above_range[k];
      picked_start = picked_start | ({16{start_pick[k]}} & stage_intervals[k][15:0]);
      picked_end = picked_end | ({16{end_pick[k]}} & stage_intervals[k][31:16]);
    end
  end

  assign new_start = (|start_pick) ? picked_start : stage_start;
  assign new_end = (|end_pick) ? picked_end : stage_end;

  // Keep intervals left of the range, place the merged one, and move the right ones
  // by one less than the number touched (one right for an insertion).
  always_comb begin
    for (int k = 0; k < INTERVALS; k++) begin
      logic [31:0] moved;

      moved = '0;
      for (int m = 0; m <= INTERVALS; m++) begin
        if (k + m - 1 >= 0 && k + m - 1 < INTERVALS) begin
          moved = moved | ({32{span[m]}} & stage_intervals[(k + m - 1 >= 0 && k + m - 1 < INTERVALS) ? k + m - 1 : 0]);
        end
      end

      if (left[k]) begin
        merged[k] = stage_intervals[k];
      end else if (position[k]) begin
        merged[k] = {new_end, new_start};
      end else begin
        merged[k] = moved;
      end
    end
  end

  // new interval count
  logic [3:0] touched;

  always_comb begin
    touched = '0;
    for (int k = 0; k < INTERVALS; k++) begin
      touched = touched + {3'd0, touch[k]};
    end
  end

  assign merged_count = stage_count + 4'd1 - touched;
  assign single = !left[0] & !(|right);
  assign no_touch = !(|touch);
  assign full = (stage_count == 4'(INTERVALS));

  // one interval already holds every byte of the range
  assign covered = |holds_range;

endmodule
