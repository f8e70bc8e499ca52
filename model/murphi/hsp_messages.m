const
  ADDR_COUNT: 2;
  WAY_COUNT: 2;
  SLOT_COUNT: 1;
  CQID_COUNT: 1;
  UQID_COUNT: 2;
  HOLD_DEPTH: 2;
  DATA_DEPTH: 1;
  FILL_DEPTH: 1;
  FETCH_CREDITS: 1;
  REQ_CREDITS: 1;
  RSP_CREDITS: 2;
  OUT_DEPTH: 1;

  -- a reset clears the block's obligations, so deadlock is checked once without reset
  RESETS: 0;

  -- planted faults, each must make the run fail
  BUG_SNOOP_NEEDS_FETCH_CREDIT: false;
  BUG_HOLD_WITHOUT_ARRIVING: false;
  BUG_NO_DRAIN: false;
  BUG_CANCEL_CLEARS_READY: false;
  BUG_NO_FILL_CANCEL: false;
  BUG_SNOOP_PASSES_DATA: false;

type
  Addr: scalarset(ADDR_COUNT);
  Way: scalarset(WAY_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Cqid: scalarset(CQID_COUNT);
  Uqid: scalarset(UQID_COUNT);

  LineState: enum {I, P, F};
  SnoopOp: enum {SnpData, SnpInv};
  RspOp: enum {RspIHitI, RspSHitSE, RspIHitSE};
  Kind: enum {FETCH, STAGE};

  Line: record
    state: LineState;
    tag: Addr;
    bound: boolean;
    slot: Slot;
    refetch: boolean;
    arriving: boolean;
    reported: boolean;
    fresh: boolean;
  end;

  HoldEntry: record
    uqid: Uqid;
    way: Way;
  end;

  FetchMsg: record
    way: Way;
    addr: Addr;
  end;

  DataMsg: record
    cqid: Cqid;
    addr: Addr;
    fresh: boolean;
    old: boolean;
  end;

  FillMsg: record
    way: Way;
    addr: Addr;
    fresh: boolean;
  end;

  RspMsg: record
    uqid: Uqid;
    op: RspOp;
  end;

  OutMsg: record
    cancel: boolean;
    slot: Slot;
    addr: Addr;
    fresh: boolean;
  end;

  LookMsg: record
    kind: Kind;
    addr: Addr;
    slot: Slot;
  end;

  SlotPhase: enum {Free, ToSend, InBank, Accepted};
  SlotEntry: record
    phase: SlotPhase;
    addr: Addr;
    ready: boolean;
    way: Way;
  end;

  Release: record
    valid: boolean;
    read: boolean;
    slot: Slot;
    way: Way;
    addr: Addr;
    fresh: boolean;
    filled: boolean;
  end;

  TrackEntry: record
    busy: boolean;
    way: Way;
  end;

  HostRead: record
    busy: boolean;
    addr: Addr;
    old: boolean;
  end;

  SnoopPhase: enum {Idle, Queued, Taken};
  HostSnoop: record
    phase: SnoopPhase;
    addr: Addr;
    op: SnoopOp;
    ahead: 0..DATA_DEPTH;
    older: boolean;
  end;

var
  -- bank
  line: array[Way] of Line;
  hold: array[0..HOLD_DEPTH-1] of HoldEntry;
  hold_count: 0..HOLD_DEPTH;
  fetchq: array[0..FETCH_CREDITS-1] of FetchMsg;
  fetch_count: 0..FETCH_CREDITS;
  fillq: array[0..FILL_DEPTH-1] of FillMsg;
  fill_count: 0..FILL_DEPTH;
  release: Release;
  data_addr: array[Way] of Addr;
  data_fresh: array[Way] of boolean;

  -- top
  track: array[Cqid] of TrackEntry;
  draining: boolean;
  slot: array[Slot] of SlotEntry;
  look: LookMsg;
  look_valid: boolean;
  rspq: array[0..RSP_CREDITS-1] of RspMsg;
  rsp_count: 0..RSP_CREDITS;
  outq: array[0..OUT_DEPTH-1] of OutMsg;
  out_count: 0..OUT_DEPTH;
  out_reserved: 0..OUT_DEPTH;

  -- link
  req_valid: boolean;
  req_cqid: Cqid;
  req_addr: Addr;
  req_credit: 0..REQ_CREDITS;
  req_owed: 0..REQ_CREDITS;
  dataq: array[0..DATA_DEPTH-1] of DataMsg;
  data_count: 0..DATA_DEPTH;
  snpq: array[0..UQID_COUNT-1] of Uqid;
  snp_count: 0..UQID_COUNT;

  -- host
  host_read: array[Cqid] of HostRead;
  host_snoop: array[Uqid] of HostSnoop;
  resets_left: 0..RESETS;
  quiet: boolean;

-- helpers

function way_of(a: Addr): Way;
begin
  for w: Way do
    if line[w].state != I & line[w].tag = a then
      return w;
    end;
  end;
end;

function present(a: Addr): boolean;
begin
  return exists w: Way do line[w].state != I & line[w].tag = a end;
end;

-- a held snoop whose line no longer waits for its fill goes ahead of every new op
function replay_due(): boolean;
begin
  return exists i: 0..HOLD_DEPTH-1 do
    i < hold_count &
    !(line[hold[i].way].state = P & (line[hold[i].way].arriving | BUG_HOLD_WITHOUT_ARRIVING))
  end;
end;

function held(w: Way): boolean;
begin
  return exists i: 0..HOLD_DEPTH-1 do i < hold_count & hold[i].way = w end;
end;

procedure clear_line(w: Way);
begin
  line[w].state := I;
  undefine line[w].tag;
  line[w].bound := false;
  undefine line[w].slot;
  line[w].refetch := false;
  line[w].arriving := false;
  line[w].reported := false;
  undefine line[w].fresh;
end;

procedure report_ready();
begin
  for w: Way do
    if line[w].state = F & line[w].bound & !line[w].reported & !held(w) then
      line[w].reported := true;
      assert slot[line[w].slot].phase = Accepted "ready report for a slot that does not wait";
      slot[line[w].slot].ready := true;
      slot[line[w].slot].way := w;
    end;
  end;
end;

procedure respond(u: Uqid; op: RspOp);
begin
  assert rsp_count < RSP_CREDITS "response without credit";
  rspq[rsp_count].uqid := u;
  rspq[rsp_count].op := op;
  rsp_count := rsp_count + 1;
end;

-- snoop or replay at the commit stage
procedure snoop_commit(u: Uqid; a: Addr; op: SnoopOp);
var w: Way;
begin
  if !present(a) then
    respond(u, RspIHitI);
    return;
  end;
  w := way_of(a);
  if line[w].state = P then
    assert !held(w) | line[w].arriving "held snoop on a line with no fill";
    respond(u, RspIHitI);
  elsif op = SnpInv then
    respond(u, RspIHitSE);
    if line[w].bound then
      line[w].state := P;
      line[w].refetch := true;
      line[w].reported := false;
      undefine line[w].fresh;
    else
      clear_line(w);
    end;
  else
    respond(u, RspSHitSE);
  end;
end;

procedure hold_pop(i: 0..HOLD_DEPTH-1);
begin
  for j: 0..HOLD_DEPTH-2 do
    if j >= i & j + 1 < hold_count then
      hold[j] := hold[j + 1];
    end;
  end;
  hold_count := hold_count - 1;
  undefine hold[hold_count];
end;

-- host write after an answered SnpInv: every copy of the line becomes old
procedure host_write(a: Addr);
begin
  for w: Way do
    if !isundefined(data_addr[w]) & data_addr[w] = a then
      data_fresh[w] := false;
    end;
  end;
  for w: Way do
    if line[w].state = F & line[w].tag = a then
      line[w].fresh := false;
    end;
  end;
  for i: 0..FILL_DEPTH-1 do
    if i < fill_count & fillq[i].addr = a then
      fillq[i].fresh := false;
    end;
  end;
  for i: 0..DATA_DEPTH-1 do
    if i < data_count & dataq[i].addr = a then
      dataq[i].fresh := false;
    end;
  end;
  if release.valid & release.read & !isundefined(release.addr) & release.addr = a then
    release.fresh := false;
  end;
end;

procedure reset_block();
begin
  for w: Way do
    clear_line(w);
  end;
  undefine hold;
  hold_count := 0;
  undefine fetchq;
  fetch_count := 0;
  undefine fillq;
  fill_count := 0;
  undefine data_addr;
  undefine data_fresh;
  release.valid := false;
  release.read := false;
  undefine release.slot;
  undefine release.way;
  undefine release.addr;
  undefine release.fresh;
  release.filled := false;
  for c: Cqid do
    track[c].busy := false;
    undefine track[c].way;
  end;
  for s: Slot do
    slot[s].phase := Free;
    undefine slot[s].addr;
    slot[s].ready := false;
    undefine slot[s].way;
  end;
  look_valid := false;
  undefine look;
  undefine rspq;
  rsp_count := 0;
  undefine outq;
  out_count := 0;
  out_reserved := 0;
end;

startstate
begin
  reset_block();
  resets_left := RESETS;
  quiet := false;
  draining := false;
  req_valid := false;
  undefine req_cqid;
  undefine req_addr;
  req_credit := REQ_CREDITS;
  req_owed := 0;
  undefine dataq;
  data_count := 0;
  undefine snpq;
  snp_count := 0;
  for c: Cqid do
    host_read[c].busy := false;
    undefine host_read[c].addr;
    host_read[c].old := false;
  end;
  for u: Uqid do
    host_snoop[u].phase := Idle;
    undefine host_snoop[u].addr;
    undefine host_snoop[u].op;
    host_snoop[u].ahead := 0;
    host_snoop[u].older := false;
  end;
end;

-- fabric: schedule packets

ruleset s: Slot; a: Addr do
  rule "fabric sends FETCH"
    slot[s].phase = Free & !quiet
  ==>
  begin
    slot[s].phase := ToSend;
    slot[s].addr := a;
    slot[s].ready := false;
  end;
end;

ruleset a: Addr do
  rule "fabric sends STAGE"
    !look_valid & !quiet
  ==>
  begin
    look_valid := true;
    look.kind := STAGE;
    look.addr := a;
    undefine look.slot;
  end;
end;

ruleset s: Slot do
  rule "scheduler sends lookup"
    slot[s].phase = ToSend & !look_valid
  ==>
  begin
    look_valid := true;
    look.kind := FETCH;
    look.addr := slot[s].addr;
    look.slot := s;
    slot[s].phase := InBank;
  end;
end;

-- bank: lookup, needs a fetch_ credit; refetches go first

ruleset v: Way do
  rule "bank lookup"
    look_valid & fetch_count < FETCH_CREDITS & !replay_due() &
    !exists w: Way do line[w].refetch end
  ==>
  var a: Addr;
  var s: Slot;
  var hit: Way;
  var victim: boolean;
  begin
    a := look.addr;
    if look.kind = FETCH then
      s := look.slot;
    end;
    if present(a) then
      hit := way_of(a);
      if look.kind = FETCH then
        if line[hit].bound then
          assert line[hit].slot != s "lookup hits its own slot";
          slot[s].phase := ToSend;
        else
          line[hit].bound := true;
          line[hit].slot := s;
          slot[s].phase := Accepted;
        end;
      end;
    else
      -- the victim is chosen freely among the ways the plan allows
      -- a way with a held snoop is never a victim, even when free
      victim := !held(v) & (line[v].state = I |
                (line[v].state = F & !line[v].bound &
                 !exists w: Way do line[w].state = I & !held(w) end));
      if victim then
        clear_line(v);
        line[v].state := P;
        line[v].tag := a;
        if look.kind = FETCH then
          line[v].bound := true;
          line[v].slot := s;
          slot[s].phase := Accepted;
        end;
        fetchq[fetch_count].way := v;
        fetchq[fetch_count].addr := a;
        fetch_count := fetch_count + 1;
      elsif exists w: Way do !held(w) & (line[w].state = I |
                (line[w].state = F & !line[w].bound)) end then
        -- another way is the legal victim; this choice is not taken
        return;
      elsif look.kind = FETCH then
        slot[s].phase := ToSend;
      end;
    end;
    look_valid := false;
    undefine look;
    report_ready();
  end;
end;

ruleset w: Way do
  rule "bank sends refetch"
    line[w].refetch & fetch_count < FETCH_CREDITS
  ==>
  begin
    line[w].refetch := false;
    fetchq[fetch_count].way := w;
    fetchq[fetch_count].addr := line[w].tag;
    fetch_count := fetch_count + 1;
  end;
end;

-- tracker: issue D2H read

ruleset c: Cqid do
  rule "tracker issues read"
    fetch_count > 0 & !track[c].busy & req_credit > 0 & !req_valid & !draining
  ==>
  begin
    track[c].busy := true;
    track[c].way := fetchq[0].way;
    req_valid := true;
    req_cqid := c;
    req_addr := fetchq[0].addr;
    req_credit := req_credit - 1;
    fetchq[0] := fetchq[1 % FETCH_CREDITS];
    fetch_count := fetch_count - 1;
    undefine fetchq[fetch_count];
  end;
end;

-- host side

rule "host takes read"
  req_valid
==>
begin
  assert !host_read[req_cqid].busy "CQID reused while its read is open at the host";
  assert !exists i: 0..DATA_DEPTH-1 do i < data_count & dataq[i].cqid = req_cqid end
    "CQID reused while its data is on the link";
  host_read[req_cqid].busy := true;
  host_read[req_cqid].addr := req_addr;
  host_read[req_cqid].old := false;
  req_valid := false;
  undefine req_cqid;
  undefine req_addr;
  req_owed := req_owed + 1;
end;

rule "host returns request credit"
  req_owed > 0
==>
begin
  req_owed := req_owed - 1;
  req_credit := req_credit + 1;
end;

-- the host sends no data for a read while its own snoop to that line is open
ruleset c: Cqid do
  rule "host sends data"
    host_read[c].busy & data_count < DATA_DEPTH &
    !exists u: Uqid do host_snoop[u].phase != Idle & host_snoop[u].addr = host_read[c].addr end
  ==>
  begin
    dataq[data_count].cqid := c;
    dataq[data_count].addr := host_read[c].addr;
    dataq[data_count].fresh := true;
    dataq[data_count].old := host_read[c].old;
    data_count := data_count + 1;
    host_read[c].busy := false;
    undefine host_read[c].addr;
    host_read[c].old := false;
  end;
end;

ruleset u: Uqid; a: Addr; op: SnoopOp do
  rule "host sends snoop"
    host_snoop[u].phase = Idle & !quiet
  ==>
  begin
    host_snoop[u].phase := Queued;
    host_snoop[u].addr := a;
    host_snoop[u].op := op;
    host_snoop[u].ahead := data_count;
    host_snoop[u].older := false;
    snpq[snp_count] := u;
    snp_count := snp_count + 1;
  end;
end;

rule "host takes response"
  rsp_count > 0
==>
var u: Uqid;
begin
  u := rspq[0].uqid;
  assert host_snoop[u].phase = Taken "response to a snoop that is not open";
  assert !host_snoop[u].older "snoop answered ahead of an older one to its line";
  for v: Uqid do
    if v != u & host_snoop[v].phase = Taken & host_snoop[v].addr = host_snoop[u].addr then
      host_snoop[v].older := false;
    end;
  end;
  if host_snoop[u].op = SnpInv then
    assert rspq[0].op != RspSHitSE "line kept after SnpInv";
    host_write(host_snoop[u].addr);
  end;
  host_snoop[u].phase := Idle;
  undefine host_snoop[u].addr;
  undefine host_snoop[u].op;
  host_snoop[u].ahead := 0;
  for i: 0..RSP_CREDITS-1 do
    if i + 1 < rsp_count then
      rspq[i] := rspq[i + 1];
    end;
  end;
  rsp_count := rsp_count - 1;
  undefine rspq[rsp_count];
end;

-- tracker: fill data, mark the line at once, data follows

rule "tracker takes data"
  data_count > 0 & fill_count < FILL_DEPTH
==>
var c: Cqid;
var w: Way;
begin
  c := dataq[0].cqid;
  if track[c].busy then
    w := track[c].way;
    assert line[w].state = P & !line[w].refetch & !line[w].arriving "fill for a line that waits for none";
    assert line[w].tag = dataq[0].addr "fill data of another address";
    line[w].arriving := true;
    fillq[fill_count].way := w;
    fillq[fill_count].addr := dataq[0].addr;
    fillq[fill_count].fresh := dataq[0].fresh;
    fill_count := fill_count + 1;
    track[c].busy := false;
    undefine track[c].way;
  end;
  for i: 0..DATA_DEPTH-1 do
    if i + 1 < data_count then
      dataq[i] := dataq[i + 1];
    end;
  end;
  data_count := data_count - 1;
  undefine dataq[data_count];
  for u: Uqid do
    if host_snoop[u].ahead > 0 then
      host_snoop[u].ahead := host_snoop[u].ahead - 1;
    end;
  end;
  if draining & !exists d: Cqid do host_read[d].busy & host_read[d].old end &
     !exists i: 0..DATA_DEPTH-1 do i < data_count & dataq[i].old end then
    draining := false;
  end;
end;

rule "bank commits fill"
  fill_count > 0
==>
var w: Way;
begin
  w := fillq[0].way;
  assert line[w].state = P & line[w].arriving "fill commit on a line not expecting it";
  line[w].state := F;
  line[w].arriving := false;
  line[w].fresh := fillq[0].fresh;
  data_addr[w] := fillq[0].addr;
  data_fresh[w] := fillq[0].fresh;
  if release.valid & release.read & release.way = w then
    release.filled := true;
  end;
  for i: 0..FILL_DEPTH-1 do
    if i + 1 < fill_count then
      fillq[i] := fillq[i + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fillq[fill_count];
  report_ready();
end;

-- bank: snoop from the link, needs only a response credit and a free hold entry

rule "bank takes snoop"
  snp_count > 0 & !replay_due() &
  (host_snoop[snpq[0]].ahead = 0 | BUG_SNOOP_PASSES_DATA) &
  hold_count + rsp_count < RSP_CREDITS & hold_count < HOLD_DEPTH &
  (fetch_count < FETCH_CREDITS | !BUG_SNOOP_NEEDS_FETCH_CREDIT)
==>
var u: Uqid;
var a: Addr;
var w: Way;
begin
  u := snpq[0];
  a := host_snoop[u].addr;
  for v: Uqid do
    if v != u & host_snoop[v].phase = Taken & host_snoop[v].addr = a then
      host_snoop[u].older := true;
    end;
  end;
  host_snoop[u].phase := Taken;
  host_snoop[u].ahead := 0;
  for i: 0..UQID_COUNT-1 do
    if i + 1 < snp_count then
      snpq[i] := snpq[i + 1];
    end;
  end;
  snp_count := snp_count - 1;
  undefine snpq[snp_count];

  if present(a) then
    w := way_of(a);
    if held(w) | (line[w].state = P & (line[w].arriving | BUG_HOLD_WITHOUT_ARRIVING)) then
      hold[hold_count].uqid := u;
      hold[hold_count].way := w;
      hold_count := hold_count + 1;
      return;
    end;
  end;
  snoop_commit(u, a, host_snoop[u].op);
  report_ready();
end;

-- bank: replay the oldest held snoop whose line is no longer waiting for its fill

ruleset i: 0..HOLD_DEPTH-1 do
  rule "bank replays held snoop"
    i < hold_count &
    !(line[hold[i].way].state = P & (line[hold[i].way].arriving | BUG_HOLD_WITHOUT_ARRIVING)) &
    !exists j: 0..HOLD_DEPTH-1 do j < i & hold[j].way = hold[i].way end
  ==>
  var u: Uqid;
  begin
    u := hold[i].uqid;
    hold_pop(i);
    snoop_commit(u, host_snoop[u].addr, host_snoop[u].op);
    report_ready();
  end;
end;

-- scheduler grant and bank release

ruleset s: Slot do
  rule "scheduler grants"
    slot[s].ready & !release.valid & out_count + out_reserved < OUT_DEPTH
  ==>
  begin
    slot[s].ready := false;
    out_reserved := out_reserved + 1;
    release.valid := true;
    release.read := false;
    release.slot := s;
    release.way := slot[s].way;
    release.filled := false;
  end;
end;

rule "bank reads release data"
  release.valid & !release.read
==>
begin
  release.read := true;
  -- the data SRAM keeps the last fill of the way whatever the line state
  if !isundefined(data_addr[release.way]) then
    release.addr := data_addr[release.way];
    release.fresh := data_fresh[release.way];
  end;
end;

rule "bank commits release"
  release.valid & release.read
==>
var w: Way;
var ok: boolean;
begin
  w := release.way;
  ok := !isundefined(release.addr) & line[w].state = F & line[w].bound &
        line[w].slot = release.slot & !held(w) & (!release.filled | BUG_NO_FILL_CANCEL);
  outq[out_count].slot := release.slot;
  outq[out_count].cancel := !ok;
  if ok then
    assert release.addr = slot[release.slot].addr "released line of another address";
    assert release.fresh "released line older than the host's last answered write";
    outq[out_count].addr := release.addr;
    outq[out_count].fresh := release.fresh;
    clear_line(w);
  end;
  out_count := out_count + 1;
  out_reserved := out_reserved - 1;
  release.valid := false;
  release.read := false;
  undefine release.slot;
  undefine release.way;
  undefine release.addr;
  undefine release.fresh;
  release.filled := false;
end;

rule "line out"
  out_count > 0
==>
var s: Slot;
begin
  s := outq[0].slot;
  if outq[0].cancel then
    if BUG_CANCEL_CLEARS_READY then
      slot[s].ready := false;
    end;
  else
    assert slot[s].phase = Accepted "line for a slot that does not wait";
    slot[s].phase := Free;
    undefine slot[s].addr;
    slot[s].ready := false;
    undefine slot[s].way;
  end;
  for i: 0..OUT_DEPTH-1 do
    if i + 1 < out_count then
      outq[i] := outq[i + 1];
    end;
  end;
  out_count := out_count - 1;
  undefine outq[out_count];
end;

-- block reset; the link layer keeps open snoops and presents them again

rule "block reset"
  resets_left > 0 & !quiet
==>
var queued: array[0..UQID_COUNT-1] of Uqid;
var count: 0..UQID_COUNT;
begin
  resets_left := resets_left - 1;
  reset_block();
  if req_valid then
    assert !host_read[req_cqid].busy "CQID reused while its read is open at the host";
    host_read[req_cqid].busy := true;
    host_read[req_cqid].addr := req_addr;
    req_valid := false;
    undefine req_cqid;
    undefine req_addr;
  end;
  req_credit := REQ_CREDITS;
  req_owed := 0;
  for c: Cqid do
    if host_read[c].busy then
      host_read[c].old := true;
    end;
  end;
  for i: 0..DATA_DEPTH-1 do
    if i < data_count then
      dataq[i].old := true;
    end;
  end;
  draining := !BUG_NO_DRAIN &
              (data_count > 0 | exists c: Cqid do host_read[c].busy end);
  -- open snoops taken before the reset are older than those still queued
  for i: 0..UQID_COUNT-1 do
    if i < snp_count then
      queued[i] := snpq[i];
    end;
  end;
  count := snp_count;
  undefine snpq;
  snp_count := 0;
  for u: Uqid do
    if host_snoop[u].phase = Taken then
      host_snoop[u].phase := Queued;
      host_snoop[u].ahead := 0;
      host_snoop[u].older := false;
      snpq[snp_count] := u;
      snp_count := snp_count + 1;
    end;
  end;
  for i: 0..UQID_COUNT-1 do
    if i < count then
      snpq[snp_count] := queued[i];
      snp_count := snp_count + 1;
    end;
  end;
end;

rule "drain ends"
  draining & !exists d: Cqid do host_read[d].busy & host_read[d].old end &
  !exists i: 0..DATA_DEPTH-1 do i < data_count & dataq[i].old end
==>
begin
  draining := false;
end;

-- ownership

invariant "one way a line"
  forall v: Way do forall w: Way do
    v = w | line[v].state = I | line[w].state = I | line[v].tag != line[w].tag
  end end;

invariant "one line a slot"
  forall v: Way do forall w: Way do
    v = w | !line[v].bound | !line[w].bound | line[v].slot != line[w].slot
  end end;

invariant "bound line matches its slot"
  forall w: Way do
    !line[w].bound | (line[w].state != I & slot[line[w].slot].phase = Accepted &
                      slot[line[w].slot].addr = line[w].tag)
  end;

invariant "held snoop stays with its line"
  forall i: 0..HOLD_DEPTH-1 do
    i >= hold_count | line[hold[i].way].state = I |
    line[hold[i].way].tag = host_snoop[hold[i].uqid].addr
  end;

-- once quiet, the host and the fabric send nothing new, so open work must finish without help
rule "host and fabric go quiet"
  !quiet
==>
begin
  quiet := true;
end;

liveness "every FETCH delivered and every snoop answered"
  !quiet |
  (forall s: Slot do slot[s].phase = Free end) &
  (forall u: Uqid do host_snoop[u].phase = Idle end);
