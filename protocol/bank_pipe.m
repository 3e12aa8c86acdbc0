-- SIZES
const
  SET_COUNT: 2;
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  CLUSTER_COUNT: 1;
  LINE_COUNT: 7;                 -- address pool, see set_of and prefix_of
  PREFIX_COUNT: 3;
  QUEUE_DEPTH: 2;                -- bank input queue
  RSP_QUEUE_DEPTH: 3;            -- bank response queue
  FOOT_RSP_DEPTH: 1;             -- response credits held by the bank
  BINV_QUEUE_DEPTH: 2;           -- back-invalidations held until accepted
  FOOT_BINV_DEPTH: 1;            -- back-invalidations the foot holds
  REQUEST_BUDGET: 4;             -- requests sent after reset
  PRELOAD_BUDGET: 3;             -- requests sent after the preloaded start

-- FIXES (each variant of make model clears one)
  WAIT_FOR_SET_WRITE: true;      -- no M while C holds a write to the head's set
  HOLD_BINV_SET: true;           -- no M while the head's set has an unaccepted binv
  RECHECK_AFTER_DRAIN: true;     -- take an entry freed during the drain instead of walking

type
  SetIndex: 0 .. SET_COUNT - 1;
  Way: 0 .. WAY_COUNT - 1;
  Entry: 0 .. ENTRY_COUNT - 1;
  Cluster: scalarset(CLUSTER_COUNT);
  Line: 0 .. LINE_COUNT - 1;
  Prefix: 0 .. PREFIX_COUNT - 1;
  LowTag: 0 .. 1;
  Count: 0 .. SET_COUNT * WAY_COUNT;

  Op: enum { LOOKUP, READ_SHARED, READ_UNIQUE, EVICT };
  Mode: enum { ISSUE, DRAIN, WALK_READ, WALK_WRITE, REPLAY };
  Presence: array [Cluster] of boolean;

  Request: record
    line: Line;
    op: Op;
    src: Cluster;
  end;

  WayRow: record                 -- one way of the tag and presence rows
    pointer: Entry;
    low_tag: LowTag;
    unique: boolean;
    presence: Presence;          -- valid when any bit is set
  end;
  Row: array [Way] of WayRow;

  RefWay: record                 -- the reference keeps the address, not the pointer
    prefix: Prefix;
    low_tag: LowTag;
    unique: boolean;
    presence: Presence;
  end;
  RefRow: array [Way] of RefWay;

  PrefixEntry: record
    valid: boolean;
    prefix: Prefix;
    count: Count;
  end;

  Response: record
    hit: boolean;
    unique: boolean;
    presence: Presence;
  end;

  -- C register: the request and the row read in M
  CompareStage: record
    valid: boolean;
    request: Request;
    matched: boolean;            -- entry holds the pointer for this request
    entry: Entry;
    failed: boolean;             -- prefix absent and no entry free
    replay: boolean;
    row: Row;
  end;

  -- U register: everything decided in C
  UpdateStage: record
    valid: boolean;
    request: Request;
    write: boolean;
    row: Row;                    -- new row
    response: Response;
    replay: boolean;
    failed: boolean;
    victim_valid: boolean;
    victim_way: Way;
    victim_line: Line;
    victim_presence: Presence;
    matched: boolean;            -- entry is the index this request carries
    entry: Entry;
    fill: boolean;               -- a way is filled with a pointer to entry
    release: boolean;            -- a way stopped pointing to release_entry
    release_entry: Entry;
  end;

  BinvEntry: record
    line: Line;
    sent: boolean;               -- in the foot, waiting for its credit
    ahead: 0 .. FOOT_RSP_DEPTH;  -- older responses still in the foot
  end;

var
  -- REQUESTS
  budget: 0 .. REQUEST_BUDGET;
  queue_count: 0 .. QUEUE_DEPTH;
  queue: array [0 .. QUEUE_DEPTH - 1] of Request;

  -- STORAGE
  rows: array [SetIndex] of Row;
  entries: array [Entry] of PrefixEntry;

  -- PIPELINE
  c_stage: CompareStage;
  u_stage: UpdateStage;

  -- WALKER
  mode: Mode;
  held: Request;                 -- request waiting for an entry
  held_entry: Entry;
  walk_victim: Entry;
  walk_set: SetIndex;
  walk_row: Row;

  -- OUTPUT QUEUES AND FOOT
  rsp_count: 0 .. RSP_QUEUE_DEPTH;
  foot_rsp: 0 .. FOOT_RSP_DEPTH;
  binv_count: 0 .. BINV_QUEUE_DEPTH;
  binv_queue: array [0 .. BINV_QUEUE_DEPTH - 1] of BinvEntry;

  -- ONE-AT-A-TIME REFERENCE
  reference: array [SetIndex] of RefRow;

  -- END OF RUN
  idle_phase: boolean;

-- ADDRESS POOL
-- Set 0 holds two lines on prefix 0, so that a fill after a walk can still
-- victimize a way, and one line on each other prefix. Set 1 holds one line on
-- each prefix.
function set_of(l: Line): SetIndex;
begin
  if l < 4 then
    return 0;
  end;
  return 1;
end;

function prefix_of(l: Line): Prefix;
begin
  switch l
  case 0, 1, 4: return 0;
  case 2, 5: return 1;
  else return 2;
  end;
end;

function low_tag_of(l: Line): LowTag;
begin
  if l = 1 then
    return 1;
  end;
  return 0;
end;

function line_at(s: SetIndex; p: Prefix; t: LowTag): Line;
begin
  for l: Line do
    if set_of(l) = s & prefix_of(l) = p & low_tag_of(l) = t then
      return l;
    end;
  end;
  error "row holds an address outside the pool";
  return 0;
end;

-- HELPERS
function is_read(op: Op): boolean;
begin
  return op = READ_SHARED | op = READ_UNIQUE;
end;

function is_write(op: Op): boolean;
begin
  return op != LOOKUP;
end;

function bits(var p: Presence): 0 .. CLUSTER_COUNT;
var n: 0 .. CLUSTER_COUNT;
begin
  n := 0;
  for c: Cluster do
    if p[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_presence(var p: Presence);
begin
  for c: Cluster do
    p[c] := false;
  end;
end;

function way_valid(var w: WayRow): boolean;
begin
  return exists c: Cluster do w.presence[c] end;
end;

function ref_valid(var w: RefWay): boolean;
begin
  return exists c: Cluster do w.presence[c] end;
end;

procedure clear_way(var w: WayRow);
begin
  clear_presence(w.presence);
  undefine w.pointer;
  undefine w.low_tag;
  undefine w.unique;
end;

procedure clear_ref_way(var w: RefWay);
begin
  clear_presence(w.presence);
  undefine w.prefix;
  undefine w.low_tag;
  undefine w.unique;
end;

function references(e: Entry): Count;
var n: Count;
begin
  n := 0;
  for s: SetIndex do
    for w: Way do
      if way_valid(rows[s][w]) then
        if rows[s][w].pointer = e then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- An entry is free when it is invalid, or has no references and no request
-- in C or U carries its index.
function carried(e: Entry): boolean;
begin
  if c_stage.valid then
    if c_stage.matched & c_stage.entry = e then
      return true;
    end;
  end;
  if u_stage.valid then
    if u_stage.matched & u_stage.entry = e then
      return true;
    end;
  end;
  return false;
end;

function entry_free(e: Entry): boolean;
begin
  return !entries[e].valid | (entries[e].count = 0 & !carried(e));
end;

function held_binv_in_set(s: SetIndex): boolean;
begin
  for i: 0 .. BINV_QUEUE_DEPTH - 1 do
    if i < binv_count then
      if set_of(binv_queue[i].line) = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function held_binv_for(l: Line): boolean;
begin
  for i: 0 .. BINV_QUEUE_DEPTH - 1 do
    if i < binv_count then
      if binv_queue[i].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function sent_binvs(): 0 .. BINV_QUEUE_DEPTH;
var n: 0 .. BINV_QUEUE_DEPTH;
begin
  n := 0;
  for i: 0 .. BINV_QUEUE_DEPTH - 1 do
    if i < binv_count then
      if binv_queue[i].sent then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure push_binv(l: Line);
begin
  assert binv_count < BINV_QUEUE_DEPTH "binv queue overflow";
  binv_queue[binv_count].line := l;
  binv_queue[binv_count].sent := false;
  binv_queue[binv_count].ahead := 0;
  binv_count := binv_count + 1;
end;

-- REFERENCE
-- Applies one request to the reference rows in issue order and checks the
-- response and the way victim the pipeline produced for it.
procedure reference_request(var u: UpdateStage);
var r: Request;
    s: SetIndex;
    hit: boolean;
    k: Way;
    fill_way: Way;
    free_found: boolean;
begin
  r := u.request;
  s := set_of(r.line);

  hit := false;
  for w: Way do
    if ref_valid(reference[s][w]) then
      if reference[s][w].prefix = prefix_of(r.line) & reference[s][w].low_tag = low_tag_of(r.line) then
        hit := true;
        k := w;
      end;
    end;
  end;

  if !u.replay then
    assert u.response.hit = hit "response hit differs from the reference";
    if hit then
      assert u.response.unique = reference[s][k].unique "response unique differs from the reference";
      assert u.response.presence = reference[s][k].presence "response presence differs from the reference";
    else
      assert !u.response.unique & bits(u.response.presence) = 0 "miss response carries state";
    end;
  else
    assert !hit "replayed request finds its line";
  end;

  switch r.op
  case LOOKUP:
    assert !u.victim_valid "lookup victimized a way";

  case READ_SHARED, READ_UNIQUE:
    if hit then
      if r.op = READ_UNIQUE then
        clear_presence(reference[s][k].presence);
        reference[s][k].unique := true;
      else
        reference[s][k].unique := false;
      end;
      reference[s][k].presence[r.src] := true;
      assert !u.victim_valid "hit victimized a way";
    elsif u.failed then
      assert !u.victim_valid "request without an entry victimized a way";
    else
      free_found := false;
      for w: Way do
        if !free_found & !ref_valid(reference[s][w]) then
          free_found := true;
          fill_way := w;
        end;
      end;
      if free_found then
        assert !u.victim_valid "victim taken while a way was free";
      else
        assert u.victim_valid "no victim in a full set";
        fill_way := u.victim_way;
        assert u.victim_line = line_at(s, reference[s][fill_way].prefix, reference[s][fill_way].low_tag)
          "victim address differs from the reference";
        assert u.victim_presence = reference[s][fill_way].presence
          "victim presence differs from the reference";
      end;
      reference[s][fill_way].prefix := prefix_of(r.line);
      reference[s][fill_way].low_tag := low_tag_of(r.line);
      reference[s][fill_way].unique := r.op = READ_UNIQUE;
      clear_presence(reference[s][fill_way].presence);
      reference[s][fill_way].presence[r.src] := true;
    end;

  case EVICT:
    assert !u.victim_valid "eviction victimized a way";
    if hit then
      if reference[s][k].presence[r.src] then
        reference[s][k].presence[r.src] := false;
        reference[s][k].unique := false;
        if !ref_valid(reference[s][k]) then
          clear_ref_way(reference[s][k]);
        end;
      end;
    end;
  end;
end;

-- C STAGE
-- Way compare on the row read in M, free way or the victim the LFSR gives.
procedure compare(var c: CompareStage; victim: Way; var u: UpdateStage);
var r: Request;
    hit: boolean;
    k: Way;
    fill_way: Way;
    free_found: boolean;
begin
  r := c.request;
  undefine u;
  u.valid := true;
  u.request := r;
  u.replay := c.replay;
  u.failed := c.failed;
  u.row := c.row;
  u.write := is_write(r.op);
  u.matched := c.matched;
  if c.matched then
    u.entry := c.entry;
  end;
  u.victim_valid := false;
  u.fill := false;
  u.release := false;

  hit := false;
  if c.matched then
    for w: Way do
      if way_valid(c.row[w]) then
        if c.row[w].pointer = c.entry & c.row[w].low_tag = low_tag_of(r.line) then
          hit := true;
          k := w;
        end;
      end;
    end;
  end;

  if c.replay then
    undefine u.response;
  elsif hit then
    u.response.hit := true;
    u.response.unique := c.row[k].unique;
    u.response.presence := c.row[k].presence;
  else
    u.response.hit := false;
    u.response.unique := false;
    clear_presence(u.response.presence);
  end;

  if is_read(r.op) then
    if hit then
      if r.op = READ_UNIQUE then
        clear_presence(u.row[k].presence);
        u.row[k].unique := true;
      else
        u.row[k].unique := false;
      end;
      u.row[k].presence[r.src] := true;
    elsif !c.failed then
      free_found := false;
      for w: Way do
        if !free_found & !way_valid(c.row[w]) then
          free_found := true;
          fill_way := w;
        end;
      end;
      if !free_found then
        fill_way := victim;
        u.victim_valid := true;
        u.victim_way := victim;
        u.victim_line := line_at(set_of(r.line), entries[c.row[victim].pointer].prefix, c.row[victim].low_tag);
        u.victim_presence := c.row[victim].presence;
        u.release := true;
        u.release_entry := c.row[victim].pointer;
      end;
      u.row[fill_way].pointer := c.entry;
      u.row[fill_way].low_tag := low_tag_of(r.line);
      u.row[fill_way].unique := r.op = READ_UNIQUE;
      clear_presence(u.row[fill_way].presence);
      u.row[fill_way].presence[r.src] := true;
      u.fill := true;
    end;
  elsif r.op = EVICT then
    if hit then
      if c.row[k].presence[r.src] then
        u.row[k].presence[r.src] := false;
        u.row[k].unique := false;
        if !way_valid(u.row[k]) then
          u.release := true;
          u.release_entry := c.row[k].pointer;
          clear_way(u.row[k]);
        end;
      end;
    end;
  end;
  if !u.write then
    undefine u.row;
  end;
end;

-- M STAGE CONDITIONS
function in_flight_responses(): 0 .. 2;
var n: 0 .. 2;
begin
  n := 0;
  if c_stage.valid & !c_stage.replay then
    n := n + 1;
  end;
  if u_stage.valid & !u_stage.replay then
    n := n + 1;
  end;
  return n;
end;

function in_flight_fills(): 0 .. 2;
var n: 0 .. 2;
begin
  n := 0;
  if c_stage.valid & is_read(c_stage.request.op) then
    n := n + 1;
  end;
  if u_stage.valid & is_read(u_stage.request.op) then
    n := n + 1;
  end;
  return n;
end;

function may_enter_m(r: Request; replay: boolean): boolean;
var responses: 0 .. RSP_QUEUE_DEPTH + 3;
    fills: 0 .. BINV_QUEUE_DEPTH + 3;
begin
  if u_stage.valid & u_stage.write then
    return false;
  end;
  if WAIT_FOR_SET_WRITE & c_stage.valid then
    if is_write(c_stage.request.op) & set_of(c_stage.request.line) = set_of(r.line) then
      return false;
    end;
  end;
  if HOLD_BINV_SET & held_binv_in_set(set_of(r.line)) then
    return false;
  end;

  responses := rsp_count + in_flight_responses();
  if !replay then
    responses := responses + 1;
  end;
  fills := binv_count + in_flight_fills();
  if is_read(r.op) then
    fills := fills + 1;
  end;
  return responses <= RSP_QUEUE_DEPTH & fills <= BINV_QUEUE_DEPTH;
end;

function c_needs_victim(): boolean;
begin
  if !c_stage.valid then
    return false;
  end;
  if !is_read(c_stage.request.op) | c_stage.failed then
    return false;
  end;
  if exists w: Way do !way_valid(c_stage.row[w]) end then
    return false;
  end;
  return !(exists w: Way do
    c_stage.matched & c_stage.row[w].pointer = c_stage.entry
    & c_stage.row[w].low_tag = low_tag_of(c_stage.request.line)
  end);
end;

function quiet(): boolean;
begin
  return budget = 0 & queue_count = 0 & mode = ISSUE & !c_stage.valid & !u_stage.valid
         & rsp_count = 0 & foot_rsp = 0 & binv_count = 0;
end;

-- REQUEST ARRIVAL
ruleset l: Line; op: Op; src: Cluster do
  rule "request arrives"
    budget > 0 & queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count].line := l;
    queue[queue_count].op := op;
    queue[queue_count].src := src;
    queue_count := queue_count + 1;
    budget := budget - 1;
  end;
end;

-- ONE CLOCK CYCLE
-- All decisions read the state before the edge; the updates below are the
-- register and SRAM writes at the edge. The parameters are the LFSR victim
-- and the ready inputs of the response and binv ports.
ruleset victim: Way; rsp_ready: boolean; binv_ready: boolean do
  rule "clock"
    !quiet()
    & (victim = 0 | c_needs_victim())
    & (!rsp_ready | foot_rsp > 0)
    & (!binv_ready | (sent_binvs() > 0 & binv_queue[0].ahead = 0))
  ==>
  var sram_read: boolean;
      sram_write: boolean;
      issue: boolean;
      candidate: Request;
      replay: boolean;
      next_c: CompareStage;
      next_u: UpdateStage;
      old_u: UpdateStage;
      matched: boolean;
      found: boolean;
      e: Entry;
      cleared: 0 .. WAY_COUNT;
      best: Entry;
      send_response: boolean;
      send_binv: boolean;
  begin
    sram_read := false;
    sram_write := u_stage.valid & u_stage.write;
    send_response := rsp_count > 0 & foot_rsp < FOOT_RSP_DEPTH;
    send_binv := rsp_count = 0 & sent_binvs() < FOOT_BINV_DEPTH & sent_binvs() < binv_count;

    -- M: choose the request presented to the SRAMs
    issue := false;
    replay := false;
    if mode = ISSUE & queue_count > 0 then
      candidate := queue[0];
      issue := may_enter_m(candidate, false);
    elsif mode = REPLAY then
      candidate := held;
      replay := true;
      issue := may_enter_m(candidate, true);
    end;

    -- M: prefix match and allocation, seen by the next request
    undefine next_c;
    next_c.valid := false;
    if issue then
      sram_read := true;
      next_c.valid := true;
      next_c.request := candidate;
      next_c.replay := replay;
      next_c.failed := false;
      next_c.row := rows[set_of(candidate.line)];
      if replay then
        next_c.matched := true;
        next_c.entry := held_entry;
        mode := ISSUE;
        undefine held;
        undefine held_entry;
      else
        matched := false;
        for f: Entry do
          if entries[f].valid & entries[f].prefix = prefix_of(candidate.line) then
            matched := true;
            e := f;
          end;
        end;
        if !matched & is_read(candidate.op) then
          found := false;
          for f: Entry do
            if !found & entry_free(f) then
              found := true;
              e := f;
            end;
          end;
          if found then
            entries[e].valid := true;
            entries[e].prefix := prefix_of(candidate.line);
            matched := true;
          else
            next_c.failed := true;
            mode := DRAIN;
            held := candidate;
          end;
        end;
        next_c.matched := matched;
        if matched then
          next_c.entry := e;
        end;
        for i: 0 .. QUEUE_DEPTH - 1 do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      end;
    end;

    -- C: compare and decide
    undefine next_u;
    next_u.valid := false;
    if c_stage.valid then
      compare(c_stage, victim, next_u);
    end;

    -- U: write the row, counts, response and way victim
    old_u := u_stage;
    if old_u.valid then
      if !old_u.replay then
        assert !held_binv_for(old_u.request.line) "response for a line with an unaccepted binv";
      end;
      if old_u.write then
        rows[set_of(old_u.request.line)] := old_u.row;
      end;
      if old_u.fill then
        entries[old_u.entry].count := entries[old_u.entry].count + 1;
      end;
      if old_u.release then
        entries[old_u.release_entry].count := entries[old_u.release_entry].count - 1;
      end;
      if !old_u.replay then
        assert rsp_count < RSP_QUEUE_DEPTH "response queue overflow";
        rsp_count := rsp_count + 1;
      end;
      if old_u.victim_valid then
        push_binv(old_u.victim_line);
      end;
      reference_request(old_u);
    end;
    c_stage := next_c;
    u_stage := next_u;

    -- WALKER
    switch mode
    case DRAIN:
      if !old_u.valid & !next_u.valid & !next_c.valid then
        found := false;
        if RECHECK_AFTER_DRAIN then
          for f: Entry do
            if !found & entry_free(f) then
              found := true;
              e := f;
            end;
          end;
        end;
        if found then
          entries[e].valid := true;
          entries[e].prefix := prefix_of(held.line);
          held_entry := e;
          mode := REPLAY;
        else
          -- lowest count, ties to the lowest index
          best := 0;
          for f: Entry do
            if entries[f].valid & entries[f].count < entries[best].count then
              best := f;
            end;
          end;
          assert !(exists f: Entry do entry_free(f) end) & entries[best].count > 0
            "walk started while an entry was free";
          walk_victim := best;
          walk_set := 0;
          mode := WALK_READ;
        end;
      end;

    case WALK_READ:
      assert !sram_write "walker read during a write";
      sram_read := true;
      walk_row := rows[walk_set];
      mode := WALK_WRITE;

    case WALK_WRITE:
      cleared := 0;
      for w: Way do
        if way_valid(walk_row[w]) then
          if walk_row[w].pointer = walk_victim then
            cleared := cleared + 1;
          end;
        end;
      end;
      if binv_count + cleared <= BINV_QUEUE_DEPTH then
        sram_write := true;
        for w: Way do
          if way_valid(walk_row[w]) then
            if walk_row[w].pointer = walk_victim then
              assert walk_row[w].presence = reference[walk_set][w].presence
                & entries[walk_victim].prefix = reference[walk_set][w].prefix
                "walk clears a way the reference does not hold";
              push_binv(line_at(walk_set, entries[walk_victim].prefix, walk_row[w].low_tag));
              clear_way(walk_row[w]);
              clear_ref_way(reference[walk_set][w]);
            end;
          end;
        end;
        rows[walk_set] := walk_row;
        undefine walk_row;
        entries[walk_victim].count := entries[walk_victim].count - cleared;
        if walk_set = SET_COUNT - 1 then
          assert entries[walk_victim].count = 0 "walk left references";
          entries[walk_victim].prefix := prefix_of(held.line);
          held_entry := walk_victim;
          undefine walk_victim;
          undefine walk_set;
          mode := REPLAY;
        else
          walk_set := walk_set + 1;
          mode := WALK_READ;
        end;
      end;

    else
    end;

    assert !(sram_read & sram_write) "SRAM read and write in one cycle";

    -- RESPONSE AND BINV PATHS
    -- The foot offers a binv once the responses that reached it before the binv
    -- have left; a response that leaves is older than every binv still waiting
    -- for one.
    if rsp_ready then
      foot_rsp := foot_rsp - 1;
      for i: 0 .. BINV_QUEUE_DEPTH - 1 do
        if i < binv_count then
          if binv_queue[i].sent & binv_queue[i].ahead > 0 then
            binv_queue[i].ahead := binv_queue[i].ahead - 1;
          end;
        end;
      end;
    end;
    if send_response then
      rsp_count := rsp_count - 1;
      foot_rsp := foot_rsp + 1;
    end;
    if send_binv then
      for i: 0 .. BINV_QUEUE_DEPTH - 1 do
        if i < binv_count then
          if !binv_queue[i].sent & (i = 0 | binv_queue[i - 1].sent) then
            binv_queue[i].sent := true;
            binv_queue[i].ahead := foot_rsp;
          end;
        end;
      end;
    end;
    if binv_ready then
      assert binv_queue[0].sent "binv accepted before it was sent";
      for i: 0 .. BINV_QUEUE_DEPTH - 1 do
        if i + 1 < binv_count then
          binv_queue[i] := binv_queue[i + 1];
        end;
      end;
      binv_count := binv_count - 1;
      undefine binv_queue[binv_count];
    end;
  end;
end;

rule "run ended"
  quiet()
==>
begin
  idle_phase := !idle_phase;
end;

-- RESET
-- The SRAM clear after reset is taken as done.
procedure reset_state();
begin
  queue_count := 0;
  undefine queue;
  for s: SetIndex do
    for w: Way do
      undefine rows[s][w];
      clear_presence(rows[s][w].presence);
      undefine reference[s][w];
      clear_presence(reference[s][w].presence);
    end;
  end;
  for e: Entry do
    undefine entries[e];
    entries[e].valid := false;
    entries[e].count := 0;
  end;
  undefine c_stage;
  c_stage.valid := false;
  undefine u_stage;
  u_stage.valid := false;
  mode := ISSUE;
  undefine held;
  undefine held_entry;
  undefine walk_victim;
  undefine walk_set;
  undefine walk_row;
  rsp_count := 0;
  foot_rsp := 0;
  binv_count := 0;
  undefine binv_queue;
  idle_phase := false;
end;

startstate "reset"
begin
  reset_state();
  budget := REQUEST_BUDGET;
end;

-- The rows that four fills leave behind: both sets full, prefix 0 in entry 0
-- and prefix 1 in entry 1, each with two references. A walk from here clears
-- one way in each set.
ruleset c: Cluster do
  startstate "both sets full"
  begin
    reset_state();
    budget := PRELOAD_BUDGET;
    for s: SetIndex do
      for w: Way do
        rows[s][w].pointer := w;
        rows[s][w].low_tag := 0;
        rows[s][w].unique := false;
        rows[s][w].presence[c] := true;
        reference[s][w].prefix := w;
        reference[s][w].low_tag := 0;
        reference[s][w].unique := false;
        reference[s][w].presence[c] := true;
      end;
    end;
    for e: Entry do
      entries[e].valid := true;
      entries[e].prefix := e;
      entries[e].count := SET_COUNT;
    end;
  end;
end;

-- CHECKS IN EVERY STATE
invariant "rows equal the reference"
  forall s: SetIndex do
    forall w: Way do
      way_valid(rows[s][w]) = ref_valid(reference[s][w])
      & (way_valid(rows[s][w]) ->
          (entries[rows[s][w].pointer].valid
           & entries[rows[s][w].pointer].prefix = reference[s][w].prefix
           & rows[s][w].low_tag = reference[s][w].low_tag
           & rows[s][w].unique = reference[s][w].unique
           & rows[s][w].presence = reference[s][w].presence))
    end
  end;

invariant "counts equal valid ways"
  forall e: Entry do
    entries[e].count = references(e)
  end;

invariant "no prefix in two entries"
  forall e: Entry do
    forall f: Entry do
      (e < f & entries[e].valid & entries[f].valid) -> entries[e].prefix != entries[f].prefix
    end
  end;

invariant "unique way has one presence bit"
  forall s: SetIndex do
    forall w: Way do
      (way_valid(rows[s][w]) & rows[s][w].unique) -> bits(rows[s][w].presence) = 1
    end
  end;

-- REACHED CASES
function walk_clears(): 0 .. WAY_COUNT;
var n: 0 .. WAY_COUNT;
begin
  n := 0;
  for w: Way do
    if way_valid(walk_row[w]) then
      if walk_row[w].pointer = walk_victim then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

cover "head waits for a write to its set"
  mode = ISSUE & queue_count > 0 & c_stage.valid & !(u_stage.valid & u_stage.write)
  & is_write(c_stage.request.op) & set_of(c_stage.request.line) = set_of(queue[0].line);

cover "head waits for an unaccepted binv of its set"
  mode = ISSUE & queue_count > 0 & held_binv_in_set(set_of(queue[0].line));

cover "next request uses an entry allocated the cycle before"
  c_stage.valid & u_stage.valid & u_stage.fill & c_stage.matched
  & c_stage.entry = u_stage.entry & entries[c_stage.entry].count = 0;

cover "request without an entry answered"
  u_stage.valid & u_stage.failed;

-- Not reachable within three requests, so only the longer run must hit it.
cover "entry freed during the drain"
  REQUEST_BUDGET < 4 | mode = DRAIN & !c_stage.valid & !u_stage.valid & exists f: Entry do entry_free(f) end;

cover "walk"
  mode = WALK_READ;

cover "walk waits for binv room"
  mode = WALK_WRITE & binv_count + walk_clears() > BINV_QUEUE_DEPTH;

cover "replay waits for an unaccepted binv of its set"
  mode = REPLAY & held_binv_in_set(set_of(held.line));

cover "replay victimizes a way"
  u_stage.valid & u_stage.replay & u_stage.victim_valid;

cover "binv waits behind a response"
  binv_count > sent_binvs() & rsp_count > 0;

cover "requests in C and U and one waiting for M"
  queue_count > 0 & c_stage.valid & u_stage.valid;

cover "eviction leaves other holders"
  CLUSTER_COUNT = 1
  | (u_stage.valid & u_stage.request.op = EVICT & u_stage.response.hit & !u_stage.release
     & bits(u_stage.response.presence) = 2);
