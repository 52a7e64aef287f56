// Control and status registers

module csr
  import rlcrx_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    mbist_mode,

  // request from the AXI slave
  input  logic                    req,
  input  logic                    req_write,
  input  logic [11:0]             req_addr,
  input  logic [31:0]             req_wdata,
  input  logic [3:0]              req_wstrb,
  output logic                    ack,
  output logic [31:0]             ack_rdata,
  output logic                    ack_err,
  output logic                    core_busy,

  // configuration
  output logic [BEARERS-1:0]      cfg_bearer_en,
  output logic [15:0]             cfg_t_reassembly,
  output logic [15:0]             cfg_t_status_prohibit,
  output logic [4:0]              bearer_sel,
  output logic                    tick,

  // STATUS request
  output logic                    status_req_valid,
  output logic [4:0]              status_req_bearer,

  // window state
  input  logic                    init_busy,
  input  logic [11:0]             win_rx_next,
  input  logic [11:0]             win_rx_next_highest,

  // re-establishment
  output logic                    hold,
  output logic                    reest_valid,
  output logic [4:0]              reest_bearer,
  input  logic                    xbar_idle,
  input  logic [BANKS-1:0]        dlv_valid,
  input  logic [PDCP_PORTS-1:0]   pdcp_valid,
  input  logic                    scan_idle,
  input  logic                    status_idle,
  input  logic [BANKS-1:0]        sweep_busy,
  input  logic                    reest_busy,

  // event pulses
  input  logic [LANES-1:0]        accepted,
  input  logic [LANES-1:0]        malformed,
  input  logic [LANES-1:0]        disabled,
  input  logic [BANKS-1:0]        dup,
  input  logic [BANKS-1:0]        window,
  input  logic [BANKS-1:0]        conflict,
  input  logic [PDCP_PORTS-1:0]   delivered,
  input  logic                    status_sent,

  // MBIST
  output logic                    mbist_start,
  input  logic                    mbist_running,
  input  logic                    mbist_done,
  input  logic                    mbist_pass,
  input  logic [MACROS-1:0]       mbist_fail,
  input  logic [8*MACROS-1:0]     mbist_fail_addr
);

  // wait after the re-establish pulse before the busy flags are trusted
  localparam logic [3:0] SWEEP_GUARD = 4'd15;

  // lowest set bit of 32
  function automatic logic [4:0] first_of(input logic [BEARERS-1:0] bits);
    logic [4:0] index;

    index = 5'd0;

    for (int i = BEARERS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = 5'(i);
      end
    end

    return index;
  endfunction

  // count the ones of a pulse vector
  function automatic logic [3:0] count_ones(input logic [7:0] pulses);
    logic [3:0] total;

    total = 4'd0;

    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, pulses[i]};
    end

    return total;
  endfunction

  // merge the written bytes into a register
  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                              input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    logic [31:0] merged;

    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end

    return merged;
  endfunction

  // request decode
  logic       access;
  logic       write;
  logic [9:0] word;
  logic       low_byte;

  // Answer a request in its second cycle. The MBIST results come from the banks'
  // controllers across the spine, so their selection gets a cycle of its own.
  logic req_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req;
    end
  end

  assign access = req & req_seen & !ack;
  assign write = access & req_write & (req_addr[1:0] == 2'd0);
  assign word = req_addr[11:2];
  assign low_byte = req_wstrb[0];

  // Keep the AXI port open in MBIST mode, because the functional reset then holds
  // init_busy high and the start bit and results must still be reachable.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= init_busy & !mbist_mode;
    end
  end

  // configuration registers
  logic [31:0] bearer_en_reg;
  logic [31:0] t_reassembly_reg;
  logic [31:0] t_status_prohibit_reg;
  logic [31:0] tick_div_reg;
  logic [31:0] bearer_sel_reg;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bearer_en_reg <= 32'd0;
      t_reassembly_reg <= {16'd0, T_REASSEMBLY_RESET};
      t_status_prohibit_reg <= {16'd0, T_STATUS_PROHIBIT_RESET};
      tick_div_reg <= {16'd0, TICK_DIV_RESET};
      bearer_sel_reg <= 32'd0;
    end else if (write) begin
      case (word)
        REG_BEARER_EN[11:2]: begin
          bearer_en_reg <= merge_bytes(bearer_en_reg, req_wdata, req_wstrb);
        end

        REG_T_REASSEMBLY[11:2]: begin
          t_reassembly_reg <= merge_bytes(t_reassembly_reg, req_wdata, req_wstrb) & 32'h0000_FFFF;
        end

        REG_T_STATUS_PROHIBIT[11:2]: begin
          t_status_prohibit_reg <= merge_bytes(t_status_prohibit_reg, req_wdata, req_wstrb) & 32'h0000_FFFF;
        end

        REG_TICK_DIV[11:2]: begin
          tick_div_reg <= merge_bytes(tick_div_reg, req_wdata, req_wstrb) & 32'h0000_FFFF;
        end

        REG_BEARER_SEL[11:2]: begin
          bearer_sel_reg <= merge_bytes(bearer_sel_reg, req_wdata, req_wstrb) & 32'h0000_001F;
        end

        default: begin
        end
      endcase
    end
  end

  assign cfg_bearer_en = bearer_en_reg;
  assign cfg_t_reassembly = t_reassembly_reg[15:0];
  assign cfg_t_status_prohibit = t_status_prohibit_reg[15:0];
  assign bearer_sel = bearer_sel_reg[4:0];

  // CTRL pulses
  logic ctrl_write;

  assign ctrl_write = write & (word == REG_CTRL[11:2]) & low_byte;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= ctrl_write & req_wdata[0] & mbist_mode;
    end
  end

  // tick generator
  logic [15:0] tick_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tick_count <= 16'd0;
      tick <= 1'b0;
    end else if (tick_count >= tick_div_reg[15:0]) begin
      tick_count <= 16'd0;
      tick <= 1'b1;
    end else begin
      tick_count <= tick_count + 16'd1;
      tick <= 1'b0;
    end
  end

  // Register the drain and busy inputs first, because they arrive over the spine from
  // units far away.
  logic drained;
  logic sweeping;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drained <= 1'b0;
      sweeping <= 1'b1;
    end else begin
      drained <= xbar_idle & !(|dlv_valid) & !(|pdcp_valid) & scan_idle & status_idle;
      sweeping <= (|sweep_busy) | reest_busy;
    end
  end

  // re-establish sequencer
  typedef enum logic [1:0] {
    REEST_IDLE,
    REEST_DRAIN,
    REEST_SWEEP
  } reest_state_t;

  reest_state_t reest_state;
  logic [3:0]   reest_count;
  logic         reest_write;

  assign reest_write = write & (word == REG_REEST[11:2]) & low_byte & !mbist_mode;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reest_state <= REEST_IDLE;
      reest_count <= 4'd0;
      reest_valid <= 1'b0;
      reest_bearer <= 5'd0;
      hold <= 1'b0;
    end else begin
      reest_valid <= 1'b0;

      case (reest_state)
        REEST_IDLE: begin
          if (reest_write) begin
            reest_bearer <= req_wdata[4:0];
            reest_count <= 4'd0;
            hold <= 1'b1;
            reest_state <= REEST_DRAIN;
          end
        end

        // wait for eight drained cycles in a row
        REEST_DRAIN: begin
          if (!drained) begin
            reest_count <= 4'd0;
          end else if (reest_count == 4'd7) begin
            reest_count <= 4'd0;
            reest_valid <= 1'b1;
            reest_state <= REEST_SWEEP;
          end else begin
            reest_count <= reest_count + 4'd1;
          end
        end

        // give the sweeps time to start, then wait for them to end
        REEST_SWEEP: begin
          if (reest_count != SWEEP_GUARD) begin
            reest_count <= reest_count + 4'd1;
          end else if (!sweeping) begin
            hold <= 1'b0;
            reest_state <= REEST_IDLE;
          end
        end

        default: begin
          reest_state <= REEST_IDLE;
        end
      endcase
    end
  end

  logic reest_active;

  assign reest_active = (reest_state != REEST_IDLE);

  // STATUS requests
  logic               request_write;
  logic               request_release;
  logic [BEARERS-1:0] request_held;
  logic [4:0]         request_first;

  assign request_write = ctrl_write & req_wdata[1];
  assign request_first = first_of(request_held);
  assign request_release = !reest_active & (|request_held) & !request_write;

  // Hold a request written during a re-establishment until the lanes are released,
  // so that it is answered from the state after the sweep.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_held <= '0;
    end else if (request_write && reest_active) begin
      request_held[bearer_sel_reg[4:0]] <= 1'b1;
    end else if (request_release) begin
      request_held[request_first] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_req_valid <= 1'b0;
      status_req_bearer <= 5'd0;
    end else begin
      status_req_valid <= (request_write & !reest_active) | request_release;
      status_req_bearer <= request_release ? request_first : bearer_sel_reg[4:0];
    end
  end

  // register the event pulses
  logic [LANES-1:0]      accepted_q;
  logic [LANES-1:0]      malformed_q;
  logic [LANES-1:0]      disabled_q;
  logic [BANKS-1:0]      dup_q;
  logic [BANKS-1:0]      window_q;
  logic [BANKS-1:0]      conflict_q;
  logic [PDCP_PORTS-1:0] delivered_q;
  logic                  status_sent_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      accepted_q <= '0;
      malformed_q <= '0;
      disabled_q <= '0;
      dup_q <= '0;
      window_q <= '0;
      conflict_q <= '0;
      delivered_q <= '0;
      status_sent_q <= 1'b0;
    end else begin
      accepted_q <= accepted;
      malformed_q <= malformed;
      disabled_q <= disabled;
      dup_q <= dup;
      window_q <= window;
      conflict_q <= conflict;
      delivered_q <= delivered;
      status_sent_q <= status_sent;
    end
  end

  // counters
  logic [31:0] count_accepted;
  logic [31:0] count_malformed;
  logic [31:0] count_disabled;
  logic [31:0] count_duplicate;
  logic [31:0] count_window;
  logic [31:0] count_conflict;
  logic [31:0] count_delivered;
  logic [31:0] count_status;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_accepted <= 32'd0;
      count_malformed <= 32'd0;
      count_disabled <= 32'd0;
      count_duplicate <= 32'd0;
      count_window <= 32'd0;
      count_conflict <= 32'd0;
      count_delivered <= 32'd0;
      count_status <= 32'd0;
    end else begin
      count_accepted <= count_accepted + {28'd0, count_ones({4'd0, accepted_q})};
      count_malformed <= count_malformed + {28'd0, count_ones({4'd0, malformed_q})};
      count_disabled <= count_disabled + {28'd0, count_ones({4'd0, disabled_q})};
      count_duplicate <= count_duplicate + {28'd0, count_ones(dup_q)};
      count_window <= count_window + {28'd0, count_ones(window_q)};
      count_conflict <= count_conflict + {28'd0, count_ones(conflict_q)};
      count_delivered <= count_delivered + {28'd0, count_ones({6'd0, delivered_q})};
      count_status <= count_status + {31'd0, status_sent_q};
    end
  end

  // read data
  logic [31:0] read_data;
  logic        mapped;
  logic [5:0]  macro;

  assign macro = word[5:0];

  // select the addressed MBIST result
  logic [8:0] mbist_result;

  always_ff @(posedge clk) begin
    mbist_result <= 9'd0;

    for (int m = 0; m < MACROS; m++) begin
      if (macro == 6'(m)) begin
        mbist_result <= {mbist_fail[m], mbist_fail_addr[8*m +: 8]};
      end
    end
  end

  always_comb begin
    read_data = 32'd0;
    mapped = 1'b1;

    case (word)
      REG_ID[11:2]: read_data = ID_VALUE;
      REG_STATUS[11:2]: read_data = {26'd0, mbist_pass, mbist_done, mbist_running,
                                     mbist_mode, reest_active, init_busy};
      REG_CTRL[11:2]: read_data = 32'd0;
      REG_BEARER_EN[11:2]: read_data = bearer_en_reg;
      REG_T_REASSEMBLY[11:2]: read_data = t_reassembly_reg;
      REG_T_STATUS_PROHIBIT[11:2]: read_data = t_status_prohibit_reg;
      REG_TICK_DIV[11:2]: read_data = tick_div_reg;
      REG_REEST[11:2]: read_data = {reest_active, 31'd0};
      REG_BEARER_SEL[11:2]: read_data = bearer_sel_reg;
      REG_WINDOW[11:2]: read_data = {4'd0, win_rx_next_highest, 4'd0, win_rx_next};
      REG_CNT_ACCEPTED[11:2]: read_data = count_accepted;
      REG_CNT_MALFORMED[11:2]: read_data = count_malformed;
      REG_CNT_DISABLED[11:2]: read_data = count_disabled;
      REG_CNT_DUPLICATE[11:2]: read_data = count_duplicate;
      REG_CNT_WINDOW[11:2]: read_data = count_window;
      REG_CNT_CONFLICT[11:2]: read_data = count_conflict;
      REG_CNT_DELIVERED[11:2]: read_data = count_delivered;
      REG_CNT_STATUS[11:2]: read_data = count_status;

      default: begin
        // MBIST results
        if (word[9:6] == REG_MBIST_BASE[11:8] && macro < 6'(MACROS)) begin
          read_data = {mbist_result[8], 23'd0, mbist_result[7:0]};
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // Answer once per request and drop ack when req falls.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req & req_seen;
    end
  end

  // An address off the word grid lies outside the map.
  logic refused;

  assign refused = !mapped | (req_addr[1:0] != 2'd0);

  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= (req_write || refused) ? 32'd0 : read_data;
      ack_err <= refused;
    end
  end

endmodule
