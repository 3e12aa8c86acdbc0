package sf_tb_pkg;

  import sf_pkg::*;
  import sf_ref_model::*;

  // RUN STATE
  int     errors      = 0;
  int     error_limit = 30;
  longint cycle       = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == error_limit)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  typedef logic [40:0] line_address_t;     // bank, set, low tag, high tag as in the flit

  // REQUEST ITEM
  class request_item;
    req_flit_t     flit;
    int            port;
    int            gap;                    // idle cycles before it is presented
    string         label;
    bit            accepted;
    bit            answered;
    longint        accept_cycle;
    longint        present_cycle;
    longint        transfer_cycle;
    rsp_flit_t     response;

    function new(int port_number, int bank, int set, prefix_t tag_hi, tag_lo_t tag_lo,
                 logic [2:0] op, logic [SRC_W-1:0] src);
      port          = port_number;
      flit          = '0;
      flit.bank     = bank[2:0];
      flit.set      = set[SET_W-1:0];
      flit.tag_hi   = tag_hi;
      flit.tag_lo   = tag_lo;
      flit.op       = op;
      flit.src      = src;
      gap           = 0;
      label         = "";
      accepted      = 0;
      answered      = 0;
    endfunction

    function line_address_t line();
      return {flit.tag_hi, flit.tag_lo, flit.set, flit.bank};
    endfunction

    function request_t model_request();
      request_t request;
      request.set    = flit.set;
      request.tag_hi = flit.tag_hi;
      request.tag_lo = flit.tag_lo;
      request.op     = flit.op;
      request.src    = flit.src;
      request.txn    = flit.txn;
      return request;
    endfunction

    function string describe();
      return $sformatf("%s txn %0d port %0d bank %0d set %0d line %06h/%03h op %0d src %0d",
                       label, flit.txn, port, flit.bank, flit.set, flit.tag_hi, flit.tag_lo, flit.op, flit.src);
    endfunction
  endclass

  // RESPONSE AS PRESENTED AT A PORT
  class response_event;
    request_item item;
    rsp_flit_t   flit;
    int          bank;
    longint      index;                    // bank order
    longint      present_cycle;
    bit          accepted;
    longint      accept_cycle;
  endclass

  // SCOREBOARD
  class sf_scoreboard;

    sf_bank_model  models [NUM_BANKS];
    request_item   outstanding [int];
    response_event waiting [NUM_BANKS][$];         // presented, not yet served by the model
    response_event unaccepted [NUM_BANKS][$];
    response_event at_port [NUM_PORTS];
    binv_message   binv_at_port;
    longint        next_index [NUM_BANKS];
    longint        last_present [NUM_BANKS];
    bit            txn_busy [1 << TXN_W];
    int            next_txn;
    int            line_outstanding [line_address_t];
    int            line_port [line_address_t];

    // tallies since the last clear of the ring counters
    longint        port_accepts [NUM_PORTS];
    longint        binv_accepts;

    // coverage of the run
    longint        responses;
    longint        hits;
    longint        victims_seen;
    longint        walk_messages_seen;
    longint        walks_seen;
    longint        dropped_at_reset;
    longint        held_responses_checked;
    longint        last_progress_cycle;

    function new();
      for (int b = 0; b < NUM_BANKS; b++) begin
        models[b]       = new(b);
        next_index[b]   = 0;
        last_present[b] = 0;
      end
      foreach (txn_busy[t])
        txn_busy[t] = 0;
      next_txn = 0;
      clear_counts();
      responses              = 0;
      hits                   = 0;
      victims_seen           = 0;
      walk_messages_seen     = 0;
      walks_seen             = 0;
      dropped_at_reset       = 0;
      held_responses_checked = 0;
      last_progress_cycle    = 0;
    endfunction

    function void clear_counts();
      foreach (port_accepts[p])
        port_accepts[p] = 0;
      binv_accepts = 0;
      foreach (models[b])
        models[b].tally = '{default: 0};
    endfunction

    // TRANSACTION IDS
    function logic [TXN_W-1:0] allocate_txn();
      for (int tries = 0; tries < (1 << TXN_W); tries++) begin
        int candidate = next_txn;
        next_txn = (next_txn + 1) % (1 << TXN_W);
        if (!txn_busy[candidate]) begin
          txn_busy[candidate] = 1;
          return candidate[TXN_W-1:0];
        end
      end
      fail("no free transaction ID");
      return '0;
    endfunction

    function void release_item(request_item item);
      line_address_t line = item.line();
      txn_busy[item.flit.txn] = 0;
      if (line_outstanding.exists(line)) begin
        line_outstanding[line]--;
        if (line_outstanding[line] <= 0) begin
          line_outstanding.delete(line);
          line_port.delete(line);
        end
      end
    endfunction

    function void item_queued(request_item item);
      line_address_t line = item.line();
      if (!line_outstanding.exists(line))
        line_outstanding[line] = 0;
      line_outstanding[line]++;
      line_port[line] = item.port;
    endfunction

    // REQUEST PORT
    function void request_accepted(request_item item);
      int txn = item.flit.txn;
      if (outstanding.exists(txn))
        fail($sformatf("transaction %0d accepted twice", txn));
      item.accepted     = 1;
      item.accept_cycle = cycle;
      outstanding[txn]  = item;
      port_accepts[item.port]++;
    endfunction

    // RESPONSE PORTS
    function void response_presented(int port, rsp_flit_t flit);
      response_event event_record;
      request_item   item;

      if (!outstanding.exists(flit.txn)) begin
        fail($sformatf("response on port %0d for transaction %0d, which is not outstanding", port, flit.txn));
        return;
      end
      item = outstanding[flit.txn];
      outstanding.delete(flit.txn);
      if (item.port != port)
        fail($sformatf("response for %s returned on port %0d", item.describe(), port));
      item.present_cycle = cycle;
      item.answered      = 1;
      item.response      = flit;

      event_record               = new();
      event_record.item          = item;
      event_record.flit          = flit;
      event_record.bank          = item.flit.bank;
      event_record.index         = next_index[event_record.bank]++;
      event_record.present_cycle = cycle;
      event_record.accepted      = 0;
      at_port[port]              = event_record;
      waiting[event_record.bank].push_back(event_record);
      unaccepted[event_record.bank].push_back(event_record);

      responses++;
      last_progress_cycle = cycle;
      release_item(item);
      serve_bank(event_record.bank);
    endfunction

    function void response_accepted(int port);
      response_event event_record = at_port[port];
      if (event_record == null) begin
        fail($sformatf("handshake on response port %0d with no response presented", port));
        return;
      end
      event_record.accepted     = 1;
      event_record.accept_cycle = cycle;
      event_record.item.transfer_cycle = cycle;
      for (int i = 0; i < unaccepted[event_record.bank].size(); i++)
        if (unaccepted[event_record.bank][i] == event_record) begin
          unaccepted[event_record.bank].delete(i);
          break;
        end
      at_port[port] = null;
    endfunction

    // MODEL, IN BANK ORDER
    function void serve_bank(int bank);
      response_event event_record;
      rsp_flit_t     expected;
      request_t      request;
      binv_message   message;

      while (waiting[bank].size() > 0) begin
        event_record = waiting[bank][0];
        request      = event_record.item.model_request();
        if (models[bank].blocked(request))
          break;

        // sets closed by a back-invalidation produced earlier in bank order
        for (int i = 0; i < models[bank].holds.size(); i++) begin
          message = models[bank].holds[i];
          if (message.set == request.set && message.after_index < event_record.index) begin
            held_responses_checked++;
            if (!message.accepted || event_record.present_cycle <= message.accept_cycle)
              fail($sformatf("DR-2: response for %s at cycle %0d, while a back-invalidation of set %0d (line %06h/%03h, cause %0d) %s",
                             event_record.item.describe(), event_record.present_cycle, message.set,
                             message.tag_hi, message.tag_lo, message.cause,
                             message.accepted ? $sformatf("was accepted only at cycle %0d", message.accept_cycle)
                                              : "was not accepted yet"));
          end
        end

        expected = models[bank].serve(request, event_record.index);
        if (expected !== event_record.flit)
          fail($sformatf("response for %s: hit %0d unique %0d presence %04h, expected hit %0d unique %0d presence %04h",
                         event_record.item.describe(), event_record.flit.hit, event_record.flit.is_unique,
                         event_record.flit.presence, expected.hit, expected.is_unique, expected.presence));
        if (expected.hit)
          hits++;
        void'(waiting[bank].pop_front());
        last_present[bank] = event_record.present_cycle;

        // prune holds that no later response can violate
        for (int i = models[bank].holds.size() - 1; i >= 0; i--) begin
          message = models[bank].holds[i];
          if (message.accepted && message.accept_cycle < last_present[bank])
            models[bank].holds.delete(i);
        end
      end
    endfunction

    // BACK-INVALIDATION PORT
    function void binv_offered(binv_flit_t flit);
      int          bank = flit.bank;
      string       reason;
      binv_message message;

      message = models[bank].offer(flit, reason);
      if (message == null) begin
        fail($sformatf("back-invalidation bank %0d set %0d line %06h/%03h presence %04h cause %0d: %s",
                       bank, flit.set, flit.tag_hi, flit.tag_lo, flit.presence, flit.cause, reason));
        binv_at_port = null;
        return;
      end
      binv_at_port        = message;
      last_progress_cycle = cycle;
      if (flit.cause == 0)
        victims_seen++;
      else
        walk_messages_seen++;

      // every response produced before it must have been accepted already
      for (int i = 0; i < unaccepted[bank].size(); i++)
        if (unaccepted[bank][i].index <= message.after_index)
          fail($sformatf("back-invalidation of bank %0d set %0d offered before the response for %s was accepted",
                         bank, flit.set, unaccepted[bank][i].item.describe()));
      serve_bank(bank);
    endfunction

    function void binv_accepted();
      if (binv_at_port == null)
        return;
      binv_at_port.accepted     = 1;
      binv_at_port.accept_cycle = cycle;
      binv_at_port              = null;
      binv_accepts++;
    endfunction

    // CORE RESET
    // Requests accepted and not answered are lost, as is all tracking state.
    function void core_reset();
      foreach (outstanding[txn]) begin
        dropped_at_reset++;
        release_item(outstanding[txn]);
      end
      outstanding.delete();
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (waiting[b].size() > 0)
          note($sformatf("bank %0d: %0d responses still waiting on a back-invalidation are dropped by the reset", b, waiting[b].size()));
        waiting[b].delete();
        unaccepted[b].delete();
        walks_seen += models[b].walks_started;
        models[b].reset();
        next_index[b]   = 0;
        last_present[b] = 0;
      end
      foreach (at_port[p])
        at_port[p] = null;
      binv_at_port = null;
      clear_counts();
    endfunction

    // STATE QUERIES
    function bit idle();
      if (outstanding.size() > 0)
        return 0;
      for (int b = 0; b < NUM_BANKS; b++)
        if (waiting[b].size() > 0 || !models[b].idle())
          return 0;
      return 1;
    endfunction

    function string pending_summary();
      string text = $sformatf("%0d outstanding", outstanding.size());
      for (int b = 0; b < NUM_BANKS; b++)
        if (waiting[b].size() > 0 || !models[b].idle())
          text = {text, $sformatf(", bank %0d: %0d responses waiting, %0d back-invalidations owed%s", b,
                                  waiting[b].size(), models[b].unoffered.size(),
                                  models[b].walk_pending ? ", walk victim not named" : "")};
      return text;
    endfunction

    function void audit_models();
      string problem;
      for (int b = 0; b < NUM_BANKS; b++) begin
        problem = models[b].audit();
        if (problem != "")
          fail($sformatf("reference model of bank %0d: %s", b, problem));
      end
    endfunction

    function longint total_walks();
      longint total = walks_seen;
      for (int b = 0; b < NUM_BANKS; b++)
        total += models[b].walks_started;
      return total;
    endfunction

    function longint tie_checks_skipped();
      longint total = 0;
      for (int b = 0; b < NUM_BANKS; b++)
        total += models[b].tie_checks_skipped;
      return total;
    endfunction

    function int tracked_lines();
      int total = 0;
      for (int b = 0; b < NUM_BANKS; b++)
        total += models[b].tracked_lines();
      return total;
    endfunction

  endclass

endpackage
