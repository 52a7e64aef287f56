// Unknown control outputs after reset

`timescale 1ns/1ps

module rlcrx_xcheck_tb;

  // Hold the resets long enough for the bank's pipeline, then run past the
  // 256-cycle initialization sweep so that the outputs are seen leaving it.
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam realtime HALF_PERIOD = 0.588ns;

  // clocks, resets and mode pins
  logic clk;
  logic axi_clk;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  // idle traffic pins
  logic [3:0] mac_valid = '0;
  wire [3:0] mac_ready;
  logic [383:0] mac_desc = '0;
  logic [271:0] thru_in = '0;
  wire [271:0] thru_out;
  wire [1:0] pdcp_valid;
  logic [1:0] pdcp_ready = '1;
  wire [127:0] pdcp_desc;
  wire ul_valid;
  logic ul_ready = 1'b1;
  wire ul_last;
  wire [63:0] ul_data;
  logic [15:0] ul_budget = 16'd64;

  // idle AXI4-Lite pins
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  rlcrx dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .mbist_mode    (mbist_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mac_valid     (mac_valid),
    .mac_ready     (mac_ready),
    .mac_desc      (mac_desc),
    .thru_in       (thru_in),
    .thru_out      (thru_out),
    .pdcp_valid    (pdcp_valid),
    .pdcp_ready    (pdcp_ready),
    .pdcp_desc     (pdcp_desc),
    .ul_valid      (ul_valid),
    .ul_ready      (ul_ready),
    .ul_last       (ul_last),
    .ul_data       (ul_data),
    .ul_budget     (ul_budget),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // clk, and axi_clk at half its rate with rising edges aligned
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      #(HALF_PERIOD);
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // top control outputs
  localparam int TOP_SIGNALS = 11;
  localparam string TOP_NAMES [TOP_SIGNALS] = '{
    "mac_ready", "pdcp_valid", "ul_valid", "ul_last",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp"
  };
  logic [TOP_SIGNALS-1:0] top_unknown;

  assign top_unknown = {
    $isunknown(s_axi_rresp),
    $isunknown(s_axi_rvalid),
    $isunknown(s_axi_arready),
    $isunknown(s_axi_bresp),
    $isunknown(s_axi_bvalid),
    $isunknown(s_axi_wready),
    $isunknown(s_axi_awready),
    $isunknown(ul_last),
    $isunknown(ul_valid),
    $isunknown(pdcp_valid),
    $isunknown(mac_ready)
  };

  // bank control outputs, by hierarchical reference
  localparam int BANKS = 8;
  localparam int BANK_SIGNALS = 12;
  localparam string BANK_NAMES [BANK_SIGNALS] = '{
    "seg_credit", "sweep_busy", "bmp_rsp_valid", "gap_rsp_valid",
    "gap_rsp_last", "hole_valid", "dlv_valid", "drop_dup",
    "drop_window", "drop_conflict", "mbist_done", "mbist_fail"
  };
  logic [BANK_SIGNALS-1:0] bank_unknown [BANKS];

`define BANK_UNKNOWN(b) \
  assign bank_unknown[b] = { \
    $isunknown(dut.u_bank``b``.mbist_fail), \
    $isunknown(dut.u_bank``b``.mbist_done), \
    $isunknown(dut.u_bank``b``.drop_conflict), \
    $isunknown(dut.u_bank``b``.drop_window), \
    $isunknown(dut.u_bank``b``.drop_dup), \
    $isunknown(dut.u_bank``b``.dlv_valid), \
    $isunknown(dut.u_bank``b``.hole_valid), \
    $isunknown(dut.u_bank``b``.gap_rsp_last), \
    $isunknown(dut.u_bank``b``.gap_rsp_valid), \
    $isunknown(dut.u_bank``b``.bmp_rsp_valid), \
    $isunknown(dut.u_bank``b``.sweep_busy), \
    $isunknown(dut.u_bank``b``.seg_credit) \
  };

  `BANK_UNKNOWN(0)
  `BANK_UNKNOWN(1)
  `BANK_UNKNOWN(2)
  `BANK_UNKNOWN(3)
  `BANK_UNKNOWN(4)
  `BANK_UNKNOWN(5)
  `BANK_UNKNOWN(6)
  `BANK_UNKNOWN(7)

`undef BANK_UNKNOWN

  // first unknown cycle of each signal, -1 while none
  int top_first [TOP_SIGNALS];
  int top_cycles [TOP_SIGNALS];
  int bank_first [BANKS][BANK_SIGNALS];
  int bank_cycles [BANKS][BANK_SIGNALS];
  int cycle = 0;
  int ready_cycle = -1;
  int failures = 0;

  initial begin
    foreach (top_first[i]) begin
      top_first[i] = -1;
      top_cycles[i] = 0;
    end
    foreach (bank_first[b, i]) begin
      bank_first[b][i] = -1;
      bank_cycles[b][i] = 0;
    end
  end

  // Sample mid-cycle, away from both clock edges.
  always @(negedge clk) begin
    cycle <= cycle + 1;

    if (cycle >= SETTLE_CYCLES) begin
      for (int i = 0; i < TOP_SIGNALS; i++) begin
        if (top_unknown[i]) begin
          if (top_first[i] < 0) begin
            top_first[i] = cycle;
            $display("xcheck: %s unknown at cycle %0d (%0t)", TOP_NAMES[i], cycle, $realtime);
          end
          top_cycles[i]++;
        end
      end

      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < BANK_SIGNALS; i++) begin
          if (bank_unknown[b][i]) begin
            if (bank_first[b][i] < 0) begin
              bank_first[b][i] = cycle;
              $display("xcheck: u_bank%0d.%s unknown at cycle %0d (%0t)", b, BANK_NAMES[i], cycle, $realtime);
            end
            bank_cycles[b][i]++;
          end
        end
      end
    end

    if (ready_cycle < 0 && mac_ready === 4'hF) begin
      ready_cycle = cycle;
      $display("xcheck: mac_ready high at cycle %0d", cycle);
    end
  end

  // reset, idle run and verdict
  initial begin
    $display("xcheck: both resets low from an unknown start, clk period %0t", 2 * HALF_PERIOD);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    $display("xcheck: resets released at cycle %0d", cycle);

    while (cycle < RUN_CYCLES) begin
      @(negedge clk);
      if (cycle % 100 == 0) begin
        $display("xcheck: cycle %0d", cycle);
      end
    end

    foreach (top_first[i]) begin
      if (top_first[i] >= 0) begin
        failures++;
        $display("xcheck: FAIL %s unknown in %0d cycles from cycle %0d", TOP_NAMES[i], top_cycles[i], top_first[i]);
      end
    end
    foreach (bank_first[b, i]) begin
      if (bank_first[b][i] >= 0) begin
        failures++;
        $display("xcheck: FAIL u_bank%0d.%s unknown in %0d cycles from cycle %0d", b, BANK_NAMES[i], bank_cycles[b][i], bank_first[b][i]);
      end
    end
    if (ready_cycle < 0) begin
      $display("xcheck: note mac_ready never rose within %0d cycles", RUN_CYCLES);
    end

    if (failures > 0) begin
      $error("xcheck: %0d control outputs unknown after reset", failures);
      $display("XCHECK FAIL");
    end else begin
      $display("xcheck: %0d top and %0d bank control outputs known from cycle %0d to %0d",
        TOP_SIGNALS, BANKS * BANK_SIGNALS, SETTLE_CYCLES, RUN_CYCLES);
      $display("XCHECK PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2 * HALF_PERIOD * (RUN_CYCLES + 100));
    $error("xcheck: watchdog expired at cycle %0d", cycle);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
