-- RLC AM receive messages

const
  SNS: 8;
  WIN: 4;
  BLK: 2;
  NBLK: 4;
  BANKS: 2;
  SDUS: 3;
  REESTS: 0;

  -- Segments of the first POLLS SDUs can carry a poll.
  POLLS: 0;
  START: 6;

  -- Set a rule to false to see the case that it settles.
  RULE_BELOW_RX_NEXT: true;
  RULE_LANE_WINDOW: true;
  RULE_RESCAN_BOTH: true;
  RULE_DRAIN: true;
  RULE_STOP_AT_HIGHEST: true;
  RULE_CLEAR_BEFORE_BROADCAST: true;
  RULE_MARKS_FIRST: true;
  RULE_NEXT_JUDGES: true;
  RULE_JUDGE_FROM_HIGHEST: true;
  RULE_SWEEP_MARKS: true;
  RULE_DROP_MARKS: true;

type
  sn_t: 0..SNS-1;
  dist_t: 0..SNS;
  abs_t: 0..SDUS-1;
  cnt_t: 0..SDUS;
  big_t: 0..SDUS+SNS+SNS;
  bank_t: 0..BANKS-1;
  blk_t: 0..NBLK-1;
  kind_t: enum { FIRST, LAST, WHOLE };
  scan_t: enum { SCAN_IDLE, SCAN_READ, SCAN_MARKS };
  goal_t: enum { NEXT, HIGHEST };
  walk_t: enum { WIDLE, WREAD, WSEND };

  seg_t: record
    valid: boolean;
    sn: sn_t;
    kind: kind_t;
    sdu: abs_t;
    poll: boolean;
  end;

  slot_t: record
    valid: boolean;
    sn: sn_t;
    first: boolean;
    last: boolean;
    sdu: abs_t;
  end;

  sn_msg_t: record
    valid: boolean;
    sn: sn_t;
  end;

  brsp_t: record
    valid: boolean;
    bit: boolean;
  end;

  hole_t: record
    valid: boolean;
    sn: sn_t;
    flag: boolean;
  end;

  gap_t: record
    valid: boolean;
    received: boolean;
    delivered: boolean;
  end;

  status_t: record
    valid: boolean;
    ack: sn_t;
    nacked: boolean;
    nack: sn_t;
  end;

var
  -- peer and lanes
  tx_next: cnt_t;
  tx_ack: cnt_t;
  delivered: array [abs_t] of boolean;
  reests: 0..REESTS;
  hold: boolean;
  rx_next_sdu: big_t;
  first_sn: sn_t;

  -- banks
  bank_q: array [bank_t] of seg_t;
  slot: array [bank_t] of slot_t;
  bitmap: array [sn_t] of boolean;
  mirror: array [bank_t] of sn_t;
  cmp_q: array [bank_t] of sn_msg_t;
  mark_q: array [bank_t] of sn_msg_t;
  rxn_q: array [bank_t] of sn_msg_t;
  brsp_q: array [bank_t] of brsp_t;
  gap_q: sn_msg_t;
  gap_rsp_q: brsp_t;

  -- window scanner
  rx_next: sn_t;
  rx_next_highest: sn_t;
  rx_highest_status: sn_t;
  trigger: sn_t;
  timer: boolean;
  hole_rx_next: boolean;
  hole_wait: boolean;
  start_wait: boolean;
  scan: scan_t;
  goal: goal_t;
  scan_from: sn_t;
  scan_blk: blk_t;
  scan_highest: sn_t;
  scan_to: sn_t;
  scan_passes: boolean;
  mark_found: boolean;
  scan_expiry: boolean;
  expiry_from: sn_t;
  req_next: boolean;
  req_highest: boolean;
  req_expiry: boolean;
  pending: boolean;

  -- STATUS builder
  walk: walk_t;
  walk_sn: sn_t;
  walk_end: sn_t;
  walk_nacked: boolean;
  walk_nack: sn_t;
  status_q: status_t;

  -- deferred polls as the standard keeps them, for the checks only
  deferred: array [sn_t] of boolean;

-- modular arithmetic
function dist(low: sn_t; high: sn_t): dist_t;
begin
  return (high + SNS - low) % SNS;
end;

function in_window(base: sn_t; sn: sn_t): boolean;
begin
  return dist(base, sn) < WIN;
end;

function sn_of(sdu: big_t): sn_t;
begin
  return (first_sn + sdu) % SNS;
end;

-- bitmap bit that holds the poll mark of an SN
function mark_of(sn: sn_t): sn_t;
begin
  return (sn + WIN) % SNS;
end;

-- SDU of an SN at or above the peer's TX_Next_Ack
function sdu_of(sn: sn_t): big_t;
begin
  return tx_ack + dist(sn_of(tx_ack), sn);
end;

function hole_of(s: slot_t): boolean;
begin
  return s.valid & s.last & !s.first;
end;

function expiry_in_hand(): boolean;
begin
  return req_expiry | scan_expiry | gap_q.valid | gap_rsp_q.valid;
end;

-- t-Reassembly stop and start rules
procedure evaluate_timer();
var up: dist_t;
begin
  -- Keep the event until the hole flag is known and no expiry is in hand.
  if hole_wait | expiry_in_hand() then
    start_wait := true;
    return;
  end;
  start_wait := false;
  up := dist(rx_next, rx_next_highest);
  if timer then
    if trigger = rx_next
       | (dist(rx_next, trigger) = 1 & !hole_rx_next)
       | dist(rx_next, trigger) > WIN then
      timer := false;
      undefine trigger;
    end;
  end;
  if !timer then
    if up > 1 | (up = 1 & hole_rx_next) then
      timer := true;
      trigger := rx_next_highest;
    end;
  end;
end;

procedure take_hole_report(sn: sn_t; flag: boolean);
begin
  if sn = rx_next then
    hole_rx_next := flag;
    hole_wait := false;
    evaluate_timer();
  end;
end;

procedure move_rx_next(sn: sn_t);
begin
  if sn != rx_next then
    rx_next_sdu := rx_next_sdu + dist(rx_next, sn);
    rx_next := sn;
    hole_wait := true;
    hole_rx_next := false;
    for b: bank_t do
      rxn_q[b].valid := true;
      rxn_q[b].sn := sn;
    end;
  end;
  if RULE_BELOW_RX_NEXT & dist(rx_next, rx_highest_status) > WIN then
    rx_highest_status := rx_next;
  end;
end;

procedure start_read(blk: blk_t);
begin
  scan := SCAN_READ;
  scan_blk := blk;
  for b: bank_t do
    brsp_q[b].valid := true;
    brsp_q[b].bit := bitmap[blk * BLK + b];
  end;
end;

-- poll marks of the SNs from scan_from up to scan_to
procedure start_marks(high: sn_t; passes: boolean);
begin
  scan := SCAN_MARKS;
  scan_to := high;
  scan_passes := passes;
  mark_found := false;
  scan_blk := scan_from / BLK;
end;

-- SN of a bank in the block being read
function in_block(b: bank_t): sn_t;
begin
  return scan_blk * BLK + b;
end;

-- marks that the scan judges
function marks_judged(sn: sn_t): boolean;
var low: sn_t;
begin
  if !scan_passes | (goal = NEXT & !RULE_NEXT_JUDGES) then
    return false;
  end;
  low := scan_highest;
  if goal = NEXT & !RULE_JUDGE_FROM_HIGHEST then
    low := scan_from;
  end;
  return dist(low, sn) < dist(low, scan_to);
end;

-- RX_Highest_Status passes the deferred polls from low up to high
procedure pass_polls(low: sn_t; high: sn_t; marked: boolean; expiry: boolean);
var passed: boolean;
begin
  passed := false;
  for x: sn_t do
    if deferred[x] & dist(low, x) < dist(low, high) then
      passed := true;
      deferred[x] := false;
    end;
  end;
  if passed & !marked & !expiry then
    error "RX_Highest_Status passed a deferred poll without a report";
  end;
  if marked & !passed then
    error "a poll mark triggered a report for no deferred poll";
  end;
end;

procedure finish_scan();
begin
  scan := SCAN_IDLE;
  undefine scan_from;
  undefine scan_blk;
  undefine scan_highest;
  undefine scan_to;
  scan_passes := false;
  mark_found := false;
  undefine goal;
  if pending then
    pending := false;
    req_next := true;
    if RULE_RESCAN_BOTH then
      req_highest := true;
    end;
  end;
end;

-- t-Reassembly restart against the current RX_Next_Highest
procedure restart_timer(hole: boolean);
var up: dist_t;
begin
  up := dist(rx_highest_status, rx_next_highest);
  if !timer & (up > 1 | (up = 1 & hole)) then
    timer := true;
    trigger := rx_next_highest;
  end;
  if start_wait then
    evaluate_timer();
  end;
end;

-- RX_Highest_Status found after an expiry
procedure after_expiry();
begin
  scan_expiry := false;
  undefine expiry_from;
  if dist(rx_highest_status, rx_next_highest) = 1
     & (rx_highest_status != rx_next | hole_wait) then
    gap_q.valid := true;
    gap_q.sn := rx_highest_status;
  else
    restart_timer(hole_rx_next);
  end;
end;

-- sweep of tables and bearer state, RX_Next at first
procedure sweep(first: sn_t);
begin
  for b: bank_t do
    undefine slot[b];
    slot[b].valid := false;
    mirror[b] := first;
    if RULE_DROP_MARKS then
      undefine mark_q[b];
      mark_q[b].valid := false;
    end;
  end;

  -- Write ones to the marks of the window, which mean no poll.
  for s: sn_t do
    bitmap[s] := RULE_SWEEP_MARKS & !in_window(first, s);
    deferred[s] := false;
  end;
  first_sn := first;
  rx_next := first;
  rx_next_sdu := 0;
  rx_next_highest := first;
  rx_highest_status := first;
  undefine trigger;
  timer := false;
  hole_rx_next := false;
  hole_wait := false;
  start_wait := false;
end;

procedure clear_peer();
begin
  tx_next := 0;
  tx_ack := 0;
  for a: abs_t do
    delivered[a] := false;
  end;
end;

function quiet(): boolean;
begin
  return scan = SCAN_IDLE & walk = WIDLE & !req_next & !req_highest & !req_expiry
    & !pending & !status_q.valid
    & forall b: bank_t do
        !bank_q[b].valid & !cmp_q[b].valid & !rxn_q[b].valid
        & !brsp_q[b].valid
      end
    & !gap_q.valid & !gap_rsp_q.valid;
end;

-- peer and lanes

ruleset a: abs_t do
  ruleset k: kind_t do
  ruleset p: boolean do
    -- Late copies reach back two SDUs, never past the window.
    rule "peer sends a segment"
      !hold & forall c: bank_t do !bank_q[c].valid end
      & a + 2 >= tx_ack & a + WIN >= rx_next_sdu & a <= tx_next
      & (a < tx_next | tx_next - tx_ack < WIN)
      & (!p | a < POLLS)
    ==>
    var sn: sn_t;
    var b: bank_t;
    begin
      if a = tx_next then
        tx_next := tx_next + 1;
      end;
      sn := sn_of(a);
      b := sn % BANKS;
      bank_q[b].valid := true;
      bank_q[b].sn := sn;
      bank_q[b].kind := k;
      bank_q[b].sdu := a;
      bank_q[b].poll := p;

      -- RX_Next_Highest from the lane report
      if !RULE_LANE_WINDOW | in_window(rx_next, sn) then
        if dist(rx_next, sn) >= dist(rx_next, rx_next_highest) then
          rx_next_highest := (sn + 1) % SNS;
        end;
      end;
    end;
  end;
  end;
end;

rule "peer takes a STATUS PDU"
  status_q.valid
==>
var ack: big_t;
var low: big_t;
var ahead: dist_t;
begin
  ahead := dist(sn_of(tx_ack), status_q.ack);
  if ahead > tx_next - tx_ack & ahead <= WIN then
    error "ACK_SN beyond the peer's TX_Next";
  end;
  ack := tx_ack;
  if ahead <= WIN then
    ack := tx_ack + ahead;
  end;
  low := ack;
  for a: abs_t do
    if a >= tx_ack & a < ack then
      if status_q.nacked & status_q.nack = sn_of(a) then
        if a < low then
          low := a;
        end;
      elsif !delivered[a] then
        error "STATUS acknowledges an SDU that was never delivered";
      end;
    end;
  end;
  tx_ack := low;
  undefine status_q;
  status_q.valid := false;
end;

-- banks

ruleset b: bank_t do
  -- A poll waits while the bank's mark queue is full.
  rule "bank merges a segment"
    bank_q[b].valid & !cmp_q[b].valid & !(bank_q[b].poll & mark_q[b].valid)
  ==>
  var sn: sn_t;
  var done: boolean;
  var placed: boolean;
  begin
    sn := bank_q[b].sn;
    done := false;
    placed := false;
    if !in_window(mirror[b], sn) | bitmap[sn] then
      -- outside the window or duplicate
    elsif bank_q[b].kind = WHOLE then
      done := true;
      placed := true;
      if slot[b].valid & slot[b].sn = sn then
        undefine slot[b];
        slot[b].valid := false;
      end;
    elsif slot[b].valid & slot[b].sn != sn then
      -- slot conflict, which the start rule counts as placed
      placed := true;
    elsif slot[b].valid & ((bank_q[b].kind = FIRST & slot[b].first)
                           | (bank_q[b].kind = LAST & slot[b].last)) then
      -- bytes held, no new last mark
    else
      placed := true;
      if !slot[b].valid then
        slot[b].valid := true;
        slot[b].sn := sn;
        slot[b].first := false;
        slot[b].last := false;
        slot[b].sdu := bank_q[b].sdu;
      end;
      if slot[b].sdu != bank_q[b].sdu then
        error "segments of two SDUs merged in one slot";
      end;
      if bank_q[b].kind = FIRST then
        slot[b].first := true;
      else
        slot[b].last := true;
      end;
      if slot[b].first & slot[b].last then
        done := true;
        undefine slot[b];
        slot[b].valid := false;
      elsif sn = mirror[b] then
        take_hole_report(sn, hole_of(slot[b]));
      end;
    end;
    if done then
      if delivered[bank_q[b].sdu] then
        error "SDU delivered twice";
      end;
      delivered[bank_q[b].sdu] := true;
      bitmap[sn] := true;
      cmp_q[b].valid := true;
      cmp_q[b].sn := sn;
    end;

    -- start rule on the verdict
    if placed then
      evaluate_timer();
    end;

    -- Mark every kept poll. A poll below RX_Highest_Status or on a discarded segment
    -- is reported at once, which leaves no state in the model.
    if placed & bank_q[b].poll then
      mark_q[b].valid := true;
      mark_q[b].sn := sn;
      if !in_window(rx_next, sn) then
        error "kept segment outside the scanner's window";
      end;
      if dist(rx_next, sn) >= dist(rx_next, rx_highest_status) then
        deferred[sn] := true;
      end;
    end;
    undefine bank_q[b];
    bank_q[b].valid := false;
  end;

  rule "bank takes an RX_Next broadcast"
    rxn_q[b].valid
  ==>
  var sn: sn_t;
  begin
    sn := rxn_q[b].sn;
    mirror[b] := sn;
    if sn % BANKS = b then
      take_hole_report(sn, hole_of(slot[b]));
    end;
    undefine rxn_q[b];
    rxn_q[b].valid := false;
  end;

  -- window scanner inputs

  rule "scanner takes a completion"
    cmp_q[b].valid
  ==>
  var sn: sn_t;
  begin
    sn := cmp_q[b].sn;
    if scan != SCAN_IDLE then
      pending := true;
    else
      if sn = rx_next then
        req_next := true;
      end;
      if sn = rx_highest_status then
        req_highest := true;
      end;
    end;
    undefine cmp_q[b];
    cmp_q[b].valid := false;
  end;

  rule "bank answers a restart gap read"
    gap_q.valid & gap_q.sn % BANKS = b
  ==>
  begin
    gap_rsp_q.valid := true;
    gap_rsp_q.bit := slot[b].valid & slot[b].sn = gap_q.sn & hole_of(slot[b]);
    undefine gap_q;
    gap_q.valid := false;
  end;

  rule "stray block response"
    brsp_q[b].valid & scan != SCAN_READ
  ==>
  begin
    error "block response that no request asked for";
  end;

  rule "bank writes a poll mark"
    mark_q[b].valid
  ==>
  var mark: sn_t;
  begin
    mark := mark_of(mark_q[b].sn);
    if in_window(mirror[b], mark) then
      error "poll mark written inside the bank's window";
    end;
    bitmap[mark] := false;
    undefine mark_q[b];
    mark_q[b].valid := false;
  end;

end;

-- window scanner

rule "scanner starts a scan"
  scan = SCAN_IDLE & (req_next | req_highest | req_expiry)
==>
begin
  if req_next then
    req_next := false;
    goal := NEXT;
    scan_from := rx_next;
  elsif req_expiry then
    req_expiry := false;
    scan_expiry := true;
    goal := HIGHEST;
    if dist(rx_next, expiry_from) > dist(rx_next, rx_highest_status) then
      scan_from := expiry_from;
    else
      scan_from := rx_highest_status;
    end;
  else
    req_highest := false;
    goal := HIGHEST;
    scan_from := rx_highest_status;
  end;
  scan_highest := rx_highest_status;
  start_read(scan_from / BLK);
end;

rule "scanner ends a block read"
  scan = SCAN_READ & forall b: bank_t do brsp_q[b].valid end
==>
var found: boolean;
var at: sn_t;
var bit: boolean;
var sn: sn_t;
var next_base: sn_t;
var passes: boolean;
begin
  found := false;
  for i: 0..BLK-1 do
    sn := scan_blk * BLK + i;
    bit := brsp_q[sn % BANKS].bit;
    if RULE_BELOW_RX_NEXT & !in_window(rx_next, sn) then
      bit := true;
    end;
    if RULE_STOP_AT_HIGHEST & in_window(rx_next, sn)
       & dist(rx_next, sn) >= dist(rx_next, rx_next_highest) then
      bit := false;
    end;
    if RULE_STOP_AT_HIGHEST & sn = rx_next_highest then
      bit := false;
    end;
    if !found & dist(scan_from, sn) < BLK & !bit then
      found := true;
      at := sn;
    end;
  end;
  for b: bank_t do
    undefine brsp_q[b];
    brsp_q[b].valid := false;
  end;
  next_base := ((scan_blk + 1) % NBLK) * BLK;
  if !found then
    scan_from := next_base;
    start_read(next_base / BLK);
  elsif goal = NEXT then
    scan_from := rx_next;
    if at = rx_next then
      move_rx_next(at);
      finish_scan();
    else
      -- RX_Next passes RX_Highest_Status
      passes := dist(rx_next, rx_highest_status) < dist(rx_next, at);
      if !RULE_CLEAR_BEFORE_BROADCAST then
        move_rx_next(at);
      end;
      start_marks(at, passes);
    end;
  elsif scan_expiry then
    -- An expiry reports anyway, so it reads no marks.
    rx_highest_status := at;
    if RULE_BELOW_RX_NEXT & dist(rx_next, rx_highest_status) > WIN then
      rx_highest_status := rx_next;
    end;
    pass_polls(scan_highest, at, false, true);
    after_expiry();
    finish_scan();
  else
    scan_from := scan_highest;
    if at = scan_from then
      finish_scan();
    else
      start_marks(at, true);
    end;
  end;
end;

-- Each bank serves the request after the last broadcast and the marks queued in it.
-- The banks hold disjoint bits, so they answer in one step.
rule "scanner reads the marks of a block"
  scan = SCAN_MARKS
  & forall b: bank_t do !rxn_q[b].valid & (!RULE_MARKS_FIRST | !mark_q[b].valid) end
==>
var last: blk_t;
var sn: sn_t;
var mark: sn_t;
begin
  for b: bank_t do
    sn := in_block(b);
    mark := mark_of(sn);
    if marks_judged(sn) & !bitmap[mark] then
      mark_found := true;
    end;

    -- clear the received bits of the SNs entering the window
    if goal = NEXT & dist(scan_from, sn) < dist(scan_from, scan_to) then
      if in_window(mirror[b], mark) then
        error "mark cleared inside the bank's window";
      end;
      bitmap[mark] := false;
    end;
  end;
  last := ((scan_to + SNS - 1) % SNS) / BLK;
  if scan_blk != last then
    scan_blk := (scan_blk + 1) % NBLK;
  elsif goal = NEXT then
    if RULE_CLEAR_BEFORE_BROADCAST then
      move_rx_next(scan_to);
    end;
    if scan_passes then
      pass_polls(scan_highest, scan_to, mark_found, false);
    end;
    finish_scan();
  else
    rx_highest_status := scan_to;
    pass_polls(scan_highest, scan_to, mark_found, false);
    finish_scan();
  end;
end;

rule "scanner takes the restart answer"
  gap_rsp_q.valid
==>
var hole: boolean;
begin
  hole := gap_rsp_q.bit;
  undefine gap_rsp_q;
  gap_rsp_q.valid := false;
  restart_timer(hole);
end;

rule "t-Reassembly expires"
  timer & !expiry_in_hand() & scan = SCAN_IDLE
==>
begin
  timer := false;
  expiry_from := trigger;
  undefine trigger;
  req_expiry := true;
end;

-- STATUS builder

rule "STATUS is requested"
  walk = WIDLE & !hold & !status_q.valid
==>
begin
  walk := WREAD;
  walk_sn := rx_next;
  walk_end := rx_highest_status;
  walk_nacked := false;
  undefine walk_nack;
end;

-- A gap read, one SN a step
rule "STATUS builder reads an SN"
  walk = WREAD & walk_sn != walk_end
==>
var sdu: big_t;
var missing: boolean;
var delivered_now: boolean;
begin
  missing := !bitmap[walk_sn];
  delivered_now := true;
  if in_window(rx_next, walk_sn) then
    sdu := rx_next_sdu + dist(rx_next, walk_sn);
    delivered_now := false;
    if sdu < SDUS then
      delivered_now := delivered[sdu];
    end;
  elsif RULE_BELOW_RX_NEXT then
    missing := false;
  end;
  if missing then
    if delivered_now then
      error "STATUS reports a delivered SDU as missing";
    end;
    if walk_nacked then
      walk_end := walk_sn;
      walk := WSEND;
    else
      walk_nacked := true;
      walk_nack := walk_sn;
    end;
  end;
  if walk = WREAD then
    walk_sn := (walk_sn + 1) % SNS;
    if walk_sn = walk_end then
      walk := WSEND;
    end;
  end;
end;

rule "STATUS builder ends the walk"
  (walk = WSEND | (walk = WREAD & walk_sn = walk_end)) & !status_q.valid
==>
begin
  status_q.valid := true;
  status_q.ack := walk_end;
  status_q.nacked := walk_nacked;
  if walk_nacked then
    status_q.nack := walk_nack;
  end;
  walk := WIDLE;
  undefine walk_sn;
  undefine walk_end;
  walk_nacked := false;
  undefine walk_nack;
end;

-- re-establishment

rule "re-establishment is commanded"
  !hold & reests < REESTS
==>
begin
  hold := true;
  reests := reests + 1;
end;

rule "re-establishment sweeps the bearer"
  hold & (!RULE_DRAIN | quiet())
==>
begin
  sweep(0);
  clear_peer();
  hold := false;
end;

startstate "reset"
begin
  clear_peer();
  reests := 0;
  hold := false;
  for b: bank_t do
    undefine bank_q[b];
    bank_q[b].valid := false;
    undefine cmp_q[b];
    cmp_q[b].valid := false;
    undefine rxn_q[b];
    rxn_q[b].valid := false;
    undefine brsp_q[b];
    brsp_q[b].valid := false;
    undefine mark_q[b];
    mark_q[b].valid := false;
  end;
  undefine gap_q;
  gap_q.valid := false;
  undefine gap_rsp_q;
  gap_rsp_q.valid := false;
  walk_nacked := false;
  undefine walk_nack;

  -- Start where the peer's SNs wrap round, with the bitmap as RX_Next left it there.
  sweep(START);
  scan := SCAN_IDLE;
  undefine goal;
  undefine scan_from;
  undefine scan_blk;
  undefine scan_highest;
  undefine scan_to;
  scan_passes := false;
  mark_found := false;
  scan_expiry := false;
  undefine expiry_from;
  req_next := false;
  req_highest := false;
  req_expiry := false;
  pending := false;
  walk := WIDLE;
  undefine walk_sn;
  undefine walk_end;
  undefine status_q;
  status_q.valid := false;
end;

-- checks

invariant "window order"
  dist(rx_next, rx_highest_status) <= dist(rx_next, rx_next_highest)
  & dist(rx_next, rx_next_highest) <= WIN;

invariant "no received bit at or above RX_Next_Highest"
  forall i: 0..WIN-1 do
    i >= dist(rx_next, rx_next_highest) -> !bitmap[(rx_next + i) % SNS]
  end;

invariant "every SDU below RX_Next delivered"
  rx_next_sdu <= tx_next
  & forall a: abs_t do
      a < rx_next_sdu -> delivered[a]
    end;

invariant "bitmap matches deliveries inside the window"
  forall i: 0..WIN-1 do
    (rx_next_sdu + i < SDUS -> bitmap[(rx_next + i) % SNS] = delivered[rx_next_sdu + i])
    & (rx_next_sdu + i >= SDUS -> !bitmap[(rx_next + i) % SNS])
  end;

-- A mark still queued in its bank counts as written.
invariant "marks match the deferred polls"
  scan = SCAN_IDLE ->
    forall s: sn_t do
      (in_window(rx_next, s) & dist(rx_next, s) >= dist(rx_next, rx_highest_status))
      -> deferred[s] = (!bitmap[mark_of(s)]
                        | (mark_q[s % BANKS].valid & mark_q[s % BANKS].sn = s))
    end;

invariant "scanner settled when quiet"
  quiet() ->
    ((rx_next_sdu < SDUS -> !delivered[rx_next_sdu])
     & (rx_next_sdu + dist(rx_next, rx_highest_status) < SDUS
        -> !delivered[rx_next_sdu + dist(rx_next, rx_highest_status)]));

invariant "hole flag right when quiet"
  (quiet() & !hole_wait & dist(rx_next, rx_next_highest) = 1)
  -> hole_rx_next = hole_of(slot[rx_next % BANKS]);

liveness "every SDU acknowledged"
  tx_ack = SDUS & quiet();
