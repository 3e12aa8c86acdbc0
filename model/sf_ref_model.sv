package sf_ref_model;

  import sf_pkg::*;

  typedef logic [TAG_HI_W-1:0] prefix_t;
  typedef logic [TAG_LO_W-1:0] tag_lo_t;
  typedef logic [CLUSTERS-1:0] presence_t;

  // TRACKED LINE
  typedef struct {
    prefix_t   tag_hi;
    tag_lo_t   tag_lo;
    presence_t presence;
    logic      is_unique;
  } line_t;

  // REQUEST AS THE BANK SERVES IT
  typedef struct {
    int unsigned      set;
    prefix_t          tag_hi;
    tag_lo_t          tag_lo;
    logic [2:0]       op;
    logic [SRC_W-1:0] src;
    logic [TXN_W-1:0] txn;
  } request_t;

  // EVENT TALLY, AS THE RING COUNTERS SHOULD SEE IT
  typedef struct {
    longint requests;
    longint hits;
    longint writes;
    longint victims;
    longint walks;
  } tally_t;

  function automatic bit is_write(logic [2:0] op);
    return op == OP_READ_SHARED || op == OP_READ_UNIQUE || op == OP_EVICT;
  endfunction

  function automatic bit is_read(logic [2:0] op);
    return op == OP_READ_SHARED || op == OP_READ_UNIQUE;
  endfunction

  // BACK-INVALIDATION OWED BY A BANK
  // A way victim is known by its set until the message names the line. The walk
  // placeholder stands for a walk whose victim prefix the first message will name.
  class binv_message;
    bit          cause;                    // 0 way victim, 1 prefix walk
    bit          placeholder;
    bit          known;
    int unsigned batch;
    int unsigned set;
    prefix_t     tag_hi;
    tag_lo_t     tag_lo;
    presence_t   presence;
    prefix_t     filled_hi;                // victim: the line whose fill took the way
    tag_lo_t     filled_lo;
    longint      after_index;              // bank order of the request that produced it
    bit          accepted;
    longint      accept_cycle;
  endclass

  class sf_bank_model;

    int unsigned  bank;
    line_t        sets [SETS][$];
    int           owed [SETS];                       // victims chosen and not yet named
    int           prefix_count [prefix_t];           // live lines per prefix
    bit           entry_valid [PREFIX_ENTRIES];
    prefix_t      entry_prefix [PREFIX_ENTRIES];
    bit           index_exact;
    longint       latest_served;
    longint       touched_index [$];                 // bank order of a recent request
    int           touched_entry [$];                 // an entry it carries or whose count it lowers
    binv_message  unoffered [$];                     // in the order the bank produces them
    binv_message  holds [$];                         // messages whose set must stay closed
    int unsigned  batch_count;
    int           last_walk_set;                     // walks go through the sets in increasing order
    request_t     walk_request;
    longint       walk_index;
    bit           walk_pending;
    tally_t       tally;
    longint       walks_started;
    longint       tie_checks_skipped;

    function new(int unsigned bank_number);
      bank = bank_number;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SETS; s++) begin
        sets[s].delete();
        owed[s] = 0;
      end
      prefix_count.delete();
      foreach (entry_valid[e]) begin
        entry_valid[e]  = 0;
        entry_prefix[e] = '0;
      end
      index_exact        = 1;
      latest_served      = -1;
      touched_index.delete();
      touched_entry.delete();
      unoffered.delete();
      holds.delete();
      batch_count        = 0;
      last_walk_set      = 0;
      walk_pending       = 0;
      tally              = '{default: 0};
      walks_started      = 0;
      tie_checks_skipped = 0;
    endfunction

    // LOOKUP HELPERS
    function int find_line(int unsigned set, prefix_t tag_hi, tag_lo_t tag_lo);
      for (int i = 0; i < sets[set].size(); i++)
        if (sets[set][i].tag_hi == tag_hi && sets[set][i].tag_lo == tag_lo)
          return i;
      return -1;
    endfunction

    function int live_count(prefix_t prefix);
      if (!prefix_count.exists(prefix))
        return 0;
      return prefix_count[prefix];
    endfunction

    function int live_prefixes();
      int total = 0;
      foreach (prefix_count[p])
        if (prefix_count[p] > 0)
          total++;
      return total;
    endfunction

    function int resident_entry(prefix_t prefix);
      foreach (entry_valid[e])
        if (entry_valid[e] && entry_prefix[e] == prefix)
          return e;
      return -1;
    endfunction

    function bit victim_unnamed();
      foreach (unoffered[i])
        if (unoffered[i].cause == 0 && !unoffered[i].known)
          return 1;
      return 0;
    endfunction

    function bit set_owes_victim(int unsigned set);
      return owed[set] > 0;
    endfunction

    // A request waits while its outcome rests on a message the bank has not named yet
    function bit blocked(request_t request);
      if (walk_pending)
        return 1;
      if (set_owes_victim(request.set))
        return 1;
      if (is_read(request.op) && live_count(request.tag_hi) == 0 && victim_unnamed())
        return 1;
      return 0;
    endfunction

    function bit idle();
      return unoffered.size() == 0 && !walk_pending;
    endfunction

    // REFERENCE COUNTS AND ENTRIES
    function void add_reference(prefix_t prefix);
      if (!prefix_count.exists(prefix))
        prefix_count[prefix] = 0;
      prefix_count[prefix]++;
    endfunction

    function void drop_reference(prefix_t prefix);
      prefix_count[prefix]--;
      if (prefix_count[prefix] == 0)
        prefix_count.delete(prefix);
    endfunction

    // The pipeline may still hold the last requests when an allocation reads the
    // table, so an entry that they carry, or whose count a victim of theirs lowers,
    // can look busy to the design and free to the model. The design then takes
    // another free entry if there is one, else it drains and takes this one, so only
    // the first case leaves the model unsure of the index. The window is taken as
    // three requests, one more than the stages behind M, to stay on the safe side.
    localparam int TOUCH_WINDOW = 3;

    function bit touched(int entry);
      foreach (touched_entry[i])
        if (touched_entry[i] == entry)
          return 1;
      return 0;
    endfunction

    function void note_entry(longint index, int entry);
      longint oldest;
      if (index > latest_served)
        latest_served = index;
      oldest = latest_served - TOUCH_WINDOW + 1;
      if (index < oldest)
        return;
      touched_index.push_back(index);
      touched_entry.push_back(entry);
      while (touched_index.size() > 0 && touched_index[0] < oldest) begin
        void'(touched_index.pop_front());
        void'(touched_entry.pop_front());
      end
    endfunction

    function int allocate_entry(prefix_t prefix);
      int chosen = -1;
      int free_entries = 0;
      int resident = resident_entry(prefix);
      if (resident >= 0)
        return resident;
      foreach (entry_valid[e]) begin
        if (!entry_valid[e] || live_count(entry_prefix[e]) == 0) begin
          free_entries++;
          if (chosen < 0)
            chosen = e;
        end
      end
      if (chosen < 0)
        return -1;
      if (touched(chosen) && free_entries > 1)
        index_exact = 0;
      entry_valid[chosen]  = 1;
      entry_prefix[chosen] = prefix;
      return chosen;
    endfunction

    // FILL A WAY
    function void insert_line(int unsigned set, line_t line, longint index);
      binv_message message;
      int occupied = sets[set].size() - owed[set];
      sets[set].push_back(line);
      add_reference(line.tag_hi);
      if (occupied >= WAYS) begin
        owed[set]++;
        tally.victims++;
        message = new();
        message.cause       = 0;
        message.set         = set;
        message.filled_hi   = line.tag_hi;
        message.filled_lo   = line.tag_lo;
        message.after_index = index;
        unoffered.push_back(message);
        holds.push_back(message);
      end
    endfunction

    // SERVE ONE REQUEST, IN BANK ORDER
    // Returns the response flit, the state before the request.
    function rsp_flit_t serve(request_t request, longint index);
      rsp_flit_t response;
      line_t     line;
      presence_t source_bit;
      int        way;
      int        entry;

      way        = find_line(request.set, request.tag_hi, request.tag_lo);
      source_bit = presence_t'(1) << request.src;
      response   = '0;
      response.txn = request.txn;
      if (way >= 0) begin
        response.hit       = 1;
        response.is_unique = sets[request.set][way].is_unique;
        response.presence  = sets[request.set][way].presence;
      end

      tally.requests++;
      if (way >= 0)
        tally.hits++;
      if (is_write(request.op))
        tally.writes++;

      entry = resident_entry(request.tag_hi);

      case (request.op)
        OP_READ_SHARED,
        OP_READ_UNIQUE: begin
          if (way >= 0) begin
            if (request.op == OP_READ_SHARED) begin
              sets[request.set][way].presence  |= source_bit;
              sets[request.set][way].is_unique  = 0;
            end else begin
              sets[request.set][way].presence   = source_bit;
              sets[request.set][way].is_unique  = 1;
            end
          end else if (live_count(request.tag_hi) == 0 && live_prefixes() >= PREFIX_ENTRIES) begin
            // every entry holds live lines: the response goes now and the fill waits for a walk
            walk_request = request;
            walk_index   = index;
            walk_pending = 1;
            tally.walks++;
            walks_started++;
            start_walk_placeholder(index);
            entry = -1;
          end else begin
            entry          = allocate_entry(request.tag_hi);
            line.tag_hi    = request.tag_hi;
            line.tag_lo    = request.tag_lo;
            line.presence  = source_bit;
            line.is_unique = request.op == OP_READ_UNIQUE;
            insert_line(request.set, line, index);
          end
        end
        OP_EVICT: begin
          if (way >= 0 && (sets[request.set][way].presence & source_bit) != 0) begin
            sets[request.set][way].presence  &= ~source_bit;
            sets[request.set][way].is_unique  = 0;
            if (sets[request.set][way].presence == 0) begin
              drop_reference(request.tag_hi);
              sets[request.set].delete(way);
            end
          end
        end
        default: ;
      endcase

      note_entry(index, entry);
      return response;
    endfunction

    function void start_walk_placeholder(longint index);
      binv_message message = new();
      message.cause       = 1;
      message.placeholder = 1;
      message.after_index = index;
      unoffered.push_back(message);
    endfunction

    // A BACK-INVALIDATION OFFERED AT THE PORT
    // Matches it to the oldest message owed (any member of a walk's batch), learns the
    // victim way or prefix, and returns the matched message, or null with a reason.
    function binv_message offer(binv_flit_t flit, output string reason);
      binv_message head;
      int          way;
      reason = "";

      if (flit.zero != 0) begin
        reason = $sformatf("reserved bits [63:58] = %0h", flit.zero);
        return null;
      end
      if (unoffered.size() == 0) begin
        reason = "no back-invalidation is owed by this bank";
        return null;
      end
      head = unoffered[0];

      // way victim
      if (head.cause == 0) begin
        if (flit.cause != 0) begin
          reason = "cause 1 while a way victim of set is owed first";
          return null;
        end
        if (flit.set != head.set) begin
          reason = $sformatf("way victim in set %0d, expected the full set %0d", flit.set, head.set);
          return null;
        end
        way = find_line(flit.set, flit.tag_hi, flit.tag_lo);
        if (way < 0) begin
          reason = "way victim is not a tracked line of its set";
          return null;
        end
        if (flit.tag_hi == head.filled_hi && flit.tag_lo == head.filled_lo) begin
          reason = "way victim is the line being filled";
          return null;
        end
        if (sets[flit.set][way].presence != flit.presence) begin
          reason = $sformatf("way victim presence %04h, tracked %04h", flit.presence, sets[flit.set][way].presence);
          return null;
        end
        note_entry(head.after_index, resident_entry(flit.tag_hi));
        drop_reference(flit.tag_hi);
        sets[flit.set].delete(way);
        owed[flit.set]--;
        head.known    = 1;
        head.tag_hi   = flit.tag_hi;
        head.tag_lo   = flit.tag_lo;
        head.presence = flit.presence;
        void'(unoffered.pop_front());
        return head;
      end

      // walk
      if (flit.cause != 1) begin
        reason = "way victim while a prefix walk is owed first";
        return null;
      end
      if (head.placeholder) begin
        learn_walk(flit.tag_hi, reason);
        if (reason != "")
          return null;
        head = unoffered[0];
      end
      if (int'(flit.set) < last_walk_set) begin
        reason = $sformatf("walk message for set %0d after one for set %0d", flit.set, last_walk_set);
        return null;
      end
      last_walk_set = flit.set;
      foreach (unoffered[i]) begin
        if (unoffered[i].cause != 1 || unoffered[i].batch != head.batch)
          break;
        if (unoffered[i].set == flit.set && unoffered[i].tag_hi == flit.tag_hi && unoffered[i].tag_lo == flit.tag_lo) begin
          binv_message matched = unoffered[i];
          if (matched.presence != flit.presence) begin
            reason = $sformatf("walk presence %04h, tracked %04h", flit.presence, matched.presence);
            return null;
          end
          unoffered.delete(i);
          return matched;
        end
      end
      reason = "walk message names no line of the victim prefix still owed";
      return null;
    endfunction

    // The victim entry has the lowest non-zero count, ties to the lowest index. Its
    // lines leave the model at once, then the waiting request fills its way.
    function void learn_walk(prefix_t victim, output string reason);
      int          lowest = -1;
      int          victim_entry;
      int          expected_entry = -1;
      line_t       line;
      binv_message message;
      binv_message batch [$];
      reason = "";

      if (live_count(victim) == 0) begin
        reason = $sformatf("walk on prefix %06h, which has no live line", victim);
        return;
      end
      foreach (prefix_count[p])
        if (prefix_count[p] > 0 && (lowest < 0 || prefix_count[p] < lowest))
          lowest = prefix_count[p];
      if (live_count(victim) != lowest) begin
        reason = $sformatf("walk on prefix %06h with count %0d, lowest count is %0d", victim, live_count(victim), lowest);
        return;
      end
      victim_entry = resident_entry(victim);
      foreach (entry_valid[e])
        if (expected_entry < 0 && entry_valid[e] && live_count(entry_prefix[e]) == lowest)
          expected_entry = e;
      if (index_exact && victim_entry != expected_entry) begin
        reason = $sformatf("walk on entry %0d, the tie goes to entry %0d (prefix %06h)", victim_entry, expected_entry, entry_prefix[expected_entry]);
        return;
      end
      if (!index_exact)
        foreach (entry_valid[e])
          if (entry_valid[e] && e != victim_entry && live_count(entry_prefix[e]) == lowest) begin
            tie_checks_skipped++;
            break;
          end

      batch_count++;
      last_walk_set = 0;
      void'(unoffered.pop_front());
      for (int s = 0; s < SETS; s++) begin
        for (int i = sets[s].size() - 1; i >= 0; i--) begin
          if (sets[s][i].tag_hi == victim) begin
            message = new();
            message.cause       = 1;
            message.known       = 1;
            message.batch       = batch_count;
            message.set         = s;
            message.tag_hi      = sets[s][i].tag_hi;
            message.tag_lo      = sets[s][i].tag_lo;
            message.presence    = sets[s][i].presence;
            message.after_index = walk_index;
            batch.push_back(message);
            holds.push_back(message);
            sets[s].delete(i);
          end
        end
      end
      prefix_count.delete(victim);
      foreach (unoffered[i])
        batch.push_back(unoffered[i]);
      unoffered = batch;

      // waiting allocation
      if (victim_entry >= 0) begin
        entry_prefix[victim_entry] = walk_request.tag_hi;
      end else begin
        victim_entry = allocate_entry(walk_request.tag_hi);
      end
      touched_index.delete();
      touched_entry.delete();
      note_entry(walk_index, victim_entry);
      walk_pending   = 0;
      line.tag_hi    = walk_request.tag_hi;
      line.tag_lo    = walk_request.tag_lo;
      line.presence  = presence_t'(1) << walk_request.src;
      line.is_unique = walk_request.op == OP_READ_UNIQUE;
      insert_line(walk_request.set, line, walk_index);
    endfunction

    // CHECKS OF THE MODEL ITSELF
    function string audit();
      int counted [prefix_t];
      for (int s = 0; s < SETS; s++)
        for (int i = 0; i < sets[s].size(); i++) begin
          if (sets[s][i].presence == 0)
            return $sformatf("set %0d holds a line with no presence", s);
          if (!counted.exists(sets[s][i].tag_hi))
            counted[sets[s][i].tag_hi] = 0;
          counted[sets[s][i].tag_hi]++;
        end
      foreach (counted[p])
        if (live_count(p) != counted[p])
          return $sformatf("prefix %06h counted %0d, lines %0d", p, live_count(p), counted[p]);
      foreach (prefix_count[p])
        if (!counted.exists(p))
          return $sformatf("prefix %06h counted %0d with no line", p, prefix_count[p]);
      if (live_prefixes() > PREFIX_ENTRIES)
        return "more live prefixes than entries";
      return "";
    endfunction

    function int tracked_lines();
      int total = 0;
      for (int s = 0; s < SETS; s++)
        total += sets[s].size();
      return total;
    endfunction

  endclass

endpackage
