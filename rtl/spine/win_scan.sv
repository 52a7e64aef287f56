// Window scanner

module win_scan
  import rlcrx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // lane reports
  input  logic [LANES-1:0]            sn_valid,
  input  logic [LANES-1:0][4:0]       sn_bearer,
  input  logic [LANES-1:0][11:0]      sn,

  // completions
  input  logic [PDCP_PORTS-1:0]       cmp_valid,
  input  logic [PDCP_PORTS-1:0][4:0]  cmp_bearer,
  input  logic [PDCP_PORTS-1:0][11:0] cmp_sn,

  // hole reports, the low SN bits always equal the bank number
  input  logic [BANKS-1:0]            hole_valid,
  input  logic [BANKS-1:0][4:0]       hole_bearer,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANKS-1:0][11:0]      hole_sn,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [BANKS-1:0]            hole_flag,

  // bank verdicts on segments, the low SN bits always equal the bank number
  input  logic [BANKS-1:0]            verdict_valid,
  input  logic [BANKS-1:0][4:0]       verdict_bearer,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANKS-1:0][11:0]      verdict_sn,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [BANKS-1:0]            verdict_placed,
  input  logic [BANKS-1:0]            verdict_poll,
  input  logic [BANKS-1:0]            verdict_conflict,

  // bitmap requests and responses
  output logic                        bmp_req_valid,
  output logic                        bmp_req_clear,
  output logic [7:0]                  bmp_req_row,
  output logic [8:0]                  bmp_req_low,
  output logic [9:0]                  bmp_req_high,
  input  logic [BANKS-1:0]            bmp_rsp_valid,
  input  logic [BANKS-1:0][63:0]      bmp_rsp_data,

  // RX_Next broadcast
  output logic                        rxn_valid,
  output logic [4:0]                  rxn_bearer,
  output logic [11:0]                 rxn_sn,

  // configuration and control
  input  logic                        tick,
  input  logic [15:0]                 cfg_t_reassembly,
  input  logic [15:0]                 cfg_t_status_prohibit,
  input  logic                        reest_valid,
  input  logic [4:0]                  reest_bearer,
  input  logic                        reest_hold,
  input  logic [4:0]                  bearer_sel,
  output logic [11:0]                 win_rx_next,
  output logic [11:0]                 win_rx_next_highest,
  output logic                        init_busy,
  output logic                        scan_idle,
  output logic                        reest_busy,

  // STATUS builder
  output logic                        stat_go_valid,
  output logic [4:0]                  stat_go_bearer,
  output logic [11:0]                 stat_go_rx_next,
  output logic [11:0]                 stat_go_rx_highest_status,
  input  logic                        stat_busy,
  input  logic                        stat_query_valid,
  input  logic [4:0]                  stat_query_bearer,
  input  logic [11:0]                 stat_query_sn,
  output logic                        stat_reply_valid,
  output logic                        stat_reply_found,
  output logic [11:0]                 stat_reply_sn,
  input  logic                        stat_sent_valid,
  input  logic [4:0]                  stat_sent_bearer,
  input  logic                        stat_trigger_valid,
  input  logic [4:0]                  stat_trigger_bearer,
  output logic                        hole_query_valid,
  output logic [4:0]                  hole_query_bearer,
  output logic [11:0]                 hole_query_sn,
  input  logic                        hole_answer_valid,
  input  logic                        hole_answer_flag,

  // register file test access
  input  logic                        rf0_bist_en,
  input  logic                        rf0_bist_ren,
  input  logic [4:0]                  rf0_bist_raddr,
  input  logic                        rf0_bist_wen,
  input  logic [4:0]                  rf0_bist_waddr,
  input  logic [45:0]                 rf0_bist_wdata,
  output logic [45:0]                 rf0_bist_rdata,
  input  logic                        rf1_bist_en,
  input  logic                        rf1_bist_ren,
  input  logic [4:0]                  rf1_bist_raddr,
  input  logic                        rf1_bist_wen,
  input  logic [4:0]                  rf1_bist_waddr,
  input  logic [45:0]                 rf1_bist_wdata,
  output logic [45:0]                 rf1_bist_rdata
);

  // Broadcast spacing. A hole report can reflect a bank's RX_Next mirror for this
  // many cycles after a broadcast, so reports of that bearer are checked against it.
  localparam int GUARD = 12;

  // bearer state words
  typedef struct packed {
    logic        reassembly_running;
    logic        prohibit_running;
    logic        status_wanted;
    logic [11:0] highest_status;
  } state_word_t;

  typedef struct packed {
    logic [16:0] prohibit_expiry;
    logic [16:0] reassembly_expiry;
    logic [11:0] status_trigger;
  } timer_word_t;

  localparam int STATE_BITS = $bits(state_word_t);

  typedef enum logic [2:0] {
    OP_SWEEP,
    OP_TRIGGER,
    OP_SENT,
    OP_START,
    OP_END,
    OP_REEST,
    OP_RESTART
  } op_kind_t;

  typedef enum logic [1:0] {
    JOB_NEXT,
    JOB_HIGH,
    JOB_EXPIRY,
    JOB_STATUS
  } job_kind_t;

  typedef enum logic [3:0] {
    SCAN_IDLE,
    SCAN_START,
    SCAN_READ,
    SCAN_WAIT,
    SCAN_SEARCH,
    SCAN_RESULT,
    SCAN_TWIN,
    SCAN_TWIN_WAIT,
    SCAN_TWIN_SEARCH,
    SCAN_TWIN_CHECK,
    SCAN_BROADCAST,
    SCAN_END,
    SCAN_FINISH,
    SCAN_REEST
  } scan_state_t;

  // lowest set bit of 32
  function automatic logic [4:0] first_of(input logic [BEARERS-1:0] bits);
    logic [4:0] index;
    index = '0;
    for (int i = BEARERS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  // one-hot bearer
  function automatic logic [BEARERS-1:0] bit_of(input logic [4:0] bearer);
    return BEARERS'(1) << bearer;
  endfunction

  // value of one bearer, selected by a one-hot vector
  function automatic logic [11:0] pick(input logic [11:0] values [BEARERS], input logic [BEARERS-1:0] select);
    logic [11:0] value;
    value = '0;
    for (int i = 0; i < BEARERS; i++) begin
      value = value | ({12{select[i]}} & values[i]);
    end
    return value;
  endfunction

  // window offset above a base
  function automatic logic [11:0] above(input logic [11:0] value, input logic [11:0] base);
    return value - base;
  endfunction

  // Offset below the base. An offset of exactly 2,048 is also the window end, so
  // it counts as below unless the value is known to lie ahead of the base.
  function automatic logic below(input logic [11:0] offset, input logic ahead);
    return offset[11] & ((|offset[10:0]) | ~ahead);
  endfunction

  // timer elapsed
  function automatic logic elapsed(input logic [16:0] now_ticks, input logic [16:0] expiry);
    return 17'(now_ticks - expiry) < 17'h10000;
  endfunction

  logic                   init_active;
  logic [4:0]             init_index;
  logic [16:0]            now;

  logic [11:0]            rx_next [BEARERS];
  logic [11:0]            rx_next_highest [BEARERS];

  logic [BEARERS-1:0]     next_request;
  logic [BEARERS-1:0]     high_request;
  logic [BEARERS-1:0]     hole_state;
  logic [BEARERS-1:0]     dirty;
  logic [BEARERS-1:0]     urgent;
  logic [BEARERS-1:0]     trigger_request;

  scan_state_t            scan_state;
  job_kind_t              job_kind;
  logic [4:0]             job_bearer;
  logic                   job_pending;
  logic                   job_reest;
  logic                   job_op_sent;
  logic                   job_run;
  logic [11:0]            job_base;
  logic [11:0]            job_result;
  logic [2:0]             job_block;
  logic [8:0]             job_low;
  logic [11:0]            job_highest;
  logic [11:0]            job_start;
  logic [2:0]             twin_step;
  logic                   twin_found;
  logic                   twin_passed;
  logic                   twin_last;
  logic                   twin_judged;
  logic [8:0]             twin_judge_low;
  logic [4:0]             round_robin;

  logic                   guard_active;
  logic [3:0]             guard_count;
  logic                   guard_seen;

  // initialization sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_index <= '0;
    end else if (init_active) begin
      init_index <= init_index + 5'd1;
      if (init_index == 5'd31) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_busy = init_active;

  // tick time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else if (tick) begin
      now <= now + 17'd1;
    end
  end

  // Lane reports

  // compare each report with the window and with the other lanes
  logic [LANES-1:0]       lane_inside;
  logic [LANES-1:0]       lane_beaten;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [11:0] offset;
      offset = above(sn[l], pick(rx_next, bit_of(sn_bearer[l])));
      lane_inside[l] = sn_valid[l] & (offset < 12'd2048);
    end
    for (int l = 0; l < LANES; l++) begin
      lane_beaten[l] = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        logic [11:0] lead;
        logic        wins;
        lead = sn[m] - sn[l];
        wins = (m < l) ? ~lead[11] : (~lead[11] & (|lead));
        if (m != l && lane_inside[m] && sn_bearer[m] == sn_bearer[l] && wins) begin
          lane_beaten[l] = 1'b1;
        end
      end
    end
  end

  // keep the highest in-window SN of each bearer
  logic [LANES-1:0]       keep_valid;
  logic [LANES-1:0][4:0]  keep_bearer;
  logic [LANES-1:0][11:0] keep_sn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_valid <= '0;
    end else begin
      keep_valid <= lane_inside & ~lane_beaten;
    end
  end

  always_ff @(posedge clk) begin
    keep_bearer <= sn_bearer;
    keep_sn <= sn;
  end

  // raise RX_Next_Highest; kept lanes have distinct bearers, so only the write
  // enable waits for the comparison
  logic [BEARERS-1:0]     highest_write;
  logic [11:0]            highest_value [BEARERS];

  always_comb begin
    logic [LANES-1:0]       raise;
    logic [LANES-1:0][11:0] following;
    for (int l = 0; l < LANES; l++) begin
      logic [11:0] step;
      step = keep_sn[l] - pick(rx_next_highest, bit_of(keep_bearer[l]));
      raise[l] = keep_valid[l] & (step < 12'd2048);
      following[l] = keep_sn[l] + 12'd1;
    end
    highest_write = '0;
    for (int i = 0; i < BEARERS; i++) begin
      highest_value[i] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (keep_bearer[l] == 5'(i)) begin
          highest_write[i] = highest_write[i] | raise[l];
          highest_value[i] = highest_value[i] | ({12{keep_valid[l]}} & following[l]);
        end
      end
    end
  end

  // Bank verdicts

  // register the verdicts where they enter the spine
  logic [BANKS-1:0]       verdict_valid_q;
  logic [BANKS-1:0][4:0]  verdict_bearer_q;
  logic [BANKS-1:0][8:0]  verdict_sn_q;
  logic [BANKS-1:0]       verdict_placed_q;
  logic [BANKS-1:0]       verdict_poll_q;
  logic [BANKS-1:0]       verdict_conflict_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid_q <= '0;
    end else begin
      verdict_valid_q <= verdict_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_bearer_q <= verdict_bearer;
    verdict_placed_q <= verdict_placed;
    verdict_poll_q <= verdict_poll;
    verdict_conflict_q <= verdict_conflict;
    for (int k = 0; k < BANKS; k++) begin
      verdict_sn_q[k] <= verdict_sn[k][11:3];
    end
  end

  // Mark the bearers of placed segments for the start rule. A segment dropped for a
  // slot conflict or an interval overflow counts as placed, because its lane report
  // has raised RX_Next_Highest and the peer sends it again only after a NACK.
  logic [BEARERS-1:0]     placed_bearers;

  always_comb begin
    placed_bearers = '0;
    for (int k = 0; k < BANKS; k++) begin
      if (verdict_valid_q[k] && (verdict_placed_q[k] || verdict_conflict_q[k])) begin
        placed_bearers = placed_bearers | bit_of(verdict_bearer_q[k]);
      end
    end
  end

  // Polls

  // A poll on a segment that the bank discarded triggers a report at once, and so does
  // the poll of a kept segment below RX_Highest_Status. The bank marks every other kept
  // poll in its bitmap, and the scans find the marks as RX_Highest_Status passes them.
  // A segment dropped for a slot conflict or an interval overflow is kept.
  //
  // A kept SN lies in [RX_Next, RX_Next + 2048), because an SN below RX_Next is
  // received and its segment a duplicate, and the copy of RX_Highest_Status never lies
  // below RX_Next, so SN x lies below it exactly when it is 1 to 2048 above x.
  logic [11:0]            status_high [BEARERS];
  logic [BEARERS-1:0]     poll_now;

  always_comb begin
    poll_now = '0;
    for (int k = 0; k < BANKS; k++) begin
      logic [4:0]  bearer;
      logic [11:0] lead;
      logic        kept;

      bearer = verdict_bearer_q[k];
      lead = pick(status_high, bit_of(bearer)) - {verdict_sn_q[k], 3'(k)};
      kept = verdict_placed_q[k] | verdict_conflict_q[k];
      if (verdict_valid_q[k] && verdict_poll_q[k] && (!kept || (lead != 12'd0 && lead <= 12'd2048))) begin
        poll_now = poll_now | bit_of(bearer);
      end
    end
  end

  // RX_Highest_Status lies above RX_Next
  function automatic logic ahead_of(input logic [4:0] bearer);
    return pick(status_high, bit_of(bearer)) != pick(rx_next, bit_of(bearer));
  endfunction

  // Completions

  logic [BEARERS-1:0]     next_hit;
  logic [BEARERS-1:0]     high_hit;
  logic                   job_hit;

  always_comb begin
    next_hit = '0;
    high_hit = '0;
    job_hit = 1'b0;
    for (int p = 0; p < PDCP_PORTS; p++) begin
      if (cmp_valid[p] && cmp_sn[p] == pick(rx_next, bit_of(cmp_bearer[p]))) begin
        next_hit = next_hit | bit_of(cmp_bearer[p]);
      end
      if (cmp_valid[p] && ahead_of(cmp_bearer[p])) begin
        high_hit = high_hit | bit_of(cmp_bearer[p]);
      end
      if (cmp_valid[p] && cmp_bearer[p] == job_bearer) begin
        job_hit = 1'b1;
      end
    end
  end

  // Hole reports

  logic [BANKS-1:0]       hole_valid_q;
  logic [BANKS-1:0][4:0]  hole_bearer_q;
  logic [BANKS-1:0][8:0]  hole_sn_q;
  logic [BANKS-1:0]       hole_flag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hole_valid_q <= '0;
    end else begin
      hole_valid_q <= hole_valid;
    end
  end

  always_ff @(posedge clk) begin
    hole_bearer_q <= hole_bearer;
    hole_flag_q <= hole_flag;
    for (int k = 0; k < BANKS; k++) begin
      hole_sn_q[k] <= hole_sn[k][11:3];
    end
  end

  // take reports, inside the guard only those of the new RX_Next
  logic [BEARERS-1:0]     hole_write;
  logic [BEARERS-1:0]     hole_value;
  logic                   guard_match;

  always_comb begin
    hole_write = '0;
    hole_value = '0;
    guard_match = 1'b0;
    for (int k = BANKS - 1; k >= 0; k--) begin
      logic guarded;
      logic current;
      guarded = guard_active & (hole_bearer_q[k] == rxn_bearer);
      current = (hole_sn_q[k] == rxn_sn[11:3]) & (3'(k) == rxn_sn[2:0]);
      if (hole_valid_q[k] && (!guarded || current)) begin
        hole_write = hole_write | bit_of(hole_bearer_q[k]);
        if (hole_flag_q[k]) begin
          hole_value = hole_value | bit_of(hole_bearer_q[k]);
        end else begin
          hole_value = hole_value & ~bit_of(hole_bearer_q[k]);
        end
      end
      if (hole_valid_q[k] && guarded && current) begin
        guard_match = 1'b1;
      end
    end
  end

  // hole flag known
  function automatic logic known(input logic [4:0] bearer);
    return ~(guard_active & ~guard_seen & (rxn_bearer == bearer));
  endfunction

  logic [BEARERS-1:0]     known_mask;
  logic                   expiry_known;

  assign known_mask = ~((guard_active & ~guard_seen) ? bit_of(rxn_bearer) : '0);
  assign expiry_known = known(job_bearer);

  // Register files

  logic                   rf_ren;
  logic [4:0]             rf_raddr;
  logic [45:0]            rf0_rdata;
  logic [45:0]            rf1_rdata;
  logic                   rf_wen;
  logic [4:0]             rf_waddr;
  logic [45:0]            rf0_wdata;
  logic [45:0]            rf1_wdata;

  rf_1r1w_32x46 u_rf0 (
    .clk        (clk),
    .ren        (rf_ren),
    .raddr      (rf_raddr),
    .rdata      (rf0_rdata),
    .wen        (rf_wen),
    .waddr      (rf_waddr),
    .wdata      (rf0_wdata),
    .bist_en    (rf0_bist_en),
    .bist_ren   (rf0_bist_ren),
    .bist_raddr (rf0_bist_raddr),
    .bist_wen   (rf0_bist_wen),
    .bist_waddr (rf0_bist_waddr),
    .bist_wdata (rf0_bist_wdata)
  );

  rf_1r1w_32x46 u_rf1 (
    .clk        (clk),
    .ren        (rf_ren),
    .raddr      (rf_raddr),
    .rdata      (rf1_rdata),
    .wen        (rf_wen),
    .waddr      (rf_waddr),
    .wdata      (rf1_wdata),
    .bist_en    (rf1_bist_en),
    .bist_ren   (rf1_bist_ren),
    .bist_raddr (rf1_bist_raddr),
    .bist_wen   (rf1_bist_wen),
    .bist_waddr (rf1_bist_waddr),
    .bist_wdata (rf1_bist_wdata)
  );

  assign rf0_bist_rdata = rf0_rdata;
  assign rf1_bist_rdata = rf1_rdata;

  // Bearer operations. One operation is issued every three cycles: address
  // register, read edge, read data register, then compute and write. The next
  // read edge follows the write edge, so no write needs forwarding.

  logic                   op_b;
  logic                   op_c;
  logic                   op_d;
  op_kind_t               op_kind;
  logic [4:0]             op_bearer;
  logic [4:0]             sweep_index;

  logic                   sent_valid;
  logic [4:0]             sent_bearer;
  logic                   restart_valid;
  logic                   restart_answered;
  logic                   restart_hole;
  logic [4:0]             restart_bearer;
  logic                   expiry_valid;
  logic [4:0]             expiry_bearer;
  logic                   expiry_settled;
  logic                   stat_pending;
  logic [4:0]             stat_bearer;
  logic [11:0]            stat_sn;
  logic                   reest_pending;
  logic [4:0]             reest_target;

  logic                   op_issue;
  op_kind_t               issue_kind;
  logic [4:0]             issue_bearer;
  logic                   engine_want;
  op_kind_t               engine_kind;
  logic                   urgent_issue;
  logic                   urgent_valid;
  logic [4:0]             urgent_bearer;
  logic                   sweep_turn;

  // choose the next operation
  always_comb begin
    engine_want = 1'b0;
    engine_kind = OP_START;
    case (scan_state)
      SCAN_START: begin
        engine_want = ~job_op_sent & (expiry_known | (job_kind != JOB_EXPIRY));
        engine_kind = OP_START;
      end
      SCAN_END: begin
        engine_want = ~job_op_sent & (expiry_known | (job_kind != JOB_EXPIRY));
        engine_kind = OP_END;
      end
      SCAN_REEST: begin
        engine_want = ~job_op_sent;
        engine_kind = OP_REEST;
      end
      default: begin
      end
    endcase

    op_issue = ~init_active & ~op_b & ~op_c;
    issue_kind = OP_SWEEP;
    issue_bearer = sweep_index;
    urgent_issue = 1'b0;
    if (engine_want) begin
      issue_kind = engine_kind;
      issue_bearer = job_bearer;
    end else if (restart_valid && restart_answered && !(op_d && op_kind == OP_RESTART)) begin
      issue_kind = OP_RESTART;
      issue_bearer = restart_bearer;
    end else if (sent_valid && !(op_d && op_kind == OP_SENT)) begin
      issue_kind = OP_SENT;
      issue_bearer = sent_bearer;
    end else if (|trigger_request) begin
      issue_kind = OP_TRIGGER;
      issue_bearer = first_of(trigger_request);
    end else if (urgent_valid && !sweep_turn) begin
      issue_bearer = urgent_bearer;
      urgent_issue = 1'b1;
    end
  end

  // Pick the bearer of the next urgent visit a cycle ahead. Operations are three
  // cycles apart, so the pick is fresh again when the next one issues.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_valid <= 1'b0;
    end else begin
      urgent_valid <= |(urgent & known_mask);
    end
  end

  always_ff @(posedge clk) begin
    urgent_bearer <= first_of(urgent & known_mask);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_b <= 1'b0;
      op_c <= 1'b0;
      op_d <= 1'b0;
      op_kind <= OP_SWEEP;
      op_bearer <= '0;
      sweep_index <= '0;
      sweep_turn <= 1'b0;
    end else begin
      op_b <= op_issue;
      op_c <= op_b;
      op_d <= op_c;
      if (op_issue) begin
        op_kind <= issue_kind;
        op_bearer <= issue_bearer;
      end

      // alternate urgent visits with the round-robin sweep
      if (op_issue && issue_kind == OP_SWEEP) begin
        sweep_turn <= urgent_issue;
        if (!urgent_issue) begin
          sweep_index <= sweep_index + 5'd1;
        end
      end
    end
  end

  assign rf_ren = op_b;
  assign rf_raddr = op_bearer;

  // read data and window state of the operation's bearer; between operations the
  // lookup serves the register block
  state_word_t            state_now;
  timer_word_t            timer_now;
  logic [11:0]            look_rx_next;
  logic [11:0]            look_span;
  logic                   look_hole;
  logic                   look_ahead;
  logic                   look_known;
  logic                   look_dirty;
  logic [4:0]             port_bearer;
  logic [BEARERS-1:0]     port_select;
  logic [11:0]            port_next;

  // choose the bearer a cycle ahead, the operation's one when it reaches the data register
  always_ff @(posedge clk) begin
    port_bearer <= op_b ? op_bearer : bearer_sel;
  end

  assign port_select = bit_of(port_bearer);
  assign port_next = pick(rx_next, port_select);

  always_ff @(posedge clk) begin
    state_now <= state_word_t'(rf0_rdata[STATE_BITS-1:0]);
    timer_now <= timer_word_t'(rf1_rdata);
    look_rx_next <= port_next;
    look_span <= pick(rx_next_highest, port_select) - port_next;
    look_hole <= |(hole_state & port_select);
    look_ahead <= pick(status_high, port_select) != port_next;
    look_known <= known(op_bearer);
  end

  // sample the evaluation request once, at the read edge
  always_ff @(posedge clk) begin
    if (op_b) begin
      look_dirty <= dirty[op_bearer] & known(op_bearer);
    end
  end

  // compute the new words
  state_word_t            state_next;
  timer_word_t            timer_next;
  logic                   go;
  logic [11:0]            go_highest;
  logic                   trigger_now;
  logic [11:0]            start_sn;
  logic [11:0]            start_highest;
  logic                   expiry_take;
  logic                   restart_ask;
  logic                   can_go;
  logic                   expiry_busy;
  logic                   expiry_cancel;

  assign can_go = ~stat_busy & ~stat_go_valid;
  assign expiry_busy = (expiry_valid & (expiry_bearer == op_bearer))
                     | (restart_valid & (restart_bearer == op_bearer))
                     | ((scan_state != SCAN_IDLE) & (job_kind == JOB_EXPIRY) & (job_bearer == op_bearer));

  always_comb begin
    logic [11:0] highest_now;
    logic [11:0] highest_new;
    logic [11:0] trigger_offset;
    logic [11:0] query_offset;
    logic [11:0] result_offset;
    logic [11:0] highest_raw;
    logic        highest_below;
    logic [11:0] restart_span;
    logic        passed;
    logic [11:0] rx_next_highest_now;
    logic        stop;
    logic        start;
    logic        running;

    state_next = state_now;
    timer_next = timer_now;
    passed = 1'b0;
    stop = 1'b0;
    start = 1'b0;
    running = 1'b0;
    trigger_now = 1'b0;
    expiry_take = 1'b0;
    expiry_cancel = 1'b0;
    restart_ask = 1'b0;
    highest_new = state_now.highest_status;

    // Clamp a stale RX_Highest_Status to RX_Next. Until the scan that moved RX_Next
    // ends, the ahead flag is that of the old RX_Next.
    highest_raw = above(state_now.highest_status, look_rx_next);
    highest_below = below(highest_raw, look_ahead);
    highest_now = highest_below ? look_rx_next : state_now.highest_status;
    restart_span = highest_below ? look_span : look_span - highest_raw;
    trigger_offset = above(timer_now.status_trigger, look_rx_next);
    rx_next_highest_now = look_rx_next + look_span;
    query_offset = above(stat_sn, look_rx_next);
    result_offset = above(job_result, look_rx_next);

    // t-Reassembly stop and start rules; the hole flag counts only once reported
    stop = (trigger_offset == 12'd0)
         | ((trigger_offset == 12'd1) & ~look_hole & look_known)
         | below(trigger_offset, 1'b1);
    start = (look_span > 12'd1) | ((look_span == 12'd1) & look_hole);

    start_highest = highest_now;

    // Choose the scan start point. RX_Next_Status_Trigger can stand at the window
    // end, and a walk position of the builder never does.
    case (job_kind)
      JOB_NEXT: start_sn = look_rx_next;
      JOB_HIGH: start_sn = highest_now;
      JOB_EXPIRY: start_sn = below(trigger_offset, 1'b1) ? look_rx_next : timer_now.status_trigger;
      default: start_sn = below(query_offset, 1'b0) ? look_rx_next : stat_sn;
    endcase

    case (op_kind)
      OP_SWEEP: begin
        // Act on no timer expiry while a re-establishment drains, because work begun
        // after the drain's last idle sample would outlast the sweep.
        if (state_now.prohibit_running && elapsed(now, timer_now.prohibit_expiry) && !reest_hold) begin
          state_next.prohibit_running = 1'b0;
        end
        trigger_now = state_next.status_wanted & ~state_next.prohibit_running;

        // Stop t-Reassembly at every visit, so an expiry never fires past a stop
        // condition. An expiry waits while the hole report of a new RX_Next is due.
        running = state_now.reassembly_running & ~stop;
        if (running && elapsed(now, timer_now.reassembly_expiry)) begin
          if (!expiry_valid && look_known && !reest_hold) begin
            expiry_take = 1'b1;
            running = 1'b0;
          end
        end else if (!running && look_dirty && !expiry_busy && start) begin
          running = 1'b1;
          timer_next.reassembly_expiry = now + 17'(cfg_t_reassembly);
          timer_next.status_trigger = rx_next_highest_now;
        end
        state_next.reassembly_running = running;
      end

      OP_START: begin
        // Drop an expiry whose stop condition came true once RX_Next settled, and
        // run the start rule in its place.
        if (job_kind == JOB_EXPIRY && stop) begin
          expiry_cancel = 1'b1;
          if (start) begin
            state_next.reassembly_running = 1'b1;
            timer_next.reassembly_expiry = now + 17'(cfg_t_reassembly);
            timer_next.status_trigger = rx_next_highest_now;
          end
        end
      end

      OP_TRIGGER: begin
        trigger_now = 1'b1;
      end

      OP_SENT: begin
        state_next.prohibit_running = |cfg_t_status_prohibit;
        timer_next.prohibit_expiry = now + 17'(cfg_t_status_prohibit);
      end

      OP_END: begin
        // new RX_Highest_Status; after a scan from RX_Next it is kept unless RX_Next passed it
        passed = highest_below | (state_now.highest_status == job_base);
        if (job_kind != JOB_NEXT || passed) begin
          highest_new = job_result;
        end else begin
          highest_new = state_now.highest_status;
        end
        state_next.highest_status = highest_new;

        // report a deferred poll that the scan found passed
        trigger_now = twin_found;

        // t-Reassembly expiry: restart and report
        if (job_kind == JOB_EXPIRY) begin
          trigger_now = 1'b1;
          if (look_span > result_offset + 12'd1) begin
            state_next.reassembly_running = 1'b1;
            timer_next.reassembly_expiry = now + 17'(cfg_t_reassembly);
            timer_next.status_trigger = rx_next_highest_now;
          end else if (look_span == result_offset + 12'd1) begin
            if (result_offset == 12'd0 && look_known) begin
              if (look_hole) begin
                state_next.reassembly_running = 1'b1;
                timer_next.reassembly_expiry = now + 17'(cfg_t_reassembly);
                timer_next.status_trigger = rx_next_highest_now;
              end
            end else begin
              restart_ask = 1'b1;
            end
          end
        end
      end

      OP_RESTART: begin
        // judge against RX_Next_Highest as it is now, the answer only at span 1
        if (!state_now.reassembly_running
            && (restart_span > 12'd1 || (restart_span == 12'd1 && restart_hole))) begin
          state_next.reassembly_running = 1'b1;
          timer_next.reassembly_expiry = now + 17'(cfg_t_reassembly);
          timer_next.status_trigger = rx_next_highest_now;
        end
        trigger_now = state_now.status_wanted & ~state_now.prohibit_running;
      end

      OP_REEST: begin
        state_next = '0;
        timer_next = '0;
      end

      default: begin
      end
    endcase

    // report now or when allowed; a pending hole answer holds the report back
    go = 1'b0;
    if (trigger_now) begin
      if (state_next.prohibit_running || !can_go || restart_ask) begin
        state_next.status_wanted = 1'b1;
      end else begin
        go = 1'b1;
        state_next.status_wanted = 1'b0;
      end
    end
    go_highest = (op_kind == OP_END) ? highest_new : highest_now;
  end

  // Write the words back, zeros during initialization. A scan start writes its word
  // back unchanged unless it drops an expiry.
  assign rf_wen = init_active | op_d;
  assign rf_waddr = init_active ? init_index : op_bearer;
  assign rf0_wdata = init_active ? '0 : 46'(state_next);
  assign rf1_wdata = init_active ? '0 : timer_next;

  // report start for the builder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_go_valid <= 1'b0;
    end else begin
      stat_go_valid <= op_d & go;
    end
  end

  always_ff @(posedge clk) begin
    if (op_d) begin
      stat_go_bearer <= op_bearer;
      stat_go_rx_next <= look_rx_next;
      stat_go_rx_highest_status <= go_highest;
    end
  end

  // hole question for a t-Reassembly restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hole_query_valid <= 1'b0;
    end else begin
      hole_query_valid <= op_d & (op_kind == OP_END) & restart_ask;
    end
  end

  assign hole_query_bearer = job_bearer;
  assign hole_query_sn = job_result;

  // Requests held for the operations

  // A t-Reassembly expiry is judged against a settled RX_Next, so a waiting RX_Next
  // scan of the bearer runs first, once.
  logic idle_free;
  logic expiry_settle;
  logic expiry_ready;

  assign idle_free = (scan_state == SCAN_IDLE) & ~reest_pending & ~stat_pending;
  assign expiry_settle = expiry_valid & ~restart_valid & ~expiry_settled & next_request[expiry_bearer];
  assign expiry_ready = expiry_valid & ~restart_valid & ~expiry_settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      restart_valid <= 1'b0;
      restart_answered <= 1'b0;
      expiry_valid <= 1'b0;
      expiry_settled <= 1'b0;
      stat_pending <= 1'b0;
      reest_pending <= 1'b0;
    end else begin
      // sent reports
      if (stat_sent_valid) begin
        sent_valid <= 1'b1;
      end else if (op_d && op_kind == OP_SENT) begin
        sent_valid <= 1'b0;
      end

      // restart waiting for the hole answer
      if (op_d && op_kind == OP_END && restart_ask) begin
        restart_valid <= 1'b1;
        restart_answered <= 1'b0;
      end else if (op_d && op_kind == OP_RESTART) begin
        restart_valid <= 1'b0;
      end else if (hole_answer_valid) begin
        restart_answered <= 1'b1;
      end

      // expiry handed to the scanner, after one RX_Next scan of the bearer if one waits
      if (op_d && op_kind == OP_SWEEP && expiry_take) begin
        expiry_valid <= 1'b1;
        expiry_settled <= 1'b0;
      end else if (op_d && op_kind == OP_REEST && expiry_bearer == op_bearer) begin
        expiry_valid <= 1'b0;
      end else if (idle_free && expiry_settle) begin
        expiry_settled <= 1'b1;
      end else if (idle_free && expiry_ready) begin
        expiry_valid <= 1'b0;
      end

      // block queries of the builder
      if (stat_query_valid) begin
        stat_pending <= 1'b1;
      end else if (scan_state == SCAN_IDLE && !reest_pending) begin
        stat_pending <= 1'b0;
      end

      // re-establishment
      if (reest_valid) begin
        reest_pending <= 1'b1;
      end else if (scan_state == SCAN_FINISH && job_reest) begin
        reest_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stat_sent_valid) begin
      sent_bearer <= stat_sent_bearer;
    end
    if (op_d && op_kind == OP_END && restart_ask) begin
      restart_bearer <= op_bearer;
    end
    if (hole_answer_valid) begin
      restart_hole <= hole_answer_flag;
    end
    if (op_d && op_kind == OP_SWEEP && expiry_take) begin
      expiry_bearer <= op_bearer;
    end
    if (stat_query_valid) begin
      stat_bearer <= stat_query_bearer;
      stat_sn <= stat_query_sn;
    end
    if (reest_valid) begin
      reest_target <= reest_bearer;
    end
  end

  assign reest_busy = reest_pending;

  // Scan engine

  logic [BANKS-1:0]       row_valid;
  logic [BANKS-1:0][63:0] row_data;
  logic                   rows_ready;
  logic                   search_found;
  logic [8:0]             search_offset;
  logic [BEARERS-1:0]     waiting;
  logic [4:0]             waiting_first;
  logic                   op_done;

  assign rows_ready = &row_valid;
  assign op_done = op_d & ((op_kind == OP_START) | (op_kind == OP_END) | (op_kind == OP_REEST));

  // capture the bank rows
  for (genvar k = 0; k < BANKS; k++) begin : g_row
    logic        row_clk;
    logic [63:0] row_q;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (bmp_rsp_valid[k]),
      .test_enable (test_mode),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= bmp_rsp_data[k];
    end

    assign row_data[k] = row_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else if (scan_state == SCAN_READ || scan_state == SCAN_TWIN) begin
      row_valid <= '0;
    end else begin
      row_valid <= row_valid | bmp_rsp_valid;
    end
  end

  scan_search u_search (
    .clk    (clk),
    .row    (row_data),
    .low    (job_low),
    .ones   (job_run),
    .found  (search_found),
    .offset (search_offset)
  );

  // pick the next bearer round robin
  always_comb begin
    logic [BEARERS-1:0] later;
    waiting = next_request | high_request;
    later = waiting & ~((BEARERS'(1) << round_robin) - BEARERS'(1));
    waiting_first = (|later) ? first_of(later) : first_of(waiting);
  end

  // result of the search with the window end applied
  logic [2:0]  result_distance;
  logic        result_found;
  logic [8:0]  result_offset;

  // A run search that starts past the block end finds nothing.
  always_comb begin
    result_distance = job_block - job_base[11:9];
    result_found = search_found & ~(job_run & (&job_result[8:0]));
    result_offset = search_offset;
    if (!job_run && result_distance == 3'd4 && (!search_found || search_offset > job_base[8:0])) begin
      result_found = 1'b1;
      result_offset = job_base[8:0];
    end else if (result_distance > 3'd4) begin
      result_found = 1'b0;
    end
  end

  // First offset to search in a block. SNs below RX_Next count as received, so a
  // block already cleared cannot stop a scan or show false gaps to the builder.
  function automatic logic [8:0] low_in(input logic [2:0] block, input logic [8:0] offset, input logic [11:0] base);
    return (block == base[11:9] && base[8:0] > offset) ? base[8:0] : offset;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_state <= SCAN_IDLE;
      job_kind <= JOB_NEXT;
      job_bearer <= '0;
      job_pending <= 1'b0;
      job_reest <= 1'b0;
      job_op_sent <= 1'b0;
      job_run <= 1'b0;
      round_robin <= '0;
    end else begin
      if (op_issue && engine_want) begin
        job_op_sent <= 1'b1;
      end
      if (op_done) begin
        job_op_sent <= 1'b0;
      end
      if (scan_state != SCAN_IDLE && scan_state != SCAN_START && scan_state != SCAN_REEST && job_hit) begin
        job_pending <= 1'b1;
      end

      case (scan_state)
        SCAN_IDLE: begin
          job_pending <= 1'b0;
          job_reest <= 1'b0;
          job_run <= 1'b0;
          if (reest_pending) begin
            job_bearer <= reest_target;
            job_reest <= 1'b1;
            scan_state <= SCAN_REEST;
          end else if (stat_pending) begin
            job_kind <= JOB_STATUS;
            job_bearer <= stat_bearer;
            scan_state <= SCAN_START;
          end else if (expiry_valid && !restart_valid) begin
            job_kind <= expiry_settle ? JOB_NEXT : JOB_EXPIRY;
            job_bearer <= expiry_bearer;
            scan_state <= SCAN_START;
          end else if (|waiting) begin
            job_kind <= next_request[waiting_first] ? JOB_NEXT : JOB_HIGH;
            job_bearer <= waiting_first;
            round_robin <= waiting_first + 5'd1;
            scan_state <= SCAN_START;
          end
        end

        SCAN_START: begin
          if (op_done) begin
            scan_state <= expiry_cancel ? SCAN_FINISH : SCAN_READ;
          end
        end

        SCAN_READ: begin
          scan_state <= SCAN_WAIT;
        end

        SCAN_WAIT: begin
          if (rows_ready) begin
            scan_state <= SCAN_SEARCH;
          end
        end

        SCAN_SEARCH: begin
          scan_state <= SCAN_RESULT;
        end

        SCAN_RESULT: begin
          // After a missing SN for the builder, search the same rows again for the
          // first received SN above it, which ends the run of missing SNs.
          if (job_kind == JOB_STATUS && result_found && !job_run) begin
            job_run <= 1'b1;
            scan_state <= SCAN_WAIT;
          end else if (job_kind == JOB_STATUS) begin
            scan_state <= SCAN_FINISH;
          end else if (!result_found) begin
            scan_state <= SCAN_READ;
          end else if (job_kind == JOB_EXPIRY) begin
            scan_state <= SCAN_END;
          end else if ({job_block, result_offset} != job_start) begin
            scan_state <= SCAN_TWIN;
          end else if (job_kind == JOB_NEXT) begin
            scan_state <= SCAN_FINISH;
          end else begin
            scan_state <= SCAN_END;
          end
        end

        // Read the poll marks of the SNs passed, one block a turn. A scan that moves
        // RX_Next also clears the marks it passed, because they become the received
        // bits of SNs at the window end once the banks have the new RX_Next.
        SCAN_TWIN: begin
          scan_state <= SCAN_TWIN_WAIT;
        end

        SCAN_TWIN_WAIT: begin
          if (rows_ready) begin
            scan_state <= SCAN_TWIN_SEARCH;
          end
        end

        SCAN_TWIN_SEARCH: begin
          scan_state <= SCAN_TWIN_CHECK;
        end

        SCAN_TWIN_CHECK: begin
          if (!twin_last) begin
            scan_state <= SCAN_TWIN;
          end else if (job_kind == JOB_NEXT) begin
            scan_state <= SCAN_BROADCAST;
          end else begin
            scan_state <= SCAN_END;
          end
        end

        SCAN_BROADCAST: begin
          if (!guard_active) begin
            if (job_reest) begin
              scan_state <= SCAN_FINISH;
            end else begin
              scan_state <= SCAN_END;
            end
          end
        end

        SCAN_END: begin
          if (op_done) begin
            scan_state <= SCAN_FINISH;
          end
        end

        SCAN_FINISH: begin
          scan_state <= SCAN_IDLE;
        end

        SCAN_REEST: begin
          if (op_done) begin
            scan_state <= SCAN_BROADCAST;
          end
        end

        default: begin
          scan_state <= SCAN_IDLE;
        end
      endcase
    end
  end

  // scan position and result
  always_ff @(posedge clk) begin
    if (scan_state == SCAN_START && op_done) begin
      job_base <= look_rx_next;
      job_highest <= start_highest;
      job_block <= start_sn[11:9];
      job_low <= low_in(start_sn[11:9], start_sn[8:0], look_rx_next);
    end

    if (scan_state == SCAN_REEST) begin
      job_result <= '0;
    end

    if (scan_state == SCAN_RESULT) begin
      job_result <= {job_block, result_offset};
      if (!job_run && !result_found) begin
        job_block <= job_block + 3'd1;
        job_low <= low_in(job_block + 3'd1, 9'd0, job_base);
      end else if (!job_run && job_kind == JOB_STATUS) begin
        job_low <= result_offset + 9'd1;
      end
    end

    if (scan_state == SCAN_TWIN) begin
      job_low <= twin_judge_low;
    end
  end

  // Walk the blocks of the passed SNs from the scan's start to its result, a step a
  // block. A scan from RX_Highest_Status judges every mark it passes, and a scan from
  // RX_Next judges those from RX_Highest_Status as it found it, when it passes it.
  logic [11:0] twin_end;
  logic [2:0]  twin_last_step;
  logic [2:0]  twin_judge_step;
  logic [8:0]  twin_low;
  logic [9:0]  twin_high;

  assign job_start = (job_kind == JOB_NEXT) ? job_base : job_highest;
  assign twin_end = job_result - 12'd1;
  assign twin_last_step = twin_end[11:9] - job_start[11:9];
  assign twin_judge_step = job_highest[11:9] - job_start[11:9];
  assign twin_passed = above(job_highest, job_start) < above(job_result, job_start);
  assign twin_last = twin_step == twin_last_step;
  assign twin_judged = twin_passed & (twin_step >= twin_judge_step);
  assign twin_judge_low = (twin_step == twin_judge_step) ? job_highest[8:0] : 9'd0;
  assign twin_low = (twin_step == 3'd0) ? job_start[8:0] : 9'd0;
  assign twin_high = twin_last ? {1'b0, twin_end[8:0]} + 10'd1 : 10'd512;

  always_ff @(posedge clk) begin
    if (scan_state == SCAN_RESULT) begin
      twin_step <= '0;
      twin_found <= 1'b0;
    end

    if (scan_state == SCAN_TWIN_CHECK) begin
      twin_step <= twin_step + 3'd1;
      if (twin_judged && search_found && {1'b0, search_offset} < twin_high) begin
        twin_found <= 1'b1;
      end
    end
  end

  // bitmap requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bmp_req_valid <= 1'b0;
    end else begin
      bmp_req_valid <= (scan_state == SCAN_READ) | (scan_state == SCAN_TWIN);
    end
  end

  always_ff @(posedge clk) begin
    bmp_req_clear <= (scan_state == SCAN_TWIN) & (job_kind == JOB_NEXT);
    bmp_req_row <= {job_bearer, (scan_state == SCAN_TWIN) ? job_start[11:9] + twin_step + 3'd4 : job_block};
  end

  // The clear range is stable from the request until the scan moves on.
  assign bmp_req_low = twin_low;
  assign bmp_req_high = twin_high;

  // block answers for the builder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_reply_valid <= 1'b0;
    end else begin
      stat_reply_valid <= (scan_state == SCAN_RESULT) & (job_kind == JOB_STATUS);
    end
  end

  always_ff @(posedge clk) begin
    if (scan_state == SCAN_RESULT) begin
      stat_reply_found <= result_found;
    end
  end

  assign stat_reply_sn = job_result;

  // RX_Next broadcast and its guard
  logic broadcast;

  assign broadcast = (scan_state == SCAN_BROADCAST) & ~guard_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxn_valid <= 1'b0;
      guard_active <= 1'b0;
      guard_count <= '0;
      guard_seen <= 1'b0;
    end else begin
      rxn_valid <= broadcast;
      if (broadcast) begin
        guard_active <= 1'b1;
        guard_count <= 4'(GUARD - 1);
        guard_seen <= 1'b0;
      end else if (guard_active) begin
        guard_count <= guard_count - 4'd1;
        if (guard_count == 4'd0) begin
          guard_active <= 1'b0;
        end
        if (guard_match) begin
          guard_seen <= 1'b1;
        end
      end
    end
  end

  // the guard checks reports against the last broadcast
  always_ff @(posedge clk) begin
    if (broadcast) begin
      rxn_bearer <= job_bearer;
      rxn_sn <= job_result;
    end
  end

  // Window state

  // RX_Next, written by the initialization sweep and the broadcast
  logic        next_write;
  logic [4:0]  next_bearer;
  logic [11:0] next_value;

  assign next_write = init_active | broadcast;
  assign next_bearer = init_active ? init_index : job_bearer;
  assign next_value = init_active ? 12'd0 : job_result;

  // Copy of RX_Highest_Status for the poll verdicts and the completions. The broadcast
  // that moves RX_Next past it raises it at once, so it never lies below RX_Next, and
  // the end of a scan and a re-establishment write it with the bearer's word.
  logic        status_write;
  logic [4:0]  status_bearer;
  logic [11:0] status_value;

  assign status_write = init_active | (broadcast & ~job_reest & twin_passed)
                      | (op_d & ((op_kind == OP_END) | (op_kind == OP_REEST)));
  assign status_bearer = init_active ? init_index : (broadcast ? job_bearer : op_bearer);
  assign status_value = init_active ? 12'd0 : (broadcast ? job_result : state_next.highest_status);

  // RX_Next_Highest, cleared by the sweep and re-establishment
  logic        highest_clear;
  logic [4:0]  highest_clear_bearer;

  assign highest_clear = init_active | (op_d & (op_kind == OP_REEST));
  assign highest_clear_bearer = init_active ? init_index : op_bearer;

  for (genvar i = 0; i < BEARERS; i++) begin : g_bearer
    logic next_clk;
    logic highest_clk;
    logic next_enable;
    logic highest_enable;
    logic highest_zero;
    logic [11:0] next_q;
    logic [11:0] highest_q;
    logic        status_clk;
    logic [11:0] status_q;

    assign next_enable = next_write & (next_bearer == 5'(i));
    assign highest_zero = highest_clear & (highest_clear_bearer == 5'(i));
    assign highest_enable = highest_zero | highest_write[i];

    clk_gate u_next_gate (
      .clk         (clk),
      .enable      (next_enable),
      .test_enable (test_mode),
      .gclk        (next_clk)
    );

    clk_gate u_highest_gate (
      .clk         (clk),
      .enable      (highest_enable),
      .test_enable (test_mode),
      .gclk        (highest_clk)
    );

    always_ff @(posedge next_clk) begin
      next_q <= next_value;
    end

    always_ff @(posedge highest_clk) begin
      highest_q <= highest_zero ? 12'd0 : highest_value[i];
    end

    assign rx_next[i] = next_q;
    assign rx_next_highest[i] = highest_q;

    clk_gate u_status_gate (
      .clk         (clk),
      .enable      (status_write & (status_bearer == 5'(i))),
      .test_enable (test_mode),
      .gclk        (status_clk)
    );

    always_ff @(posedge status_clk) begin
      status_q <= status_value;
    end

    assign status_high[i] = status_q;
  end

  // per-bearer flags
  logic [BEARERS-1:0] reest_bit;
  logic [BEARERS-1:0] broadcast_bit;
  logic [BEARERS-1:0] pick_next;
  logic [BEARERS-1:0] pick_high;
  logic [BEARERS-1:0] settle_bit;
  logic [BEARERS-1:0] requeue_next;
  logic [BEARERS-1:0] requeue_high;
  logic [BEARERS-1:0] sweep_clean;
  logic [BEARERS-1:0] sweep_keep;
  logic [BEARERS-1:0] trigger_take;

  always_comb begin
    reest_bit = (op_d && op_kind == OP_REEST) ? bit_of(op_bearer) : '0;
    broadcast_bit = broadcast ? bit_of(job_bearer) : '0;
    pick_next = '0;
    pick_high = '0;
    settle_bit = (idle_free && expiry_settle) ? bit_of(expiry_bearer) : '0;
    if (idle_free && !(expiry_valid && !restart_valid) && |waiting) begin
      if (next_request[waiting_first]) begin
        pick_next = bit_of(waiting_first);
      end else begin
        pick_high = bit_of(waiting_first);
      end
    end
    // scan again when a completion of the bearer came in during the scan
    requeue_next = '0;
    requeue_high = '0;
    if (scan_state == SCAN_FINISH && !job_reest && (job_pending || job_hit)) begin
      if (job_kind == JOB_NEXT) begin
        requeue_next = bit_of(job_bearer);
      end else if (job_kind != JOB_STATUS) begin
        requeue_high = bit_of(job_bearer);
      end
    end
    sweep_clean = (op_b && op_kind == OP_SWEEP && known(op_bearer)) ? bit_of(op_bearer) : '0;
    // keep the event for a later visit while an expiry in hand blocks the start rule
    sweep_keep = (op_d && op_kind == OP_SWEEP && look_dirty && expiry_busy) ? bit_of(op_bearer) : '0;
    trigger_take = (op_issue && !engine_want && issue_kind == OP_TRIGGER) ? bit_of(issue_bearer) : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_request <= '0;
      high_request <= '0;
      hole_state <= '0;
      dirty <= '0;
      urgent <= '0;
      trigger_request <= '0;
    end else begin
      next_request <= ((next_request & ~pick_next & ~settle_bit) | next_hit | requeue_next) & ~reest_bit;
      high_request <= ((high_request & ~pick_high) | high_hit | requeue_high) & ~reest_bit;

      hole_state <= ((hole_state & ~hole_write) | (hole_value & hole_write)) & ~broadcast_bit & ~reest_bit;

      dirty <= ((dirty & ~sweep_clean) | sweep_keep | placed_bearers | hole_write | broadcast_bit) & ~reest_bit;

      // visit soon after RX_Next moves or a hole report arrives
      urgent <= ((urgent & ~sweep_clean) | hole_write | broadcast_bit) & ~reest_bit;

      trigger_request <= ((trigger_request & ~trigger_take) | poll_now
                         | (stat_trigger_valid ? bit_of(stat_trigger_bearer) : '0)) & ~reest_bit;
    end
  end

  // Control outputs

  // Mirror the reports that wait for the builder alone, so that a drain answers
  // them before the sweep.
  logic [BEARERS-1:0] report_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_owed <= '0;
    end else if (op_d) begin
      report_owed[op_bearer] <= state_next.status_wanted & ~state_next.prohibit_running;
    end
  end

  // count held requests, restarts and owed reports as work
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_idle <= 1'b0;
    end else begin
      scan_idle <= (scan_state == SCAN_IDLE) & ~|waiting & ~expiry_valid & ~stat_pending & ~reest_pending
                 & ~restart_valid & ~sent_valid & ~|trigger_request & ~|report_owed;
    end
  end

  // window of the selected bearer, taken between operations
  always_ff @(posedge clk) begin
    if (!op_d) begin
      win_rx_next <= look_rx_next;
      win_rx_next_highest <= look_rx_next + look_span;
    end
  end

endmodule
