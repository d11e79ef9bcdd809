-- one rule is one clk cycle, and its parameters are the cycle's inputs
-- (a request or none, and a credit pulse)

const
  NB: 2;
  NS: 2;
  NW: 2;
  NL: 12;
  NK: 3;          -- requests per run
  IQD: 2;
  RQD: 2;
  MQD: 2;
  MOD: 2;         -- move-out buffer (10 in the design, here every way of one set)
  RMD: 2;
  NF: 5;          -- in-flight table
  VQD: 2;         -- victim request queue per bank
  BQD: 2;         -- back-invalidation queue (32 in the design)
  CAP: 2;         -- credit counter
  NT: 8;          -- spill tags
  ALLOC_TAGS: 5;  -- free tags needed to issue an allocating request
  WB_AGE: 3;      -- issue at edge 3, write-back through the issue register at edge 7
  VIC_RMW: 2;     -- victim row read to write

  -- design choices; each false value is a variant that must fail
  ROW_BUSY: true;         -- a victim row is busy for both banks from read to write
  SPILL_HOLD_AT_WB: true; -- the spill is unresolved from the write-back, not from the victim read
  MASK_SELECT: true;      -- each spill names the masks of the old entry
  WALK_HOLDS_ENTRY: true; -- the walk keeps its entry until the victim result is written
  MOVE_AFTER_WALK_READ: true; -- a move waits for its destination's own walk read

  -- revision B lets a LOOKUP issue past in-flight LOOKUPs of its set; its own run sets it
  REVISION_B: false;
  LOOKUP_FLAG_ONLY: true;     -- revision B passes only entries that hold a plain LOOKUP
  REREAD_EXEMPT: true;        -- the reread after a victim miss meets no set hold

type
  bank_t: 0..NB-1;
  set_t: 0..NS-1;
  way_t: 0..NW-1;
  line_t: 0..NL-1;
  tag_t: 0..15;
  op_t: enum { ALLOC, RELEASE, LOOKUP };
  kind_t: enum { REQ, WALK, MOVE };
  phase_t: enum { PIPE, VWAIT, VWB };

  entry_t: record
    valid: boolean;
    line: line_t;
  end;

  item_t: record
    kind: kind_t;
    set: set_t;
    line: line_t;
    op: op_t;
    ahead: 0..NK;
  end;

  flight_t: record
    valid: boolean;
    item: item_t;
    phase: phase_t;
    age: 0..WB_AGE;
    vremain: boolean;   -- victim way valid after the round trip
    reread: boolean;    -- back from a victim miss, so the next pass is a main miss
    lookup: boolean;    -- revision B flag: a plain LOOKUP that has sent no victim request
    seen: boolean;      -- LOOKUP: main hit in the set as read at issue
    vseen: boolean;     -- LOOKUP: victim way match in the set as read at issue
  end;

  vkind_t: enum { VLOOKUP, VSPILL, VWALK };
  vreq_t: record
    kind: vkind_t;
    set: set_t;
    line: line_t;       -- lookup: requested line, spill: spilled entry
    op: op_t;
    newmask: boolean;
  end;

  vop_t: record
    valid: boolean;
    bank: bank_t;
    req: vreq_t;
    hit: boolean;
    copy: array[bank_t] of entry_t;
  end;

  move_t: record
    bank: bank_t;
    set: set_t;
    line: line_t;
  end;

  bi_t: record
    line: line_t;
    bank: bank_t;
    set: set_t;
  end;

  bank_rec: record
    iq: array[0..IQD-1] of item_t; iqn: 0..IQD;
    rq: array[0..RQD-1] of item_t; rqn: 0..RQD;
    mq: array[0..MQD-1] of move_t; mqn: 0..MQD;
    mo: array[0..MOD-1] of move_t; mon: 0..MOD;
    flight: array[0..NF-1] of flight_t;
    main: array[set_t] of array[way_t] of entry_t;
    plru: array[set_t] of way_t;       -- the way to spill
    vvalid: array[set_t] of boolean;
    vline: array[set_t] of line_t;     -- line in the victim way, compared by ptag
    spills: array[set_t] of 0..NT;
    walkdone: array[set_t] of boolean;
    walkhold: boolean;
  end;

var
  requests: 0..NK;
  scenario_id: 0..4;
  held: array[line_t] of boolean;      -- a chiplet holds the line
  pending: array[line_t] of 0..NK;     -- accepted and not yet applied

  rr_valid: boolean; rr: item_t;
  walking: boolean;
  newmasks: boolean;
  pointer: set_t;
  walksent: boolean;
  rm: array[0..RMD-1] of move_t; rmn: 0..RMD;

  bank: array[bank_t] of bank_rec;

  row: array[set_t] of array[bank_t] of entry_t;
  vq: array[bank_t] of array[0..VQD-1] of vreq_t;
  vqn: array[bank_t] of 0..VQD;
  vop: array[0..VIC_RMW] of vop_t;
  vturn: bank_t;

  biq: array[0..BQD-1] of bi_t; biqn: 0..BQD;
  credits: 0..CAP;

-- line table
function lset(l: line_t): set_t;
begin
  if l >= 8 then return 1; end;
  return 0;
end;

-- J (8) shares the tag of C (2), so both lie in one sector
function ltag(l: line_t): tag_t;
begin
  if l = 8 then return 2; end;
  return l;
end;

-- partial tags are exact, except that in revision B D (3) aliases C (2), so
-- that LOOKUPs of D can miss in the victim bank together
function ptag(l: line_t): line_t;
begin
  if REVISION_B & l = 3 then return 2; end;
  return l;
end;

function lbank(l: line_t; nm: boolean): bank_t;
begin
  if l = 0 then if nm then return 1; else return 0; end; end;
  if l = 7 then if nm then return 0; else return 1; end; end;
  if l = 9 then if nm then return 1; else return 0; end; end;
  if l >= 4 & l <= 6 then return 1; end;
  return 0;
end;

function rebuild(b: bank_t; s: set_t; t: tag_t; nm: boolean): 0..NL;
begin
  for l: line_t do
    if ltag(l) = t & lset(l) = s & lbank(l, nm) = b then return l; end;
  end;
  return NL;
end;

function route_bank(l: line_t): bank_t;
begin
  if newmasks | (walking & lset(l) < pointer) then return lbank(l, true); end;
  return lbank(l, false);
end;

function walked(b: bank_t; s: set_t): boolean;
begin
  if newmasks then return true; end;
  if !walking then return false; end;
  return s < pointer | (s = pointer & bank[b].walkdone[s]);
end;

function in_biq(l: line_t): boolean;
begin
  return exists i: 0..BQD-1 do i < biqn & biq[i].line = l end;
end;

function sector_match(l: line_t): boolean;
begin
  return exists i: 0..BQD-1 do i < biqn & ltag(biq[i].line) = ltag(l) end;
end;

-- a row under read-merge-write holds what its newest read will write
function current_row(s: set_t; b: bank_t): entry_t;
begin
  for i: 0..VIC_RMW do
    if vop[i].valid then
      if vop[i].req.set = s then return vop[i].copy[b]; end;
    end;
  end;
  return row[s][b];
end;

function copies(l: line_t): 0..16;
var n: 0..16; e: entry_t;
begin
  n := 0;
  for b: bank_t do
    for s: set_t do
      for w: way_t do
        if bank[b].main[s][w].valid & bank[b].main[s][w].line = l then n := n + 1; end;
      end;
      e := current_row(s, b);
      if e.valid & e.line = l then n := n + 1; end;
    end;
    for i: 0..VQD-1 do
      if i < vqn[b] then if vq[b][i].kind = VSPILL & vq[b][i].line = l then n := n + 1; end; end;
    end;
    for i: 0..MQD-1 do
      if i < bank[b].mqn then if bank[b].mq[i].line = l then n := n + 1; end; end;
    end;
    for i: 0..MOD-1 do
      if i < bank[b].mon then if bank[b].mo[i].line = l then n := n + 1; end; end;
    end;
    for f: 0..NF-1 do
      if bank[b].flight[f].valid then
        if bank[b].flight[f].item.kind = MOVE & bank[b].flight[f].item.line = l then n := n + 1; end;
      end;
    end;
  end;
  for i: 0..RMD-1 do
    if i < rmn then if rm[i].line = l then n := n + 1; end; end;
  end;
  for i: 0..BQD-1 do
    if i < biqn then if biq[i].line = l then n := n + 1; end; end;
  end;
  return n;
end;

-- a held line is either tracked or its back-invalidation is queued
function tracked(l: line_t): boolean;
begin
  return copies(l) > 0;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

function free_tags(b: bank_t): 0..NT;
var n: 0..NT;
begin
  n := NT;
  for s: set_t do n := n - bank[b].spills[s]; end;
  return n;
end;

function set_in_flight(b: bank_t; s: set_t): boolean;
begin
  return exists f: 0..NF-1 do bank[b].flight[f].valid & bank[b].flight[f].item.set = s end;
end;

function flights(b: bank_t): 0..NF;
var n: 0..NF;
begin
  n := 0;
  for f: 0..NF-1 do if bank[b].flight[f].valid then n := n + 1; end; end;
  return n;
end;

-- in-flight entries of the set that a revision B LOOKUP cannot pass
function set_held_for_lookup(b: bank_t; s: set_t): boolean;
begin
  return exists f: 0..NF-1 do
    bank[b].flight[f].valid & bank[b].flight[f].item.set = s & !bank[b].flight[f].lookup
  end;
end;

function blocked(b: bank_t; r: item_t): boolean;
begin
  if REVISION_B & r.kind = REQ & r.op = LOOKUP then
    if set_held_for_lookup(b, r.set) then return true; end;
  elsif set_in_flight(b, r.set) then
    return true;
  end;
  if r.kind = REQ then
    if bank[b].spills[r.set] > 0 then return true; end;
    if walking & bank[b].walkhold & r.set = pointer then return true; end;
    if r.op = ALLOC & free_tags(b) < ALLOC_TAGS then return true; end;
  elsif r.kind = WALK then
    if bank[b].spills[r.set] > 0 then return true; end;
  end;
  return flights(b) = NF;
end;

function main_hit(b: bank_t; s: set_t; l: line_t): boolean;
begin
  return exists w: way_t do bank[b].main[s][w].valid & bank[b].main[s][w].line = l end;
end;

procedure start(b: bank_t; r: item_t);
var done: boolean;
begin
  done := false;
  for f: 0..NF-1 do
    if !done & !bank[b].flight[f].valid then
      bank[b].flight[f].valid := true;
      bank[b].flight[f].item := r;
      bank[b].flight[f].phase := PIPE;
      bank[b].flight[f].age := 0;
      undefine bank[b].flight[f].vremain;
      bank[b].flight[f].reread := false;
      bank[b].flight[f].lookup := REVISION_B & r.kind = REQ & (r.op = LOOKUP | !LOOKUP_FLAG_ONLY);
      undefine bank[b].flight[f].seen;
      undefine bank[b].flight[f].vseen;
      if r.kind = REQ & r.op = LOOKUP then
        bank[b].flight[f].seen := main_hit(b, r.set, r.line);
        bank[b].flight[f].vseen := bank[b].vvalid[r.set] & ptag(bank[b].vline[r.set]) = ptag(r.line);
      end;
      done := true;
    end;
  end;
end;

procedure finish(b: bank_t; f: 0..NF-1);
begin
  undefine bank[b].flight[f];
  bank[b].flight[f].valid := false;
end;

procedure vq_push(b: bank_t; v: vreq_t);
begin
  assert vqn[b] < VQD "victim request queue overflow";
  vq[b][vqn[b]] := v;
  vqn[b] := vqn[b] + 1;
end;

procedure applied(r: item_t);
begin
  assert r.ahead = 0 "same-line requests applied out of acceptance order";
  assert !in_biq(r.line) "request applied before the back-invalidation of its line left";
  pending[r.line] := pending[r.line] - 1;
  for b: bank_t do
    for i: 0..IQD-1 do
      if i < bank[b].iqn then
        if bank[b].iq[i].kind = REQ & bank[b].iq[i].line = r.line & bank[b].iq[i].ahead > 0 then
          bank[b].iq[i].ahead := bank[b].iq[i].ahead - 1;
        end;
      end;
    end;
    for i: 0..RQD-1 do
      if i < bank[b].rqn then
        if bank[b].rq[i].kind = REQ & bank[b].rq[i].line = r.line & bank[b].rq[i].ahead > 0 then
          bank[b].rq[i].ahead := bank[b].rq[i].ahead - 1;
        end;
      end;
    end;
    for f: 0..NF-1 do
      if bank[b].flight[f].valid then
        if bank[b].flight[f].item.kind = REQ & bank[b].flight[f].item.line = r.line
           & bank[b].flight[f].item.ahead > 0 then
          bank[b].flight[f].item.ahead := bank[b].flight[f].item.ahead - 1;
        end;
      end;
    end;
  end;
  if rr_valid then
    if rr.line = r.line & rr.ahead > 0 then rr.ahead := rr.ahead - 1; end;
  end;
  if r.op = ALLOC then held[r.line] := true; end;
end;

-- a LOOKUP reports the line as the requests applied before it have left it
procedure looked_up(r: item_t; hit: boolean);
begin
  assert hit = (copies(r.line) > 0 & !in_biq(r.line)) "LOOKUP reports a stale line";
  applied(r);
end;

-- insert an entry, spilling the pseudo-LRU way when the set is full
procedure insert(b: bank_t; s: set_t; l: line_t);
var v: vreq_t; w: way_t; free: boolean;
begin
  free := false;
  for x: way_t do
    if !free & !bank[b].main[s][x].valid then
      bank[b].main[s][x].valid := true;
      bank[b].main[s][x].line := l;
      bank[b].plru[s] := (x + 1) % NW;
      free := true;
    end;
  end;
  if free then return; end;
  w := bank[b].plru[s];
  undefine v;
  v.kind := VSPILL;
  v.set := s;
  v.line := bank[b].main[s][w].line;
  v.newmask := MASK_SELECT & walked(b, s);
  vq_push(b, v);
  bank[b].vvalid[s] := true;
  bank[b].vline[s] := v.line;
  if SPILL_HOLD_AT_WB then
    bank[b].spills[s] := bank[b].spills[s] + 1;
  end;
  bank[b].main[s][w].line := l;
  bank[b].plru[s] := (w + 1) % NW;
end;

-- write-back of an operation that has passed its decision
procedure write_back(b: bank_t; f: 0..NF-1);
var r: item_t; s: set_t; v: vreq_t; m: move_t; hit: boolean; keep: boolean;
begin
  r := bank[b].flight[f].item;
  s := r.set;
  keep := false;

  if bank[b].flight[f].phase = VWB then
    if r.kind = WALK then
      bank[b].vvalid[s] := bank[b].flight[f].vremain;
      bank[b].walkdone[s] := true;
    else
      bank[b].vvalid[s] := bank[b].flight[f].vremain;
    end;

  elsif r.kind = REQ & r.op = LOOKUP then
    if bank[b].flight[f].seen then
      looked_up(r, true);
    elsif bank[b].flight[f].vseen then
      undefine v;
      v.kind := VLOOKUP;
      v.set := s;
      v.line := r.line;
      v.op := r.op;
      vq_push(b, v);
      bank[b].flight[f].phase := VWAIT;
      bank[b].flight[f].lookup := false;
      keep := true;
    else
      looked_up(r, false);
    end;

  elsif r.kind = REQ then
    hit := false;
    for w: way_t do
      if bank[b].main[s][w].valid & bank[b].main[s][w].line = r.line then
        hit := true;
        applied(r);
        if r.op = RELEASE then
          clear_entry(bank[b].main[s][w]);
        else
          bank[b].plru[s] := (w + 1) % NW;
        end;
      end;
    end;
    if !hit then
      if !bank[b].flight[f].reread & bank[b].vvalid[s] & ptag(bank[b].vline[s]) = ptag(r.line) then
        undefine v;
        v.kind := VLOOKUP;
        v.set := s;
        v.line := r.line;
        v.op := r.op;
        vq_push(b, v);
        bank[b].flight[f].phase := VWAIT;
        bank[b].flight[f].lookup := false;
        keep := true;
      else
        applied(r);
        if r.op = ALLOC then insert(b, s, r.line); end;
      end;
    end;

  elsif r.kind = MOVE then
    for w: way_t do
      assert !(bank[b].main[s][w].valid & bank[b].main[s][w].line = r.line)
        "moved entry already in its new bank";
    end;
    insert(b, s, r.line);

  else
    for w: way_t do
      if bank[b].main[s][w].valid then
        assert lbank(bank[b].main[s][w].line, false) = b "moved entry walked twice";
        if lbank(bank[b].main[s][w].line, true) != b then
          assert bank[b].mon < MOD "move-out buffer overflow";
          m.bank := lbank(bank[b].main[s][w].line, true);
          m.set := s;
          m.line := bank[b].main[s][w].line;
          bank[b].mo[bank[b].mon] := m;
          bank[b].mon := bank[b].mon + 1;
          clear_entry(bank[b].main[s][w]);
        end;
      end;
    end;
    if bank[b].vvalid[s] then
      undefine v;
      v.kind := VWALK;
      v.set := s;
      vq_push(b, v);
      if WALK_HOLDS_ENTRY then
        bank[b].flight[f].phase := VWAIT;
        keep := true;
      else
        bank[b].walkdone[s] := true;
      end;
    else
      bank[b].walkdone[s] := true;
    end;
  end;

  if !keep then finish(b, f); end;
end;

-- victim result for the operation of set s (for a lookup, of line l)
procedure victim_result(b: bank_t; s: set_t; walk: boolean; l: line_t; hit: boolean; remain: boolean);
var pick: 0..NF;
begin
  pick := NF;
  for f: 0..NF-1 do
    if bank[b].flight[f].valid then
      if bank[b].flight[f].item.set = s & bank[b].flight[f].phase = VWAIT then
        assert walk = (bank[b].flight[f].item.kind = WALK) "victim result of another operation";
        -- results return in request order, so the oldest request for the line takes it
        if walk then
          pick := f;
        elsif bank[b].flight[f].item.line = l then
          if pick = NF then
            pick := f;
          elsif bank[b].flight[f].item.ahead < bank[b].flight[pick].item.ahead then
            pick := f;
          end;
        end;
      end;
    end;
  end;
  assert pick < NF | (walk & !WALK_HOLDS_ENTRY) "victim result that no operation waits for";
  if pick = NF then
    bank[b].vvalid[s] := remain;
    return;
  end;

  alias fl: bank[b].flight[pick] do
    fl.vremain := remain;
    if fl.item.kind = WALK then
      fl.phase := VWB;
      fl.age := WB_AGE;
    elsif hit then
      if fl.item.op = LOOKUP then looked_up(fl.item, true); else applied(fl.item); end;
      fl.phase := VWB;
      fl.age := WB_AGE;
    else
      -- victim miss: re-read the set as a main miss
      fl.phase := PIPE;
      fl.age := 0;
      fl.reread := true;
      if fl.item.op = LOOKUP then
        fl.seen := main_hit(b, s, fl.item.line);
        fl.vseen := false;
      end;
    end;
  end;
end;

-- in the variant, a reread waits like a revision B LOOKUP candidate
function reread_held(b: bank_t; f: 0..NF-1): boolean;
begin
  if REREAD_EXEMPT | !bank[b].flight[f].reread | bank[b].flight[f].age > 0 then return false; end;
  return exists g: 0..NF-1 do
    g != f & bank[b].flight[g].valid & bank[b].flight[g].item.set = bank[b].flight[f].item.set
    & !bank[b].flight[g].lookup
  end;
end;

procedure bank_cycle(b: bank_t);
var wb: boolean; r: item_t; issued: boolean;
begin
  -- write-back slot
  wb := false;
  for f: 0..NF-1 do
    if !wb & bank[b].flight[f].valid then
      if bank[b].flight[f].phase != VWAIT & bank[b].flight[f].age = WB_AGE then
        write_back(b, f);
        wb := true;
      end;
    end;
  end;
  for f: 0..NF-1 do
    if bank[b].flight[f].valid then
      if bank[b].flight[f].phase = PIPE & bank[b].flight[f].age < WB_AGE & !reread_held(b, f) then
        bank[b].flight[f].age := bank[b].flight[f].age + 1;
      end;
    end;
  end;
  if wb then return; end;

  -- issue
  issued := false;
  if bank[b].rqn > 0 then
    if !blocked(b, bank[b].rq[0]) then
      start(b, bank[b].rq[0]);
      for i: 0..RQD-1 do if i + 1 < RQD then bank[b].rq[i] := bank[b].rq[i+1]; end; end;
      undefine bank[b].rq[RQD-1];
      bank[b].rqn := bank[b].rqn - 1;
      issued := true;
    end;
  end;
  if bank[b].iqn > 0 then
    r := bank[b].iq[0];
    if !issued & bank[b].rqn = 0 & !blocked(b, r) then
      start(b, r);
      issued := true;
      for i: 0..IQD-1 do if i + 1 < IQD then bank[b].iq[i] := bank[b].iq[i+1]; end; end;
      undefine bank[b].iq[IQD-1];
      bank[b].iqn := bank[b].iqn - 1;
    elsif (bank[b].rqn > 0 | blocked(b, r)) & bank[b].rqn < RQD then
      bank[b].rq[bank[b].rqn] := r;
      bank[b].rqn := bank[b].rqn + 1;
      for i: 0..IQD-1 do if i + 1 < IQD then bank[b].iq[i] := bank[b].iq[i+1]; end; end;
      undefine bank[b].iq[IQD-1];
      bank[b].iqn := bank[b].iqn - 1;
    end;
  end;
  if !issued & bank[b].mqn > 0 then
    undefine r;
    r.kind := MOVE;
    r.set := bank[b].mq[0].set;
    r.line := bank[b].mq[0].line;
    if !set_in_flight(b, r.set) & flights(b) < NF & free_tags(b) >= ALLOC_TAGS then
      start(b, r);
      for i: 0..MQD-1 do if i + 1 < MQD then bank[b].mq[i] := bank[b].mq[i+1]; end; end;
      undefine bank[b].mq[MQD-1];
      bank[b].mqn := bank[b].mqn - 1;
    end;
  end;
end;

-- victim bank: finish the read-merge-write that is due, then start one
procedure victim_cycle();
var v: vreq_t; s: set_t; b: bank_t; e: entry_t; m: move_t; l: 0..NL; start_b: bank_t; go: boolean;
begin
  if vop[VIC_RMW].valid then
    b := vop[VIC_RMW].bank;
    v := vop[VIC_RMW].req;
    s := v.set;
    row[s] := vop[VIC_RMW].copy;
    if v.kind = VLOOKUP then
      victim_result(b, s, false, v.line, vop[VIC_RMW].hit, row[s][b].valid);
    elsif v.kind = VWALK then
      victim_result(b, s, true, 0, false, row[s][b].valid);
    end;
    undefine vop[VIC_RMW];
    vop[VIC_RMW].valid := false;
  end;
  for i: 0..VIC_RMW do
    if VIC_RMW - i > 0 then
      vop[VIC_RMW - i] := vop[VIC_RMW - i - 1];
    end;
  end;
  undefine vop[0];
  vop[0].valid := false;

  -- read
  go := false;
  for k: 0..1 do
    if !go then
      b := (vturn + k) % NB;
      if vqn[b] > 0 then
        v := vq[b][0];
        s := v.set;
        go := true;
        if ROW_BUSY then
          for i: 1..VIC_RMW do
            if vop[i].valid then if vop[i].req.set = s then go := false; end; end;
          end;
        end;
        if v.kind = VSPILL & row[s][b].valid & biqn >= BQD then go := false; end;
        if v.kind = VWALK & rmn >= RMD then go := false; end;
        if go then
          start_b := b;
        end;
      end;
    end;
  end;
  if !go then return; end;
  b := start_b;
  vturn := (b + 1) % NB;
  for i: 0..VQD-1 do if i + 1 < VQD then vq[b][i] := vq[b][i+1]; end; end;
  undefine vq[b][VQD-1];
  vqn[b] := vqn[b] - 1;

  vop[0].valid := true;
  vop[0].bank := b;
  vop[0].req := v;
  vop[0].copy := row[s];
  vop[0].hit := false;
  if v.kind = VLOOKUP then vop[0].hit := row[s][b].valid & row[s][b].line = v.line; end;
  if v.kind = VSPILL & !SPILL_HOLD_AT_WB then
    bank[b].spills[s] := bank[b].spills[s] + 1;
  end;

  if v.kind = VLOOKUP then
    if row[s][b].valid & row[s][b].line = v.line & v.op = RELEASE then
      clear_entry(vop[0].copy[b]);
    end;
  elsif v.kind = VSPILL then
    e := row[s][b];
    vop[0].copy[b].valid := true;
    vop[0].copy[b].line := v.line;
    if e.valid then
      l := rebuild(b, s, ltag(e.line), v.newmask);
      assert l = e.line "back-invalidation with a wrong address";
      biq[biqn].line := e.line;
      biq[biqn].bank := b;
      biq[biqn].set := s;
      biqn := biqn + 1;
    else
      bank[b].spills[s] := bank[b].spills[s] - 1;
    end;
  else
    if row[s][b].valid then
      if lbank(row[s][b].line, true) != b then
        m.bank := lbank(row[s][b].line, true);
        m.set := s;
        m.line := row[s][b].line;
        rm[rmn] := m;
        rmn := rmn + 1;
        clear_entry(vop[0].copy[b]);
      end;
    end;
  end;
end;

procedure route_cycle(req: 0..NL; op: op_t);
var b: bank_t; done: boolean; r: item_t;
begin
  -- moves, one per cycle, oldest first
  if rmn > 0 then
    b := rm[0].bank;
    if (bank[b].walkdone[rm[0].set] | !MOVE_AFTER_WALK_READ) & bank[b].mqn < MQD then
      bank[b].mq[bank[b].mqn] := rm[0];
      bank[b].mqn := bank[b].mqn + 1;
      for i: 0..RMD-1 do if i + 1 < RMD then rm[i] := rm[i+1]; end; end;
      undefine rm[RMD-1];
      rmn := rmn - 1;
    end;
  end;
  done := false;
  for x: bank_t do
    if !done & bank[x].mon > 0 & rmn < RMD then
      rm[rmn] := bank[x].mo[0];
      rmn := rmn + 1;
      for i: 0..MOD-1 do if i + 1 < MOD then bank[x].mo[i] := bank[x].mo[i+1]; end; end;
      undefine bank[x].mo[MOD-1];
      bank[x].mon := bank[x].mon - 1;
      done := true;
    end;
  end;

  -- walk pointer
  if walking & walksent
     & (forall x: bank_t do bank[x].walkdone[pointer] & bank[x].mqn = 0 & bank[x].mon = 0 end)
     & rmn = 0
     & !(exists x: bank_t do exists f: 0..NF-1 do
           bank[x].flight[f].valid & bank[x].flight[f].item.kind = MOVE end end) then
    for x: bank_t do
      bank[x].walkdone[pointer] := false;
      bank[x].walkhold := false;
    end;
    if pointer = NS - 1 then
      walking := false;
      newmasks := true;
      pointer := 0;
    else
      pointer := pointer + 1;
    end;
    walksent := false;
  end;

  -- walk command, written while the route register is held
  if walking & !walksent & (forall x: bank_t do bank[x].iqn < IQD end) then
    undefine r;
    r.kind := WALK;
    r.set := pointer;
    for x: bank_t do
      bank[x].iq[bank[x].iqn] := r;
      bank[x].iqn := bank[x].iqn + 1;
      bank[x].walkhold := false;
    end;
    walksent := true;

  -- route register to the banks
  elsif rr_valid then
    b := route_bank(rr.line);
    if !sector_match(rr.line) & !(walking & rr.set = pointer) & bank[b].iqn < IQD then
      bank[b].iq[bank[b].iqn] := rr;
      bank[b].iqn := bank[b].iqn + 1;
      rr_valid := false;
      undefine rr;
    end;
  end;

  -- request handshake
  if req < NL then
    rr_valid := true;
    rr.kind := REQ;
    rr.set := lset(req);
    rr.line := req;
    rr.op := op;
    rr.ahead := pending[req];
    pending[req] := pending[req] + 1;
    requests := requests + 1;
    if op = RELEASE then held[req] := false; end;
  end;
end;

procedure link_cycle(credit: boolean);
var b: bank_t; s: set_t;
begin
  if biqn > 0 & credits > 0 then
    b := biq[0].bank;
    s := biq[0].set;
    held[biq[0].line] := false;
    assert bank[b].spills[s] > 0 "spill_done without an unresolved spill";
    bank[b].spills[s] := bank[b].spills[s] - 1;
    for i: 0..BQD-1 do if i + 1 < BQD then biq[i] := biq[i+1]; end; end;
    undefine biq[BQD-1];
    biqn := biqn - 1;
    credits := credits - 1;
  end;
  if credit & credits < CAP then credits := credits + 1; end;
end;

-- the bank's walk hold starts when its walk command issues
procedure mark_walk_issue();
begin
  for b: bank_t do
    for f: 0..NF-1 do
      if bank[b].flight[f].valid then
        if bank[b].flight[f].item.kind = WALK & bank[b].flight[f].age = 0
           & bank[b].flight[f].phase = PIPE then
          bank[b].walkhold := true;
        end;
      end;
    end;
  end;
end;

procedure fill(b: bank_t; s: set_t; w0: 0..NL; w1: 0..NL; v: 0..NL);
begin
  if w0 < NL then
    bank[b].main[s][0].valid := true; bank[b].main[s][0].line := w0; held[w0] := true;
  end;
  if w1 < NL then
    bank[b].main[s][1].valid := true; bank[b].main[s][1].line := w1; held[w1] := true;
  end;
  if v < NL then
    bank[b].vvalid[s] := true; bank[b].vline[s] := v;
    row[s][b].valid := true; row[s][b].line := v; held[v] := true;
  end;
end;

-- lines: A 0 (set 0, bank 0 to 1), B 1, C 2, D 3 (set 0, bank 0), E 4, F 5, G 6
-- (set 0, bank 1), M 7 (set 0, bank 1 to 0), J 8 (set 1, bank 0, sector of C),
-- N 9 (set 1, bank 0 to 1), L 10 and P 11 (set 1, bank 0)
ruleset scenario: 0..4 do
  startstate
  begin
    scenario_id := scenario;
    requests := 0;
    for l: line_t do held[l] := false; pending[l] := 0; end;
    rr_valid := false; undefine rr;
    walking := false; newmasks := false; pointer := 0; walksent := false;
    undefine rm; rmn := 0;
    for b: bank_t do
      undefine bank[b];
      bank[b].iqn := 0; bank[b].rqn := 0; bank[b].mqn := 0; bank[b].mon := 0;
      bank[b].walkhold := false;
      for f: 0..NF-1 do bank[b].flight[f].valid := false; end;
      for s: set_t do
        for w: way_t do bank[b].main[s][w].valid := false; end;
        bank[b].plru[s] := 0;
        bank[b].vvalid[s] := false;
        bank[b].spills[s] := 0;
        bank[b].walkdone[s] := false;
        row[s][b].valid := false;
      end;
      undefine vq[b]; vqn[b] := 0;
    end;
    for i: 0..VIC_RMW do undefine vop[i]; vop[i].valid := false; end;
    vturn := 0;
    undefine biq; biqn := 0;
    credits := 0;

    if scenario = 0 then
      -- spill over C while requests to C and its sector follow
      fill(0, 0, 0, 1, 2);
    elsif scenario = 1 then
      -- both banks spill into victim row 0
      fill(0, 0, 1, 2, 3);
      fill(1, 0, 4, 5, 6);
      held[0] := false;
    elsif scenario = 2 then
      -- walk from a full filter: A moves into a full set, M leaves a victim way
      fill(0, 0, 0, 1, NL);
      fill(1, 0, 4, 5, 7);
      fill(0, 1, 10, 8, 9);
      walking := true;
    elsif scenario = 4 then
      -- as 2, with an allocation of G ahead of the walk command in bank 1
      fill(0, 0, 0, 1, NL);
      fill(1, 0, 4, 5, 7);
      fill(0, 1, 10, 8, 9);
      walking := true;
      bank[1].iq[0].kind := REQ;
      bank[1].iq[0].set := 0;
      bank[1].iq[0].line := 6;
      bank[1].iq[0].op := ALLOC;
      bank[1].iq[0].ahead := 0;
      bank[1].iqn := 1;
      pending[6] := 1;
    else
      -- set 0 walked, A moved into bank 1's victim way, set 1 under walk
      fill(1, 0, 4, 5, 0);
      fill(0, 1, 10, 8, 9);
      walking := true;
      pointer := 1;
    end;
  end;
endruleset;

function menu(sc: 0..4; i: 0..2): line_t;
begin
  if sc = 0 then
    if i = 0 then return 3; elsif i = 1 then return 2; else return 8; end;
  elsif sc = 1 then
    if i = 0 then return 0; elsif i = 1 then return 7; else return 3; end;
  elsif sc = 2 | sc = 4 then
    if i = 0 then return 11; elsif i = 1 then return 4; else return 6; end;
  else
    if i = 0 then return 6; elsif i = 1 then return 3; else return 0; end;
  end;
end;


-- accepted LOOKUPs of the line that have not been applied
function lookups_pending(l: line_t): 0..NK;
var n: 0..NK;
begin
  n := 0;
  if rr_valid then if rr.op = LOOKUP & rr.line = l then n := n + 1; end; end;
  for b: bank_t do
    for i: 0..IQD-1 do
      if i < bank[b].iqn then
        if bank[b].iq[i].kind = REQ then
          if bank[b].iq[i].op = LOOKUP & bank[b].iq[i].line = l then n := n + 1; end;
        end;
      end;
    end;
    for i: 0..RQD-1 do
      if i < bank[b].rqn then
        if bank[b].rq[i].kind = REQ then
          if bank[b].rq[i].op = LOOKUP & bank[b].rq[i].line = l then n := n + 1; end;
        end;
      end;
    end;
    for f: 0..NF-1 do
      if bank[b].flight[f].valid & bank[b].flight[f].phase != VWB then
        if bank[b].flight[f].item.kind = REQ then
          if bank[b].flight[f].item.op = LOOKUP & bank[b].flight[f].item.line = l then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

-- a RELEASE is offered for a held line with no other request pending but LOOKUPs
ruleset choice: 0..3; op: op_t; credit: boolean do
  rule "cycle"
    (choice = 3
     | (requests < NK & !rr_valid
        & (op = ALLOC
           | (op = LOOKUP & REVISION_B)
           | (op = RELEASE & held[menu(scenario_id, choice)]
              & pending[menu(scenario_id, choice)] = lookups_pending(menu(scenario_id, choice))))))
    & !(choice = 3 & op != ALLOC)
  ==>
  var line: 0..NL;
  begin
    if choice = 3 then line := NL; else line := menu(scenario_id, choice); end;
    link_cycle(credit);
    victim_cycle();
    for b: bank_t do bank_cycle(b); end;
    mark_walk_issue();
    route_cycle(line, op);
  end;
endruleset;

invariant "no lost entry"
  forall l: line_t do held[l] -> tracked(l) end;

invariant "one copy per line"
  forall l: line_t do copies(l) <= 1 end;

liveness "drains once credits return"
  !rr_valid & rmn = 0 & biqn = 0 & !walking
  & (forall b: bank_t do
       bank[b].iqn = 0 & bank[b].rqn = 0 & bank[b].mqn = 0 & bank[b].mon = 0 & vqn[b] = 0
       & (forall f: 0..NF-1 do !bank[b].flight[f].valid end)
       & (forall s: set_t do bank[b].spills[s] = 0 end)
     end);
