-- every line is named by its index, and an entry keeps the index beside the tag
-- that the hardware stores, so that each address rebuild can be checked

const
  NB: 2;          -- banks
  NS: 2;          -- sets per bank
  NW: 1;          -- main ways per set
  NC: 2;          -- chiplets
  NL: 4;          -- lines
  RFD: 2;         -- route stage entries
  IQD: 2;         -- input queue
  RQD: 1;         -- replay queue
  MQD: 1;         -- move queue
  MOD: 1;         -- move-out buffer
  RMD: 1;         -- moves in the route stage
  VQD: 1;         -- victim request queue per bank
  BQD: 1;         -- back-invalidation queue
  CAP: 1;         -- die-to-die layer entries
  NT: 2;          -- spill tags per bank
  NK: 3;          -- requests per run

  -- design choices; each false value is a variant that must fail
  LINK_UP: true;          -- bi_link_up tells the layer when to grant again
  MASK_SELECT: true;      -- each spill names the masks of the old entry
  WALK_HOLDS_ENTRY: true; -- the walk keeps its in-flight entry until the victim result
  WALK_VIA_REPLAY: true;  -- a walk command queues behind replayed requests
  SPILL_HOLD: true;       -- requests wait for unresolved spills of their set

type
  bank_t: 0..NB-1;
  set_t: 0..NS-1;
  way_t: 0..NW-1;
  chip_t: 0..NC-1;
  line_t: 0..NL-1;
  tag_t: 0..3;
  op_t: enum { READ_SHARED, READ_EXCL, RELEASE };
  pres_t: array[chip_t] of boolean;

  entry_t: record
    valid: boolean;
    line: line_t;
    pres: pres_t;
  end;

  item_t: record
    walk: boolean;      -- walk command instead of a request
    set: set_t;
    line: line_t;
    op: op_t;
    src: chip_t;
    ahead: 0..NC;       -- earlier requests to its line not yet applied
    wait: 0..BQD;       -- queued back-invalidations of its sector to wait for
  end;

  vkind_t: enum { VLOOKUP, VSPILL, VWALK };
  vreq_t: record
    kind: vkind_t;
    set: set_t;
    entry: entry_t;     -- spill only
    newmask: boolean;   -- spill only
    item: item_t;       -- lookup only
  end;

  vres_t: record
    valid: boolean;
    hit: boolean;
    old: entry_t;
    remaining: boolean; -- victim way valid after the operation
  end;

  move_t: record
    bank: bank_t;
    set: set_t;
    entry: entry_t;
  end;

  bi_t: record
    line: line_t;
    pres: pres_t;
    bank: bank_t;
    set: set_t;
  end;

  bank_rec: record
    iq: array[0..IQD-1] of item_t; iqn: 0..IQD;
    rq: array[0..RQD-1] of item_t; rqn: 0..RQD;
    mq: array[0..MQD-1] of move_t; mqn: 0..MQD;
    mo: array[0..MOD-1] of move_t; mon: 0..MOD;
    main: array[set_t] of array[way_t] of entry_t;
    vvalid: array[set_t] of boolean;
    vtag: array[set_t] of tag_t;       -- partial tag
    busy: array[set_t] of boolean;     -- in-flight entry held across a victim round trip
    waiting: array[set_t] of item_t;   -- request or walk command waiting for its victim result
    vres: array[set_t] of vres_t;
    spills: array[set_t] of 0..NT;     -- unresolved spills
    walkdone: array[set_t] of boolean; -- own walk read of the set has completed
    walkhold: boolean;                 -- walk command issued for the set under walk
  end;

var
  -- chiplets
  requests: 0..NK;
  outstanding: array[chip_t] of boolean;
  outstanding_line: array[chip_t] of line_t;
  holds: array[chip_t] of array[line_t] of boolean;

  -- route stage
  rf: array[0..RFD-1] of item_t; rfn: 0..RFD;
  rm: array[0..RMD-1] of move_t; rmn: 0..RMD;
  walking: boolean;      -- walk in progress
  newmasks: boolean;     -- new bank masks active for every set
  committed: boolean;    -- the one commit of this run has been taken
  pointer: set_t;
  walksent: boolean;

  bank: array[bank_t] of bank_rec;

  -- victim bank
  row: array[set_t] of array[bank_t] of entry_t;
  vq: array[bank_t] of array[0..VQD-1] of vreq_t;
  vqn: array[bank_t] of 0..VQD;

  -- back-invalidation queue and link
  biq: array[0..BQD-1] of bi_t; biqn: 0..BQD;
  credits: 0..CAP;
  link_up: boolean;
  in_reset: boolean;
  layer_up: boolean;     -- bi_link_up as the layer has seen it
  layer_used: 0..CAP;
  layer_granted: 0..CAP;
  wire: 0..CAP;          -- credits on their way to the slice


-- line table
function lset(l: line_t): set_t;
begin
  return 0;
end;

function ltag(l: line_t): tag_t;
begin
  if l = 0 then return 0;
  elsif l = 1 then return 1;
  elsif l = 3 then return 3;
  else return 2;
  end;
end;

function ptag(t: tag_t): tag_t;
begin
  return t % 2;
end;

function sector(l: line_t): tag_t;
begin
  return ltag(l);
end;

function lbank(l: line_t; nm: boolean): bank_t;
begin
  if l = 3 then return 1; end;
  if nm & (l = 0 | l = 1) then return 1; end;
  return 0;
end;

-- address rebuild in the victim bank; NL when no line has this address
function rebuild(b: bank_t; s: set_t; t: tag_t; nm: boolean): 0..NL;
begin
  for l: line_t do
    if ltag(l) = t & lset(l) = s & lbank(l, nm) = b then return l; end;
  end;
  return NL;
end;

function moves(l: line_t): boolean;
begin
  return lbank(l, false) != lbank(l, true);
end;

function allocating(o: op_t): boolean;
begin
  return o = READ_SHARED | o = READ_EXCL;
end;

function route_bank(l: line_t): bank_t;
begin
  if newmasks | (walking & lset(l) < pointer) then
    return lbank(l, true);
  end;
  return lbank(l, false);
end;

function walked(b: bank_t; s: set_t): boolean;
begin
  if newmasks then return true; end;
  if !walking then return false; end;
  return s < pointer | (s = pointer & bank[b].walkdone[s]);
end;

function spill_total(b: bank_t): 0..NB*NS*NT;
var n: 0..NB*NS*NT;
begin
  n := 0;
  for s: set_t do n := n + bank[b].spills[s]; end;
  return n;
end;

function sector_queued(l: line_t): 0..BQD;
var n: 0..BQD;
begin
  n := 0;
  for i: 0..BQD-1 do
    if i < biqn then
      if sector(biq[i].line) = sector(l) then n := i + 1; end;
    end;
  end;
  return n;
end;

function in_biq(l: line_t): boolean;
begin
  return exists i: 0..BQD-1 do i < biqn & biq[i].line = l end;
end;

-- copies of a line that the filter still tracks
function copies(l: line_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for b: bank_t do
    for s: set_t do
      for w: way_t do
        if bank[b].main[s][w].valid & bank[b].main[s][w].line = l then n := n + 1; end;
      end;
      if row[s][b].valid & row[s][b].line = l then n := n + 1; end;
    end;
    for i: 0..VQD-1 do
      if i < vqn[b] then
        if vq[b][i].kind = VSPILL & vq[b][i].entry.line = l then n := n + 1; end;
      end;
    end;
    for i: 0..MQD-1 do
      if i < bank[b].mqn then if bank[b].mq[i].entry.line = l then n := n + 1; end; end;
    end;
    for i: 0..MOD-1 do
      if i < bank[b].mon then if bank[b].mo[i].entry.line = l then n := n + 1; end; end;
    end;
  end;
  for i: 0..RMD-1 do
    if i < rmn then if rm[i].entry.line = l then n := n + 1; end; end;
  end;
  return n;
end;

function tracked(c: chip_t; l: line_t): boolean;
begin
  for b: bank_t do
    for s: set_t do
      for w: way_t do
        if bank[b].main[s][w].valid & bank[b].main[s][w].line = l then
          if bank[b].main[s][w].pres[c] then return true; end;
        end;
      end;
      if row[s][b].valid & row[s][b].line = l then
        if row[s][b].pres[c] then return true; end;
      end;
    end;
    for i: 0..VQD-1 do
      if i < vqn[b] then
        if vq[b][i].kind = VSPILL & vq[b][i].entry.line = l then
          if vq[b][i].entry.pres[c] then return true; end;
        end;
      end;
    end;
    for i: 0..MQD-1 do
      if i < bank[b].mqn then
        if bank[b].mq[i].entry.line = l & bank[b].mq[i].entry.pres[c] then return true; end;
      end;
    end;
    for i: 0..MOD-1 do
      if i < bank[b].mon then
        if bank[b].mo[i].entry.line = l & bank[b].mo[i].entry.pres[c] then return true; end;
      end;
    end;
  end;
  for i: 0..RMD-1 do
    if i < rmn then
      if rm[i].entry.line = l & rm[i].entry.pres[c] then return true; end;
    end;
  end;
  for i: 0..BQD-1 do
    if i < biqn then
      if biq[i].line = l & biq[i].pres[c] then return true; end;
    end;
  end;
  return false;
end;

-- fifo operations
procedure iq_pop(b: bank_t);
begin
  for i: 0..IQD-1 do if i + 1 < IQD then bank[b].iq[i] := bank[b].iq[i+1]; end; end;
  undefine bank[b].iq[IQD-1];
  bank[b].iqn := bank[b].iqn - 1;
end;

procedure rq_pop(b: bank_t);
begin
  for i: 0..RQD-1 do if i + 1 < RQD then bank[b].rq[i] := bank[b].rq[i+1]; end; end;
  undefine bank[b].rq[RQD-1];
  bank[b].rqn := bank[b].rqn - 1;
end;

procedure mq_pop(b: bank_t);
begin
  for i: 0..MQD-1 do if i + 1 < MQD then bank[b].mq[i] := bank[b].mq[i+1]; end; end;
  undefine bank[b].mq[MQD-1];
  bank[b].mqn := bank[b].mqn - 1;
end;

procedure vq_push(b: bank_t; r: vreq_t);
begin
  vq[b][vqn[b]] := r;
  vqn[b] := vqn[b] + 1;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

-- entry update
procedure apply_op(var e: entry_t; o: op_t; c: chip_t);
begin
  if o = READ_SHARED then
    e.pres[c] := true;
  elsif o = READ_EXCL then
    for d: chip_t do e.pres[d] := (d = c); end;
  else
    e.pres[c] := false;
    if forall d: chip_t do !e.pres[d] end then clear_entry(e); end;
  end;
end;

-- every later request to the line moves one place up
procedure retire(l: line_t);
begin
  for i: 0..RFD-1 do
    if i < rfn then if rf[i].line = l & rf[i].ahead > 0 then rf[i].ahead := rf[i].ahead - 1; end; end;
  end;
  for b: bank_t do
    for i: 0..IQD-1 do
      if i < bank[b].iqn then
        if !bank[b].iq[i].walk then
          if bank[b].iq[i].line = l & bank[b].iq[i].ahead > 0 then bank[b].iq[i].ahead := bank[b].iq[i].ahead - 1; end;
        end;
      end;
    end;
    for i: 0..RQD-1 do
      if i < bank[b].rqn then
        if !bank[b].rq[i].walk then
          if bank[b].rq[i].line = l & bank[b].rq[i].ahead > 0 then bank[b].rq[i].ahead := bank[b].rq[i].ahead - 1; end;
        end;
      end;
    end;
    for s: set_t do
      if bank[b].busy[s] & !bank[b].waiting[s].walk then
        if bank[b].waiting[s].line = l & bank[b].waiting[s].ahead > 0 then
          bank[b].waiting[s].ahead := bank[b].waiting[s].ahead - 1;
        end;
      end;
    end;
  end;
end;

-- request applied: order, sector wait, and what the chiplets see
procedure applied_check(r: item_t);
begin
  assert r.ahead = 0 "same-line requests applied out of acceptance order";
  retire(r.line);
  assert r.wait = 0 "request applied before a back-invalidation of its sector left";
  assert !in_biq(r.line) "request applied before the back-invalidation of its line left";
end;

procedure respond(r: item_t);
begin
  outstanding[r.src] := false;
  undefine outstanding_line[r.src];
  if r.op = READ_SHARED then
    holds[r.src][r.line] := true;
  elsif r.op = READ_EXCL then
    for d: chip_t do holds[d][r.line] := (d = r.src); end;
  end;
end;

function new_entry(r: item_t): entry_t;
var e: entry_t;
begin
  e.valid := true;
  e.line := r.line;
  for d: chip_t do e.pres[d] := false; end;
  apply_op(e, r.op, r.src);
  return e;
end;

function free_way(b: bank_t; s: set_t): 0..NW;
begin
  for w: way_t do
    if !bank[b].main[s][w].valid then return w; end;
  end;
  return NW;
end;

-- insert a whole entry; spills way 0 into the victim way when the set is full
procedure insert(b: bank_t; s: set_t; e: entry_t);
var w: 0..NW; v: vreq_t;
begin
  w := free_way(b, s);
  if w < NW then
    bank[b].main[s][w] := e;
    return;
  end;
  undefine v;
  v.kind := VSPILL;
  v.set := s;
  v.entry := bank[b].main[s][0];
  v.newmask := MASK_SELECT & walked(b, s);
  vq_push(b, v);
  bank[b].vvalid[s] := true;
  bank[b].vtag[s] := ptag(ltag(bank[b].main[s][0].line));
  bank[b].spills[s] := bank[b].spills[s] + 1;
  bank[b].main[s][0] := e;
end;

-- resources that an operation may need at its decision
function needs_victim(b: bank_t; s: set_t; l: line_t; o: op_t): boolean;
var hit: boolean;
begin
  hit := exists w: way_t do bank[b].main[s][w].valid & bank[b].main[s][w].line = l end;
  if hit then return false; end;
  if bank[b].vvalid[s] & bank[b].vtag[s] = ptag(ltag(l)) then return true; end;
  return allocating(o) & free_way(b, s) = NW;
end;

function can_issue(b: bank_t; r: item_t): boolean;
var s: set_t;
begin
  s := r.set;
  if bank[b].busy[s] then return false; end;
  if r.walk then
    return bank[b].spills[s] = 0 & vqn[b] < VQD;
  end;
  if SPILL_HOLD & bank[b].spills[s] > 0 then return false; end;
  if walking & bank[b].walkhold & s = pointer then return false; end;
  if allocating(r.op) & spill_total(b) >= NT then return false; end;
  if needs_victim(b, s, r.line, r.op) & vqn[b] >= VQD then return false; end;
  return true;
end;

-- request at issue: lookup, decision and write-back in one step
procedure exec_request(b: bank_t; r: item_t);
var s: set_t; v: vreq_t; hit: boolean;
begin
  s := r.set;
  hit := false;
  for w: way_t do
    if bank[b].main[s][w].valid & bank[b].main[s][w].line = r.line then
      applied_check(r);
      apply_op(bank[b].main[s][w], r.op, r.src);
      respond(r);
      hit := true;
    end;
  end;
  if hit then return; end;

  if bank[b].vvalid[s] & bank[b].vtag[s] = ptag(ltag(r.line)) then
    undefine v;
    v.kind := VLOOKUP;
    v.set := s;
    v.item := r;
    vq_push(b, v);
    bank[b].busy[s] := true;
    bank[b].waiting[s] := r;
    return;
  end;

  applied_check(r);
  if allocating(r.op) then
    insert(b, s, new_entry(r));
  end;
  respond(r);
end;

-- walk command: movers of the main ways leave, then the victim ways are read
procedure exec_walk(b: bank_t; s: set_t);
var m: move_t; v: vreq_t;
begin
  bank[b].walkhold := true;
  for w: way_t do
    if bank[b].main[s][w].valid then
      if lbank(bank[b].main[s][w].line, true) != b then
        m.bank := lbank(bank[b].main[s][w].line, true);
        m.set := s;
        m.entry := bank[b].main[s][w];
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
      bank[b].busy[s] := true;
      bank[b].waiting[s].walk := true;
      bank[b].waiting[s].set := s;
    else
      bank[b].walkdone[s] := true;
    end;
  else
    bank[b].walkdone[s] := true;
  end;
end;

procedure reset_bank(b: bank_t);
begin
  undefine bank[b];
  bank[b].iqn := 0;
  bank[b].rqn := 0;
  bank[b].mqn := 0;
  bank[b].mon := 0;
  bank[b].walkhold := false;
  for s: set_t do
    for w: way_t do clear_entry(bank[b].main[s][w]); end;
    bank[b].vvalid[s] := false;
    bank[b].busy[s] := false;
    bank[b].vres[s].valid := false;
    bank[b].spills[s] := 0;
    bank[b].walkdone[s] := false;
  end;
end;

procedure reset_core();
begin
  undefine rf; rfn := 0;
  undefine rm; rmn := 0;
  for b: bank_t do
    reset_bank(b);
    undefine vq[b];
    vqn[b] := 0;
  end;
  for s: set_t do for b: bank_t do clear_entry(row[s][b]); end; end;
  undefine biq; biqn := 0;
  credits := 0;
  link_up := false;
  if walking then
    walking := false;
    newmasks := true;
  end;
  pointer := 0;
  walksent := false;
  for c: chip_t do
    outstanding[c] := false;
    undefine outstanding_line[c];
    for l: line_t do holds[c][l] := false; end;
  end;
end;

procedure bi_left();
var b: bank_t; s: set_t;
begin
  b := biq[0].bank;
  s := biq[0].set;
  for c: chip_t do
    if biq[0].pres[c] then holds[c][biq[0].line] := false; end;
  end;
  assert bank[b].spills[s] > 0 "spill_done without an unresolved spill";
  bank[b].spills[s] := bank[b].spills[s] - 1;
  for i: 0..BQD-1 do if i + 1 < BQD then biq[i] := biq[i+1]; end; end;
  undefine biq[BQD-1];
  biqn := biqn - 1;

  -- every waiting request moves one place up
  for i: 0..RFD-1 do
    if i < rfn then if rf[i].wait > 0 then rf[i].wait := rf[i].wait - 1; end; end;
  end;
  for b2: bank_t do
    for i: 0..IQD-1 do
      if i < bank[b2].iqn then
        if bank[b2].iq[i].wait > 0 then bank[b2].iq[i].wait := bank[b2].iq[i].wait - 1; end;
      end;
    end;
    for i: 0..RQD-1 do
      if i < bank[b2].rqn then
        if bank[b2].rq[i].wait > 0 then bank[b2].rq[i].wait := bank[b2].rq[i].wait - 1; end;
      end;
    end;
    for s2: set_t do
      if bank[b2].busy[s2] & !bank[b2].waiting[s2].walk then
        if bank[b2].waiting[s2].wait > 0 then
          bank[b2].waiting[s2].wait := bank[b2].waiting[s2].wait - 1;
        end;
      end;
    end;
    for i: 0..VQD-1 do
      if i < vqn[b2] then
        if vq[b2][i].kind = VLOOKUP then
          if vq[b2][i].item.wait > 0 then vq[b2][i].item.wait := vq[b2][i].item.wait - 1; end;
        end;
      end;
    end;
  end;
end;

ruleset filled: boolean do
  startstate
  begin
    undefine outstanding;
    undefine holds;
    walking := false;
    newmasks := false;
    committed := false;
    reset_core();
    in_reset := false;
    link_up := true;
    layer_up := true;
    layer_used := 0;
    layer_granted := 0;
    wire := 0;
    requests := 0;
    if filled then
      -- B in the main way and C in the victim way of bank 0, D in bank 1, held by chiplet 0
      bank[0].main[0][0].valid := true;
      bank[0].main[0][0].line := 1;
      bank[0].main[0][0].pres[0] := true;
      bank[0].main[0][0].pres[1] := false;
      row[0][0].valid := true;
      row[0][0].line := 2;
      row[0][0].pres[0] := true;
      row[0][0].pres[1] := false;
      bank[0].vvalid[0] := true;
      bank[0].vtag[0] := ptag(ltag(2));
      bank[1].main[0][0].valid := true;
      bank[1].main[0][0].line := 3;
      bank[1].main[0][0].pres[0] := true;
      bank[1].main[0][0].pres[1] := false;
      holds[0][1] := true;
      holds[0][2] := true;
      holds[0][3] := true;
    end;
  end;
endruleset;

-- fabric
ruleset c: chip_t; l: line_t; o: op_t do
  rule "accept request"
    !in_reset & !outstanding[c] & rfn < RFD & (o != RELEASE | holds[c][l]) & requests < NK
  ==>
  var r: item_t;
  begin
    undefine r;
    r.walk := false;
    r.set := lset(l);
    r.line := l;
    r.op := o;
    r.src := c;
    r.ahead := 0;
    for d: chip_t do
      if outstanding[d] & outstanding_line[d] = l then r.ahead := r.ahead + 1; end;
    end;
    r.wait := sector_queued(l);
    outstanding_line[c] := l;
    if o = RELEASE then holds[c][l] := false; end;
    outstanding[c] := true;
    requests := requests + 1;
    rf[rfn] := r;
    rfn := rfn + 1;
  end;
endruleset;


-- route stage
rule "commit bank masks"
  !committed & !in_reset
==>
begin
  committed := true;
  walking := true;
  pointer := 0;
  walksent := false;
end;

rule "send walk command"
  walking & !walksent & (forall b: bank_t do bank[b].iqn < IQD end)
==>
var r: item_t;
begin
  undefine r;
  r.walk := true;
  r.set := pointer;
  r.wait := 0;
  for b: bank_t do
    bank[b].iq[bank[b].iqn] := r;
    bank[b].iqn := bank[b].iqn + 1;
  end;
  walksent := true;
end;

rule "route request"
  rfn > 0
  & !(exists i: 0..BQD-1 do i < biqn & sector(biq[i].line) = sector(rf[0].line) end)
  & !(walking & rf[0].set = pointer)
  & bank[route_bank(rf[0].line)].iqn < IQD
==>
var b: bank_t;
begin
  b := route_bank(rf[0].line);
  bank[b].iq[bank[b].iqn] := rf[0];
  bank[b].iqn := bank[b].iqn + 1;
  for i: 0..RFD-1 do if i + 1 < RFD then rf[i] := rf[i+1]; end; end;
  undefine rf[RFD-1];
  rfn := rfn - 1;
end;

ruleset b: bank_t do
  rule "take move out"
    bank[b].mon > 0 & rmn < RMD
  ==>
  begin
    rm[rmn] := bank[b].mo[0];
    rmn := rmn + 1;
    for i: 0..MOD-1 do if i + 1 < MOD then bank[b].mo[i] := bank[b].mo[i+1]; end; end;
    undefine bank[b].mo[MOD-1];
    bank[b].mon := bank[b].mon - 1;
  end;
endruleset;

rule "forward move"
  rmn > 0 & bank[rm[0].bank].walkdone[rm[0].set] & bank[rm[0].bank].mqn < MQD
==>
var d: bank_t;
begin
  d := rm[0].bank;
  bank[d].mq[bank[d].mqn] := rm[0];
  bank[d].mqn := bank[d].mqn + 1;
  for i: 0..RMD-1 do if i + 1 < RMD then rm[i] := rm[i+1]; end; end;
  undefine rm[RMD-1];
  rmn := rmn - 1;
end;

rule "advance walk pointer"
  walking & walksent
  & (forall b: bank_t do bank[b].walkdone[pointer] & bank[b].mqn = 0 & bank[b].mon = 0 end)
  & rmn = 0
==>
begin
  for b: bank_t do
    bank[b].walkdone[pointer] := false;
    bank[b].walkhold := false;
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

-- bank issue
ruleset b: bank_t do
  rule "issue replay head"
    bank[b].rqn > 0 & can_issue(b, bank[b].rq[0])
  ==>
  var r: item_t;
  begin
    r := bank[b].rq[0];
    rq_pop(b);
    if r.walk then exec_walk(b, r.set); else exec_request(b, r); end;
  end;

  rule "issue input head"
    bank[b].iqn > 0 & can_issue(b, bank[b].iq[0])
    & (bank[b].rqn = 0 | (bank[b].iq[0].walk & !WALK_VIA_REPLAY))
  ==>
  var r: item_t;
  begin
    r := bank[b].iq[0];
    iq_pop(b);
    if r.walk then exec_walk(b, r.set); else exec_request(b, r); end;
  end;

  rule "input head to replay"
    bank[b].iqn > 0 & bank[b].rqn < RQD
    & (bank[b].rqn > 0 | !can_issue(b, bank[b].iq[0]))
    & !(bank[b].iq[0].walk & !WALK_VIA_REPLAY)
  ==>
  begin
    bank[b].rq[bank[b].rqn] := bank[b].iq[0];
    bank[b].rqn := bank[b].rqn + 1;
    iq_pop(b);
  end;

  rule "insert move"
    bank[b].mqn > 0 & !bank[b].busy[bank[b].mq[0].set]
    & spill_total(b) < NT & vqn[b] < VQD
  ==>
  var m: move_t;
  begin
    m := bank[b].mq[0];
    mq_pop(b);
    for w: way_t do
      assert !(bank[b].main[m.set][w].valid & bank[b].main[m.set][w].line = m.entry.line)
        "moved entry already present in its new bank";
    end;
    insert(b, m.set, m.entry);
  end;

  -- victim results
  ruleset s: set_t do
    rule "victim result"
      bank[b].vres[s].valid
      & (bank[b].vres[s].hit | bank[b].waiting[s].walk | !allocating(bank[b].waiting[s].op)
         | free_way(b, s) < NW | (vqn[b] < VQD & spill_total(b) < NT))
    ==>
    var r: item_t;
    begin
      assert bank[b].busy[s] "victim result for a set that waits for none";
      r := bank[b].waiting[s];
      if r.walk then
        bank[b].vvalid[s] := bank[b].vres[s].remaining;
        bank[b].walkdone[s] := true;
      elsif bank[b].vres[s].hit then
        applied_check(r);
        respond(r);
        bank[b].vvalid[s] := bank[b].vres[s].remaining;
      else
        applied_check(r);
        if allocating(r.op) then insert(b, s, new_entry(r)); end;
        respond(r);
      end;
      bank[b].busy[s] := false;
      undefine bank[b].waiting[s];
      undefine bank[b].vres[s];
      bank[b].vres[s].valid := false;
    end;
  endruleset;
endruleset;

-- victim bank, one read-merge-write per rule
ruleset b: bank_t do
  rule "victim request"
    vqn[b] > 0
    & !(vq[b][0].kind = VSPILL & row[vq[b][0].set][b].valid & biqn >= BQD)
    & !(vq[b][0].kind = VWALK & rmn >= RMD)
  ==>
  var v: vreq_t; s: set_t; e: entry_t; l: 0..NL; m: move_t;
  begin
    v := vq[b][0];
    s := v.set;
    for i: 0..VQD-1 do if i + 1 < VQD then vq[b][i] := vq[b][i+1]; end; end;
    undefine vq[b][VQD-1];
    vqn[b] := vqn[b] - 1;

    if v.kind = VLOOKUP then
      assert bank[b].busy[s] & !bank[b].vres[s].valid "victim lookup that the bank does not wait for";
      bank[b].vres[s].valid := true;
      if row[s][b].valid & row[s][b].line = v.item.line then
        bank[b].vres[s].hit := true;
        bank[b].vres[s].old := row[s][b];
        apply_op(row[s][b], v.item.op, v.item.src);
        if v.item.op = READ_EXCL then
          for d: chip_t do if d != v.item.src then holds[d][v.item.line] := false; end; end;
        end;
      else
        bank[b].vres[s].hit := false;
      end;
      bank[b].vres[s].remaining := row[s][b].valid;

    elsif v.kind = VSPILL then
      e := row[s][b];
      row[s][b] := v.entry;
      if e.valid then
        l := rebuild(b, s, ltag(e.line), v.newmask);
        assert l = e.line "back-invalidation with a wrong address";
        biq[biqn].line := e.line;
        biq[biqn].pres := e.pres;
        biq[biqn].bank := b;
        biq[biqn].set := s;
        biqn := biqn + 1;
      else
        assert bank[b].spills[s] > 0 "spill resolved twice";
        bank[b].spills[s] := bank[b].spills[s] - 1;
      end;

    else
      assert bank[b].busy[s] | !WALK_HOLDS_ENTRY "walk read that the bank does not wait for";
      if row[s][b].valid then
        if lbank(row[s][b].line, true) != b then
          m.bank := lbank(row[s][b].line, true);
          m.set := s;
          m.entry := row[s][b];
          rm[rmn] := m;
          rmn := rmn + 1;
          clear_entry(row[s][b]);
        end;
      end;
      if WALK_HOLDS_ENTRY then
        bank[b].vres[s].valid := true;
        bank[b].vres[s].hit := false;
        bank[b].vres[s].remaining := row[s][b].valid;
      else
        bank[b].vvalid[s] := row[s][b].valid;
      end;
    end;
  end;
endruleset;

-- link and die-to-die layer
rule "send back-invalidation"
  biqn > 0 & link_up & credits > 0
==>
begin
  assert layer_used < CAP "layer overflow";
  layer_used := layer_used + 1;
  if layer_granted > 0 then layer_granted := layer_granted - 1; end;
  credits := credits - 1;
  bi_left();
end;

rule "layer frees an entry"
  layer_used > 0
==>
begin
  layer_used := layer_used - 1;
end;

rule "layer grants a credit"
  layer_up & layer_used + layer_granted < CAP & wire < CAP
==>
begin
  layer_granted := layer_granted + 1;
  wire := wire + 1;
end;

rule "credit arrives"
  wire > 0
==>
begin
  wire := wire - 1;
  if link_up & !in_reset then
    assert credits < CAP "credit counter overflow";
    credits := credits + 1;
  end;
end;

rule "layer sees bi_link_up"
  LINK_UP & layer_up != link_up
==>
begin
  layer_up := link_up;
  if !layer_up then layer_granted := 0; end;
end;

-- core reset
rule "core reset asserted"
  !in_reset
==>
begin
  in_reset := true;
  reset_core();
end;

-- the low time covers the layer's view of bi_link_up and the credit wire
rule "core reset released"
  in_reset & wire = 0 & (!LINK_UP | !layer_up)
==>
begin
  in_reset := false;
  link_up := true;
  credits := 0;
end;

-- properties
invariant "ownership"
  forall c: chip_t do forall l: line_t do
    holds[c][l] -> tracked(c, l)
  end end;

invariant "one copy per line"
  forall l: line_t do copies(l) <= 1 end;

invariant "credits conserved"
  layer_used + wire + credits <= CAP;

liveness "drains once credits return"
  layer_granted = credits + wire
  & rfn = 0 & rmn = 0 & biqn = 0 & !walking & !in_reset
  & (forall b: bank_t do
       bank[b].iqn = 0 & bank[b].rqn = 0 & bank[b].mqn = 0 & bank[b].mon = 0 & vqn[b] = 0
       & (forall s: set_t do !bank[b].busy[s] & bank[b].spills[s] = 0 end)
     end)
  & (forall c: chip_t do !outstanding[c] end);
