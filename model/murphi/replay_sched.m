const
  SLOTS: 2;            -- row slots, four in the RTL
  BANKS: 2;            -- banks of a tile, eight in the RTL
  WORDS: 4;            -- words of a row, sixteen in the RTL
  LEAD: 1;             -- words a slot may run ahead of the slowest active slot
  LATENCY: 4;          -- decision, SRAM, read data and crossbar registers
  DEPTH: 6;            -- realignment FIFO words per slot
  LANES: 4;            -- 4: a word per cycle, 2: a word every second cycle
  WPIPE: 2;            -- token records between issue and word 0 release
  NTOK: 2;             -- token ids wrap at this count
  REFUSE_BOUND: 1;     -- consecutive refusals of one slot
  ISSUE_BOUND: 5;      -- cycles from a token's first decision to its last
  ISSUE_CHECK: true;   -- count issue cycles against ISSUE_BOUND
  PHANTOMS: true;      -- inactive slots issue phantom words
  ROOM_FLIGHT: true;   -- room counts reads in flight
  ARBITRATE: true;     -- one grant per bank, oldest first
  BYPASS: true;        -- a word released from the crossbar is not written

  OFF_CODES: 4;        -- BANKS ** SLOTS
  MASK_CODES: 4;       -- 2 ** SLOTS

type
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  ptr_t: 0..WORDS;
  word_t: 0..WORDS-1;
  stage_t: 1..LATENCY;
  entry_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  tok_t: 0..NTOK-1;
  record_t: 0..WPIPE-1;

  word_data_t: record
    tok: tok_t;
    word: word_t;
    phantom: boolean;                   -- +0 from an inactive slot
  end;

  flight_t: record
    valid: boolean;
    data: word_data_t;
  end;

  slot_state_t: record
    ptr: ptr_t;
    off: bank_t;
    active: boolean;
    refused: 0..REFUSE_BOUND;
    pipe: array [stage_t] of flight_t;  -- LATENCY is the crossbar register
    fifo: array [entry_t] of word_data_t;
    count: fill_t;
  end;

  token_rec_t: record
    tok: tok_t;
    active: array [slot_t] of boolean;
  end;

var
  busy: boolean;                        -- head token issuing
  tok: tok_t;                           -- id of the head token
  slot: array [slot_t] of slot_state_t;
  issue_cycles: 1..ISSUE_BOUND;
  next_tok: tok_t;

  -- weight pipe and lane weight registers
  records: array [record_t] of token_rec_t;
  record_count: 0..WPIPE;
  lane_rec: token_rec_t;

  -- release side
  beat: 0..1;
  rel_tok: tok_t;
  rel_word: word_t;

-- HELPERS

function in_flight(s: slot_t): 0..LATENCY;
var
  n: 0..LATENCY;
begin
  n := 0;
  for k: stage_t do
    if slot[s].pipe[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function has_room(s: slot_t): boolean;
begin
  if ROOM_FLIGHT then
    return slot[s].count + in_flight(s) < DEPTH;
  end;
  return slot[s].count < DEPTH;
end;

function head_valid(s: slot_t): boolean;
begin
  return slot[s].count > 0 | slot[s].pipe[LATENCY].valid;
end;

function head_data(s: slot_t): word_data_t;
begin
  if slot[s].count > 0 then
    return slot[s].fifo[0];
  end;
  return slot[s].pipe[LATENCY].data;
end;

function bank_of(s: slot_t): bank_t;
begin
  return (slot[s].ptr + slot[s].off) % BANKS;
end;

function idle(): boolean;
begin
  if busy | record_count > 0 | beat != 0 then
    return false;
  end;
  for s: slot_t do
    if slot[s].count > 0 | in_flight(s) > 0 then
      return false;
    end;
  end;
  return true;
end;

procedure clear_flight(var f: flight_t);
begin
  f.valid := false;
  undefine f.data;
end;

procedure retire_token();
begin
  busy := false;
  undefine tok;
  for s: slot_t do
    undefine slot[s].ptr;
    undefine slot[s].off;
    undefine slot[s].active;
    slot[s].refused := 0;
  end;
end;

-- START

startstate "idle"
begin
  retire_token();
  for s: slot_t do
    for k: stage_t do
      clear_flight(slot[s].pipe[k]);
    end;
    undefine slot[s].fifo;
    slot[s].count := 0;
  end;
  undefine issue_cycles;
  next_tok := 0;
  undefine records;
  record_count := 0;
  undefine lane_rec;
  beat := 0;
  rel_tok := 0;
  rel_word := 0;
end;

-- CLOCK EDGE
-- arrive: a next head with its tile full is waiting; offsets and mask
-- give its bank offsets and active slots

ruleset arrive: boolean; offs: 0..OFF_CODES-1; mask: 0..MASK_CODES-1 do
  rule "clock"
    arrive | (offs = 0 & mask = 0)
  ==>
  var
    min_active: ptr_t;
    request: array [slot_t] of boolean;
    grant: array [slot_t] of boolean;
    reads: array [bank_t] of 0..SLOTS;
    all_have: boolean;
    release: boolean;
    pop: boolean;
    head: word_data_t;
    bypassed: boolean;
    done: boolean;
    code: 0..OFF_CODES;
    mcode: 0..MASK_CODES;
  begin
    -- REQUESTS
    min_active := WORDS;
    if busy then
      for s: slot_t do
        if slot[s].active & slot[s].ptr < min_active then
          min_active := slot[s].ptr;
        end;
      end;
    end;
    for s: slot_t do
      request[s] := false;
      if busy then
        if slot[s].ptr < WORDS & has_room(s) then
          if slot[s].active then
            request[s] := slot[s].ptr <= min_active + LEAD;
          else
            request[s] := PHANTOMS;
          end;
        end;
      end;
    end;

    -- GRANTS, OLDEST FIRST PER BANK
    for s: slot_t do
      grant[s] := request[s];
      if ARBITRATE & request[s] & slot[s].active then
        for t: slot_t do
          if t != s & request[t] & slot[t].active & bank_of(t) = bank_of(s) then
            if slot[t].ptr < slot[s].ptr | (slot[t].ptr = slot[s].ptr & t < s) then
              grant[s] := false;
            end;
          end;
        end;
      end;
    end;

    for b: bank_t do
      reads[b] := 0;
    end;
    for s: slot_t do
      assert !grant[s] | request[s] "grant without a request";
      if grant[s] & slot[s].active then
        reads[bank_of(s)] := reads[bank_of(s)] + 1;
      end;
      if request[s] & !grant[s] then
        assert slot[s].refused < REFUSE_BOUND "refused read not served within the bound";
        slot[s].refused := slot[s].refused + 1;
      else
        slot[s].refused := 0;
      end;
    end;
    for b: bank_t do
      assert reads[b] <= 1 "two reads in one bank";
    end;

    -- RELEASE, FROM REGISTERED FIFO HEADS AND THE CROSSBAR BYPASS
    all_have := true;
    for s: slot_t do
      if !head_valid(s) then
        all_have := false;
      end;
    end;
    release := false;
    pop := false;
    if beat = 1 then
      assert all_have "held word left a FIFO";
      pop := true;
      beat := 0;
    elsif all_have then
      release := true;
      if LANES = 4 then
        pop := true;
      else
        beat := 1;
      end;
    end;

    if release then
      if rel_word = 0 then
        if record_count = 0 then
          error "word 0 released with no token record";
        end;
        lane_rec := records[0];
        for r: record_t do
          if r + 1 < record_count then
            records[r] := records[r + 1];
          end;
        end;
        undefine records[record_count - 1];
        record_count := record_count - 1;
      end;
      for s: slot_t do
        head := head_data(s);
        if head.tok != rel_tok | head.word != rel_word then
          error "word released out of order";
        end;
        if lane_rec.tok != rel_tok then
          error "weights of another token";
        end;
        if head.phantom = lane_rec.active[s] then
          error "phantom and row words mixed up";
        end;
      end;
      if rel_word = WORDS - 1 then
        undefine lane_rec;
        rel_word := 0;
        rel_tok := (rel_tok + 1) % NTOK;
      else
        rel_word := rel_word + 1;
      end;
    end;

    -- FIFOS, POP BEFORE WRITE
    for s: slot_t do
      bypassed := false;
      if pop then
        if slot[s].count > 0 then
          for e: entry_t do
            if e + 1 < slot[s].count then
              slot[s].fifo[e] := slot[s].fifo[e + 1];
            end;
          end;
          undefine slot[s].fifo[slot[s].count - 1];
          slot[s].count := slot[s].count - 1;
        else
          bypassed := BYPASS;
        end;
      end;
      if slot[s].pipe[LATENCY].valid & !bypassed then
        if slot[s].count = DEPTH then
          error "realignment FIFO overflow";
        end;
        slot[s].fifo[slot[s].count] := slot[s].pipe[LATENCY].data;
        slot[s].count := slot[s].count + 1;
      end;
    end;

    -- READ PIPELINE
    for s: slot_t do
      for k := LATENCY to 2 by -1 do
        slot[s].pipe[k] := slot[s].pipe[k - 1];
      end;
      if grant[s] then
        slot[s].pipe[1].valid := true;
        slot[s].pipe[1].data.tok := tok;
        slot[s].pipe[1].data.word := slot[s].ptr;
        slot[s].pipe[1].data.phantom := !slot[s].active;
        slot[s].ptr := slot[s].ptr + 1;
      else
        clear_flight(slot[s].pipe[1]);
      end;
    end;

    -- TOKEN DONE, NEXT HEAD ISSUES FROM THE NEXT CYCLE
    done := busy;
    if busy then
      for s: slot_t do
        if slot[s].ptr < WORDS then
          done := false;
        end;
      end;
      if !done & ISSUE_CHECK then
        if issue_cycles = ISSUE_BOUND then
          error "token issue longer than the cycle bound";
        end;
        issue_cycles := issue_cycles + 1;
      end;
    end;
    if done then
      retire_token();
      undefine issue_cycles;
    end;

    if !busy & arrive then
      if record_count = WPIPE then
        error "weight pipe overflow";
      end;
      busy := true;
      tok := next_tok;
      next_tok := (next_tok + 1) % NTOK;
      code := offs;
      mcode := mask;
      records[record_count].tok := tok;
      for s: slot_t do
        slot[s].ptr := 0;
        slot[s].off := code % BANKS;
        code := code / BANKS;
        slot[s].active := mcode % 2 = 1;
        records[record_count].active[s] := slot[s].active;
        mcode := mcode / 2;
        slot[s].refused := 0;
      end;
      record_count := record_count + 1;
      if ISSUE_CHECK then
        issue_cycles := 1;
      end;
    end;
  end;
end;

-- CHECKS

liveness "every token completes"
  idle();
