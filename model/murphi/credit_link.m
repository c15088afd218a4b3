const
  DEPTH: 2;          -- queue entries, eight in the RTL
  SKEW: 6;           -- cycles between the first and the last reset release
  HOLDOFF: 8;        -- cycles after release before a credit may leave
  NTOK: 4;           -- token ids wrap at this count
  STRICT: true;      -- a pulse into a block held in reset is an error
  COUNT_CHECK: true; -- check that credits are conserved
  SOURCE_START: 0;   -- credits the source holds after reset

type
  tok_t: 0..NTOK-1;
  count_t: 0..DEPTH;
  entry_t: 0..DEPTH-1;
  hold_t: 0..HOLDOFF;
  inst_t: 0..1;
  window_t: 0..SKEW;

  desc_t: record
    valid: boolean;
    tok: tok_t;
  end;

  inst_state_t: record
    in_reset: boolean;
    hold: hold_t;
    west: desc_t;                     -- west input register
    east: desc_t;                     -- east output register
    queue: array [entry_t] of tok_t;
    count: count_t;
    own: count_t;                     -- freed entries not yet credited
    nbr: count_t;                     -- east credits not yet passed on
    credit_in: boolean;               -- east credit input register
    credit_out: boolean;              -- credit pulse register to the west
    expect: tok_t;                    -- next token this queue must see
  end;

  source_state_t: record
    in_reset: boolean;
    out: desc_t;
    credits: count_t;
    credit_in: boolean;
    next: tok_t;
  end;

var
  src: source_state_t;
  inst: array [inst_t] of inst_state_t;
  started: boolean;                   -- some block has left reset
  window: window_t;                   -- cycles since the first release

-- HELPERS

procedure clear_desc(var d: desc_t);
begin
  d.valid := false;
  undefine d.tok;
end;

procedure reset_inst(var x: inst_state_t);
begin
  x.in_reset := true;
  x.hold := HOLDOFF;
  clear_desc(x.west);
  clear_desc(x.east);
  undefine x.queue;
  x.count := 0;
  x.own := DEPTH;
  x.nbr := 0;
  x.credit_in := false;
  x.credit_out := false;
  x.expect := 0;
end;

function all_out(): boolean;
begin
  return !src.in_reset & !inst[0].in_reset & !inst[1].in_reset;
end;

function b2i(b: boolean): 0..1;
begin
  if b then
    return 1;
  end;
  return 0;
end;

-- ONE INSTANCE, ONE CLOCK EDGE

procedure step_inst(var x: inst_state_t; west_in: desc_t; credit_wire: boolean;
                    tied_high: boolean; release: boolean; dequeue: boolean);
var
  send: boolean;
  freed: boolean;
  own_next: 0..DEPTH+1;
  nbr_next: 0..DEPTH+1;
begin
  if x.in_reset then
    if STRICT & west_in.valid then
      error "descriptor reached an instance held in reset";
    end;
    if STRICT & credit_wire & !tied_high then
      error "credit pulse reached an instance held in reset";
    end;
    if release then
      x.in_reset := false;
    end;
    return;
  end;

  -- credit decision from registered counts
  send := x.own > 0 & x.nbr > 0 & x.hold = 0;

  -- queue: free at the head, then enqueue from the west register
  freed := dequeue & x.count > 0;
  if freed then
    for e: entry_t do
      if e + 1 < x.count then
        x.queue[e] := x.queue[e + 1];
      end;
    end;
    undefine x.queue[x.count - 1];
    x.count := x.count - 1;
  end;
  if x.west.valid then
    if x.count + b2i(freed) = DEPTH then
      error "descriptor dropped on a full queue";
    end;
    if x.west.tok != x.expect then
      error "descriptor lost or out of order";
    end;
    x.queue[x.count] := x.west.tok;
    x.count := x.count + 1;
    x.expect := (x.expect + 1) % NTOK;
  end;

  -- link registers, never stalled
  x.east := x.west;
  x.west := west_in;

  -- credit counts
  own_next := x.own + b2i(freed) - b2i(send);
  nbr_next := x.nbr + b2i(x.credit_in) - b2i(send);
  assert own_next <= DEPTH "own count above the queue depth";
  if nbr_next > DEPTH then
    nbr_next := DEPTH;
  end;
  x.own := own_next;
  x.nbr := nbr_next;
  x.credit_out := send;
  x.credit_in := credit_wire;
  if x.hold > 0 then
    x.hold := x.hold - 1;
  end;
end;

-- SOURCE, ONE CLOCK EDGE

procedure step_source(var s: source_state_t; credit_wire: boolean;
                      release: boolean; want: boolean);
var
  send: boolean;
  credits_next: 0..DEPTH+1;
begin
  if s.in_reset then
    if STRICT & credit_wire then
      error "credit pulse reached the source held in reset";
    end;
    if release then
      s.in_reset := false;
    end;
    return;
  end;

  send := want & s.credits > 0;
  if send then
    s.out.valid := true;
    s.out.tok := s.next;
    s.next := (s.next + 1) % NTOK;
  else
    clear_desc(s.out);
  end;
  credits_next := s.credits + b2i(s.credit_in) - b2i(send);
  assert credits_next <= DEPTH "source holds more credits than queue entries";
  s.credits := credits_next;
  s.credit_in := credit_wire;
end;

-- START

startstate "row in reset"
begin
  src.in_reset := true;
  clear_desc(src.out);
  src.credits := SOURCE_START;
  src.credit_in := false;
  src.next := 0;
  for i: inst_t do
    reset_inst(inst[i]);
  end;
  started := false;
  window := 0;
end;

-- CLOCK EDGE
-- release bit 0 source, bit 1 west instance, bit 2 east instance

ruleset release: 0..7; want: boolean; deq0: boolean; deq1: boolean do
  rule "clock"
    -- release only blocks still in reset, start at the first edge, and
    -- release every block within SKEW edges of the first
    (release % 2 = 0 | src.in_reset) &
    ((release / 2) % 2 = 0 | inst[0].in_reset) &
    ((release / 4) % 2 = 0 | inst[1].in_reset) &
    (started | release != 0) &
    (!started | window + 1 < SKEW |
       ((release % 2 = 1 | !src.in_reset) &
        ((release / 2) % 2 = 1 | !inst[0].in_reset) &
        ((release / 4) % 2 = 1 | !inst[1].in_reset))) &
    -- choices that cannot matter are fixed
    (want -> !src.in_reset) &
    (deq0 -> inst[0].count > 0) &
    (deq1 -> inst[1].count > 0)
  ==>
  var
    src_out: desc_t;
    west_east: desc_t;
    west_credit: boolean;
    east_credit: boolean;
  begin
    src_out := src.out;
    west_east := inst[0].east;
    west_credit := inst[0].credit_out;
    east_credit := inst[1].credit_out;

    step_source(src, west_credit, release % 2 = 1, want);
    step_inst(inst[0], src_out, east_credit, false, (release / 2) % 2 = 1, deq0);
    step_inst(inst[1], west_east, true, true, (release / 4) % 2 = 1, deq1);

    if started then
      if window < SKEW then
        window := window + 1;
      end;
    else
      started := true;
      window := 0;
    end;
  end;
end;

-- CHECKS

-- credits for the west queue: free entries are own credits, pulses,
-- source credits or descriptors on their way
invariant "west credits conserved"
  COUNT_CHECK & all_out() ->
    inst[0].own + b2i(inst[0].credit_out) + b2i(src.credit_in) + src.credits
    + b2i(src.out.valid) + b2i(inst[0].west.valid) + inst[0].count = DEPTH;

-- a credit for the east queue rides in the west instance's count and
-- then in every pulse the west instance sends
invariant "east credits conserved"
  COUNT_CHECK & all_out() ->
    inst[1].own + b2i(inst[1].credit_out) + b2i(inst[0].credit_in) + inst[0].nbr
    + b2i(inst[0].credit_out) + b2i(src.credit_in) + src.credits
    + b2i(src.out.valid) + b2i(inst[0].west.valid) + b2i(inst[0].east.valid)
    + b2i(inst[1].west.valid) + inst[1].count = DEPTH;

liveness "source can always get a credit"
  src.credits > 0;
