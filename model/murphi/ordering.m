-- SIZES
const
  ADDRS: 2;                     -- one directory set and one bank
  DATA_ADDRS: 1;                -- addresses whose writes carry data
  WAYS: 2;
  ENTRIES: 3;                   -- staging buffer
  WINDOW: 2;                    -- drain window
  DEPTH: 1;                     -- bank queue
  SLOTS: 1;                     -- forward buffer
  TAGS: 3;
  LOW: 1;                       -- drain watermarks
  HIGH: 2;
  BATCH: 2;                     -- WRITEs per batch while a read is queued
  REARM: 1;                     -- reads before write mode may be forced again

  -- Rules as they stood before a fix, to show that the model catches them:
  -- 0 none, 1 R1, 4 R4, 5 R5 fence without forced write mode,
  -- 6 R5 fence that ignores staged writes, 9 no write batch limit.
  FAULT: 0;

type
  addr_t: 0..ADDRS-1;
  data_t: 0..1;
  way_t: 0..WAYS-1;
  index_t: scalarset(ENTRIES);
  tag_t: 0..TAGS-1;

  opcode: enum { OP_READ, OP_WRITE, OP_CONFIG_WRITE };
  request: record
    valid: boolean;
    op: opcode;
    addr: addr_t;
    data: data_t;
  end;

  way_entry: record
    valid: boolean;
    addr: addr_t;
    index: index_t;
  end;

  entry_state: enum { FREE, STAGED, IN_WINDOW };
  staging_entry: record
    state: entry_state;
    addr: addr_t;
    data: data_t;
    owner: boolean;
    way: way_t;
    copies: 0..SLOTS;           -- forward copies still to read it
  end;

  queue_entry: record
    addr: addr_t;
    tag: tag_t;
    flagged: boolean;
    expected: data_t;
  end;

  forward_entry: record
    tag: tag_t;
    index: index_t;
    copied: boolean;
    expected: data_t;
  end;

  command_kind: enum { CMD_READ, CMD_WRITE };
  command: record
    valid: boolean;
    kind: command_kind;
    addr: addr_t;
    tag: tag_t;
    data: data_t;               -- write data, or the newest data for a READ
  end;

  source_kind: enum { FROM_DRAM, FROM_FORWARD };
  -- Data is checked where it is read (the forward copy and the DRAM read), so
  -- the return side keeps only the source and arrival of each tag.
  tag_entry: record
    source: source_kind;
    arrived: boolean;
  end;

var
  held: request;                -- request that the lookup holds

  directory: array[way_t] of way_entry;
  staging: array[index_t] of staging_entry;
  order: array[0..ENTRIES-1] of index_t;    -- staged entries, oldest first
  waiting: 0..ENTRIES;

  queue: array[0..DEPTH-1] of queue_entry;
  queued: 0..DEPTH;

  forward: array[0..SLOTS-1] of forward_entry;
  forwarded: 0..SLOTS;

  crossing: command;            -- next command to the PHY

  tags: array[tag_t] of tag_entry;
  next_tag: tag_t;
  oldest_tag: tag_t;
  outstanding: 0..TAGS;

  dram: array[addr_t] of data_t;
  newest: array[addr_t] of data_t;     -- newest accepted write per address

  quiet: boolean;               -- the client offers nothing more

  write_mode: boolean;
  batch_writes: 0..BATCH;
  reads_since_batch: 0..REARM;
  writes_past_read: 0..BATCH;          -- WRITEs issued while a read waits

-- HELPERS
function occupancy(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for i: index_t do
    if staging[i].state != FREE then count := count + 1; endif;
  endfor;
  return count;
end;

function in_window(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for i: index_t do
    if staging[i].state = IN_WINDOW then count := count + 1; endif;
  endfor;
  return count;
end;

function flagged_read(a: addr_t): boolean;
begin
  return exists i: 0..DEPTH-1 do i < queued & queue[i].flagged & queue[i].addr = a endexists;
end;

function any_flagged(): boolean;
begin
  return exists i: 0..DEPTH-1 do i < queued & queue[i].flagged endexists;
end;

function window_can_issue(): boolean;
begin
  return exists i: index_t do
    staging[i].state = IN_WINDOW & !flagged_read(staging[i].addr)
  endexists;
end;

function window_fill_pending(): boolean;
begin
  return in_window() < WINDOW & waiting > 0;
end;

function lookup_hit(a: addr_t): boolean;
begin
  return exists w: way_t do directory[w].valid & directory[w].addr = a endexists;
end;

function hit_way(a: addr_t): way_t;
begin
  for w: way_t do
    if directory[w].valid & directory[w].addr = a then return w; endif;
  endfor;
  error "no hit";
end;

function entry_free(i: index_t): boolean;
begin
  return staging[i].state = FREE & staging[i].copies = 0;
end;

function can_read(a: addr_t): boolean;
begin
  return outstanding < TAGS & (lookup_hit(a) -> forwarded < SLOTS) & (!lookup_hit(a) -> queued < DEPTH);
end;

function can_write(a: addr_t): boolean;
begin
  return (exists i: index_t do entry_free(i) endexists) &
         (lookup_hit(a) | exists w: way_t do !directory[w].valid endexists);
end;

function can_config_write(): boolean;
begin
  return queued = 0 & !crossing.valid & outstanding = 0 & (occupancy() = 0 | FAULT = 6);
end;

function fence_waiting(): boolean;
begin
  return held.valid & held.op = OP_CONFIG_WRITE;
end;

-- A write that cannot enter staging or its directory set forces write mode.
function write_blocked(): boolean;
begin
  return held.valid & held.op = OP_WRITE & !can_write(held.addr);
end;

-- MODE
procedure settle();
var forced: boolean;
begin
  forced := (fence_waiting() & FAULT != 5) | write_blocked();
  if !write_mode & occupancy() > 0 &
     (occupancy() >= HIGH | forced) & (queued = 0 | reads_since_batch = REARM) then
    write_mode := true;
    batch_writes := 0;
  endif;
  if write_mode &
     ((occupancy() <= LOW & !forced) |
      (queued > 0 & batch_writes = BATCH & FAULT != 9) |
      (!window_can_issue() & !window_fill_pending() & FAULT != 4) |
      occupancy() = 0) then
    write_mode := false;
    reads_since_batch := 0;
  endif;
  if write_mode then reads_since_batch := 0; else batch_writes := 0; endif;
  if queued = 0 then writes_past_read := 0; endif;
end;

-- QUEUES
procedure pop_queue();
begin
  for i: 0..DEPTH-1 do
    if i + 1 < queued then queue[i] := queue[i+1]; endif;
  endfor;
  undefine queue[queued-1];
  queued := queued - 1;
end;

procedure pop_forward();
begin
  for i: 0..SLOTS-1 do
    if i + 1 < forwarded then forward[i] := forward[i+1]; endif;
  endfor;
  undefine forward[forwarded-1];
  forwarded := forwarded - 1;
end;

procedure pop_order();
begin
  for i: 0..ENTRIES-1 do
    if i + 1 < waiting then order[i] := order[i+1]; endif;
  endfor;
  undefine order[waiting-1];
  waiting := waiting - 1;
end;

procedure take_tag(source: source_kind);
begin
  tags[next_tag].source := source;
  tags[next_tag].arrived := false;
  next_tag := (next_tag + 1) % TAGS;
  outstanding := outstanding + 1;
end;

procedure free_entry(i: index_t);
begin
  staging[i].state := FREE;
  undefine staging[i].owner;
  undefine staging[i].way;
  if staging[i].copies = 0 then
    undefine staging[i].addr;
    undefine staging[i].data;
  endif;
end;

procedure release();
begin
  undefine held;
  held.valid := false;
end;

-- LOOKUP
procedure lookup_read(a: addr_t);
var index: index_t;
begin
  if lookup_hit(a) then
    index := directory[hit_way(a)].index;
    assert staging[index].state != FREE & staging[index].addr = a "directory names a foreign entry";
    forward[forwarded].tag := next_tag;
    forward[forwarded].index := index;
    forward[forwarded].copied := false;
    forward[forwarded].expected := newest[a];
    forwarded := forwarded + 1;
    staging[index].copies := staging[index].copies + 1;
    take_tag(FROM_FORWARD);
  else
    queue[queued].addr := a;
    queue[queued].tag := next_tag;
    queue[queued].flagged := false;
    queue[queued].expected := newest[a];
    queued := queued + 1;
    take_tag(FROM_DRAM);
  endif;
end;

procedure lookup_write(a: addr_t; d: data_t; i: index_t);
var way: way_t;
var old: index_t;
begin
  if lookup_hit(a) then
    way := hit_way(a);
    old := directory[way].index;
    assert staging[old].owner "takeover of an entry that is not the owner";
    staging[old].owner := false;
  else
    for w: way_t do
      if !directory[w].valid then way := w; endif;
    endfor;
  endif;
  directory[way].valid := true;
  directory[way].addr := a;
  directory[way].index := i;
  staging[i].state := STAGED;
  staging[i].addr := a;
  staging[i].data := d;
  staging[i].owner := true;
  staging[i].way := way;
  order[waiting] := i;
  waiting := waiting + 1;
  newest[a] := d;
end;

-- A config write may change the hash seed, so nothing may stay in the directory.
procedure apply_config_write();
begin
  assert forall w: way_t do !directory[w].valid endforall "hash seed changes under a valid way";
end;

-- START
startstate "reset"
begin
  undefine held;
  held.valid := false;
  for w: way_t do
    undefine directory[w];
    directory[w].valid := false;
  endfor;
  for i: index_t do
    undefine staging[i];
    staging[i].state := FREE;
    staging[i].copies := 0;
  endfor;
  undefine order;
  waiting := 0;
  undefine queue;
  queued := 0;
  undefine forward;
  forwarded := 0;
  undefine crossing;
  crossing.valid := false;
  undefine tags;
  next_tag := 0;
  oldest_tag := 0;
  outstanding := 0;
  for a: addr_t do
    dram[a] := 0;
    newest[a] := 0;
  endfor;
  quiet := false;
  write_mode := false;
  batch_writes := 0;
  reads_since_batch := 0;
  writes_past_read := 0;
end;

-- CLIENT
-- A request that cannot proceed is held at the lookup, and the client offers
-- nothing else until it proceeds.
ruleset a: addr_t do
  rule "read"
    !held.valid & !quiet
  ==>
    if can_read(a) then
      lookup_read(a);
    else
      held.valid := true;
      held.op := OP_READ;
      held.addr := a;
    endif;
    settle();
  endrule;

  -- One address with data is enough to see a stale copy.
  ruleset d: data_t do
    rule "write"
      !held.valid & !quiet & (a < DATA_ADDRS | d = 0)
    ==>
      held.valid := true;
      held.op := OP_WRITE;
      held.addr := a;
      held.data := d;
      settle();
    endrule;
  endruleset;
endruleset;

rule "config write"
  !held.valid & !quiet
==>
  if can_config_write() then
    apply_config_write();
  else
    held.valid := true;
    held.op := OP_CONFIG_WRITE;
  endif;
  settle();
endrule;

rule "client stops"
  !quiet
==>
  quiet := true;
endrule;

-- HELD REQUEST
rule "held read proceeds"
  held.valid & held.op = OP_READ & can_read(held.addr)
==>
  lookup_read(held.addr);
  release();
  settle();
endrule;

-- The write takes any free entry, which covers the ring order of the design.
ruleset i: index_t do
  rule "write stages"
    held.valid & held.op = OP_WRITE & can_write(held.addr) & entry_free(i)
  ==>
    lookup_write(held.addr, held.data, i);
    release();
    settle();
  endrule;
endruleset;

rule "config write applies"
  fence_waiting() & can_config_write()
==>
  apply_config_write();
  release();
  settle();
endrule;

-- STAGING AND WINDOW
ruleset s: 0..SLOTS-1 do
  rule "forward copy"
    s < forwarded & !forward[s].copied
  ==>
    var index: index_t;
  begin
    index := forward[s].index;
    assert staging[index].copies > 0 "forward copy of an entry it never found";
    assert staging[index].data = forward[s].expected "forwarded read returns stale data";
    undefine forward[s].expected;
    forward[s].copied := true;
    staging[index].copies := staging[index].copies - 1;
    if staging[index].state = FREE & staging[index].copies = 0 then
      undefine staging[index].addr;
      undefine staging[index].data;
    endif;
    undefine forward[s].index;
    settle();
  endrule;
endruleset;

rule "window entry"
  window_fill_pending()
==>
  var index: index_t;
begin
  index := order[0];
  staging[index].state := IN_WINDOW;
  for i: 0..DEPTH-1 do
    if i < queued & queue[i].addr = staging[index].addr then
      queue[i].flagged := true;
    endif;
  endfor;
  pop_order();
  settle();
endrule;

-- SCHEDULER
rule "pick read"
  queued > 0 & !crossing.valid &
  (!write_mode | (any_flagged() & FAULT != 4))
==>
  crossing.valid := true;
  crossing.kind := CMD_READ;
  crossing.addr := queue[0].addr;
  crossing.tag := queue[0].tag;
  crossing.data := queue[0].expected;
  pop_queue();
  writes_past_read := 0;
  if !write_mode & reads_since_batch < REARM then
    reads_since_batch := reads_since_batch + 1;
  endif;
  settle();
endrule;

ruleset i: index_t do
  rule "pick window write"
    write_mode & staging[i].state = IN_WINDOW & !flagged_read(staging[i].addr) & !crossing.valid
  ==>
    var way: way_t;
  begin
    way := staging[i].way;
    if staging[i].owner | FAULT = 1 then
      crossing.valid := true;
      crossing.kind := CMD_WRITE;
      crossing.addr := staging[i].addr;
      crossing.data := staging[i].data;
      if queued > 0 then
        assert writes_past_read < BATCH "write stream holds a queued read";
        if writes_past_read < BATCH then writes_past_read := writes_past_read + 1; endif;
        if batch_writes < BATCH then batch_writes := batch_writes + 1; endif;
      endif;
      if FAULT = 1 then
        directory[way].valid := false;
        undefine directory[way].addr;
        undefine directory[way].index;
      elsif directory[way].valid & directory[way].index = i then
        directory[way].valid := false;
        undefine directory[way].addr;
        undefine directory[way].index;
      endif;
    endif;
    free_entry(i);
    settle();
  endrule;
endruleset;

-- PHY
rule "phy issues"
  crossing.valid
==>
  if crossing.kind = CMD_WRITE then
    dram[crossing.addr] := crossing.data;
  else
    assert outstanding > 0 & tags[crossing.tag].source = FROM_DRAM "READ with no read outstanding";
    assert dram[crossing.addr] = crossing.data "read returns stale data";
    tags[crossing.tag].arrived := true;
  endif;
  undefine crossing;
  crossing.valid := false;
  settle();
endrule;

-- RETURN
rule "respond from forward buffer"
  outstanding > 0 & tags[oldest_tag].source = FROM_FORWARD
==>
  if forwarded = 0 | forward[0].tag != oldest_tag then
    error "forward buffer out of request order";
  endif;
  if forward[0].copied then
    pop_forward();
    undefine tags[oldest_tag];
    oldest_tag := (oldest_tag + 1) % TAGS;
    outstanding := outstanding - 1;
  endif;
  settle();
endrule;

rule "respond from dram"
  outstanding > 0 & tags[oldest_tag].source = FROM_DRAM & tags[oldest_tag].arrived
==>
  undefine tags[oldest_tag];
  oldest_tag := (oldest_tag + 1) % TAGS;
  outstanding := outstanding - 1;
  settle();
endrule;

-- PROPERTIES
invariant "one directory owner per address"
  forall w: way_t do forall v: way_t do
    (w != v & directory[w].valid & directory[v].valid) -> directory[w].addr != directory[v].addr
  endforall endforall;

invariant "one owner entry per address"
  forall i: index_t do forall j: index_t do
    (i != j & staging[i].state != FREE & staging[j].state != FREE &
     staging[i].owner & staging[j].owner) -> staging[i].addr != staging[j].addr
  endforall endforall;

invariant "directory way names its owner"
  forall w: way_t do
    directory[w].valid ->
      (staging[directory[w].index].state != FREE & staging[directory[w].index].owner &
       staging[directory[w].index].addr = directory[w].addr & staging[directory[w].index].way = w)
  endforall;

invariant "owner entry is in the directory"
  forall i: index_t do
    (staging[i].state != FREE & staging[i].owner) ->
      (directory[staging[i].way].valid & directory[staging[i].way].index = i)
  endforall;

-- Once the client stops, every held request and every response must get
-- through. A state that is still waiting and has no rule left is a deadlock.
rule "idle"
  quiet & !held.valid & outstanding = 0
==>
endrule;
