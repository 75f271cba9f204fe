-- SIZES
const
  ADDRS: 2;                     -- one directory set and one bank
  WAYS: 2;
  ENTRIES: 3;                   -- staging buffer
  WINDOW: 2;                    -- drain window
  DEPTH: 1;                     -- bank queue, besides the pick bypass
  SLOTS: 1;                     -- forward buffer
  TAGS: 3;
  REQUESTS: 5;                  -- client requests in one run
  TRC: 2;                       -- core cycles a bank stays busy after a command
  PATIENCE: 6;                  -- idle cycles allowed before a deadlock is called
  LOW: 1;                       -- drain watermarks
  HIGH: 2;
  BATCH: 2;                     -- WRITEs per batch while a read is queued
  REARM: 1;                     -- reads before write mode may be forced again

  -- Rules as they stood before a fix, to show that the model catches them:
  -- 0 none, 1 R1, 2 R2, 3 R3, 4 R4, 5 R5 fence without forced write mode,
  -- 6 requests follow a config write down the lookup pipeline,
  -- 7 R7 picks in consecutive cycles, 8 R7 bypass not counted as queued.
  FAULT: 0;

type
  addr_t: 0..ADDRS-1;
  data_t: 0..1;
  way_t: 0..WAYS-1;
  index_t: scalarset(ENTRIES);
  tag_t: 0..TAGS-1;

  opcode: enum { OP_READ, OP_WRITE, OP_CONFIG_READ, OP_CONFIG_WRITE };
  request: record
    valid: boolean;
    op: opcode;
    addr: addr_t;
    data: data_t;               -- write data, or the data a read must return
  end;

  way_entry: record
    valid: boolean;
    addr: addr_t;
    index: index_t;
  end;

  -- compare stage: the request and the set as the macro read it
  compare_stage: record
    req: request;
    ways: array[way_t] of way_entry;
  end;

  -- queue stage: the request and its lookup result
  queue_stage: record
    req: request;
    hit: boolean;
    index: index_t;             -- entry a read forwards from, or a write's own entry
    way: way_t;                 -- way a write claimed
  end;

  entry_state: enum { FREE, CLAIMED, STAGED, FETCHED, IN_WINDOW };
  staging_entry: record
    state: entry_state;
    addr: addr_t;
    data: data_t;
    owner: boolean;
    way: way_t;
    copies: 0..SLOTS+1;         -- forward copies still to read it, counted from the compare
  end;

  read_entry: record
    valid: boolean;
    addr: addr_t;
    tag: tag_t;
    flagged: boolean;
    expected: data_t;
  end;

  forward_entry: record
    valid: boolean;
    tag: tag_t;
    config: boolean;
    index: index_t;
    copied: boolean;
    expected: data_t;
  end;

  source_kind: enum { FROM_DRAM, FROM_FORWARD };
  tag_entry: record
    source: source_kind;
    arrived: boolean;
  end;

  choice: enum { PICK_NONE, PICK_READ, PICK_WRITE };
  offer_kind: enum { NOTHING, STOP, READ_0, READ_1, WRITE_0_0, WRITE_0_1, WRITE_1, CONFIG_READ, CONFIG_WRITE };

var
  -- port
  skid: array[0..1] of request;
  ready: boolean;               -- cl_req_ready register
  budget: 0..REQUESTS;
  stalled: 0..PATIENCE;         -- cycles without progress after the client stops

  -- lookup pipeline (stage 1 is skid[0])
  read_stage: request;          -- directory read
  compare: compare_stage;
  enqueue: queue_stage;

  directory: array[way_t] of way_entry;
  staging: array[index_t] of staging_entry;
  order: array[0..ENTRIES-1] of index_t;    -- staged entries not yet fetched, oldest first
  waiting: 0..ENTRIES;

  queue: array[0..DEPTH-1] of read_entry;
  bypass: read_entry;
  forward: array[0..SLOTS-1] of forward_entry;

  tags: array[tag_t] of tag_entry;
  next_tag: tag_t;
  oldest_tag: tag_t;
  outstanding: 0..TAGS;

  -- scheduler
  write_mode: boolean;
  batch_writes: 0..BATCH;
  reads_since_batch: 0..REARM;
  picked: boolean;              -- a pick in the last cycle
  head_ready: boolean;          -- registered bank timer test
  bank_timer: 0..TRC;

  dram: array[addr_t] of data_t;
  newest: array[addr_t] of data_t;
  config: data_t;
  config_newest: data_t;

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
    if staging[i].state = IN_WINDOW | staging[i].state = FETCHED then count := count + 1; endif;
  endfor;
  return count;
end;

function queued(): 0..DEPTH;
var count: 0..DEPTH;
begin
  count := 0;
  for i: 0..DEPTH-1 do
    if queue[i].valid then count := count + 1; endif;
  endfor;
  return count;
end;

function reads_waiting(): boolean;
begin
  return bypass.valid | queued() > 0;
end;

function flagged_read(a: addr_t): boolean;
begin
  return (bypass.valid & bypass.flagged & bypass.addr = a) |
         exists i: 0..DEPTH-1 do queue[i].valid & queue[i].flagged & queue[i].addr = a endexists;
end;

function any_flagged(): boolean;
begin
  return (bypass.valid & bypass.flagged) |
         exists i: 0..DEPTH-1 do queue[i].valid & queue[i].flagged endexists;
end;

function window_can_issue(): boolean;
begin
  return exists i: index_t do
    staging[i].state = IN_WINDOW & !flagged_read(staging[i].addr)
  endexists;
end;

function entry_free(i: index_t): boolean;
begin
  return staging[i].state = FREE & staging[i].copies = 0;
end;

function any_entry_free(): boolean;
begin
  return exists i: index_t do entry_free(i) endexists;
end;

function sampled_hit(a: addr_t): boolean;
begin
  return exists w: way_t do compare.ways[w].valid & compare.ways[w].addr = a endexists;
end;

function sampled_way(a: addr_t): way_t;
begin
  for w: way_t do
    if compare.ways[w].valid & compare.ways[w].addr = a then return w; endif;
  endfor;
  error "no hit";
end;

-- Write one stage ahead, which wrote the directory after this request read it.
function ahead_hit(a: addr_t): boolean;
begin
  return FAULT != 2 & enqueue.req.valid & enqueue.req.op = OP_WRITE & enqueue.req.addr = a;
end;

function way_used(w: way_t): boolean;
begin
  if FAULT = 2 then
    return directory[w].valid;
  endif;
  return compare.ways[w].valid |
         (enqueue.req.valid & enqueue.req.op = OP_WRITE & enqueue.way = w);
end;

function write_has_way(a: addr_t): boolean;
begin
  return ahead_hit(a) | sampled_hit(a) | exists w: way_t do !way_used(w) endexists;
end;

function channel_empty(): boolean;
begin
  return occupancy() = 0 & !reads_waiting() & outstanding = 0 &
         forall s: 0..SLOTS-1 do !forward[s].valid endforall;
end;

function fence_waiting(): boolean;
begin
  return enqueue.req.valid & enqueue.req.op = OP_CONFIG_WRITE;
end;

function write_blocked(): boolean;
begin
  return compare.req.valid & compare.req.op = OP_WRITE &
         (!any_entry_free() | !write_has_way(compare.req.addr));
end;

procedure clear_request(var r: request);
begin
  undefine r;
  r.valid := false;
end;

-- A freed entry keeps its word, because a read that sampled the directory
-- in the drain cycle can still hit it and copy it.
procedure free_entry(i: index_t);
begin
  staging[i].state := FREE;
  undefine staging[i].owner;
  undefine staging[i].way;
end;

procedure take_tag(source: source_kind);
begin
  tags[next_tag].source := source;
  tags[next_tag].arrived := false;
  next_tag := (next_tag + 1) % TAGS;
  outstanding := outstanding + 1;
end;

-- START
startstate "reset"
begin
  for i: 0..1 do clear_request(skid[i]); endfor;
  ready := true;
  budget := REQUESTS;
  stalled := 0;
  clear_request(read_stage);
  undefine compare;
  compare.req.valid := false;
  undefine enqueue;
  enqueue.req.valid := false;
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
  for i: 0..DEPTH-1 do
    undefine queue[i];
    queue[i].valid := false;
  endfor;
  undefine bypass;
  bypass.valid := false;
  for s: 0..SLOTS-1 do
    undefine forward[s];
    forward[s].valid := false;
  endfor;
  undefine tags;
  next_tag := 0;
  oldest_tag := 0;
  outstanding := 0;
  write_mode := false;
  batch_writes := 0;
  reads_since_batch := 0;
  picked := false;
  head_ready := true;
  bank_timer := 0;
  for a: addr_t do
    dram[a] := 0;
    newest[a] := 0;
  endfor;
  config := 0;
  config_newest := 0;
end;


-- Nothing follows a config write into the directory read, because a request
-- behind it would look up its set with the old hash seed.
function fence_in_lookup(): boolean;
begin
  return (read_stage.valid & read_stage.op = OP_CONFIG_WRITE) |
         (compare.req.valid & compare.req.op = OP_CONFIG_WRITE) |
         (enqueue.req.valid & enqueue.req.op = OP_CONFIG_WRITE);
end;

function done(): boolean;
begin
  return !skid[0].valid & !read_stage.valid & !compare.req.valid & !enqueue.req.valid &
         outstanding = 0;
end;

-- ONE CORE CYCLE
-- Every stage reads the state at the start of the cycle, and its updates land
-- at the end, as in flops and in the macros (a read returns the old word).
function compare_holds(): boolean;
begin
  return compare.req.valid & compare.req.op = OP_WRITE &
         (!any_entry_free() | !write_has_way(compare.req.addr));
end;

function enqueue_holds(): boolean;
begin
  if !enqueue.req.valid then return false; endif;
  switch enqueue.req.op
  case OP_READ:
    if enqueue.hit then
      return outstanding = TAGS | forward[0].valid;
    else
      return outstanding = TAGS | queued() = DEPTH;
    endif;
  case OP_CONFIG_READ:
    return outstanding = TAGS | forward[0].valid;
  case OP_CONFIG_WRITE:
    return !channel_empty();
  else
    return false;
  endswitch;
end;

function compare_moves(): boolean;
begin
  return compare.req.valid & !enqueue_holds() & !compare_holds();
end;

function allocates(): boolean;
begin
  return compare_moves() & compare.req.op = OP_WRITE;
end;

function pick_allowed(): boolean;
begin
  return head_ready & (!picked | FAULT = 7);
end;

function can_pick_read(): boolean;
begin
  return pick_allowed() & (bypass.valid | queue[0].valid) &
         (!write_mode | (any_flagged() & FAULT != 4));
end;

function can_pick_write(i: index_t): boolean;
begin
  return pick_allowed() & write_mode & staging[i].state = IN_WINDOW & !flagged_read(staging[i].addr);
end;

function offer_allowed(kind: offer_kind): boolean;
begin
  return kind = NOTHING | (kind = STOP & budget > 0) | (ready & budget > 0);
end;

procedure invalidate(w: way_t);
begin
  directory[w].valid := false;
  undefine directory[w].addr;
  undefine directory[w].index;
end;

procedure settle();
var forced: boolean;
begin
  forced := (fence_waiting() & FAULT != 5) | write_blocked();
  if !write_mode & occupancy() > 0 &
     (occupancy() >= HIGH | forced) & (!reads_waiting() | reads_since_batch = REARM) then
    write_mode := true;
  endif;
  if write_mode &
     ((occupancy() <= LOW & !forced) |
      (reads_waiting() & batch_writes = BATCH) |
      (!window_can_issue() & in_window() = 0 & waiting = 0 & FAULT != 4) |
      (!window_can_issue() & in_window() = WINDOW & FAULT != 4) |
      occupancy() = 0) then
    write_mode := false;
  endif;
  if write_mode then reads_since_batch := 0; else batch_writes := 0; endif;
end;

procedure clock(kind: offer_kind; pick: choice; slot: index_t; entry: index_t);
var now_directory: array[way_t] of way_entry;
var hold_enqueue: boolean;
var compare_go: boolean;
var read_go: boolean;
var skid_go: boolean;
var moved: queue_stage;
var takeover: boolean;
var takeover_way: way_t;
var way: way_t;
var old: index_t;
var fetched: boolean;
var timer_start: 0..TRC;
var request_in: request;
var responded: boolean;
var enqueue_was_valid: boolean;
begin
  now_directory := directory;
  timer_start := bank_timer;
  enqueue_was_valid := enqueue.req.valid;
  hold_enqueue := enqueue_holds();
  compare_go := compare_moves();
  read_go := read_stage.valid & (!compare.req.valid | compare_go);
  skid_go := skid[0].valid & (!read_stage.valid | read_go) & (!fence_in_lookup() | FAULT = 6);
  takeover := false;
  undefine moved;
  moved.req.valid := false;

  -- COMPARE STAGE
  if compare_go then
    moved.req := compare.req;
    moved.hit := false;
    if compare.req.op = OP_READ then
      if ahead_hit(compare.req.addr) then
        moved.hit := true;
        moved.index := enqueue.index;
      elsif sampled_hit(compare.req.addr) then
        moved.hit := true;
        moved.index := compare.ways[sampled_way(compare.req.addr)].index;
      endif;
      if moved.hit then
        staging[moved.index].copies := staging[moved.index].copies + 1;
      endif;
    elsif compare.req.op = OP_WRITE then
      undefine old;
      if ahead_hit(compare.req.addr) then
        way := enqueue.way;
        old := enqueue.index;
      elsif sampled_hit(compare.req.addr) then
        way := sampled_way(compare.req.addr);
        old := compare.ways[way].index;
      else
        for w: way_t do
          if !way_used(w) then way := w; endif;
        endfor;
      endif;
      -- the old entry may already have drained, and then it is not cleared
      if !isundefined(old) then
        if staging[old].state != FREE then
          staging[old].owner := false;
        endif;
      endif;
      takeover := true;
      takeover_way := way;
      staging[entry].state := CLAIMED;
      staging[entry].addr := compare.req.addr;
      staging[entry].data := compare.req.data;
      staging[entry].owner := true;
      staging[entry].way := way;
      moved.index := entry;
      moved.way := way;
    endif;
  endif;

  -- PICK
  if pick = PICK_READ then
    if bypass.valid then
      assert dram[bypass.addr] = bypass.expected "read returns stale data";
      tags[bypass.tag].arrived := true;
      undefine bypass;
      bypass.valid := false;
    else
      assert dram[queue[0].addr] = queue[0].expected "read returns stale data";
      tags[queue[0].tag].arrived := true;
      for i: 0..DEPTH-1 do
        if i + 1 < DEPTH then queue[i] := queue[i+1]; endif;
      endfor;
      undefine queue[DEPTH-1];
      queue[DEPTH-1].valid := false;
    endif;
    if !write_mode & reads_since_batch < REARM then
      reads_since_batch := reads_since_batch + 1;
    endif;
    assert timer_start = 0 "two commands to one bank within tRC";
    bank_timer := TRC;
  elsif pick = PICK_WRITE then
    if staging[slot].owner | FAULT = 1 then
      dram[staging[slot].addr] := staging[slot].data;
      if reads_waiting() & batch_writes < BATCH then batch_writes := batch_writes + 1; endif;
      assert timer_start = 0 "two commands to one bank within tRC";
      bank_timer := TRC;
      way := staging[slot].way;
      if FAULT = 1 then
        invalidate(way);
      elsif now_directory[way].valid & now_directory[way].index = slot &
            !(takeover & takeover_way = way) then
        invalidate(way);
      endif;
    endif;
    free_entry(slot);
  endif;
  if bank_timer = timer_start & bank_timer > 0 then
    bank_timer := bank_timer - 1;
  endif;
  picked := pick != PICK_NONE;
  head_ready := timer_start <= 1;

  -- DIRECTORY WRITE
  -- A takeover in the same cycle as a drain of the old entry wins.
  if takeover then
    directory[takeover_way].valid := true;
    directory[takeover_way].addr := moved.req.addr;
    directory[takeover_way].index := moved.index;
  endif;

  -- STAGING READ PORT AND WINDOW
  -- A pending forward copy takes the staging read port ahead of the window fill.
  for i: index_t do
    if staging[i].state = FETCHED then
      staging[i].state := IN_WINDOW;
      if FAULT != 8 & bypass.valid & bypass.addr = staging[i].addr then
        bypass.flagged := true;
      endif;
      for q: 0..DEPTH-1 do
        if queue[q].valid & queue[q].addr = staging[i].addr then
          queue[q].flagged := true;
        endif;
      endfor;
    endif;
  endfor;
  fetched := false;
  if forward[0].valid & !forward[0].copied then
    assert staging[forward[0].index].state != CLAIMED "forward copy before the write data is staged";
    assert staging[forward[0].index].copies > 0 "forward copy of an entry it never found";
    assert staging[forward[0].index].data = forward[0].expected "forwarded read returns stale data";
    forward[0].copied := true;
    staging[forward[0].index].copies := staging[forward[0].index].copies - 1;
    undefine forward[0].index;
    undefine forward[0].expected;
    fetched := true;
  endif;
  if !fetched & waiting > 0 & in_window() < WINDOW then
    staging[order[0]].state := FETCHED;
    for i: 0..ENTRIES-1 do
      if i + 1 < waiting then order[i] := order[i+1]; endif;
    endfor;
    undefine order[waiting-1];
    waiting := waiting - 1;
  endif;

  -- QUEUE STAGE
  if enqueue.req.valid & !hold_enqueue then
    switch enqueue.req.op
    case OP_READ:
      if enqueue.hit then
        forward[0].valid := true;
        forward[0].tag := next_tag;
        forward[0].config := false;
        forward[0].index := enqueue.index;
        forward[0].copied := false;
        forward[0].expected := enqueue.req.data;
        take_tag(FROM_FORWARD);
      else
        -- bypass into the pick when the bank holds no read
        if (!bypass.valid | FAULT = 8) & queued() = 0 then
          assert !bypass.valid "a read in the pick bypass is overwritten";
          bypass.valid := true;
          bypass.addr := enqueue.req.addr;
          bypass.tag := next_tag;
          bypass.flagged := false;
          bypass.expected := enqueue.req.data;
        else
          for i: 0..DEPTH-1 do
            if !queue[i].valid & (i = 0 | queue[0].valid) then
              queue[i].valid := true;
              queue[i].addr := enqueue.req.addr;
              queue[i].tag := next_tag;
              queue[i].flagged := false;
              queue[i].expected := enqueue.req.data;
            endif;
          endfor;
        endif;
        take_tag(FROM_DRAM);
      endif;
    case OP_CONFIG_READ:
      assert config = enqueue.req.data "config read misses an earlier config write";
      forward[0].valid := true;
      forward[0].tag := next_tag;
      forward[0].config := true;
      forward[0].copied := true;
      take_tag(FROM_FORWARD);
    case OP_CONFIG_WRITE:
      assert forall w: way_t do !directory[w].valid endforall "hash seed changes under a valid way";
      config := 1 - config;
    case OP_WRITE:
      staging[enqueue.index].state := STAGED;
      order[waiting] := enqueue.index;
      waiting := waiting + 1;
    endswitch;
  endif;
  if FAULT = 3 & enqueue.req.valid & hold_enqueue & enqueue.req.op = OP_READ &
     !enqueue.hit & outstanding < TAGS then
    error "bank queue overflow drops a read";
  endif;

  -- RETURN
  responded := false;
  if outstanding > 0 then
    if tags[oldest_tag].source = FROM_FORWARD then
      if !forward[0].valid | forward[0].tag != oldest_tag then
        error "forward buffer out of request order";
      endif;
      if forward[0].copied then
        undefine forward[0];
        forward[0].valid := false;
        undefine tags[oldest_tag];
        oldest_tag := (oldest_tag + 1) % TAGS;
        outstanding := outstanding - 1;
        responded := true;
      endif;
    elsif tags[oldest_tag].arrived then
      responded := true;
      undefine tags[oldest_tag];
      oldest_tag := (oldest_tag + 1) % TAGS;
      outstanding := outstanding - 1;
    endif;
  endif;

  -- PIPELINE REGISTERS
  if enqueue.req.valid & !hold_enqueue then
    undefine enqueue;
    enqueue.req.valid := false;
  endif;
  if compare_go then
    enqueue := moved;
  endif;
  if read_go then
    compare.req := read_stage;
    compare.ways := now_directory;
    clear_request(read_stage);
  elsif compare_go then
    undefine compare;
    compare.req.valid := false;
  elsif compare.req.valid then
    -- A held compare stage reads its set again, or it would miss the write
    -- that leaves the queue stage while it waits.
    compare.ways := now_directory;
  endif;
  if skid_go then
    read_stage := skid[0];
    skid[0] := skid[1];
    clear_request(skid[1]);
  endif;

  -- PORT
  if kind = STOP then
    budget := 0;
  elsif kind != NOTHING then
    undefine request_in;
    request_in.valid := true;
    switch kind
    case READ_0, READ_1:
      request_in.op := OP_READ;
      request_in.addr := (kind = READ_0 ? 0 : 1);
      request_in.data := newest[request_in.addr];
    case WRITE_0_0, WRITE_0_1, WRITE_1:
      request_in.op := OP_WRITE;
      request_in.addr := (kind = WRITE_1 ? 1 : 0);
      request_in.data := (kind = WRITE_0_1 ? 1 : 0);
      newest[request_in.addr] := request_in.data;
    case CONFIG_READ:
      request_in.op := OP_CONFIG_READ;
      request_in.data := config_newest;
    case CONFIG_WRITE:
      request_in.op := OP_CONFIG_WRITE;
      config_newest := 1 - config_newest;
    endswitch;
    if !skid[0].valid then
      skid[0] := request_in;
    elsif !skid[1].valid then
      skid[1] := request_in;
    else
      error "skid buffer overflow";
    endif;
    budget := budget - 1;
  endif;
  ready := !skid[1].valid & budget > 0;
  if FAULT = 3 then
    ready := ready & queued() < DEPTH;
  endif;

  settle();

  -- PROGRESS
  -- After the client stops, a run of idle cycles with work left is a deadlock.
  if budget = 0 & !done() then
    if pick = PICK_NONE & !responded & !compare_go & !read_go & !skid_go & !fetched &
       !(enqueue_was_valid & !hold_enqueue) then
      assert stalled < PATIENCE "channel does not drain";
      stalled := stalled + 1;
    else
      stalled := 0;
    endif;
  else
    stalled := 0;
  endif;
end;

function pick_possible(): boolean;
begin
  return can_pick_read() | exists i: index_t do can_pick_write(i) endexists;
end;

ruleset entry: index_t do
  ruleset kind: offer_kind do
    rule "cycle without a pick"
      offer_allowed(kind) & (!allocates() | entry_free(entry)) & !pick_possible()
    ==>
      clock(kind, PICK_NONE, entry, entry);
    endrule;

    rule "cycle with a read pick"
      offer_allowed(kind) & (!allocates() | entry_free(entry)) & can_pick_read()
    ==>
      clock(kind, PICK_READ, entry, entry);
    endrule;

    ruleset slot: index_t do
      rule "cycle with a write pick"
        offer_allowed(kind) & (!allocates() | entry_free(entry)) & can_pick_write(slot)
      ==>
        clock(kind, PICK_WRITE, slot, entry);
      endrule;
    endruleset;
  endruleset;
endruleset;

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

