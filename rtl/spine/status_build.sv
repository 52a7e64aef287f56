// STATUS PDU builder

module status_build
  import rlcrx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // register block
  input  logic                         status_req_valid,
  input  logic [4:0]                   status_req_bearer,
  output logic                         status_sent,
  output logic                         status_idle,

  // window scanner
  input  logic                         stat_go_valid,
  input  logic [4:0]                   stat_go_bearer,
  input  logic [11:0]                  stat_go_rx_next,
  input  logic [11:0]                  stat_go_rx_highest_status,
  output logic                         stat_busy,
  output logic                         stat_query_valid,
  output logic [4:0]                   stat_query_bearer,
  output logic [11:0]                  stat_query_sn,
  input  logic                         stat_reply_valid,
  input  logic                         stat_reply_found,
  input  logic [11:0]                  stat_reply_sn,
  output logic                         stat_sent_valid,
  output logic [4:0]                   stat_sent_bearer,
  output logic                         stat_trigger_valid,
  output logic [4:0]                   stat_trigger_bearer,
  input  logic                         hole_query_valid,
  input  logic [4:0]                   hole_query_bearer,
  input  logic [11:0]                  hole_query_sn,
  output logic                         hole_answer_valid,
  output logic                         hole_answer_flag,

  // bank gap reads
  output logic [BANKS-1:0]             gap_req_valid,
  output logic [4:0]                   gap_req_bearer,
  output logic [11:0]                  gap_req_sn,
  input  logic [BANKS-1:0]             gap_rsp_valid,
  input  logic [BANKS-1:0]             gap_rsp_last,
  input  logic [BANKS-1:0][2:0]        gap_rsp_count,
  input  logic [BANKS-1:0][127:0]      gap_rsp_data,

  // uplink
  output logic                         ul_valid,
  input  logic                         ul_ready,
  output logic                         ul_last,
  output logic [63:0]                  ul_data,
  input  logic [15:0]                  ul_budget
);

  localparam int BEAT_BITS = 55;
  localparam int MAX_BEATS = 1023;
  localparam int MAX_RANGE = 255;

  typedef enum logic [3:0] {
    BUILD_IDLE,
    BUILD_QUERY,
    BUILD_REPLY,
    BUILD_SPAN,
    BUILD_GAP_REQ,
    BUILD_GAP_WAIT,
    BUILD_ANSWER,
    BUILD_DECIDE,
    BUILD_CLOSE,
    BUILD_PAIR,
    BUILD_STAGE,
    BUILD_NEXT,
    BUILD_FLUSH,
    BUILD_HEADER,
    BUILD_HEADER_WAIT
  } build_state_t;

  build_state_t        state;
  build_state_t        after_close;
  logic                check;
  logic [11:0]         rx_next;
  logic [11:0]         end_sn;
  logic [11:0]         ack_sn;
  logic [15:0]         remain;
  logic [9:0]          beats;

  logic                run_valid;
  logic [11:0]         run_sn;
  logic [7:0]          run_count;
  logic                stage_run;

  logic                span_valid;
  logic [11:0]         span_end;

  logic                staged;
  logic [BEAT_BITS-1:0] beat;

  logic                hole_pending;
  logic [4:0]          hole_query_bearer_q;
  logic [11:0]         hole_query_sn_q;

  logic [1:0]          gap_target;
  logic [1:0]          gap_beat;
  logic [3:0]          gap_sum;
  logic [2:0]          gap_pair;
  logic [2:0]          gap_count;
  logic [127:0]        gap_data;

  // offset above the sampled RX_Next
  function automatic logic [11:0] above(input logic [11:0] value, input logic [11:0] base);
    return value - base;
  endfunction

  // Gap responses

  // select the bank asked, at most one answers
  // Banks drive zero count and data between beats, so those are merged with
  // OR alone. Without a select the merge can be placed row by row, and only
  // one 128-bit bus runs the length of the spine.
  logic                sel_valid;
  logic                sel_last;
  logic [2:0]          sel_count;
  logic [127:0]        sel_data;

  always_comb begin
    sel_valid = 1'b0;
    sel_last = 1'b0;
    sel_count = '0;
    sel_data = '0;
    for (int k = 0; k < BANKS; k++) begin
      if (gap_req_sn[2:0] == 3'(k)) begin
        sel_valid = sel_valid | gap_rsp_valid[k];
        sel_last = sel_last | gap_rsp_last[k];
      end
      sel_count = sel_count | gap_rsp_count[k];
      sel_data = sel_data | gap_rsp_data[k];
    end
  end

  // Capture the wanted beat only. The response cannot be held back, so a beat
  // beyond the first four gaps is fetched by asking for the SN again.
  logic gap_take;
  logic gap_clk;

  assign gap_take = sel_valid & (gap_beat == gap_target) & (state == BUILD_GAP_WAIT);

  // checks
  // Judge the merge where a beat is taken. Before the core reset has passed,
  // a gate-level bank may start with any value on its bus.
  logic [BANKS-1:0] gap_live;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      gap_live[k] = (gap_rsp_data[k] != '0) || (gap_rsp_count[k] != '0);
    end
  end

  gap_one_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    gap_take |-> $onehot(gap_rsp_valid) && ((gap_live & ~gap_rsp_valid) == '0));

  clk_gate u_gap_gate (
    .clk         (clk),
    .enable      (gap_take),
    .test_enable (test_mode),
    .gclk        (gap_clk)
  );

  always_ff @(posedge gap_clk) begin
    gap_data <= sel_data;
    gap_count <= sel_count;
  end

  // Entries

  logic        whole;
  logic        adjacent;
  logic [15:0] run_cost;
  logic        run_fits;
  logic        pair_fits;
  logic [31:0] pair;
  logic        more_beats;

  always_comb begin
    whole = (gap_sum == 4'd1) & (gap_data[31:0] == 32'hFFFF_0000);
    adjacent = run_valid & (gap_req_sn == run_sn + 12'(run_count));
    run_cost = 16'(COST_NACK) + ((run_count > 8'd1) ? 16'(COST_RANGE) : 16'd0);
    run_fits = (remain >= run_cost) & (beats != 10'(MAX_BEATS));
    pair_fits = (remain >= 16'(COST_NACK + COST_SO)) & (beats != 10'(MAX_BEATS));
    pair = gap_data[32*gap_pair[1:0] +: 32];
    more_beats = gap_sum > {gap_target + 2'd1, 2'b00};
  end

  // NACK beat to stage
  logic [BEAT_BITS-1:0] entry;

  always_comb begin
    entry = '0;
    if (stage_run) begin
      entry[NB_SN +: 12] = run_sn;
      if (run_count > 8'd1) begin
        entry[NB_E3] = 1'b1;
        entry[NB_RANGE +: 8] = run_count;
      end
    end else begin
      entry[NB_SN +: 12] = gap_req_sn;
      entry[NB_E2] = 1'b1;
      entry[NB_SOSTART +: 16] = pair[15:0];
      entry[NB_SOEND +: 16] = pair[31:16];
    end
  end

  // header beat
  logic [BEAT_BITS-1:0] header;

  always_comb begin
    header = '0;
    header[HB_BEARER +: 5] = gap_req_bearer;
    header[HB_ACK_SN +: 12] = ack_sn;
    header[HB_E1] = beats != 10'd0;
    header[HB_COUNT +: 10] = beats;
  end

  // Report sequence

  logic accept;
  logic walk_done;
  logic found_done;
  logic in_span;
  logic [11:0] next_block;

  assign accept = ul_valid & ul_ready;
  assign walk_done = above(stat_query_sn, rx_next) >= above(end_sn, rx_next);
  assign found_done = above(gap_req_sn, rx_next) >= above(end_sn, rx_next);
  assign in_span = span_valid & (stat_query_sn != span_end);
  assign next_block = {stat_query_sn[11:9] + 3'd1, 9'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BUILD_IDLE;
      after_close <= BUILD_IDLE;
      check <= 1'b0;
      hole_pending <= 1'b0;
      run_valid <= 1'b0;
      stage_run <= 1'b0;
      span_valid <= 1'b0;
      staged <= 1'b0;
      ul_valid <= 1'b0;
      ul_last <= 1'b0;
      gap_req_valid <= '0;
      stat_query_valid <= 1'b0;
      hole_answer_valid <= 1'b0;
      status_sent <= 1'b0;
      stat_sent_valid <= 1'b0;
    end else begin
      gap_req_valid <= '0;
      stat_query_valid <= 1'b0;
      hole_answer_valid <= 1'b0;
      status_sent <= 1'b0;
      stat_sent_valid <= 1'b0;

      if (hole_query_valid) begin
        hole_pending <= 1'b1;
      end

      case (state)
        BUILD_IDLE: begin
          if (hole_pending) begin
            // answer a hole question first
            hole_pending <= 1'b0;
            check <= 1'b1;
            gap_target <= '0;
            state <= BUILD_GAP_REQ;
          end else if (stat_go_valid) begin
            // sample the window and the budget
            check <= 1'b0;
            run_valid <= 1'b0;
            span_valid <= 1'b0;
            beats <= '0;
            remain <= (ul_budget > 16'(COST_HEADER)) ? ul_budget - 16'(COST_HEADER) : 16'd0;
            state <= BUILD_QUERY;
          end
        end

        BUILD_QUERY: begin
          // ask the window scanner only past the known run of missing SNs
          if (walk_done) begin
            ack_sn <= end_sn;
            after_close <= BUILD_FLUSH;
            state <= run_valid ? BUILD_CLOSE : BUILD_FLUSH;
          end else if (in_span) begin
            gap_target <= '0;
            state <= BUILD_GAP_REQ;
          end else begin
            span_valid <= 1'b0;
            stat_query_valid <= 1'b1;
            state <= BUILD_REPLY;
          end
        end

        BUILD_REPLY: begin
          if (stat_reply_valid) begin
            state <= stat_reply_found ? BUILD_SPAN : BUILD_QUERY;
          end
        end

        BUILD_SPAN: begin
          // Take the end of the missing run, the first received SN above it or the
          // next block. It is always sent after a missing SN.
          if (stat_reply_valid) begin
            span_valid <= 1'b1;
            span_end <= stat_reply_found ? stat_reply_sn : {gap_req_sn[11:9] + 3'd1, 9'd0};
            if (found_done) begin
              ack_sn <= end_sn;
              after_close <= BUILD_FLUSH;
              state <= run_valid ? BUILD_CLOSE : BUILD_FLUSH;
            end else begin
              gap_target <= '0;
              state <= BUILD_GAP_REQ;
            end
          end
        end

        BUILD_GAP_REQ: begin
          gap_req_valid <= BANKS'(1) << gap_req_sn[2:0];
          gap_beat <= '0;
          gap_sum <= '0;
          state <= BUILD_GAP_WAIT;
        end

        BUILD_GAP_WAIT: begin
          if (sel_valid) begin
            gap_beat <= gap_beat + 2'd1;
            gap_sum <= gap_sum + {1'b0, sel_count};
            if (sel_last) begin
              gap_pair <= '0;
              if (check) begin
                state <= BUILD_ANSWER;
              end else if (gap_target != 2'd0) begin
                state <= BUILD_PAIR;
              end else begin
                state <= BUILD_DECIDE;
              end
            end
          end
        end

        BUILD_ANSWER: begin
          hole_answer_valid <= 1'b1;
          check <= 1'b0;
          state <= BUILD_IDLE;
        end

        BUILD_DECIDE: begin
          if (whole) begin
            // grow a run of wholly missing SNs, close it at the range limit
            if (adjacent) begin
              run_count <= run_count + 8'd1;
              if (run_count == 8'(MAX_RANGE - 1)) begin
                after_close <= BUILD_NEXT;
                state <= BUILD_CLOSE;
              end else begin
                state <= BUILD_NEXT;
              end
            end else if (run_valid) begin
              after_close <= BUILD_DECIDE;
              state <= BUILD_CLOSE;
            end else begin
              run_valid <= 1'b1;
              run_sn <= gap_req_sn;
              run_count <= 8'd1;
              state <= BUILD_NEXT;
            end
          end else if (run_valid) begin
            after_close <= BUILD_DECIDE;
            state <= BUILD_CLOSE;
          end else begin
            state <= BUILD_PAIR;
          end
        end

        BUILD_CLOSE: begin
          // charge a run when it closes, as its cost depends on its length
          if (run_fits) begin
            remain <= remain - run_cost;
            stage_run <= 1'b1;
            state <= BUILD_STAGE;
          end else begin
            run_valid <= 1'b0;
            ack_sn <= run_sn;
            state <= BUILD_FLUSH;
          end
        end

        BUILD_PAIR: begin
          // charge each gap entry, stop inside the SN when one does not fit
          if (gap_pair < gap_count && pair_fits) begin
            remain <= remain - 16'(COST_NACK + COST_SO);
            stage_run <= 1'b0;
            state <= BUILD_STAGE;
          end else if (gap_pair < gap_count) begin
            ack_sn <= gap_req_sn;
            state <= BUILD_FLUSH;
          end else if (more_beats) begin
            // fetch the next beat of gaps again
            gap_target <= gap_target + 2'd1;
            state <= BUILD_GAP_REQ;
          end else begin
            state <= BUILD_NEXT;
          end
        end

        BUILD_STAGE: begin
          // Send the staged beat with E1 set, then stage the new one. A beat waits in
          // the output register with ul_valid low until the next entry is known.
          if (accept) begin
            ul_valid <= 1'b0;
            staged <= 1'b0;
          end else if (staged && !ul_valid) begin
            beat[NB_E1] <= 1'b1;
            ul_valid <= 1'b1;
          end else if (!staged) begin
            // the uplink can hold the walk here, so read the bitmap afresh after it
            beat <= entry;
            staged <= 1'b1;
            span_valid <= 1'b0;
            beats <= beats + 10'd1;
            if (stage_run) begin
              run_valid <= 1'b0;
              state <= after_close;
            end else begin
              gap_pair <= gap_pair + 3'd1;
              state <= BUILD_PAIR;
            end
          end
        end

        BUILD_NEXT: begin
          state <= BUILD_QUERY;
        end

        BUILD_FLUSH: begin
          // send the last NACK beat with E1 clear
          if (accept) begin
            ul_valid <= 1'b0;
            staged <= 1'b0;
            state <= BUILD_HEADER;
          end else if (staged && !ul_valid) begin
            ul_valid <= 1'b1;
          end else if (!staged) begin
            state <= BUILD_HEADER;
          end
        end

        BUILD_HEADER: begin
          beat <= header;
          ul_valid <= 1'b1;
          ul_last <= 1'b1;
          state <= BUILD_HEADER_WAIT;
        end

        BUILD_HEADER_WAIT: begin
          if (accept) begin
            ul_valid <= 1'b0;
            ul_last <= 1'b0;
            status_sent <= 1'b1;
            stat_sent_valid <= 1'b1;
            state <= BUILD_IDLE;
          end
        end

        default: begin
          state <= BUILD_IDLE;
        end
      endcase
    end
  end

  // walk position, SN asked and bearer
  always_ff @(posedge clk) begin
    if (state == BUILD_IDLE && !hole_pending && stat_go_valid) begin
      gap_req_bearer <= stat_go_bearer;
      rx_next <= stat_go_rx_next;
      end_sn <= stat_go_rx_highest_status;
      stat_query_sn <= stat_go_rx_next;
    end

    if (state == BUILD_IDLE && hole_pending) begin
      gap_req_bearer <= hole_query_bearer_q;
      gap_req_sn <= hole_query_sn_q;
    end

    if (state == BUILD_REPLY && stat_reply_valid) begin
      if (stat_reply_found) begin
        gap_req_sn <= stat_reply_sn;
      end else begin
        stat_query_sn <= next_block;
      end
    end

    if (state == BUILD_QUERY && !walk_done && in_span) begin
      gap_req_sn <= stat_query_sn;
    end

    if (state == BUILD_NEXT) begin
      stat_query_sn <= gap_req_sn + 12'd1;
    end
  end

  assign stat_query_bearer = gap_req_bearer;
  assign stat_sent_bearer = gap_req_bearer;

  // hole question held until the builder is free
  always_ff @(posedge clk) begin
    if (hole_query_valid) begin
      hole_query_bearer_q <= hole_query_bearer;
      hole_query_sn_q <= hole_query_sn;
    end
  end

  // a missing byte below the highest received one
  always_ff @(posedge clk) begin
    if (state == BUILD_ANSWER) begin
      hole_answer_flag <= (gap_sum > 4'd1) | ((gap_sum == 4'd1) & (gap_data[31:16] != 16'hFFFF));
    end
  end

  // requests of the register block, passed on as triggers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_trigger_valid <= 1'b0;
    end else begin
      stat_trigger_valid <= status_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    stat_trigger_bearer <= status_req_bearer;
  end

  assign stat_busy = (state != BUILD_IDLE) | hole_pending;
  assign status_idle = (state == BUILD_IDLE) & ~hole_pending;
  assign ul_data = {{(64 - BEAT_BITS){1'b0}}, beat};

endmodule
