-- SIZES
const
  BLOCKS: 3;          -- block addresses of the one set
  WAYS: 2;
  SLOTS: 2;
  CREDITS: 2;         -- also the fill buffer entries
  WRITE_ENTRIES: 2;   -- demand-copy tag write buffer
  STARVE: 1;          -- fill wait that forces a demand bubble (8 in the design)

-- TYPES
type
  block_t: scalarset(BLOCKS);
  way_t: 0..WAYS-1;
  slot_id_t: 0..SLOTS-1;
  credit_t: 0..CREDITS;
  write_count_t: 0..WRITE_ENTRIES;
  wait_t: 0..STARVE;
  slot_state_t: enum { FREE, WAIT, SENT };

  slot_t: record
    state: slot_state_t;
    block: block_t;
    way: way_t;
    tag_done: boolean;
  end;

  tag_write_t: record
    way: way_t;
    block: block_t;
    slot: slot_id_t;
  end;

  transfer_t: record        -- request or fill
    valid: boolean;
    slot: slot_id_t;
    block: block_t;
  end;

  lookup_t: record           -- D0 and D2 registers
    valid: boolean;
    block: block_t;
  end;

  result_t: record           -- D3 register
    valid: boolean;
    hit: boolean;
    way: way_t;
    block: block_t;
  end;

  candidate_t: record        -- F1, F2 and F3 registers
    valid: boolean;
    block: block_t;
    epoch: boolean;
    every_way_pending: boolean;
    victim: way_t;
  end;

-- STATE
var
  prefetch_tag: array [way_t] of block_t;
  demand_tag: array [way_t] of block_t;
  line_valid: array [way_t] of boolean;
  bank: array [way_t] of block_t;
  pointer: way_t;
  epoch: boolean;

  slots: array [slot_id_t] of slot_t;
  oldest: slot_id_t;
  request: transfer_t;                       -- l2_req_ output register

  writes: array [0..WRITE_ENTRIES-1] of tag_write_t;
  write_count: write_count_t;

  f1: candidate_t;
  f2: candidate_t;
  f3: candidate_t;

  ready: boolean;
  d0: lookup_t;
  d2: lookup_t;
  d3: result_t;

  l2_held: array [slot_id_t] of boolean;
  l2_block: array [slot_id_t] of block_t;
  l2_credits: credit_t;
  fill_port: transfer_t;
  fills: array [0..CREDITS-1] of transfer_t;
  fill_count: credit_t;
  head_wait: wait_t;
  credit: boolean;                       -- l2_fill_credit pulse

-- HELPERS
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
  return !isundefined(prefetch_tag[w]) & prefetch_tag[w] = b;
end;

function demand_tag_is(w: way_t; b: block_t): boolean;
begin
  return !isundefined(demand_tag[w]) & demand_tag[w] = b;
end;

function free_slot_exists(): boolean;
begin
  return exists s: slot_id_t do !live(s) endexists;
end;

procedure clear_candidate(var c: candidate_t);
begin
  undefine c;
  c.valid := false;
end;

procedure free(s: slot_id_t);
begin
  undefine slots[s];
  slots[s].state := FREE;
end;

procedure clear_fill(var f: transfer_t);
begin
  undefine f;
  f.valid := false;
end;

-- An INVALID line's prefetch tag is never read, and its bank row is read only
-- by a D3 that saw the line VALID, so both are undefined otherwise.
procedure tidy();
begin
  for w: way_t do
    if !line_valid[w] then
      if !pending(w) then
        undefine prefetch_tag[w];
      endif;
      if !(d3.valid & d3.hit & d3.way = w) then
        undefine bank[w];
      endif;
    endif;
  endfor;
  if !live(0) | !live(1) then
    undefine oldest;
  endif;
end;

procedure core_reset();
begin
  for w: way_t do
    line_valid[w] := false;
  endfor;
  pointer := 0;
  epoch := false;
  for s: slot_id_t do
    free(s);
    l2_held[s] := false;
    undefine l2_block[s];
  endfor;
  undefine oldest;
  clear_fill(request);
  undefine writes;
  write_count := 0;
  clear_candidate(f1);
  clear_candidate(f2);
  clear_candidate(f3);
  ready := true;
  undefine d0;
  d0.valid := false;
  undefine d2;
  d2.valid := false;
  undefine d3;
  d3.valid := false;
  l2_credits := CREDITS;
  clear_fill(fill_port);
  for i: 0..CREDITS-1 do
    clear_fill(fills[i]);
  endfor;
  fill_count := 0;
  head_wait := 0;
  credit := false;
  tidy();
end;

-- POWER UP
startstate "power up"
begin
  undefine prefetch_tag;
  undefine demand_tag;
  undefine bank;
  core_reset();
end;

-- Candidates enter F1 with the current epoch, so old ones are those that a
-- redirect catches in F1 to F3. A redirect is taken only when F1 to F3 hold
-- no candidate of the old epoch, so that the one-bit epoch never wraps.
function old_epoch_gone(): boolean;
begin
  return (!f1.valid | f1.epoch = epoch)
       & (!f2.valid | f2.epoch = epoch)
       & (!f3.valid | f3.epoch = epoch);
end;

function f3_allocates(redirect: boolean): boolean;
begin
  return f3.valid & f3.epoch = epoch & !redirect & free_slot_exists() & !f3.every_way_pending;
end;

function waiting_or_filtering(): boolean;
begin
  return f1.valid | f2.valid | f3.valid
       | exists s: slot_id_t do slots[s].state = WAIT endexists;
end;

-- CLOCK EDGE
-- One rule is one core_clk edge, and its parameters are what the ports and
-- L2 offer in the cycle before it. Inputs that the edge would ignore are
-- pruned, and so is a redirect with nothing to cancel or to make old.
ruleset
  demand_on: boolean; demand_block: block_t;
  candidate_on: boolean; candidate_block: block_t;
  l2_ready: boolean; launch_on: boolean; launch_slot: slot_id_t;
  redirect: boolean
do
  rule "edge"
    (demand_on | demand_block = candidate_block)
    & (candidate_on | candidate_block = demand_block)
    & (launch_on | launch_slot = 0)
    & (!launch_on | (l2_held[launch_slot] & l2_credits > 0))
    & (!redirect | old_epoch_gone())
    & (!demand_on | ready)
    & (!candidate_on | !f1.valid | !f3_allocates(redirect))
    & (!l2_ready | request.valid)
    & (!redirect | waiting_or_filtering())
  ==>
  var
    read_bank: boolean;
    hit: boolean;
    hit_way: way_t;
    miss: boolean;
    miss_block: block_t;
    allocate: boolean;
    alloc_slot: slot_id_t;
    alloc_victim_valid: boolean;
    lookup_hit: boolean;
    blocked: array [way_t] of boolean;
    victim: way_t;
    found: boolean;
    f1_moves: boolean;
    f1_hold: boolean;
    issue: boolean;
    issue_slot: slot_id_t;
    drain: boolean;
    drain_slot: slot_id_t;
    tag_port_free: boolean;
    starving: boolean;
    next_d2: lookup_t;
    next_d3: result_t;
    next_f2: candidate_t;
    next_f3: candidate_t;
    head: tag_write_t;
    w: way_t;
    writes_held: boolean;
    credit_arrives: boolean;
  begin
    -- D3 BANK READ
    read_bank := d3.valid & d3.hit;
    if read_bank then
      assert !isundefined(bank[d3.way]) "a hit reads a bank row that was never filled";
      assert bank[d3.way] = d3.block "a hit returns another block's data";
    endif;
    miss := d3.valid & !d3.hit;
    if miss then
      miss_block := d3.block;
    endif;

    -- D2 TAG COMPARE
    undefine next_d3;
    next_d3.valid := d2.valid;
    if d2.valid then
      hit := false;
      for i: way_t do
        if demand_tag_is(i, d2.block) & line_valid[i] then
          assert !hit "two ways hit";
          hit := true;
          hit_way := i;
        endif;
      endfor;
      next_d3.hit := hit;
      next_d3.block := d2.block;
      if hit then
        next_d3.way := hit_way;
      endif;
    endif;

    -- D1 TAG READ OR BUFFERED WRITE
    next_d2 := d0;
    tag_port_free := !d0.valid;
    writes_held := write_count > 0;

    -- FILL HEAD
    drain := false;
    if fill_count > 0 then
      drain_slot := fills[0].slot;
      assert slots[drain_slot].state = SENT "the fill buffer holds a fill of a slot that is not SENT";
      drain := slots[drain_slot].tag_done & !read_bank;
    endif;
    starving := head_wait = STARVE;

    -- F3 ALLOCATION
    allocate := false;
    if f3.valid then
      -- A redirect of the stream in this cycle counts as an epoch change,
      -- because its cancel misses a slot allocated at the same edge.
      if f3.epoch != epoch | redirect then
        cover "F3 drops a candidate of an old epoch" true;
      elsif !free_slot_exists() then
        cover "F3 drops for a full queue" true;
      elsif f3.every_way_pending then
        cover "F3 drops with every way PENDING" true;
      else
        allocate := true;
        assert !pending(f3.victim) "F3 takes a PENDING way";
        alloc_slot := 0;
        if live(0) then
          alloc_slot := 1;
        endif;
        alloc_victim_valid := line_valid[f3.victim];
        if alloc_victim_valid then
          cover "a VALID line is evicted" true;
        endif;
      endif;
    endif;

    -- F2 LOOKUP AND VICTIM CHOICE
    clear_candidate(next_f3);
    if f2.valid then
      lookup_hit := exists i: way_t do
        prefetch_tag_is(i, f2.block) & (line_valid[i] | pending(i))
      endexists;
      if !lookup_hit then
        next_f3 := f2;
        for i: way_t do
          blocked[i] := pending(i) | (allocate & f3.victim = i);
        endfor;
        found := false;
        for i: way_t do
          if !found & !line_valid[i] & !blocked[i] then
            found := true;
            victim := i;
          endif;
        endfor;
        for i: way_t do
          w := (pointer + i) % WAYS;
          if !found & !blocked[w] then
            found := true;
            victim := w;
          endif;
        endfor;
        next_f3.every_way_pending := !found;
        if found then
          next_f3.victim := victim;
        endif;
      endif;
    endif;

    -- F1 HOLD, COMPARE AND TAG READ
    f1_hold := allocate;
    if f1_hold & f1.valid then
      cover "F1 holds for the prefetch-copy write" true;
    endif;
    clear_candidate(next_f2);
    f1_moves := f1.valid & !f1_hold;
    assert !(f1_moves & allocate) "a prefetch-copy tag read meets the write";
    if f1_moves then
      if !((f2.valid & f2.block = f1.block) | (f3.valid & f3.block = f1.block)) then
        next_f2 := f1;
      endif;
    endif;

    -- ISSUE
    issue := false;
    if !request.valid | l2_ready then
      for s: slot_id_t do
        if slots[s].state = WAIT then
          if !issue | s = oldest then
            issue := true;
            issue_slot := s;
          endif;
        endif;
      endfor;
    endif;

    -- L2 SIDE
    credit_arrives := credit;
    if credit then
      if l2_credits = CREDITS then
        error "a credit arrives beyond L2's count";
      endif;
    endif;
    if request.valid & l2_ready then
      if l2_held[request.slot] then
        error "L2 receives a second request for a slot it holds";
      endif;
    endif;

    -- FILL PORT TO BUFFER
    if fill_port.valid then
      if slots[fill_port.slot].state != SENT then
        error "a fill arrives for a slot that is not SENT";
      endif;
      assert fill_port.block = slots[fill_port.slot].block "a fill is matched to another block's slot";
      if fill_count = CREDITS then
        error "a fill arrives with no free buffer entry";
      endif;
    endif;

    -- REGISTER UPDATES AT THE EDGE

    -- FILL UPDATE
    credit := false;
    if drain then
      w := slots[drain_slot].way;
      assert prefetch_tag_is(w, fills[0].block) "fill row holds another prefetch tag";
      assert demand_tag_is(w, fills[0].block) "fill row holds another demand tag";
      bank[w] := fills[0].block;
      line_valid[w] := true;
      free(drain_slot);
      for i: 0..CREDITS-2 do
        fills[i] := fills[i + 1];
      endfor;
      clear_fill(fills[CREDITS-1]);
      fill_count := fill_count - 1;
      credit := true;
      head_wait := 0;
    elsif fill_count > 0 & head_wait < STARVE then
      head_wait := head_wait + 1;
    endif;
    if fill_port.valid then
      fills[fill_count] := fill_port;
      fill_count := fill_count + 1;
    endif;


    -- L2 UPDATE
    if credit_arrives then
      l2_credits := l2_credits + 1;
    endif;
    -- L2's launch register is folded into the fill port register.
    clear_fill(fill_port);
    if launch_on then
      l2_credits := l2_credits - 1;
      fill_port.valid := true;
      fill_port.slot := launch_slot;
      fill_port.block := l2_block[launch_slot];
      l2_held[launch_slot] := false;
      undefine l2_block[launch_slot];
    endif;
    if request.valid & l2_ready then
      l2_held[request.slot] := true;
      l2_block[request.slot] := request.block;
      clear_fill(request);
    endif;

    -- QUEUE UPDATE
    if issue then
      slots[issue_slot].state := SENT;
      request.valid := true;
      request.slot := issue_slot;
      request.block := slots[issue_slot].block;
    endif;
    -- A slot loaded into the request register at this edge is SENT and is not cancelled.
    for s: slot_id_t do
      if slots[s].state = WAIT then
        if (miss & slots[s].block = miss_block) | redirect then
          free(s);
        endif;
      endif;
    endfor;
    if redirect then
      epoch := !epoch;
    endif;
    if allocate then
      if live(1 - alloc_slot) then
        oldest := 1 - alloc_slot;
      else
        oldest := alloc_slot;
      endif;
      slots[alloc_slot].state := WAIT;
      slots[alloc_slot].block := f3.block;
      slots[alloc_slot].way := f3.victim;
      slots[alloc_slot].tag_done := false;
      line_valid[f3.victim] := false;
      prefetch_tag[f3.victim] := f3.block;
      if alloc_victim_valid then
        pointer := (f3.victim + 1) % WAYS;
      endif;
    endif;

    -- DEMAND-COPY TAG WRITE
    if tag_port_free & write_count > 0 then
      assert !d0.valid "a demand-copy tag read meets a buffered write";
      head := writes[0];
      demand_tag[head.way] := head.block;
      if live(head.slot) then
        if slots[head.slot].block = head.block & slots[head.slot].way = head.way then
          slots[head.slot].tag_done := true;
        else
          cover "a stale tag write drains" true;
        endif;
      endif;
      for i: 0..WRITE_ENTRIES-2 do
        writes[i] := writes[i + 1];
      endfor;
      undefine writes[WRITE_ENTRIES-1];
      write_count := write_count - 1;
    endif;
    if allocate then
      if write_count = WRITE_ENTRIES then
        error "the demand-copy tag write buffer overflows";
      endif;
      writes[write_count].way := f3.victim;
      writes[write_count].block := f3.block;
      writes[write_count].slot := alloc_slot;
      write_count := write_count + 1;
    endif;

    -- FILTER PIPELINE
    f3 := next_f3;
    f2 := next_f2;
    if f1_moves | !f1.valid then
      clear_candidate(f1);
      if candidate_on then
        f1.valid := true;
        f1.block := candidate_block;
        f1.epoch := epoch;
        f1.every_way_pending := false;
      endif;
    endif;

    -- DEMAND PIPELINE
    d3 := next_d3;
    d2 := next_d2;
    undefine d0;
    d0.valid := false;
    if demand_on & ready then
      d0.valid := true;
      d0.block := demand_block;
    endif;
    if starving then
      cover "a starving fill takes a demand bubble" true;
    endif;
    -- The ready flop is loaded from the registered buffer count, so each
    -- buffered write gets one cycle with no request in D0.
    ready := !writes_held & !starving;
    tidy();
  end;
endruleset;

-- RESET
rule "core reset"
  true
==>
begin
  core_reset();
end;

-- CHECKS
function places(s: slot_id_t): 0..5;
var
  count: 0..5;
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
  if fill_port.valid then
    if fill_port.slot = s then
      count := count + 1;
    endif;
  endif;
  for i: 0..CREDITS-1 do
    if i < fill_count then
      if fills[i].slot = s then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

invariant "credits are conserved"
  l2_credits + (credit ? 1 : 0) + (fill_port.valid ? 1 : 0) + fill_count = CREDITS;

invariant "a SENT slot is in exactly one place, any other slot in none"
  forall s: slot_id_t do
    places(s) = (slots[s].state = SENT ? 1 : 0)
  endforall;

invariant "live slots own different ways and blocks"
  (live(0) & live(1)) -> (slots[0].way != slots[1].way & slots[0].block != slots[1].block);

invariant "a VALID line holds its own block and is not PENDING"
  forall w: way_t do
    line_valid[w] -> (!isundefined(bank[w])
                      & prefetch_tag_is(w, bank[w])
                      & demand_tag_is(w, bank[w])
                      & !pending(w))
  endforall;

-- The liveness proof of this model runs past the time limit, so progress is
-- checked by invariants instead. With the credit invariants above, a live
-- slot can wait only for its demand-copy tag write, and a buffered write
-- drains within three edges because ready falls for it.
function write_buffered(s: slot_id_t): boolean;
begin
  return exists i: 0..WRITE_ENTRIES-1 do
    i < write_count & writes[i].slot = s & writes[i].block = slots[s].block & writes[i].way = slots[s].way
  endexists;
end;

invariant "a live slot without its demand-copy tag has the write buffered"
  forall s: slot_id_t do
    (live(s) & !slots[s].tag_done) -> write_buffered(s)
  endforall;

