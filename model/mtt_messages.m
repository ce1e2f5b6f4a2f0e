const
  KEY_COUNT: 3;
  WAY_COUNT: 2;
  PAGE_SETS: 1;
  PAGE_WAYS: 1;
  ENTRY_COUNT: 2;
  LOOKUP_COUNT: 2;
  GENERATIONS: 4;
  DEAD_DEPTH: 1;

  -- region fills allowed between two completed lookups
  FILL_LIMIT: 6;

  -- switched in the copies that make model generates
  PROTECTION: true;
  RELEASE_PROTECTION: true;
  HOST_COMMANDS: true;
  GIVE_UP_BEHIND: false;
  ONE_LOOKUP_PER_KEY: false;

type
  key_t: scalarset(KEY_COUNT);
  way_t: scalarset(WAY_COUNT);
  page_t: 0..PAGE_SETS-1;
  page_way_t: 0..PAGE_WAYS-1;
  entry_t: scalarset(ENTRY_COUNT);
  lookup_t: scalarset(LOOKUP_COUNT);
  generation_t: 0..GENERATIONS-1;
  dead_t: scalarset(DEAD_DEPTH);
  queue_index_t: 0..LOOKUP_COUNT-1;
  queue_count_t: 0..LOOKUP_COUNT;
  pass_t: 0..PAGE_SETS;
  fill_count_t: 0..FILL_LIMIT;

  -- a copy of a registration is current, replaced by a command whose fence
  -- is not yet presented, or fenced, and a fenced copy must never be delivered
  age_t: enum { CURRENT, REPLACED, FENCED };

  region_row_t: record
    valid: boolean;
    key: key_t;
    generation: generation_t;
    age: age_t;
  end;

  -- a reclaimed line is kept as an invalid one, since neither hits and a
  -- fill takes either first. a dead line keeps only its slot: its
  -- generation cannot come round again before the slot's blocking scan
  page_line_t: record
    valid: boolean;
    slot: way_t;
    generation: generation_t;
    live: boolean;
  end;

  -- a filled entry is at the fill port, a held one in the engine's holding register
  entry_state_t: enum { FREE, SENT, FILLED, HELD };
  miss_kind_t: enum { REGION_MISS, PAGE_MISS };

  entry_rec_t: record
    state: entry_state_t;
    kind: miss_kind_t;
    key: key_t;
    slot: way_t;
    generation: generation_t;
    page: page_t;
    stale: boolean;
    age: age_t;
    before_wait: boolean;
  end;

  lookup_state_t: enum { UNUSED, IN_FLIGHT, WAITING, OVERFLOW, REPLAY, RESPONDING };

  lookup_rec_t: record
    state: lookup_state_t;
    key: key_t;
    page: page_t;
    stale: boolean;
    region_hit: boolean;
    slot: way_t;
    generation: generation_t;
    age: age_t;
    entry: entry_t;
    guard: way_t;
  end;

  command_state_t: enum { NO_COMMAND, QUEUED, FENCE_WAIT, FENCE_PRESENTED };
  opcode_t: enum { REREGISTER, INVALIDATE };

  command_rec_t: record
    state: command_state_t;
    opcode: opcode_t;
    key: key_t;
    count: queue_count_t;
    scanning: boolean;
  end;

  sequencer_state_t: enum { READY, BLOCKING };

  sequencer_rec_t: record
    state: sequencer_state_t;
    fill: boolean;
    way: way_t;
  end;

  dead_pair_t: record
    valid: boolean;
    slot: way_t;
    generation: generation_t;
    passes: pass_t;
  end;

  scan_rec_t: record
    next: pass_t;
    pending: boolean;
    set: page_t;
    mask: array [page_way_t] of boolean;
  end;

var
  region: array [way_t] of region_row_t;
  page: array [page_t] of array [page_way_t] of page_line_t;
  entries: array [entry_t] of entry_rec_t;
  walker: array [entry_t] of boolean;
  lookups: array [lookup_t] of lookup_rec_t;
  queue: array [queue_index_t] of lookup_t;
  queue_count: queue_count_t;
  command: command_rec_t;
  host_waiting: boolean;
  sequencer: sequencer_rec_t;
  hold: boolean;
  released: array [way_t] of boolean;
  dead: array [dead_t] of dead_pair_t;
  scan: scan_rec_t;
  blocking: scan_rec_t;
  fills_without_response: fill_count_t;

-- ghost ages

procedure age_key(k: key_t);
begin
  for w: way_t do
    if region[w].valid & region[w].key = k & region[w].age = CURRENT then
      region[w].age := REPLACED;
    endif;
  end;
  for e: entry_t do
    if !isundefined(entries[e].age) & entries[e].key = k & entries[e].age = CURRENT then
      entries[e].age := REPLACED;
    endif;
  end;
  for l: lookup_t do
    if !isundefined(lookups[l].age) & lookups[l].key = k & lookups[l].age = CURRENT then
      lookups[l].age := REPLACED;
    endif;
  end;
end;

procedure fence_ages();
begin
  for w: way_t do
    if region[w].valid & region[w].age = REPLACED then
      region[w].age := FENCED;
    endif;
  end;
  for e: entry_t do
    if !isundefined(entries[e].age) & entries[e].age = REPLACED then
      entries[e].age := FENCED;
    endif;
  end;
  for l: lookup_t do
    if !isundefined(lookups[l].age) & lookups[l].age = REPLACED then
      lookups[l].age := FENCED;
    endif;
  end;
end;

-- lookups

procedure clear_lookup(l: lookup_t);
begin
  undefine lookups[l].stale;
  undefine lookups[l].region_hit;
  undefine lookups[l].slot;
  undefine lookups[l].generation;
  undefine lookups[l].age;
  undefine lookups[l].entry;
end;

procedure send_replay(l: lookup_t);
begin
  switch lookups[l].state
  case WAITING, OVERFLOW:
    lookups[l].state := REPLAY;
    clear_lookup(l);
  else
    error "replay sent to a lookup that is not waiting";
  end;
end;

procedure region_read(l: lookup_t);
begin
  lookups[l].state := IN_FLIGHT;
  lookups[l].stale := false;
  lookups[l].region_hit := false;
  for w: way_t do
    if region[w].valid & region[w].key = lookups[l].key then
      lookups[l].region_hit := true;
      lookups[l].slot := w;
      lookups[l].generation := region[w].generation;
      lookups[l].age := region[w].age;
    endif;
  end;
end;

procedure push_response(l: lookup_t);
begin
  fills_without_response := 0;
  lookups[l].state := RESPONDING;
  undefine lookups[l].stale;
  undefine lookups[l].region_hit;
  undefine lookups[l].slot;
  undefine lookups[l].generation;
  queue[queue_count] := l;
  queue_count := queue_count + 1;
end;

-- pending table

procedure wait_on(l: lookup_t; e: entry_t);
begin
  clear_lookup(l);
  lookups[l].state := WAITING;
  lookups[l].entry := e;
end;

procedure free_entry(e: entry_t);
begin
  for l: lookup_t do
    if lookups[l].state = WAITING & lookups[l].entry = e then
      send_replay(l);
    endif;
  end;
  entries[e].state := FREE;
  undefine entries[e].kind;
  undefine entries[e].key;
  undefine entries[e].slot;
  undefine entries[e].generation;
  undefine entries[e].page;
  undefine entries[e].stale;
  undefine entries[e].age;
  undefine entries[e].before_wait;
  for l: lookup_t do
    if lookups[l].state = OVERFLOW then
      send_replay(l);
    endif;
  end;
end;

function region_entry_matches(e: entry_t; k: key_t): boolean;
begin
  return entries[e].state != FREE & entries[e].kind = REGION_MISS & !entries[e].stale & entries[e].key = k;
end;

function page_entry_matches(e: entry_t; s: way_t; g: generation_t; p: page_t): boolean;
begin
  return entries[e].state != FREE & entries[e].kind = PAGE_MISS & !entries[e].stale
    & entries[e].slot = s & entries[e].generation = g & entries[e].page = p;
end;

procedure send_miss(e: entry_t);
begin
  switch walker[e]
  case false:
    walker[e] := true;
  else
    error "miss sent for an entry the walker is already serving";
  end;
end;

-- the walker reads the host tables when it takes the miss, which is the
-- oldest data it could return

procedure allocate(l: lookup_t; kind: miss_kind_t);
var
  found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & entries[e].state = FREE then
      found := true;
      entries[e].state := SENT;
      entries[e].kind := kind;
      if kind = PAGE_MISS then
        entries[e].slot := lookups[l].slot;
        entries[e].generation := lookups[l].generation;
        entries[e].page := lookups[l].page;
      else
        entries[e].key := lookups[l].key;
        entries[e].age := CURRENT;
      endif;
      entries[e].stale := false;
      entries[e].before_wait := false;
      send_miss(e);
      wait_on(l, e);
    endif;
  end;
  if !found then
    clear_lookup(l);
    lookups[l].state := OVERFLOW;
  endif;
end;

-- a stale entry takes no merges and its fill is dropped, so its match
-- fields are never read again

procedure mark_stale(e: entry_t);
begin
  entries[e].stale := true;
  undefine entries[e].key;
  undefine entries[e].slot;
  undefine entries[e].generation;
  undefine entries[e].page;
  undefine entries[e].age;
end;

-- every key shares the one region set, so the broadcast marks every
-- lookup between its region read and its translate

procedure broadcast(has_slot: boolean; s: way_t; has_key: boolean; k: key_t);
begin
  for l: lookup_t do
    if lookups[l].state = IN_FLIGHT then
      clear_lookup(l);
      lookups[l].stale := true;
    endif;
  end;
  for e: entry_t do
    if entries[e].state != FREE & !entries[e].stale then
      if has_slot & entries[e].kind = PAGE_MISS then
        if entries[e].slot = s then
          mark_stale(e);
        endif;
      endif;
      if has_key & entries[e].kind = REGION_MISS then
        if entries[e].key = k then
          mark_stale(e);
        endif;
      endif;
    endif;
  end;
end;

-- region fill protection

function way_protected(w: way_t): boolean;
begin
  return (exists e: entry_t do
      entries[e].state != FREE & entries[e].kind = PAGE_MISS & !entries[e].stale & entries[e].slot = w
    end)
    | (exists l: lookup_t do !isundefined(lookups[l].guard) & lookups[l].guard = w end);
end;

-- the lookups that a fill of way w replays keep it protected until they
-- pass the translate step unmarked

procedure guard_waiters(e: entry_t; w: way_t);
begin
  for l: lookup_t do
    if lookups[l].state = WAITING & lookups[l].entry = e then
      lookups[l].guard := w;
    endif;
  end;
end;

-- fill port and holding register

function port_busy(): boolean;
begin
  return exists e: entry_t do entries[e].state = FILLED end;
end;

function fill_held(): boolean;
begin
  return exists e: entry_t do entries[e].state = HELD end;
end;

function fill_behind(): boolean;
begin
  return exists e: entry_t do entries[e].state = FILLED & entries[e].kind = REGION_MISS end;
end;

-- the engine reads the held fill's protected ways every cycle and keeps a
-- way that it has seen free. every rule that can end a protection calls this

procedure observe();
begin
  if PROTECTION & !GIVE_UP_BEHIND & fill_held() then
    for w: way_t do
      if !way_protected(w) then
        released[w] := true;
      endif;
    end;
  endif;
end;

function waits_on_protection(): boolean;
begin
  return PROTECTION & !GIVE_UP_BEHIND & fill_held() & forall w: way_t do !released[w] end;
end;

-- the bound of 1,023 cycles is longer than a walk, a page fill write and a
-- replay, so it can pass only once the walks sent before the wait began are
-- answered and no page fill or replayed lookup is pending

function bound_may_pass(): boolean;
begin
  return !(exists f: entry_t do
         (entries[f].state = SENT & entries[f].before_wait)
         | (entries[f].state = FILLED & entries[f].kind = PAGE_MISS)
       end)
    & !(exists l: lookup_t do !isundefined(lookups[l].guard) end);
end;

function fill_may_start(): boolean;
begin
  if !PROTECTION then
    return true;
  elsif GIVE_UP_BEHIND then
    return (exists w: way_t do !way_protected(w) end) | fill_behind() | bound_may_pass();
  else
    return (exists w: way_t do released[w] end) | bound_may_pass();
  endif;
end;

-- an invalid way first, then the way seen free, and the victim counter's
-- way when both or neither were

function way_allowed(w: way_t): boolean;
begin
  if exists v: way_t do !region[v].valid end then
    return !region[w].valid;
  elsif !PROTECTION then
    return true;
  elsif GIVE_UP_BEHIND then
    if exists v: way_t do !way_protected(v) end then
      return !way_protected(w);
    else
      return true;
    endif;
  elsif exists v: way_t do released[v] end then
    return released[w];
  else
    return true;
  endif;
end;

procedure start_wait(waiting: boolean);
begin
  for e: entry_t do
    if entries[e].state = SENT then
      entries[e].before_wait := waiting;
    endif;
  end;
end;

-- states that make model requires the copies with three lookups and with
-- four keys to reach, as cover properties

function start_on_protected_way(): boolean;
begin
  return sequencer.state = READY & fill_held() & !bound_may_pass()
    & (forall w: way_t do region[w].valid & way_protected(w) end)
    & (exists w: way_t do released[w] end);
end;

function drop_enabled(): boolean;
begin
  return fill_behind() & waits_on_protection();
end;

procedure hold_fill(e: entry_t);
begin
  entries[e].state := HELD;
  start_wait(true);
  if PROTECTION & !GIVE_UP_BEHIND then
    for w: way_t do
      released[w] := false;
    end;
  endif;
  observe();
end;

-- dead list

function dead_list_full(): boolean;
begin
  return forall d: dead_t do dead[d].valid end;
end;

function dead_list_empty(): boolean;
begin
  return forall d: dead_t do !dead[d].valid end;
end;

procedure drop_dead(d: dead_t);
begin
  dead[d].valid := false;
  undefine dead[d].slot;
  undefine dead[d].generation;
  undefine dead[d].passes;
end;

-- a refill leaves one entry free for a command that has been accepted

procedure record_dead(s: way_t; g: generation_t; for_command: boolean);
var
  done: boolean;
  free: 0..DEAD_DEPTH;
begin
  free := 0;
  for d: dead_t do
    if !dead[d].valid then
      free := free + 1;
    endif;
  end;
  if for_command then
    assert free > 0 "no dead-list entry for a command's pair";
  elsif command.state = QUEUED & free < 2 then
    return;
  endif;
  done := false;
  for d: dead_t do
    if !done & !dead[d].valid then
      done := true;
      dead[d].valid := true;
      dead[d].slot := s;
      dead[d].generation := g;
      dead[d].passes := 0;
    endif;
  end;
end;

-- region row write, shared by refills and commands

procedure write_region(w: way_t; writes_row: boolean; k: key_t; a: age_t; for_command: boolean);
var
  old: region_row_t;
begin
  old := region[w];
  for p: page_t do
    for i: page_way_t do
      if page[p][i].valid & page[p][i].slot = w then
        page[p][i].live := false;
        undefine page[p][i].generation;
      endif;
    end;
  end;

  -- a wrap drops the slot's dead pairs, whose generations the new epoch
  -- will reuse, and leaves every line of the slot to the blocking scan
  if old.generation = GENERATIONS - 1 then
    for d: dead_t do
      if dead[d].valid then
        if dead[d].slot = w then
          drop_dead(d);
        endif;
      endif;
    end;
    region[w].generation := 0;
  else
    if old.valid then
      record_dead(w, old.generation, for_command);
    endif;
    region[w].generation := old.generation + 1;
  endif;

  if writes_row then
    region[w].valid := true;
    region[w].key := k;
    region[w].age := a;
  else
    region[w].valid := false;
    undefine region[w].key;
    undefine region[w].age;
  endif;
end;

procedure end_sequencer();
begin
  sequencer.state := READY;
  undefine sequencer.fill;
  undefine sequencer.way;
  hold := false;
end;

-- page reclaim, shared by both scans

procedure reclaim(p: page_t; i: page_way_t);
begin
  if page[p][i].valid then
    assert !page[p][i].live "reclaim of a live page line";
    page[p][i].valid := false;
    undefine page[p][i].slot;
    undefine page[p][i].generation;
    undefine page[p][i].live;
  endif;
end;

startstate
begin
  for w: way_t do
    region[w].valid := false;
    undefine region[w].key;
    region[w].generation := 0;
    undefine region[w].age;
  end;
  for p: page_t do
    for i: page_way_t do
      page[p][i].valid := false;
      undefine page[p][i].slot;
      undefine page[p][i].generation;
      undefine page[p][i].live;
    end;
  end;
  for e: entry_t do
    entries[e].state := FREE;
    undefine entries[e].kind;
    undefine entries[e].key;
    undefine entries[e].slot;
    undefine entries[e].generation;
    undefine entries[e].page;
    undefine entries[e].stale;
    undefine entries[e].age;
    undefine entries[e].before_wait;
    walker[e] := false;
  end;
  for l: lookup_t do
    lookups[l].state := UNUSED;
    undefine lookups[l].key;
    undefine lookups[l].page;
    undefine lookups[l].guard;
    clear_lookup(l);
  end;
  undefine queue;
  queue_count := 0;
  command.state := NO_COMMAND;
  undefine command.opcode;
  undefine command.key;
  undefine command.count;
  undefine command.scanning;
  host_waiting := false;
  sequencer.state := READY;
  undefine sequencer.fill;
  undefine sequencer.way;
  hold := false;
  undefine released;
  fills_without_response := 0;
  for d: dead_t do
    drop_dead(d);
  end;
  scan.next := 0;
  scan.pending := false;
  undefine scan.set;
  undefine scan.mask;
  undefine blocking;
end;

-- lookups read the region in their first cycle, so accept and read are one step

ruleset l: lookup_t; k: key_t; p: page_t do
  rule "accept"
    lookups[l].state = UNUSED & !hold & !exists m: lookup_t do lookups[m].state = REPLAY end
    & !(ONE_LOOKUP_PER_KEY & exists m: lookup_t do lookups[m].state != UNUSED & lookups[m].key = k end)
  ==>
  begin
    lookups[l].key := k;
    lookups[l].page := p;
    region_read(l);
  end;
end;

ruleset l: lookup_t do
  rule "replay"
    lookups[l].state = REPLAY & !hold
  ==>
  begin
    region_read(l);
  end;

  rule "page read and translate"
    lookups[l].state = IN_FLIGHT
  ==>
  var
    p: page_t;
    page_hit: boolean;
    merged: boolean;
  begin
    merged := false;
    page_hit := false;

    -- a stale lookup keeps its guard, because it reads the row again
    if !lookups[l].stale then
      undefine lookups[l].guard;
    endif;

    if lookups[l].stale then
      lookups[l].state := REPLAY;
      clear_lookup(l);
    elsif !lookups[l].region_hit then
      for e: entry_t do
        if !merged & region_entry_matches(e, lookups[l].key) then
          merged := true;
          wait_on(l, e);
        endif;
      end;
      if !merged then
        allocate(l, REGION_MISS);
      endif;
    else
      p := lookups[l].page;
      for i: page_way_t do
        if page[p][i].valid & page[p][i].live & page[p][i].slot = lookups[l].slot & page[p][i].generation = lookups[l].generation then
          page_hit := true;
        endif;
      end;
      if page_hit then
        push_response(l);
      else
        for e: entry_t do
          if !merged & page_entry_matches(e, lookups[l].slot, lookups[l].generation, lookups[l].page) then
            merged := true;
            wait_on(l, e);
          endif;
        end;
        if !merged then
          allocate(l, PAGE_MISS);
        endif;
      endif;
    endif;
    observe();
  end;
end;

-- response port, the dma engine expects a response only for a tag in flight

rule "response"
  queue_count > 0
==>
var
  l: lookup_t;
begin
  l := queue[0];
  switch lookups[l].state
  case RESPONDING:
    assert lookups[l].age != FENCED "translation delivered after the fence of its replacing command";
  else
    error "response for a lookup that is not responding";
  end;
  for i: queue_index_t do
    if i < queue_count - 1 then
      queue[i] := queue[i + 1];
    endif;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
  lookups[l].state := UNUSED;
  undefine lookups[l].key;
  undefine lookups[l].page;
  clear_lookup(l);
  if command.state = FENCE_WAIT then
    if command.count > 0 then
      command.count := command.count - 1;
    endif;
  endif;
end;

-- walker answers misses in any order, and the fill port takes one fill at a
-- time. a region fill goes to the holding register if it is empty and
-- otherwise waits at the port

ruleset e: entry_t do
  rule "fill"
    walker[e] & !port_busy()
  ==>
  begin
    switch entries[e].state
    case SENT:
      walker[e] := false;
      undefine entries[e].before_wait;
      if entries[e].stale then
        free_entry(e);
      elsif entries[e].kind = REGION_MISS & !fill_held() then
        hold_fill(e);
      else
        entries[e].state := FILLED;
      endif;
    else
      error "fill for an entry that is not waiting for one";
    end;
    observe();
  end;

  rule "drop behind a waiting fill"
    entries[e].state = FILLED & entries[e].kind = REGION_MISS & waits_on_protection()
  ==>
  begin
    free_entry(e);
  end;

  rule "page fill write"
    entries[e].state = FILLED & entries[e].kind = PAGE_MISS
  ==>
  var
    p: page_t;
    target: page_way_t;
    found: boolean;
  begin
    if entries[e].stale then
      free_entry(e);
    else
      p := entries[e].page;
      for i: page_way_t do
        assert !(page[p][i].valid & page[p][i].live & page[p][i].slot = entries[e].slot & page[p][i].generation = entries[e].generation) "second line for one page";
      end;
      found := false;
      target := 0;
      for i: page_way_t do
        if !found & !page[p][i].valid then
          found := true;
          target := i;
        endif;
      end;
      page[p][target].valid := true;
      page[p][target].slot := entries[e].slot;
      page[p][target].generation := entries[e].generation;
      page[p][target].live := true;
      if scan.pending & scan.set = p then
        scan.mask[target] := false;
      endif;
      if sequencer.state = BLOCKING & blocking.pending & blocking.set = p then
        blocking.mask[target] := false;
      endif;
      if PROTECTION & RELEASE_PROTECTION then
        guard_waiters(e, entries[e].slot);
      endif;
      free_entry(e);
    endif;
    observe();
  end;
end;

-- region sequencer, one read-modify-write at a time. the read and the
-- write are one step here, the pipeline model times them

procedure start_blocking(w: way_t; fill: boolean);
begin
  sequencer.state := BLOCKING;
  sequencer.fill := fill;
  sequencer.way := w;
  hold := true;
  blocking.next := 0;
  blocking.pending := false;
end;

ruleset e: entry_t; w: way_t do
  rule "refill"
    sequencer.state = READY & entries[e].state = HELD & fill_may_start() & way_allowed(w)
  ==>
  var
    wraps: boolean;
    next: entry_t;
  begin
    wraps := false;
    if !entries[e].stale then
      if !exists v: way_t do region[v].valid & region[v].key = entries[e].key end then
        assert fills_without_response < FILL_LIMIT "region fills without a completed lookup";
        fills_without_response := fills_without_response + 1;
        wraps := region[w].generation = GENERATIONS - 1;
        write_region(w, true, entries[e].key, entries[e].age, false);
        broadcast(true, w, false, entries[e].key);
        if PROTECTION then
          guard_waiters(e, w);
        endif;
      endif;
    endif;
    free_entry(e);
    undefine released;

    -- the port hands its region fill over once the holding register is free
    if fill_behind() then
      for f: entry_t do
        if entries[f].state = FILLED & entries[f].kind = REGION_MISS then
          next := f;
        endif;
      end;
      hold_fill(next);
    else
      start_wait(false);
    endif;
    if wraps then
      start_blocking(w, true);
    endif;
  end;
end;

rule "command write"
  sequencer.state = READY & command.state = QUEUED
==>
var
  wraps: boolean;
  target: way_t;
  resident: boolean;
begin
  wraps := false;
  resident := false;
  fills_without_response := 0;
  for w: way_t do
    if region[w].valid & region[w].key = command.key then
      resident := true;
      target := w;
    endif;
  end;
  if resident then
    wraps := region[target].generation = GENERATIONS - 1;
    write_region(target, command.opcode = REREGISTER, command.key, CURRENT, true);
    broadcast(true, target, true, command.key);
  else
    broadcast(false, target, true, command.key);
  endif;
  switch command.state
  case QUEUED:
    command.state := FENCE_WAIT;
    command.count := queue_count;
    command.scanning := wraps;
  else
    error "region write for a command that is not queued";
  end;
  observe();
  if wraps then
    start_blocking(target, false);
  endif;
end;

-- blocking scan after a wrap, with lookups held off

rule "blocking read"
  sequencer.state = BLOCKING & !blocking.pending & blocking.next < PAGE_SETS
==>
begin
  blocking.set := blocking.next;
  for i: page_way_t do
    blocking.mask[i] := page[blocking.next][i].valid & page[blocking.next][i].slot = sequencer.way;
  end;
  blocking.pending := true;
  blocking.next := blocking.next + 1;
end;

rule "blocking write"
  sequencer.state = BLOCKING & blocking.pending
==>
begin
  for i: page_way_t do
    if blocking.mask[i] then
      reclaim(blocking.set, i);
    endif;
  end;
  blocking.pending := false;
  undefine blocking.set;
  undefine blocking.mask;
  if blocking.next = PAGE_SETS then
    for p: page_t do
      for i: page_way_t do
        assert !(page[p][i].valid & page[p][i].slot = sequencer.way) "line of the wrapped slot left after its blocking scan";
      end;
    end;
    if !sequencer.fill then
      switch command.state
      case FENCE_WAIT:
        command.scanning := false;
      else
        error "blocking scan ended for a command that is not waiting";
      end;
    endif;
    undefine blocking;
    end_sequencer();
  endif;
end;

-- background scan slot: lagged reclaim write, retire, then read

rule "scan slot"
  sequencer.state != BLOCKING & (scan.pending | !dead_list_empty())
==>
begin
  if scan.pending then
    for i: page_way_t do
      if scan.mask[i] then
        reclaim(scan.set, i);
      endif;
    end;
    scan.pending := false;
    undefine scan.set;
    undefine scan.mask;
  endif;
  for d: dead_t do
    if dead[d].valid then
      if dead[d].passes = PAGE_SETS then
        drop_dead(d);
      endif;
    endif;
  end;
  if !dead_list_empty() then
    scan.set := scan.next;
    for i: page_way_t do
      scan.mask[i] := false;
      if page[scan.next][i].valid then
        for d: dead_t do
          if dead[d].valid then
            if dead[d].slot = page[scan.next][i].slot then
              if !page[scan.next][i].live then
                scan.mask[i] := true;
              elsif dead[d].generation = page[scan.next][i].generation then
                scan.mask[i] := true;
              endif;
            endif;
          endif;
        end;
      endif;
    end;
    for d: dead_t do
      if dead[d].valid then
        dead[d].passes := dead[d].passes + 1;
      endif;
    end;
    scan.pending := true;
    if scan.next = PAGE_SETS - 1 then
      scan.next := 0;
    else
      scan.next := scan.next + 1;
    endif;
  elsif !scan.pending then
    scan.next := 0;
  endif;
end;

-- host commands, one in flight

ruleset k: key_t; o: opcode_t do
  rule "command"
    HOST_COMMANDS & command.state = NO_COMMAND & !dead_list_full()
  ==>
  begin
    switch host_waiting
    case false:
      age_key(k);
      command.state := QUEUED;
      command.opcode := o;
      command.key := k;
      host_waiting := true;
    else
      error "host sent a command before its fence";
    end;
  end;
end;

rule "fence"
  command.state = FENCE_WAIT & command.count = 0 & !command.scanning
==>
begin
  fence_ages();
  command.state := FENCE_PRESENTED;
end;

rule "fence transfer"
  command.state = FENCE_PRESENTED
==>
begin
  switch host_waiting
  case true:
    host_waiting := false;
  else
    error "fence for no command";
  end;
  command.state := NO_COMMAND;
  undefine command.opcode;
  undefine command.key;
  undefine command.count;
  undefine command.scanning;
end;

-- ownership

invariant "one way per key"
  forall v: way_t do forall w: way_t do
    (v != w & region[v].valid & region[w].valid) -> region[v].key != region[w].key
  end end;

invariant "one entry per miss"
  forall d: entry_t do forall e: entry_t do
    (d != e & entries[d].state != FREE & entries[e].state != FREE & !entries[d].stale & !entries[e].stale
     & entries[d].kind = entries[e].kind)
    ->
    (entries[d].kind = REGION_MISS -> entries[d].key != entries[e].key)
    & (entries[d].kind = PAGE_MISS -> !(entries[d].slot = entries[e].slot & entries[d].generation = entries[e].generation & entries[d].page = entries[e].page))
  end end;

invariant "walker serves exactly the sent entries"
  forall e: entry_t do walker[e] = (entries[e].state = SENT) end;

invariant "waiting lookups name a busy entry"
  forall l: lookup_t do lookups[l].state = WAITING -> entries[lookups[l].entry].state != FREE end;

invariant "fence count within the queue"
  command.state = FENCE_WAIT -> command.count <= queue_count;

invariant "hold only during a blocking scan"
  hold = (sequencer.state = BLOCKING);

invariant "live lines carry their slot's generation"
  forall p: page_t do forall i: page_way_t do
    (page[p][i].valid & page[p][i].live) -> region[page[p][i].slot].generation = page[p][i].generation
  end end;

-- data

invariant "no fenced registration is resident"
  forall w: way_t do region[w].valid -> region[w].age != FENCED end;

-- deadlock freedom

liveness "all requests complete"
  command.state = NO_COMMAND & forall l: lookup_t do lookups[l].state = UNUSED end;
