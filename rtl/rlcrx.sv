// Quilcene-RLCRX top

module rlcrx
  import rlcrx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 axi_clk,
  input  logic                                 rst_n,
  input  logic                                 axi_rst_n,
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  input  logic                                 mbist_mode,

  // Leave the scan ports open, because scan insertion connects them in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]                          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]                          scan_out,

  // MAC lanes
  input  logic [LANES-1:0]                     mac_valid,
  output logic [LANES-1:0]                     mac_ready,
  input  logic [LANES*MAC_DESC_BITS-1:0]       mac_desc,

  // through bus
  input  logic [THRU_BITS-1:0]                 thru_in,
  output logic [THRU_BITS-1:0]                 thru_out,

  // PDCP delivery
  output logic [PDCP_PORTS-1:0]                pdcp_valid,
  input  logic [PDCP_PORTS-1:0]                pdcp_ready,
  output logic [PDCP_PORTS*DLV_BITS-1:0]       pdcp_desc,

  // uplink MAC
  output logic                                 ul_valid,
  input  logic                                 ul_ready,
  output logic                                 ul_last,
  output logic [63:0]                          ul_data,
  input  logic [15:0]                          ul_budget,

  // AXI4-Lite
  input  logic                                 s_axi_awvalid,
  output logic                                 s_axi_awready,
  input  logic [11:0]                          s_axi_awaddr,
  input  logic                                 s_axi_wvalid,
  output logic                                 s_axi_wready,
  input  logic [31:0]                          s_axi_wdata,
  input  logic [3:0]                           s_axi_wstrb,
  output logic                                 s_axi_bvalid,
  input  logic                                 s_axi_bready,
  output logic [1:0]                           s_axi_bresp,
  input  logic                                 s_axi_arvalid,
  output logic                                 s_axi_arready,
  input  logic [11:0]                          s_axi_araddr,
  output logic                                 s_axi_rvalid,
  input  logic                                 s_axi_rready,
  output logic [31:0]                          s_axi_rdata,
  output logic [1:0]                           s_axi_rresp
);

  assign scan_out = '0;

  // reset pipeline
  // Stretch core_rst_n low and mbist_mode_q high to at least four cycles. The
  // counters, the spine units and the banks take their resets up to two cycles
  // apart, and a shorter pulse would let one domain leave reset while another
  // still shows state from before it. Longer pulses pass unchanged. The core
  // reset ends an mbist_mode_q stretch, so that the loop starts from a known value.
  logic       rst_stage;
  logic       core_rst_n;
  logic [2:0] core_history;
  logic       mbist_stage;
  logic       mbist_mode_q;
  logic [2:0] mbist_history;
  logic       func_rst_n;

  always_ff @(posedge clk) begin
    rst_stage <= rst_n;
    core_rst_n <= rst_stage & (core_rst_n | (core_history == 3'b000));
    core_history <= {core_history[1:0], core_rst_n};
    mbist_stage <= mbist_mode;
    mbist_mode_q <= mbist_stage | (mbist_mode_q & core_rst_n & (mbist_history != 3'b111));
    mbist_history <= {mbist_history[1:0], mbist_mode_q};
    func_rst_n <= core_rst_n & ~mbist_mode_q;
  end

  // lane signals
  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0][SEG_BITS-1:0]  lane_desc;
  logic [LANES-1:0][2:0]           lane_bank;
  logic [LANES-1:0]                lane_grant;
  logic [LANES-1:0]                second_valid;
  logic [LANES-1:0][2:0]           second_bank;
  logic [LANES-1:0]                second_grant;
  logic [LANES-1:0]                lane_accepted;
  logic [LANES-1:0]                lane_malformed;
  logic [LANES-1:0]                lane_disabled;
  logic [LANES-1:0]                sn_valid;
  logic [LANES-1:0][4:0]           sn_bearer;
  logic [LANES-1:0][11:0]          sn_value;

  // bank signals
  logic [BANKS-1:0]                seg_valid;
  logic [BANKS-1:0][SEG_BITS-1:0]  seg_desc;
  logic [BANKS-1:0]                seg_credit;
  logic [BANKS-1:0]                sweep_busy;
  logic                            rxn_valid;
  logic [4:0]                      rxn_bearer;
  logic [11:0]                     rxn_sn;
  logic                            bmp_req_valid;
  logic                            bmp_req_clear;
  logic [7:0]                      bmp_req_row;
  logic [8:0]                      bmp_req_low;
  logic [9:0]                      bmp_req_high;
  logic [BANKS-1:0]                bmp_rsp_valid;
  logic [BANKS-1:0][63:0]          bmp_rsp_data;
  logic [BANKS-1:0]                gap_req_valid;
  logic [4:0]                      gap_req_bearer;
  logic [11:0]                     gap_req_sn;
  logic [BANKS-1:0]                gap_rsp_valid;
  logic [BANKS-1:0]                gap_rsp_last;
  logic [BANKS-1:0][2:0]           gap_rsp_count;
  logic [BANKS-1:0][127:0]         gap_rsp_data;
  logic [BANKS-1:0]                hole_valid;
  logic [BANKS-1:0][4:0]           hole_bearer;
  logic [BANKS-1:0][11:0]          hole_sn;
  logic [BANKS-1:0]                hole_flag;
  logic [BANKS-1:0]                dlv_valid;
  logic [BANKS-1:0][DLV_BITS-1:0]  dlv_desc;
  logic [BANKS-1:0]                dlv_pop;
  logic [BANKS-1:0]                drop_dup;
  logic [BANKS-1:0]                drop_window;
  logic [BANKS-1:0]                drop_conflict;
  logic [BANKS-1:0]                verdict_valid;
  logic [BANKS-1:0][4:0]           verdict_bearer;
  logic [BANKS-1:0][11:0]          verdict_sn;
  logic [BANKS-1:0]                verdict_placed;
  logic [BANKS-1:0]                verdict_poll;
  logic                            bank_mbist_start;
  logic [BANKS-1:0]                bank_mbist_done;
  logic [BANKS-1:0][3:0]           bank_mbist_fail;
  logic [BANKS-1:0][31:0]          bank_mbist_fail_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][3:0]           bank_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // completion reports
  logic [PDCP_PORTS-1:0]           cmp_valid;
  logic [PDCP_PORTS-1:0][4:0]      cmp_bearer;
  logic [PDCP_PORTS-1:0][11:0]     cmp_sn;
  logic [PDCP_PORTS-1:0]           delivered;

  // control and status
  logic                            init_busy;
  logic                            scan_init_busy;
  logic                            hold;
  logic [BEARERS-1:0]              cfg_bearer_en;
  logic [15:0]                     cfg_t_reassembly;
  logic [15:0]                     cfg_t_status_prohibit;
  logic [4:0]                      bearer_sel;
  logic                            tick;
  logic                            status_req_valid;
  logic [4:0]                      status_req_bearer;
  logic [11:0]                     win_rx_next;
  logic [11:0]                     win_rx_next_highest;
  logic                            reest_valid;
  logic [4:0]                      reest_bearer;
  logic                            xbar_idle;
  logic                            scan_idle;
  logic                            status_idle;
  logic                            reest_busy;
  logic                            status_sent;

  // AXI request
  logic                            req;
  logic                            req_write;
  logic [11:0]                     req_addr;
  logic [31:0]                     req_wdata;
  logic [3:0]                      req_wstrb;
  logic                            ack;
  logic [31:0]                     ack_rdata;
  logic                            ack_err;
  logic                            core_busy;

  // MBIST
  logic                            mbist_start;
  logic                            mbist_running;
  logic                            mbist_done;
  logic                            mbist_pass;
  logic [MACROS-1:0]               mbist_fail;
  logic [8*MACROS-1:0]             mbist_fail_addr;
  logic                            rf0_bist_en;
  logic                            rf0_bist_ren;
  logic [4:0]                      rf0_bist_raddr;
  logic                            rf0_bist_wen;
  logic [4:0]                      rf0_bist_waddr;
  logic [45:0]                     rf0_bist_wdata;
  logic [45:0]                     rf0_bist_rdata;
  logic                            rf1_bist_en;
  logic                            rf1_bist_ren;
  logic [4:0]                      rf1_bist_raddr;
  logic                            rf1_bist_wen;
  logic [4:0]                      rf1_bist_waddr;
  logic [45:0]                     rf1_bist_wdata;
  logic [45:0]                     rf1_bist_rdata;

  // window scanner to STATUS builder
  logic                            stat_go_valid;
  logic [4:0]                      stat_go_bearer;
  logic [11:0]                     stat_go_rx_next;
  logic [11:0]                     stat_go_rx_highest_status;
  logic                            stat_busy;
  logic                            stat_query_valid;
  logic [4:0]                      stat_query_bearer;
  logic [11:0]                     stat_query_sn;
  logic                            stat_reply_valid;
  logic                            stat_reply_found;
  logic [11:0]                     stat_reply_sn;
  logic                            stat_sent_valid;
  logic [4:0]                      stat_sent_bearer;
  logic                            stat_trigger_valid;
  logic [4:0]                      stat_trigger_bearer;
  logic                            hole_query_valid;
  logic [4:0]                      hole_query_bearer;
  logic [11:0]                     hole_query_sn;
  logic                            hole_answer_valid;
  logic                            hole_answer_flag;

  // hold the lanes while any sweep runs
  assign init_busy = ~func_rst_n | (|sweep_busy) | scan_init_busy;

  // lane inputs
  lane_in u_lane_in0 (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .test_mode      (test_mode),
    .init_busy      (init_busy),
    .hold           (hold),
    .cfg_bearer_en  (cfg_bearer_en),
    .mac_valid      (mac_valid[0]),
    .mac_ready      (mac_ready[0]),
    .mac_desc       (mac_desc[0 +: MAC_DESC_BITS]),
    .lane_valid     (lane_valid[0]),
    .lane_desc      (lane_desc[0]),
    .lane_bank      (lane_bank[0]),
    .second_valid   (second_valid[0]),
    .second_bank    (second_bank[0]),
    .lane_grant     (lane_grant[0]),
    .second_grant   (second_grant[0]),
    .accepted       (lane_accepted[0]),
    .drop_malformed (lane_malformed[0]),
    .drop_disabled  (lane_disabled[0]),
    .sn_valid       (sn_valid[0]),
    .sn_bearer      (sn_bearer[0]),
    .sn             (sn_value[0])
  );

  lane_in u_lane_in1 (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .test_mode      (test_mode),
    .init_busy      (init_busy),
    .hold           (hold),
    .cfg_bearer_en  (cfg_bearer_en),
    .mac_valid      (mac_valid[1]),
    .mac_ready      (mac_ready[1]),
    .mac_desc       (mac_desc[MAC_DESC_BITS +: MAC_DESC_BITS]),
    .lane_valid     (lane_valid[1]),
    .lane_desc      (lane_desc[1]),
    .lane_bank      (lane_bank[1]),
    .second_valid   (second_valid[1]),
    .second_bank    (second_bank[1]),
    .lane_grant     (lane_grant[1]),
    .second_grant   (second_grant[1]),
    .accepted       (lane_accepted[1]),
    .drop_malformed (lane_malformed[1]),
    .drop_disabled  (lane_disabled[1]),
    .sn_valid       (sn_valid[1]),
    .sn_bearer      (sn_bearer[1]),
    .sn             (sn_value[1])
  );

  lane_in u_lane_in2 (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .test_mode      (test_mode),
    .init_busy      (init_busy),
    .hold           (hold),
    .cfg_bearer_en  (cfg_bearer_en),
    .mac_valid      (mac_valid[2]),
    .mac_ready      (mac_ready[2]),
    .mac_desc       (mac_desc[2*MAC_DESC_BITS +: MAC_DESC_BITS]),
    .lane_valid     (lane_valid[2]),
    .lane_desc      (lane_desc[2]),
    .lane_bank      (lane_bank[2]),
    .second_valid   (second_valid[2]),
    .second_bank    (second_bank[2]),
    .lane_grant     (lane_grant[2]),
    .second_grant   (second_grant[2]),
    .accepted       (lane_accepted[2]),
    .drop_malformed (lane_malformed[2]),
    .drop_disabled  (lane_disabled[2]),
    .sn_valid       (sn_valid[2]),
    .sn_bearer      (sn_bearer[2]),
    .sn             (sn_value[2])
  );

  lane_in u_lane_in3 (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .test_mode      (test_mode),
    .init_busy      (init_busy),
    .hold           (hold),
    .cfg_bearer_en  (cfg_bearer_en),
    .mac_valid      (mac_valid[3]),
    .mac_ready      (mac_ready[3]),
    .mac_desc       (mac_desc[3*MAC_DESC_BITS +: MAC_DESC_BITS]),
    .lane_valid     (lane_valid[3]),
    .lane_desc      (lane_desc[3]),
    .lane_bank      (lane_bank[3]),
    .second_valid   (second_valid[3]),
    .second_bank    (second_bank[3]),
    .lane_grant     (lane_grant[3]),
    .second_grant   (second_grant[3]),
    .accepted       (lane_accepted[3]),
    .drop_malformed (lane_malformed[3]),
    .drop_disabled  (lane_disabled[3]),
    .sn_valid       (sn_valid[3]),
    .sn_bearer      (sn_bearer[3]),
    .sn             (sn_value[3])
  );

  // segment crossbar
  seg_xbar u_seg_xbar (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .test_mode    (test_mode),
    .lane_valid   (lane_valid),
    .lane_desc    (lane_desc),
    .lane_bank    (lane_bank),
    .second_valid (second_valid),
    .second_bank  (second_bank),
    .lane_grant   (lane_grant),
    .second_grant (second_grant),
    .seg_valid    (seg_valid),
    .seg_desc     (seg_desc),
    .seg_credit   (seg_credit),
    .xbar_idle    (xbar_idle)
  );

  // window scanner and STATUS builder
  win_scan u_win_scan (
    .clk                       (clk),
    .rst_n                     (func_rst_n),
    .test_mode                 (test_mode),
    .sn_valid                  (sn_valid),
    .sn_bearer                 (sn_bearer),
    .sn                        (sn_value),
    .cmp_valid                 (cmp_valid),
    .cmp_bearer                (cmp_bearer),
    .cmp_sn                    (cmp_sn),
    .hole_valid                (hole_valid),
    .hole_bearer               (hole_bearer),
    .hole_sn                   (hole_sn),
    .hole_flag                 (hole_flag),
    .verdict_valid             (verdict_valid),
    .verdict_bearer            (verdict_bearer),
    .verdict_sn                (verdict_sn),
    .verdict_placed            (verdict_placed),
    .verdict_poll              (verdict_poll),
    .verdict_conflict          (drop_conflict),
    .bmp_req_valid             (bmp_req_valid),
    .bmp_req_clear             (bmp_req_clear),
    .bmp_req_row               (bmp_req_row),
    .bmp_req_low               (bmp_req_low),
    .bmp_req_high              (bmp_req_high),
    .bmp_rsp_valid             (bmp_rsp_valid),
    .bmp_rsp_data              (bmp_rsp_data),
    .rxn_valid                 (rxn_valid),
    .rxn_bearer                (rxn_bearer),
    .rxn_sn                    (rxn_sn),
    .tick                      (tick),
    .cfg_t_reassembly          (cfg_t_reassembly),
    .cfg_t_status_prohibit     (cfg_t_status_prohibit),
    .reest_valid               (reest_valid),
    .reest_bearer              (reest_bearer),
    .reest_hold                (hold),
    .bearer_sel                (bearer_sel),
    .win_rx_next               (win_rx_next),
    .win_rx_next_highest       (win_rx_next_highest),
    .init_busy                 (scan_init_busy),
    .scan_idle                 (scan_idle),
    .reest_busy                (reest_busy),
    .stat_go_valid             (stat_go_valid),
    .stat_go_bearer            (stat_go_bearer),
    .stat_go_rx_next           (stat_go_rx_next),
    .stat_go_rx_highest_status (stat_go_rx_highest_status),
    .stat_busy                 (stat_busy),
    .stat_query_valid          (stat_query_valid),
    .stat_query_bearer         (stat_query_bearer),
    .stat_query_sn             (stat_query_sn),
    .stat_reply_valid          (stat_reply_valid),
    .stat_reply_found          (stat_reply_found),
    .stat_reply_sn             (stat_reply_sn),
    .stat_sent_valid           (stat_sent_valid),
    .stat_sent_bearer          (stat_sent_bearer),
    .stat_trigger_valid        (stat_trigger_valid),
    .stat_trigger_bearer       (stat_trigger_bearer),
    .hole_query_valid          (hole_query_valid),
    .hole_query_bearer         (hole_query_bearer),
    .hole_query_sn             (hole_query_sn),
    .hole_answer_valid         (hole_answer_valid),
    .hole_answer_flag          (hole_answer_flag),
    .rf0_bist_en               (rf0_bist_en),
    .rf0_bist_ren              (rf0_bist_ren),
    .rf0_bist_raddr            (rf0_bist_raddr),
    .rf0_bist_wen              (rf0_bist_wen),
    .rf0_bist_waddr            (rf0_bist_waddr),
    .rf0_bist_wdata            (rf0_bist_wdata),
    .rf0_bist_rdata            (rf0_bist_rdata),
    .rf1_bist_en               (rf1_bist_en),
    .rf1_bist_ren              (rf1_bist_ren),
    .rf1_bist_raddr            (rf1_bist_raddr),
    .rf1_bist_wen              (rf1_bist_wen),
    .rf1_bist_waddr            (rf1_bist_waddr),
    .rf1_bist_wdata            (rf1_bist_wdata),
    .rf1_bist_rdata            (rf1_bist_rdata)
  );

  status_build u_status_build (
    .clk                       (clk),
    .rst_n                     (func_rst_n),
    .test_mode                 (test_mode),
    .status_req_valid          (status_req_valid),
    .status_req_bearer         (status_req_bearer),
    .status_sent               (status_sent),
    .status_idle               (status_idle),
    .stat_go_valid             (stat_go_valid),
    .stat_go_bearer            (stat_go_bearer),
    .stat_go_rx_next           (stat_go_rx_next),
    .stat_go_rx_highest_status (stat_go_rx_highest_status),
    .stat_busy                 (stat_busy),
    .stat_query_valid          (stat_query_valid),
    .stat_query_bearer         (stat_query_bearer),
    .stat_query_sn             (stat_query_sn),
    .stat_reply_valid          (stat_reply_valid),
    .stat_reply_found          (stat_reply_found),
    .stat_reply_sn             (stat_reply_sn),
    .stat_sent_valid           (stat_sent_valid),
    .stat_sent_bearer          (stat_sent_bearer),
    .stat_trigger_valid        (stat_trigger_valid),
    .stat_trigger_bearer       (stat_trigger_bearer),
    .hole_query_valid          (hole_query_valid),
    .hole_query_bearer         (hole_query_bearer),
    .hole_query_sn             (hole_query_sn),
    .hole_answer_valid         (hole_answer_valid),
    .hole_answer_flag          (hole_answer_flag),
    .gap_req_valid             (gap_req_valid),
    .gap_req_bearer            (gap_req_bearer),
    .gap_req_sn                (gap_req_sn),
    .gap_rsp_valid             (gap_rsp_valid),
    .gap_rsp_last              (gap_rsp_last),
    .gap_rsp_count             (gap_rsp_count),
    .gap_rsp_data              (gap_rsp_data),
    .ul_valid                  (ul_valid),
    .ul_ready                  (ul_ready),
    .ul_last                   (ul_last),
    .ul_data                   (ul_data),
    .ul_budget                 (ul_budget)
  );

  // delivery to PDCP
  dlv_arb u_dlv_arb (
    .clk        (clk),
    .rst_n      (func_rst_n),
    .test_mode  (test_mode),
    .dlv_valid  (dlv_valid),
    .dlv_desc   (dlv_desc),
    .dlv_pop    (dlv_pop),
    .pdcp_valid (pdcp_valid),
    .pdcp_desc  (pdcp_desc),
    .pdcp_ready (pdcp_ready),
    .cmp_valid  (cmp_valid),
    .cmp_bearer (cmp_bearer),
    .cmp_sn     (cmp_sn),
    .delivered  (delivered)
  );

  // through bus
  thru_pipe u_thru_pipe (
    .clk      (clk),
    .thru_in  (thru_in),
    .thru_out (thru_out)
  );

  // register access
  axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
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
    .s_axi_rresp   (s_axi_rresp),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_err       (ack_err),
    .core_busy     (core_busy)
  );

  csr u_csr (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .mbist_mode            (mbist_mode_q),
    .req                   (req),
    .req_write             (req_write),
    .req_addr              (req_addr),
    .req_wdata             (req_wdata),
    .req_wstrb             (req_wstrb),
    .ack                   (ack),
    .ack_rdata             (ack_rdata),
    .ack_err               (ack_err),
    .core_busy             (core_busy),
    .cfg_bearer_en         (cfg_bearer_en),
    .cfg_t_reassembly      (cfg_t_reassembly),
    .cfg_t_status_prohibit (cfg_t_status_prohibit),
    .bearer_sel            (bearer_sel),
    .tick                  (tick),
    .status_req_valid      (status_req_valid),
    .status_req_bearer     (status_req_bearer),
    .init_busy             (init_busy),
    .win_rx_next           (win_rx_next),
    .win_rx_next_highest   (win_rx_next_highest),
    .hold                  (hold),
    .reest_valid           (reest_valid),
    .reest_bearer          (reest_bearer),
    .xbar_idle             (xbar_idle),
    .dlv_valid             (dlv_valid),
    .pdcp_valid            (pdcp_valid),
    .scan_idle             (scan_idle),
    .status_idle           (status_idle),
    .sweep_busy            (sweep_busy),
    .reest_busy            (reest_busy),
    .accepted              (lane_accepted),
    .malformed             (lane_malformed),
    .disabled              (lane_disabled),
    .dup                   (drop_dup),
    .window                (drop_window),
    .conflict              (drop_conflict),
    .delivered             (delivered),
    .status_sent           (status_sent),
    .mbist_start           (mbist_start),
    .mbist_running         (mbist_running),
    .mbist_done            (mbist_done),
    .mbist_pass            (mbist_pass),
    .mbist_fail            (mbist_fail),
    .mbist_fail_addr       (mbist_fail_addr)
  );

  // memory test
  mbist_seq u_mbist_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .mbist_mode     (mbist_mode_q),
    .start          (mbist_start),
    .bank_start     (bank_mbist_start),
    .bank_done      (bank_mbist_done),
    .bank_fail      (bank_mbist_fail),
    .bank_fail_addr (bank_mbist_fail_addr),
    .rf0_bist_en    (rf0_bist_en),
    .rf0_bist_ren   (rf0_bist_ren),
    .rf0_bist_raddr (rf0_bist_raddr),
    .rf0_bist_wen   (rf0_bist_wen),
    .rf0_bist_waddr (rf0_bist_waddr),
    .rf0_bist_wdata (rf0_bist_wdata),
    .rf0_bist_rdata (rf0_bist_rdata),
    .rf1_bist_en    (rf1_bist_en),
    .rf1_bist_ren   (rf1_bist_ren),
    .rf1_bist_raddr (rf1_bist_raddr),
    .rf1_bist_wen   (rf1_bist_wen),
    .rf1_bist_waddr (rf1_bist_waddr),
    .rf1_bist_wdata (rf1_bist_wdata),
    .rf1_bist_rdata (rf1_bist_rdata),
    .running        (mbist_running),
    .done           (mbist_done),
    .pass           (mbist_pass),
    .fail           (mbist_fail),
    .fail_addr      (mbist_fail_addr)
  );

  // banks
  rlcrx_bank u_bank0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mbist_mode      (mbist_mode_q),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (bank_scan_out[0]),
    .bank_id         (3'd0),
    .seg_valid       (seg_valid[0]),
    .seg_desc        (seg_desc[0]),
    .seg_credit      (seg_credit[0]),
    .sweep_busy      (sweep_busy[0]),
    .rxn_valid       (rxn_valid),
    .rxn_bearer      (rxn_bearer),
    .rxn_sn          (rxn_sn),
    .bmp_req_valid   (bmp_req_valid),
    .bmp_req_clear   (bmp_req_clear),
    .bmp_req_row     (bmp_req_row),
    .bmp_req_low     (bmp_req_low),
    .bmp_req_high    (bmp_req_high),
    .bmp_rsp_valid   (bmp_rsp_valid[0]),
    .bmp_rsp_data    (bmp_rsp_data[0]),
    .gap_req_valid   (gap_req_valid[0]),
    .gap_req_bearer  (gap_req_bearer),
    .gap_req_sn      (gap_req_sn),
    .gap_rsp_valid   (gap_rsp_valid[0]),
    .gap_rsp_last    (gap_rsp_last[0]),
    .gap_rsp_count   (gap_rsp_count[0]),
    .gap_rsp_data    (gap_rsp_data[0]),
    .hole_valid      (hole_valid[0]),
    .hole_bearer     (hole_bearer[0]),
    .hole_sn         (hole_sn[0]),
    .hole_flag       (hole_flag[0]),
    .dlv_valid       (dlv_valid[0]),
    .dlv_desc        (dlv_desc[0]),
    .dlv_pop         (dlv_pop[0]),
    .drop_dup        (drop_dup[0]),
    .drop_window     (drop_window[0]),
    .drop_conflict   (drop_conflict[0]),
    .verdict_valid   (verdict_valid[0]),
    .verdict_bearer  (verdict_bearer[0]),
    .verdict_sn      (verdict_sn[0]),
    .verdict_placed  (verdict_placed[0]),
    .verdict_poll    (verdict_poll[0]),
    .reest_valid     (reest_valid),
    .reest_bearer    (reest_bearer),
    .mbist_start     (bank_mbist_start),
    .mbist_done      (bank_mbist_done[0]),
    .mbist_fail      (bank_mbist_fail[0]),
    .mbist_fail_addr (bank_mbist_fail_addr[0])
  );

  rlcrx_bank u_bank1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mbist_mode      (mbist_mode_q),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (bank_scan_out[1]),
    .bank_id         (3'd1),
    .seg_valid       (seg_valid[1]),
    .seg_desc        (seg_desc[1]),
    .seg_credit      (seg_credit[1]),
    .sweep_busy      (sweep_busy[1]),
    .rxn_valid       (rxn_valid),
    .rxn_bearer      (rxn_bearer),
    .rxn_sn          (rxn_sn),
    .bmp_req_valid   (bmp_req_valid),
    .bmp_req_clear   (bmp_req_clear),
    .bmp_req_row     (bmp_req_row),
    .bmp_req_low     (bmp_req_low),
    .bmp_req_high    (bmp_req_high),
    .bmp_rsp_valid   (bmp_rsp_valid[1]),
    .bmp_rsp_data    (bmp_rsp_data[1]),
    .gap_req_valid   (gap_req_valid[1]),
    .gap_req_bearer  (gap_req_bearer),
    .gap_req_sn      (gap_req_sn),
    .gap_rsp_valid   (gap_rsp_valid[1]),
    .gap_rsp_last    (gap_rsp_last[1]),
    .gap_rsp_count   (gap_rsp_count[1]),
    .gap_rsp_data    (gap_rsp_data[1]),
    .hole_valid      (hole_valid[1]),
    .hole_bearer     (hole_bearer[1]),
    .hole_sn         (hole_sn[1]),
    .hole_flag       (hole_flag[1]),
    .dlv_valid       (dlv_valid[1]),
    .dlv_desc        (dlv_desc[1]),
    .dlv_pop         (dlv_pop[1]),
    .drop_dup        (drop_dup[1]),
    .drop_window     (drop_window[1]),
    .drop_conflict   (drop_conflict[1]),
    .verdict_valid   (verdict_valid[1]),
    .verdict_bearer  (verdict_bearer[1]),
    .verdict_sn      (verdict_sn[1]),
    .verdict_placed  (verdict_placed[1]),
    .verdict_poll    (verdict_poll[1]),
    .reest_valid     (reest_valid),
    .reest_bearer    (reest_bearer),
    .mbist_start     (bank_mbist_start),
    .mbist_done      (bank_mbist_done[1]),
    .mbist_fail      (bank_mbist_fail[1]),
    .mbist_fail_addr (bank_mbist_fail_addr[1])
  );

  rlcrx_bank u_bank2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mbist_mode      (mbist_mode_q),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (bank_scan_out[2]),
    .bank_id         (3'd2),
    .seg_valid       (seg_valid[2]),
    .seg_desc        (seg_desc[2]),
    .seg_credit      (seg_credit[2]),
    .sweep_busy      (sweep_busy[2]),
    .rxn_valid       (rxn_valid),
    .rxn_bearer      (rxn_bearer),
    .rxn_sn          (rxn_sn),
    .bmp_req_valid   (bmp_req_valid),
    .bmp_req_clear   (bmp_req_clear),
    .bmp_req_row     (bmp_req_row),
    .bmp_req_low     (bmp_req_low),
    .bmp_req_high    (bmp_req_high),
    .bmp_rsp_valid   (bmp_rsp_valid[2]),
    .bmp_rsp_data    (bmp_rsp_data[2]),
    .gap_req_valid   (gap_req_valid[2]),
    .gap_req_bearer  (gap_req_bearer),
    .gap_req_sn      (gap_req_sn),
    .gap_rsp_valid   (gap_rsp_valid[2]),
    .gap_rsp_last    (gap_rsp_last[2]),
    .gap_rsp_count   (gap_rsp_count[2]),
    .gap_rsp_data    (gap_rsp_data[2]),
    .hole_valid      (hole_valid[2]),
    .hole_bearer     (hole_bearer[2]),
    .hole_sn         (hole_sn[2]),
    .hole_flag       (hole_flag[2]),
    .dlv_valid       (dlv_valid[2]),
    .dlv_desc        (dlv_desc[2]),
    .dlv_pop         (dlv_pop[2]),
    .drop_dup        (drop_dup[2]),
    .drop_window     (drop_window[2]),
    .drop_conflict   (drop_conflict[2]),
    .verdict_valid   (verdict_valid[2]),
    .verdict_bearer  (verdict_bearer[2]),
    .verdict_sn      (verdict_sn[2]),
    .verdict_placed  (verdict_placed[2]),
    .verdict_poll    (verdict_poll[2]),
    .reest_valid     (reest_valid),
    .reest_bearer    (reest_bearer),
    .mbist_start     (bank_mbist_start),
    .mbist_done      (bank_mbist_done[2]),
    .mbist_fail      (bank_mbist_fail[2]),
    .mbist_fail_addr (bank_mbist_fail_addr[2])
  );

  rlcrx_bank u_bank3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mbist_mode      (mbist_mode_q),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (bank_scan_out[3]),
    .bank_id         (3'd3),
    .seg_valid       (seg_valid[3]),
    .seg_desc        (seg_desc[3]),
    .seg_credit      (seg_credit[3]),
    .sweep_busy      (sweep_busy[3]),
    .rxn_valid       (rxn_valid),
    .rxn_bearer      (rxn_bearer),
    .rxn_sn          (rxn_sn),
    .bmp_req_valid   (bmp_req_valid),
    .bmp_req_clear   (bmp_req_clear),
    .bmp_req_row     (bmp_req_row),
    .bmp_req_low     (bmp_req_low),
    .bmp_req_high    (bmp_req_high),
    .bmp_rsp_valid   (bmp_rsp_valid[3]),
    .bmp_rsp_data    (bmp_rsp_data[3]),
    .gap_req_valid   (gap_req_valid[3]),
    .gap_req_bearer  (gap_req_bearer),
    .gap_req_sn      (gap_req_sn),
    .gap_rsp_valid   (gap_rsp_valid[3]),
    .gap_rsp_last    (gap_rsp_last[3]),
    .gap_rsp_count   (gap_rsp_count[3]),
    .gap_rsp_data    (gap_rsp_data[3]),
    .hole_valid      (hole_valid[3]),
    .hole_bearer     (hole_bearer[3]),
    .hole_sn         (hole_sn[3]),
    .hole_flag       (hole_flag[3]),
    .dlv_valid       (dlv_valid[3]),
    .dlv_desc        (dlv_desc[3]),
    .dlv_pop         (dlv_pop[3]),
    .drop_dup        (drop_dup[3]),
    .drop_window     (drop_window[3]),
    .drop_conflict   (drop_conflict[3]),
    .verdict_valid   (verdict_valid[3]),
    .verdict_bearer  (verdict_bearer[3]),
    .verdict_sn      (verdict_sn[3]),
    .verdict_placed  (verdict_placed[3]),
    .verdict_poll    (verdict_poll[3]),
    .reest_valid     (reest_valid),
    .reest_bearer    (reest_bearer),
    .mbist_start     (bank_mbist_start),
    .mbist_done      (bank_mbist_done[3]),
    .mbist_fail      (bank_mbist_fail[3]),
    .mbist_fail_addr (bank_mbist_fail_addr[3])
  );

  rlcrx_bank u_bank4 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mbist_mode      (mbist_mode_q),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (bank_scan_out[4]),
    .bank_id         (3'd4),
    .seg_valid       (seg_valid[4]),
    .seg_desc        (seg_desc[4]),
    .seg_credit      (seg_credit[4]),
    .sweep_busy      (sweep_busy[4]),
    .rxn_valid       (rxn_valid),
    .rxn_bearer      (rxn_bearer),
    .rxn_sn          (rxn_sn),
    .bmp_req_valid   (bmp_req_valid),
    .bmp_req_clear   (bmp_req_clear),
    .bmp_req_row     (bmp_req_row),
    .bmp_req_low     (bmp_req_low),
    .bmp_req_high    (bmp_req_high),
    .bmp_rsp_valid   (bmp_rsp_valid[4]),
    .bmp_rsp_data    (bmp_rsp_data[4]),
    .gap_req_valid   (gap_req_valid[4]),
    .gap_req_bearer  (gap_req_bearer),
    .gap_req_sn      (gap_req_sn),
    .gap_rsp_valid   (gap_rsp_valid[4]),
    .gap_rsp_last    (gap_rsp_last[4]),
    .gap_rsp_count   (gap_rsp_count[4]),
    .gap_rsp_data    (gap_rsp_data[4]),
    .hole_valid      (hole_valid[4]),
    .hole_bearer     (hole_bearer[4]),
    .hole_sn         (hole_sn[4]),
    .hole_flag       (hole_flag[4]),
    .dlv_valid       (dlv_valid[4]),
    .dlv_desc        (dlv_desc[4]),
    .dlv_pop         (dlv_pop[4]),
    .drop_dup        (drop_dup[4]),
    .drop_window     (drop_window[4]),
    .drop_conflict   (drop_conflict[4]),
    .verdict_valid   (verdict_valid[4]),
    .verdict_bearer  (verdict_bearer[4]),
    .verdict_sn      (verdict_sn[4]),
    .verdict_placed  (verdict_placed[4]),
    .verdict_poll    (verdict_poll[4]),
    .reest_valid     (reest_valid),
    .reest_bearer    (reest_bearer),
    .mbist_start     (bank_mbist_start),
    .mbist_done      (bank_mbist_done[4]),
    .mbist_fail      (bank_mbist_fail[4]),
    .mbist_fail_addr (bank_mbist_fail_addr[4])
  );

  rlcrx_bank u_bank5 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mbist_mode      (mbist_mode_q),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (bank_scan_out[5]),
    .bank_id         (3'd5),
    .seg_valid       (seg_valid[5]),
    .seg_desc        (seg_desc[5]),
    .seg_credit      (seg_credit[5]),
    .sweep_busy      (sweep_busy[5]),
    .rxn_valid       (rxn_valid),
    .rxn_bearer      (rxn_bearer),
    .rxn_sn          (rxn_sn),
    .bmp_req_valid   (bmp_req_valid),
    .bmp_req_clear   (bmp_req_clear),
    .bmp_req_row     (bmp_req_row),
    .bmp_req_low     (bmp_req_low),
    .bmp_req_high    (bmp_req_high),
    .bmp_rsp_valid   (bmp_rsp_valid[5]),
    .bmp_rsp_data    (bmp_rsp_data[5]),
    .gap_req_valid   (gap_req_valid[5]),
    .gap_req_bearer  (gap_req_bearer),
    .gap_req_sn      (gap_req_sn),
    .gap_rsp_valid   (gap_rsp_valid[5]),
    .gap_rsp_last    (gap_rsp_last[5]),
    .gap_rsp_count   (gap_rsp_count[5]),
    .gap_rsp_data    (gap_rsp_data[5]),
    .hole_valid      (hole_valid[5]),
    .hole_bearer     (hole_bearer[5]),
    .hole_sn         (hole_sn[5]),
    .hole_flag       (hole_flag[5]),
    .dlv_valid       (dlv_valid[5]),
    .dlv_desc        (dlv_desc[5]),
    .dlv_pop         (dlv_pop[5]),
    .drop_dup        (drop_dup[5]),
    .drop_window     (drop_window[5]),
    .drop_conflict   (drop_conflict[5]),
    .verdict_valid   (verdict_valid[5]),
    .verdict_bearer  (verdict_bearer[5]),
    .verdict_sn      (verdict_sn[5]),
    .verdict_placed  (verdict_placed[5]),
    .verdict_poll    (verdict_poll[5]),
    .reest_valid     (reest_valid),
    .reest_bearer    (reest_bearer),
    .mbist_start     (bank_mbist_start),
    .mbist_done      (bank_mbist_done[5]),
    .mbist_fail      (bank_mbist_fail[5]),
    .mbist_fail_addr (bank_mbist_fail_addr[5])
  );

  rlcrx_bank u_bank6 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mbist_mode      (mbist_mode_q),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (bank_scan_out[6]),
    .bank_id         (3'd6),
    .seg_valid       (seg_valid[6]),
    .seg_desc        (seg_desc[6]),
    .seg_credit      (seg_credit[6]),
    .sweep_busy      (sweep_busy[6]),
    .rxn_valid       (rxn_valid),
    .rxn_bearer      (rxn_bearer),
    .rxn_sn          (rxn_sn),
    .bmp_req_valid   (bmp_req_valid),
    .bmp_req_clear   (bmp_req_clear),
    .bmp_req_row     (bmp_req_row),
    .bmp_req_low     (bmp_req_low),
    .bmp_req_high    (bmp_req_high),
    .bmp_rsp_valid   (bmp_rsp_valid[6]),
    .bmp_rsp_data    (bmp_rsp_data[6]),
    .gap_req_valid   (gap_req_valid[6]),
    .gap_req_bearer  (gap_req_bearer),
    .gap_req_sn      (gap_req_sn),
    .gap_rsp_valid   (gap_rsp_valid[6]),
    .gap_rsp_last    (gap_rsp_last[6]),
    .gap_rsp_count   (gap_rsp_count[6]),
    .gap_rsp_data    (gap_rsp_data[6]),
    .hole_valid      (hole_valid[6]),
    .hole_bearer     (hole_bearer[6]),
    .hole_sn         (hole_sn[6]),
    .hole_flag       (hole_flag[6]),
    .dlv_valid       (dlv_valid[6]),
    .dlv_desc        (dlv_desc[6]),
    .dlv_pop         (dlv_pop[6]),
    .drop_dup        (drop_dup[6]),
    .drop_window     (drop_window[6]),
    .drop_conflict   (drop_conflict[6]),
    .verdict_valid   (verdict_valid[6]),
    .verdict_bearer  (verdict_bearer[6]),
    .verdict_sn      (verdict_sn[6]),
    .verdict_placed  (verdict_placed[6]),
    .verdict_poll    (verdict_poll[6]),
    .reest_valid     (reest_valid),
    .reest_bearer    (reest_bearer),
    .mbist_start     (bank_mbist_start),
    .mbist_done      (bank_mbist_done[6]),
    .mbist_fail      (bank_mbist_fail[6]),
    .mbist_fail_addr (bank_mbist_fail_addr[6])
  );

  rlcrx_bank u_bank7 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mbist_mode      (mbist_mode_q),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (bank_scan_out[7]),
    .bank_id         (3'd7),
    .seg_valid       (seg_valid[7]),
    .seg_desc        (seg_desc[7]),
    .seg_credit      (seg_credit[7]),
    .sweep_busy      (sweep_busy[7]),
    .rxn_valid       (rxn_valid),
    .rxn_bearer      (rxn_bearer),
    .rxn_sn          (rxn_sn),
    .bmp_req_valid   (bmp_req_valid),
    .bmp_req_clear   (bmp_req_clear),
    .bmp_req_row     (bmp_req_row),
    .bmp_req_low     (bmp_req_low),
    .bmp_req_high    (bmp_req_high),
    .bmp_rsp_valid   (bmp_rsp_valid[7]),
    .bmp_rsp_data    (bmp_rsp_data[7]),
    .gap_req_valid   (gap_req_valid[7]),
    .gap_req_bearer  (gap_req_bearer),
    .gap_req_sn      (gap_req_sn),
    .gap_rsp_valid   (gap_rsp_valid[7]),
    .gap_rsp_last    (gap_rsp_last[7]),
    .gap_rsp_count   (gap_rsp_count[7]),
    .gap_rsp_data    (gap_rsp_data[7]),
    .hole_valid      (hole_valid[7]),
    .hole_bearer     (hole_bearer[7]),
    .hole_sn         (hole_sn[7]),
    .hole_flag       (hole_flag[7]),
    .dlv_valid       (dlv_valid[7]),
    .dlv_desc        (dlv_desc[7]),
    .dlv_pop         (dlv_pop[7]),
    .drop_dup        (drop_dup[7]),
    .drop_window     (drop_window[7]),
    .drop_conflict   (drop_conflict[7]),
    .verdict_valid   (verdict_valid[7]),
    .verdict_bearer  (verdict_bearer[7]),
    .verdict_sn      (verdict_sn[7]),
    .verdict_placed  (verdict_placed[7]),
    .verdict_poll    (verdict_poll[7]),
    .reest_valid     (reest_valid),
    .reest_bearer    (reest_bearer),
    .mbist_start     (bank_mbist_start),
    .mbist_done      (bank_mbist_done[7]),
    .mbist_fail      (bank_mbist_fail[7]),
    .mbist_fail_addr (bank_mbist_fail_addr[7])
  );
endmodule
