-- Bank pipeline, cycle by cycle

const
  SNS: 8;
  WIN: 4;
  ROWSN: 2;
  ROWS: 4;
  SLOTS: 2;
  SEGS: 4;
  FIFO: 2;
  WBUF: 2;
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

type
  sn_t: 0..SNS-1;
  dist_t: 0..SNS;
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  seg_count_t: 0..SEGS;
  kind_t: enum { FIRST, LAST, WHOLE };
  bits_t: array [0..ROWSN-1] of boolean;
  scan_t: enum { SCAN_IDLE, SCAN_READ, SCAN_CLEAR };

  seg_t: record
    valid: boolean;
    sn: sn_t;
    kind: kind_t;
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
  end;

  rsp_t: record
    valid: boolean;
    data: bits_t;
  end;

  sn_msg_t: record
    valid: boolean;
    sn: sn_t;
  end;

var
  odd: boolean;
  sent: seg_count_t;
  arrived_first: array [sn_t] of boolean;
  arrived_last: array [sn_t] of boolean;
  arrived_whole: array [sn_t] of boolean;
  delivered: array [sn_t] of boolean;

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

  -- spine
  cmp: sn_msg_t;
  rx_next: sn_t;
  bcast: sn_msg_t;
  req: req_t;
  scan: scan_t;
  scan_row: row_t;
  scan_from: sn_t;
  resume: boolean;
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

function zero_row(): bits_t;
var data: bits_t;
begin
  for k: 0..ROWSN-1 do
    data[k] := false;
  end;
  return data;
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

-- bitmap row as a read sees it, with buffered writes merged
function row_view(r: row_t): bits_t;
var data: bits_t;
begin
  data := bitmap[r];
  for i: 0..WBUF-1 do
    if wbuf[i].valid & wbuf[i].row = r then
      for k: 0..ROWSN-1 do
        data[k] := data[k] | wbuf[i].data[k];
      end;
    end;
  end;
  return data;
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

procedure finish_scan();
begin
  scan := SCAN_IDLE;
  undefine scan_row;
  undefine scan_from;
  resume := false;
  if pending then
    pending := false;
    scan := SCAN_READ;
    scan_from := rx_next;
    scan_row := row_of(rx_next);
    req.valid := true;
    req.zero := false;
    req.row := row_of(rx_next);
  end;
end;

function quiet(): boolean;
begin
  return fifo_count() = 0 & !issue.valid & !read.valid & !m1.valid & !m2.valid
    & wbuf_count() = 0 & !op.valid & !rsp.valid & dlv_count() = 0 & !cmp.valid
    & !bcast.valid & !req.valid & scan = SCAN_IDLE;
end;

-- One clock cycle. The environment offers a segment (or none) and PDCP
-- takes a delivery (or not).
ruleset offer: 0..6 do
ruleset kind: kind_t do
ruleset take: boolean do
  rule "clock"
    (offer = 6 -> kind = FIRST)
    & (offer < 6 -> (sent < SEGS & fifo_count() < FIFO))
  ==>
  var sn: sn_t;
  var s: slot_t;
  var r: row_t;
  var t: tag_t;
  var data: bits_t;
  var done: boolean;
  var keep: boolean;
  var write_row: boolean;
  var found: boolean;
  var at: sn_t;
  var bit: boolean;
  var next_m2: stage_t;
  var next_m1: stage_t;
  var next_read: stage_t;
  var next_fwd: fwd_t;
  var next_rsp: rsp_t;
  var next_cmp: sn_msg_t;
  var base: sn_t;
  var pushed: boolean;
  begin
    undefine next_fwd;
    next_fwd.valid := false;
    undefine next_rsp;
    next_rsp.valid := false;
    undefine next_cmp;
    next_cmp.valid := false;
    write_row := false;

    -- M2: merge, completion, writes at the end of this cycle
    if m2.valid then
      sn := m2.sn;
      s := slot_of(sn);
      r := row_of(sn);
      t := m2.tag;
      data := m2.row;
      done := false;
      keep := true;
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
        next_fwd.rowvalid := write_row;
        next_fwd.row := r;
        next_fwd.data := data;
      end;
      if !odd then
        error "M2 on an even cycle";
      end;
    end;

    -- bitmap port edge
    if odd then
      if op.valid & (!RULE_WAIT_FULL | wbuf_count() < WBUF) then
        if write_row then
          wbuf_put(row_of(m2.sn), data);
        end;
        if op.zero then
          if in_window(mirror, op.row * ROWSN) | in_window(mirror, op.row * ROWSN + 1) then
            error "row cleared inside the bank's window";
          end;
          bitmap[op.row] := zero_row();
          if RULE_CLEAR_CANCEL then
            wbuf_drop(op.row);
          end;
        else
          if RULE_READ_MERGE then
            next_rsp.data := row_view(op.row);
          else
            next_rsp.data := bitmap[op.row];
          end;
        end;
        next_rsp.valid := true;
        undefine op;
        op.valid := false;
      elsif write_row then
        bitmap[row_of(m2.sn)] := data;
        if RULE_SUPERSEDE then
          wbuf_drop(row_of(m2.sn));
        end;
      elsif wbuf_count() > 0 then
        wbuf_pop();
      end;
    end;

    -- M1 takes the forwarded slot and row of the segment ahead
    undefine next_m2;
    next_m2.valid := false;
    if m1.valid then
      next_m2 := m1;
      next_m2.inwin := in_window(mirror, m1.sn);
      if RULE_FORWARD & fwd.valid then
        if fwd.slot = slot_of(m1.sn) then
          next_m2.tag := fwd.tag;
        end;
        if fwd.rowvalid & fwd.row = row_of(m1.sn) then
          next_m2.row := fwd.data;
        end;
      end;
    end;

    -- macro outputs registered
    undefine next_m1;
    next_m1.valid := false;
    if read.valid then
      next_m1 := read;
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

    -- issue on even cycles, one pair skipped while the buffer is full
    if odd & fifo[0].valid & dlv_count() + inflight() < DLV
       & !(RULE_SKIP_ISSUE & wbuf_count() = WBUF) then
      issue.valid := true;
      issue.sn := fifo[0].sn;
      issue.kind := fifo[0].kind;
      fifo[0] := fifo[1];
      undefine fifo[1];
      fifo[1].valid := false;
    end;

    -- segment offered by the crossbar
    if offer < 6 then
      sn := (rx_next + offer + SNS - 1) % SNS;
      sent := sent + 1;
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

    -- window scanner
    if cmp.valid then
      if scan != SCAN_IDLE then
        if RULE_PENDING then
          pending := true;
        end;
      elsif cmp.sn = rx_next then
        scan := SCAN_READ;
        scan_from := rx_next;
        scan_row := rx_next / ROWSN;
        req.valid := true;
        req.zero := false;
        req.row := rx_next / ROWSN;
      end;
    end;
    if rsp.valid then
      if scan = SCAN_READ then
        found := false;
        for k: 0..ROWSN-1 do
          at := scan_row * ROWSN + k;
          bit := rsp.data[k];
          if !in_window(rx_next, at) then
            bit := true;
          end;
          if !found & dist(scan_from, at) < ROWSN & !bit then
            found := true;
            scan_from := at;
          end;
        end;
        if found then
          if scan_from != rx_next then
            rx_next := scan_from;
            bcast.valid := true;
            bcast.sn := rx_next;
          end;
          finish_scan();
        else
          base := ((scan_row + 1) % ROWS) * ROWSN;
          rx_next := base;
          bcast.valid := true;
          bcast.sn := base;
          scan := SCAN_CLEAR;
          resume := false;
        end;
      elsif scan = SCAN_CLEAR then
        scan_row := (scan_row + 1) % ROWS;
        scan_from := rx_next;
        scan := SCAN_READ;
        req.valid := true;
        req.zero := false;
        req.row := scan_row;
      else
        error "bitmap response that no request asked for";
      end;
    elsif scan = SCAN_CLEAR & !resume & !req.valid & !bcast.valid then
      -- clear one cycle after the broadcast
      req.valid := true;
      req.zero := true;
      req.row := scan_row;
      resume := true;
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

startstate "reset"
begin
  odd := false;
  sent := 0;
  for sn: sn_t do
    arrived_first[sn] := false;
    arrived_last[sn] := false;
    arrived_whole[sn] := false;
    delivered[sn] := false;
  end;
  for i: 0..FIFO-1 do
    undefine fifo[i];
    fifo[i].valid := false;
  end;
  for s: slot_t do
    clear_tag(tag[s]);
  end;
  for r: row_t do
    for k: 0..ROWSN-1 do
      bitmap[r][k] := false;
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
  undefine op;
  op.valid := false;
  undefine rsp;
  rsp.valid := false;
  mirror := 0;
  for i: 0..DLV-1 do
    undefine dlv[i];
    dlv[i].valid := false;
  end;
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
  resume := false;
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

invariant "scanner settled when quiet"
  quiet() -> !delivered[rx_next];

liveness "pipeline drains"
  quiet();
