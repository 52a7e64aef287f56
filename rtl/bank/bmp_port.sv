// Bitmap port

module bmp_port (
  input  logic        clk,
  input  logic        rst_n,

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

  // scanner
  input  logic        req_valid,
  input  logic        req_clear,
  input  logic [7:0]  req_row,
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
  logic       scan_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pending <= 1'b0;
    end else if (req_valid) begin
      scan_pending <= 1'b1;
    end else if (scan_go) begin
      scan_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      scan_clear <= req_clear;
      scan_row <= req_row;
    end
  end

  // write buffer
  logic [1:0]       buffer_valid;
  logic [1:0][7:0]  buffer_row;
  logic [1:0][63:0] buffer_data;
  logic             buffer_full;

  assign buffer_full = &buffer_valid;

  // Give a write edge to the scanner first, then to a completion, then to a buffered row.
  // A scanner operation waits while the buffer is full, because the completion it
  // displaces would have nowhere to go.
  logic write_edge;
  logic park;
  logic direct;
  logic drain;
  logic drain_entry;

  assign write_edge = phase & !sweep_active;
  assign scan_go = write_edge & scan_pending & !buffer_full;
  assign park = scan_go & complete_write & !(scan_clear & (complete_row == scan_row));
  assign direct = write_edge & complete_write & !scan_go;
  assign drain = write_edge & !scan_go & !complete_write & (|buffer_valid);
  assign drain_entry = !buffer_valid[0];

  // macro port
  always_comb begin
    ce = 1'b0;
    we = 1'b0;
    addr = issue_row;
    wdata = '0;

    if (sweep_active) begin
      ce = 1'b1;
      we = 1'b1;
      addr = sweep_index;
    end else if (!phase) begin
      ce = issue_read;
    end else if (scan_go) begin
      ce = 1'b1;
      we = scan_clear;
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
  // direct write or a clear cancels it.
  logic [1:0] match_complete;
  logic [1:0] match_scan;
  logic [1:0] match_bearer;
  logic [1:0] park_select;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      match_complete[k] = buffer_valid[k] & (buffer_row[k] == complete_row);
      match_scan[k] = buffer_valid[k] & (buffer_row[k] == scan_row);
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
        end else if (scan_go && scan_clear && match_scan[k]) begin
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
  // because the buffer holds rows newer than the macro.
  logic [7:0] read_row;
  logic [1:0] match_read;

  always_ff @(posedge clk) begin
    read_row <= addr;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      match_read[k] = buffer_valid[k] & (buffer_row[k] == read_row);
    end
  end

  always_ff @(posedge clk) begin
    if (match_read[0]) begin
      row_data <= buffer_data[0];
    end else if (match_read[1]) begin
      row_data <= buffer_data[1];
    end else begin
      row_data <= rdata;
    end
  end

  // When a scanner operation waits on a full buffer, skip one issue pair so that the
  // pair's write edge drains an entry.
  logic skipped;

  assign skip = scan_pending & buffer_full & !skipped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped <= 1'b0;
    end else if (!phase) begin
      skipped <= skip & !sweep_active;
    end
  end

  // answer a clear the cycle after its edge, a read once its row is registered
  logic scan_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_read <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      scan_read <= scan_go & !scan_clear;
      rsp_valid <= scan_read | (scan_go & scan_clear);
    end
  end

endmodule
