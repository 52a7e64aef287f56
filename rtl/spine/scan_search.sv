// Bitmap block search

module scan_search
  import rlcrx_pkg::*;
(
  input  logic                   clk,

  input  logic [BANKS-1:0][63:0] row,
  input  logic [8:0]             low,
  input  logic                   ones,

  output logic                   found,
  output logic [8:0]             offset
);

  // Offset 8k+b of the block is bit k of bank b. The search finds the first zero
  // at or above offset low, or the first one when ones is set, in two register
  // stages of 64 offsets, then 8 groups.

  // lowest set bit of eight, the top bit being implied when the others are clear
  function automatic logic [2:0] first_of_eight(input logic [6:0] bits);
    logic [2:0] half;
    logic       upper;
    logic       middle;
    logic       even;
    upper = ~|bits[3:0];
    half = upper ? bits[6:4] : bits[2:0];
    middle = ~|half[1:0];
    even = middle ? half[2] : half[0];
    return {upper, middle, ~even};
  endfunction

  // candidates
  logic [63:0][7:0] match_at;
  logic [63:0]      above_low;
  logic [63:0]      at_low;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      above_low[k] = 6'(k) > low[8:3];
      at_low[k] = 6'(k) == low[8:3];
      for (int b = 0; b < BANKS; b++) begin
        match_at[k][b] = (row[b][k] ~^ ones) & (above_low[k] | (at_low[k] & (3'(b) >= low[2:0])));
      end
    end
  end

  // first candidate of each group of 64
  logic [7:0]       group_any;
  logic [7:0][5:0]  group_index;
  logic [63:0]      row_any;
  logic [63:0][2:0] row_bank;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      row_any[k] = |match_at[k];
      row_bank[k] = first_of_eight(match_at[k][6:0]);
    end
    for (int g = 0; g < 8; g++) begin
      logic [2:0] step;
      step = first_of_eight(row_any[8*g +: 7]);
      group_any[g] = |row_any[8*g +: 8];
      group_index[g] = {step, row_bank[8*g + 32'(step)]};
    end
  end

  logic [7:0]      group_any_q;
  logic [7:0][5:0] group_index_q;

  always_ff @(posedge clk) begin
    group_any_q <= group_any;
    group_index_q <= group_index;
  end

  // first group
  logic [2:0] group;

  assign group = first_of_eight(group_any_q[6:0]);

  always_ff @(posedge clk) begin
    found <= |group_any_q;
    offset <= {group, group_index_q[group]};
  end

endmodule
