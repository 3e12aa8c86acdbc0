--- a/tb/sf_tb.sv
+++ b/tb/sf_tb.sv
@@ -228,6 +228,8 @@
         note($sformatf("ports open %0d cycles after the first edge with rst_n high", clear_cycles));
         if (clear_cycles < 256 || clear_cycles > 300)
           fail($sformatf("ports opened %0d cycles after the first edge with rst_n high, the specification allows 256 to 300", clear_cycles));
+      end else if (rst_n === 1'b1 && cycle - last_reset_edge - 1 > 300 && hold_keeps_closed()) begin
+        ports_closed = 0;
       end
     end
 
@@ -289,6 +291,7 @@
         end
       end
     end
+    hold_edge(handshake, any_ready);
 
     // core reset
     if (rst_n !== 1'b1) begin
@@ -694,7 +697,7 @@
   localparam logic [7:0] REG_ID      = 8'h00;
   localparam logic [7:0] REG_CONTROL = 8'h04;
   localparam logic [7:0] REG_SCRATCH = 8'h08;
-  localparam logic [31:0] ID_VALUE   = 32'h5346_0100;
+  localparam logic [31:0] ID_VALUE   = 32'h5346_0101;
 
   function automatic logic [7:0] event_address(int bank, int event_index);
     return 8'((bank % 2) * 32 + 4 * event_index);
@@ -747,6 +750,7 @@
   int      traffic_reserved_pct = 0;
   int      traffic_gap_pct   = 0;
   bit      traffic_high_bits = 0;
+  bit      traffic_bank_port = 0;     // port p sends to banks p and p + 4 only
   prefix_t traffic_pool [$];
   int      traffic_set_base  = 0;
 
@@ -770,6 +774,8 @@
     line = item.line();
     if (scoreboard.line_port.exists(line))
       item.port = scoreboard.line_port[line];
+    if (traffic_bank_port)
+      item.port = bank % NUM_PORTS;
     if (traffic_high_bits)
       item.flit.reserved = 2'($urandom);
     if (($urandom % 100) < traffic_gap_pct)
@@ -1634,6 +1640,8 @@
   // CORE RESET IN TRAFFIC
   task automatic test_reset();
     int          widths [4] = '{1, 2, 3, 20};
+    int          hold_widths [2] = '{3, 1};
+    int          sweep_offsets [12] = '{0, 30, 46, 50, 52, 54, 56, 58, 60, 62, 70, 118};
     int          stale [NUM_BANKS] = '{27, 44, 9, 61, 18, 35, 52, 3};
     int          walked [NUM_BANKS];
     int          log_start;
@@ -1674,9 +1682,39 @@
         fail($sformatf("no request accepted in the first cycle after the %0d-cycle reset", widths[w]));
       wait_cycles(300);
     end
+
+    // A core reset clears INGRESS_HOLD, down to the one-cycle pulse. The read is queued
+    // at once, so it starts in the first ring cycle after the reset.
+    foreach (hold_widths[w]) begin
+      set_all_ready(READY_RANDOM, 50);
+      hold_write(32'h1 | CONTROL_HOLD);
+      wait_cycles(20 + $urandom % 20);
+      accepts_before = opening_accepts;
+      core_reset_pulse(hold_widths[w]);
+      note($sformatf("rst_n pulse of %0d cycles during INGRESS_HOLD", hold_widths[w]));
+      ring_expect_read(0, REG_CONTROL, 32'h1, $sformatf("CONTROL after a %0d-cycle core reset during the hold", hold_widths[w]));
+      wait_ports_open();
+      @(posedge clk);
+      if (opening_accepts == accepts_before)
+        fail($sformatf("no request accepted in the first cycle after the %0d-cycle reset that cleared INGRESS_HOLD", hold_widths[w]));
+      wait_cycles(100);
+    end
+    require(hold_closings == 2, "INGRESS_HOLD set before a core reset");
+
+    // a write of INGRESS_HOLD against a core reset, and one after the reset's wait
+    foreach (sweep_offsets[i])
+      hold_write_meets_reset(sweep_offsets[i], 1 + i % 3);
+    note($sformatf("writes of INGRESS_HOLD that met a core reset: %0d aborted, %0d undone, %0d performed after the wait",
+                   sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2]));
+    require(sweep_outcomes[0] > 0, "a write of INGRESS_HOLD aborted by a core reset");
+    require(sweep_outcomes[1] > 0, "a write of INGRESS_HOLD answered with status 0 and undone by a core reset");
+    require(sweep_outcomes[2] > 0, "a write of INGRESS_HOLD performed after the wait of a core reset");
+    hold_after_reset_wait();
+    wait_cycles(100);
     traffic_on = 0;
     set_all_ready(READY_HIGH);
     wait_idle("reset drain", 20000);
+    expect_all_answered(hold_reopen_items, "request taken when INGRESS_HOLD was cleared after a core reset");
     foreach (opening_items[i])
       if (!opening_items[i].answered)
         fail($sformatf("request accepted at the end of the clear not answered: %s", opening_items[i].describe()));
@@ -1807,8 +1845,9 @@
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
 
@@ -1991,6 +2030,13 @@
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
@@ -2181,6 +2227,483 @@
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
+  bit          reset_hold_possible = 0;      // a write that met a core reset may have set the bit
+  longint      reset_holds        = 0;       // resets whose ports stayed closed past 300 cycles
+  int          sweep_outcomes [3] = '{0, 0, 0};   // aborted, undone, taken effect after the wait
+
+  // Past the 300th cycle after a core reset with every port still closed. Only a hold written
+  // after the reset's wait may keep them closed, and the hold monitor then follows them.
+  function automatic bit hold_keeps_closed();
+    if (hold_state == HOLD_OPEN && !reset_hold_possible)
+      return 0;
+    hold_state = HOLD_CLOSED;
+    hold_bit   = 1;
+    reset_holds++;
+    note($sformatf("ports still closed %0d cycles after the first edge with rst_n high, under INGRESS_HOLD", cycle - last_reset_edge - 1));
+    return 1;
+  endfunction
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
+  // A core reset that meets a write setting INGRESS_HOLD. The reset is asked for 'offset'
+  // cycles after the command is queued, and the command's last byte is sampled about 56
+  // cycles after that. The reply may have status 0 or 1. A write performed before or
+  // during the reset is undone, and one that reaches the core side after the reset is
+  // performed after the wait and holds the ports closed until a clearing write.
+  task automatic hold_write_meets_reset(int offset, int width);
+    ring_frame_t frame;
+    ring_frame_t reply;
+    logic [31:0] written = 32'h1 | CONTROL_HOLD;
+    logic [31:0] data;
+    logic [31:0] value;
+    longint      target;
+    longint      queued;
+    longint      last_byte   = 0;
+    longint      reply_cycle = 0;
+    longint      first_reset;
+    longint      released;
+    longint      released_ring = 0;
+    longint      holds_before = reset_holds;
+    int          status;
+    bit          landed;
+    bit          held;
+    string       trial;
+
+    ring_command(frame, 1, 0, REG_CONTROL, written);
+    @(posedge ring_clk);
+    ring_frames.delete();
+    ring_frame_starts.delete();
+    ring_expect         = 1;
+    reset_hold_possible = 1;
+    target = ring_bytes_sent + ring_tx.size() + 6;
+    for (int k = 0; k < 6; k++) begin
+      ring_tx.push_back(frame[k]);
+      ring_tx_wait.push_back(0);
+    end
+    queued = cycle;
+
+    // the reset and the reply, timed in clk cycles
+    while ((ring_frames.size() == 0 || cycle - queued <= offset + width + 2) && cycle - queued < 4000) begin
+      @(posedge clk);
+      if (cycle - queued == offset)
+        core_reset_left = width;
+      if (last_byte == 0 && ring_bytes_sent >= target)
+        last_byte = cycle + 8;
+      if (reply_cycle == 0 && ring_out_valid === 1'b1)
+        reply_cycle = cycle;
+      if (released_ring == 0 && cycle - queued > offset + width && rst_n === 1'b1)
+        released_ring = ring_cycle;
+    end
+    released    = last_reset_edge + 1;
+    first_reset = released - width;
+    trial = $sformatf("write of INGRESS_HOLD with a %0d-cycle core reset asked %0d cycles after the command", width, offset);
+    if (ring_frames.size() == 0) begin
+      fail($sformatf("%s: no reply", trial));
+      ring_expect = 0;
+      reset_hold_possible = 0;
+      return;
+    end
+    reply = ring_frames.pop_front();
+    @(posedge ring_clk);
+    ring_expect = 0;
+    status = reply[0][2:0];
+    data   = {reply[5], reply[4], reply[3], reply[2]};
+    if (reply[0][7:3] !== 5'b1_000_1 || reply[1] !== REG_CONTROL)
+      fail($sformatf("%s: reply header %02h address %02h", trial, reply[0], reply[1]));
+    if (status == 0 && data !== written || status == 1 && data !== 32'd0 || status > 1)
+      fail($sformatf("%s: reply status %0d data %0h", trial, status, data));
+    if (ring_frame_starts[0] - (ring_last_byte > released_ring ? ring_last_byte : released_ring) > 33)
+      fail($sformatf("%s: reply started %0d ring_clk cycles after the command or the reset, the specification allows 32",
+                     trial, ring_frame_starts[0] - (ring_last_byte > released_ring ? ring_last_byte : released_ring)));
+
+    // the ports reopen in the window or stay closed under the hold, then CONTROL
+    wait_ports_open();
+    reset_hold_possible = 0;
+    held = reset_holds > holds_before;
+    ring_read(0, REG_CONTROL, value);
+    landed = value === written;
+    note($sformatf("%s: last byte %0d, reset %0d to %0d, reply %0d cycles after the command, status %0d, CONTROL %0h",
+                   trial, last_byte - queued, first_reset - queued, released - queued, reply_cycle - queued, status, value));
+    if (!landed && value !== 32'h1)
+      fail($sformatf("%s: CONTROL %0h afterwards", trial, value));
+    else if (landed != held)
+      fail($sformatf("%s: CONTROL %0h afterwards, but the ports %s", trial, value,
+                     held ? "stayed closed past 300 cycles" : "reopened within 256 to 300 cycles"));
+    if (landed && status != 0)
+      fail($sformatf("%s: the write took effect with reply status %0d", trial, status));
+    if (landed && reply_cycle < released + 64)
+      fail($sformatf("%s: the write took effect, but its reply started %0d cycles after rst_n rose, before the wait ended",
+                     trial, reply_cycle - released));
+    if (!landed && last_byte > released + 16)
+      fail($sformatf("%s: the command arrived %0d cycles after the reset, but the write was undone", trial, last_byte - released));
+
+    if (landed) begin
+      foreach (req_ready[p])
+        if (req_ready[p] !== 1'b0)
+          fail($sformatf("%s: req%0d_ready high with INGRESS_HOLD read back set", trial, p));
+      hold_write(32'h1);
+      sweep_outcomes[2]++;
+    end else begin
+      sweep_outcomes[status == 1 ? 0 : 1]++;
+    end
+  endtask
+
+  // A write performed after the reset's wait and before the ports reopen keeps them closed
+  task automatic hold_after_reset_wait();
+    longint holds_before    = reset_holds;
+    longint released;
+    longint released_ring;
+    int     reopened_before = hold_reopen_items.size();
+    core_reset_pulse(2);
+    released      = cycle;
+    released_ring = ring_cycle;
+    wait_cycles(40 + $urandom % 20);
+    hold_write(32'h1 | CONTROL_HOLD);
+
+    // The write takes effect before its reply starts, which must be before cycle 256
+    note($sformatf("reply of the write setting INGRESS_HOLD started %0d ring_clk cycles after a core reset",
+                   ring_frame_starts[0] - released_ring));
+    if (ring_frame_starts[0] - released_ring > 30)
+      fail($sformatf("the write setting INGRESS_HOLD after a core reset was answered %0d ring_clk cycles after it, too late for the test",
+                     ring_frame_starts[0] - released_ring));
+    wait_ports_open();
+    if (reset_holds == holds_before)
+      fail("request ports reopened in the window with INGRESS_HOLD written after the reset's wait");
+    wait_cycles(40 + $urandom % 40);
+    ring_expect_read(0, REG_CONTROL, 32'h1 | CONTROL_HOLD, "CONTROL with INGRESS_HOLD written after a core reset");
+    hold_write(32'h1);
+    require(hold_reopen_items.size() > reopened_before, "requests taken when a hold written after a core reset was cleared");
+  endtask
+
   // BACKPRESSURE
   task automatic test_backpressure();
     int percents [5] = '{90, 50, 10, 70, 30};
