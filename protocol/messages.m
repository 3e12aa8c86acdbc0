-- SIZES
const
  CLUSTER_COUNT: 2;
  PORT_COUNT: 2;
  LINE_COUNT: 3;                 -- X, Y, Z of one set
  LAYOUT_WALK: false;            -- X, Y, Z on three prefixes, else Z alone on its own
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  PREFIX_COUNT: 3;
  PORT_DEPTH: 1;                 -- request FIFO per port
  IN_FLIGHT: 2;                  -- requests sent and not yet answered, all ports
  RSP_DEPTH: 2;                  -- responses between the bank and the home node
  BINV_DEPTH: 2;                 -- back-invalidations not yet accepted
  SNOOP_SLOTS: 1;                -- back-invalidations the snoop generator works on

-- FIXES AND NEIGHBOUR RULES (each variant of make model changes one)
  BINV_AFTER_RESPONSES: true;    -- binv offered only after every earlier response was accepted
  ONE_PORT_PER_LINE: true;       -- home node keeps requests to one line on one port
  HOLD_VICTIM_SET: true;         -- no issue to a set with an unaccepted binv
  SNOOP_AFTER_ANSWERED: true;    -- binv snoops wait for transactions answered before the binv
  SNOOP_AFTER_UNANSWERED: false; -- and also for transactions still waiting for their response

type
  Cluster: scalarset(CLUSTER_COUNT);
  Port: scalarset(PORT_COUNT);
  Slot: scalarset(SNOOP_SLOTS);
  Line: 0 .. LINE_COUNT - 1;
  Way: scalarset(WAY_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Prefix: 0 .. PREFIX_COUNT - 1;
  LowTag: 0 .. 1;
  Count: 0 .. WAY_COUNT;

  Op: enum { READ_SHARED, READ_UNIQUE, EVICT };
  Cause: enum { WAY_VICTIM, PREFIX_WALK };
  CacheState: enum { INVALID, SHARED, UNIQUE };
  TxnState: enum { IDLE, WAIT_RESPONSE, SNOOP };
  Presence: array [Cluster] of boolean;

  Request: record
    line: Line;
    op: Op;
    src: Cluster;
  end;

  Response: record
    port: Port;
    line: Line;
    op: Op;
    src: Cluster;
    hit: boolean;
    unique: boolean;
    presence: Presence;
  end;

  Binv: record
    line: Line;
    presence: Presence;
    cause: Cause;
  end;

  WayRow: record
    pointer: Entry;
    low_tag: LowTag;
    unique: boolean;
    presence: Presence;          -- way valid when any bit is set
    line: Line;                  -- the address it was filled with, for the checks only
  end;

  PrefixEntry: record
    valid: boolean;
    prefix: Prefix;
    count: Count;
  end;


  Transaction: record
    state: TxnState;
    line: Line;
    op: Op;
    port: Port;
    downgrade: boolean;
    snoop: Presence;
    wait: array [Slot] of boolean;
  end;

  SnoopSlot: record
    busy: boolean;
    line: Line;
    pending: Presence;
    after_valid: boolean;        -- waits for this home transaction to complete
    after: Cluster;
  end;

var
  -- CLUSTERS
  draining: boolean;             -- clusters send nothing more
  cache: array [Cluster] of array [Line] of CacheState;

  -- HOME NODE
  txn: array [Cluster] of Transaction;

  -- REQUEST PORTS
  port_count: array [Port] of 0 .. PORT_DEPTH;
  port_queue: array [Port] of array [0 .. PORT_DEPTH - 1] of Request;

  -- FILTER BANK
  ways: array [Way] of WayRow;
  entries: array [Entry] of PrefixEntry;
  walking: boolean;
  walk_request: Request;
  walk_victim: Entry;

  -- RESPONSE PATH
  rsp_count: 0 .. RSP_DEPTH;
  rsp_queue: array [0 .. RSP_DEPTH - 1] of Response;

  -- BACK-INVALIDATION PATH
  binv_count: 0 .. BINV_DEPTH;
  binv_queue: array [0 .. BINV_DEPTH - 1] of Binv;

  -- SNOOP GENERATOR
  slots: array [Slot] of SnoopSlot;

-- LINE ADDRESSES
-- Way victims need two lines on one prefix and walks need three prefixes in
-- the set, so each layout gives one of them.
function prefix_of(line: Line): Prefix;
begin
  if LAYOUT_WALK then
    return line;
  end;
  switch line
  case 0: return 0;
  case 1: return 0;
  else return 1;
  end;
end;

function low_tag_of(line: Line): LowTag;
begin
  if LAYOUT_WALK then
    return 0;
  end;
  switch line
  case 1: return 1;
  else return 0;
  end;
end;

-- PRESENCE HELPERS
function any_bit(var p: Presence): boolean;
begin
  return exists c: Cluster do p[c] end;
end;

function bit_count(var p: Presence): 0 .. CLUSTER_COUNT;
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

-- FILTER LOOKUP
function way_valid(w: Way): boolean;
begin
  return exists c: Cluster do ways[w].presence[c] end;
end;

function way_holds(w: Way; line: Line): boolean;
begin
  if !way_valid(w) then
    return false;
  end;
  return entries[ways[w].pointer].valid
         & entries[ways[w].pointer].prefix = prefix_of(line)
         & ways[w].low_tag = low_tag_of(line);
end;

function entry_holds(e: Entry; prefix: Prefix): boolean;
begin
  if !entries[e].valid then
    return false;
  end;
  return entries[e].prefix = prefix;
end;

function entry_free(e: Entry): boolean;
begin
  return !entries[e].valid | entries[e].count = 0;
end;

-- Lowest non-zero count. The bank model checks the tie break by index.
function walk_candidate(e: Entry): boolean;
begin
  if !entries[e].valid | entries[e].count = 0 then
    return false;
  end;
  return forall f: Entry do
    !entries[f].valid | entries[f].count = 0 | entries[e].count <= entries[f].count
  end;
end;

-- Which way is filled and which entry is allocated or walked is left open
-- among the legal choices. The bank model checks the exact choice.
function choice_legal(r: Request; w: Way; e: Entry): boolean;
begin
  if r.op = EVICT then
    return true;
  end;
  if exists v: Way do way_holds(v, r.line) end then
    return true;
  end;
  if !(exists f: Entry do entry_holds(f, prefix_of(r.line)) end) then
    if exists f: Entry do entry_free(f) end then
      if !entry_free(e) then
        return false;
      end;
    else
      return walk_candidate(e);
    end;
  end;
  if exists v: Way do !way_valid(v) end then
    return !way_valid(w);
  end;
  return true;
end;

function ways_on(e: Entry): Count;
var n: Count;
begin
  n := 0;
  for w: Way do
    if way_valid(w) then
      if ways[w].pointer = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- COVER OF EACH CACHED COPY
-- A copy is covered when the filter tracks it, or when a back-invalidation or
-- home snoop that will remove it is still on its way. A binv covers from the
-- moment the bank queues it until the snoop generator has invalidated the
-- cluster. A read response still travelling to the home node covers the
-- copies whose snoop it will cause. The request that started a walk was
-- answered early and is filled after the walk, and the bank issues nothing in
-- between, so its line counts as tracked.
function covered(c: Cluster; l: Line; unique: boolean): boolean;
begin
  for w: Way do
    if ways[w].presence[c] then
      if ways[w].line = l then
        if !unique then
          return true;
        end;
        if ways[w].unique then
          return true;
        end;
      end;
    end;
  end;
  if walking then
    if walk_request.src = c & walk_request.line = l then
      if !unique | walk_request.op = READ_UNIQUE then
        return true;
      end;
    end;
  end;

  for i: 0 .. BINV_DEPTH - 1 do
    if i < binv_count then
      if binv_queue[i].presence[c] & binv_queue[i].line = l then
        return true;
      end;
    end;
  end;
  for s: Slot do
    if slots[s].busy then
      if slots[s].pending[c] & slots[s].line = l then
        return true;
      end;
    end;
  end;

  for t: Cluster do
    if txn[t].state = SNOOP then
      if txn[t].snoop[c] & txn[t].line = l then
        if unique | !txn[t].downgrade then
          return true;
        end;
      end;
    end;
  end;
  for i: 0 .. RSP_DEPTH - 1 do
    if i < rsp_count then
      if rsp_queue[i].line = l & rsp_queue[i].op != EVICT then
        if rsp_queue[i].presence[c] & rsp_queue[i].src != c then
          if rsp_queue[i].op = READ_UNIQUE | (unique & rsp_queue[i].unique) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- ORDERING AT THE HOME NODE
function line_busy_at_home(line: Line): boolean;
begin
  return exists t: Cluster do txn[t].state != IDLE & txn[t].line = line end;
end;

function outstanding_on(line: Line; p: Port): boolean;
begin
  for i: 0 .. PORT_DEPTH - 1 do
    if i < port_count[p] then
      if port_queue[p][i].line = line then
        return true;
      end;
    end;
  end;
  for i: 0 .. RSP_DEPTH - 1 do
    if i < rsp_count then
      if rsp_queue[i].port = p & rsp_queue[i].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

function room_to_send(p: Port): boolean;
var n: 0 .. PORT_COUNT * PORT_DEPTH + RSP_DEPTH;
begin
  if port_count[p] >= PORT_DEPTH then
    return false;
  end;
  n := rsp_count;
  for q: Port do
    n := n + port_count[q];
  end;
  return n < IN_FLIGHT;
end;

function port_allowed(line: Line; p: Port): boolean;
begin
  if !ONE_PORT_PER_LINE then
    return true;
  end;
  return forall q: Port do q = p | !outstanding_on(line, q) end;
end;

function responses_pending(): boolean;
begin
  return rsp_count > 0;
end;

function binv_held(): boolean;
begin
  return binv_count > 0;
end;

-- QUEUE OPERATIONS
function first_response(p: Port): 0 .. RSP_DEPTH - 1;
begin
  for i: 0 .. RSP_DEPTH - 1 do
    if i < rsp_count then
      if rsp_queue[i].port = p then
        return i;
      end;
    end;
  end;
  error "no response for this port";
  return 0;
end;

procedure send_request(p: Port; line: Line; op: Op; src: Cluster);
begin
  assert port_count[p] < PORT_DEPTH "request port overflow";
  port_queue[p][port_count[p]].line := line;
  port_queue[p][port_count[p]].op := op;
  port_queue[p][port_count[p]].src := src;
  port_count[p] := port_count[p] + 1;
end;

procedure pop_request(p: Port);
begin
  for i: 0 .. PORT_DEPTH - 1 do
    if i + 1 < port_count[p] then
      port_queue[p][i] := port_queue[p][i + 1];
    end;
  end;
  port_count[p] := port_count[p] - 1;
  undefine port_queue[p][port_count[p]];
end;

procedure push_response(p: Port; r: Request; hit: boolean; unique: boolean; presence: Presence);
begin
  assert rsp_count < RSP_DEPTH "response queue overflow";
  rsp_queue[rsp_count].port := p;
  rsp_queue[rsp_count].line := r.line;
  rsp_queue[rsp_count].op := r.op;
  if r.op != EVICT then
    rsp_queue[rsp_count].src := r.src;
    rsp_queue[rsp_count].hit := hit;
    rsp_queue[rsp_count].unique := unique;
    rsp_queue[rsp_count].presence := presence;
  end;
  rsp_count := rsp_count + 1;
end;

procedure push_binv(w: Way; cause: Cause);
begin
  assert binv_count < BINV_DEPTH "binv queue overflow";
  binv_queue[binv_count].line := ways[w].line;
  binv_queue[binv_count].presence := ways[w].presence;
  binv_queue[binv_count].cause := cause;
  binv_count := binv_count + 1;
end;

procedure release_way(w: Way);
begin
  entries[ways[w].pointer].count := entries[ways[w].pointer].count - 1;
  clear_presence(ways[w].presence);
  undefine ways[w].pointer;
  undefine ways[w].low_tag;
  undefine ways[w].unique;
  undefine ways[w].line;
end;

procedure fill_way(w: Way; e: Entry; r: Request);
begin
  ways[w].pointer := e;
  ways[w].low_tag := low_tag_of(r.line);
  ways[w].unique := r.op = READ_UNIQUE;
  ways[w].line := r.line;
  clear_presence(ways[w].presence);
  ways[w].presence[r.src] := true;
  entries[e].count := entries[e].count + 1;
end;

-- CACHE SIDE OF A SNOOP
procedure snoop_cluster(c: Cluster; line: Line; downgrade: boolean);
begin
  if downgrade then
    if cache[c][line] = UNIQUE then
      cache[c][line] := SHARED;
    end;
  else
    cache[c][line] := INVALID;
  end;
end;

procedure finish_slot(s: Slot);
begin
  for t: Cluster do
    if txn[t].state = SNOOP then
      txn[t].wait[s] := false;
    end;
  end;
  undefine slots[s];
  slots[s].busy := false;
end;

procedure finish_transaction(c: Cluster);
begin
  for s: Slot do
    if slots[s].busy then
      if slots[s].after_valid then
        if slots[s].after = c then
          slots[s].after_valid := false;
          undefine slots[s].after;
        end;
      end;
    end;
  end;
  undefine txn[c];
  txn[c].state := IDLE;
end;

-- CLUSTER AND HOME NODE RULES
ruleset c: Cluster; l: Line; p: Port do

  rule "read shared"
    !draining & txn[c].state = IDLE & cache[c][l] = INVALID & !line_busy_at_home(l)
    & room_to_send(p) & port_allowed(l, p)
  ==>
  begin
    send_request(p, l, READ_SHARED, c);
    txn[c].state := WAIT_RESPONSE;
    txn[c].line := l;
    txn[c].op := READ_SHARED;
    txn[c].port := p;
  end;

  rule "read unique"
    !draining & txn[c].state = IDLE & cache[c][l] != UNIQUE & !line_busy_at_home(l)
    & room_to_send(p) & port_allowed(l, p)
  ==>
  begin
    send_request(p, l, READ_UNIQUE, c);
    txn[c].state := WAIT_RESPONSE;
    txn[c].line := l;
    txn[c].op := READ_UNIQUE;
    txn[c].port := p;
  end;

  -- The cluster drops the line when it sends the eviction, so the filter may
  -- track a copy that is gone but never the other way round.
  rule "evict"
    !draining & cache[c][l] != INVALID & !(txn[c].state != IDLE & txn[c].line = l)
    & room_to_send(p) & port_allowed(l, p)
  ==>
  begin
    cache[c][l] := INVALID;
    send_request(p, l, EVICT, c);
  end;

end;

-- FILTER STATE CHECKS
-- Only the bank rules change the rows and the prefix table, so these are
-- checked after each of them rather than in every state.
procedure check_filter();
begin
  for w: Way do
    if way_valid(w) then
      assert !ways[w].unique | bit_count(ways[w].presence) = 1
        "unique way has exactly one presence bit";
      assert entries[ways[w].pointer].valid
        "a valid way points to a valid entry";
      assert entries[ways[w].pointer].prefix = prefix_of(ways[w].line)
             & ways[w].low_tag = low_tag_of(ways[w].line)
        "ways hold the addresses they were filled with";
      for v: Way do
        if v != w & way_valid(v) then
          assert ways[v].line != ways[w].line "no line in two ways";
        end;
      end;
    end;
  end;
  for e: Entry do
    assert entries[e].count = ways_on(e) "reference counts equal valid ways";
  end;
end;

-- FILTER BANK ISSUE
-- One request at a time, in any order between the ports. w is the way filled
-- and e the entry allocated or walked, if the request needs them.
ruleset p: Port; w: Way; e: Entry do
  rule "bank issue"
    port_count[p] > 0 & !walking & rsp_count < RSP_DEPTH & binv_count < BINV_DEPTH
    & (!HOLD_VICTIM_SET | !binv_held())
    & choice_legal(port_queue[p][0], w, e)
  ==>
  var r: Request;
      hit_way: Way;
      entry: Entry;
      found: boolean;
      hit: boolean;
      unique: boolean;
      presence: Presence;
  begin
    r := port_queue[p][0];
    hit := false;
    for v: Way do
      if way_holds(v, r.line) then
        hit := true;
        hit_way := v;
      end;
    end;
    if hit then
      unique := ways[hit_way].unique;
      presence := ways[hit_way].presence;
    else
      unique := false;
      clear_presence(presence);
    end;

    if r.op = EVICT then
      if hit then
        if ways[hit_way].presence[r.src] then
          ways[hit_way].presence[r.src] := false;
          ways[hit_way].unique := false;
          if !way_valid(hit_way) then
            entries[ways[hit_way].pointer].count := entries[ways[hit_way].pointer].count - 1;
            undefine ways[hit_way].pointer;
            undefine ways[hit_way].low_tag;
            undefine ways[hit_way].unique;
            undefine ways[hit_way].line;
          end;
        end;
      end;
    elsif hit then
      if r.op = READ_UNIQUE then
        clear_presence(ways[hit_way].presence);
        ways[hit_way].unique := true;
      else
        ways[hit_way].unique := false;
      end;
      ways[hit_way].presence[r.src] := true;
    else
      found := false;
      for f: Entry do
        if entry_holds(f, prefix_of(r.line)) then
          found := true;
          entry := f;
        end;
      end;
      if !found & entry_free(e) then
        found := true;
        entry := e;
        entries[e].valid := true;
        entries[e].prefix := prefix_of(r.line);
        entries[e].count := 0;
      end;
      if !found then
        walking := true;
        walk_request := r;
        walk_victim := e;
      else
        if way_valid(w) then
          push_binv(w, WAY_VICTIM);
          release_way(w);
        end;
        fill_way(w, entry, r);
      end;
    end;

    push_response(p, r, hit, unique, presence);
    pop_request(p);
    check_filter();
  end;
end;

-- PREFIX WALK
ruleset w: Way do
  rule "walk clears way"
    walking & way_valid(w) & binv_count < BINV_DEPTH
    & ways[w].pointer = walk_victim
  ==>
  begin
    push_binv(w, PREFIX_WALK);
    release_way(w);
    check_filter();
  end;
end;

ruleset w: Way do
  rule "walk fills"
    walking & !way_valid(w)
    & !(exists v: Way do way_valid(v) & ways[v].pointer = walk_victim end)
    & (!HOLD_VICTIM_SET | !binv_held())
  ==>
  begin
    assert entries[walk_victim].count = 0 "walk left references";
    entries[walk_victim].prefix := prefix_of(walk_request.line);
    fill_way(w, walk_victim, walk_request);
    walking := false;
    undefine walk_request;
    undefine walk_victim;
    check_filter();
  end;
end;

-- RESPONSE PATH
ruleset p: Port do
  -- Responses keep their order within a port and may pass each other
  -- between ports.
  rule "home accepts response"
    exists i: 0 .. RSP_DEPTH - 1 do i < rsp_count & rsp_queue[i].port = p end
  ==>
  var r: Response;
      t: Cluster;
      k: 0 .. RSP_DEPTH - 1;
  begin
    k := first_response(p);
    r := rsp_queue[k];
    for i: 0 .. RSP_DEPTH - 1 do
      if i >= k & i + 1 < rsp_count then
        rsp_queue[i] := rsp_queue[i + 1];
      end;
    end;
    rsp_count := rsp_count - 1;
    undefine rsp_queue[rsp_count];

    if r.op != EVICT then
      if r.unique & bit_count(r.presence) != 1 then
        error "response unique without a single holder";
      end;
      if !r.hit & any_bit(r.presence) then
        error "response miss with presence";
      end;

      t := r.src;
      if txn[t].state != WAIT_RESPONSE then
        error "response for no waiting transaction";
      end;
      if txn[t].line != r.line | txn[t].op != r.op | txn[t].port != p then
        error "response does not match its transaction";
      end;

      for d: Cluster do
        if d = t then
          txn[t].snoop[d] := false;
        elsif r.op = READ_UNIQUE then
          txn[t].snoop[d] := r.presence[d];
        else
          txn[t].snoop[d] := r.unique & r.presence[d];
        end;
      end;
      txn[t].downgrade := r.op = READ_SHARED;

      -- Binvs accepted before this response come first.
      for s: Slot do
        txn[t].wait[s] := slots[s].busy & slots[s].line = r.line;
      end;
      txn[t].state := SNOOP;
      undefine txn[t].port;
    end;
  end;
end;

-- HOME NODE SNOOPS AND GRANT
ruleset t: Cluster; d: Cluster do
  rule "home snoop"
    txn[t].state = SNOOP & txn[t].snoop[d]
    & !(exists s: Slot do txn[t].wait[s] end)
  ==>
  begin
    snoop_cluster(d, txn[t].line, txn[t].downgrade);
    txn[t].snoop[d] := false;
  end;
end;

ruleset t: Cluster do
  rule "home grants"
    txn[t].state = SNOOP
    & !(exists s: Slot do txn[t].wait[s] end)
    & !(exists d: Cluster do txn[t].snoop[d] end)
  ==>
  var l: Line;
  begin
    l := txn[t].line;
    if txn[t].op = READ_SHARED then
      if cache[t][l] != INVALID then
        error "shared grant to a cluster that holds the line";
      end;
      cache[t][l] := SHARED;
    else
      if cache[t][l] = UNIQUE then
        error "unique grant to the unique holder";
      end;
      cache[t][l] := UNIQUE;
    end;
    finish_transaction(t);
  end;
end;

-- BACK-INVALIDATION PATH
ruleset s: Slot do
  rule "snoop generator accepts binv"
    binv_count > 0 & !slots[s].busy & (!BINV_AFTER_RESPONSES | !responses_pending())
  ==>
  var b: Binv;
  begin
    b := binv_queue[0];
    for i: 0 .. BINV_DEPTH - 1 do
      if i + 1 < binv_count then
        binv_queue[i] := binv_queue[i + 1];
      end;
    end;
    binv_count := binv_count - 1;
    undefine binv_queue[binv_count];

    if !any_bit(b.presence) then
      error "binv with empty presence";
    end;
    slots[s].busy := true;
    slots[s].line := b.line;
    slots[s].pending := b.presence;

    -- A transaction already answered on this line completes first.
    slots[s].after_valid := false;
    for t: Cluster do
      if ((SNOOP_AFTER_ANSWERED & txn[t].state = SNOOP)
          | (SNOOP_AFTER_UNANSWERED & txn[t].state = WAIT_RESPONSE))
         & txn[t].line = b.line then
        slots[s].after_valid := true;
        slots[s].after := t;
      end;
    end;
  end;
end;

ruleset s: Slot; c: Cluster do
  rule "snoop generator invalidates"
    slots[s].busy & !slots[s].after_valid & slots[s].pending[c]
  ==>
  begin
    snoop_cluster(c, slots[s].line, false);
    slots[s].pending[c] := false;
    if !any_bit(slots[s].pending) then
      finish_slot(s);
    end;
  end;
end;

-- RESET
startstate
begin
  for c: Cluster do
    for l: Line do
      cache[c][l] := INVALID;
    end;
    undefine txn[c];
    txn[c].state := IDLE;
  end;
  draining := false;

  for p: Port do
    port_count[p] := 0;
    undefine port_queue[p];
  end;

  for w: Way do
    undefine ways[w];
    clear_presence(ways[w].presence);
  end;
  for e: Entry do
    undefine entries[e];
    entries[e].valid := false;
    entries[e].count := 0;
  end;
  walking := false;
  undefine walk_request;
  undefine walk_victim;

  rsp_count := 0;
  undefine rsp_queue;
  binv_count := 0;
  undefine binv_queue;

  for s: Slot do
    undefine slots[s];
    slots[s].busy := false;
  end;
end;

-- OWNERSHIP
invariant "at most one unique holder"
  forall l: Line do
    forall a: Cluster do
      cache[a][l] = UNIQUE ->
        forall b: Cluster do b = a | cache[b][l] = INVALID end
    end
  end;

-- TRACKING
invariant "every cached line is tracked or covered"
  forall c: Cluster do
    forall l: Line do
      cache[c][l] = INVALID | covered(c, l, false)
    end
  end;

invariant "a unique copy is tracked as unique or covered"
  forall c: Cluster do
    forall l: Line do
      cache[c][l] != UNIQUE | covered(c, l, true)
    end
  end;

-- PROGRESS
-- At any point the clusters may stop sending. Everything in flight must then
-- drain, and a state in which nothing can fire is reported as a deadlock.
function quiet(): boolean;
begin
  return !walking & rsp_count = 0 & binv_count = 0
         & (forall p: Port do port_count[p] = 0 end)
         & (forall t: Cluster do txn[t].state = IDLE end)
         & (forall s: Slot do !slots[s].busy end);
end;

rule "clusters stop sending"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & quiet()
==>
begin
end;

-- REACHED CASES
cover "binv waits behind a response"
  binv_count > 0 & rsp_count > 0;

cover "binv waits for an answered transaction"
  exists s: Slot do slots[s].busy & slots[s].after_valid end;

cover "answered transaction waits for a binv"
  exists t: Cluster do
    txn[t].state = SNOOP & exists s: Slot do txn[t].wait[s] end
  end;

cover "read sent behind an unanswered eviction of its line"
  exists l: Line do
    exists i: 0 .. RSP_DEPTH - 1 do
      i < rsp_count & rsp_queue[i].line = l & rsp_queue[i].op = EVICT
    end
    & exists t: Cluster do txn[t].state = WAIT_RESPONSE & txn[t].line = l end
  end;

cover "upgrade of a shared copy"
  exists t: Cluster do
    txn[t].state != IDLE & txn[t].op = READ_UNIQUE & cache[t][txn[t].line] = SHARED
  end;

cover "way victim"
  LAYOUT_WALK | (binv_count > 0 & binv_queue[0].cause = WAY_VICTIM);

cover "walk"
  !LAYOUT_WALK | (binv_count > 0 & binv_queue[0].cause = PREFIX_WALK);

cover "walking request granted before its fill"
  !LAYOUT_WALK | (walking & cache[walk_request.src][walk_request.line] != INVALID);
