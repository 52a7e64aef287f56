-- Bank pipeline, cycle by cycle

const
  SNS: 8;
  WIN: 4;
  ROWSN: 2;
  ROWS: 4;
  SLOTS: 2;
  SEGS: 4;
  POLLS: 0;
  FIFO: 2;
  WBUF: 2;
  MARKS: 2;
  DLV: 3;

  -- Set a rule to false to see the case that it settles.
  RULE_FORWARD: true;
  RULE_BUFFER_AT_READ: true;
  RULE_READ_MERGE: true;
  RULE_CLEAR_CANCEL: true;
  RULE_SUPERSEDE: true;
  RULE_WAIT_FULL: true;
  RULE_SKIP_ISSUE: true;
  RULE_PENDING: true;
  RULE_CLEAR_EMPTY: true;
  RULE_CLEAR_MERGE: true;
  RULE_READ_MASK: true;
  RULE_FORWARD_MASK: true;

type
  sn_t: 0..SNS-1;
  dist_t: 0..SNS;
  row_t: 0..ROWS-1;
  bit_t: 0..ROWSN-1;
  slot_t: 0..SLOTS-1;
  seg_count_t: 0..SEGS;
  poll_count_t: 0..POLLS;
  kind_t: enum { FIRST, LAST, WHOLE };
  bits_t: array [bit_t] of boolean;
  scan_t: enum { SCAN_IDLE, SCAN_READ, SCAN_TWIN };

  seg_t: record
    valid: boolean;
    sn: sn_t;
    kind: kind_t;
    poll: boolean;
  end;

  tag_t: record
    valid: boolean;
    sn: sn_t;
    first: boolean;
    last: boolean;
  end;

  -- a segment in the pipeline with the tables as it saw them
  stage_t: record
    valid: boolean;
    sn: sn_t;
    kind: kind_t;
    poll: boolean;
    inwin: boolean;
    tag: tag_t;
    row: bits_t;
  end;

  wbuf_t: record
    valid: boolean;
    row: row_t;
    data: bits_t;
  end;

  fwd_t: record
    valid: boolean;
    slot: slot_t;
    tag: tag_t;
    rowvalid: boolean;
    row: row_t;
    data: bits_t;
  end;

  req_t: record
    valid: boolean;
    zero: boolean;
    row: row_t;
    mask: bits_t;
  end;

  rsp_t: record
    valid: boolean;
    data: bits_t;
  end;

  mark_t: record
    valid: boolean;
    row: row_t;
    bit: bit_t;
  end;

  sn_msg_t: record
    valid: boolean;
    sn: sn_t;
  end;

var
  odd: boolean;
  sent: seg_count_t;
  polls: poll_count_t;
  arrived_first: array [sn_t] of boolean;
  arrived_last: array [sn_t] of boolean;
  arrived_whole: array [sn_t] of boolean;
  delivered: array [sn_t] of boolean;
  polled: array [sn_t] of boolean;

  -- bitmap rows as the completions and clears so far define them
  logical: array [row_t] of bits_t;

  -- bank
  fifo: array [0..FIFO-1] of seg_t;
  tag: array [slot_t] of tag_t;
  bitmap: array [row_t] of bits_t;
  wbuf: array [0..WBUF-1] of wbuf_t;
  issue: stage_t;
  read: stage_t;
  m1: stage_t;
  m2: stage_t;
  fwd: fwd_t;
  op: req_t;
  rsp: rsp_t;
  mirror: sn_t;
  dlv: array [0..DLV-1] of sn_msg_t;
  marks: array [0..MARKS-1] of mark_t;
  skipped: boolean;

  -- bit clear between its read and write edges
  clearing: boolean;
  clear_scan: boolean;
  clear_row: row_t;
  clear_mask: bits_t;
  clear_data: bits_t;

  -- spine
  cmp: sn_msg_t;
  rx_next: sn_t;
  bcast: sn_msg_t;
  req: req_t;
  scan: scan_t;
  scan_row: row_t;
  scan_from: sn_t;
  scan_to: sn_t;
  pending: boolean;

function dist(low: sn_t; high: sn_t): dist_t;
begin
  return (high + SNS - low) % SNS;
end;

function in_window(base: sn_t; sn: sn_t): boolean;
begin
  return dist(base, sn) < WIN;
end;

function row_of(sn: sn_t): row_t;
begin
  return sn / ROWSN;
end;

function slot_of(sn: sn_t): slot_t;
begin
  return sn % SLOTS;
end;

-- The bit of SN + WIN, outside the window, holds the poll mark of SN.
function twin_of(sn: sn_t): sn_t;
begin
  return (sn + WIN) % SNS;
end;

function fifo_count(): 0..FIFO;
var n: 0..FIFO;
begin
  n := 0;
  for i: 0..FIFO-1 do
    if fifo[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function wbuf_count(): 0..WBUF;
var n: 0..WBUF;
begin
  n := 0;
  for i: 0..WBUF-1 do
    if wbuf[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function dlv_count(): 0..DLV;
var n: 0..DLV;
begin
  n := 0;
  for i: 0..DLV-1 do
    if dlv[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function inflight(): 0..4;
var n: 0..4;
begin
  n := 0;
  if issue.valid then n := n + 1; end;
  if read.valid then n := n + 1; end;
  if m1.valid then n := n + 1; end;
  if m2.valid then n := n + 1; end;
  return n;
end;

function masked(data: bits_t; mask: bits_t): bits_t;
var result: bits_t;
begin
  for k: bit_t do
    result[k] := data[k] & !mask[k];
  end;
  return result;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_tag(var t: tag_t);
begin
  undefine t;
  t.valid := false;
end;

-- bitmap row as a read sees it, a buffered write replacing the macro row
function row_view(r: row_t): bits_t;
var data: bits_t;
begin
  data := bitmap[r];
  for i: 0..WBUF-1 do
    if wbuf[i].valid & wbuf[i].row = r then
      data := wbuf[i].data;
    end;
  end;
  return data;
end;

function view_bit(r: row_t; k: bit_t): boolean;
var data: bits_t;
begin
  data := row_view(r);
  return data[k];
end;

procedure wbuf_put(r: row_t; data: bits_t);
var placed: boolean;
begin
  placed := false;
  if RULE_SUPERSEDE then
    for i: 0..WBUF-1 do
      if !placed & wbuf[i].valid & wbuf[i].row = r then
        wbuf[i].data := data;
        placed := true;
      end;
    end;
  end;
  for i: 0..WBUF-1 do
    if !placed & !wbuf[i].valid then
      wbuf[i].valid := true;
      wbuf[i].row := r;
      wbuf[i].data := data;
      placed := true;
    end;
  end;
  if !placed then
    error "write buffer overflow";
  end;
end;

procedure wbuf_drop(r: row_t);
begin
  for i: 0..WBUF-1 do
    if wbuf[i].valid & wbuf[i].row = r then
      undefine wbuf[i];
      wbuf[i].valid := false;
    end;
  end;
end;

procedure wbuf_pop();
begin
  if wbuf[0].valid then
    bitmap[wbuf[0].row] := wbuf[0].data;
    wbuf[0] := wbuf[1];
    undefine wbuf[1];
    wbuf[1].valid := false;
  else
    bitmap[wbuf[1].row] := wbuf[1].data;
    undefine wbuf[1];
    wbuf[1].valid := false;
  end;
end;

-- Read the row at this write edge and keep it for the write at the next one.
procedure start_clear(r: row_t; mask: bits_t; from_scan: boolean);
begin
  clearing := true;
  clear_scan := from_scan;
  clear_row := r;
  clear_mask := mask;
  clear_data := row_view(r);
end;

procedure end_clear();
begin
  clearing := false;
  undefine clear_scan;
  undefine clear_row;
  undefine clear_mask;
  undefine clear_data;
end;

procedure scan_read(r: row_t);
begin
  req.valid := true;
  req.zero := false;
  req.row := r;
  undefine req.mask;
end;

-- Clear the marks of the SNs that RX_Next passes in scan_row.
procedure scan_twin();
var at: sn_t;
begin
  req.valid := true;
  req.zero := true;
  req.row := row_of(twin_of(scan_row * ROWSN));
  for k: bit_t do
    at := scan_row * ROWSN + k;
    req.mask[k] := dist(rx_next, at) < dist(rx_next, scan_to);
  end;
end;

procedure finish_scan();
begin
  scan := SCAN_IDLE;
  undefine scan_row;
  undefine scan_from;
  undefine scan_to;
  if pending then
    pending := false;
    scan := SCAN_READ;
    scan_from := rx_next;
    scan_row := row_of(rx_next);
    scan_read(row_of(rx_next));
  end;
end;

function quiet(): boolean;
begin
  return fifo_count() = 0 & !issue.valid & !read.valid & !m1.valid & !m2.valid
    & wbuf_count() = 0 & !op.valid & !rsp.valid & dlv_count() = 0 & !cmp.valid
    & !bcast.valid & !req.valid & scan = SCAN_IDLE & !marks[0].valid & !clearing;
end;

-- One clock cycle. The environment offers a segment (or none) and PDCP
-- takes a delivery (or not).
ruleset offer: 0..6 do
ruleset kind: kind_t do
ruleset poll: boolean do
ruleset take: boolean do
  rule "clock"
    (offer = 6 -> (kind = FIRST & !poll))
    & (offer < 6 -> (sent < SEGS & fifo_count() < FIFO))
    & (poll -> polls < POLLS)
  ==>
  var sn: sn_t;
  var s: slot_t;
  var r: row_t;
  var t: tag_t;
  var data: bits_t;
  var done: boolean;
  var keep: boolean;
  var write_row: boolean;
  var merge: boolean;
  var park: boolean;
  var mark_new: boolean;
  var mark_sn: sn_t;
  var clear_now: boolean;
  var now_row: row_t;
  var now_mask: bits_t;
  var mask: bits_t;
  var blocked: boolean;
  var skip: boolean;
  var found: boolean;
  var at: sn_t;
  var next_m2: stage_t;
  var next_m1: stage_t;
  var next_read: stage_t;
  var next_fwd: fwd_t;
  var next_rsp: rsp_t;
  var next_cmp: sn_msg_t;
  var pushed: boolean;
  begin
    undefine next_fwd;
    next_fwd.valid := false;
    next_fwd.rowvalid := false;
    undefine next_rsp;
    next_rsp.valid := false;
    undefine next_cmp;
    next_cmp.valid := false;
    write_row := false;
    mark_new := false;
    clear_now := false;

    -- M2: merge, completion, writes at the end of this cycle
    if m2.valid then
      sn := m2.sn;
      s := slot_of(sn);
      r := row_of(sn);
      t := m2.tag;
      data := m2.row;
      done := false;
      keep := true;
      if m2.poll & m2.inwin & !data[sn % ROWSN] then
        mark_new := true;
        mark_sn := twin_of(sn);
        polled[sn] := true;
      end;
      if !m2.inwin | data[sn % ROWSN] then
        keep := false;
      elsif m2.kind = WHOLE then
        done := true;
        if t.valid & t.sn = sn then
          clear_tag(t);
        end;
      elsif t.valid & t.sn != sn then
        keep := false;
      else
        if !t.valid then
          t.valid := true;
          t.sn := sn;
          t.first := false;
          t.last := false;
        end;
        if m2.kind = FIRST then
          t.first := true;
        else
          t.last := true;
        end;
        if t.first & t.last then
          done := true;
          clear_tag(t);
        end;
      end;
      if done then
        if delivered[sn] then
          error "SDU delivered twice";
        end;
        if !arrived_whole[sn] & !(arrived_first[sn] & arrived_last[sn]) then
          error "SDU delivered before all its bytes arrived";
        end;
        delivered[sn] := true;
        data[sn % ROWSN] := true;
        logical[r][sn % ROWSN] := true;
        write_row := true;
        if dlv_count() = DLV then
          error "delivery FIFO overflow";
        end;
        pushed := false;
        for i: 0..DLV-1 do
          if !pushed & !dlv[i].valid then
            dlv[i].valid := true;
            dlv[i].sn := sn;
            pushed := true;
          end;
        end;
      end;
      if keep then
        tag[s] := t;
        next_fwd.valid := true;
        next_fwd.slot := s;
        next_fwd.tag := t;
      end;
      next_fwd.rowvalid := true;
      next_fwd.row := r;
      next_fwd.data := data;
      if !odd then
        error "M2 on an even cycle";
      end;
    end;

    -- bitmap port edge, a bit clear first, then marks, scanner operations,
    -- the completion and a buffered row
    if odd then
      if clearing then
        for k: bit_t do
          if clear_mask[k] & in_window(mirror, clear_row * ROWSN + k) then
            error "bit cleared inside the bank's window";
          end;
        end;
        merge := write_row & RULE_CLEAR_MERGE & r = clear_row;
        park := write_row & !merge;
        if merge then
          bitmap[clear_row] := masked(data, clear_mask);
        else
          bitmap[clear_row] := masked(clear_data, clear_mask);
        end;
        if park then
          wbuf_put(r, data);
        end;
        -- A row parked at this edge takes its entry before the clear cancels it.
        if RULE_CLEAR_CANCEL & !(park & r = clear_row) then
          wbuf_drop(clear_row);
        end;
        for k: bit_t do
          if clear_mask[k] then
            logical[clear_row][k] := false;
          end;
        end;
        if clear_scan then
          next_rsp.valid := true;
        end;
        clear_now := true;
        now_row := clear_row;
        now_mask := clear_mask;
        end_clear();
      elsif marks[0].valid & (!RULE_CLEAR_EMPTY | wbuf_count() = 0) then
        if write_row then
          wbuf_put(r, data);
        end;
        for k: bit_t do
          mask[k] := k = marks[0].bit;
        end;
        start_clear(marks[0].row, mask, false);
        marks[0] := marks[1];
        undefine marks[1];
        marks[1].valid := false;
      elsif op.valid & op.zero & !marks[0].valid & (!RULE_CLEAR_EMPTY | wbuf_count() = 0) then
        if write_row then
          wbuf_put(r, data);
        end;
        start_clear(op.row, op.mask, true);
        undefine op;
        op.valid := false;
      elsif op.valid & !op.zero & !marks[0].valid & (!RULE_WAIT_FULL | wbuf_count() < WBUF) then
        if write_row then
          wbuf_put(r, data);
        end;
        if RULE_READ_MERGE then
          next_rsp.data := row_view(op.row);
        else
          next_rsp.data := bitmap[op.row];
        end;
        next_rsp.valid := true;
        undefine op;
        op.valid := false;
      elsif write_row then
        bitmap[r] := data;
        if RULE_SUPERSEDE then
          wbuf_drop(r);
        end;
      elsif wbuf_count() > 0 then
        wbuf_pop();
      end;
    end;

    -- poll mark queued behind the head
    if mark_new then
      if marks[MARKS-1].valid then
        error "poll mark queue overflow";
      end;
      pushed := false;
      for i: 0..MARKS-1 do
        if !pushed & !marks[i].valid then
          marks[i].valid := true;
          marks[i].row := row_of(mark_sn);
          marks[i].bit := mark_sn % ROWSN;
          pushed := true;
        end;
      end;
    end;

    -- forward register loses the bits cleared now
    if clear_now & RULE_FORWARD_MASK & next_fwd.rowvalid then
      if next_fwd.row = now_row then
        next_fwd.data := masked(next_fwd.data, now_mask);
      end;
    end;

    -- M1 takes the forwarded slot and row of the segment ahead
    undefine next_m2;
    next_m2.valid := false;
    if m1.valid then
      next_m2 := m1;
      next_m2.inwin := in_window(mirror, m1.sn);
      if RULE_FORWARD then
        if fwd.valid then
          if fwd.slot = slot_of(m1.sn) then
            next_m2.tag := fwd.tag;
          end;
        end;
        if fwd.rowvalid then
          if fwd.row = row_of(m1.sn) then
            next_m2.row := fwd.data;
          end;
        end;
      end;
    end;

    -- macro outputs registered, a row read at the last edge losing the bits
    -- cleared now
    undefine next_m1;
    next_m1.valid := false;
    if read.valid then
      next_m1 := read;
      if clear_now & RULE_READ_MASK & row_of(read.sn) = now_row then
        next_m1.row := masked(read.row, now_mask);
      end;
    end;

    -- read edge of the issued segment
    undefine next_read;
    next_read.valid := false;
    if issue.valid then
      next_read := issue;
      next_read.tag := tag[slot_of(issue.sn)];
      if RULE_BUFFER_AT_READ then
        next_read.row := row_view(row_of(issue.sn));
      else
        next_read.row := bitmap[row_of(issue.sn)];
      end;
    end;

    m2 := next_m2;
    m1 := next_m1;
    read := next_read;
    if odd & issue.valid then
      error "issue on an odd cycle";
    end;
    clear_stage(issue);
    fwd := next_fwd;

    -- Issue on even cycles. Skip one pair while a scanner operation or a mark waits
    -- on the buffer, so that a write edge comes free, and every pair while a mark
    -- waits, so that marks never overrun the queue.
    if odd then
      if clearing then
        blocked := false;
      elsif marks[0].valid | (op.valid & op.zero) then
        blocked := wbuf_count() > 0;
      else
        blocked := op.valid & wbuf_count() = WBUF;
      end;
      skip := (RULE_SKIP_ISSUE & blocked & !skipped) | marks[0].valid;
      skipped := skip;
      if fifo[0].valid & dlv_count() + inflight() < DLV & !skip then
        issue.valid := true;
        issue.sn := fifo[0].sn;
        issue.kind := fifo[0].kind;
        issue.poll := fifo[0].poll;
        fifo[0] := fifo[1];
        undefine fifo[1];
        fifo[1].valid := false;
      end;
    end;

    -- segment offered by the crossbar
    if offer < 6 then
      sn := (rx_next + offer + SNS - 1) % SNS;
      sent := sent + 1;
      if poll then
        polls := polls + 1;
      end;
      if kind = FIRST then
        arrived_first[sn] := true;
      elsif kind = LAST then
        arrived_last[sn] := true;
      else
        arrived_whole[sn] := true;
      end;
      pushed := false;
      for i: 0..FIFO-1 do
        if !pushed & !fifo[i].valid then
          fifo[i].valid := true;
          fifo[i].sn := sn;
          fifo[i].kind := kind;
          fifo[i].poll := poll;
          pushed := true;
        end;
      end;
    end;

    -- scanner request registered into the bank
    if req.valid then
      if op.valid then
        error "second scanner request before the first is served";
      end;
      op := req;
      undefine req;
      req.valid := false;
    end;

    -- RX_Next broadcast reaches the mirror
    if bcast.valid then
      mirror := bcast.sn;
      undefine bcast;
      bcast.valid := false;
    end;

    -- Window scanner. A scan reads rows from RX_Next up to the first zero or the
    -- window end, then clears the marks of the passed SNs and broadcasts once.
    if cmp.valid then
      if scan != SCAN_IDLE then
        if RULE_PENDING then
          pending := true;
        end;
      elsif cmp.sn = rx_next then
        scan := SCAN_READ;
        scan_from := rx_next;
        scan_row := row_of(rx_next);
        scan_read(row_of(rx_next));
      end;
    end;
    if rsp.valid then
      if scan = SCAN_READ then
        found := false;
        for k: bit_t do
          at := scan_row * ROWSN + k;
          if !found & dist(scan_from, at) < ROWSN then
            if !in_window(rx_next, at) | !rsp.data[k] then
              found := true;
              scan_to := at;
            end;
          end;
        end;
        if !found then
          scan_row := (scan_row + 1) % ROWS;
          scan_from := scan_row * ROWSN;
          scan_read(scan_row);
        elsif scan_to = rx_next then
          finish_scan();
        else
          undefine scan_from;
          scan := SCAN_TWIN;
          scan_row := row_of(rx_next);
          scan_twin();
        end;
      elsif scan = SCAN_TWIN then
        if scan_row != row_of((scan_to + SNS - 1) % SNS) then
          scan_row := (scan_row + 1) % ROWS;
          scan_twin();
        else
          if bcast.valid then
            error "second broadcast before the first arrives";
          end;
          rx_next := scan_to;
          bcast.valid := true;
          bcast.sn := scan_to;
          finish_scan();
        end;
      else
        error "bitmap response that no request asked for";
      end;
    end;
    rsp := next_rsp;

    -- completion report from the delivery port
    cmp := next_cmp;
    if take & dlv[0].valid then
      cmp.valid := true;
      cmp.sn := dlv[0].sn;
      for i: 0..DLV-2 do
        dlv[i] := dlv[i+1];
      end;
      undefine dlv[DLV-1];
      dlv[DLV-1].valid := false;
    end;

    odd := !odd;
  end;
end;
end;
end;
end;

startstate "reset"
begin
  odd := false;
  sent := 0;
  polls := 0;
  for sn: sn_t do
    arrived_first[sn] := false;
    arrived_last[sn] := false;
    arrived_whole[sn] := false;
    delivered[sn] := false;
    polled[sn] := false;
  end;
  for i: 0..FIFO-1 do
    undefine fifo[i];
    fifo[i].valid := false;
  end;
  for s: slot_t do
    clear_tag(tag[s]);
  end;
  -- Rows outside the window hold marks, where a one means no poll.
  for r: row_t do
    for k: bit_t do
      bitmap[r][k] := !in_window(0, r * ROWSN + k);
      logical[r][k] := bitmap[r][k];
    end;
  end;
  for i: 0..WBUF-1 do
    undefine wbuf[i];
    wbuf[i].valid := false;
  end;
  clear_stage(issue);
  clear_stage(read);
  clear_stage(m1);
  clear_stage(m2);
  undefine fwd;
  fwd.valid := false;
  fwd.rowvalid := false;
  undefine op;
  op.valid := false;
  undefine rsp;
  rsp.valid := false;
  mirror := 0;
  for i: 0..DLV-1 do
    undefine dlv[i];
    dlv[i].valid := false;
  end;
  for i: 0..MARKS-1 do
    undefine marks[i];
    marks[i].valid := false;
  end;
  skipped := false;
  clearing := false;
  undefine clear_scan;
  undefine clear_row;
  undefine clear_mask;
  undefine clear_data;
  undefine cmp;
  cmp.valid := false;
  rx_next := 0;
  undefine bcast;
  bcast.valid := false;
  undefine req;
  req.valid := false;
  scan := SCAN_IDLE;
  undefine scan_row;
  undefine scan_from;
  undefine scan_to;
  pending := false;
end;

-- checks

invariant "RX_Next only passes delivered SDUs"
  forall sn: sn_t do
    sn < rx_next -> delivered[sn]
  end;

invariant "bitmap matches deliveries when quiet"
  quiet() ->
    forall sn: sn_t do
      in_window(rx_next, sn) -> bitmap[row_of(sn)][sn % ROWSN] = delivered[sn]
    end;

invariant "marks match polls when quiet"
  quiet() ->
    forall sn: sn_t do
      in_window(rx_next, sn) -> bitmap[row_of(twin_of(sn))][twin_of(sn) % ROWSN] = !polled[sn]
    end;

invariant "scanner settled when quiet"
  quiet() -> !delivered[rx_next];

-- The macro row with the buffered rows over it holds every bit completed since its
-- last clear and no bit cleared since its last completion.
invariant "no completed bit lost"
  forall r: row_t do
    forall k: bit_t do
      logical[r][k] -> view_bit(r, k)
    end
  end;

invariant "no cleared bit comes back"
  forall r: row_t do
    forall k: bit_t do
      !logical[r][k] -> !view_bit(r, k)
    end
  end;

liveness "pipeline drains"
  quiet();
