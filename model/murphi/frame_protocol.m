const
  LINKS: 2;
  FRAMES: 32;
  LOW: 2;
  DEPTH: 2;
  MAXSTUB: 1;
  MAXSKIP: 1;
  START: 3;
  REACH: 3;
  GATE_LOWBITS: false;
  OFF_TAKES_WINDOW: true;
  TIMEOUT_BELOW: true;

type
  link_t: 0..LINKS-1;
  frame_t: 0..FRAMES-1;
  dist_t: -(FRAMES/2)..(FRAMES/2)-1;
  slot_t: 0..1;
  count_t: 0..LINKS*MAXSTUB;
  kind_t: enum {STUB, MARKER};
  state_t: enum {SYNC, RUN, SKIP, OFF};
  verdict_t: enum {ADMIT, DROP, HOLD};

  wire_t: record
    valid: boolean;
    kind: kind_t;
    value: frame_t;
    truth: frame_t;
  end;

  entry_t: record
    kind: kind_t;
    frame: frame_t;
    truth: frame_t;
  end;

  fifo_t: record
    count: 0..DEPTH;
    entry: array [0..DEPTH-1] of entry_t;
  end;

  sender_t: record
    silent: boolean;
    frame: frame_t;
    stubs: 0..MAXSTUB;
    skips: 0..MAXSKIP;
  end;

  input_t: record
    enabled: boolean;
    state: state_t;
    expected: frame_t;
    reported: boolean;
    report: frame_t;
  end;

var
  sender: array [link_t] of sender_t;
  wire: array [link_t] of wire_t;
  input: array [link_t] of input_t;
  fifo: array [link_t] of fifo_t;

  window_open: boolean;
  resync_timeout: boolean;
  oldest: frame_t;
  marker_oldest: array [link_t] of boolean;
  marker_next: array [link_t] of boolean;
  complete: boolean;
  configurable: boolean;
  written: array [slot_t] of count_t;
  admitted: array [slot_t] of count_t;

function wrap(value: 0..FRAMES*2): frame_t;
begin
  return value % FRAMES;
end;

function span(a: frame_t; b: frame_t): dist_t;
var d: frame_t;
begin
  d := (a + FRAMES - b) % FRAMES;
  if d >= FRAMES/2 then
    return d - FRAMES;
  end;
  return d;
end;

-- the block's comparisons must stay clear of the modulo limit
function dist(a: frame_t; b: frame_t): dist_t;
var d: dist_t;
begin
  d := span(a, b);
  assert d >= 2 - FRAMES/2 & d <= FRAMES/2 - 2 "frame distance near the modulo limit";
  return d;
end;

function slot(f: frame_t): slot_t;
begin
  return f % 2;
end;

function gate(i: link_t; kind: kind_t; f: frame_t): verdict_t;
var d: dist_t;
begin
  if !window_open then
    return HOLD;
  end;
  d := dist(f, oldest);
  if d < 0 then
    return DROP;
  end;
  if d >= 2 then
    return HOLD;
  end;
  if fifo[i].count = DEPTH then
    return HOLD;
  end;
  return ADMIT;
end;

-- the 3-bit hazard: a gate that only sees the stub's low frame bits
function gate_lowbits(i: link_t; f: frame_t): frame_t;
begin
  if f % LOW = oldest % LOW then
    return oldest;
  end;
  return wrap(oldest + 1);
end;

procedure push(i: link_t; kind: kind_t; f: frame_t; truth: frame_t);
var n: 0..DEPTH;
begin
  assert fifo[i].count < DEPTH "admission without credit";
  if kind = STUB then
    assert truth = f "stub admitted into another frame";
    assert !(f = oldest & complete) "stub admitted into a completed frame";
    assert admitted[slot(f)] < LINKS*MAXSTUB "admitted count overflow";
    admitted[slot(f)] := admitted[slot(f)] + 1;
  else
    assert !(f = oldest & complete) "marker admitted into a completed frame";
  end;
  n := fifo[i].count;
  fifo[i].entry[n].kind := kind;
  fifo[i].entry[n].frame := f;
  if kind = STUB then
    fifo[i].entry[n].truth := truth;
  else
    undefine fifo[i].entry[n].truth;
  end;
  fifo[i].count := n + 1;
end;

procedure pass(i: link_t; kind: kind_t; f: frame_t; truth: frame_t);
begin
  if gate(i, kind, f) = ADMIT then
    push(i, kind, f, truth);
  end;
end;

procedure clear_wire(i: link_t);
begin
  wire[i].valid := false;
  undefine wire[i].kind;
  undefine wire[i].value;
  undefine wire[i].truth;
end;

-- err is an output and sticky, so it is checked where it is set and kept out of the state
procedure raise_err(i: link_t);
begin
  assert input[i].enabled & input[i].state != OFF "err from a disabled link";
end;

procedure open_window(top: frame_t);
begin
  window_open := true;
  oldest := wrap(top + 1);
  for i: link_t do
    if input[i].state = SYNC then
      input[i].state := SKIP;
      input[i].expected := oldest;
    elsif input[i].state = OFF then
      if OFF_TAKES_WINDOW | isundefined(input[i].expected) then
        input[i].expected := oldest;
      end;
    end;
    input[i].reported := false;
    undefine input[i].report;
  end;
end;

-- window opens at one past the highest report of the enabled links
procedure try_open();
var all: boolean;
var any: boolean;
var top: frame_t;
begin
  if window_open then
    return;
  end;
  all := true;
  any := false;
  for i: link_t do
    if input[i].enabled then
      if input[i].reported then
        if !any then
          top := input[i].report;
        elsif dist(input[i].report, top) > 0 then
          top := input[i].report;
        end;
        any := true;
      else
        all := false;
      end;
    end;
  end;
  if any & (all | resync_timeout) then
    open_window(top);
  end;
end;

procedure reset_block();
begin
  for i: link_t do
    clear_wire(i);
    input[i].enabled := true;
    input[i].state := SYNC;
    undefine input[i].expected;
    input[i].reported := false;
    undefine input[i].report;
    fifo[i].count := 0;
    undefine fifo[i].entry;
    marker_oldest[i] := false;
    marker_next[i] := false;
  end;
  window_open := false;
  resync_timeout := false;
  undefine oldest;
  complete := false;
  for t: slot_t do
    written[t] := 0;
    admitted[t] := 0;
  end;
end;

-- senders stay within REACH frames of the window and of each other
function sender_near(i: link_t; f: frame_t): boolean;
begin
  for j: link_t do
    if j != i & !sender[j].silent & (span(f, sender[j].frame) > REACH - 1 | span(f, sender[j].frame) < 1 - REACH) then
      return false;
    end;
  end;
  if window_open & (span(f, oldest) > REACH | span(f, oldest) < -REACH) then
    return false;
  end;
  return true;
end;

-- shift every frame number by an even amount so that the reference frame
-- is 0 or 1; parity and slot are kept, so the shift is a symmetry
function reference(): frame_t;
begin
  if window_open then
    return oldest;
  end;
  for i: link_t do
    if !sender[i].silent then
      return sender[i].frame;
    end;
  end;
  for i: link_t do
    if !isundefined(input[i].expected) then
      return input[i].expected;
    end;
  end;
  for i: link_t do
    if wire[i].valid & wire[i].kind = MARKER then
      return wire[i].value;
    end;
  end;
  return 0;
end;

procedure shift(var f: frame_t; k: frame_t);
begin
  if !isundefined(f) then
    f := (f + FRAMES - k) % FRAMES;
  end;
end;

procedure normalize();
var k: frame_t;
begin
  k := reference();
  k := k - k % 2;
  if k = 0 then
    return;
  end;
  shift(oldest, k);
  for i: link_t do
    shift(sender[i].frame, k);
    if wire[i].valid & wire[i].kind = MARKER then
      shift(wire[i].value, k);
    end;
    shift(wire[i].truth, k);
    shift(input[i].expected, k);
    shift(input[i].report, k);
    for n: 0..DEPTH-1 do
      shift(fifo[i].entry[n].frame, k);
      shift(fifo[i].entry[n].truth, k);
    end;
  end;
end;

-- a reset in mid-traffic: the senders stand anywhere in their frames
ruleset s0: 0..START-1 do
ruleset s1: 0..START-1 do
ruleset n0: 0..MAXSTUB do
ruleset n1: 0..MAXSTUB do
startstate "reset with skewed senders"
begin
  sender[0].frame := s0;
  sender[1].frame := s1;
  sender[0].stubs := n0;
  sender[1].stubs := n1;
  for i: link_t do
    sender[i].silent := false;
    sender[i].skips := 0;
  end;
  reset_block();
  configurable := true;
  normalize();
end;
end;
end;
end;
end;

ruleset i: link_t do

  -- sender
  rule "send stub"
    !sender[i].silent & !wire[i].valid & sender[i].stubs < MAXSTUB
  ==>
  begin
    wire[i].valid := true;
    wire[i].kind := STUB;
    wire[i].value := sender[i].frame % LOW;
    wire[i].truth := sender[i].frame;
    sender[i].stubs := sender[i].stubs + 1;
    normalize();
  end;

  rule "send marker"
    !sender[i].silent & !wire[i].valid & sender_near(i, wrap(sender[i].frame + 1))
  ==>
  begin
    wire[i].valid := true;
    wire[i].kind := MARKER;
    wire[i].value := sender[i].frame;
    undefine wire[i].truth;
    sender[i].frame := wrap(sender[i].frame + 1);
    sender[i].stubs := 0;
    sender[i].skips := 0;
    normalize();
  end;

  rule "skip frame"
    !sender[i].silent & sender[i].skips < MAXSKIP & sender_near(i, wrap(sender[i].frame + 1))
  ==>
  begin
    sender[i].frame := wrap(sender[i].frame + 1);
    sender[i].stubs := 0;
    sender[i].skips := sender[i].skips + 1;
    normalize();
  end;

  rule "sender falls silent"
    !sender[i].silent & !wire[i].valid
  ==>
  begin
    sender[i].silent := true;
    undefine sender[i].frame;
    undefine sender[i].stubs;
    undefine sender[i].skips;
    normalize();
  end;

  -- link_input in sync
  rule "sync drops stub"
    input[i].state = SYNC & wire[i].valid & wire[i].kind = STUB
  ==>
  begin
    clear_wire(i);
    normalize();
  end;

  rule "sync reports marker"
    input[i].state = SYNC & wire[i].valid & wire[i].kind = MARKER
  ==>
  begin
    assert !window_open "sync link after the window opened";
    input[i].reported := true;
    input[i].report := wire[i].value;
    input[i].expected := wrap(wire[i].value + 1);
    input[i].state := RUN;
    clear_wire(i);
    try_open();
    normalize();
  end;

  -- link_input in run
  rule "run stub"
    input[i].state = RUN & wire[i].valid & wire[i].kind = STUB
    & (wire[i].value != input[i].expected % LOW | gate(i, STUB, input[i].expected) != HOLD)
  ==>
  var f: frame_t;
  begin
    if wire[i].value != input[i].expected % LOW then
      raise_err(i);
    elsif GATE_LOWBITS then
      f := gate_lowbits(i, wire[i].value);
      if fifo[i].count < DEPTH then
        push(i, STUB, f, wire[i].truth);
      end;
    else
      pass(i, STUB, input[i].expected, wire[i].truth);
    end;
    clear_wire(i);
    normalize();
  end;

  rule "run marker"
    (input[i].state = RUN | input[i].state = SKIP) & wire[i].valid & wire[i].kind = MARKER
    & dist(wire[i].value, input[i].expected) >= 0
    & gate(i, MARKER, input[i].expected) != HOLD
  ==>
  begin
    if wire[i].value = input[i].expected then
      pass(i, MARKER, input[i].expected, 0);
      input[i].state := RUN;
      clear_wire(i);
    else
      -- substitute for a skipped frame, real marker stays at the head
      pass(i, MARKER, input[i].expected, 0);
      raise_err(i);
    end;
    input[i].expected := wrap(input[i].expected + 1);
    normalize();
  end;

  rule "run stale marker"
    input[i].state = RUN & wire[i].valid & wire[i].kind = MARKER
    & dist(wire[i].value, input[i].expected) < 0
  ==>
  begin
    raise_err(i);
    clear_wire(i);
    normalize();
  end;

  -- link_input in skip
  rule "skip drops stub"
    input[i].state = SKIP & wire[i].valid & wire[i].kind = STUB
  ==>
  begin
    clear_wire(i);
    normalize();
  end;

  rule "skip drops marker"
    input[i].state = SKIP & wire[i].valid & wire[i].kind = MARKER
    & dist(wire[i].value, input[i].expected) < 0
  ==>
  begin
    if wrap(wire[i].value + 1) = input[i].expected then
      input[i].state := RUN;
    end;
    clear_wire(i);
    normalize();
  end;

  -- frame timeout
  -- the timer runs until the link's marker for F has passed
  rule "frame timeout"
    input[i].enabled & window_open
    & (input[i].state = RUN | input[i].state = SKIP)
    & (input[i].expected = oldest | (TIMEOUT_BELOW & dist(input[i].expected, oldest) < 0))
    & gate(i, MARKER, oldest) = ADMIT
  ==>
  begin
    push(i, MARKER, oldest, 0);
    raise_err(i);
    input[i].state := SKIP;
    input[i].expected := wrap(oldest + 1);
    normalize();
  end;

  -- link_input in off
  rule "off drops item"
    input[i].state = OFF & wire[i].valid
  ==>
  begin
    clear_wire(i);
    normalize();
  end;

  rule "off supplies marker"
    input[i].state = OFF & window_open & gate(i, MARKER, input[i].expected) != HOLD
  ==>
  begin
    pass(i, MARKER, input[i].expected, 0);
    input[i].expected := wrap(input[i].expected + 1);
    normalize();
  end;

  -- output buffer head to reorder buffer or frame_control
  rule "pop stub"
    fifo[i].count > 0 & fifo[i].entry[0].kind = STUB
  ==>
  var f: frame_t;
  begin
    f := fifo[i].entry[0].frame;
    assert (f = oldest & !complete) | f = wrap(oldest + 1) "stub written outside the open frames";
    assert fifo[i].entry[0].truth = f "stub written into another frame";
    assert written[slot(f)] < LINKS*MAXSTUB "written count overflow";
    written[slot(f)] := written[slot(f)] + 1;
    for n: 0..DEPTH-1 do
      if n + 1 < DEPTH then
        fifo[i].entry[n] := fifo[i].entry[n+1];
      end;
    end;
    undefine fifo[i].entry[DEPTH-1];
    fifo[i].count := fifo[i].count - 1;
    normalize();
  end;

  rule "pop marker"
    fifo[i].count > 0 & fifo[i].entry[0].kind = MARKER
  ==>
  var f: frame_t;
  begin
    f := fifo[i].entry[0].frame;
    if f = oldest then
      assert !marker_oldest[i] "second marker for the oldest frame";
      assert !complete "marker after completion";
      marker_oldest[i] := true;
    elsif f = wrap(oldest + 1) then
      assert marker_oldest[i] "marker for F + 1 before the marker for F";
      assert !marker_next[i] "second marker for F + 1";
      marker_next[i] := true;
    else
      error "marker outside the window";
    end;
    for n: 0..DEPTH-1 do
      if n + 1 < DEPTH then
        fifo[i].entry[n] := fifo[i].entry[n+1];
      end;
    end;
    undefine fifo[i].entry[DEPTH-1];
    fifo[i].count := fifo[i].count - 1;
    normalize();
  end;

end;

-- configuration of link 1; freezing it makes the liveness check hold without help
rule "freeze configuration"
  configurable
==>
begin
  configurable := false;
  normalize();
end;

rule "disable link 1"
  configurable & input[1].enabled
==>
begin
  input[1].enabled := false;
  input[1].state := OFF;
  input[1].reported := false;
  undefine input[1].report;
  clear_wire(1);
  try_open();
  normalize();
end;

rule "enable link 1"
  configurable & !input[1].enabled
==>
begin
  input[1].enabled := true;
  if window_open then
    input[1].state := SKIP;
  else
    input[1].state := SYNC;
    undefine input[1].expected;
  end;
  normalize();
end;

rule "resync timeout"
  !window_open & !resync_timeout
==>
begin
  resync_timeout := true;
  try_open();
  normalize();
end;

-- frame_control
rule "frame complete"
  window_open & !complete & forall i: link_t do marker_oldest[i] end
==>
begin
  complete := true;
  normalize();
end;

rule "readout and advance"
  complete
==>
var t: slot_t;
begin
  t := slot(oldest);
  assert written[t] = admitted[t] "readout differs from the admitted stubs";
  written[t] := 0;
  admitted[t] := 0;
  for i: link_t do
    marker_oldest[i] := marker_next[i];
    marker_next[i] := false;
  end;
  oldest := wrap(oldest + 1);
  complete := false;
  normalize();
end;

-- with every sender silent before any report there is no frame to complete
rule "quiet links"
  !window_open & forall i: link_t do sender[i].silent & !wire[i].valid end
==>
begin
end;

invariant "completion needs every marker"
  complete -> forall i: link_t do marker_oldest[i] end;

invariant "no link runs past F + 2"
  window_open -> forall i: link_t do
    input[i].state = SYNC | dist(input[i].expected, oldest) <= 2
  end;

invariant "no sync link in an open window"
  window_open -> forall i: link_t do input[i].state != SYNC end;

assume "senders within reach"
  forall i: link_t do sender[i].silent | sender_near(i, sender[i].frame) end;

liveness "a frame completes unless every sender fell silent before the window opened"
  complete | (!window_open & forall i: link_t do sender[i].silent end);
