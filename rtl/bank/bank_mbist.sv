// Bank MBIST controller

module bank_mbist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          mbist_mode,
  input  logic          start,
  output logic          done,
  output logic [3:0]    fail,
  output logic [31:0]   fail_addr,

  // tag
  output logic          tag_bist_en,
  output logic          tag_bist_ce,
  output logic          tag_bist_we,
  output logic [7:0]    tag_bist_addr,
  output logic [63:0]   tag_bist_wdata,
  input  logic [63:0]   tag_bist_rdata,

  // intervals low
  output logic          lo_bist_en,
  output logic          lo_bist_ce,
  output logic          lo_bist_we,
  output logic [7:0]    lo_bist_addr,
  output logic [127:0]  lo_bist_wdata,
  input  logic [127:0]  lo_bist_rdata,

  // intervals high
  output logic          hi_bist_en,
  output logic          hi_bist_ce,
  output logic          hi_bist_we,
  output logic [7:0]    hi_bist_addr,
  output logic [127:0]  hi_bist_wdata,
  input  logic [127:0]  hi_bist_rdata,

  // bitmap
  output logic          bmp_bist_en,
  output logic          bmp_bist_ce,
  output logic          bmp_bist_we,
  output logic [7:0]    bmp_bist_addr,
  output logic [63:0]   bmp_bist_wdata,
  input  logic [63:0]   bmp_bist_rdata
);

  // March C- state, one operation a cycle on all four macros:
  // element 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic       bist_en;
  logic       active;
  logic [2:0] element;
  logic       phase;
  logic [7:0] address;

  // operation decode
  logic single_op;
  logic descending;
  logic next_descending;
  logic last_op;
  logic last_address;
  logic op_write;
  logic op_data;

  assign single_op = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign last_op = single_op | phase;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign op_write = (element == 3'd0) | (!single_op & phase);

  always_comb begin
    case (element)
      3'd1, 3'd3: op_data = phase;
      3'd2, 3'd4: op_data = !phase;
      default: op_data = 1'b0;
    endcase
  end

  // collar select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
    end else begin
      bist_en <= mbist_mode;
    end
  end

  // step through the March elements
  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_mode) begin
      active <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 8'd0;
    end else if (!active) begin
      active <= start;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 8'd0;
    end else if (!last_op) begin
      phase <= 1'b1;
    end else if (!last_address) begin
      phase <= 1'b0;
      address <= descending ? address - 8'd1 : address + 8'd1;
    end else begin
      active <= (element != 3'd5);
      element <= element + 3'd1;
      phase <= 1'b0;
      address <= next_descending ? 8'd255 : 8'd0;
    end
  end

  // BIST buses
  assign tag_bist_en = bist_en;
  assign tag_bist_ce = active;
  assign tag_bist_we = op_write;
  assign tag_bist_addr = address;
  assign tag_bist_wdata = {64{op_data}};

  assign lo_bist_en = bist_en;
  assign lo_bist_ce = active;
  assign lo_bist_we = op_write;
  assign lo_bist_addr = address;
  assign lo_bist_wdata = {128{op_data}};

  assign hi_bist_en = bist_en;
  assign hi_bist_ce = active;
  assign hi_bist_we = op_write;
  assign hi_bist_addr = address;
  assign hi_bist_wdata = {128{op_data}};

  assign bmp_bist_en = bist_en;
  assign bmp_bist_ce = active;
  assign bmp_bist_we = op_write;
  assign bmp_bist_addr = address;
  assign bmp_bist_wdata = {64{op_data}};

  // Compare one cycle after the read edge, because the macro output is valid only then.
  logic       check;
  logic       finish;
  logic       expect_one;
  logic [7:0] check_address;

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_mode) begin
      check <= 1'b0;
      finish <= 1'b0;
    end else begin
      check <= active & !op_write;
      finish <= active & (element == 3'd5) & last_address;
    end
  end

  always_ff @(posedge clk) begin
    expect_one <= op_data;
    check_address <= address;
  end

  // compare per macro
  logic [3:0] mismatch;

  assign mismatch[0] = check & (tag_bist_rdata != {64{expect_one}});
  assign mismatch[1] = check & (lo_bist_rdata != {128{expect_one}});
  assign mismatch[2] = check & (hi_bist_rdata != {128{expect_one}});
  assign mismatch[3] = check & (bmp_bist_rdata != {64{expect_one}});

  // keep the first failing address of each macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 4'd0;
      fail_addr <= 32'd0;
    end else if (mbist_mode && start && !active) begin
      fail <= 4'd0;
      fail_addr <= 32'd0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (mismatch[m] && !fail[m]) begin
          fail[m] <= 1'b1;
          fail_addr[8*m +: 8] <= check_address;
        end
      end
    end
  end

  // hold done until the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (mbist_mode && start && !active) begin
      done <= 1'b0;
    end else if (finish) begin
      done <= 1'b1;
    end
  end

endmodule
