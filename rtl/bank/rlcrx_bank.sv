// Reassembly bank

module rlcrx_bank
  import rlcrx_pkg::*;
#(
  parameter int INTERVALS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mbist_mode,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,
  input  logic [2:0]          bank_id,

  input  logic                seg_valid,
  input  logic [SEG_BITS-1:0] seg_desc,
  output logic                seg_credit,
  output logic                sweep_busy,

  input  logic                rxn_valid,
  input  logic [4:0]          rxn_bearer,
  input  logic [11:0]         rxn_sn,

  input  logic                bmp_req_valid,
  input  logic                bmp_req_clear,
  input  logic [7:0]          bmp_req_row,
  input  logic [8:0]          bmp_req_low,
  input  logic [9:0]          bmp_req_high,
  output logic                bmp_rsp_valid,
  output logic [63:0]         bmp_rsp_data,

  input  logic                gap_req_valid,
  input  logic [4:0]          gap_req_bearer,
  input  logic [11:0]         gap_req_sn,
  output logic                gap_rsp_valid,
  output logic                gap_rsp_last,
  output logic [2:0]          gap_rsp_count,
  output logic [127:0]        gap_rsp_data,

  output logic                hole_valid,
  output logic [4:0]          hole_bearer,
  output logic [11:0]         hole_sn,
  output logic                hole_flag,

  output logic                dlv_valid,
  output logic [DLV_BITS-1:0] dlv_desc,
  input  logic                dlv_pop,

  output logic                drop_dup,
  output logic                drop_window,
  output logic                drop_conflict,

  output logic                verdict_valid,
  output logic [4:0]          verdict_bearer,
  output logic [11:0]         verdict_sn,
  output logic                verdict_placed,
  output logic                verdict_poll,

  input  logic                reest_valid,
  input  logic [4:0]          reest_bearer,

  input  logic                mbist_start,
  output logic                mbist_done,
  output logic [3:0]          mbist_fail,
  output logic [31:0]         mbist_fail_addr
);

  // Scan chains are stitched in the layout. The low SN bits of a gap request name the bank.
  // test_mode goes to the clock gates unregistered, because it must hold through a shift.
  logic unused_inputs;

  assign unused_inputs = ^{scan_en, scan_in, gap_req_sn[2:0]};
  assign scan_out = 4'd0;

  // resets
  logic core_rst_n;
  logic mbist_mode_q;
  logic func_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    mbist_mode_q <= mbist_mode;
    func_rst_n <= core_rst_n & !mbist_mode_q;
  end

  // input registers
  logic [2:0]  bank_id_q;
  logic        rxn_valid_q;
  logic [4:0]  rxn_bearer_q;
  logic [11:0] rxn_sn_q;
  logic        bmp_req_valid_q;
  logic        bmp_req_clear_q;
  logic [7:0]  bmp_req_row_q;
  logic [8:0]  bmp_req_low_q;
  logic [9:0]  bmp_req_high_q;
  logic        gap_req_valid_q;
  logic [4:0]  gap_req_bearer_q;
  logic [11:3] gap_req_sn_q;
  logic        reest_valid_q;
  logic [4:0]  reest_bearer_q;
  logic        mbist_start_q;

  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      rxn_valid_q <= 1'b0;
      bmp_req_valid_q <= 1'b0;
      gap_req_valid_q <= 1'b0;
      reest_valid_q <= 1'b0;
    end else begin
      rxn_valid_q <= rxn_valid;
      bmp_req_valid_q <= bmp_req_valid;
      gap_req_valid_q <= gap_req_valid;
      reest_valid_q <= reest_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= mbist_start;
    end
  end

  always_ff @(posedge clk) begin
    bank_id_q <= bank_id;
    rxn_bearer_q <= rxn_bearer;
    rxn_sn_q <= rxn_sn;
    bmp_req_clear_q <= bmp_req_clear;
    bmp_req_row_q <= bmp_req_row;
    bmp_req_low_q <= bmp_req_low;
    bmp_req_high_q <= bmp_req_high;
    gap_req_bearer_q <= gap_req_bearer;
    gap_req_sn_q <= gap_req_sn[11:3];
    reest_bearer_q <= reest_bearer;
  end

  // input FIFO
  logic                head_valid;
  logic [SEG_BITS-1:0] head_desc;
  logic                head_pop;

  bank_in u_bank_in (
    .clk        (clk),
    .rst_n      (func_rst_n),
    .test_mode  (test_mode),
    .seg_valid  (seg_valid),
    .seg_desc   (seg_desc),
    .seg_credit (seg_credit),
    .head_valid (head_valid),
    .head_desc  (head_desc),
    .head_pop   (head_pop)
  );

  // window mirror
  logic [4:0]  mirror_bearer;
  logic [11:0] mirror_rx_next;

  win_mirror u_win_mirror (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .rxn_valid      (rxn_valid_q),
    .rxn_bearer     (rxn_bearer_q),
    .rxn_sn         (rxn_sn_q),
    .reest_valid    (reest_valid_q),
    .reest_bearer   (reest_bearer_q),
    .lookup_bearer  (mirror_bearer),
    .lookup_rx_next (mirror_rx_next)
  );

  // segment pipeline
  logic                       gap_pending;
  logic [7:0]                 gap_slot;
  logic                       gap_issue;
  logic                       gap_view;
  logic [63:0]                view_tag;
  logic [INTERVALS-1:0][31:0] view_intervals;
  logic                       phase;
  logic                       sweep_active;
  logic [7:0]                 sweep_index;
  logic                       bmp_read;
  logic [7:0]                 bmp_read_row;
  logic                       bmp_write;
  logic [7:0]                 bmp_write_row;
  logic [63:0]                bmp_write_data;
  logic [63:0]                bmp_row;
  logic                       bmp_skip;
  logic                       bmp_clear_now;
  logic [7:0]                 bmp_clear_row;
  logic [63:0]                bmp_clear_mask;
  logic                       mark_valid;
  logic [7:0]                 mark_row;
  logic [5:0]                 mark_bit;
  logic                       dlv_push;
  logic [DLV_BITS-1:0]        dlv_push_desc;
  logic                       dlv_room;

  logic                       tag_ce;
  logic                       tag_we;
  logic [7:0]                 tag_addr;
  logic [63:0]                tag_wdata;
  logic [63:0]                tag_rdata;
  logic                       int_ce;
  logic                       int_we;
  logic [7:0]                 int_addr;
  logic [INTERVALS-1:0][31:0] int_wdata;
  logic [INTERVALS-1:0][31:0] int_rdata;

  slot_pipe #(
    .INTERVALS (INTERVALS)
  ) u_slot_pipe (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .head_valid     (head_valid),
    .head_desc      (head_desc),
    .head_pop       (head_pop),
    .gap_pending    (gap_pending),
    .gap_slot       (gap_slot),
    .gap_issue      (gap_issue),
    .gap_view       (gap_view),
    .view_tag       (view_tag),
    .view_intervals (view_intervals),
    .phase          (phase),
    .sweep_active   (sweep_active),
    .sweep_index    (sweep_index),
    .bmp_read       (bmp_read),
    .bmp_read_row   (bmp_read_row),
    .bmp_write      (bmp_write),
    .bmp_write_row  (bmp_write_row),
    .bmp_write_data (bmp_write_data),
    .bmp_row        (bmp_row),
    .bmp_skip       (bmp_skip),
    .bmp_clear_now  (bmp_clear_now),
    .bmp_clear_row  (bmp_clear_row),
    .bmp_clear_mask (bmp_clear_mask),
    .mark_valid     (mark_valid),
    .mark_row       (mark_row),
    .mark_bit       (mark_bit),
    .mirror_bearer  (mirror_bearer),
    .mirror_rx_next (mirror_rx_next),
    .bank_id        (bank_id_q),
    .rxn_valid      (rxn_valid_q),
    .rxn_bearer     (rxn_bearer_q),
    .rxn_sn         (rxn_sn_q),
    .reest_valid    (reest_valid_q),
    .reest_bearer   (reest_bearer_q),
    .tag_ce         (tag_ce),
    .tag_we         (tag_we),
    .tag_addr       (tag_addr),
    .tag_wdata      (tag_wdata),
    .tag_rdata      (tag_rdata),
    .int_ce         (int_ce),
    .int_we         (int_we),
    .int_addr       (int_addr),
    .int_wdata      (int_wdata),
    .int_rdata      (int_rdata),
    .dlv_push       (dlv_push),
    .dlv_push_desc  (dlv_push_desc),
    .dlv_room       (dlv_room),
    .hole_valid     (hole_valid),
    .hole_bearer    (hole_bearer),
    .hole_sn        (hole_sn),
    .hole_flag      (hole_flag),
    .drop_dup       (drop_dup),
    .drop_window    (drop_window),
    .drop_conflict  (drop_conflict),
    .verdict_valid  (verdict_valid),
    .verdict_bearer (verdict_bearer),
    .verdict_sn     (verdict_sn),
    .verdict_placed (verdict_placed),
    .verdict_poll   (verdict_poll)
  );

  assign sweep_busy = sweep_active;

  // bitmap port
  logic        bmp_ce;
  logic        bmp_we;
  logic [7:0]  bmp_addr;
  logic [63:0] bmp_wdata;
  logic [63:0] bmp_rdata;

  bmp_port u_bmp_port (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .bank_id        (bank_id_q),
    .phase          (phase),
    .sweep_active   (sweep_active),
    .sweep_index    (sweep_index),
    .issue_read     (bmp_read),
    .issue_row      (bmp_read_row),
    .complete_write (bmp_write),
    .complete_row   (bmp_write_row),
    .complete_data  (bmp_write_data),
    .row_data       (bmp_row),
    .skip           (bmp_skip),
    .mark_valid     (mark_valid),
    .mark_row       (mark_row),
    .mark_bit       (mark_bit),
    .clear_now      (bmp_clear_now),
    .clear_row      (bmp_clear_row),
    .clear_mask     (bmp_clear_mask),
    .req_valid      (bmp_req_valid_q),
    .req_clear      (bmp_req_clear_q),
    .req_row        (bmp_req_row_q),
    .req_low        (bmp_req_low_q),
    .req_high       (bmp_req_high_q),
    .rsp_valid      (bmp_rsp_valid),
    .reest_valid    (reest_valid_q),
    .reest_bearer   (reest_bearer_q),
    .ce             (bmp_ce),
    .we             (bmp_we),
    .addr           (bmp_addr),
    .wdata          (bmp_wdata),
    .rdata          (bmp_rdata)
  );

  // The registered bitmap row doubles as the scanner's response data.
  assign bmp_rsp_data = bmp_row;

  // gap read
  gap_read #(
    .INTERVALS (INTERVALS)
  ) u_gap_read (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .req_valid      (gap_req_valid_q),
    .req_bearer     (gap_req_bearer_q),
    .req_sn         (gap_req_sn_q),
    .pending        (gap_pending),
    .slot           (gap_slot),
    .issue          (gap_issue),
    .view_valid     (gap_view),
    .view_tag       (view_tag),
    .view_intervals (view_intervals),
    .gap_rsp_valid  (gap_rsp_valid),
    .gap_rsp_last   (gap_rsp_last),
    .gap_rsp_count  (gap_rsp_count),
    .gap_rsp_data   (gap_rsp_data)
  );

  // delivery FIFO
  dlv_fifo u_dlv_fifo (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .test_mode (test_mode),
    .push      (dlv_push),
    .push_desc (dlv_push_desc),
    .room      (dlv_room),
    .dlv_valid (dlv_valid),
    .dlv_desc  (dlv_desc),
    .dlv_pop   (dlv_pop)
  );

  // Split the intervals over the two macros, 0..3 low and 4..7 high.
  logic [127:0] lo_wdata;
  logic [127:0] hi_wdata;
  logic [127:0] lo_rdata;
  logic [127:0] hi_rdata;
  logic         hi_ce;

  always_comb begin
    lo_wdata = '0;
    hi_wdata = '0;
    for (int k = 0; k < INTERVALS; k++) begin
      if (k < 4) begin
        lo_wdata[32*k +: 32] = int_wdata[k];
        int_rdata[k] = lo_rdata[32*k +: 32];
      end else begin
        hi_wdata[32*(k%4) +: 32] = int_wdata[k];
        int_rdata[k] = hi_rdata[32*(k%4) +: 32];
      end
    end
  end

  assign hi_ce = int_ce & (INTERVALS > 4);

  // MBIST
  logic         tag_bist_en;
  logic         tag_bist_ce;
  logic         tag_bist_we;
  logic [7:0]   tag_bist_addr;
  logic [63:0]  tag_bist_wdata;
  logic         lo_bist_en;
  logic         lo_bist_ce;
  logic         lo_bist_we;
  logic [7:0]   lo_bist_addr;
  logic [127:0] lo_bist_wdata;
  logic         hi_bist_en;
  logic         hi_bist_ce;
  logic         hi_bist_we;
  logic [7:0]   hi_bist_addr;
  logic [127:0] hi_bist_wdata;
  logic         bmp_bist_en;
  logic         bmp_bist_ce;
  logic         bmp_bist_we;
  logic [7:0]   bmp_bist_addr;
  logic [63:0]  bmp_bist_wdata;

  bank_mbist u_bank_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .mbist_mode     (mbist_mode_q),
    .start          (mbist_start_q),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .fail_addr      (mbist_fail_addr),
    .tag_bist_en    (tag_bist_en),
    .tag_bist_ce    (tag_bist_ce),
    .tag_bist_we    (tag_bist_we),
    .tag_bist_addr  (tag_bist_addr),
    .tag_bist_wdata (tag_bist_wdata),
    .tag_bist_rdata (tag_rdata),
    .lo_bist_en     (lo_bist_en),
    .lo_bist_ce     (lo_bist_ce),
    .lo_bist_we     (lo_bist_we),
    .lo_bist_addr   (lo_bist_addr),
    .lo_bist_wdata  (lo_bist_wdata),
    .lo_bist_rdata  (lo_rdata),
    .hi_bist_en     (hi_bist_en),
    .hi_bist_ce     (hi_bist_ce),
    .hi_bist_we     (hi_bist_we),
    .hi_bist_addr   (hi_bist_addr),
    .hi_bist_wdata  (hi_bist_wdata),
    .hi_bist_rdata  (hi_rdata),
    .bmp_bist_en    (bmp_bist_en),
    .bmp_bist_ce    (bmp_bist_ce),
    .bmp_bist_we    (bmp_bist_we),
    .bmp_bist_addr  (bmp_bist_addr),
    .bmp_bist_wdata (bmp_bist_wdata),
    .bmp_bist_rdata (bmp_rdata)
  );

  // macros, north to south
  sram_sp_256x64 u_tag (
    .clk        (clk),
    .ce         (tag_ce),
    .we         (tag_we),
    .addr       (tag_addr),
    .wdata      (tag_wdata),
    .rdata      (tag_rdata),
    .bist_en    (tag_bist_en),
    .bist_ce    (tag_bist_ce),
    .bist_we    (tag_bist_we),
    .bist_addr  (tag_bist_addr),
    .bist_wdata (tag_bist_wdata)
  );

  sram_sp_256x128 u_int_hi (
    .clk        (clk),
    .ce         (hi_ce),
    .we         (int_we),
    .addr       (int_addr),
    .wdata      (hi_wdata),
    .rdata      (hi_rdata),
    .bist_en    (hi_bist_en),
    .bist_ce    (hi_bist_ce),
    .bist_we    (hi_bist_we),
    .bist_addr  (hi_bist_addr),
    .bist_wdata (hi_bist_wdata)
  );

  sram_sp_256x128 u_int_lo (
    .clk        (clk),
    .ce         (int_ce),
    .we         (int_we),
    .addr       (int_addr),
    .wdata      (lo_wdata),
    .rdata      (lo_rdata),
    .bist_en    (lo_bist_en),
    .bist_ce    (lo_bist_ce),
    .bist_we    (lo_bist_we),
    .bist_addr  (lo_bist_addr),
    .bist_wdata (lo_bist_wdata)
  );

  sram_sp_256x64 u_bitmap (
    .clk        (clk),
    .ce         (bmp_ce),
    .we         (bmp_we),
    .addr       (bmp_addr),
    .wdata      (bmp_wdata),
    .rdata      (bmp_rdata),
    .bist_en    (bmp_bist_en),
    .bist_ce    (bmp_bist_ce),
    .bist_we    (bmp_bist_we),
    .bist_addr  (bmp_bist_addr),
    .bist_wdata (bmp_bist_wdata)
  );

endmodule
