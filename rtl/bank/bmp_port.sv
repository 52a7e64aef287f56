// Bitmap port

module bmp_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  bank_id,

  // edge control
  input  logic        phase,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_index,

  // segment duplicate read and completion write
  input  logic        issue_read,
  input  logic [7:0]  issue_row,
  input  logic        complete_write,
  input  logic [7:0]  complete_row,
  input  logic [63:0] complete_data,
  output logic [63:0] row_data,
  output logic        skip,

  // poll marks of the segment pipeline
  input  logic        mark_valid,
  input  logic [7:0]  mark_row,
  input  logic [5:0]  mark_bit,

  // cleared bits, for the rows in flight
  output logic        clear_now,
  output logic [7:0]  clear_row,
  output logic [63:0] clear_mask,

  // scanner
  input  logic        req_valid,
  input  logic        req_clear,
  input  logic [7:0]  req_row,
  input  logic [8:0]  req_low,
  input  logic [9:0]  req_high,
  output logic        rsp_valid,

  // re-establishment
  input  logic        reest_valid,
  input  logic [4:0]  reest_bearer,

  // macro
  output logic        ce,
  output logic        we,
  output logic [7:0]  addr,
  output logic [63:0] wdata,
  input  logic [63:0] rdata
);

  // scanner request
  logic       scan_pending;
  logic       scan_clear;
  logic [7:0] scan_row;
  logic [8:0] scan_low;
  logic [9:0] scan_high;
  logic       scan_read_go;
  logic       scan_clear_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pending <= 1'b0;
    end else if (req_valid) begin
      scan_pending <= 1'b1;
    end else if (scan_read_go || scan_clear_go) begin
      scan_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      scan_clear <= req_clear;
      scan_row <= req_row;
      scan_low <= req_low;
      scan_high <= req_high;
    end
  end

  // poll marks waiting for the port, two at most
  logic [1:0]      mark_queued;
  logic [1:0][7:0] mark_queue_row;
  logic [1:0][5:0] mark_queue_bit;
  logic            mark_go;
  logic            mark_keep;

  assign mark_keep = mark_valid & !(reest_valid & (mark_row[7:3] == reest_bearer));

  // Pop the head, drop the marks of a bearer being swept, and append the new mark.
  always_ff @(posedge clk) begin
    logic [1:0]      queued;
    logic [1:0][7:0] rows;
    logic [1:0][5:0] bits;

    queued = mark_queued;
    rows = mark_queue_row;
    bits = mark_queue_bit;
    if (mark_go) begin
      queued = {1'b0, queued[1]};
      rows[0] = rows[1];
      bits[0] = bits[1];
    end
    for (int k = 0; k < 2; k++) begin
      if (reest_valid && rows[k][7:3] == reest_bearer) begin
        queued[k] = 1'b0;
      end
    end
    if (queued == 2'b10) begin
      queued = 2'b01;
      rows[0] = rows[1];
      bits[0] = bits[1];
    end
    if (mark_keep) begin
      rows[queued[0]] = mark_row;
      bits[queued[0]] = mark_bit;
      queued[queued[0]] = 1'b1;
    end

    if (!rst_n) begin
      mark_queued <= 2'b00;
    end else begin
      mark_queued <= queued;
    end
    mark_queue_row <= rows;
    mark_queue_bit <= bits;
  end

  // write buffer
  logic [1:0]       buffer_valid;
  logic [1:0][7:0]  buffer_row;
  logic [1:0][63:0] buffer_data;
  logic             buffer_full;
  logic             buffer_empty;

  assign buffer_full = &buffer_valid;
  assign buffer_empty = ~|buffer_valid;

  // A bit clear reads its row at one write edge and writes it at the next, so that a
  // poll mark or a scanner clear never loses a completion to the same row. It starts
  // only with the buffer empty, because each of its two edges can displace a completion.
  logic        write_edge;
  logic        clear_active;
  logic        clear_loaded;
  logic [8:0]  clear_low;
  logic [9:0]  clear_high;
  logic        clear_start;
  logic        clear_again;
  logic        clear_write;
  logic        clear_merge;
  logic        port_busy;
  logic        park;
  logic        direct;
  logic        drain;
  logic        drain_entry;

  assign write_edge = phase & !sweep_active;
  assign clear_write = write_edge & clear_active & clear_loaded;
  assign clear_again = write_edge & clear_active & !clear_loaded & buffer_empty;
  assign mark_go = write_edge & !clear_active & mark_queued[0] & buffer_empty & !reest_valid;
  assign scan_clear_go = write_edge & !clear_active & !mark_queued[0] & scan_pending & scan_clear & buffer_empty;
  assign scan_read_go = write_edge & !clear_active & !mark_queued[0] & scan_pending & !scan_clear & !buffer_full;
  assign clear_start = mark_go | scan_clear_go;
  assign port_busy = clear_write | clear_again | clear_start | scan_read_go;
  assign clear_merge = clear_write & complete_write & (complete_row == clear_row);
  assign park = port_busy & complete_write & !clear_merge;
  assign direct = write_edge & complete_write & !port_busy;
  assign drain = write_edge & !port_busy & !complete_write & !buffer_empty;
  assign drain_entry = !buffer_valid[0];

  // The registered row holds the clear's read until its write edge. A sweep between
  // the two edges overwrites it, so the clear reads its row again afterwards, unless
  // the sweep is that of its bearer, which cancels it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
    end else if (clear_write || (reest_valid && clear_row[7:3] == reest_bearer)) begin
      clear_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_loaded <= 1'b0;
    end else begin
      clear_loaded <= (clear_start | clear_again | (clear_loaded & !phase)) & !sweep_active;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_row <= mark_go ? mark_queue_row[0] : scan_row;
      clear_low <= mark_go ? {mark_queue_bit[0], bank_id} : scan_low;
      clear_high <= mark_go ? {1'b0, mark_queue_bit[0], bank_id} + 10'd1 : scan_high;
    end
  end

  // Bit j of the row holds SN offset 8j + bank_id in its block of 512. The mask takes
  // the bits from first_bit up to end_bit, each bound decoded in two groups of three.
  function automatic logic [63:0] below_bit(input logic [6:0] bound);
    logic [7:0] group_below;
    logic [7:0] group_at;
    logic [7:0] member_below;
    logic [63:0] bits;
    for (int g = 0; g < 8; g++) begin
      group_below[g] = 3'(g) < bound[5:3];
      group_at[g] = 3'(g) == bound[5:3];
      member_below[g] = 3'(g) < bound[2:0];
    end
    for (int j = 0; j < 64; j++) begin
      bits[j] = bound[6] | group_below[j / 8] | (group_at[j / 8] & member_below[j % 8]);
    end
    return bits;
  endfunction

  logic [6:0] first_bit;
  logic [6:0] end_bit;

  assign first_bit = {1'b0, clear_low[8:3]} + 7'(bank_id < clear_low[2:0]);
  assign end_bit = clear_high[9:3] + 7'(bank_id < clear_high[2:0]);
  assign clear_mask = below_bit(end_bit) & ~below_bit(first_bit);

  assign clear_now = clear_write;

  // Rows 4 to 7 of a bearer hold the poll marks of the window, where a one means no
  // poll, so the sweep writes them with ones.
  always_comb begin
    ce = 1'b0;
    we = 1'b0;
    addr = issue_row;
    wdata = '0;

    if (sweep_active) begin
      ce = 1'b1;
      we = 1'b1;
      addr = sweep_index;
      wdata = {64{sweep_index[2]}};
    end else if (!phase) begin
      ce = issue_read;
    end else if (clear_write) begin
      ce = 1'b1;
      we = 1'b1;
      addr = clear_row;
      wdata = (clear_merge ? complete_data : row_data) & ~clear_mask;
    end else if (clear_again) begin
      ce = 1'b1;
      addr = clear_row;
    end else if (mark_go) begin
      ce = 1'b1;
      addr = mark_queue_row[0];
    end else if (scan_clear_go || scan_read_go) begin
      ce = 1'b1;
      addr = scan_row;
    end else if (complete_write) begin
      ce = 1'b1;
      we = 1'b1;
      addr = complete_row;
      wdata = complete_data;
    end else if (drain) begin
      ce = 1'b1;
      we = 1'b1;
      addr = buffer_row[drain_entry];
      wdata = buffer_data[drain_entry];
    end
  end

  // Keep one entry per row. A parked row replaces an older entry of the same row, and a
  // direct write or a clear's write cancels it.
  logic [1:0] match_complete;
  logic [1:0] match_clear;
  logic [1:0] match_bearer;
  logic [1:0] park_select;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      match_complete[k] = buffer_valid[k] & (buffer_row[k] == complete_row);
      match_clear[k] = buffer_valid[k] & (buffer_row[k] == clear_row);
      match_bearer[k] = buffer_row[k][7:3] == reest_bearer;
    end

    if (|match_complete) begin
      park_select = match_complete;
    end else if (!buffer_valid[0]) begin
      park_select = 2'b01;
    end else begin
      park_select = 2'b10;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (park && park_select[k]) begin
          buffer_valid[k] <= 1'b1;
        end else if (clear_write && match_clear[k]) begin
          buffer_valid[k] <= 1'b0;
        end else if (direct && match_complete[k]) begin
          buffer_valid[k] <= 1'b0;
        end else if (drain && (drain_entry == 1'(k))) begin
          buffer_valid[k] <= 1'b0;
        end else if (reest_valid && match_bearer[k]) begin
          buffer_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (park && park_select[k]) begin
        buffer_row[k] <= complete_row;
        buffer_data[k] <= complete_data;
      end
    end
  end

  // Register the row read at the last edge, and take a buffered copy where one exists,
  // because the buffer holds rows newer than the macro. A row read before a clear's
  // write loses the cleared bits as it is registered.
  logic [7:0]  read_row;
  logic [1:0]  match_read;
  logic [63:0] read_mask;

  always_ff @(posedge clk) begin
    read_row <= addr;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      match_read[k] = buffer_valid[k] & (buffer_row[k] == read_row);
    end
    read_mask = (clear_write && read_row == clear_row) ? clear_mask : '0;
  end

  logic [63:0] row_next;

  always_comb begin
    if (match_read[0]) begin
      row_next = buffer_data[0] & ~read_mask;
    end else if (match_read[1]) begin
      row_next = buffer_data[1] & ~read_mask;
    end else begin
      row_next = rdata & ~read_mask;
    end
  end

  always_ff @(posedge clk) begin
    row_data <= row_next;
  end

  // When an operation waits on the buffer, skip one issue pair so that the pair's write
  // edge drains an entry. Skip while a mark waits, so that marks never overrun the queue.
  logic op_blocked;
  logic skipped;

  assign op_blocked = clear_active ? (!clear_loaded & !buffer_empty)
                                    : ((mark_queued[0] | (scan_pending & scan_clear)) ? !buffer_empty
                                                                                     : (scan_pending & buffer_full));
  assign skip = (op_blocked & !skipped) | mark_queued[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped <= 1'b0;
    end else if (!phase) begin
      skipped <= skip & !sweep_active;
    end
  end

  // answer a scanner operation once its row is registered
  logic scan_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_read <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      scan_read <= scan_read_go | scan_clear_go;
      rsp_valid <= scan_read;
    end
  end

  // Check from the end of the sweep, since flops may start at any value before the
  // reset reaches them.
  mark_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || sweep_active)
    !(mark_valid && (&mark_queued) && !mark_go));

endmodule
