--- a/tb/sf_tb.sv
+++ b/tb/sf_tb.sv
@@ -289,6 +289,7 @@
         end
       end
     end
+    hold_edge(handshake, any_ready);
 
     // core reset
     if (rst_n !== 1'b1) begin
@@ -694,7 +695,7 @@
   localparam logic [7:0] REG_ID      = 8'h00;
   localparam logic [7:0] REG_CONTROL = 8'h04;
   localparam logic [7:0] REG_SCRATCH = 8'h08;
-  localparam logic [31:0] ID_VALUE   = 32'h5346_0100;
+  localparam logic [31:0] ID_VALUE   = 32'h5346_0101;
 
   function automatic logic [7:0] event_address(int bank, int event_index);
     return 8'((bank % 2) * 32 + 4 * event_index);
@@ -747,6 +748,7 @@
   int      traffic_reserved_pct = 0;
   int      traffic_gap_pct   = 0;
   bit      traffic_high_bits = 0;
+  bit      traffic_bank_port = 0;     // port p sends to banks p and p + 4 only
   prefix_t traffic_pool [$];
   int      traffic_set_base  = 0;
 
@@ -770,6 +772,8 @@
     line = item.line();
     if (scoreboard.line_port.exists(line))
       item.port = scoreboard.line_port[line];
+    if (traffic_bank_port)
+      item.port = bank % NUM_PORTS;
     if (traffic_high_bits)
       item.flit.reserved = 2'($urandom);
     if (($urandom % 100) < traffic_gap_pct)
@@ -1674,6 +1678,22 @@
         fail($sformatf("no request accepted in the first cycle after the %0d-cycle reset", widths[w]));
       wait_cycles(300);
     end
+
+    // A core reset clears INGRESS_HOLD. The read is queued at once, so it starts in
+    // the first ring cycle after the reset.
+    set_all_ready(READY_RANDOM, 50);
+    hold_write(32'h1 | CONTROL_HOLD);
+    wait_cycles(20 + $urandom % 20);
+    accepts_before = opening_accepts;
+    core_reset_pulse(3);
+    note("rst_n pulse of 3 cycles during INGRESS_HOLD");
+    ring_expect_read(0, REG_CONTROL, 32'h1, "CONTROL after a core reset during the hold");
+    wait_ports_open();
+    @(posedge clk);
+    if (opening_accepts == accepts_before)
+      fail("no request accepted in the first cycle after the reset that cleared INGRESS_HOLD");
+    require(hold_closings == 1, "INGRESS_HOLD set before a core reset");
+    wait_cycles(100);
     traffic_on = 0;
     set_all_ready(READY_HIGH);
     wait_idle("reset drain", 20000);
@@ -1807,8 +1827,9 @@
     ring_access(1, 0, 8'h44, 32'h5, status, value, replied);
     if (!replied || status != 2 || value !== 32'd0)
       fail($sformatf("write of foot address 44: status %0d data %0h", status, value));
-    ring_write(0, REG_CONTROL, 32'hFFFF_FFFD);
-    ring_expect_read(0, REG_CONTROL, 32'h1, "CONTROL after writing ones to bits 31 to 2");
+    ring_write(0, REG_CONTROL, 32'hFFFF_FFF9);
+    ring_expect_read(0, REG_CONTROL, 32'h1, "CONTROL after writing ones to bits 31 to 3");
+    hold_registers();
     ring_write(0, 8'h30, 32'h1234);
     ring_expect_read(0, 8'h30, 32'd0, "a counter after a write");
 
@@ -1991,6 +2012,13 @@
     // traffic still flows after the ring and core resets
     wait_ports_open();
     ring_traffic(24, 6);
+
+    // INGRESS_HOLD in traffic, and a ring reset that meets its write
+    hold_meets_requests(4);
+    hold_in_traffic();
+    hold_write_cut(-1);
+    hold_write_cut(3);
+    note($sformatf("%0d of 2 writes of INGRESS_HOLD cut by a ring reset took effect", hold_landed));
     require(ring_replies > 40, "ring replies");
     require(aborted_checks == 5, "accesses aborted by a core reset");
     note($sformatf("slowest reply started %0d ring_clk cycles after the command's last byte", ring_worst_reply));
@@ -2181,6 +2209,338 @@
     last_scratch = 32'd0;
   endtask
 
+  // INGRESS HOLD
+  // The write edge is inside the block, so the monitor times the ports against the ring.
+  // The ports may close at any edge while the setting write is in flight and must be closed
+  // when its reply leaves ring_out. They stay closed until the clearing command has entered
+  // the ring, and must have reopened when the clearing reply leaves ring_out.
+  typedef enum int {HOLD_OPEN, HOLD_CLOSING, HOLD_CLOSED, HOLD_OPENING} hold_state_e;
+
+  localparam logic [31:0] CONTROL_HOLD = 32'h4;
+
+  hold_state_e hold_state         = HOLD_OPEN;
+  bit          hold_bit           = 0;       // the value CONTROL bit 2 must have
+  bit          hold_strict        = 0;       // traffic under which no skid buffer fills
+  bit          hold_clear_pending = 0;
+  longint      hold_clear_target  = 0;       // ring bytes sent once the clearing command is in
+  bit          hold_fell          = 0;
+  bit          hold_reopened      = 0;
+  int          hold_last_takes    = 0;
+  request_item hold_edge_items [$];          // taken at the last edge with a port open
+  request_item hold_meet_items [$];
+  request_item hold_reopen_items [$];
+  longint      hold_closings      = 0;
+  longint      hold_meets         = 0;       // closings with a transfer at every port at the last open edge
+  longint      hold_reopenings    = 0;
+  longint      hold_full_takes    = 0;       // reopenings at which every port took its waiting request
+  longint      hold_closed_valid  = 0;       // edges in the hold with a request valid at every port
+  longint      hold_responses     = 0;
+  longint      hold_binvs         = 0;
+  int          hold_landed        = 0;       // setting writes that a ring reset met and that landed
+  longint      hold_ready_faults  = 0;       // port edges with ready high in the current hold
+  longint      hold_taken_faults  = 0;
+  longint      hold_open_faults   = 0;       // edges with every port closed under strict traffic
+
+  // The first fault of a hold is shown, the rest are counted when the hold ends
+  function automatic void hold_end();
+    if (hold_ready_faults > 1)
+      fail($sformatf("%0d port edges with req_ready high and %0d request transfers in the hold that ends here",
+                     hold_ready_faults, hold_taken_faults));
+    hold_ready_faults = 0;
+    hold_taken_faults = 0;
+  endfunction
+
+  function automatic void hold_edge(bit handshake [NUM_PORTS], bit any_ready);
+    int ready_count = 0;
+    int takes       = 0;
+    int valid_count = 0;
+    foreach (req_ready[p]) begin
+      ready_count += req_ready[p] === 1'b1;
+      takes       += handshake[p];
+      valid_count += req_valid[p] === 1'b1;
+    end
+
+    // a core reset clears the bit
+    if (rst_n !== 1'b1) begin
+      if (hold_state == HOLD_CLOSED)
+        hold_end();
+      hold_state = HOLD_OPEN;
+      hold_bit   = 0;
+      return;
+    end
+
+    case (hold_state)
+      HOLD_CLOSING: begin
+        if (any_ready) begin
+          if (hold_fell && hold_strict)
+            fail("req_ready rose again after it had fallen at every port while the write setting INGRESS_HOLD was in flight");
+          hold_fell       = 0;
+          hold_last_takes = takes;
+          hold_edge_items.delete();
+          foreach (handshake[p])
+            if (handshake[p])
+              hold_edge_items.push_back(current[p]);
+        end else begin
+          hold_fell = 1;
+        end
+        if (ring_out_valid === 1'b1) begin
+          foreach (req_ready[p])
+            if (req_ready[p] !== 1'b0)
+              fail($sformatf("req%0d_ready %b when the reply of the write setting INGRESS_HOLD left ring_out", p, req_ready[p]));
+          hold_state = HOLD_CLOSED;
+          hold_closings++;
+          if (hold_last_takes == NUM_PORTS)
+            hold_meets++;
+          foreach (hold_edge_items[i])
+            hold_meet_items.push_back(hold_edge_items[i]);
+        end
+      end
+
+      HOLD_CLOSED: begin
+        foreach (req_ready[p])
+          if (req_ready[p] !== 1'b0) begin
+            if (hold_ready_faults == 0)
+              fail($sformatf("req%0d_ready %b while INGRESS_HOLD is set, req%0d_valid %b", p, req_ready[p], p, req_valid[p]));
+            hold_ready_faults++;
+            hold_taken_faults += handshake[p];
+          end
+        if (valid_count == NUM_PORTS)
+          hold_closed_valid++;
+        foreach (rsp_valid[p])
+          if (rsp_valid[p] === 1'b1 && rsp_ready[p] === 1'b1)
+            hold_responses++;
+        if (binv_valid === 1'b1 && binv_ready === 1'b1)
+          hold_binvs++;
+        // the design samples the last byte one ring edge after it is driven
+        if (hold_clear_pending && ring_bytes_sent >= hold_clear_target && ring_cycle >= ring_last_byte) begin
+          hold_end();
+          hold_state    = HOLD_OPENING;
+          hold_reopened = 0;
+        end
+      end
+
+      HOLD_OPENING: begin
+        if (!hold_reopened && any_ready) begin
+          hold_reopened = 1;
+          hold_reopenings++;
+          if (ready_count != NUM_PORTS)
+            fail($sformatf("only %0d request ports reopened at the first edge with a ready high after the write clearing INGRESS_HOLD", ready_count));
+          if (takes == NUM_PORTS)
+            hold_full_takes++;
+          foreach (handshake[p])
+            if (handshake[p])
+              hold_reopen_items.push_back(current[p]);
+        end
+        if (ring_out_valid === 1'b1) begin
+          if (!hold_reopened)
+            fail("request ports still closed when the reply of the write clearing INGRESS_HOLD left ring_out");
+          hold_state = HOLD_OPEN;
+        end
+      end
+
+      default: begin
+        if (hold_strict && valid_count == NUM_PORTS && ready_count == 0) begin
+          if (hold_open_faults == 0)
+            fail("every request port closed while INGRESS_HOLD is clear");
+          hold_open_faults++;
+        end
+      end
+    endcase
+  endfunction
+
+  // A CONTROL write through the monitor. Only a write that changes bit 2 moves the ports.
+  task automatic hold_write(logic [31:0] data);
+    hold_state_e expected = data[2] ? HOLD_CLOSED : HOLD_OPEN;
+    if (data[2] && !hold_bit) begin
+      hold_fell       = 0;
+      hold_last_takes = 0;
+      hold_edge_items.delete();
+      hold_state      = HOLD_CLOSING;
+    end else if (!data[2] && hold_bit) begin
+      hold_clear_target  = ring_bytes_sent + ring_tx.size() + 6;
+      hold_clear_pending = 1;
+    end
+    ring_write(0, REG_CONTROL, data);
+    hold_clear_pending = 0;
+    hold_bit           = data[2];
+    if (hold_state != expected) begin
+      fail($sformatf("CONTROL write of %0h: the ports were not followed through the write", data));
+      hold_state = expected;
+    end
+  endtask
+
+  task automatic wait_drained(string where, int limit);
+    int waited = 0;
+    do begin
+      @(posedge clk);
+      waited++;
+    end while (!(scoreboard.idle() && binv_valid !== 1'b1 && all_responses_taken()) && waited < limit);
+    if (waited >= limit)
+      fail($sformatf("%s: requests still unanswered after %0d cycles (%s)", where, limit, scoreboard.pending_summary()));
+  endtask
+
+  function automatic void expect_all_answered(request_item items [$], string what);
+    foreach (items[i])
+      if (!items[i].answered)
+        fail($sformatf("%s not answered: %s", what, items[i].describe()));
+  endfunction
+
+  // Bit 2 reads back, bits 31 to 3 stay 0, and writes that leave bit 2 as it is
+  // change nothing at the ports. No traffic, so every ready is seen.
+  task automatic hold_registers();
+    hold_write(32'hFFFF_FFFD);
+    ring_expect_read(0, REG_CONTROL, 32'h5, "CONTROL after writing ones to bits 31 to 2");
+    hold_write(CONTROL_HOLD);
+    ring_expect_read(0, REG_CONTROL, CONTROL_HOLD, "CONTROL with the hold set and the counters disabled");
+    hold_write(32'h1);
+    ring_expect_read(0, REG_CONTROL, 32'h1, "CONTROL after clearing INGRESS_HOLD");
+    hold_write(32'h1);
+    require(hold_closings == 1 && hold_reopenings == 1, "INGRESS_HOLD set and cleared without traffic");
+  endtask
+
+  // Lookups from port p go to banks p and p + 4 only, so every skid buffer keeps room and
+  // every port has ready high until the hold closes it. The last edge with the ports open
+  // is then the write edge, and a request meets the write there at every port.
+  task automatic hold_meets_requests(int rounds);
+    longint meets_before     = hold_meets;
+    longint takes_before     = hold_full_takes;
+    longint reopening_before = hold_reopenings;
+    new_pool(8);
+    traffic_bank_port    = 1;
+    traffic_write_pct    = 0;
+    traffic_reserved_pct = 0;
+    traffic_gap_pct      = 0;
+    traffic_high_bits    = 0;
+    traffic_depth        = 3;
+    traffic_sets         = 16;
+    traffic_lows         = 16;
+    set_all_ready(READY_HIGH);
+    hold_meet_items.delete();
+    hold_reopen_items.delete();
+    hold_strict = 1;
+    traffic_on  = 1;
+    wait_cycles(40);
+    for (int round = 0; round < rounds; round++) begin
+      hold_write(32'h1 | CONTROL_HOLD);
+      wait_cycles(10 + $urandom % 30);
+      hold_write(32'h1);
+      if (round % 2 == 1)
+        hold_write(32'h1);
+      wait_cycles(10 + $urandom % 30);
+    end
+    traffic_on = 0;
+    wait_idle("hold against full ports");
+    hold_strict       = 0;
+    traffic_bank_port = 0;
+    if (hold_open_faults > 1)
+      fail($sformatf("%0d edges with every request port closed while INGRESS_HOLD was clear", hold_open_faults));
+    expect_all_answered(hold_meet_items, "request taken at the write edge setting INGRESS_HOLD");
+    expect_all_answered(hold_reopen_items, "request taken when INGRESS_HOLD was cleared");
+    note($sformatf("hold against full ports: %0d of %0d write edges met a request at every port, %0d of %0d clears took one at every port",
+                   hold_meets - meets_before, rounds, hold_full_takes - takes_before, rounds));
+    require(hold_meets - meets_before == rounds, "a request at every port at every write edge setting INGRESS_HOLD");
+    require(hold_full_takes - takes_before == rounds && hold_reopenings - reopening_before == rounds,
+            "a waiting request at every port taken when INGRESS_HOLD was cleared");
+  endtask
+
+  // Random traffic with responses and back-invalidations held back, then the hold. Work in
+  // flight drains under it, the counters see it, and a ring reset leaves the bit set.
+  task automatic hold_in_traffic();
+    longint      responses_before = hold_responses;
+    longint      binvs_before     = hold_binvs;
+    longint      valid_before     = hold_closed_valid;
+    int          in_flight;
+    new_pool(12);
+    traffic_sets         = 3;
+    traffic_lows         = 24;
+    traffic_write_pct    = 60;
+    traffic_reserved_pct = 0;
+    traffic_gap_pct      = 0;
+    traffic_high_bits    = 0;
+    traffic_depth        = 3;
+    set_all_ready(READY_HIGH);
+    clear_counters();
+    hold_meet_items.delete();
+    hold_reopen_items.delete();
+    traffic_on = 1;
+    wait_cycles(300);
+    set_all_ready(READY_RANDOM, 30);
+    binv_mode = READY_LOW;
+    wait_cycles(60);
+    hold_write(32'h1 | CONTROL_HOLD);
+    in_flight = scoreboard.outstanding.size();
+    note($sformatf("INGRESS_HOLD set with %0d requests outstanding", in_flight));
+    require(in_flight > 0, "requests outstanding when INGRESS_HOLD was set");
+
+    // ring reset alone during the hold
+    ring_reset_pulse(3);
+    ring_expect_read(0, REG_CONTROL, 32'h1 | CONTROL_HOLD, "CONTROL after a ring reset during the hold");
+
+    // responses and back-invalidations go on
+    set_all_ready(READY_HIGH);
+    wait_drained("hold in traffic", 4000);
+    require(hold_responses > responses_before, "responses transferred while INGRESS_HOLD was set");
+    require(hold_binvs > binvs_before, "back-invalidations transferred while INGRESS_HOLD was set");
+    check_counters("during the hold", 8'h01 << ($urandom % NUM_BANKS), ALL_EVENTS, 1);
+
+    // the other bits of CONTROL
+    hold_write(CONTROL_HOLD);
+    ring_expect_read(0, REG_CONTROL, CONTROL_HOLD, "CONTROL with the counters disabled during the hold");
+    hold_write(32'h3 | CONTROL_HOLD);
+    scoreboard.clear_counts();
+    ring_expect_read(0, REG_CONTROL, 32'h1 | CONTROL_HOLD, "CONTROL after a clear during the hold");
+    ring_expect_read(0, 8'h30, 32'd0, "port 0 requests after a clear during the hold");
+    ring_expect_read(0, 8'h40, 32'd0, "back-invalidations after a clear during the hold");
+    require(hold_closed_valid > valid_before + 1000, "requests valid at every port through the hold");
+
+    hold_write(32'h1);
+    wait_cycles(200);
+    traffic_on = 0;
+    set_all_ready(READY_HIGH);
+    wait_idle("hold in traffic drain", 20000);
+    expect_all_answered(hold_meet_items, "request taken at the write edge setting INGRESS_HOLD");
+    expect_all_answered(hold_reopen_items, "request taken when INGRESS_HOLD was cleared");
+    require(hold_reopen_items.size() > 0, "waiting requests taken when INGRESS_HOLD was cleared");
+  endtask
+
+  // A ring reset that meets the setting write. The write lands or not, and the ports agree
+  // with what CONTROL reads afterwards.
+  task automatic hold_write_cut(int delay);
+    ring_frame_t frame;
+    logic [31:0] value;
+    ring_command(frame, 1, 0, REG_CONTROL, 32'h1 | CONTROL_HOLD);
+    ring_expect = 1;
+    if (delay < 0) begin
+      ring_reset_on_last_byte = 3;
+      ring_send(frame);
+      while (ring_reset_left > 0 || ring_rst_n !== 1'b1)
+        @(posedge ring_clk);
+      ring_expect = 0;
+      ring_frames.delete();
+    end else begin
+      ring_send(frame);
+      repeat (delay) @(posedge ring_clk);
+      cut_by_ring_reset(3);
+    end
+    ring_read(0, REG_CONTROL, value);
+    wait_cycles(2);
+    if (value === (32'h1 | CONTROL_HOLD)) begin
+      hold_landed++;
+      foreach (req_ready[p])
+        if (req_ready[p] !== 1'b0)
+          fail($sformatf("req%0d_ready high with INGRESS_HOLD read back set after a ring reset met its write", p));
+      hold_bit   = 1;
+      hold_state = HOLD_CLOSED;
+      hold_write(32'h1);
+    end else if (value === 32'h1) begin
+      foreach (req_ready[p])
+        if (req_ready[p] !== 1'b1)
+          fail($sformatf("req%0d_ready low with INGRESS_HOLD read back clear after a ring reset met its write", p));
+    end else begin
+      fail($sformatf("CONTROL %0h after a ring reset met a write of %0h", value, 32'h1 | CONTROL_HOLD));
+    end
+  endtask
+
   // BACKPRESSURE
   task automatic test_backpressure();
     int percents [5] = '{90, 50, 10, 70, 30};
