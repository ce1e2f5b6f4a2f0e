const
  KEY_COUNT: 1;
  WAY_COUNT: 1;
  PAGE_SETS: 2;
  ENTRY_COUNT: 2;
  LOOKUP_COUNT: 2;
  GENERATIONS: 4;
  DEAD_DEPTH: 1;

  -- edges after l0 entry: region latch 1, page latch 4, translate 7, port 8
  PAGE_STAGE: 3;
  TRANSLATE_STAGE: 6;
  RESPOND_STAGE: 7;

  -- blocking scan, counted from the wrapping write: reads from 4, writes two slots later
  BLOCKING_FIRST_READ: 4;
  BLOCKING_LAG: 2;
  BLOCKING_LAST: BLOCKING_FIRST_READ + PAGE_SETS - 1 + BLOCKING_LAG;

type
  key_t: scalarset(KEY_COUNT);
  way_t: 0..WAY_COUNT-1;
  page_t: 0..PAGE_SETS-1;
  entry_t: 0..ENTRY_COUNT-1;
  fill_choice_t: 0..ENTRY_COUNT;
  lookup_t: 0..LOOKUP_COUNT-1;
  generation_t: 0..GENERATIONS-1;
  dead_t: 0..DEAD_DEPTH-1;
  stage_t: 0..RESPOND_STAGE;
  queue_index_t: 0..LOOKUP_COUNT-1;
  queue_count_t: 0..LOOKUP_COUNT;
  pass_t: 0..PAGE_SETS;
  phase_t: 0..3;
  blocking_count_t: 0..BLOCKING_LAST;

  -- replaced: changed by the command in flight, which must leave no copy
  -- that can still be delivered or installed when its fence rises
  age_t: enum { CURRENT, REPLACED };

  region_row_t: record
    valid: boolean;
    key: key_t;
    generation: generation_t;
    age: age_t;
  end;

  page_line_t: record
    valid: boolean;
    slot: way_t;
    generation: generation_t;
    live: boolean;
  end;

  entry_state_t: enum { FREE, SENT, FILLED, WRITING, WRITTEN };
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
    stage: stage_t;
  end;

  lookup_state_t: enum { UNUSED, PIPE, WAITING, OVERFLOW, REPLAY, RESPONDING };

  lookup_rec_t: record
    state: lookup_state_t;
    stage: stage_t;
    key: key_t;
    page: page_t;
    stale: boolean;
    region_hit: boolean;
    slot: way_t;
    generation: generation_t;
    page_hit: boolean;
    age: age_t;
    entry: entry_t;
    replayed: boolean;
    behind: boolean;
  end;

  plan_t: enum { OPEN, REPLAY_SLOT, BUBBLE };
  page_op_t: enum { NO_PAGE_OP, SCAN_OP, FILL_OP };

  command_state_t: enum { NO_COMMAND, QUEUED, FENCE_WAIT, FENCE_PRESENTED };
  opcode_t: enum { REREGISTER, INVALIDATE };

  command_rec_t: record
    state: command_state_t;
    opcode: opcode_t;
    key: key_t;
    count: queue_count_t;
    scanning: boolean;
  end;

  -- step 1 read bubble planned, 2 in l0, 3 read latched, 4 write bubble in l0
  sequencer_rec_t: record
    step: 0..4;
    fill: boolean;
    entry: entry_t;
    target: boolean;
    way: way_t;
    wraps: boolean;
  end;

  -- the pair's slot and generation are checked in the message model, so
  -- here the scan masks every dead line it reads, a superset of the real mask
  dead_pair_t: record
    valid: boolean;
    passes: pass_t;
  end;

  scan_rec_t: record
    active: boolean;
    phase: phase_t;
    bubble: boolean;
    bubble_stage: 0..PAGE_STAGE;
    next: page_t;
    pending: boolean;
    set: page_t;
    mask: boolean;
  end;

  blocking_rec_t: record
    active: boolean;
    count: blocking_count_t;
    way: way_t;
    mask: array [page_t] of boolean;
  end;

var
  region: array [way_t] of region_row_t;
  page: array [page_t] of page_line_t;
  entries: array [entry_t] of entry_rec_t;
  walker: array [entry_t] of boolean;
  lookups: array [lookup_t] of lookup_rec_t;
  queue: array [queue_index_t] of lookup_t;
  queue_count: queue_count_t;
  replays: array [queue_index_t] of lookup_t;
  replay_count: queue_count_t;
  plan: plan_t;
  plan_page: page_op_t;
  plan_fill: entry_t;
  command: command_rec_t;
  host_waiting: boolean;
  sequencer: sequencer_rec_t;
  hold: boolean;
  dead: array [dead_t] of dead_pair_t;
  scan: scan_rec_t;
  blocking: blocking_rec_t;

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

procedure check_fence();
begin
  for w: way_t do
    assert !(region[w].valid & region[w].age = REPLACED) "replaced registration resident at its fence";
  end;
  for e: entry_t do
    assert !(!isundefined(entries[e].age) & entries[e].age = REPLACED) "replaced registration still to be filled at its fence";
  end;
  for l: lookup_t do
    assert !(!isundefined(lookups[l].age) & lookups[l].age = REPLACED) "replaced translation still deliverable at its fence";
  end;
end;

-- lookups

procedure clear_read(l: lookup_t);
begin
  undefine lookups[l].region_hit;
  undefine lookups[l].slot;
  undefine lookups[l].generation;
  undefine lookups[l].page_hit;
  undefine lookups[l].age;
end;

procedure clear_lookup(l: lookup_t);
begin
  undefine lookups[l].stage;
  undefine lookups[l].stale;
  clear_read(l);
  undefine lookups[l].entry;
end;

-- a lookup that leaves the in-order path no longer holds back a younger hit

procedure off_path(l: lookup_t);
begin
  for m: lookup_t do
    if m != l & (lookups[m].state = PIPE | lookups[m].state = RESPONDING) then
      if !lookups[m].replayed then
        lookups[m].behind := false;
      endif;
    endif;
  end;
  undefine lookups[l].behind;
end;

procedure push_replay(l: lookup_t);
begin
  lookups[l].state := REPLAY;
  clear_lookup(l);
  off_path(l);
  replays[replay_count] := l;
  replay_count := replay_count + 1;
end;

procedure send_replay(l: lookup_t);
begin
  switch lookups[l].state
  case WAITING, OVERFLOW:
    push_replay(l);
  else
    error "replay sent to a lookup that is not waiting";
  end;
end;

-- pending table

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
  undefine entries[e].stage;
  for l: lookup_t do
    if lookups[l].state = OVERFLOW then
      send_replay(l);
    endif;
  end;
end;

procedure mark_stale(e: entry_t);
begin
  entries[e].stale := true;
  undefine entries[e].key;
  undefine entries[e].slot;
  undefine entries[e].generation;
  undefine entries[e].page;
  undefine entries[e].age;
end;

function matchable(e: entry_t): boolean;
begin
  return entries[e].state != FREE & !entries[e].stale;
end;

procedure wait_on(l: lookup_t; e: entry_t);
begin
  lookups[l].state := WAITING;
  clear_lookup(l);
  off_path(l);
  lookups[l].entry := e;
end;

-- the free entry was chosen on the previous edge, so an entry freed on
-- this edge is not allocated until the next one

procedure allocate(l: lookup_t; kind: miss_kind_t; free: array [entry_t] of boolean);
var
  found: boolean;
  s: way_t;
  g: generation_t;
begin
  found := false;
  for e: entry_t do
    if !found & free[e] then
      found := true;
      entries[e].state := SENT;
      entries[e].kind := kind;
      entries[e].stale := false;
      if kind = PAGE_MISS then
        entries[e].slot := lookups[l].slot;
        entries[e].generation := lookups[l].generation;
        entries[e].page := lookups[l].page;
      else
        entries[e].key := lookups[l].key;
        entries[e].age := CURRENT;
      endif;
      switch walker[e]
      case false:
        walker[e] := true;
      else
        error "miss sent for an entry the walker is already serving";
      end;
      wait_on(l, e);
    endif;
  end;
  if !found then
    lookups[l].state := OVERFLOW;
    clear_lookup(l);
    off_path(l);
  endif;
end;

procedure translate(l: lookup_t; free: array [entry_t] of boolean);
var
  merged: boolean;
begin
  merged := false;
  if lookups[l].stale then
    push_replay(l);
  elsif !lookups[l].region_hit then
    for e: entry_t do
      if !merged & matchable(e) & entries[e].kind = REGION_MISS then
        if entries[e].key = lookups[l].key then
          merged := true;
          wait_on(l, e);
        endif;
      endif;
    end;
    if !merged then
      allocate(l, REGION_MISS, free);
    endif;
  elsif !lookups[l].page_hit then
    for e: entry_t do
      if !merged & matchable(e) & entries[e].kind = PAGE_MISS then
        if entries[e].slot = lookups[l].slot & entries[e].generation = lookups[l].generation & entries[e].page = lookups[l].page then
          merged := true;
          wait_on(l, e);
        endif;
      endif;
    end;
    if !merged then
      allocate(l, PAGE_MISS, free);
    endif;
  else
    lookups[l].stage := RESPOND_STAGE;
    undefine lookups[l].region_hit;
    undefine lookups[l].slot;
    undefine lookups[l].generation;
    undefine lookups[l].page_hit;
  endif;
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
  undefine dead[d].passes;
end;

-- a refill leaves one entry free for a command that has been accepted

procedure record_dead(for_command: boolean);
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
      dead[d].passes := 0;
    endif;
  end;
  if done & !scan.active then
    scan.active := true;
    scan.phase := 0;
    scan.next := 0;
    scan.pending := false;
  endif;
end;

-- region row write and its broadcast

procedure write_region(w: way_t; writes_row: boolean; k: key_t; a: age_t; for_command: boolean);
var
  old: region_row_t;
begin
  old := region[w];
  for p: page_t do
    if page[p].valid & page[p].slot = w then
      page[p].live := false;
      undefine page[p].generation;
    endif;
  end;

  if old.generation = GENERATIONS - 1 then
    region[w].generation := 0;
  else
    if old.valid then
      record_dead(for_command);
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

-- every key shares the one region set, so l2..l6 are marked whole

procedure broadcast(has_slot: boolean; s: way_t; has_key: boolean; k: key_t; translated: boolean; t: lookup_t);
begin
  for l: lookup_t do
    if lookups[l].state = PIPE then
      if lookups[l].stage >= 2 & lookups[l].stage <= TRANSLATE_STAGE then
        lookups[l].stale := true;
        clear_read(l);
      endif;
    endif;
  end;
  for e: entry_t do
    if matchable(e) then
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

  -- a miss that merged into or allocated an entry marked on this edge is stale itself
  if translated then
    if lookups[t].state = WAITING then
      if entries[lookups[t].entry].stale then
        push_replay(t);
      endif;
    endif;
  endif;
end;

procedure region_op_read();
var
  found: boolean;
begin
  sequencer.target := false;
  sequencer.wraps := false;
  if sequencer.fill then
    found := false;
    for w: way_t do
      if !found & !region[w].valid then
        found := true;
        sequencer.target := true;
        sequencer.way := w;
      endif;
    end;

    -- with every way valid the replacement counter picks one, here the last
    if !found then
      sequencer.target := true;
      sequencer.way := WAY_COUNT - 1;
    endif;
  else
    for w: way_t do
      if region[w].valid & region[w].key = command.key then
        sequencer.target := true;
        sequencer.way := w;
      endif;
    end;
  endif;
  if sequencer.target then
    sequencer.wraps := region[sequencer.way].generation = GENERATIONS - 1;
  endif;
end;

procedure region_op_write(translated: boolean; t: lookup_t);
var
  e: entry_t;
  w: way_t;
  wrote: boolean;
  k: key_t;
begin
  wrote := false;
  if sequencer.fill then
    e := sequencer.entry;
    if !entries[e].stale & sequencer.target then
      if !exists v: way_t do region[v].valid & region[v].key = entries[e].key end then
        wrote := true;
        w := sequencer.way;
        write_region(w, true, entries[e].key, entries[e].age, false);
        broadcast(true, w, false, k, translated, t);
      endif;
    endif;
    free_entry(e);
  else
    switch command.state
    case QUEUED:
      if sequencer.target then
        wrote := true;
        w := sequencer.way;
        write_region(w, command.opcode = REREGISTER, command.key, CURRENT, true);
        broadcast(true, w, true, command.key, translated, t);
      else
        broadcast(false, w, true, command.key, translated, t);
      endif;
      command.state := FENCE_WAIT;
      command.count := queue_count;
      for l: lookup_t do
        if lookups[l].state = PIPE then
          if lookups[l].stage = RESPOND_STAGE then
            command.count := command.count + 1;
          endif;
        endif;
      end;
      command.scanning := wrote & sequencer.wraps;
    else
      error "region write for a command that is not queued";
    end;
  endif;

  if wrote & sequencer.wraps then
    blocking.active := true;
    blocking.count := 0;
    blocking.way := w;
    undefine blocking.mask;
  else
    hold := false;
  endif;
  sequencer.step := 0;
  undefine sequencer.entry;
  undefine sequencer.target;
  undefine sequencer.way;
  undefine sequencer.wraps;
  if !blocking.active then
    undefine sequencer.fill;
  endif;
end;

-- page macro slot operations

procedure reclaim(p: page_t);
begin
  if page[p].valid then
    assert !page[p].live "reclaim of a live page line";
    page[p].valid := false;
    undefine page[p].slot;
    undefine page[p].generation;
    undefine page[p].live;
  endif;
end;

procedure page_fill_write(e: entry_t);
var
  p: page_t;
begin
  p := entries[e].page;
  assert !(page[p].valid & page[p].live & page[p].slot = entries[e].slot & page[p].generation = entries[e].generation) "second line for one page";
  page[p].valid := true;
  page[p].slot := entries[e].slot;
  page[p].generation := entries[e].generation;
  page[p].live := true;
  if scan.active then
    if scan.pending & scan.set = p then
      scan.mask := false;
    endif;
  endif;
  if blocking.active then
    if !isundefined(blocking.mask[p]) then
      blocking.mask[p] := false;
    endif;
  endif;
end;

procedure scan_slot();
begin
  if scan.pending then
    if scan.mask then
      reclaim(scan.set);
    endif;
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
    scan.mask := page[scan.next].valid & !page[scan.next].live;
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
  endif;
end;

procedure stop_scan_if_done();
begin
  if scan.active & !scan.pending & !scan.bubble & dead_list_empty() then
    scan.active := false;
    undefine scan.phase;
    undefine scan.bubble_stage;
    undefine scan.next;
    undefine scan.set;
    undefine scan.mask;
    scan.pending := false;
  endif;
end;

procedure blocking_step();
var
  p: page_t;
begin
  if blocking.count >= BLOCKING_FIRST_READ & blocking.count < BLOCKING_FIRST_READ + PAGE_SETS then
    p := blocking.count - BLOCKING_FIRST_READ;
    blocking.mask[p] := page[p].valid & page[p].slot = blocking.way;
  endif;
  if blocking.count >= BLOCKING_FIRST_READ + BLOCKING_LAG then
    p := blocking.count - BLOCKING_FIRST_READ - BLOCKING_LAG;
    if blocking.mask[p] then
      reclaim(p);
    endif;
    undefine blocking.mask[p];
  endif;
  if blocking.count = BLOCKING_LAST then
    for q: page_t do
      assert !(page[q].valid & page[q].slot = blocking.way) "line of the wrapped slot left after its blocking scan";
    end;
    if !sequencer.fill then
      switch command.state
      case FENCE_WAIT:
        command.scanning := false;
      else
        error "blocking scan ended for a command that is not waiting";
      end;
    endif;
    blocking.active := false;
    undefine blocking.count;
    undefine blocking.way;
    undefine blocking.mask;
    undefine sequencer.fill;
    hold := false;
  else
    blocking.count := blocking.count + 1;
  endif;
end;

-- next l0 slot, scheduled one edge ahead with lookup_ready low for a bubble

procedure plan_next();
var
  region_bubble: boolean;
  fill_waiting: boolean;
  region_fill: boolean;
  first: entry_t;
  page_first: entry_t;
begin
  region_bubble := false;
  if sequencer.step = 0 & !blocking.active then
    fill_waiting := false;
    for e: entry_t do
      if !fill_waiting & entries[e].state = FILLED & entries[e].kind = REGION_MISS then
        fill_waiting := true;
        first := e;
      endif;
    end;
    region_fill := fill_waiting;
    if region_fill | command.state = QUEUED then
      sequencer.step := 1;
      sequencer.fill := region_fill;
      if region_fill then
        sequencer.entry := first;
      endif;
      region_bubble := true;
    endif;
  elsif sequencer.step = 3 then
    region_bubble := true;
  endif;

  fill_waiting := false;
  for e: entry_t do
    if !fill_waiting & entries[e].state = FILLED & entries[e].kind = PAGE_MISS then
      fill_waiting := true;
      page_first := e;
    endif;
  end;

  plan_page := NO_PAGE_OP;
  undefine plan_fill;
  if hold then
    plan := BUBBLE;
  elsif scan.active & scan.phase = 3 then
    plan := BUBBLE;
    plan_page := SCAN_OP;
  elsif region_bubble | fill_waiting then
    plan := BUBBLE;
    if fill_waiting then
      plan_page := FILL_OP;
      plan_fill := page_first;
    endif;
  elsif replay_count > 0 then
    plan := REPLAY_SLOT;
  else
    plan := OPEN;
  endif;
end;

-- one rising edge of clk

procedure clock(has_lookup: boolean; lookup_key: key_t; lookup_page: page_t;
                has_command: boolean; command_key: key_t; opcode: opcode_t;
                fill: fill_choice_t; response_ready: boolean);
var
  fence_rises: boolean;
  l: lookup_t;
  translated: boolean;
  t: lookup_t;
  free: array [entry_t] of boolean;
  entering: boolean;
  step_before: 0..4;
begin
  step_before := sequencer.step;
  fence_rises := command.state = FENCE_WAIT & command.count = 0 & !command.scanning;
  for e: entry_t do
    free[e] := entries[e].state = FREE;
  end;

  -- response port
  if queue_count > 0 & response_ready then
    l := queue[0];
    switch lookups[l].state
    case RESPONDING:
      assert !(fence_rises & lookups[l].age = REPLACED) "translation delivered after the fence of its replacing command";
      assert lookups[l].replayed | !lookups[l].behind "hit delivered ahead of an older hit";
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
    off_path(l);
    lookups[l].state := UNUSED;
    undefine lookups[l].key;
    undefine lookups[l].page;
    undefine lookups[l].replayed;
    clear_lookup(l);
    if command.state = FENCE_WAIT & command.count > 0 then
      command.count := command.count - 1;
    endif;
  endif;

  -- fence port, never back-pressured here
  if command.state = FENCE_PRESENTED then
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
  endif;
  if fence_rises then
    check_fence();
    command.state := FENCE_PRESENTED;
  endif;

  -- lookup stages, reading the macros as they were before this edge
  translated := false;
  for l: lookup_t do
    if lookups[l].state = PIPE then
      if lookups[l].stage = RESPOND_STAGE then
        lookups[l].state := RESPONDING;
        undefine lookups[l].stage;
        undefine lookups[l].stale;
        queue[queue_count] := l;
        queue_count := queue_count + 1;
      elsif lookups[l].stage = TRANSLATE_STAGE then
        translated := true;
        t := l;
        translate(l, free);
      elsif lookups[l].stage = PAGE_STAGE then
        if !lookups[l].stale & lookups[l].region_hit then
          assert !(blocking.active & blocking.way = lookups[l].slot) "page read of a wrapped slot before its blocking scan ended";
          lookups[l].page_hit := false;
          if page[lookups[l].page].valid & page[lookups[l].page].live then
            if page[lookups[l].page].slot = lookups[l].slot & page[lookups[l].page].generation = lookups[l].generation then
              lookups[l].page_hit := true;
            endif;
          endif;
        endif;
        lookups[l].stage := lookups[l].stage + 1;
      elsif lookups[l].stage = 0 then
        assert !(step_before = 2 | step_before = 4) "region slot shared with a lookup";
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
        lookups[l].stage := 1;
      else
        lookups[l].stage := lookups[l].stage + 1;
      endif;
    endif;
  end;

  -- page macro slot of the bubble leaving l3
  for e: entry_t do
    if entries[e].state = WRITTEN then
      if entries[e].stage = TRANSLATE_STAGE then
        free_entry(e);
      else
        entries[e].stage := entries[e].stage + 1;
      endif;
    elsif entries[e].state = WRITING then
      if entries[e].stage = PAGE_STAGE then
        if entries[e].stale then
          free_entry(e);
        else
          page_fill_write(e);
          entries[e].state := WRITTEN;
          entries[e].stage := PAGE_STAGE + 1;
        endif;
      else
        entries[e].stage := entries[e].stage + 1;
      endif;
    endif;
  end;
  if scan.active & scan.bubble then
    if scan.bubble_stage = PAGE_STAGE then
      scan_slot();
      scan.bubble := false;
      undefine scan.bubble_stage;
    else
      scan.bubble_stage := scan.bubble_stage + 1;
    endif;
  endif;
  if blocking.active then
    blocking_step();
  endif;

  -- region macro slot of the bubble leaving l0
  if step_before = 2 then
    region_op_read();
    sequencer.step := 3;
  elsif step_before = 4 then
    region_op_write(translated, t);
  endif;

  -- fill port, after the broadcast of this edge
  if fill < ENTRY_COUNT then
    switch entries[fill].state
    case SENT:
      walker[fill] := false;
      if entries[fill].stale then
        free_entry(fill);
      else
        entries[fill].state := FILLED;
      endif;
    else
      error "fill for an entry that is not waiting for one";
    end;
  endif;

  -- command port
  if has_command then
    switch host_waiting
    case false:
      age_key(command_key);
      command.state := QUEUED;
      command.opcode := opcode;
      command.key := command_key;
      host_waiting := true;
    else
      error "host sent a command before its fence";
    end;
  endif;

  -- l0 entry
  switch plan
  case OPEN:
    if has_lookup then
      entering := false;
      for m: lookup_t do
        if !entering & lookups[m].state = UNUSED then
          entering := true;
          lookups[m].state := PIPE;
          lookups[m].stage := 0;
          lookups[m].key := lookup_key;
          lookups[m].page := lookup_page;
          lookups[m].replayed := false;
          lookups[m].behind := exists n: lookup_t do
            n != m & (lookups[n].state = PIPE | lookups[n].state = RESPONDING) & !lookups[n].replayed
          end;
        endif;
      end;
    endif;
  case REPLAY_SLOT:
    l := replays[0];
    for i: queue_index_t do
      if i < replay_count - 1 then
        replays[i] := replays[i + 1];
      endif;
    end;
    undefine replays[replay_count - 1];
    replay_count := replay_count - 1;
    lookups[l].state := PIPE;
    lookups[l].stage := 0;
    lookups[l].replayed := true;
  case BUBBLE:
    if plan_page = SCAN_OP then
      scan.bubble := true;
      scan.bubble_stage := 0;
    elsif plan_page = FILL_OP then
      if entries[plan_fill].state = FILLED then
        entries[plan_fill].state := WRITING;
        entries[plan_fill].stage := 0;
      endif;
    endif;
  end;

  -- sequencer steps, with the read data registered as the write bubble enters
  if step_before = 1 then
    sequencer.step := 2;
  elsif step_before = 3 then
    assert plan = BUBBLE "sequencer write without a bubble";
    sequencer.step := 4;
    if sequencer.wraps then
      hold := true;
    endif;
  endif;

  -- background scan keeps its phase while the blocking scan holds the page slots
  if scan.active & !hold then
    if scan.phase = 3 then
      scan.phase := 0;
    else
      scan.phase := scan.phase + 1;
    endif;
  endif;
  stop_scan_if_done();

  plan_next();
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
    page[p].valid := false;
    undefine page[p].slot;
    undefine page[p].generation;
    undefine page[p].live;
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
    undefine entries[e].stage;
    walker[e] := false;
  end;
  for l: lookup_t do
    lookups[l].state := UNUSED;
    undefine lookups[l].key;
    undefine lookups[l].page;
    undefine lookups[l].replayed;
    undefine lookups[l].behind;
    clear_lookup(l);
  end;
  undefine queue;
  queue_count := 0;
  undefine replays;
  replay_count := 0;
  plan := OPEN;
  plan_page := NO_PAGE_OP;
  undefine plan_fill;
  command.state := NO_COMMAND;
  undefine command.opcode;
  undefine command.key;
  undefine command.count;
  undefine command.scanning;
  host_waiting := false;
  sequencer.step := 0;
  undefine sequencer.fill;
  undefine sequencer.entry;
  undefine sequencer.target;
  undefine sequencer.way;
  undefine sequencer.wraps;
  hold := false;
  for d: dead_t do
    drop_dead(d);
  end;
  scan.active := false;
  undefine scan.phase;
  scan.bubble := false;
  undefine scan.bubble_stage;
  undefine scan.next;
  scan.pending := false;
  undefine scan.set;
  undefine scan.mask;
  blocking.active := false;
  undefine blocking.count;
  undefine blocking.way;
  undefine blocking.mask;
end;

-- inputs of one edge: only choices that change the outcome are enabled

function lookup_offered(): boolean;
begin
  return plan = OPEN & exists l: lookup_t do lookups[l].state = UNUSED end;
end;

function command_offered(): boolean;
begin
  return command.state = NO_COMMAND & !dead_list_full();
end;

function inputs_valid(fill: fill_choice_t; response_ready: boolean): boolean;
begin
  return (fill = ENTRY_COUNT | walker[fill]) & (response_ready | queue_count > 0);
end;

ruleset fill: fill_choice_t; response_ready: boolean do

  ruleset lookup_key: key_t; lookup_page: page_t; command_key: key_t; opcode: opcode_t do
    rule "edge with lookup and command"
      inputs_valid(fill, response_ready) & lookup_offered() & command_offered()
    ==>
    begin
      clock(true, lookup_key, lookup_page, true, command_key, opcode, fill, response_ready);
    end;
  end;

  ruleset lookup_key: key_t; lookup_page: page_t do
    rule "edge with lookup"
      inputs_valid(fill, response_ready) & lookup_offered()
    ==>
    var
      command_key: key_t;
      opcode: opcode_t;
    begin
      clock(true, lookup_key, lookup_page, false, command_key, opcode, fill, response_ready);
    end;
  end;

  ruleset command_key: key_t; opcode: opcode_t do
    rule "edge with command"
      inputs_valid(fill, response_ready) & command_offered()
    ==>
    var
      lookup_key: key_t;
      lookup_page: page_t;
    begin
      clock(false, lookup_key, lookup_page, true, command_key, opcode, fill, response_ready);
    end;
  end;

  rule "edge"
    inputs_valid(fill, response_ready)
  ==>
  var
    lookup_key: key_t;
    lookup_page: page_t;
    command_key: key_t;
    opcode: opcode_t;
  begin
    clock(false, lookup_key, lookup_page, false, command_key, opcode, fill, response_ready);
  end;
end;

-- ownership

invariant "one way per key"
  forall v: way_t do forall w: way_t do
    (v != w & region[v].valid & region[w].valid) -> region[v].key != region[w].key
  end end;

invariant "one entry per miss"
  forall d: entry_t do forall e: entry_t do
    (d != e & matchable(d) & matchable(e) & entries[d].kind = entries[e].kind)
    ->
    (entries[d].kind = REGION_MISS -> entries[d].key != entries[e].key)
    & (entries[d].kind = PAGE_MISS -> !(entries[d].slot = entries[e].slot & entries[d].generation = entries[e].generation & entries[d].page = entries[e].page))
  end end;

invariant "walker serves exactly the sent entries"
  forall e: entry_t do walker[e] = (entries[e].state = SENT) end;

invariant "waiting lookups name a busy entry"
  forall l: lookup_t do lookups[l].state = WAITING -> entries[lookups[l].entry].state != FREE end;

invariant "live lines carry their slot's generation"
  forall p: page_t do
    (page[p].valid & page[p].live) -> region[page[p].slot].generation = page[p].generation
  end;

invariant "page slot shared with a lookup"
  forall l: lookup_t do
    (lookups[l].state = PIPE & lookups[l].stage = PAGE_STAGE)
    ->
    !(exists e: entry_t do entries[e].state = WRITING & entries[e].stage = PAGE_STAGE end)
    & !(scan.active & scan.bubble & scan.bubble_stage = PAGE_STAGE)
    & !(blocking.active & blocking.count >= BLOCKING_FIRST_READ)
  end;

invariant "hold only around a wrap"
  hold -> (blocking.active | (sequencer.step = 4 & sequencer.wraps));

-- data

invariant "replaced data only while its command is in flight"
  (command.state = NO_COMMAND | command.state = FENCE_PRESENTED)
  ->
  (forall w: way_t do !(region[w].valid & region[w].age = REPLACED) end
   & forall l: lookup_t do !(!isundefined(lookups[l].age) & lookups[l].age = REPLACED) end);
