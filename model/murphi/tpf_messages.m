-- SIZES
const
  BLOCKS: 3;          -- block addresses of the one set
  WAYS: 2;
  SLOTS: 2;
  CREDITS: 2;         -- also the fill buffer entries
  STREAMS: 2;
  WRITE_ENTRIES: 2;   -- demand-copy tag write buffer

-- TYPES
type
  block_t: scalarset(BLOCKS);
  way_t: 0..WAYS-1;
  slot_id_t: 0..SLOTS-1;
  stream_t: 0..STREAMS-1;
  version_t: 0..1;
  credit_t: 0..CREDITS;
  write_count_t: 0..WRITE_ENTRIES;
  slot_state_t: enum { FREE, WAIT, SENT };

  line_t: record
    tag: block_t;            -- prefetch copy
    demand_tag: block_t;     -- demand copy
    valid: boolean;
    data_block: block_t;     -- what the bank row holds
    data_version: version_t;
  end;

  slot_t: record
    state: slot_state_t;
    block: block_t;
    way: way_t;
    stream: stream_t;
    discard: boolean;
    tag_done: boolean;
  end;

  tag_write_t: record
    way: way_t;
    block: block_t;
    slot: slot_id_t;
  end;

  fill_t: record
    slot: slot_id_t;
    block: block_t;
    version: version_t;
  end;

  request_t: record
    valid: boolean;
    slot: slot_id_t;
    block: block_t;
  end;

  flight_t: record
    valid: boolean;
    block: block_t;
    version: version_t;
  end;

-- STATE
var
  lines: array [way_t] of line_t;
  pointer: way_t;
  slots: array [slot_id_t] of slot_t;
  writes: array [0..WRITE_ENTRIES-1] of tag_write_t;
  write_count: write_count_t;
  fills: array [0..CREDITS-1] of fill_t;
  fill_count: credit_t;
  request: request_t;
  credit_flight: credit_t;
  l2_credits: credit_t;
  l2_held: array [slot_id_t] of boolean;
  l2_block: array [slot_id_t] of block_t;
  flight: array [slot_id_t] of flight_t;
  memory: array [block_t] of version_t;

-- LINE STATE
function live(s: slot_id_t): boolean;
begin
  return slots[s].state != FREE;
end;

function pending(w: way_t): boolean;
begin
  return exists s: slot_id_t do live(s) & slots[s].way = w endexists;
end;

function prefetch_tag_is(w: way_t; b: block_t): boolean;
begin
  return !isundefined(lines[w].tag) & lines[w].tag = b;
end;

function demand_tag_is(w: way_t; b: block_t): boolean;
begin
  return !isundefined(lines[w].demand_tag) & lines[w].demand_tag = b;
end;

function held(b: block_t): boolean;
begin
  return exists w: way_t do
    prefetch_tag_is(w, b) & (lines[w].valid | pending(w))
  endexists;
end;

function free_slot_exists(): boolean;
begin
  return exists s: slot_id_t do !live(s) endexists;
end;

function all_pending(): boolean;
begin
  return forall w: way_t do pending(w) endforall;
end;

-- VICTIM CHOICE
function victim(): way_t;
var
  w: way_t;
begin
  for i: way_t do
    if !lines[i].valid & !pending(i) then
      return i;
    endif;
  endfor;
  for i: way_t do
    w := (pointer + i) % WAYS;
    if !pending(w) then
      return w;
    endif;
  endfor;
  error "victim asked for with every way pending";
end;

function lowest_free_slot(): slot_id_t;
begin
  for s: slot_id_t do
    if !live(s) then
      return s;
    endif;
  endfor;
  error "no free slot";
end;

procedure free(s: slot_id_t);
begin
  slots[s].state := FREE;
  undefine slots[s].block;
  undefine slots[s].way;
  undefine slots[s].stream;
  undefine slots[s].discard;
  undefine slots[s].tag_done;
end;

-- An INVALID line's prefetch tag and bank data are never read, so they are
-- undefined to keep the state space small.
procedure tidy();
begin
  for w: way_t do
    if !lines[w].valid then
      undefine lines[w].data_block;
      undefine lines[w].data_version;
      if !pending(w) then
        undefine lines[w].tag;
      endif;
    endif;
  endfor;
end;

procedure cancel(s: slot_id_t);
begin
  assert slots[s].state = WAIT "cancel of a slot that is not WAIT";
  free(s);
end;

procedure pop_write();
begin
  for i: 0..WRITE_ENTRIES-2 do
    writes[i] := writes[i + 1];
  endfor;
  undefine writes[WRITE_ENTRIES-1];
  write_count := write_count - 1;
end;

procedure pop_fill();
begin
  for i: 0..CREDITS-2 do
    fills[i] := fills[i + 1];
  endfor;
  undefine fills[CREDITS-1];
  fill_count := fill_count - 1;
end;

procedure core_reset();
begin
  for w: way_t do
    lines[w].valid := false;
  endfor;
  pointer := 0;
  for s: slot_id_t do
    free(s);
    l2_held[s] := false;
    undefine l2_block[s];
    flight[s].valid := false;
    undefine flight[s].block;
    undefine flight[s].version;
  endfor;
  undefine writes;
  write_count := 0;
  undefine fills;
  fill_count := 0;
  request.valid := false;
  undefine request.slot;
  undefine request.block;
  credit_flight := 0;
  l2_credits := CREDITS;
  tidy();
end;

-- POWER UP
startstate "power up"
begin
  for w: way_t do
    undefine lines[w];
  endfor;
  for b: block_t do
    memory[b] := 0;
  endfor;
  core_reset();
end;

-- ALLOCATION
ruleset b: block_t; st: stream_t do
  rule "allocate"
    !held(b) & free_slot_exists() & !all_pending() & write_count < WRITE_ENTRIES
  ==>
  var
    v: way_t;
    s: slot_id_t;
  begin
    v := victim();
    s := lowest_free_slot();
    if lines[v].valid then
      cover "a VALID line is evicted" true;
      pointer := (v + 1) % WAYS;
    endif;
    lines[v].valid := false;
    lines[v].tag := b;
    slots[s].state := WAIT;
    slots[s].block := b;
    slots[s].way := v;
    slots[s].stream := st;
    slots[s].discard := false;
    slots[s].tag_done := false;
    writes[write_count].way := v;
    writes[write_count].block := b;
    writes[write_count].slot := s;
    write_count := write_count + 1;
    tidy();
  end;
endruleset;

ruleset b: block_t do
  -- With two slots and two ways this drop always meets a full queue.
  rule "drop, every way pending"
    !held(b) & all_pending()
  ==>
  begin
    cover "a candidate is dropped with every way PENDING" true;
  end;
endruleset;

-- DEMAND-COPY TAG WRITE
rule "demand-copy tag write"
  write_count > 0
==>
var
  head: tag_write_t;
begin
  head := writes[0];
  lines[head.way].demand_tag := head.block;
  -- The way is compared too, because a stale entry of a cancelled slot can
  -- name the same slot and block in another way.
  if live(head.slot) then
    if slots[head.slot].block = head.block & slots[head.slot].way = head.way then
      slots[head.slot].tag_done := true;
    endif;
  endif;
  pop_write();
end;

-- DEMAND LOOKUP
ruleset b: block_t do
  rule "demand lookup"
    true
  ==>
  var
    hit: boolean;
  begin
    hit := false;
    for w: way_t do
      if demand_tag_is(w, b) & lines[w].valid then
        assert !hit "two ways hit";
        hit := true;
        assert lines[w].data_block = b "a hit returns another block's data";
        assert lines[w].data_version = memory[b] "a hit returns stale data";
      endif;
    endfor;
    if !hit then
      for s: slot_id_t do
        if slots[s].state = WAIT then
          if slots[s].block = b then
            cancel(s);
          endif;
        endif;
      endfor;
      tidy();
    endif;
  end;
endruleset;

-- REDIRECT
ruleset st: stream_t do
  rule "redirect"
    exists s: slot_id_t do slots[s].state = WAIT & slots[s].stream = st endexists
  ==>
  begin
    for s: slot_id_t do
      if slots[s].state = WAIT then
        if slots[s].stream = st then
          cancel(s);
        endif;
      endif;
    endfor;
    tidy();
  end;
endruleset;

-- INVALIDATE
procedure invalidate();
var
  kept: array [0..WRITE_ENTRIES-1] of tag_write_t;
  count: write_count_t;
  drop: boolean;
begin
  for w: way_t do
    lines[w].valid := false;
  endfor;
  for s: slot_id_t do
    if slots[s].state = WAIT then
      cancel(s);
    elsif slots[s].state = SENT then
      slots[s].discard := true;
    endif;
  endfor;

  -- drop tag writes of discarded slots
  undefine kept;
  count := 0;
  for i: 0..WRITE_ENTRIES-1 do
    if i < write_count then
      drop := false;
      if slots[writes[i].slot].state = SENT then
        drop := slots[writes[i].slot].discard;
      endif;
      if !drop then
        kept[count] := writes[i];
        count := count + 1;
      endif;
    endif;
  endfor;
  writes := kept;
  write_count := count;
  tidy();
end;

rule "invalidate"
  true
==>
begin
  invalidate();
end;

-- Software rewrites a block once and then invalidates.
ruleset b: block_t do
  rule "rewrite and invalidate"
    memory[b] = 0
  ==>
  begin
    memory[b] := 1;
    invalidate();
  end;
endruleset;

-- L2 REQUEST
ruleset s: slot_id_t do
  rule "issue"
    slots[s].state = WAIT & !request.valid
  ==>
  begin
    slots[s].state := SENT;
    request.valid := true;
    request.slot := s;
    request.block := slots[s].block;
  end;
endruleset;

rule "L2 accepts the request"
  request.valid
==>
begin
  if l2_held[request.slot] then
    error "L2 receives a second request for a slot it holds";
  endif;
  l2_held[request.slot] := true;
  l2_block[request.slot] := request.block;
  request.valid := false;
  undefine request.slot;
  undefine request.block;
end;

-- FILL
ruleset s: slot_id_t do
  rule "L2 sends a fill"
    l2_held[s] & l2_credits > 0
  ==>
  begin
    assert !flight[s].valid "L2 sends two fills for one slot";
    l2_credits := l2_credits - 1;
    flight[s].valid := true;
    flight[s].block := l2_block[s];
    flight[s].version := memory[l2_block[s]];
    l2_held[s] := false;
    undefine l2_block[s];
  end;

  rule "fill arrives"
    flight[s].valid
  ==>
  begin
    if slots[s].state != SENT then
      error "a fill arrives for a slot that is not SENT";
    endif;
    if fill_count = CREDITS then
      error "a fill arrives with no free buffer entry";
    endif;
    assert flight[s].block = slots[s].block "a fill is matched to another block's slot";
    fills[fill_count].slot := s;
    fills[fill_count].block := flight[s].block;
    fills[fill_count].version := flight[s].version;
    fill_count := fill_count + 1;
    flight[s].valid := false;
    undefine flight[s].block;
    undefine flight[s].version;
  end;
endruleset;

function head_can_drain(): boolean;
var
  s: slot_id_t;
begin
  if fill_count = 0 then
    return false;
  endif;
  s := fills[0].slot;
  if slots[s].state != SENT then
    error "the fill buffer holds a fill of a slot that is not SENT";
  endif;
  return slots[s].discard | slots[s].tag_done;
end;

rule "fill drains"
  head_can_drain()
==>
var
  head: fill_t;
  w: way_t;
begin
  head := fills[0];
  if slots[head.slot].discard then
    cover "a discarded fill drains" true;
  else
    w := slots[head.slot].way;
    assert prefetch_tag_is(w, head.block) "fill row holds another prefetch tag";
    assert demand_tag_is(w, head.block) "fill row holds another demand tag";
    lines[w].data_block := head.block;
    lines[w].data_version := head.version;
    lines[w].valid := true;
  endif;
  free(head.slot);
  pop_fill();
  credit_flight := credit_flight + 1;
  tidy();
end;

-- CREDIT
rule "credit reaches L2"
  credit_flight > 0
==>
begin
  if l2_credits = CREDITS then
    error "a credit arrives beyond L2's count";
  endif;
  credit_flight := credit_flight - 1;
  l2_credits := l2_credits + 1;
end;

-- RESET
rule "core reset"
  true
==>
begin
  core_reset();
end;

-- CHECKS
function fills_in_flight(): 0..SLOTS;
var
  count: 0..SLOTS;
begin
  count := 0;
  for s: slot_id_t do
    if flight[s].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

invariant "credits are conserved"
  l2_credits + credit_flight + fill_count + fills_in_flight() = CREDITS;

function in_fill_buffer(s: slot_id_t): boolean;
begin
  return exists i: 0..CREDITS-1 do i < fill_count & fills[i].slot = s endexists;
end;

function places(s: slot_id_t): 0..4;
var
  count: 0..4;
begin
  count := 0;
  if request.valid then
    if request.slot = s then
      count := count + 1;
    endif;
  endif;
  if l2_held[s] then
    count := count + 1;
  endif;
  if flight[s].valid then
    count := count + 1;
  endif;
  if in_fill_buffer(s) then
    count := count + 1;
  endif;
  return count;
end;

invariant "a SENT slot is in exactly one place, any other slot in none"
  forall s: slot_id_t do
    places(s) = (slots[s].state = SENT ? 1 : 0)
  endforall;

invariant "live slots own different ways and blocks"
  forall s: slot_id_t do forall t: slot_id_t do
    (s != t & live(s) & live(t)) -> (slots[s].way != slots[t].way & slots[s].block != slots[t].block)
  endforall endforall;

invariant "a VALID line holds its own block, current, and is not PENDING"
  forall w: way_t do
    lines[w].valid -> (prefetch_tag_is(w, lines[w].data_block)
                       & demand_tag_is(w, lines[w].data_block)
                       & lines[w].data_version = memory[lines[w].data_block]
                       & !pending(w))
  endforall;

liveness "every slot frees and every credit returns"
  (forall s: slot_id_t do !live(s) endforall) & l2_credits = CREDITS;
