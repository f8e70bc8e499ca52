const
  ADDR_COUNT: 2;
  WAY_COUNT: 2;
  SLOT_COUNT: 1;
  UQID_COUNT: 2;
  HOLD_DEPTH: 2;
  DRAIN_LIMIT: 40;

  -- planted faults, each must make the run fail
  BUG_NO_INTERLOCK: false;
  BUG_NO_CORRECTION: false;
  BUG_NO_REARM: false;
  BUG_HOLD_WITHOUT_ARRIVING: false;
  BUG_NO_FILL_CANCEL: false;
  BUG_NO_ARRIVE_SKEW: false;

type
  Addr: 0..ADDR_COUNT-1;
  Way: 0..WAY_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  Uqid: 0..UQID_COUNT-1;
  HoldIndex: 0..HOLD_DEPTH-1;
  HoldCount: 0..HOLD_DEPTH;

  LineState: enum {I, P, F};
  SnoopOp: enum {SnpData, SnpInv};
  RspOp: enum {RspIHitI, RspSHitSE, RspIHitSE};
  Kind: enum {FETCH, STAGE};
  OpKind: enum {Snoop, Replay, Lookup};
  Change: enum {None, Insert, Remove};

  Line: record
    state: LineState;
    tag: Addr;
    bound: boolean;
    slot: Slot;
    refetch: boolean;
    arriving: boolean;
    reported: boolean;
    poison: boolean;
    fresh: boolean;
  end;

  TagOp: record
    valid: boolean;
    kind: OpKind;
    addr: Addr;
    op: SnoopOp;
    uqid: Uqid;
    look: Kind;
    slot: Slot;
    tags: array[Way] of Addr;
    match: array[Way] of HoldCount;
  end;

  HoldEntry: record
    uqid: Uqid;
    way: Way;
    addr: Addr;
    op: SnoopOp;
    issued: boolean;
  end;

  Fill: record
    valid: boolean;
    way: Way;
    poison: boolean;
    fresh: boolean;
    addr: Addr;
  end;

  ReleaseStage: record
    valid: boolean;
    way: Way;
    slot: Slot;
    poison: boolean;
    fresh: boolean;
    filled: boolean;
  end;

  Report: record
    valid: boolean;
    slot: Slot;
    way: Way;
  end;

  SlotPhase: enum {Free, Resend, Waiting};
  SlotEntry: record
    phase: SlotPhase;
    addr: Addr;
    ready: boolean;
    way: Way;
    inflight: boolean;
  end;

  OpenSnoop: record
    valid: boolean;
    addr: Addr;
    op: SnoopOp;
    age: 0..2;
    older: boolean;
  end;

  Pending: record
    valid: boolean;
    addr: Addr;
    fresh: boolean;
  end;

var
  -- bank flops and tag SRAM
  line: array[Way] of Line;
  tagram: array[Way] of Addr;
  data_addr: array[Way] of Addr;
  data_fresh: array[Way] of boolean;

  -- bank input registers
  snp_in: TagOp;
  look_in: TagOp;
  arrive_in_valid: boolean;
  arrive_in_way: Way;
  fill_in: Fill;
  rel_in: ReleaseStage;

  -- tag pipeline
  rd: TagOp;
  td: TagOp;
  cm_valid: boolean;
  wb_valid: boolean;
  wb_new: boolean;
  wb_way: Way;
  wb_addr: Addr;
  last_change: Change;
  last_way: Way;
  fetch_credit: 0..1;

  hold: array[HoldIndex] of HoldEntry;
  hold_count: HoldCount;
  hold_reserved: HoldCount;

  -- release pipeline, data read at r+1, commit at r+3
  rel1: ReleaseStage;
  rel2: ReleaseStage;

  -- bank output registers
  ready_out: Report;
  retry_out_valid: boolean;
  retry_out_slot: Slot;
  fetch_out_valid: boolean;
  fetch_out_way: Way;
  rd_out_valid: boolean;
  rd_out_slot: Slot;
  rd_out_cancel: boolean;
  rd_spine_valid: boolean;
  rd_spine_slot: Slot;
  rd_spine_cancel: boolean;

  -- top and host
  sched: array[Slot] of SlotEntry;
  ready_spine: Report;
  grant1: Report;
  grant2: Report;
  read_open: array[Way] of boolean;
  fill_due: array[Way] of Pending;
  snoop: array[Uqid] of OpenSnoop;

function held(w: Way): boolean;
begin
  return exists i: HoldIndex do i < hold_count & hold[i].way = w end;
end;

function held_count(w: Way): HoldCount;
var n: HoldCount;
begin
  n := 0;
  for i: HoldIndex do
    if i < hold_count & hold[i].way = w then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_op(var x: TagOp);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_stage(var x: ReleaseStage);
begin
  undefine x;
  x.valid := false;
end;

-- the data of a free way is never released, so its model copy is dropped
procedure clear_line(w: Way);
begin
  undefine line[w];
  undefine data_addr[w];
  undefine data_fresh[w];
  line[w].state := I;
  line[w].bound := false;
  line[w].refetch := false;
  line[w].arriving := false;
  line[w].reported := false;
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
    if fill_due[w].valid & fill_due[w].addr = a then
      fill_due[w].fresh := false;
    end;
  end;
  if fill_in.valid & fill_in.addr = a then
    fill_in.fresh := false;
  end;
  if rel1.valid & line[rel1.way].state != I & line[rel1.way].tag = a then
    rel1.fresh := false;
  end;
  if rel2.valid & line[rel2.way].state != I & line[rel2.way].tag = a then
    rel2.fresh := false;
  end;
end;

procedure answer(u: Uqid; r: RspOp);
begin
  assert snoop[u].valid "response to a snoop that is not open";
  assert !snoop[u].older "snoop answered ahead of an older one to its line";
  for v: Uqid do
    if v != u & snoop[v].valid & snoop[v].addr = snoop[u].addr then
      snoop[v].older := false;
    end;
  end;
  if snoop[u].op = SnpInv then
    assert r != RspSHitSE "line kept after SnpInv";
    host_write(snoop[u].addr);
  end;
  undefine snoop[u];
  snoop[u].valid := false;
end;

-- snoop at commit, line found in way w or absent
procedure snoop_on_line(u: Uqid; hit: boolean; w: Way; op: SnoopOp);
begin
  if !hit then
    answer(u, RspIHitI);
  elsif line[w].state = P then
    answer(u, RspIHitI);
  elsif op = SnpInv then
    answer(u, RspIHitSE);
    if line[w].bound then
      line[w].state := P;
      line[w].refetch := true;
      line[w].reported := false;
      undefine line[w].poison;
      undefine line[w].fresh;
    else
      clear_line(w);
    end;
  else
    answer(u, RspSHitSE);
  end;
end;

startstate
begin
  for w: Way do
    clear_line(w);
    read_open[w] := false;
    undefine fill_due[w];
    fill_due[w].valid := false;
  end;
  undefine tagram;
  undefine data_addr;
  undefine data_fresh;
  clear_op(snp_in);
  clear_op(look_in);
  arrive_in_valid := false;
  undefine arrive_in_way;
  undefine fill_in;
  fill_in.valid := false;
  clear_stage(rel_in);
  clear_op(rd);
  clear_op(td);
  cm_valid := false;
  wb_valid := false;
  wb_new := false;
  undefine wb_way;
  undefine wb_addr;
  last_change := None;
  undefine last_way;
  fetch_credit := 1;
  undefine hold;
  hold_count := 0;
  hold_reserved := 0;
  clear_stage(rel1);
  clear_stage(rel2);
  undefine ready_out;
  ready_out.valid := false;
  retry_out_valid := false;
  undefine retry_out_slot;
  fetch_out_valid := false;
  undefine fetch_out_way;
  rd_out_valid := false;
  undefine rd_out_slot;
  rd_out_cancel := false;
  rd_spine_valid := false;
  undefine rd_spine_slot;
  rd_spine_cancel := false;
  for s: Slot do
    undefine sched[s];
    sched[s].phase := Free;
    sched[s].ready := false;
    sched[s].inflight := false;
  end;
  undefine ready_spine;
  ready_spine.valid := false;
  undefine grant1;
  grant1.valid := false;
  undefine grant2;
  grant2.valid := false;
  for u: Uqid do
    undefine snoop[u];
    snoop[u].valid := false;
  end;
end;

function allowed(sn: 0..4; lk: 0..5; ar: 0..2; fl: 0..2; gr: 0..1): boolean;
begin
  return
  (sn = 0 | (lk = 0 & ar = 0 & fl = 0 & gr = 0)) & (lk = 0 | (ar = 0 & fl = 0 & gr = 0)) &
    (ar = 0 | (fl = 0 & gr = 0)) & (fl = 0 | gr = 0) &
    (ar = 0 | (read_open[ar - 1] &
               forall u: Uqid do !snoop[u].valid | snoop[u].addr != line[ar - 1].tag |
                                 snoop[u].age = 0 | (BUG_NO_ARRIVE_SKEW & snoop[u].age = 1) end)) &
    (fl = 0 | (fill_due[fl - 1].valid & !grant2.valid)) &
    (gr = 0 | exists s: Slot do sched[s].ready & !sched[s].inflight end) &
    (sn = 0 | exists u: Uqid do !snoop[u].valid end) &
    (lk = 0 | (lk <= 2 & exists s: Slot do sched[s].phase = Free end) |
              (lk >= 3 & lk <= 4) | (lk = 5 & exists s: Slot do sched[s].phase = Resend end));
end;

procedure edge(sn: 0..4; lk: 0..5; ar: 0..2; fl: 0..2; gr: 0..1);
var fill_way: Way;
var w: Way;
var hit: boolean;
var hit_way: Way;
var m: array[Way] of HoldCount;
var ok: boolean;
var taken_snoop: boolean;
var taken_look: boolean;
var new_td: TagOp;
var new_rel1: ReleaseStage;
var victim_found: boolean;
var victim: Way;
var u: Uqid;
var s: Slot;
var found: boolean;
var idx: HoldIndex;
var old_cm: boolean;
begin
  old_cm := cm_valid;

  -- ready report from the flops of the last edge, one a cycle, lowest way first
  undefine ready_out;
  ready_out.valid := false;
  for v: Way do
    if !ready_out.valid & line[v].state = F & line[v].bound & !line[v].reported & !held(v) then
      line[v].reported := true;
      ready_out.valid := true;
      ready_out.slot := line[v].slot;
      ready_out.way := v;
    end;
  end;

  -- data read of the release captured last edge
  clear_stage(new_rel1);
  if rel_in.valid then
    new_rel1 := rel_in;
    new_rel1.filled := false;
    -- the data SRAM keeps the last fill of the way whatever the line state
    if !isundefined(data_addr[rel_in.way]) then
      new_rel1.poison := data_addr[rel_in.way] = 1;
      new_rel1.fresh := data_fresh[rel_in.way];
    end;
  end;

  -- hold match of the op in the read stage, from the queue as it stands before this edge
  new_td := rd;
  if rd.valid then
    for v: Way do
      new_td.match[v] := held_count(v);
    end;
  end;

  -- commit 1: fill
  if fill_in.valid then
    fill_way := fill_in.way;
    assert line[fill_way].state = P & line[fill_way].arriving "fill commit on a line not expecting it";
    assert line[fill_way].tag = fill_in.addr "fill data of another address";
    line[fill_way].state := F;
    line[fill_way].arriving := false;
    line[fill_way].poison := fill_in.poison;
    line[fill_way].fresh := fill_in.fresh;
    data_addr[fill_way] := fill_in.addr;
    data_fresh[fill_way] := fill_in.fresh;
    if rel1.valid & rel1.way = fill_way then
      rel1.filled := true;
    end;
    if rel2.valid & rel2.way = fill_way then
      rel2.filled := true;
    end;
  end;

  -- commit 2: tag pipeline op
  for v: Way do
    if td.valid then
      m[v] := td.match[v];
    else
      m[v] := 0;
    end;
  end;
  if td.valid & !BUG_NO_CORRECTION & last_change = Insert then
    m[last_way] := m[last_way] + 1;
  end;
  if td.valid & !BUG_NO_CORRECTION & last_change = Remove then
    m[last_way] := m[last_way] - 1;
  end;
  if td.valid & td.kind = Snoop & !BUG_NO_CORRECTION then
    assert forall v: Way do m[v] = held_count(v) end "corrected hold match differs from the queue";
  end;
  last_change := None;
  undefine last_way;
  retry_out_valid := false;
  undefine retry_out_slot;
  fetch_out_valid := false;
  undefine fetch_out_way;
  cm_valid := td.valid;

  if td.valid then
    hit := false;
    undefine hit_way;
    for v: Way do
      if !isundefined(td.tags[v]) & line[v].state != I & td.tags[v] = td.addr then
        assert !hit "line found in two ways";
        hit := true;
        hit_way := v;
      end;
    end;

    if td.kind = Snoop then
      hold_reserved := hold_reserved - 1;
      if hit & (m[hit_way] > 0 |
                (line[hit_way].state = P & (line[hit_way].arriving | BUG_HOLD_WITHOUT_ARRIVING))) then
        hold[hold_count].uqid := td.uqid;
        hold[hold_count].way := hit_way;
        hold[hold_count].addr := td.addr;
        hold[hold_count].op := td.op;
        hold[hold_count].issued := false;
        hold_count := hold_count + 1;
        last_change := Insert;
        last_way := hit_way;
      else
        snoop_on_line(td.uqid, hit, hit_way, td.op);
      end;

    elsif td.kind = Replay then
      found := false;
      for i: HoldIndex do
        if !found & i < hold_count & hold[i].uqid = td.uqid then
          found := true;
          idx := i;
        end;
      end;
      assert found "replay of a snoop that is not held";
      assert !exists j: HoldIndex do j < idx & hold[j].way = hold[idx].way end
        "held snoop replayed ahead of an older one";
      last_change := Remove;
      last_way := hold[idx].way;
      for j: HoldIndex do
        if j >= idx & j + 1 < hold_count then
          hold[j] := hold[j + 1];
        end;
      end;
      hold_count := hold_count - 1;
      undefine hold[hold_count];
      snoop_on_line(td.uqid, hit, hit_way, td.op);

    else
      if hit then
        if td.look = FETCH then
          if line[hit_way].bound then
            retry_out_valid := true;
            retry_out_slot := td.slot;
          else
            line[hit_way].bound := true;
            line[hit_way].slot := td.slot;
          end;
        end;
        fetch_credit := 1;
      else
        -- free way first, then an unbound filled way; never a way with a held snoop
        victim_found := false;
        undefine victim;
        for v: Way do
          if !victim_found & line[v].state = I & !held(v) then
            victim_found := true;
            victim := v;
          end;
        end;
        for v: Way do
          if !victim_found & line[v].state = F & !line[v].bound & !held(v) then
            victim_found := true;
            victim := v;
          end;
        end;
        if victim_found then
          clear_line(victim);
          line[victim].state := P;
          line[victim].tag := td.addr;
          if td.look = FETCH then
            line[victim].bound := true;
            line[victim].slot := td.slot;
          end;
          wb_valid := true;
          wb_new := true;
          wb_way := victim;
          wb_addr := td.addr;
          fetch_out_valid := true;
          fetch_out_way := victim;
        else
          if td.look = FETCH then
            retry_out_valid := true;
            retry_out_slot := td.slot;
          end;
          fetch_credit := 1;
        end;
      end;
    end;
  end;

  -- commit 3: release
  undefine rd_out_slot;
  rd_out_valid := false;
  rd_out_cancel := false;
  if rel2.valid then
    w := rel2.way;
    ok := line[w].state = F & line[w].bound & line[w].slot = rel2.slot & !held(w) &
          (!rel2.filled | BUG_NO_FILL_CANCEL);
    rd_out_valid := true;
    rd_out_slot := rel2.slot;
    rd_out_cancel := !ok;
    if ok then
      assert line[w].tag = sched[rel2.slot].addr "released line of another address";
      assert rel2.fresh "released line older than the host's last answered write";
      assert rel2.poison = line[w].poison "poison lost";
      clear_line(w);
    end;
  end;

  -- fill-arriving mark captured last edge
  if arrive_in_valid then
    assert line[arrive_in_way].state = P & !line[arrive_in_way].refetch & !line[arrive_in_way].arriving
      "fill-arriving mark for a line that waits for none";
    line[arrive_in_way].arriving := true;
  end;

  -- refetch goes ahead of new lookups for the fetch_ credit
  for v: Way do
    if !fetch_out_valid & fetch_credit = 1 & line[v].refetch then
      line[v].refetch := false;
      fetch_out_valid := true;
      fetch_out_way := v;
      fetch_credit := 0;
    end;
  end;

  -- pipeline advance
  rel2 := rel1;
  rel1 := new_rel1;
  td := new_td;
  clear_op(rd);
  taken_snoop := false;
  taken_look := false;
  if wb_valid & !wb_new then
    -- write-back takes the tag port on the edge after its commit
    tagram[wb_way] := wb_addr;
    wb_valid := false;
    undefine wb_way;
    undefine wb_addr;
  elsif !wb_valid & (BUG_NO_INTERLOCK | !(new_td.valid | cm_valid | old_cm)) then
    -- tag port: replay, then snoop, then lookup
    found := false;
    for i: HoldIndex do
      if !found & i < hold_count & !hold[i].issued &
         !(line[hold[i].way].state = P & (line[hold[i].way].arriving | BUG_HOLD_WITHOUT_ARRIVING)) &
         !exists j: HoldIndex do j < i & hold[j].way = hold[i].way end then
        found := true;
        hold[i].issued := true;
        rd.valid := true;
        rd.kind := Replay;
        rd.addr := hold[i].addr;
        rd.op := hold[i].op;
        rd.uqid := hold[i].uqid;
      end;
    end;
    if !found & snp_in.valid & hold_count + hold_reserved < HOLD_DEPTH then
      rd := snp_in;
      hold_reserved := hold_reserved + 1;
      taken_snoop := true;
    elsif !found & !snp_in.valid & look_in.valid & fetch_credit = 1 &
          !exists v: Way do line[v].refetch end then
      rd := look_in;
      fetch_credit := 0;
      taken_look := true;
    end;
    if rd.valid then
      for v: Way do
        if !isundefined(tagram[v]) then
          rd.tags[v] := tagram[v];
        end;
      end;
    end;
  end;
  wb_new := false;
  if taken_snoop then
    clear_op(snp_in);
  end;
  if taken_look then
    clear_op(look_in);
  end;

  -- scheduler: ready bits; a cancel returns only the output entry
  if ready_spine.valid & !(BUG_NO_REARM & sched[ready_spine.slot].inflight) then
    assert sched[ready_spine.slot].phase = Waiting "ready report for a slot that does not wait";
    sched[ready_spine.slot].ready := true;
    sched[ready_spine.slot].way := ready_spine.way;
  end;
  ready_spine := ready_out;

  -- release result reaches the scheduler one edge after the bank output
  if rd_spine_valid then
    sched[rd_spine_slot].inflight := false;
    if !rd_spine_cancel then
      sched[rd_spine_slot].phase := Free;
      undefine sched[rd_spine_slot].addr;
      sched[rd_spine_slot].ready := false;
      undefine sched[rd_spine_slot].way;
    end;
  end;
  rd_spine_valid := rd_out_valid;
  rd_spine_cancel := rd_out_cancel;
  if rd_out_valid then
    rd_spine_slot := rd_out_slot;
  else
    undefine rd_spine_slot;
  end;

  -- grant, two edges to the bank input
  clear_stage(rel_in);
  if grant2.valid then
    rel_in.valid := true;
    rel_in.way := grant2.way;
    rel_in.slot := grant2.slot;
  end;
  grant2 := grant1;
  undefine grant1;
  grant1.valid := false;
  if gr = 1 then
    found := false;
    for t: Slot do
      if !found & sched[t].ready & !sched[t].inflight then
        found := true;
        sched[t].ready := false;
        sched[t].inflight := true;
        grant1.valid := true;
        grant1.slot := t;
        grant1.way := sched[t].way;
      end;
    end;
  end;

  -- retry and fetch leave the bank
  if retry_out_valid then
    sched[retry_out_slot].phase := Resend;
  end;
  if fetch_out_valid then
    read_open[fetch_out_way] := true;
    fetch_credit := 1;
  end;

  -- host: fill-arriving mark and fill
  arrive_in_valid := false;
  undefine arrive_in_way;
  undefine fill_in;
  fill_in.valid := false;
  if fl > 0 then
    w := fl - 1;
    fill_in.valid := true;
    fill_in.way := w;
    -- poison follows the address, so the flag is checked without doubling the fills
    fill_in.poison := fill_due[w].addr = 1;
    fill_in.fresh := fill_due[w].fresh;
    fill_in.addr := fill_due[w].addr;
    undefine fill_due[w];
    fill_due[w].valid := false;
  end;
  if ar > 0 then
    w := ar - 1;
    arrive_in_valid := true;
    arrive_in_way := w;
    read_open[w] := false;
    fill_due[w].valid := true;
    fill_due[w].addr := line[w].tag;
    fill_due[w].fresh := true;
  end;

  -- host: snoops
  for v: Uqid do
    if snoop[v].valid & snoop[v].age < 2 then
      snoop[v].age := snoop[v].age + 1;
    end;
  end;
  if sn > 0 & !snp_in.valid then
    found := false;
    for v: Uqid do
      if !found & !snoop[v].valid then
        found := true;
        u := v;
      end;
    end;
    snoop[u].valid := true;
    snoop[u].addr := (sn - 1) / 2;
    snoop[u].op := ((sn - 1) % 2 = 1) ? SnpInv : SnpData;
    snoop[u].age := 0;
    snoop[u].older := exists v: Uqid do v != u & snoop[v].valid & snoop[v].addr = (sn - 1) / 2 end;
    snp_in.valid := true;
    snp_in.kind := Snoop;
    snp_in.addr := snoop[u].addr;
    snp_in.op := snoop[u].op;
    snp_in.uqid := u;
  end;

  -- scheduler: lookups
  if lk > 0 & !look_in.valid then
    found := false;
    for t: Slot do
      if !found & ((lk <= 2 & sched[t].phase = Free) | (lk = 5 & sched[t].phase = Resend)) then
        found := true;
        s := t;
      end;
    end;
    look_in.valid := true;
    look_in.kind := Lookup;
    if lk <= 2 then
      sched[s].phase := Waiting;
      sched[s].addr := lk - 1;
      sched[s].ready := false;
      look_in.look := FETCH;
      look_in.addr := lk - 1;
      look_in.slot := s;
    elsif lk = 5 then
      sched[s].phase := Waiting;
      look_in.look := FETCH;
      look_in.addr := sched[s].addr;
      look_in.slot := s;
    else
      look_in.look := STAGE;
      look_in.addr := lk - 3;
    end;
  end;
end;

-- one clock edge; the ruleset picks what the host, the scheduler and the fabric do,
-- at most one new input a cycle to keep the state count within the run time
--   sn: 0 none, 1 + 2*addr + op  new snoop
--   lk: 0 none, 1 + addr FETCH to the lowest free slot, 3 + addr STAGE, 5 resend a refused FETCH
--   ar: 0 none, 1 + way  fill-arriving mark
--   fl: 0 none, 1 + way  fill
--   gr: 0 none, 1 grant the lowest ready slot
ruleset sn: 0..4; lk: 0..5; ar: 0..2; fl: 0..2; gr: 0..1 do
  rule "clock edge"
    allowed(sn, lk, ar, fl, gr)
  ==>
  begin
    edge(sn, lk, ar, fl, gr);
  end;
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
    !line[w].bound | (sched[line[w].slot].phase = Waiting & sched[line[w].slot].addr = line[w].tag)
  end;

invariant "tag SRAM holds every live tag once its write-back is done"
  forall w: Way do
    line[w].state = I | (wb_valid & wb_way = w) | tagram[w] = line[w].tag
  end;

-- deadlock: from every state, a fair host and fabric that send nothing new
-- (fill, mark and grant at the first legal cycle) must finish all open work
function quiescent(): boolean;
begin
  return (forall t: Slot do sched[t].phase = Free end) &
         (forall u: Uqid do !snoop[u].valid end);
end;

rule "drain from here"
  !quiescent()
==>
var saved_line: array[Way] of Line;
var saved_tagram: array[Way] of Addr;
var saved_data_addr: array[Way] of Addr;
var saved_data_fresh: array[Way] of boolean;
var saved_snp_in: TagOp;
var saved_look_in: TagOp;
var saved_arrive_in_valid: boolean;
var saved_arrive_in_way: Way;
var saved_fill_in: Fill;
var saved_rel_in: ReleaseStage;
var saved_rd: TagOp;
var saved_td: TagOp;
var saved_cm_valid: boolean;
var saved_wb_valid: boolean;
var saved_wb_new: boolean;
var saved_wb_way: Way;
var saved_wb_addr: Addr;
var saved_last_change: Change;
var saved_last_way: Way;
var saved_fetch_credit: 0..1;
var saved_hold: array[HoldIndex] of HoldEntry;
var saved_hold_count: HoldCount;
var saved_hold_reserved: HoldCount;
var saved_rel1: ReleaseStage;
var saved_rel2: ReleaseStage;
var saved_ready_out: Report;
var saved_retry_out_valid: boolean;
var saved_retry_out_slot: Slot;
var saved_fetch_out_valid: boolean;
var saved_fetch_out_way: Way;
var saved_rd_out_valid: boolean;
var saved_rd_out_slot: Slot;
var saved_rd_out_cancel: boolean;
var saved_rd_spine_valid: boolean;
var saved_rd_spine_slot: Slot;
var saved_rd_spine_cancel: boolean;
var saved_sched: array[Slot] of SlotEntry;
var saved_ready_spine: Report;
var saved_grant1: Report;
var saved_grant2: Report;
var saved_read_open: array[Way] of boolean;
var saved_fill_due: array[Way] of Pending;
var saved_snoop: array[Uqid] of OpenSnoop;
var cycles: 0..DRAIN_LIMIT;
var ar: 0..2;
var fl: 0..2;
var gr: 0..1;
var lk: 0..5;
begin
  saved_line := line;
  saved_tagram := tagram;
  saved_data_addr := data_addr;
  saved_data_fresh := data_fresh;
  saved_snp_in := snp_in;
  saved_look_in := look_in;
  if !isundefined(arrive_in_valid) then
    saved_arrive_in_valid := arrive_in_valid;
  end;
  if !isundefined(arrive_in_way) then
    saved_arrive_in_way := arrive_in_way;
  end;
  saved_fill_in := fill_in;
  saved_rel_in := rel_in;
  saved_rd := rd;
  saved_td := td;
  if !isundefined(cm_valid) then
    saved_cm_valid := cm_valid;
  end;
  if !isundefined(wb_valid) then
    saved_wb_valid := wb_valid;
  end;
  if !isundefined(wb_new) then
    saved_wb_new := wb_new;
  end;
  if !isundefined(wb_way) then
    saved_wb_way := wb_way;
  end;
  if !isundefined(wb_addr) then
    saved_wb_addr := wb_addr;
  end;
  if !isundefined(last_change) then
    saved_last_change := last_change;
  end;
  if !isundefined(last_way) then
    saved_last_way := last_way;
  end;
  if !isundefined(fetch_credit) then
    saved_fetch_credit := fetch_credit;
  end;
  saved_hold := hold;
  if !isundefined(hold_count) then
    saved_hold_count := hold_count;
  end;
  if !isundefined(hold_reserved) then
    saved_hold_reserved := hold_reserved;
  end;
  saved_rel1 := rel1;
  saved_rel2 := rel2;
  saved_ready_out := ready_out;
  if !isundefined(retry_out_valid) then
    saved_retry_out_valid := retry_out_valid;
  end;
  if !isundefined(retry_out_slot) then
    saved_retry_out_slot := retry_out_slot;
  end;
  if !isundefined(fetch_out_valid) then
    saved_fetch_out_valid := fetch_out_valid;
  end;
  if !isundefined(fetch_out_way) then
    saved_fetch_out_way := fetch_out_way;
  end;
  if !isundefined(rd_out_valid) then
    saved_rd_out_valid := rd_out_valid;
  end;
  if !isundefined(rd_out_slot) then
    saved_rd_out_slot := rd_out_slot;
  end;
  if !isundefined(rd_out_cancel) then
    saved_rd_out_cancel := rd_out_cancel;
  end;
  if !isundefined(rd_spine_valid) then
    saved_rd_spine_valid := rd_spine_valid;
  end;
  if !isundefined(rd_spine_slot) then
    saved_rd_spine_slot := rd_spine_slot;
  end;
  if !isundefined(rd_spine_cancel) then
    saved_rd_spine_cancel := rd_spine_cancel;
  end;
  saved_sched := sched;
  saved_ready_spine := ready_spine;
  saved_grant1 := grant1;
  saved_grant2 := grant2;
  saved_read_open := read_open;
  saved_fill_due := fill_due;
  saved_snoop := snoop;
  cycles := 0;
  while !quiescent() & cycles < DRAIN_LIMIT do
    fl := 0;
    ar := 0;
    gr := 0;
    lk := 0;
    for v: Way do
      if fl = 0 & allowed(0, 0, 0, v + 1, 0) then
        fl := v + 1;
      end;
    end;
    for v: Way do
      if fl = 0 & ar = 0 & allowed(0, 0, v + 1, 0, 0) then
        ar := v + 1;
      end;
    end;
    if fl = 0 & ar = 0 & allowed(0, 0, 0, 0, 1) then
      gr := 1;
    end;
    if fl = 0 & ar = 0 & gr = 0 & allowed(0, 5, 0, 0, 0) then
      lk := 5;
    end;
    edge(0, lk, ar, fl, gr);
    cycles := cycles + 1;
  end;
  assert quiescent() "open FETCH or snoop still open after the drain limit";
  line := saved_line;
  tagram := saved_tagram;
  data_addr := saved_data_addr;
  data_fresh := saved_data_fresh;
  snp_in := saved_snp_in;
  look_in := saved_look_in;
  if isundefined(saved_arrive_in_valid) then
    undefine arrive_in_valid;
  else
    arrive_in_valid := saved_arrive_in_valid;
  end;
  if isundefined(saved_arrive_in_way) then
    undefine arrive_in_way;
  else
    arrive_in_way := saved_arrive_in_way;
  end;
  fill_in := saved_fill_in;
  rel_in := saved_rel_in;
  rd := saved_rd;
  td := saved_td;
  if isundefined(saved_cm_valid) then
    undefine cm_valid;
  else
    cm_valid := saved_cm_valid;
  end;
  if isundefined(saved_wb_valid) then
    undefine wb_valid;
  else
    wb_valid := saved_wb_valid;
  end;
  if isundefined(saved_wb_new) then
    undefine wb_new;
  else
    wb_new := saved_wb_new;
  end;
  if isundefined(saved_wb_way) then
    undefine wb_way;
  else
    wb_way := saved_wb_way;
  end;
  if isundefined(saved_wb_addr) then
    undefine wb_addr;
  else
    wb_addr := saved_wb_addr;
  end;
  if isundefined(saved_last_change) then
    undefine last_change;
  else
    last_change := saved_last_change;
  end;
  if isundefined(saved_last_way) then
    undefine last_way;
  else
    last_way := saved_last_way;
  end;
  if isundefined(saved_fetch_credit) then
    undefine fetch_credit;
  else
    fetch_credit := saved_fetch_credit;
  end;
  hold := saved_hold;
  if isundefined(saved_hold_count) then
    undefine hold_count;
  else
    hold_count := saved_hold_count;
  end;
  if isundefined(saved_hold_reserved) then
    undefine hold_reserved;
  else
    hold_reserved := saved_hold_reserved;
  end;
  rel1 := saved_rel1;
  rel2 := saved_rel2;
  ready_out := saved_ready_out;
  if isundefined(saved_retry_out_valid) then
    undefine retry_out_valid;
  else
    retry_out_valid := saved_retry_out_valid;
  end;
  if isundefined(saved_retry_out_slot) then
    undefine retry_out_slot;
  else
    retry_out_slot := saved_retry_out_slot;
  end;
  if isundefined(saved_fetch_out_valid) then
    undefine fetch_out_valid;
  else
    fetch_out_valid := saved_fetch_out_valid;
  end;
  if isundefined(saved_fetch_out_way) then
    undefine fetch_out_way;
  else
    fetch_out_way := saved_fetch_out_way;
  end;
  if isundefined(saved_rd_out_valid) then
    undefine rd_out_valid;
  else
    rd_out_valid := saved_rd_out_valid;
  end;
  if isundefined(saved_rd_out_slot) then
    undefine rd_out_slot;
  else
    rd_out_slot := saved_rd_out_slot;
  end;
  if isundefined(saved_rd_out_cancel) then
    undefine rd_out_cancel;
  else
    rd_out_cancel := saved_rd_out_cancel;
  end;
  if isundefined(saved_rd_spine_valid) then
    undefine rd_spine_valid;
  else
    rd_spine_valid := saved_rd_spine_valid;
  end;
  if isundefined(saved_rd_spine_slot) then
    undefine rd_spine_slot;
  else
    rd_spine_slot := saved_rd_spine_slot;
  end;
  if isundefined(saved_rd_spine_cancel) then
    undefine rd_spine_cancel;
  else
    rd_spine_cancel := saved_rd_spine_cancel;
  end;
  sched := saved_sched;
  ready_spine := saved_ready_spine;
  grant1 := saved_grant1;
  grant2 := saved_grant2;
  read_open := saved_read_open;
  fill_due := saved_fill_due;
  snoop := saved_snoop;
end;
