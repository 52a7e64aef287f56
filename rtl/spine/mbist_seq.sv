// MBIST sequencer

module mbist_seq
  import rlcrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mbist_mode,
  input  logic                  start,

  // bank controllers
  output logic                  bank_start,
  input  logic [BANKS-1:0]      bank_done,
  input  logic [4*BANKS-1:0]    bank_fail,
  input  logic [32*BANKS-1:0]   bank_fail_addr,

  // register file u_rf0
  output logic                  rf0_bist_en,
  output logic                  rf0_bist_ren,
  output logic [4:0]            rf0_bist_raddr,
  output logic                  rf0_bist_wen,
  output logic [4:0]            rf0_bist_waddr,
  output logic [45:0]           rf0_bist_wdata,
  input  logic [45:0]           rf0_bist_rdata,

  // register file u_rf1
  output logic                  rf1_bist_en,
  output logic                  rf1_bist_ren,
  output logic [4:0]            rf1_bist_raddr,
  output logic                  rf1_bist_wen,
  output logic [4:0]            rf1_bist_waddr,
  output logic [45:0]           rf1_bist_wdata,
  input  logic [45:0]           rf1_bist_rdata,

  // results
  output logic                  running,
  output logic                  done,
  output logic                  pass,
  output logic [MACROS-1:0]     fail,
  output logic [8*MACROS-1:0]   fail_addr
);

  // The run is closed after this many cycles even if a controller has not reported,
  // and the macros of a silent controller are then marked as failed.
  localparam logic [11:0] TIMEOUT = 12'd2990;

  logic launch;

  assign launch = mbist_mode & start & !running;

  // run control
  logic [11:0] run_cycles;
  logic        timeout;

  assign timeout = (run_cycles == TIMEOUT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_start <= 1'b0;
    end else begin
      bank_start <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      run_cycles <= 12'd0;
    end else if (running) begin
      run_cycles <= run_cycles + 12'd1;
    end
  end

  // register file March C-, one operation a cycle on both files:
  // element 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic       bist_en;
  logic       active;
  logic [2:0] element;
  logic       phase;
  logic [4:0] address;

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
  assign last_address = descending ? (address == 5'd0) : (address == 5'd31);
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
      address <= 5'd0;
    end else if (!active) begin
      active <= launch;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 5'd0;
    end else if (!last_op) begin
      phase <= 1'b1;
    end else if (!last_address) begin
      phase <= 1'b0;
      address <= descending ? address - 5'd1 : address + 5'd1;
    end else begin
      active <= (element != 3'd5);
      element <= element + 3'd1;
      phase <= 1'b0;
      address <= next_descending ? 5'd31 : 5'd0;
    end
  end

  // register file BIST buses
  assign rf0_bist_en = bist_en;
  assign rf0_bist_ren = active & !op_write;
  assign rf0_bist_raddr = address;
  assign rf0_bist_wen = active & op_write;
  assign rf0_bist_waddr = address;
  assign rf0_bist_wdata = {46{op_data}};

  assign rf1_bist_en = bist_en;
  assign rf1_bist_ren = active & !op_write;
  assign rf1_bist_raddr = address;
  assign rf1_bist_wen = active & op_write;
  assign rf1_bist_waddr = address;
  assign rf1_bist_wdata = {46{op_data}};

  // Compare one cycle after the read edge, because the read data is valid only then.
  logic       check;
  logic       rf_finish;
  logic       rf_done;
  logic       expect_one;
  logic [4:0] check_address;

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_mode) begin
      check <= 1'b0;
      rf_finish <= 1'b0;
    end else begin
      check <= active & !op_write;
      rf_finish <= active & (element == 3'd5) & last_address;
    end
  end

  always_ff @(posedge clk) begin
    expect_one <= op_data;
    check_address <= address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      rf_done <= 1'b0;
    end else if (rf_finish) begin
      rf_done <= 1'b1;
    end
  end

  // compare per register file
  logic [1:0] rf_mismatch;

  assign rf_mismatch[0] = check & (rf0_bist_rdata != {46{expect_one}});
  assign rf_mismatch[1] = check & (rf1_bist_rdata != {46{expect_one}});

  // Register bank done first, then take a bank's results only after its done was
  // seen low since the launch, because done still holds the previous run until the
  // start reaches the bank.
  logic [BANKS-1:0] bank_done_q;
  logic [BANKS-1:0] bank_armed;
  logic [BANKS-1:0] bank_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_done_q <= '0;
    end else begin
      bank_done_q <= bank_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      bank_armed <= '0;
    end else if (running) begin
      bank_armed <= bank_armed | ~bank_done_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      bank_finished <= '0;
    end else if (running) begin
      bank_finished <= bank_finished | (bank_armed & bank_done_q);
    end
  end

  // mark silent controllers at the time-out
  logic [MACROS-1:0] silent;

  always_comb begin
    silent = '0;
    for (int b = 0; b < BANKS; b++) begin
      silent[4*b +: 4] = {4{timeout & !bank_finished[b]}};
    end
    silent[MACROS-2] = timeout & !rf_done;
    silent[MACROS-1] = timeout & !rf_done;
  end

  // pass bank addresses through
  // Each bank controller holds its first failing addresses until its next start,
  // so they are read from the bank's own flops and not copied here.
  logic [15:0] rf_fail_addr;

  assign fail_addr = {rf_fail_addr, bank_fail_addr};

  // collect results
  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      fail <= '0;
      rf_fail_addr <= '0;
    end else if (running) begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_armed[b] && bank_done_q[b] && !bank_finished[b]) begin
          fail[4*b +: 4] <= bank_fail[4*b +: 4];
        end
      end

      for (int r = 0; r < 2; r++) begin
        if (rf_mismatch[r] && !fail[MACROS-2+r]) begin
          fail[MACROS-2+r] <= 1'b1;
          rf_fail_addr[8*r +: 8] <= {3'd0, check_address};
        end
      end

      if (timeout) begin
        fail <= fail | silent;
      end
    end
  end

  // close the run when every controller has reported
  logic all_finished;

  assign all_finished = (&bank_finished) & rf_done;

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_mode) begin
      running <= 1'b0;
    end else if (launch) begin
      running <= 1'b1;
    end else if (all_finished || timeout) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      done <= 1'b0;
      pass <= 1'b0;
    end else if (running && (all_finished || timeout)) begin
      done <= 1'b1;
      pass <= !timeout && (fail == '0);
    end
  end

endmodule
