// RLC AM receive engine testbench

`timescale 1ns/1ps

module rlcrx_tb;

  import rlcrx_pkg::*;

  // clocks, resets and mode pins
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  // MAC lanes
  logic [3:0] mac_valid = '0;
  logic [3:0] mac_ready;
  logic [383:0] mac_desc = '0;

  // through bus
  logic [271:0] thru_in = '0;
  logic [271:0] thru_out;

  // PDCP and uplink MAC
  logic [1:0] pdcp_valid;
  logic [1:0] pdcp_ready = '0;
  logic [127:0] pdcp_desc;
  logic ul_valid;
  logic ul_ready = 1'b0;
  logic ul_last;
  logic [63:0] ul_data;
  logic [15:0] ul_budget = 16'hFFFF;

  // AXI4-Lite
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  rlcrx dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mac_valid(mac_valid),
    .mac_ready(mac_ready),
    .mac_desc(mac_desc),
    .thru_in(thru_in),
    .thru_out(thru_out),
    .pdcp_valid(pdcp_valid),
    .pdcp_ready(pdcp_ready),
    .pdcp_desc(pdcp_desc),
    .ul_valid(ul_valid),
    .ul_ready(ul_ready),
    .ul_last(ul_last),
    .ul_data(ul_data),
    .ul_budget(ul_budget),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // expected STATUS report
  class Report;
    bit relaxed;
    int op;
    int ack_low;
    int ack_high;
    bit [63:0] beats[$];
    bit allowed[int];
    bit required[int];
  endclass

  // run settings
  real period_ns = 1.176;
  string test_name = "";
  int seed = 1;
  longint cycle = 0;
  int errors = 0;
  string first_error = "";
  int watchdog_cycles = 100000;

  // Loop bounds use a run-time factor, so that the compiler keeps the loops instead of unrolling them.
  int loop_scale = 1;

  // traffic knobs
  bit lanes_enabled = 1'b1;
  int lane_gap_pct = 0;
  int pdcp_stall_pct = 0;
  int ul_stall_pct = 0;
  bit ul_hold = 1'b0;
  bit pdcp_hold = 1'b0;
  bit reports_allowed = 1'b0;
  bit directed = 1'b0;
  bit measure = 1'b0;
  int tick_cycles = 256;

  // lane queues, tag >= 0 is a case segment, tag <= -2 completes generated SDU -tag-2
  logic [95:0] lane_queue[4][$];
  int lane_tag[4][$];
  bit [3:0] presenting = '0;
  bit [63:0] generated_sdu[int];
  int generated_count = 0;
  longint accepted_total = 0;
  longint accepted_cycle[$];
  longint lane_accepted[4][$];
  int bank_accepts[8];
  longint bank_last_accept[8];

  // delivery scoreboard
  int expected_count[bit [63:0]];
  int expected_segment[bit [63:0]][$];
  longint expected_ready[bit [63:0]][$];
  longint segment_accepted[int];
  longint last_delivery[bit [16:0]];
  longint delivered_total = 0;
  int latency_max = 0;
  bit [1:0] pdcp_shown = '0;
  longint pdcp_first[2];
  bit [63:0] pdcp_held[2];
  bit [1:0] pdcp_waiting = '0;

  // STATUS scoreboard
  bit [63:0] ul_beats[$];
  bit [64:0] ul_held;
  bit ul_waiting = 1'b0;
  Report expected_reports[32][$];
  longint status_cycle[int];
  int reports_total = 0;
  int budget_before = 0;
  longint budget_changed = -100000;

  // through bus history, indexed by cycle modulo 8
  bit [271:0] thru_history[8];
  longint thru_start = 0;
  longint thru_checked = 0;

  // reset and MBIST windows
  int rst_low_cycles = 0;
  longint rst_fall_cycle = -100000;
  longint rst_rise_cycle = -100000;
  int mbist_high_cycles = 0;
  longint mbist_fall_cycle = -100000;
  bit axi_quiet_ok = 1'b1;

  // report a functional error
  function automatic void error(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit [95:0] make_desc(int bearer, int sn, int si, int so, int length, int poll,
                                          longint address, int reserved);
    bit [95:0] d;
    d = '0;
    d[MD_BEARER +: 5] = bearer[4:0];
    d[MD_SN +: 12] = sn[11:0];
    d[MD_SI +: 2] = si[1:0];
    d[MD_SO +: 16] = so[15:0];
    d[MD_LEN +: 16] = length[15:0];
    d[MD_POLL] = poll[0];
    d[MD_ADDR +: 31] = address[30:0];
    d[MD_RSVD +: 13] = reserved[12:0];
    return d;
  endfunction

  function automatic bit [63:0] make_delivery(int bearer, int sn, int length, longint address);
    bit [63:0] d;
    d = '0;
    d[DD_BEARER +: 5] = bearer[4:0];
    d[DD_SN +: 12] = sn[11:0];
    d[DD_LEN +: 16] = length[15:0];
    d[DD_ADDR +: 31] = address[30:0];
    return d;
  endfunction

  function automatic longint sdu_base(int bearer, int sn, int epoch);
    return ((longint'(bearer) << 26) | (longint'(sn) << 14) | (longint'(epoch & 3) << 12)) & 64'h7FFF_FFFF;
  endfunction

  function automatic bit [271:0] random_wide();
    bit [271:0] value;
    for (int i = 0; i < 9; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic int offset(int value, int base);
    return (value - base) & 4095;
  endfunction

  function automatic bit has_text(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) return 1'b0;
    for (int i = 0; i <= text.len() - part.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // clocks with aligned rising edges
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    half = period_ns / 2.0;
    forever begin
      #(half);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half);
      clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    @(negedge clk);
    while (cycle < longint'(watchdog_cycles)) @(negedge clk);
    error($sformatf("watchdog after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL %s: %s", test_name, first_error);
    $finish;
  end

  bit reset_acted = 1'b0;

  // drive and check the ports once a cycle, at the falling edge
  always @(negedge clk) begin
    cycle++;

    // track reset and MBIST windows
    if (!rst_n) begin
      if (rst_low_cycles == 0) rst_fall_cycle = cycle;
      rst_low_cycles++;
    end else if (rst_low_cycles > 0) begin
      rst_low_cycles = 0;
      rst_rise_cycle = cycle;
    end
    if (mbist_mode) mbist_high_cycles++;
    else if (mbist_high_cycles > 0) begin
      mbist_high_cycles = 0;
      mbist_fall_cycle = cycle;
    end
    if (rst_low_cycles == 6 || mbist_high_cycles == 8) clear_expected();
    if (rst_low_cycles == 6) reset_acted = 1'b1;

    // Judge no output before the first reset has passed the reset pipeline,
    // since gate-level runs start from random flop states.
    check_quiet();
    drive_lanes();
    if (reset_acted) begin
      watch_pdcp();
      watch_uplink();
    end
    watch_thru();
  end

  // After a short reset the outputs still have four cycles to fall.
  function automatic bit quiet_window();
    return rst_low_cycles >= 6 || (cycle - rst_rise_cycle < 256 && cycle - rst_fall_cycle >= 4) ||
           mbist_high_cycles >= 8 || cycle - mbist_fall_cycle < 256;
  endfunction

  function automatic void check_quiet();
    if (!quiet_window()) return;
    if (pdcp_valid != 0) error("pdcp_valid high in reset, MBIST or the initialization sweep");
    if (ul_valid) error("ul_valid high in reset, MBIST or the initialization sweep");
    if (mac_ready != 0) error("mac_ready high in reset, MBIST or the initialization sweep");
  endfunction

  function automatic void clear_expected();
    expected_count.delete();
    expected_segment.delete();
    expected_ready.delete();
    pdcp_waiting = '0;
    pdcp_shown = '0;
    ul_waiting = 1'b0;
    ul_beats.delete();
  endfunction

  // MAC lanes: an offer made now is taken at the next rising edge if mac_ready is high
  function automatic void drive_lanes();
    for (int i = 0; i < 4; i++) begin
      bit offer;
      offer = presenting[i];
      if (!offer && lane_queue[i].size() > 0 && lanes_enabled)
        offer = lane_gap_pct == 0 || ($urandom % 100) >= lane_gap_pct;
      if (lane_queue[i].size() == 0) offer = 1'b0;
      mac_valid[i] = offer;
      mac_desc[96*i +: 96] = offer ? lane_queue[i][0] : {$urandom, $urandom, $urandom};
      presenting[i] = offer;
      if (offer && mac_ready[i]) begin
        accept_segment(i, lane_queue[i][0], lane_tag[i][0]);
        void'(lane_queue[i].pop_front());
        void'(lane_tag[i].pop_front());
        presenting[i] = 1'b0;
      end
    end
  endfunction

  function automatic void accept_segment(int lane, bit [95:0] d, int tag);
    int bank;
    bank = int'(d[MD_SN +: 3]);
    if (quiet_window()) error($sformatf("lane %0d accepted a descriptor in reset, MBIST or the sweep", lane));
    accepted_total++;
    accepted_cycle.push_back(cycle);
    lane_accepted[lane].push_back(cycle);
    bank_accepts[bank]++;
    bank_last_accept[bank] = cycle;
    if (tag >= 0) segment_accepted[tag] = cycle;
    if (tag <= -2) begin
      bit [63:0] key;
      key = generated_sdu[-tag - 2];
      expected_count[key] = expected_count.exists(key) ? expected_count[key] + 1 : 1;
      expected_ready[key].push_back(cycle);
    end
  endfunction

  // PDCP ports: valid and descriptor hold until accepted
  function automatic void watch_pdcp();
    for (int p = 0; p < 2; p++) begin
      bit ready;
      bit [63:0] d;
      ready = pdcp_hold ? 1'b0 : (pdcp_stall_pct == 0 || ($urandom % 100) >= pdcp_stall_pct);
      pdcp_ready[p] = ready;
      d = pdcp_desc[64*p +: 64];
      if (pdcp_waiting[p] && rst_n && !mbist_mode && (!pdcp_valid[p] || d != pdcp_held[p]))
        error($sformatf("PDCP port %0d dropped or changed a descriptor before it was taken", p));
      pdcp_waiting[p] = 1'b0;
      if (pdcp_valid[p]) begin
        if (!pdcp_shown[p]) begin
          pdcp_shown[p] = 1'b1;
          pdcp_first[p] = cycle;
        end
        if (ready) begin
          take_delivery(d, pdcp_first[p]);
          pdcp_shown[p] = 1'b0;
        end else begin
          pdcp_waiting[p] = 1'b1;
          pdcp_held[p] = d;
        end
      end
    end
  endfunction

  function automatic void take_delivery(bit [63:0] d, longint first);
    int bearer;
    int sn;
    bearer = int'(d[DD_BEARER +: 5]);
    sn = int'(d[DD_SN +: 12]);
    delivered_total++;
    last_delivery[{bearer[4:0], sn[11:0]}] = first;
    if (!expected_count.exists(d) || expected_count[d] == 0) begin
      error($sformatf("unexpected or repeated delivery bearer %0d SN %0d length %0d address %h",
                      bearer, sn, d[DD_LEN +: 16], d[DD_ADDR +: 31]));
      return;
    end
    expected_count[d]--;
    if (expected_segment.exists(d) && expected_segment[d].size() > 0) begin
      int index;
      index = expected_segment[d].pop_front();
      if (!segment_accepted.exists(index) || segment_accepted[index] > first)
        error($sformatf("bearer %0d SN %0d delivered before its completing segment %0d was accepted",
                        bearer, sn, index));
    end
    if (expected_ready.exists(d) && expected_ready[d].size() > 0) begin
      longint ready;
      int latency;
      ready = expected_ready[d].pop_front();
      latency = int'(first - ready);
      if (latency <= 0) error($sformatf("bearer %0d SN %0d delivered before it was complete", bearer, sn));
      if (measure && latency > latency_max) latency_max = latency;
    end
  endfunction

  // uplink MAC STATUS stream
  function automatic void watch_uplink();
    bit ready;
    ready = ul_hold ? 1'b0 : (ul_stall_pct == 0 || ($urandom % 100) >= ul_stall_pct);
    ul_ready = ready;
    if (ul_waiting && rst_n && !mbist_mode && (!ul_valid || {ul_last, ul_data} != ul_held))
      error("uplink beat dropped or changed before it was taken");
    ul_waiting = 1'b0;
    if (ul_valid) begin
      if (ready) begin
        ul_beats.push_back(ul_data);
        if (ul_last) begin
          check_report();
          ul_beats.delete();
        end
      end else begin
        ul_waiting = 1'b1;
        ul_held = {ul_last, ul_data};
      end
    end
  endfunction

  function automatic void check_report();
    int n;
    bit [63:0] header;
    int bearer;
    int ack;
    int cost;
    int first_sn;
    int previous;
    int nacked[int];
    Report expected;
    n = ul_beats.size();
    header = ul_beats[n-1];
    bearer = int'(header[HB_BEARER +: 5]);
    ack = int'(header[HB_ACK_SN +: 12]);
    reports_total++;
    if (header[63:28] != 0) error("STATUS header has reserved bits set");
    if (int'(header[HB_COUNT +: 10]) != n - 1) error("STATUS header count differs from the NACK beats");
    if (header[HB_E1] != (n > 1)) error("STATUS header E1 wrong");
    cost = COST_HEADER;
    first_sn = 0;
    previous = -1;
    for (int i = 0; i < n - 1; i++) begin
      bit [63:0] beat;
      int sn;
      int count;
      beat = ul_beats[i];
      sn = int'(beat[NB_SN +: 12]);
      count = beat[NB_E3] ? int'(beat[NB_RANGE +: 8]) : 1;
      if (i == 0) first_sn = sn;
      if (beat[63:55] != 0) error("NACK beat has reserved bits set");
      if (beat[NB_E1] != (i < n - 2)) error("NACK beat E1 wrong");
      if (!beat[NB_E2] && beat[46:15] != 0) error("NACK beat has SO fields without E2");
      if (!beat[NB_E3] && beat[54:47] != 0) error("NACK beat has a range without E3");
      if (beat[NB_E3] && count == 0) error("NACK range of zero");
      if (beat[NB_E2] && beat[NB_SOSTART +: 16] > beat[NB_SOEND +: 16]) error("SOstart above SOend");
      if (offset(sn, first_sn) < previous || (offset(sn, first_sn) == previous && !beat[NB_E2]))
        error("NACK_SN not ascending");
      previous = offset(sn, first_sn) + count - 1;
      // A budget cut inside the gaps of one SN leaves ACK_SN at that SN.
      if (!(beat[NB_E2] && !beat[NB_E3] && sn == ack) &&
          (offset(ack, sn) == 0 || offset(ack, sn) > 2048 || offset(ack, sn) < count))
        error($sformatf("NACK_SN %0d not below ACK_SN %0d", sn, ack));
      cost += COST_NACK + (beat[NB_E2] ? COST_SO : 0) + (beat[NB_E3] ? COST_RANGE : 0);
      for (int k = 0; k < count; k++) nacked[(sn + k) & 4095] = 1;
    end
    if (cost > int'(ul_budget) && (cycle - budget_changed > 4000 || cost > budget_before))
      error($sformatf("STATUS of %0d bytes over the budget of %0d", cost, ul_budget));
    $display("  cycle %0d: STATUS bearer %0d ACK_SN %0d with %0d NACK beats", cycle, bearer, ack, n - 1);
    if (!directed) begin
      if (!reports_allowed) error($sformatf("unexpected STATUS for bearer %0d", bearer));
      return;
    end
    if (expected_reports[bearer].size() == 0) begin
      error($sformatf("STATUS for bearer %0d that the model did not send", bearer));
      return;
    end
    expected = expected_reports[bearer].pop_front();
    if (!expected.relaxed) begin
      bit same;
      same = expected.beats.size() == n;
      for (int i = 0; i < n && same; i++) same = expected.beats[i] == ul_beats[i];
      if (!same) begin
        error($sformatf("STATUS for bearer %0d differs from the model", bearer));
        for (int i = 0; i < expected.beats.size(); i++) $display("    expected %016h", expected.beats[i]);
        for (int i = 0; i < n; i++) $display("    seen     %016h", ul_beats[i]);
      end
      return;
    end
    if (offset(ack, expected.ack_low) > offset(expected.ack_high, expected.ack_low))
      error($sformatf("ACK_SN %0d outside %0d..%0d", ack, expected.ack_low, expected.ack_high));
    foreach (nacked[sn]) begin
      if (!expected.allowed.exists(sn)) error($sformatf("bearer %0d SN %0d NACKed but received", bearer, sn));
      if (last_delivery.exists({bearer[4:0], sn[11:0]}) && status_cycle.exists(expected.op) &&
          last_delivery[{bearer[4:0], sn[11:0]}] < status_cycle[expected.op])
        error($sformatf("bearer %0d SN %0d NACKed after its delivery", bearer, sn));
    end
    foreach (expected.required[sn])
      if (!nacked.exists(sn)) error($sformatf("bearer %0d SN %0d missing but not NACKed", bearer, sn));
  endfunction

  // through bus, every beat appears exactly three cycles later
  function automatic void watch_thru();
    bit [271:0] value;
    if (cycle - thru_start >= 3) begin
      if (thru_out !== thru_history[(cycle - 3) % 8]) error("through bus beat lost or changed");
      thru_checked++;
    end
    value = random_wide();
    thru_in = value;
    thru_history[cycle % 8] = value;
  endfunction

  // AXI4-Lite: drive after a rising edge of axi_clk, sample before the next one
  task automatic axi_drive_point();
    do @(negedge clk); while (!axi_clk);
  endtask

  task automatic axi_sample_point();
    do @(negedge clk); while (axi_clk);
  endtask

  bit axi_lock = 1'b0;

  // One process drives the AXI port, so its code stands once in the compiled bench.
  bit axi_request_write[$];
  logic [11:0] axi_request_address[$];
  logic [31:0] axi_request_data[$];
  int axi_request_id[$];
  int axi_next_id = 0;
  logic [31:0] axi_result_data[int];
  logic [1:0] axi_result_resp[int];
  longint axi_result_cycle[int];

  initial begin
    forever begin
      bit write;
      logic [11:0] address;
      logic [31:0] data;
      int id;
      logic [1:0] resp;
      longint accepted;
      @(negedge clk);
      if (axi_request_id.size() > 0 && !axi_lock) begin
        axi_lock = 1'b1;
        write = axi_request_write.pop_front();
        address = axi_request_address.pop_front();
        data = axi_request_data.pop_front();
        id = axi_request_id.pop_front();
        if (write) axi_write_cycles(address, data, resp, accepted);
        else axi_read_cycles(address, data, resp, accepted);
        axi_result_data[id] = data;
        axi_result_resp[id] = resp;
        axi_result_cycle[id] = accepted;
        axi_lock = 1'b0;
      end
    end
  end

  task automatic axi_write_cycles(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp,
                                  output longint accepted);
    bit aw_done;
    bit w_done;
    axi_drive_point();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    aw_done = 1'b0;
    w_done = 1'b0;
    accepted = 0;
    while (!(aw_done && w_done)) begin
      axi_sample_point();
      if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      accepted = cycle;
      axi_drive_point();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b1;
    do axi_sample_point(); while (!s_axi_bvalid);
    resp = s_axi_bresp;
    axi_drive_point();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_cycles(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                                 output longint accepted);
    axi_drive_point();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do axi_sample_point(); while (!s_axi_arready);
    accepted = cycle;
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do axi_sample_point(); while (!s_axi_rvalid);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    axi_drive_point();
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_request(input bit write, input logic [11:0] address, input logic [31:0] value,
                             output logic [31:0] data, output logic [1:0] resp, output longint accepted);
    int id;
    id = axi_next_id;
    axi_next_id++;
    axi_request_write.push_back(write);
    axi_request_address.push_back(address);
    axi_request_data.push_back(value);
    axi_request_id.push_back(id);
    while (!axi_result_resp.exists(id)) @(negedge clk);
    data = axi_result_data[id];
    resp = axi_result_resp[id];
    accepted = axi_result_cycle[id];
    axi_result_data.delete(id);
    axi_result_resp.delete(id);
    axi_result_cycle.delete(id);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp,
                           output longint accepted);
    logic [31:0] unused;
    axi_request(1'b1, address, data, unused, resp, accepted);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output longint accepted);
    axi_request(1'b0, address, 32'h0, data, resp, accepted);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    longint accepted;
    axi_write(address, data, resp, accepted);
    if (resp != RESP_OKAY) error($sformatf("write of %03h answered %0d", address, resp));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    longint accepted;
    axi_read(address, data, resp, accepted);
    if (resp != RESP_OKAY) error($sformatf("read of %03h answered %0d", address, resp));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== value) error($sformatf("%s: register %03h reads %h, expected %h", what, address, data, value));
  endtask

  // waiting
  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic lanes_drain();
    while (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size() > 0)
      @(negedge clk);
  endtask

  task automatic settle(int idle = 24);
    int quiet;
    // In a case the window state may wait for a timer tick, so stay idle over two ticks.
    if (directed) idle = 24 + 2 * tick_cycles;
    lanes_drain();
    quiet = 0;
    while (quiet < idle) begin
      @(negedge clk);
      if (pdcp_valid == 0 && !ul_valid && !s_axi_bvalid) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic push_segment(int lane, bit [95:0] d, int tag);
    lane_queue[lane].push_back(d);
    lane_tag[lane].push_back(tag);
  endtask

  // Queue a generated SDU in three or more in-order segments on one lane.
  task automatic push_sdu(int lane, int bearer, int sn, int pieces, int epoch);
    int so;
    int length;
    longint base;
    base = sdu_base(bearer, sn, epoch);
    so = 0;
    for (int k = 0; k < pieces; k++) begin
      int si;
      int tag;
      length = 1 + int'($urandom % 400);
      si = pieces == 1 ? 0 : (k == 0 ? 1 : (k == pieces - 1 ? 2 : 3));
      tag = -1;
      if (k == pieces - 1) begin
        generated_sdu[generated_count] = make_delivery(bearer, sn, so + length, base);
        tag = -generated_count - 2;
        generated_count++;
      end
      push_segment(lane, make_desc(bearer, sn, si, so, length, 0, (base + so) & 64'h7FFF_FFFF, 0), tag);
      so += length;
    end
  endtask

  // resets
  task automatic core_reset(int low_cycles = 8);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(low_cycles);
    rst_n = 1'b1;
    cycles(8);
  endtask

  task automatic wait_ready(int limit = 400);
    logic [31:0] data;
    int waited;
    waited = 0;
    while (mac_ready != 4'hF && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (mac_ready != 4'hF) error("mac_ready still low after the initialization sweep");
    read_reg(REG_STATUS, data);
    if (data[0]) error("STATUS init_busy still set after the sweep");
  endtask

  task automatic check_outstanding(string where);
    int missing;
    missing = 0;
    foreach (expected_count[d]) begin
      if (expected_count[d] > 0) begin
        missing += expected_count[d];
        if (missing <= 5)
          error($sformatf("%s: bearer %0d SN %0d never delivered", where, d[DD_BEARER +: 5], d[DD_SN +: 12]));
      end
    end
    if (missing > 5) error($sformatf("%s: %0d deliveries missing in all", where, missing));
  endtask

  task automatic expect_counter(logic [11:0] address, longint low, longint high, string name);
    logic [31:0] data;
    read_reg(address, data);
    if (longint'(data) < low || longint'(data) > high)
      error($sformatf("counter %s reads %0d, expected %0d..%0d", name, data, low, high));
  endtask

  task automatic check_window(int bearer, int rx_next, int rx_next_highest);
    logic [31:0] data;
    longint start;
    write_reg(REG_BEARER_SEL, 32'(bearer));
    start = cycle;
    read_reg(REG_WINDOW, data);
    // Poll for a while, to tell a late update from a wrong one.
    while ((int'(data[11:0]) != rx_next || int'(data[27:16]) != rx_next_highest) && cycle - start < 1000)
      read_reg(REG_WINDOW, data);
    if (int'(data[11:0]) != rx_next || int'(data[27:16]) != rx_next_highest)
      error($sformatf("bearer %0d window RX_Next %0d RX_Next_Highest %0d, expected %0d %0d",
                      bearer, data[11:0], data[27:16], rx_next, rx_next_highest));
    else if (cycle - start > 40)
      $display("  note: bearer %0d window reached %0d %0d only %0d cycles after the traffic settled", bearer,
               rx_next, rx_next_highest, cycle - start);
  endtask

  // directed cases from the reference model
  string op_kind[$];
  longint op_arg[$][10];

  task automatic load_case(string name);
    int fd;
    string word;
    string rest;
    int code;
    longint a[10];
    fd = $fopen({"tests/cases/", name, ".exp"}, "r");
    if (fd == 0) begin
      error({"cannot open tests/cases/", name, ".exp"});
      return;
    end
    op_kind.delete();
    op_arg.delete();
    for (int b = 0; b < 32; b++) expected_reports[b].delete();
    forever begin
      code = $fscanf(fd, "%s", word);
      if (code != 1) break;
      for (int i = 0; i < 10; i++) a[i] = 0;
      case (word)
        "#": code = $fgets(rest, fd);
        "cfg": begin
          code = $fscanf(fd, "%h %h", a[0], a[1]);
          op_kind.push_back(word);
          op_arg.push_back(a);
        end
        "seg": begin
          code = $fscanf(fd, "%d %d %d %d %d %d %d %d %h %h", a[0], a[1], a[2], a[3], a[4], a[5], a[6], a[7],
                         a[8], a[9]);
          op_kind.push_back(word);
          op_arg.push_back(a);
        end
        "wait", "budget", "ulready", "reest", "sync": begin
          code = $fscanf(fd, "%d", a[0]);
          op_kind.push_back(word);
          op_arg.push_back(a);
        end
        "status": begin
          code = $fscanf(fd, "%d %d", a[0], a[1]);
          op_kind.push_back(word);
          op_arg.push_back(a);
        end
        "window": begin
          code = $fscanf(fd, "%d %d %d", a[0], a[1], a[2]);
          op_kind.push_back(word);
          op_arg.push_back(a);
        end
        "reestwait": begin
          op_kind.push_back(word);
          op_arg.push_back(a);
        end
        "dlv": begin
          bit [63:0] d;
          code = $fscanf(fd, "%d %d %d %h %d", a[0], a[1], a[2], a[3], a[4]);
          d = make_delivery(int'(a[0]), int'(a[1]), int'(a[2]), a[3]);
          expected_count[d] = expected_count.exists(d) ? expected_count[d] + 1 : 1;
          expected_segment[d].push_back(int'(a[4]));
        end
        "pdu": begin
          Report r;
          bit [63:0] beat;
          r = new;
          code = $fscanf(fd, "%d %d", a[0], a[1]);
          for (int i = 0; i < a[1]; i++) begin
            code = $fscanf(fd, "%h", beat);
            r.beats.push_back(beat);
          end
          expected_reports[a[0]].push_back(r);
        end
        "rpdu": begin
          Report r;
          int count;
          int sn;
          r = new;
          r.relaxed = 1'b1;
          code = $fscanf(fd, "%d %d %d %d %d", a[0], r.op, r.ack_low, r.ack_high, count);
          for (int i = 0; i < count; i++) begin
            code = $fscanf(fd, "%d", sn);
            r.allowed[sn] = 1'b1;
          end
          code = $fscanf(fd, "%d", count);
          for (int i = 0; i < count; i++) begin
            code = $fscanf(fd, "%d", sn);
            r.required[sn] = 1'b1;
          end
          expected_reports[a[0]].push_back(r);
        end
        "cnt", "drops", "end": begin
          if (word == "cnt") code = $fscanf(fd, "%h %d %d", a[0], a[1], a[2]);
          if (word == "drops") code = $fscanf(fd, "%d", a[0]);
          op_kind.push_back(word);
          op_arg.push_back(a);
        end
        default: error({"unknown word in ", name, ".exp: ", word});
      endcase
    end
    $fclose(fd);
  endtask

  int case_reports_start = 0;
  longint sync_started = 0;

  function automatic longint settle_start();
    return sync_started;
  endfunction

  task automatic run_case(string name);
    bit reest_busy_seen;
    bit reest_running;
    int drops_expected;
    longint drops_seen;
    $display("case %s", name);
    directed = 1'b1;
    reports_allowed = 1'b0;
    core_reset();
    wait_ready();
    segment_accepted.delete();
    last_delivery.delete();
    status_cycle.delete();
    load_case(name);
    case_reports_start = reports_total;
    tick_cycles = 256;
    ul_budget = 16'hFFFF;
    reest_running = 1'b0;
    drops_expected = -1;
    for (int i = 0; i < op_kind.size(); i++) begin
      longint a[10];
      a = op_arg[i];
      case (op_kind[i])
        "cfg": begin
          write_reg(a[0][11:0], a[1][31:0]);
          if (a[0][11:0] == REG_TICK_DIV) tick_cycles = int'(a[1]) + 1;
        end
        "budget": begin
          @(negedge clk);
          budget_before = int'(ul_budget);
          budget_changed = cycle;
          ul_budget = a[0][15:0];
        end
        "seg": push_segment(int'(a[1]), make_desc(int'(a[2]), int'(a[3]), int'(a[4]), int'(a[5]), int'(a[6]),
                                                  int'(a[7]), a[8], int'(a[9])), int'(a[0]));
        "sync": begin
          sync_started = cycle;
          // Wait for every report the model has sent by now, since a long walk can outlast the idle time.
          settle();
          while (reports_total - case_reports_start < int'(a[0]) && cycle - settle_start() < 6000)
            @(negedge clk);
          if (reports_total - case_reports_start < int'(a[0]))
            error($sformatf("%s: %0d STATUS reports by now, the model sent %0d", name,
                            reports_total - case_reports_start, a[0]));
          settle();
        end
        "wait": cycles(int'(a[0]) * tick_cycles);
        "status": begin
          logic [1:0] resp;
          longint accepted;
          bit relaxed;
          relaxed = 1'b0;
          for (int b = 0; b < 32; b++)
            foreach (expected_reports[b][k])
              if (expected_reports[b][k].relaxed && expected_reports[b][k].op == int'(a[0])) relaxed = 1'b1;
          // A request during a re-establishment goes at once, while the drain holds.
          if (!relaxed && !reest_running) settle();
          write_reg(REG_BEARER_SEL, 32'(a[1]));
          axi_write(REG_CTRL, 32'h2, resp, accepted);
          status_cycle[int'(a[0])] = accepted - 4;
          if (reest_running) begin
            logic [31:0] data;
            read_reg(REG_REEST, data);
            if (!data[31]) error($sformatf("%s: status request not written while REEST bit 31 read 1", name));
          end
        end
        "ulready": begin
          @(negedge clk);
          ul_hold = a[0] == 0;
        end
        "reest": begin
          lanes_drain();
          reest_running = 1'b1;
          reest_busy_seen = 1'b0;
          fork
            write_reg(REG_REEST, 32'(a[0]));
          join_none
        end
        "reestwait": begin
          logic [31:0] data;
          int polls;
          cycles(4);
          cycles(4);
          polls = 0;
          do begin
            read_reg(REG_REEST, data);
            if (data[31]) reest_busy_seen = 1'b1;
            polls++;
          end while (data[31] && polls < 200);
          if (data[31]) error("REEST busy never cleared");
          $display("  re-establishment done, busy seen %0d, polls %0d", reest_busy_seen, polls);
          reest_running = 1'b0;
        end
        "window": begin
          settle();
          check_window(int'(a[0]), int'(a[1]), int'(a[2]));
        end
        "cnt": expect_counter(a[0][11:0], a[1], a[2], $sformatf("%03h", a[0][11:0]));
        "drops": drops_expected = int'(a[0]);
        "end": ;
        default: error({"unknown operation ", op_kind[i]});
      endcase
      if (op_kind[i] == "sync" && i + 1 < op_kind.size() && op_kind[i + 1] == "cnt") begin
        check_outstanding(name);
        for (int b = 0; b < 32; b++)
          if (expected_reports[b].size() > 0)
            error($sformatf("%s: %0d STATUS reports of bearer %0d not sent", name,
                            expected_reports[b].size(), b));
      end
    end
    if (drops_expected >= 0) begin
      logic [31:0] dup;
      logic [31:0] win;
      logic [31:0] con;
      read_reg(REG_CNT_DUPLICATE, dup);
      read_reg(REG_CNT_WINDOW, win);
      read_reg(REG_CNT_CONFLICT, con);
      drops_seen = longint'(dup) + longint'(win) + longint'(con);
      if (drops_seen != longint'(drops_expected))
        error($sformatf("%s: %0d segments dropped in the banks, expected %0d", name, drops_seen, drops_expected));
    end
    $display("  %s done at cycle %0d, %0d deliveries, %0d STATUS reports", name, cycle, delivered_total,
             reports_total);
    directed = 1'b0;
  endtask

  // STATUS reports taken on the uplink, logged at the rising edge for the directed cases
  bit [63:0] uplink_beats[$];
  bit [63:0] uplink_header[$];
  int uplink_first[$];
  longint uplink_cycle[$];
  bit [63:0] uplink_nacks[$];

  always @(posedge clk) begin
    if (rst_n && ul_valid && ul_ready) begin
      if (ul_last) begin
        uplink_header.push_back(ul_data);
        uplink_first.push_back(uplink_nacks.size());
        uplink_cycle.push_back(cycle);
        foreach (uplink_beats[i]) uplink_nacks.push_back(uplink_beats[i]);
        uplink_beats.delete();
      end else begin
        uplink_beats.push_back(ul_data);
      end
    end
  end

  function automatic void uplink_clear();
    uplink_beats.delete();
    uplink_header.delete();
    uplink_first.delete();
    uplink_cycle.delete();
    uplink_nacks.delete();
  endfunction

  function automatic bit uplink_matches(int index, bit [63:0] expected[$]);
    int n;
    n = int'(uplink_header[index][HB_COUNT +: 10]);
    if (n + 1 != expected.size()) return 1'b0;
    for (int i = 0; i < n; i++)
      if (uplink_nacks[uplink_first[index] + i] != expected[i]) return 1'b0;
    return uplink_header[index] == expected[n];
  endfunction

  function automatic string uplink_text(int index);
    string text;
    text = $sformatf("bearer %0d ACK_SN %0d", uplink_header[index][HB_BEARER +: 5],
                     uplink_header[index][HB_ACK_SN +: 12]);
    for (int i = 0; i < int'(uplink_header[index][HB_COUNT +: 10]); i++) begin
      bit [63:0] beat;
      beat = uplink_nacks[uplink_first[index] + i];
      text = {text, $sformatf(" NACK_SN %0d", beat[NB_SN +: 12])};
      if (beat[NB_E2]) text = {text, $sformatf(" SO %0d-%0d", beat[NB_SOSTART +: 16], beat[NB_SOEND +: 16])};
      if (beat[NB_E3]) text = {text, $sformatf(" range %0d", beat[NB_RANGE +: 8])};
    end
    return text;
  endfunction

  // re-establishments that meet a t-Reassembly expiry of the bearer
  localparam int EXPIRY_BEARER = 17;
  localparam int EXPIRY_OTHER = 18;

  // Start each trial from a core reset, so that the tick and the bearer visits keep
  // their phase and a spacing always meets the expiry at the same point. With a
  // hold_cycles of zero or more, another bearer's report is held by ul_ready until
  // that many cycles after the REEST write is issued.
  task automatic reest_expiry_trial(int epoch, int spacing, int hold_cycles);
    bit [63:0] old_report[$];
    longint last;
    longint written;
    longint lanes_back;
    longint start;
    logic [1:0] resp;
    string held;
    int bearer;
    bearer = EXPIRY_BEARER;
    core_reset();
    wait_ready();
    enable_all();
    write_reg(REG_TICK_DIV, 32'd15);
    write_reg(REG_T_REASSEMBLY, 32'd4);
    write_reg(REG_T_STATUS_PROHIBIT, 32'd2);
    uplink_clear();

    // report of the old state: NACK 5, NACK 6 from byte 49, ACK_SN 7
    old_report.push_back(64'(5) | (64'(1) << NB_E1));
    old_report.push_back(64'(6) | (64'(1) << NB_E2) | (64'(49) << NB_SOSTART) | (64'hFFFF << NB_SOEND));
    old_report.push_back(64'(bearer) | (64'(7) << HB_ACK_SN) | (64'(1) << HB_E1) | (64'(2) << HB_COUNT));

    // another bearer's report held by ul_ready
    held = "";
    if (hold_cycles >= 0) begin
      @(negedge clk);
      ul_hold = 1'b1;
      write_reg(REG_BEARER_SEL, 32'(EXPIRY_OTHER));
      write_reg(REG_CTRL, 32'h2);
      held = $sformatf(", another report held %0d cycles past the write", hold_cycles);
    end

    // SNs 0 to 4 whole, 5 never, 6 as bytes 0-11 and 12-48
    for (int sn = 0; sn < 5; sn++) push_sdu(sn % 4, bearer, sn, 1, epoch);
    push_segment(2, make_desc(bearer, 6, 1, 0, 12, 0, sdu_base(bearer, 6, epoch), 0), -1);
    push_segment(2, make_desc(bearer, 6, 3, 12, 37, 0, sdu_base(bearer, 6, epoch) + 12, 0), -1);
    lanes_drain();
    last = cycle;

    // write REEST, release the held report, and wait for the lanes
    while (cycle - last < spacing - 4) @(negedge clk);
    start = cycle;
    fork
      axi_write(REG_REEST, 32'(bearer), resp, written);
    join_none
    while (mac_ready == 4'hF && cycle - start < 40) @(negedge clk);
    if (hold_cycles >= 0) begin
      while (cycle - start < hold_cycles) @(negedge clk);
      ul_hold = 1'b0;
    end
    while (mac_ready != 4'hF && cycle - start < 3000) @(negedge clk);
    if (mac_ready != 4'hF) error("reest_expiry: lanes still held 3,000 cycles after the REEST write");
    lanes_back = cycle;
    cycles(200);
    $display("  REEST %0d cycles after the last segment%s, %0d STATUS reports", written - last, held,
             uplink_header.size());

    // Only the old report may go out, and only before the lanes come back.
    for (int k = 0; k < uplink_header.size(); k++) begin
      if (int'(uplink_header[k][HB_BEARER +: 5]) != bearer) continue;
      if (uplink_cycle[k] >= lanes_back)
        error($sformatf("reest_expiry: STATUS %s %0d cycles after the re-establishment", uplink_text(k),
                        uplink_cycle[k] - lanes_back));
      else if (!uplink_matches(k, old_report))
        error($sformatf("reest_expiry: STATUS %s before the re-establishment is not of the old state",
                        uplink_text(k)));
    end
    check_window(bearer, 0, 0);
    check_outstanding("reest_expiry");
  endtask

  task automatic test_reest_expiry();
    $display("case reest_expiry");
    reports_allowed = 1'b1;

    // the drain ends around the expiry, which the scan takes at the bearer's visit
    for (int k = 0; k < 8 * loop_scale; k++) reest_expiry_trial(k, 140 + 2 * k, -1);

    // the expiry's report waits behind another bearer's, and the drain ends as that one goes
    for (int k = 0; k < 8 * loop_scale; k++) reest_expiry_trial(k, 300, 14 + 4 * k);

    reports_allowed = 1'b0;
    $display("  reest_expiry done at cycle %0d, %0d deliveries, %0d STATUS reports", cycle, delivered_total,
             reports_total);
  endtask

  // start of a run: both resets, then the sweep
  task automatic power_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cycles(10);
    thru_start = cycle;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    cycles(4);
    wait_ready();
  endtask

  task automatic enable_all();
    write_reg(REG_BEARER_EN, 32'hFFFF_FFFF);
  endtask

  // sustained workload, four distinct banks a cycle, three segments an SDU
  task automatic test_workload();
    int rounds;
    int next_sn[4];
    longint start_cycle;
    longint end_cycle;
    int first_index;
    int last_index;
    int rate;
    longint whole_start;
    longint whole_count;
    watchdog_cycles = 12000;
    power_up();
    enable_all();
    rounds = 450 * loop_scale;
    for (int b = 0; b < 4; b++) next_sn[b] = 0;

    // queue the three-segment rounds, lane i takes banks k and k+4
    for (int r = 0; r < rounds; r++) begin
      int bearer;
      bearer = r % 4;
      for (int i = 0; i < 4; i++) begin
        int k;
        k = (i + r) % 4;
        push_sdu_pair(i, bearer, next_sn[bearer] + k, next_sn[bearer] + k + 4);
      end
      next_sn[bearer] = (next_sn[bearer] + 8) & 4095;
    end
    measure = 1'b1;
    lanes_drain();
    settle();
    measure = 1'b0;
    first_index = 1000;
    last_index = int'(accepted_cycle.size()) - 1000;
    start_cycle = accepted_cycle[first_index];
    end_cycle = accepted_cycle[last_index];
    rate = int'((longint'(last_index - first_index) * 1000 + (end_cycle - start_cycle) / 2) / (end_cycle - start_cycle));
    $display("FIGURE segments_per_kcycle %0d", rate);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    check_outstanding("workload");
    for (int b = 0; b < 4; b++) check_window(b, next_sn[b], next_sn[b]);
    for (int b = 0; b < 8 * loop_scale; b++) if (bank_accepts[b] == 0) error($sformatf("bank %0d took no segment", b));

    // whole SDUs only, limited by the two PDCP ports
    whole_start = cycle;
    whole_count = accepted_total;
    for (int r = 0; r < 250 * loop_scale; r++)
      for (int k = 0; k < 8 * loop_scale; k++) push_sdu(k % 4, 4 + r % 4, ((r / 4) * 8 + k) & 4095, 1, 0);
    lanes_drain();
    $display("whole SDUs: %0d segments per 1000 cycles", int'((accepted_total - whole_count) * 1000 /
             (cycle - whole_start)));
    settle();
    check_outstanding("whole SDUs");
    expect_counter(REG_CNT_ACCEPTED, accepted_total, accepted_total, "accepted");
    expect_counter(REG_CNT_DELIVERED, delivered_total, delivered_total, "delivered");
    expect_counter(REG_CNT_DUPLICATE, 0, 0, "duplicate");
    expect_counter(REG_CNT_WINDOW, 0, 0, "window");
    expect_counter(REG_CNT_CONFLICT, 0, 0, "conflict");
    expect_counter(REG_CNT_STATUS, 0, 0, "status");
  endtask

  task automatic push_pair(int lane, int bearer_low, int sn_low, int bearer_high, int sn_high, int epoch);
    bit [95:0] low[$];
    bit [95:0] high[$];
    int low_tag[$];
    int high_tag[$];
    push_sdu(lane, bearer_low, sn_low & 4095, 3, epoch);
    push_sdu(lane, bearer_high, sn_high & 4095, 3, epoch);
    // Interleave the two SDUs so that the lane alternates between its two banks.
    for (int k = 0; k < 3; k++) begin
      high.push_front(lane_queue[lane].pop_back());
      high_tag.push_front(lane_tag[lane].pop_back());
    end
    for (int k = 0; k < 3; k++) begin
      low.push_front(lane_queue[lane].pop_back());
      low_tag.push_front(lane_tag[lane].pop_back());
    end
    for (int k = 0; k < 3; k++) begin
      push_segment(lane, low[k], low_tag[k]);
      push_segment(lane, high[k], high_tag[k]);
    end
  endtask

  task automatic push_sdu_pair(int lane, int bearer, int sn_low, int sn_high);
    push_pair(lane, bearer, sn_low, bearer, sn_high, 0);
  endtask

  task automatic push_sdu_pair_epoch(int lane, int bearer, int sn_low, int sn_high, int epoch);
    push_pair(lane, bearer, sn_low, bearer, sn_high, epoch);
  endtask

  task automatic clear_lanes();
    for (int i = 0; i < 4; i++) begin
      lane_queue[i].delete();
      lane_tag[i].delete();
    end
    presenting = '0;
  endtask

  // Start MBIST from CTRL in MBIST mode and poll STATUS until the run is done.
  task automatic mbist_run(output logic [31:0] data, output longint start, output longint done_cycle);
    logic [1:0] resp;
    int polls;
    read_reg(REG_STATUS, data);
    if (!data[2]) error("STATUS does not show MBIST mode");
    axi_write(REG_CTRL, 32'h1, resp, start);
    polls = 0;
    do begin
      longint accepted;
      axi_read(REG_STATUS, data, resp, accepted);
      polls++;
    end while (!data[4] && polls < 2000);
    done_cycle = cycle;
    if (!data[4]) error("MBIST never finished");
  endtask

  // MBIST with traffic in flight, then with a stuck-at cell if one is given
  task automatic test_mbist();
    longint start;
    longint done_cycle;
    longint fall;
    logic [31:0] data;
    string faults;
    watchdog_cycles = 9000;
    power_up();
    enable_all();
    for (int r = 0; r < 40 * loop_scale; r++)
      for (int i = 0; i < 4; i++) push_sdu_pair(i, r % 4, (r / 4) * 8 + i, (r / 4) * 8 + i + 4);
    cycles(60);

    // enter MBIST mode with descriptors offered and deliveries pending
    @(negedge clk);
    mbist_mode = 1'b1;
    cycles(40);
    if (lane_queue[0].size() == 0) error("lanes empty when MBIST mode rose, no traffic in flight");
    mbist_run(data, start, done_cycle);
    if (!data[5]) error("MBIST reports a failure");
    $display("FIGURE mbist_cycles %0d", done_cycle - start);
    for (int m = 0; m < MACROS * loop_scale; m++) expect_reg(REG_MBIST_BASE + 12'(4 * m), 32'h0, $sformatf("macro %0d", m));

    // leave MBIST mode and offer a descriptor at once, which waits for the sweep
    clear_lanes();
    @(negedge clk);
    mbist_mode = 1'b0;
    fall = cycle;
    generated_sdu[generated_count] = make_delivery(9, 0, 64, sdu_base(9, 0, 1));
    push_segment(0, make_desc(9, 0, 0, 0, 64, 0, sdu_base(9, 0, 1), 0), -2 - generated_count);
    generated_count++;
    while (lane_queue[0].size() > 0 && cycle - fall < 600) @(negedge clk);
    if (cycle - fall < 256) error($sformatf("descriptor taken %0d cycles after MBIST mode fell", cycle - fall));
    wait_ready();

    // the SNs held before MBIST again, with other addresses, and new bearers
    for (int r = 0; r < 40 * loop_scale; r++)
      for (int i = 0; i < 4; i++) push_sdu_pair_epoch(i, r % 4, (r / 4) * 8 + i, (r / 4) * 8 + i + 4, 1);
    for (int r = 0; r < 24 * loop_scale; r++)
      for (int i = 0; i < 4; i++) push_sdu_pair(i, 10 + r % 2, (r / 2) * 8 + i, (r / 2) * 8 + i + 4);
    settle();
    check_outstanding("after MBIST");
    for (int b = 0; b < 4; b++) check_window(b, 80, 80);
    check_window(10, 96, 96);
    check_window(11, 96, 96);
    check_window(9, 1, 1);
    expect_counter(REG_CNT_CONFLICT, 0, 0, "conflict after MBIST");
    expect_counter(REG_CNT_DUPLICATE, 0, 0, "duplicate after MBIST");

    // run MBIST again on the stuck-at cells
    if ($value$plusargs("mem_fault=%s", faults)) mbist_faults(faults);
  endtask

  // field of a list
  function automatic string field(string text, int index, byte separator);
    int start;
    int count;
    start = 0;
    count = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == separator) begin
        if (count == index) return text.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    end
    return "";
  endfunction

  // decimal number, or -1
  function automatic int number(string text);
    if (text.len() == 0) return -1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") return -1;
    end
    return text.atoi();
  endfunction

  // MBIST_RESULT index of a macro path, or -1
  function automatic int fault_macro(string path);
    string roles[4];
    roles = '{"u_tag", "u_int_lo", "u_int_hi", "u_bitmap"};
    for (int r = 0; r < 2 * loop_scale; r++) begin
      if (has_text(path, $sformatf("u_rf%0d", r))) return MACROS - 2 + r;
    end
    for (int b = 0; b < BANKS * loop_scale; b++) begin
      for (int k = 0; k < 4; k++) begin
        if (has_text(path, $sformatf("u_bank%0d", b)) && has_text(path, roles[k])) return 4 * b + k;
      end
    end
    return -1;
  endfunction

  // MBIST on stuck-at cells
  // The macro models arm the cells from the same plusarg, so the test reads it
  // to know which macros must fail, at which word and when. MBIST runs once at
  // each time that a cell sticks or is released.
  task automatic mbist_faults(string list);
    int macro[$];
    int word[$];
    int from_ns[$];
    int until_ns[$];
    int times[$];
    longint start;
    longint done_cycle;
    logic [31:0] data;

    // read the faults
    for (int k = 0; field(list, k, ",") != ""; k++) begin
      string fault;
      fault = field(list, k, ",");
      macro.push_back(fault_macro(field(fault, 0, ":")));
      word.push_back(number(field(fault, 1, ":")));
      from_ns.push_back(number(field(fault, 4, ":")));
      until_ns.push_back((field(fault, 5, ":") == "") ? 0 : number(field(fault, 5, ":")));
      if (macro[k] < 0 || word[k] < 0 || from_ns[k] <= 0 || until_ns[k] < 0) begin
        error({"+mem_fault entry names no macro or lacks a word or time: ", fault});
        return;
      end
      $display("macro %0d: bit %s of word %0d stuck at %s from %0d ns%s", macro[k], field(fault, 2, ":"), word[k],
               field(fault, 3, ":"), from_ns[k], (until_ns[k] > 0) ? $sformatf(" to %0d ns", until_ns[k]) : "");
      times.push_back(from_ns[k]);
      if (until_ns[k] > 0) times.push_back(until_ns[k]);
    end
    times.sort();
    times = times.unique();

    foreach (times[t]) begin
      logic [31:0] expected[MACROS];
      int stuck;

      // A single stuck bit first fails at its own word, a 1 in the r0 of
      // March element 1 and a 0 in the r1 of element 2.
      stuck = 0;
      for (int m = 0; m < MACROS * loop_scale; m++) expected[m] = 32'h0;
      foreach (macro[k]) begin
        if (from_ns[k] <= times[t] && (until_ns[k] == 0 || until_ns[k] > times[t])) begin
          if (expected[macro[k]] != 32'h0) error($sformatf("two stuck-at cells in macro %0d", macro[k]));
          expected[macro[k]] = 32'h8000_0000 | 32'(word[k]);
          stuck++;
        end
      end

      // The previous part must end before the cells change, or the two would overlap.
      $display("previous part done at %0.1f ns, %0d stuck-at cells from %0d ns", $realtime, stuck, times[t]);
      if ($realtime >= times[t]) begin
        error($sformatf("previous part ran to %0.1f ns, past the fault time %0d ns", $realtime, times[t]));
        return;
      end

      // wait for the cells
      watchdog_cycles = int'(cycle) + int'((times[t] - $realtime) / period_ns) + 6000;
      while ($realtime < times[t]) @(negedge clk);

      // run MBIST from an idle block
      @(negedge clk);
      mbist_mode = 1'b1;
      cycles(40);
      mbist_run(data, start, done_cycle);
      $display("MBIST done after %0d cycles, STATUS %08h", done_cycle - start, data);
      if (data[3]) error("STATUS shows MBIST running after the run is done");
      if (data[5] && stuck > 0) error($sformatf("MBIST passes with %0d stuck-at cells", stuck));
      if (!data[5] && stuck == 0) error("MBIST fails with no stuck-at cell");
      if (done_cycle - start >= 3000) error($sformatf("MBIST took %0d cycles", done_cycle - start));

      // expect each faulty macro's first failing word and a pass elsewhere
      for (int m = 0; m < MACROS * loop_scale; m++)
        expect_reg(REG_MBIST_BASE + 12'(4 * m), expected[m], $sformatf("macro %0d at %0d ns", m, times[t]));

      // leave MBIST mode
      @(negedge clk);
      mbist_mode = 1'b0;
      wait_ready();
    end
  endtask

  // resets of each domain alone
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    longint previous_count;
    longint rise;
    longint dropped;
    watchdog_cycles = 12000;
    power_up();
    enable_all();
    write_reg(REG_T_REASSEMBLY, 32'h0000_0123);
    write_reg(REG_TICK_DIV, 32'h0000_0011);

    // partial SDUs held in the banks, then a core reset in mid-traffic
    for (int r = 0; r < 30 * loop_scale; r++)
      for (int i = 0; i < 4; i++) push_sdu_pair(i, 2 + r % 2, (r / 2) * 8 + i, (r / 2) * 8 + i + 4);
    for (int sn = 120; sn < 136 * loop_scale; sn++)
      push_segment(sn % 4, make_desc(2, sn, 1, 0, 50, 0, sdu_base(2, sn, 0), 0), -1);
    cycles(70);
    $display("core reset in mid-traffic");
    previous_count = thru_checked;
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        longint issued;
        issued = cycle;
        axi_read(REG_ID, data, resp, accepted);
        if (accepted - rst_rise_cycle < 256) error("AXI read taken during the core reset or sweep");
        if (data != ID_VALUE) error("ID wrong after the core reset");
      end
    join_none
    cycles(12);
    clear_lanes();
    rst_n = 1'b1;

    // a descriptor offered in the first cycle after the reset ends
    push_segment(1, make_desc(5, 0, 0, 0, 40, 0, sdu_base(5, 0, 0), 0), -1);
    rise = cycle;
    while (lane_queue[1].size() > 0 && cycle - rise < 600) @(negedge clk);
    if (lane_queue[1].size() > 0) error("descriptor offered after the core reset never taken");
    else if (cycle - rise < 256) error($sformatf("descriptor taken %0d cycles after the core reset", cycle - rise));
    if (thru_checked - previous_count < 200) error("through bus not checked across the core reset");
    while (axi_lock || axi_request_id.size() > 0) @(negedge clk);
    expect_counter(REG_CNT_DISABLED, 1, 1, "disabled after reset");
    expect_reg(REG_T_REASSEMBLY, 32'h10, "T_REASSEMBLY after core reset");

    // the same SNs again, with other addresses, must all be delivered
    enable_all();
    write_reg(REG_T_REASSEMBLY, 32'h0000_0123);
    write_reg(REG_TICK_DIV, 32'h0000_0011);
    for (int r = 0; r < 30 * loop_scale; r++)
      for (int i = 0; i < 4; i++) push_sdu_pair_epoch(i, 2 + r % 2, (r / 2) * 8 + i, (r / 2) * 8 + i + 4, 1);
    for (int sn = 120; sn < 136 * loop_scale; sn++) push_sdu(sn % 4, 2, sn, 3, 1);
    settle();
    check_outstanding("after core reset");
    check_window(2, 136, 136);
    check_window(3, 120, 120);
    expect_counter(REG_CNT_CONFLICT, 0, 0, "conflict after core reset");
    expect_counter(REG_CNT_DUPLICATE, 0, 0, "duplicate after core reset");

    // AXI reset alone in mid-traffic
    $display("AXI reset in mid-traffic");
    write_reg(REG_BEARER_SEL, 32'h7);
    for (int r = 0; r < 40 * loop_scale; r++)
      for (int i = 0; i < 4; i++) push_sdu_pair(i, 6 + r % 2, (r / 2) * 8 + i, (r / 2) * 8 + i + 4);
    cycles(30);
    previous_count = delivered_total;
    axi_drive_point();
    axi_rst_n = 1'b0;
    axi_quiet_ok = 1'b1;
    axi_sample_point();
    repeat (6) begin
      axi_sample_point();
      if (s_axi_awready || s_axi_arready || s_axi_wready) axi_quiet_ok = 1'b0;
      if (s_axi_bvalid || s_axi_rvalid) axi_quiet_ok = 1'b0;
    end
    if (!axi_quiet_ok) error("AXI port ready or responding during its reset");
    if (delivered_total == previous_count) error("core traffic stopped during the AXI reset");

    // a write in the first axi_clk cycle after the AXI reset ends
    axi_drive_point();
    axi_rst_n = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_T_STATUS_PROHIBIT;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0000_0055;
    s_axi_wstrb = 4'hF;
    axi_lock = 1'b1;
    begin
      bit aw_done;
      bit w_done;
      int waited;
      aw_done = 1'b0;
      w_done = 1'b0;
      waited = 0;
      while (!(aw_done && w_done) && waited < 100) begin
        axi_sample_point();
        if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
        axi_drive_point();
        if (aw_done) s_axi_awvalid = 1'b0;
        if (w_done) s_axi_wvalid = 1'b0;
        waited++;
      end
      s_axi_bready = 1'b1;
      waited = 0;
      do begin
        axi_sample_point();
        waited++;
      end while (!s_axi_bvalid && waited < 100);
      if (!s_axi_bvalid || s_axi_bresp != RESP_OKAY) error("write after the AXI reset not answered OKAY");
      axi_drive_point();
      s_axi_bready = 1'b0;
    end
    axi_lock = 1'b0;
    expect_reg(REG_T_STATUS_PROHIBIT, 32'h55, "write after the AXI reset");
    expect_reg(REG_T_REASSEMBLY, 32'h123, "configuration across the AXI reset");
    expect_reg(REG_TICK_DIV, 32'h11, "configuration across the AXI reset");
    expect_reg(REG_BEARER_EN, 32'hFFFF_FFFF, "configuration across the AXI reset");
    expect_reg(REG_BEARER_SEL, 32'h7, "configuration across the AXI reset");
    settle();
    check_outstanding("after AXI reset");
    check_window(6, 160, 160);
    check_window(7, 160, 160);
    read_reg(REG_CNT_DUPLICATE, data);
    dropped = longint'(data);
    if (dropped != 0) error("duplicates counted around the AXI reset");
  endtask

  // core resets of one to four cycles, and MBIST mode over held deliveries
  task automatic test_reset_pulses();
    watchdog_cycles = int'(cycle) + 16000;
    core_reset();
    wait_ready();
    for (int width = 1; width <= 4; width++) begin
      pulse_over_deliveries(width);
      for (int lead = 0; lead < 3; lead++) pulse_over_drops(width, 24 + lead);
    end
    mbist_over_deliveries();
  endtask

  // Change rst_n between clock edges, so that exactly WIDTH rising edges sample it low.
  task automatic core_pulse(int width);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    pdcp_hold = 1'b0;
    clear_lanes();
    repeat (width) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // Pulse rst_n and watch the PDCP ports from the fourth cycle to the end of the sweep.
  task automatic pulse_and_sweep(int width);
    int valid_cycles;
    longint taken_from;
    valid_cycles = 0;
    taken_from = delivered_total;
    fork
      core_pulse(width);
    join_none
    wait (!rst_n);
    for (int step = 0; step < 600; step++) begin
      @(negedge clk);
      if (step >= 4 && mac_ready == 4'hF) break;
      if (step == 4) begin
        clear_expected();
        taken_from = delivered_total;
      end
      if (step >= 4 && pdcp_valid != 0) valid_cycles++;
    end
    wait_ready();
    if (valid_cycles > 0)
      error($sformatf("pdcp_valid high in %0d cycles of the sweep after a core reset of %0d cycles", valid_cycles,
                      width));
    if (delivered_total != taken_from)
      error($sformatf("%0d deliveries taken in the sweep after a core reset of %0d cycles",
                      delivered_total - taken_from, width));
  endtask

  // deliveries held in the banks, then PDCP ready and a short reset
  task automatic pulse_over_deliveries(int width);
    $display("core reset of %0d cycles over held deliveries", width);
    enable_all();
    @(negedge clk);
    pdcp_hold = 1'b1;
    for (int sn = 0; sn < 40; sn++) push_sdu(sn % 4, 3, sn, 1, width % 4);
    lanes_drain();
    cycles(40);
    if (pdcp_valid != 2'b11) error("PDCP ports not both valid before the core reset");
    pulse_and_sweep(width);
  endtask

  // repeats of completed SNs on all lanes, then a short reset, then no traffic
  task automatic pulse_over_drops(int width, int lead);
    string names[8];
    names = '{"accepted", "malformed", "disabled", "duplicate", "window", "conflict", "delivered", "status"};
    $display("core reset of %0d cycles after %0d cycles of repeats", width, lead);
    enable_all();
    for (int sn = 0; sn < 32; sn++) push_sdu(sn % 4, 2, sn, 1, lead % 4);
    settle();
    for (int r = 0; r < 48; r++) begin
      for (int i = 0; i < 4; i++) begin
        int sn;
        sn = (4 * r + i) % 32;
        push_segment(i, make_desc(2, sn, 0, 0, 100, 0, sdu_base(2, sn, 0), 0), -1);
      end
    end
    cycles(lead);
    pulse_and_sweep(width);
    foreach (names[k])
      expect_counter(REG_CNT_ACCEPTED + 12'(4 * k), 0, 0,
                     $sformatf("%s after a core reset of %0d cycles", names[k], width));
  endtask

  // CNT_DELIVERED with both PDCP ports held, before and after MBIST mode discards them
  task automatic mbist_over_deliveries();
    longint base;
    $display("MBIST mode over deliveries held at the PDCP ports");
    core_reset();
    wait_ready();
    base = delivered_total;
    enable_all();
    @(negedge clk);
    pdcp_hold = 1'b1;
    for (int sn = 0; sn < 16; sn++) push_sdu(sn % 4, 4, sn, 1, 0);
    lanes_drain();
    cycles(40);

    // take a few, then hold both ports again
    pdcp_hold = 1'b0;
    cycles(2);
    pdcp_hold = 1'b1;
    cycles(40);
    if (pdcp_valid != 2'b11) error("PDCP ports not both valid before MBIST mode");
    expect_counter(REG_CNT_DELIVERED, delivered_total - base, delivered_total - base, "delivered with both ports held");

    // enter and leave MBIST mode with both ports valid
    @(negedge clk);
    mbist_mode = 1'b1;
    cycles(40);
    mbist_mode = 1'b0;
    pdcp_hold = 1'b0;
    wait_ready();
    expect_counter(REG_CNT_DELIVERED, delivered_total - base, delivered_total - base,
                   "delivered after MBIST mode discarded the held deliveries");
  endtask

  // register access rules
  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    watchdog_cycles = 6000;
    power_up();
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_BEARER_EN, 32'h0, "BEARER_EN reset");
    expect_reg(REG_T_REASSEMBLY, 32'h10, "T_REASSEMBLY reset");
    expect_reg(REG_T_STATUS_PROHIBIT, 32'h8, "T_STATUS_PROHIBIT reset");
    expect_reg(REG_TICK_DIV, 32'hFF, "TICK_DIV reset");
    expect_reg(REG_BEARER_SEL, 32'h0, "BEARER_SEL reset");
    expect_reg(REG_WINDOW, 32'h0, "WINDOW reset");
    for (int a = 'h40; a <= 'h5C; a += 4) expect_reg(12'(a), 32'h0, "counter reset");
    for (int m = 0; m < MACROS * loop_scale; m++) expect_reg(REG_MBIST_BASE + 12'(4 * m), 32'h0, "MBIST result reset");

    // read back what was written
    write_reg(REG_BEARER_EN, 32'hA5A5_0F0F);
    expect_reg(REG_BEARER_EN, 32'hA5A5_0F0F, "BEARER_EN");
    write_reg(REG_T_REASSEMBLY, 32'h0000_BEEF);
    expect_reg(REG_T_REASSEMBLY, 32'h0000_BEEF, "T_REASSEMBLY");
    write_reg(REG_T_STATUS_PROHIBIT, 32'h0000_1234);
    expect_reg(REG_T_STATUS_PROHIBIT, 32'h0000_1234, "T_STATUS_PROHIBIT");
    write_reg(REG_TICK_DIV, 32'h0000_0042);
    expect_reg(REG_TICK_DIV, 32'h0000_0042, "TICK_DIV");
    write_reg(REG_BEARER_SEL, 32'h0000_0013);
    expect_reg(REG_BEARER_SEL, 32'h0000_0013, "BEARER_SEL");

    // read-only writes are ignored, write-only reads give zero
    write_reg(REG_ID, 32'h1234_5678);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    write_reg(REG_CNT_ACCEPTED, 32'h55);
    expect_reg(REG_CNT_ACCEPTED, 32'h0, "counter after a write");
    expect_reg(REG_CTRL, 32'h0, "CTRL read");

    // unmapped addresses answer SLVERR and change nothing
    for (int k = 0; k < 6 * loop_scale; k++) begin
      logic [11:0] unmapped[6];
      logic [11:0] address;
      unmapped = '{12'h028, 12'h03C, 12'h060, 12'h0FC, 12'h188, 12'hFFC};
      address = unmapped[k];
      axi_read(address, data, resp, accepted);
      if (resp != RESP_SLVERR) error($sformatf("read of unmapped %03h answered %0d", address, resp));
      axi_write(address, 32'hFFFF_FFFF, resp, accepted);
      if (resp != RESP_SLVERR) error($sformatf("write of unmapped %03h answered %0d", address, resp));
    end
    expect_reg(REG_BEARER_EN, 32'hA5A5_0F0F, "BEARER_EN after unmapped writes");

    // a read and a write of one register in the same cycle: the read goes first
    read_and_write(REG_BEARER_EN, 32'h0000_FFFF, data);
    if (data != 32'hA5A5_0F0F) error($sformatf("read beside a write returned %h, expected the old value", data));
    expect_reg(REG_BEARER_EN, 32'h0000_FFFF, "BEARER_EN after the simultaneous write");

    // a segment of a disabled and of an enabled bearer
    push_segment(0, make_desc(16, 0, 0, 0, 10, 0, sdu_base(16, 0, 0), 0), -1);
    push_segment(1, make_desc(1, 0, 0, 0, 10, 0, sdu_base(1, 0, 0), 0), -2 - generated_count);
    generated_sdu[generated_count] = make_delivery(1, 0, 10, sdu_base(1, 0, 0));
    generated_count++;
    settle();
    check_outstanding("axi");
    expect_counter(REG_CNT_DISABLED, 1, 1, "disabled");
    expect_counter(REG_CNT_ACCEPTED, 1, 1, "accepted");
    expect_counter(REG_CNT_DELIVERED, 1, 1, "delivered");
  endtask

  task automatic read_and_write(input logic [11:0] address, input logic [31:0] value, output logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int waited;
    while (axi_lock || axi_request_id.size() > 0) @(negedge clk);
    axi_lock = 1'b1;
    axi_drive_point();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    {aw_done, w_done, ar_done, b_done, r_done} = '0;
    waited = 0;
    while (!(b_done && r_done) && waited < 200) begin
      axi_sample_point();
      if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      if (s_axi_arvalid && s_axi_arready) ar_done = 1'b1;
      if (s_axi_bvalid && !b_done) begin
        b_done = 1'b1;
        if (s_axi_bresp != RESP_OKAY) error("simultaneous write not OKAY");
      end
      if (s_axi_rvalid && !r_done) begin
        r_done = 1'b1;
        data = s_axi_rdata;
        if (s_axi_rresp != RESP_OKAY) error("simultaneous read not OKAY");
      end
      axi_drive_point();
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
      if (ar_done) s_axi_arvalid = 1'b0;
      if (b_done) s_axi_bready = 1'b0;
      if (r_done) s_axi_rready = 1'b0;
      waited++;
    end
    if (!(b_done && r_done)) error("simultaneous read and write never both answered");
    {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, s_axi_bready, s_axi_rready} = '0;
    axi_lock = 1'b0;
  endtask

  // one bank fed the segments of one SDU, which runs the two-cycle merge loop
  task automatic test_merge();
    int length;
    longint span;
    int n;
    watchdog_cycles = 6000;
    power_up();
    enable_all();
    for (int k = 0; k < 2; k++) begin
      int bank;
      bank = k == 0 ? 3 : 6;
      n = 48 * loop_scale;
      length = 0;
      for (int s = 0; s < n; s++) begin
        int si;
        si = s == 0 ? 1 : (s == n - 1 ? 2 : 3);
        push_segment(bank % 4, make_desc(4, bank, si, 16 * s, 16, 0, sdu_base(4, bank, 0) + 16 * s, 0),
                     s == n - 1 ? -2 - generated_count : -1);
      end
      generated_sdu[generated_count] = make_delivery(4, bank, 16 * n, sdu_base(4, bank, 0));
      generated_count++;
      accepted_cycle.delete();
      lanes_drain();
      span = accepted_cycle[n - 1] - accepted_cycle[n - 25];
      $display("bank %0d: last 24 segments of one SDU taken over %0d cycles", bank, span);
      if (span > 50) error($sformatf("bank %0d takes one segment of an SDU every %0.2f cycles", bank,
                                     real'(span) / 24.0));
      for (int s = n - 24; s < n; s++)
        if (accepted_cycle[s] - accepted_cycle[s - 1] < 1) error("two segments of one bank in one cycle");
    end

    // the same bank fed the segments in reverse order, each merged into the one before
    n = 40 * loop_scale;
    for (int s = n - 1; s >= 0; s--) begin
      int si;
      si = s == 0 ? 1 : (s == n - 1 ? 2 : 3);
      push_segment(1, make_desc(4, 13, si, 20 * s, 20, 0, sdu_base(4, 13, 0) + 20 * s, 0),
                   s == 0 ? -2 - generated_count : -1);
    end
    generated_sdu[generated_count] = make_delivery(4, 13, 20 * n, sdu_base(4, 13, 0));
    generated_count++;
    // alternate halves from both ends, which leaves one growing interval at each end
    n = 32 * loop_scale;
    for (int s = 0; s < n / 2; s++) begin
      int low;
      int high;
      low = s;
      high = n - 1 - s;
      push_segment(2, make_desc(4, 10, low == 0 ? 1 : 3, 8 * low, 8, 0, sdu_base(4, 10, 0) + 8 * low, 0), -1);
      push_segment(2, make_desc(4, 10, high == n - 1 ? 2 : 3, 8 * high, 8, 0, sdu_base(4, 10, 0) + 8 * high, 0),
                   s == n / 2 - 1 ? -2 - generated_count : -1);
    end
    generated_sdu[generated_count] = make_delivery(4, 10, 8 * n, sdu_base(4, 10, 0));
    generated_count++;
    settle();
    check_outstanding("merge");
    expect_counter(REG_CNT_CONFLICT, 0, 0, "conflict");
  endtask

  // whole SDUs at bank 0's limit while scans read its bitmap
  task automatic test_scan_flood();
    int flood;
    int bearers[$];
    int gaps[int];
    int lost;
    flood = 128 * loop_scale;
    watchdog_cycles = int'(cycle) + 4000;
    write_reg(REG_T_REASSEMBLY, 32'h0000_FFFF);
    for (int b = 0; b < 32 * loop_scale; b++) if (b != 4) bearers.push_back(b);

    // Queue SN 0 of every bearer first, whose RX_Next scans then read bank 0 all through
    // the flood, and make each bitmap row return only after 124 SDUs, so that parked
    // completions stay in the write buffer instead of being replaced.
    lane_accepted[0].delete();
    for (int i = 0; i < flood; i++) begin
      int sn;
      sn = 512 * ((i / bearers.size()) % 4) + 8 * (i / (4 * bearers.size()));
      push_sdu(0, bearers[i % bearers.size()], sn, 1, 0);
    end
    lanes_drain();

    // count the issue pairs lost once the input FIFO is full
    for (int k = 13; k < lane_accepted[0].size(); k++) begin
      int gap;
      gap = int'(lane_accepted[0][k] - lane_accepted[0][k - 1]);
      gaps[gap] = gaps.exists(gap) ? gaps[gap] + 1 : 1;
    end
    lost = 0;
    foreach (gaps[g]) if (g > 2) lost += gaps[g] * (g - 2) / 2;
    $display("scan flood: %0d issue pairs given up to the scanner in %0d SDUs", lost, flood);

    // A scanner request on a full write buffer costs exactly one issue pair, so lane 0 sees
    // gaps of two cycles and some of four, never a longer one.
    foreach (gaps[g])
      if (g > 4) error($sformatf("scan flood: bank 0 gave up %0d issue pairs in a row, %0d times", (g - 2) / 2, gaps[g]));
    if (lost == 0) error("scan flood: no issue pair given up, so scanner requests waited for the flood to end");

    settle();
    check_outstanding("scan flood");
    check_window(bearers[0], 1, 1537);
    check_window(bearers[bearers.size() - 1], 1, 1537);
  endtask

  // eight bearers, each one SDU at a time in three in-order segments
  task automatic test_inorder();
    int rounds;
    int sn[8];
    int first_index;
    int last_index;
    int rate;
    watchdog_cycles = 12000;
    power_up();
    enable_all();
    write_reg(REG_TICK_DIV, 32'd15);
    write_reg(REG_T_REASSEMBLY, 32'd8);
    rounds = 200 * loop_scale;
    for (int b = 0; b < 8 * loop_scale; b++) sn[b] = 0;
    accepted_cycle.delete();
    for (int r = 0; r < rounds + 8; r++) begin
      for (int i = 0; i < 4; i++) begin
        // Bearer b starts in round b, so the eight current SNs sit in eight banks.
        int low;
        int high;
        low = i;
        high = i + 4;
        if (r >= low && r < rounds + low && r >= high && r < rounds + high)
          push_pair(i, low, sn[low], high, sn[high], 0);
        else begin
          if (r >= low && r < rounds + low) push_sdu(i, low, sn[low], 3, 0);
          if (r >= high && r < rounds + high) push_sdu(i, high, sn[high], 3, 0);
        end
        if (r >= low && r < rounds + low) sn[low]++;
        if (r >= high && r < rounds + high) sn[high]++;
      end
    end
    lanes_drain();
    first_index = 300;
    last_index = int'(accepted_cycle.size()) - 300;
    rate = int'(longint'(last_index - first_index) * 1000 /
                (accepted_cycle[last_index] - accepted_cycle[first_index]));
    $display("in-order SDUs of eight bearers: %0d segments per 1000 cycles", rate);
    if (rate < 3000) error($sformatf("in-order traffic collapsed to %0d segments per 1000 cycles", rate));
    settle();
    cycles(8 * 16);
    check_outstanding("in-order");
    for (int b = 0; b < 8 * loop_scale; b++) check_window(b, rounds, rounds);
    expect_counter(REG_CNT_STATUS, 0, 0, "status");
  endtask

  // younger entries passing older ones whose bank has no credit
  task automatic test_younger_pass();
    int order[4];
    int next_sn;
    int errors_before;
    write_reg(REG_T_REASSEMBLY, 32'h0000_FFFF);

    // hold PDCP until bank 0 stops issuing and lane 0 waits on its credits
    @(negedge clk);
    pdcp_hold = 1'b1;
    for (int k = 0; k < 24 * loop_scale; k++) push_sdu(0, 24, 8 * k, 1, 0);
    wait_lane_stalled(0);

    // give lanes 1 to 3 an older entry for bank 0 each
    for (int lane = 1; lane < 4; lane++) push_sdu(lane, 24, 8 * (24 + lane), 1, 0);
    cycles(8);

    // Each bank's priority moves past the lane it served, so after lane 1 the lanes 3, 2
    // and 2 stand one, two and three places down the order. Every lane must take two
    // younger entries in turn past its stalled older one.
    order = '{1, 3, 2, 2};
    next_sn = 0;
    errors_before = errors;
    for (int bank = 1; bank < 8 * loop_scale; bank++) begin
      for (int step = 0; step < 4; step++) begin
        for (int k = 0; k < 2; k++) begin
          push_sdu(order[step], 25, 8 * next_sn + bank, 1, 0);
          next_sn = (next_sn + 1) % 8;
        end
        cycles(16);
        if (lane_queue[order[step]].size() != 0)
          error($sformatf("younger pass: lane %0d holds a younger entry for bank %0d behind one for stalled bank 0",
                          order[step], bank));
      end
    end
    if (errors == errors_before)
      $display("younger pass: lanes 1 to 3 reached banks 1 to 7 past their entries for stalled bank 0");

    @(negedge clk);
    pdcp_hold = 1'b0;
    settle();
    check_outstanding("younger pass");
  endtask

  task automatic wait_lane_stalled(int lane);
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      quiet = mac_ready[lane] ? 0 : quiet + 1;
    end
  endtask

  task automatic finish_run();
    cycles(4);
    $display("%0d segments accepted, %0d deliveries, %0d STATUS reports, %0d through-bus beats checked",
             accepted_total, delivered_total, reports_total, thru_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %s", test_name, first_error);
    $finish;
  endtask

  // Each run has a process of its own, which keeps every compiled coroutine small.
  bit test_ready = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int b = 0; b < 8 * loop_scale; b++) bank_accepts[b] = 0;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "mbist", "resets", "axi", "merge", "inorder", "window", "status",
                            "segments", "reest", "bank0", "backpressure"})) begin
      error({"unknown test ", test_name});
      finish_run();
    end
    test_ready = 1'b1;
  end

  initial begin
    wait (test_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "mbist") begin
      test_mbist();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "resets") begin
      test_resets();
      test_reset_pulses();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "axi") begin
      test_axi();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "merge") begin
      test_merge();
      test_scan_flood();
      finish_run();
    end
  end

  initial begin
    string names[$];
    wait (test_ready);
    case (test_name)
      "inorder": names = '{"inorder_hole"};
      "window": names = '{"window_wrap", "window_highest", "window_old", "window_scan", "window_edges",
                          "window_search", "window_jump_query", "window_jump_highest", "window_poll_laps",
                          "window_poll_full", "window_poll_spread", "window_poll_clears"};
      "status": names = '{"status_budget", "status_reassembly", "status_hole", "status_poll", "status_ranges",
                          "status_rescan", "status_cut", "status_discard", "status_repeat", "status_deferred",
                          "status_restart", "status_restart_walk", "status_behind", "status_poll_many",
                          "status_poll_between", "status_poll_pool", "status_poll_burst", "status_poll_bearers",
                          "status_poll_expiry"};
      "segments": names = '{"segments_overlap", "segments_conflict", "segments_checks", "segments_bounds",
                            "segments_intervals", "segments_gaps", "segments_covered", "segments_last_mark",
                            "segments_conflict_start"};
      "reest": names = '{"reest_fifo", "reest_partial", "reest_scan", "reest_quiet", "reest_request", "reest_poll"};
      "bank0": names = '{"bank0_flood", "bank0_buffer", "bank0_holes", "bank0_expiry"};
      "backpressure": names = '{"backpressure_mix"};
      default: names = {};
    endcase
    if (names.size() > 0) begin
      watchdog_cycles = 120000;
      if (test_name == "inorder") begin
        test_inorder();
        test_younger_pass();
      end else power_up();
      if (test_name == "backpressure") begin
        lane_gap_pct = 30;
        pdcp_stall_pct = 40;
        ul_stall_pct = 50;
      end
      foreach (names[k]) run_case(names[k]);
      if (test_name == "reest") test_reest_expiry();
      finish_run();
    end
  end

endmodule
