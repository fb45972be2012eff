const
  PIPES: 2;
  SECTORS: 2;
  ENTRIES: 3;
  BINS: 2;
  DEPTH: 1;
  MAXSTUB: 1;
  RETURN_STAGES: 2;
  GROUPS: SECTORS;
  CREDITS: ENTRIES;
  MARKER_BYPASS: false;

type
  pipe_t: 0..PIPES-1;
  sector_t: 0..SECTORS-1;
  entry_t: 0..ENTRIES-1;
  bin_t: 0..BINS-1;
  slot_t: 0..1;
  rel_t: 0..2;
  group_t: 0..GROUPS-1;
  credit_t: 0..CREDITS;
  kind_t: enum {STUB, MARKER};
  phase_t: enum {IDLE, BINS_OUT, TRAILER};

  item_t: record
    valid: boolean;
    kind: kind_t;
    rel: rel_t;
    group: group_t;
    bin: bin_t;
  end;

  store_t: record
    refs: 0..SECTORS;
    item: item_t;
  end;

  fifo_t: record
    count: 0..ENTRIES;
    index: array [0..ENTRIES-1] of entry_t;
  end;

  pipe_state_t: record
    next_rel: rel_t;
    stubs: 0..MAXSTUB;
    credit: credit_t;
    returning: array [1..RETURN_STAGES] of 0..ENTRIES;
    stage: item_t;
    store: array [entry_t] of store_t;
    fifo: array [sector_t] of fifo_t;
    left_out: sector_t;
    markers: array [sector_t] of 0..2;
  end;

  write_t: record
    valid: boolean;
    bin: bin_t;
    place: 0..DEPTH-1;
    rel: rel_t;
  end;

  port_t: record
    fill: array [bin_t] of 0..DEPTH;
    expected: array [bin_t] of 0..MAXSTUB*PIPES;
    cell: array [bin_t] of array [0..DEPTH-1] of item_t;
    grant_reg: write_t;
    port_reg: write_t;
    priority: pipe_t;
    phase: phase_t;
    read_bin: bin_t;
    read_place: 0..DEPTH-1;
  end;

var
  pipe: array [pipe_t] of pipe_state_t;
  port: array [sector_t] of array [slot_t] of port_t;
  oldest_slot: slot_t;
  complete: boolean;

-- stub groups: overlap of sectors 0 and 1, sector 1 alone, and the last sector alone
function in_group(g: group_t; s: sector_t): boolean;
begin
  switch g
    case 0: return s = 0 | s = 1;
    case 1: return s = 1;
  else
    return s = SECTORS - 1 & SECTORS > 2;
  end;
end;

-- pipeline 0 sends every group and two stubs a frame; pipeline 1 sends one
-- sector-1 stub in bin 0 a frame, enough to contend with pipeline 0 for a port and a bin
function may_offer(p: pipe_t; offer: 0..1+GROUPS*BINS): boolean;
begin
  if offer = 0 then
    return true;
  end;
  if pipe[p].credit = 0 | pipe[p].next_rel = 2 then
    return false;
  end;
  if offer = 1 then
    return true;
  end;
  if p = 0 then
    return pipe[p].stubs < MAXSTUB;
  end;
  return pipe[p].stubs < 1 & (offer - 2) / BINS = 1 & (offer - 2) % BINS = 0;
end;

function slot_of(rel: rel_t): slot_t;
begin
  return (oldest_slot + rel) % 2;
end;

procedure clear_item(var it: item_t);
begin
  it.valid := false;
  undefine it.kind;
  undefine it.rel;
  undefine it.group;
  undefine it.bin;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.bin;
  undefine w.place;
  undefine w.rel;
end;

function head_kind(p: pipe_t; s: sector_t): 0..2;
var e: entry_t;
begin
  if pipe[p].fifo[s].count = 0 then
    return 0;
  end;
  e := pipe[p].fifo[s].index[0];
  assert pipe[p].store[e].refs > 0 "fifo points at a free entry";
  if pipe[p].store[e].item.kind = STUB then
    return 1;
  end;
  return 2;
end;

-- a head is presented when it holds a stub and is not the rotating sector left out
function presented(p: pipe_t; s: sector_t): boolean;
var stubs: 0..SECTORS;
begin
  if head_kind(p, s) != 1 then
    return false;
  end;
  stubs := 0;
  for x: sector_t do
    if head_kind(p, x) = 1 then
      stubs := stubs + 1;
    end;
  end;
  return stubs < SECTORS | s != pipe[p].left_out;
end;

function head_item(p: pipe_t; s: sector_t): item_t;
begin
  return pipe[p].store[pipe[p].fifo[s].index[0]].item;
end;

function head_rel(p: pipe_t; s: sector_t): rel_t;
begin
  return pipe[p].store[pipe[p].fifo[s].index[0]].item.rel;
end;

procedure pop(var next: pipe_state_t; s: sector_t; var freed: 0..ENTRIES);
var e: entry_t;
begin
  e := next.fifo[s].index[0];
  for n: 0..ENTRIES-1 do
    if n + 1 < next.fifo[s].count then
      next.fifo[s].index[n] := next.fifo[s].index[n+1];
    end;
  end;
  undefine next.fifo[s].index[next.fifo[s].count - 1];
  next.fifo[s].count := next.fifo[s].count - 1;
  assert next.store[e].refs > 0 "entry popped more often than referenced";
  next.store[e].refs := next.store[e].refs - 1;
  if next.store[e].refs = 0 then
    clear_item(next.store[e].item);
    freed := freed + 1;
  end;
end;

function reading_done(s: sector_t): boolean;
begin
  return port[s][oldest_slot].phase = TRAILER;
end;

procedure rebase(var it: item_t);
begin
  if it.valid then
    assert it.rel > 0 "item of the retired frame still in flight";
    it.rel := it.rel - 1;
  end;
end;

procedure reset_port(var pt: port_t);
begin
  for b: bin_t do
    pt.fill[b] := 0;
    pt.expected[b] := 0;
    for n: 0..DEPTH-1 do
      clear_item(pt.cell[b][n]);
    end;
  end;
  clear_write(pt.grant_reg);
  clear_write(pt.port_reg);
  pt.phase := IDLE;
  undefine pt.read_bin;
  undefine pt.read_place;
end;

startstate "reset"
begin
  for p: pipe_t do
    pipe[p].next_rel := 0;
    pipe[p].stubs := 0;
    pipe[p].credit := CREDITS;
    for r: 1..RETURN_STAGES do
      pipe[p].returning[r] := 0;
    end;
    clear_item(pipe[p].stage);
    for e: entry_t do
      pipe[p].store[e].refs := 0;
      clear_item(pipe[p].store[e].item);
    end;
    for s: sector_t do
      pipe[p].fifo[s].count := 0;
      undefine pipe[p].fifo[s].index;
      pipe[p].markers[s] := 0;
    end;
    pipe[p].left_out := 0;
  end;
  for s: sector_t do
    for t: slot_t do
      reset_port(port[s][t]);
      port[s][t].priority := 0;
    end;
  end;
  oldest_slot := 0;
  complete := false;
end;

-- offer: 0 none, 1 marker, 2 and up a stub of group (offer - 2) / BINS in bin (offer - 2) % BINS
ruleset offer0: 0..1+GROUPS*BINS do
ruleset offer1: 0..1+GROUPS*BINS do
ruleset ready: boolean do
rule "clock"
  may_offer(0, offer0) & may_offer(1, offer1)
==>
var next: array [pipe_t] of pipe_state_t;
var next_port: array [sector_t] of array [slot_t] of port_t;
var freed: 0..ENTRIES;
var offer: 0..1+GROUPS*BINS;
var it: item_t;
var winner: 0..PIPES;
var all_markers: boolean;
var pt: port_t;
var e: 0..ENTRIES;
var all_read: boolean;
var granted: array [pipe_t] of array [sector_t] of boolean;
begin
  next := pipe;
  next_port := port;
  for p: pipe_t do
    for s: sector_t do
      granted[p][s] := false;
    end;
  end;

  -- arbitration per port with the bin pointer update
  for s: sector_t do
    for t: slot_t do
      winner := PIPES;
      for k: 0..PIPES-1 do
        if winner = PIPES then
          if presented((port[s][t].priority + k) % PIPES, s)
             & slot_of(head_rel((port[s][t].priority + k) % PIPES, s)) = t then
            winner := (port[s][t].priority + k) % PIPES;
          end;
        end;
      end;
      if winner < PIPES then
        it := head_item(winner, s);
        assert in_group(it.group, s) "stub in a fifo of another sector";
        assert !(it.rel = 0 & complete) "grant for a completed frame";
        assert port[s][t].expected[it.bin] > 0 "stub written twice";
        next_port[s][t].expected[it.bin] := next_port[s][t].expected[it.bin] - 1;
        if port[s][t].fill[it.bin] < DEPTH then
          next_port[s][t].grant_reg.valid := true;
          next_port[s][t].grant_reg.bin := it.bin;
          next_port[s][t].grant_reg.place := port[s][t].fill[it.bin];
          next_port[s][t].grant_reg.rel := it.rel;
          next_port[s][t].fill[it.bin] := port[s][t].fill[it.bin] + 1;
        else
          clear_write(next_port[s][t].grant_reg);
        end;
        next_port[s][t].priority := (winner + 1) % PIPES;
        granted[winner][s] := true;
      else
        clear_write(next_port[s][t].grant_reg);
      end;
    end;
  end;

  -- write path to the reorder buffer
  for s: sector_t do
    for t: slot_t do
      next_port[s][t].port_reg := port[s][t].grant_reg;
      if port[s][t].port_reg.valid then
        assert !next_port[s][t].cell[port[s][t].port_reg.bin][port[s][t].port_reg.place].valid
          "reorder buffer cell written twice";
        next_port[s][t].cell[port[s][t].port_reg.bin][port[s][t].port_reg.place].valid := true;
        next_port[s][t].cell[port[s][t].port_reg.bin][port[s][t].port_reg.place].kind := STUB;
        next_port[s][t].cell[port[s][t].port_reg.bin][port[s][t].port_reg.place].rel := port[s][t].port_reg.rel;
      end;
    end;
  end;

  -- pops: granted stubs, and markers that were at a head when the cycle began
  for p: pipe_t do
    freed := 0;
    for s: sector_t do
      if granted[p][s] then
        pop(next[p], s, freed);
      elsif head_kind(p, s) = 2 then
        it := head_item(p, s);
        assert it.rel = pipe[p].markers[s] "marker out of order";
        next[p].markers[s] := pipe[p].markers[s] + 1;
        pop(next[p], s, freed);
      end;
    end;
    if MARKER_BYPASS then
      -- a marker behind a stub granted this cycle leaves with it
      for s: sector_t do
        if granted[p][s] & next[p].fifo[s].count > 0 then
          if next[p].store[next[p].fifo[s].index[0]].item.kind = MARKER then
            next[p].markers[s] := next[p].markers[s] + 1;
            pop(next[p], s, freed);
          end;
        end;
      end;
    end;

    -- rotation of the sector left out
    if SECTORS > 2 & forall x: sector_t do head_kind(p, x) = 1 end then
      next[p].left_out := (pipe[p].left_out + 1) % SECTORS;
    end;

    -- credits return through the registered free count
    next[p].credit := pipe[p].credit + pipe[p].returning[RETURN_STAGES];
    for r: 2..RETURN_STAGES do
      next[p].returning[r] := pipe[p].returning[r-1];
    end;
    next[p].returning[1] := freed;

    -- output buffer write of the item admitted last cycle
    if pipe[p].stage.valid then
      e := ENTRIES;
      for x: entry_t do
        if e = ENTRIES & next[p].store[x].refs = 0 & pipe[p].store[x].refs = 0 then
          e := x;
        end;
      end;
      assert e < ENTRIES "output buffer overflow";
      next[p].store[e].item := pipe[p].stage;
      for s: sector_t do
        if pipe[p].stage.kind = MARKER | in_group(pipe[p].stage.group, s) then
          assert next[p].fifo[s].count < ENTRIES "sector fifo overflow";
          next[p].fifo[s].index[next[p].fifo[s].count] := e;
          next[p].fifo[s].count := next[p].fifo[s].count + 1;
          next[p].store[e].refs := next[p].store[e].refs + 1;
          if pipe[p].stage.kind = STUB then
            next_port[s][slot_of(pipe[p].stage.rel)].expected[pipe[p].stage.bin] :=
              next_port[s][slot_of(pipe[p].stage.rel)].expected[pipe[p].stage.bin] + 1;
          end;
        end;
      end;
    end;

    -- admission in link_merge
    if p = 0 then
      offer := offer0;
    else
      offer := offer1;
    end;
    clear_item(next[p].stage);
    if offer > 0 then
      assert next[p].credit > 0 "credit below zero";
      next[p].credit := next[p].credit - 1;
      next[p].stage.valid := true;
      next[p].stage.rel := pipe[p].next_rel;
      if offer = 1 then
        next[p].stage.kind := MARKER;
        next[p].next_rel := pipe[p].next_rel + 1;
        next[p].stubs := 0;
      else
        next[p].stage.kind := STUB;
        next[p].stage.group := (offer - 2) / BINS;
        next[p].stage.bin := (offer - 2) % BINS;
        next[p].stubs := pipe[p].stubs + 1;
      end;
    end;
  end;

  -- readout of the oldest slot: bins in order, one word per cycle, then the trailer
  for s: sector_t do
    pt := port[s][oldest_slot];
    if complete & ready then
      if pt.phase = IDLE | pt.phase = BINS_OUT then
        if pt.phase = IDLE then
          next_port[s][oldest_slot].phase := BINS_OUT;
          next_port[s][oldest_slot].read_bin := 0;
          next_port[s][oldest_slot].read_place := 0;
          pt.read_bin := 0;
          pt.read_place := 0;
        end;
        -- empty bins take no cycle
        while pt.read_bin < BINS - 1 & pt.read_place >= pt.fill[pt.read_bin] do
          pt.read_bin := pt.read_bin + 1;
          pt.read_place := 0;
        end;
        if pt.read_place < pt.fill[pt.read_bin] then
          assert pt.cell[pt.read_bin][pt.read_place].valid "read before the write landed";
          assert pt.cell[pt.read_bin][pt.read_place].rel = 0 "word of another frame in the readout";
          if pt.read_place + 1 < pt.fill[pt.read_bin] then
            next_port[s][oldest_slot].read_bin := pt.read_bin;
            next_port[s][oldest_slot].read_place := pt.read_place + 1;
          else
            if pt.read_bin = BINS - 1 then
              next_port[s][oldest_slot].phase := TRAILER;
              undefine next_port[s][oldest_slot].read_bin;
              undefine next_port[s][oldest_slot].read_place;
            else
              next_port[s][oldest_slot].read_bin := pt.read_bin + 1;
              next_port[s][oldest_slot].read_place := 0;
            end;
          end;
        else
          next_port[s][oldest_slot].phase := TRAILER;
          undefine next_port[s][oldest_slot].read_bin;
          undefine next_port[s][oldest_slot].read_place;
        end;
      end;
    end;
  end;

  -- trailer: every stub of the frame was granted, written or counted
  all_read := complete;
  for s: sector_t do
    if !reading_done(s) then
      all_read := false;
    end;
  end;

  -- window advance after every port of the slot has read its last word
  if all_read & ready then
    for s: sector_t do
      for b: bin_t do
        assert port[s][oldest_slot].expected[b] = 0 "stub of the frame never granted";
      end;
      assert !port[s][oldest_slot].grant_reg.valid & !port[s][oldest_slot].port_reg.valid
        "write still in flight at the trailer";
      reset_port(next_port[s][oldest_slot]);
      next_port[s][oldest_slot].priority := port[s][oldest_slot].priority;
      for b: bin_t do
        for n: 0..DEPTH-1 do
          rebase(next_port[s][1 - oldest_slot].cell[b][n]);
        end;
      end;
      if next_port[s][1 - oldest_slot].grant_reg.valid then
        next_port[s][1 - oldest_slot].grant_reg.rel := next_port[s][1 - oldest_slot].grant_reg.rel - 1;
      end;
      if next_port[s][1 - oldest_slot].port_reg.valid then
        next_port[s][1 - oldest_slot].port_reg.rel := next_port[s][1 - oldest_slot].port_reg.rel - 1;
      end;
    end;
    for p: pipe_t do
      assert next[p].next_rel > 0 "link behind the window";
      next[p].next_rel := next[p].next_rel - 1;
      rebase(next[p].stage);
      for x: entry_t do
        rebase(next[p].store[x].item);
      end;
      for s: sector_t do
        assert next[p].markers[s] > 0 "advance without the marker";
        next[p].markers[s] := next[p].markers[s] - 1;
      end;
    end;
    oldest_slot := 1 - oldest_slot;
    complete := false;
  else
    -- completion is registered the cycle after the last marker left
    all_markers := true;
    for p: pipe_t do
      for s: sector_t do
        if pipe[p].markers[s] = 0 then
          all_markers := false;
        end;
      end;
    end;
    if all_markers & !complete then
      complete := true;
    end;
  end;

  pipe := next;
  port := next_port;
end;
end;
end;
end;

function in_use(p: pipe_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for x: entry_t do
    if pipe[p].store[x].refs > 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

function returning_total(p: pipe_t): 0..ENTRIES*RETURN_STAGES;
var n: 0..ENTRIES*RETURN_STAGES;
begin
  n := 0;
  for r: 1..RETURN_STAGES do
    n := n + pipe[p].returning[r];
  end;
  return n;
end;

invariant "credits account for every entry"
  forall p: pipe_t do
    pipe[p].credit + returning_total(p) + (pipe[p].stage.valid ? 1 : 0) + in_use(p) = CREDITS
  end;

function references(p: pipe_t; x: entry_t): 0..SECTORS*ENTRIES;
var n: 0..SECTORS*ENTRIES;
begin
  n := 0;
  for s: sector_t do
    for k: 0..ENTRIES-1 do
      if k < pipe[p].fifo[s].count then
        if pipe[p].fifo[s].index[k] = x then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "entry references match the fifos"
  forall p: pipe_t do forall x: entry_t do
    pipe[p].store[x].refs = references(p, x)
  end end;
