`timescale 1ns/1ps

module sf_tb;

  import sf_pkg::*;
  import sf_ref_model::*;
  import sf_tb_pkg::*;

  // CLOCKS AND RESETS
  real  clk_period_ns  = 1.25;
  real  ring_period_ns = 10.02;   // within 1% of 10 ns, so the phase to clk drifts
  logic clk            = 1'b0;
  logic ring_clk       = 1'b0;
  logic rst_n          = 1'b0;
  logic ring_rst_n     = 1'b0;

  // PORTS
  logic        req_valid [NUM_PORTS] = '{default: 1'b0};
  wire         req_ready [NUM_PORTS];
  logic [63:0] req_flit  [NUM_PORTS] = '{default: 64'd0};
  wire         rsp_valid [NUM_PORTS];
  logic        rsp_ready [NUM_PORTS] = '{default: 1'b0};
  wire  [31:0] rsp_flit  [NUM_PORTS];
  wire         binv_valid;
  logic        binv_ready     = 1'b0;
  wire  [63:0] binv_flit;
  logic        scan_en        = 1'b0;
  logic [5:0]  scan_in        = 6'd0;
  wire  [5:0]  scan_out;
  logic        ring_in_valid  = 1'b0;
  logic [7:0]  ring_in_data   = 8'd0;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  snoop_filter dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req0_valid     (req_valid[0]),
    .req0_ready     (req_ready[0]),
    .req0_flit      (req_flit[0]),
    .req1_valid     (req_valid[1]),
    .req1_ready     (req_ready[1]),
    .req1_flit      (req_flit[1]),
    .req2_valid     (req_valid[2]),
    .req2_ready     (req_ready[2]),
    .req2_flit      (req_flit[2]),
    .req3_valid     (req_valid[3]),
    .req3_ready     (req_ready[3]),
    .req3_flit      (req_flit[3]),
    .rsp0_valid     (rsp_valid[0]),
    .rsp0_ready     (rsp_ready[0]),
    .rsp0_flit      (rsp_flit[0]),
    .rsp1_valid     (rsp_valid[1]),
    .rsp1_ready     (rsp_ready[1]),
    .rsp1_flit      (rsp_flit[1]),
    .rsp2_valid     (rsp_valid[2]),
    .rsp2_ready     (rsp_ready[2]),
    .rsp2_flit      (rsp_flit[2]),
    .rsp3_valid     (rsp_valid[3]),
    .rsp3_ready     (rsp_ready[3]),
    .rsp3_flit      (rsp_flit[3]),
    .binv_valid     (binv_valid),
    .binv_ready     (binv_ready),
    .binv_flit      (binv_flit),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // RUN OPTIONS
  string  test_name  = "random";
  int     seed       = 1;
  longint max_cycles = 100000;

  // The sign-off adds +period_ns for clk. The ring clock starts off the clk grid.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #(0.37);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  sf_scoreboard scoreboard = new();

  // READY CONTROL
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_e;

  ready_mode_e rsp_mode [NUM_PORTS] = '{default: READY_HIGH};
  int          rsp_percent [NUM_PORTS] = '{default: 50};
  ready_mode_e binv_mode    = READY_HIGH;
  int          binv_percent = 50;

  // REQUEST DRIVERS
  request_item port_queue [NUM_PORTS][$];
  request_item current [NUM_PORTS];
  bit          presenting [NUM_PORTS] = '{default: 1'b0};

  // PORT MONITOR STATE
  logic        last_rst_n = 1'b0;
  logic        last_rsp_valid [NUM_PORTS] = '{default: 1'b0};
  logic        last_rsp_ready [NUM_PORTS] = '{default: 1'b0};
  logic [31:0] last_rsp_flit  [NUM_PORTS] = '{default: 32'd0};
  logic        last_binv_valid = 1'b0;
  logic        last_binv_ready = 1'b0;
  logic [63:0] last_binv_flit  = 64'd0;
  bit          armed          = 0;       // outputs are judged from the first reset edge on
  bit          ports_closed   = 0;       // from a reset edge until the clear ends
  longint      last_reset_edge = 0;
  longint      last_core_reset_cycle = 0;
  longint      resets_seen     = 0;
  int          clear_cycles    = 0;
  longint      reset_edges_with_request = 0;
  longint      opening_accepts = 0;
  request_item opening_items [$];
  longint      binv_offers     = 0;
  binv_flit_t  binv_log [$];                  // every back-invalidation offered, in order
  longint      binv_log_offer [$];
  longint      binv_log_accept [$];           // 0 until transferred
  longint      binv_accepts_seen = 0;
  longint      responses_accepted = 0;
  longint      requests_accepted   = 0;
  longint      writes_accepted     = 0;
  longint      reserved_accepted   = 0;
  longint      all_ports_valid_cycles = 0;
  longint      responses_at_reset  = 0;       // valid at a first reset edge
  longint      binvs_at_reset      = 0;
  longint      high_bits_accepted  = 0;

  // RESET REQUESTS
  // Resets are driven by the edge blocks only: a sequence asks for a pulse of a
  // number of edges, so the design and the monitors see the same edges.
  int          core_reset_left = 8;
  int          ring_reset_left = 4;

  // TEST STATE
  int          probe_sources [4] = '{1, 2, 5, 6};
  int          two_port_write [4] = '{0, 2, 1, 3};
  int          two_port_other [4] = '{1, 3, 0, 2};
  int          hazard_pairs    = 0;
  int          back_to_back    = 0;
  request_item hazard_writes [$];
  request_item hazard_others [$];
  int          held_checks     = 0;
  int          order_checks    = 0;
  logic [31:0] last_scratch    = 32'h2222_0002;
  int          aborted_writes  = 0;
  int          landed_writes   = 0;
  int          aborted_checks  = 0;
  int          ring_overlaps   = 0;
  int          ring_reply_waits = 0;
  int          cases_run       = 0;
  tally_t      saved_tally [NUM_BANKS];
  longint      saved_ports [NUM_PORTS];
  longint      saved_binv;

  // A CLK EDGE
  // Everything read here is the value before the edge. The drivers use nonblocking
  // assignments, so the design samples the same values at this edge.
  always @(posedge clk) begin : edge_monitor
    bit          handshake [NUM_PORTS];
    bit          opening;
    bit          any_ready;
    logic [63:0] binv_sample;

    cycle++;
    opening   = 0;
    any_ready = 0;
    foreach (req_ready[p])
      if (req_ready[p] === 1'b1)
        any_ready = 1;

    // valid held until ready
    if (armed) begin
      foreach (rsp_valid[p])
        if (last_rsp_valid[p] === 1'b1 && last_rsp_ready[p] !== 1'b1 && last_rst_n === 1'b1 &&
            (rsp_valid[p] !== 1'b1 || rsp_flit[p] !== last_rsp_flit[p])) begin
          fail($sformatf("response port %0d dropped or changed its flit before ready", p));
        end
      if (last_binv_valid === 1'b1 && last_binv_ready !== 1'b1 && last_rst_n === 1'b1 &&
          (binv_valid !== 1'b1 || binv_flit !== last_binv_flit))
        fail("back-invalidation port dropped or changed its flit before ready");
    end

    // no unknown control output once reset has acted (four-state simulation)
    if (armed) begin
      foreach (req_ready[p]) begin
        if ($isunknown(req_ready[p]))
          fail($sformatf("req%0d_ready is unknown", p));
        if ($isunknown(rsp_valid[p]))
          fail($sformatf("rsp%0d_valid is unknown", p));
        else if (rsp_valid[p] === 1'b1 && $isunknown(rsp_flit[p]))
          fail($sformatf("rsp%0d_flit has unknown bits while valid: %h", p, rsp_flit[p]));
      end
      if ($isunknown(binv_valid))
        fail("binv_valid is unknown");
      else if (binv_valid === 1'b1 && $isunknown(binv_flit))
        fail($sformatf("binv_flit has unknown bits while valid: %h", binv_flit));
    end

    // request ready falls with rst_n
    if (rst_n !== 1'b1 && any_ready)
      fail("req_ready high at an edge where rst_n is low");

    // closed from a reset edge to the end of the clear
    if (ports_closed) begin
      foreach (rsp_valid[p])
        if (rsp_valid[p] !== 1'b0)
          fail($sformatf("response port %0d valid between a reset and the end of the clear", p));
      if (binv_valid !== 1'b0)
        fail("back-invalidation valid between a reset and the end of the clear");
      if (rst_n === 1'b1 && any_ready) begin
        foreach (req_ready[p])
          if (req_ready[p] !== 1'b1)
            fail($sformatf("req%0d_ready did not rise with the others at the end of the clear", p));
        opening      = 1;
        ports_closed = 0;
        clear_cycles = int'(cycle - last_reset_edge - 1);
        note($sformatf("ports open %0d cycles after the first edge with rst_n high", clear_cycles));
        if (clear_cycles < 256 || clear_cycles > 300)
          fail($sformatf("ports opened %0d cycles after the first edge with rst_n high, the specification allows 256 to 300", clear_cycles));
      end else if (rst_n === 1'b1 && cycle - last_reset_edge - 1 > 300 && hold_keeps_closed()) begin
        ports_closed = 0;
      end
    end

    // back-invalidation port
    if (armed && binv_valid === 1'b1) begin
      binv_sample = binv_flit;
      if (last_binv_valid !== 1'b1 || last_binv_ready === 1'b1 || last_rst_n !== 1'b1 || binv_flit !== last_binv_flit) begin
        binv_offers++;
        binv_log.push_back(binv_flit_t'(binv_sample));
        binv_log_offer.push_back(cycle);
        binv_log_accept.push_back(0);
        scoreboard.binv_offered(binv_flit_t'(binv_sample));
      end
      if (binv_ready === 1'b1) begin
        binv_accepts_seen++;
        binv_log_accept[binv_log_accept.size() - 1] = cycle;
        scoreboard.binv_accepted();
      end
    end

    // response ports
    if (armed)
      foreach (rsp_valid[p])
        if (rsp_valid[p] === 1'b1) begin
          if (last_rsp_valid[p] !== 1'b1 || last_rsp_ready[p] === 1'b1 || last_rst_n !== 1'b1 || rsp_flit[p] !== last_rsp_flit[p])
            scoreboard.response_presented(p, rsp_flit_t'(rsp_flit[p]));
          if (rsp_ready[p] === 1'b1) begin
            responses_accepted++;
            scoreboard.response_accepted(p);
          end
        end

    // request ports
    if (req_valid[0] === 1'b1 && req_valid[1] === 1'b1 && req_valid[2] === 1'b1 && req_valid[3] === 1'b1)
      all_ports_valid_cycles++;
    foreach (req_valid[p]) begin
      handshake[p] = req_valid[p] === 1'b1 && req_ready[p] === 1'b1;
      if (handshake[p]) begin
        if (rst_n !== 1'b1)
          fail($sformatf("request accepted on port %0d at an edge where rst_n is low", p));
        if (!presenting[p] || current[p] == null)
          fail($sformatf("handshake on request port %0d with nothing presented", p));
        else begin
          // the watchdog times work that is outstanding, not the idle time before it
          if (scoreboard.outstanding.size() == 0)
            scoreboard.last_progress_cycle = cycle;
          scoreboard.request_accepted(current[p]);
          requests_accepted++;
          if (is_write(current[p].flit.op))
            writes_accepted++;
          if (current[p].flit.op >= 3'd4)
            reserved_accepted++;
          if (current[p].flit.reserved != 2'd0)
            high_bits_accepted++;
        end
        if (opening) begin
          opening_accepts++;
          opening_items.push_back(current[p]);
        end
      end
    end
    hold_edge(handshake, any_ready);

    // core reset
    if (rst_n !== 1'b1) begin
      foreach (req_valid[p])
        if (req_valid[p] === 1'b1) begin
          reset_edges_with_request++;
          break;
        end
      if (!ports_closed) begin
        foreach (rsp_valid[p])
          if (rsp_valid[p] === 1'b1)
            responses_at_reset++;
        if (binv_valid === 1'b1)
          binvs_at_reset++;
        scoreboard.core_reset();
        resets_seen++;
      end
      ports_closed    = 1;
      armed           = 1;
      last_reset_edge       = cycle;
      last_core_reset_cycle = cycle;
    end

    // progress watchdog
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles (%s)", test_name, max_cycles, scoreboard.pending_summary()));
      end_run();
    end
    if (scoreboard.outstanding.size() > 0 && cycle - scoreboard.last_progress_cycle > 20000 && !ports_closed) begin
      fail($sformatf("watchdog: no response or back-invalidation for 20000 cycles (%s)", scoreboard.pending_summary()));
      end_run();
    end

    // remember this edge
    last_rst_n = rst_n;
    foreach (rsp_valid[p]) begin
      last_rsp_valid[p] = rsp_valid[p];
      last_rsp_ready[p] = rsp_ready[p];
      last_rsp_flit[p]  = rsp_flit[p];
    end
    last_binv_valid = binv_valid;
    last_binv_ready = binv_ready;
    last_binv_flit  = binv_flit;

    // drive the next cycle
    if (core_reset_left > 0) begin
      rst_n <= 1'b0;
      core_reset_left--;
    end else begin
      rst_n <= 1'b1;
    end
    foreach (req_valid[p]) begin
      if (presenting[p] && handshake[p]) begin
        presenting[p] = 0;
        current[p]    = null;
      end
      if (!presenting[p] && port_queue[p].size() > 0) begin
        if (port_queue[p][0].gap > 0) begin
          port_queue[p][0].gap--;
        end else begin
          current[p]    = port_queue[p].pop_front();
          presenting[p] = 1;
        end
      end
      req_valid[p] <= presenting[p];
      if (presenting[p])
        req_flit[p] <= current[p].flit;
    end
    foreach (rsp_ready[p])
      rsp_ready[p] <= ready_value(rsp_mode[p], rsp_percent[p]);
    binv_ready <= ready_value(binv_mode, binv_percent);
  end

  function automatic logic ready_value(ready_mode_e mode, int percent);
    case (mode)
      READY_HIGH: return 1'b1;
      READY_LOW:  return 1'b0;
      default:    return ($urandom % 100) < percent;
    endcase
  endfunction

  // END OF RUN
  task automatic end_run();
    $display("summary: test %s seed %0d, %0d cycles, %0d responses (%0d hits), %0d back-invalidations (%0d way victims, %0d walk messages), %0d walks, %0d core resets, %0d requests dropped by them",
             test_name, seed, cycle, scoreboard.responses, scoreboard.hits, binv_accepts_seen,
             scoreboard.victims_seen, scoreboard.walk_messages_seen, scoreboard.total_walks(), resets_seen,
             scoreboard.dropped_at_reset);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // A check of a run that saw nothing to check fails
  function automatic void require(bit condition, string message);
    if (!condition)
      fail($sformatf("not observed: %s", message));
  endfunction

  // SEQUENCE HELPERS
  function automatic request_item make_request(int port, int bank, int set, prefix_t tag_hi, tag_lo_t tag_lo,
                                               logic [2:0] op, int src, string label = "");
    request_item item = new(port, bank, set, tag_hi, tag_lo, op, src[SRC_W-1:0]);
    item.label = label;
    return item;
  endfunction

  function automatic void send(request_item item);
    item.flit.txn = scoreboard.allocate_txn();
    scoreboard.item_queued(item);
    port_queue[item.port].push_back(item);
  endfunction

  function automatic request_item send_request(int port, int bank, int set, prefix_t tag_hi, tag_lo_t tag_lo,
                                               logic [2:0] op, int src, string label = "");
    request_item item = make_request(port, bank, set, tag_hi, tag_lo, op, src, label);
    send(item);
    return item;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit drivers_empty();
    foreach (port_queue[p])
      if (port_queue[p].size() > 0 || presenting[p])
        return 0;
    return 1;
  endfunction

  task automatic wait_idle(string where, int limit = 20000);
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(drivers_empty() && scoreboard.idle() && binv_valid !== 1'b1 && all_responses_taken()) && waited < limit);
    if (waited >= limit)
      fail($sformatf("%s: not idle after %0d cycles (%s)", where, limit, scoreboard.pending_summary()));
    scoreboard.audit_models();
  endtask

  function automatic bit all_responses_taken();
    for (int b = 0; b < NUM_BANKS; b++)
      if (scoreboard.unaccepted[b].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_answered(request_item item, int limit = 2000);
    int waited = 0;
    while (!item.answered && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!item.answered)
      fail($sformatf("no response within %0d cycles for %s", limit, item.describe()));
  endtask

  task automatic wait_binv_valid(int limit, output bit seen);
    int waited = 0;
    seen = 0;
    while (waited < limit) begin
      @(posedge clk);
      waited++;
      if (binv_valid === 1'b1) begin
        seen = 1;
        return;
      end
    end
  endtask

  task automatic core_reset_pulse(int edges);
    core_reset_left = edges;
    do
      @(posedge clk);
    while (core_reset_left > 0 || rst_n !== 1'b1);
  endtask

  task automatic ring_reset_pulse(int edges);
    ring_reset_left = edges;
    do
      @(posedge ring_clk);
    while (ring_reset_left > 0 || ring_rst_n !== 1'b1);
  endtask

  task automatic wait_ports_open(int limit = 1000);
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while ((ports_closed || rst_n !== 1'b1) && waited < limit);
    if (ports_closed)
      fail($sformatf("ports still closed %0d cycles after reset", limit));
  endtask

  function automatic void set_all_ready(ready_mode_e mode, int percent = 50);
    foreach (rsp_mode[p]) begin
      rsp_mode[p]    = mode;
      rsp_percent[p] = percent;
    end
    binv_mode    = mode;
    binv_percent = percent;
  endfunction

  function automatic prefix_t random_prefix();
    return prefix_t'($urandom);
  endfunction

  // RING MASTER AND MONITOR
  typedef logic [5:0][7:0] ring_frame_t;   // byte k at [k]

  logic [7:0]  ring_bytes [$];
  ring_frame_t ring_frames [$];
  longint      ring_frame_starts [$];       // ring edge of each frame's first byte
  bit         ring_expect     = 0;
  logic [7:0] ring_tx [$];
  int         ring_tx_wait [$];             // idle cycles before the byte
  longint     ring_bytes_sent  = 0;
  longint     ring_cycle       = 0;
  bit         ring_send_in_reset = 0;
  int         ring_reset_on_last_byte = 0;  // a reset low from the edge after the last byte
  longint     ring_frame_start = 0;       // edge of the first byte of the last frame out
  longint     ring_last_byte   = 0;       // edge at which the last byte sent was sampled
  int         ring_worst_reply = 0;
  int         last_reply_delay = 0;
  bit         ring_armed      = 0;
  logic       last_ring_rst_n = 1'b0;
  longint     ring_replies    = 0;

  always @(posedge ring_clk) begin : ring_monitor
    ring_frame_t frame;
    ring_cycle++;
    if (ring_armed) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      else if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail($sformatf("ring_out_data has unknown bits while valid: %h", ring_out_data));
      if (last_ring_rst_n !== 1'b1 && ring_out_valid !== 1'b0)
        fail("ring_out_valid high after an edge at which ring_rst_n was low");
      if (ring_out_valid === 1'b1) begin
        if (!ring_expect)
          fail($sformatf("ring_out_valid with no ring access outstanding (byte %02h)", ring_out_data));
        if (ring_bytes.size() == 0)
          ring_frame_start = ring_cycle;
        ring_bytes.push_back(ring_out_data);
        if (ring_bytes.size() == 6) begin
          for (int k = 0; k < 6; k++)
            frame[k] = ring_bytes[k];
          ring_frames.push_back(frame);
          ring_frame_starts.push_back(ring_frame_start);
          ring_bytes.delete();
        end
      end else if (ring_bytes.size() > 0 && last_ring_rst_n === 1'b1 && ring_rst_n === 1'b1) begin
        fail($sformatf("ring frame cut after %0d bytes", ring_bytes.size()));
        ring_bytes.delete();
      end
    end
    if (ring_rst_n !== 1'b1) begin
      ring_armed = 1;
      ring_bytes.delete();
    end
    last_ring_rst_n = ring_rst_n;

    // drive the next cycle: bytes queued during a reset go out in the first cycle after it
    if (ring_reset_left > 0 && !ring_send_in_reset) begin
      ring_rst_n    <= 1'b0;
      ring_in_valid <= 1'b0;
      ring_reset_left--;
    end else if (ring_reset_left > 0) begin
      // bytes sent while the reset is low must be ignored
      ring_rst_n <= 1'b0;
      ring_reset_left--;
      ring_in_valid <= ring_tx.size() > 0;
      ring_in_data  <= ring_tx.size() > 0 ? ring_tx.pop_front() : 8'd0;
      if (ring_tx_wait.size() > 0)
        void'(ring_tx_wait.pop_front());
    end else begin
      ring_rst_n <= 1'b1;
      if (ring_tx.size() > 0 && ring_tx_wait[0] > 0) begin
        ring_tx_wait[0]--;
        ring_in_valid <= 1'b0;
        ring_in_data  <= 8'd0;
      end else if (ring_tx.size() > 0) begin
        void'(ring_tx_wait.pop_front());
        ring_in_valid <= 1'b1;
        ring_in_data  <= ring_tx.pop_front();
        ring_bytes_sent++;
        ring_last_byte = ring_cycle + 1;     // the edge at which the design samples it
        if (ring_tx.size() == 0 && ring_reset_on_last_byte > 0) begin
          ring_reset_left         = ring_reset_on_last_byte;
          ring_reset_on_last_byte = 0;
        end
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data  <= 8'd0;
      end
    end
  end

  // Returns once the last byte has been sampled
  task automatic ring_send(ring_frame_t frame, int count = 6);
    longint target = ring_bytes_sent + ring_tx.size() + count;
    for (int k = 0; k < count; k++) begin
      ring_tx.push_back(frame[k]);
      ring_tx_wait.push_back(0);
    end
    while (ring_bytes_sent < target)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  function automatic void ring_command(output ring_frame_t frame, input bit write, input int node,
                                       input logic [7:0] address, input logic [31:0] data);
    frame[0] = {write, node[2:0], 4'd0};
    frame[1] = address;
    frame[2] = data[7:0];
    frame[3] = data[15:8];
    frame[4] = data[23:16];
    frame[5] = data[31:24];
  endfunction

  task automatic ring_access(input bit write, input int node, input logic [7:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] read_data, output bit replied,
                             input int limit = 400);
    ring_frame_t frame;
    ring_frame_t reply;
    int          waited = 0;
    longint      sent_edge;
    longint      start_cycle;
    ring_command(frame, write, node, address, data);
    ring_frames.delete();
    ring_frame_starts.delete();
    ring_expect = 1;
    start_cycle = cycle;
    ring_send(frame);
    sent_edge = ring_last_byte;
    while (ring_frames.size() == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    replied   = ring_frames.size() > 0;
    status    = -1;
    read_data = '0;
    if (replied) begin
      reply = ring_frames.pop_front();
      ring_replies++;
      last_reply_delay = int'(ring_frame_start - sent_edge);
      // the limit holds when no core reset meets the access
      if (rst_n === 1'b1 && core_reset_left == 0 && last_core_reset_cycle < start_cycle) begin
        if (int'(ring_frame_start - sent_edge) > ring_worst_reply)
          ring_worst_reply = int'(ring_frame_start - sent_edge);
        if (ring_frame_start - sent_edge > 32)
          fail($sformatf("reply to node %0d address %02h left ring_out %0d ring_clk cycles after the command's last byte, the specification allows 32",
                         node, address, ring_frame_start - sent_edge));
      end
      if (reply[0][7] !== write || reply[0][6:4] !== node[2:0] || reply[0][3] !== 1'b1)
        fail($sformatf("ring reply header %02h to a %s of node %0d", reply[0], write ? "write" : "read", node));
      if (reply[1] !== address)
        fail($sformatf("ring reply address %02h, command address %02h", reply[1], address));
      status    = reply[0][2:0];
      read_data = {reply[5], reply[4], reply[3], reply[2]};
    end
    // a trailing byte now shows as unrequested
    ring_expect = 0;
  endtask

  task automatic ring_read(int node, logic [7:0] address, output logic [31:0] value, input int want_status = 0);
    int   status;
    bit   replied;
    ring_access(0, node, address, 32'd0, status, value, replied);
    if (!replied)
      fail($sformatf("no ring reply to a read of node %0d address %02h", node, address));
    else if (status != want_status)
      fail($sformatf("ring read of node %0d address %02h: status %0d, expected %0d", node, address, status, want_status));
  endtask

  task automatic ring_expect_read(int node, logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(node, address, value);
    if (value !== expected)
      fail($sformatf("%s: ring read of node %0d address %02h gave %0h, expected %0h", what, node, address, value, expected));
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [31:0] data, input int want_status = 0);
    int          status;
    bit          replied;
    logic [31:0] echo;
    ring_access(1, node, address, data, status, echo, replied);
    if (!replied)
      fail($sformatf("no ring reply to a write of node %0d address %02h", node, address));
    else begin
      if (status != want_status)
        fail($sformatf("ring write of node %0d address %02h: status %0d, expected %0d", node, address, status, want_status));
      if (status == 0 && echo !== data)
        fail($sformatf("ring write reply carries %0h, not the data written %0h", echo, data));
      if (status != 0 && echo !== 32'd0)
        fail($sformatf("ring write reply with status %0d carries %0h, not zero", status, echo));
    end
  endtask

  localparam logic [7:0] REG_ID      = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_SCRATCH = 8'h08;
  localparam logic [31:0] ID_VALUE   = 32'h5346_0101;

  function automatic logic [7:0] event_address(int bank, int event_index);
    return 8'((bank % 2) * 32 + 4 * event_index);
  endfunction

  function automatic int event_node(int bank);
    return 1 + bank / 2;
  endfunction

  // The ring counters against the scoreboard's tallies. The traffic must be idle.
  // Events are masked in the order REQUEST, HIT, WRITE, VICTIM, WALK (bit 0 first).
  localparam logic [4:0] ALL_EVENTS = 5'b11111;

  function automatic longint tally_value(tally_t tally, int event_index);
    case (event_index)
      EV_REQUEST: return tally.requests;
      EV_HIT:     return tally.hits;
      EV_WRITE:   return tally.writes;
      EV_VICTIM:  return tally.victims;
      default:    return tally.walks;
    endcase
  endfunction

  task automatic check_counters(string where, logic [NUM_BANKS-1:0] banks, logic [4:0] events, bit check_foot = 1);
    string names [5] = '{"requests", "hits", "writes", "way victims", "walks"};
    for (int b = 0; b < NUM_BANKS; b++)
      for (int e = 0; e < 5; e++)
        if (banks[b] && events[e])
          ring_expect_read(event_node(b), event_address(b, e), 32'(tally_value(scoreboard.models[b].tally, e)),
                           $sformatf("%s: bank %0d %s", where, b, names[e]));
    if (check_foot) begin
      for (int p = 0; p < NUM_PORTS; p++)
        ring_expect_read(0, 8'(8'h30 + 4 * p), 32'(scoreboard.port_accepts[p]), $sformatf("%s: port %0d requests", where, p));
      ring_expect_read(0, 8'h40, 32'(scoreboard.binv_accepts), $sformatf("%s: back-invalidations", where));
    end
  endtask

  task automatic clear_counters();
    ring_write(0, REG_CONTROL, 32'h3);
    scoreboard.clear_counts();
  endtask

  // RANDOM TRAFFIC
  // Requests to one line stay on one port while any is outstanding (the home node's rule).
  bit      traffic_on        = 0;
  int      traffic_depth     = 3;
  int      traffic_sets      = 16;
  int      traffic_lows      = 16;
  int      traffic_write_pct = 50;
  int      traffic_reserved_pct = 0;
  int      traffic_gap_pct   = 0;
  bit      traffic_high_bits = 0;
  bit      traffic_bank_port = 0;     // port p sends to banks p and p + 4 only
  prefix_t traffic_pool [$];
  int      traffic_set_base  = 0;

  function automatic request_item random_request();
    int            bank   = $urandom % NUM_BANKS;
    int            set    = (traffic_set_base + ($urandom % traffic_sets) * 7) % SETS;
    tag_lo_t       tag_lo = tag_lo_t'(($urandom % traffic_lows) * 37);
    prefix_t       tag_hi = traffic_pool[$urandom % traffic_pool.size()];
    logic [2:0]    op;
    int            port   = $urandom % NUM_PORTS;
    request_item   item;
    line_address_t line;

    if (($urandom % 100) < traffic_write_pct)
      op = 3'(1 + $urandom % 3);
    else if (($urandom % 100) < traffic_reserved_pct)
      op = 3'(4 + $urandom % 4);
    else
      op = OP_LOOKUP;
    item = make_request(port, bank, set, tag_hi, tag_lo, op, $urandom % CLUSTERS, "random");
    line = item.line();
    if (scoreboard.line_port.exists(line))
      item.port = scoreboard.line_port[line];
    if (traffic_bank_port)
      item.port = bank % NUM_PORTS;
    if (traffic_high_bits)
      item.flit.reserved = 2'($urandom);
    if (($urandom % 100) < traffic_gap_pct)
      item.gap = 1 + $urandom % 4;
    return item;
  endfunction

  initial begin : traffic_source
    request_item item;
    int          source_seed;
    source_seed = 1;
    void'($value$plusargs("seed=%d", source_seed));
    void'($urandom(source_seed * 7919 + 1));
    forever begin
      @(posedge clk);
      if (traffic_on)
        for (int attempt = 0; attempt < 2 * NUM_PORTS; attempt++) begin
          item = random_request();
          if (port_queue[item.port].size() < traffic_depth)
            send(item);
        end
    end
  end

  function automatic void new_pool(int size);
    traffic_pool.delete();
    while (traffic_pool.size() < size) begin
      prefix_t candidate = random_prefix();
      bit      seen      = 0;
      foreach (traffic_pool[i])
        if (traffic_pool[i] == candidate)
          seen = 1;
      if (!seen)
        traffic_pool.push_back(candidate);
    end
  endfunction

  // TABLE FILLS
  function automatic prefix_t table_prefix(prefix_t base, int bank, int entry);
    return prefix_t'(base + bank * 4096 + entry * 16 + 1);
  endfunction

  // Fills one bank's prefix table with 'count' new prefixes, 'lines' lines each, in
  // consecutive sets from 'first_set' on. One port keeps the allocations in entry order.
  task automatic fill_table(int bank, int count, int lines, int first_set, output prefix_t prefixes [$],
                            input prefix_t base = 21'h100000);
    prefixes.delete();
    for (int e = 0; e < count; e++) begin
      prefixes.push_back(table_prefix(base, bank, e));
      for (int l = 0; l < lines; l++)
        void'(send_request(bank % NUM_PORTS, bank, (first_set + e * lines + l) % SETS, prefixes[e],
                           tag_lo_t'(e + 1), OP_READ_UNIQUE, 1 + (e % 8), "table fill"));
    end
    wait_idle("table fill", 4000);
  endtask

  // Every bank at once, one line per entry, so entry e of bank b holds
  // table_prefix(base, b, e). A bank keeps to one port, so its entries fill in order.
  task automatic fill_tables(prefix_t base, int first_set);
    for (int e = 0; e < PREFIX_ENTRIES; e++)
      for (int b = 0; b < NUM_BANKS; b++)
        void'(send_request(b % NUM_PORTS, b, (first_set + e) % SETS, table_prefix(base, b, e),
                           tag_lo_t'(e + 1), OP_READ_UNIQUE, 1 + (e % 8), "table fill"));
  endtask

  // WORKLOAD
  typedef struct {
    int      bank;
    int      set;
    prefix_t tag_hi;
    tag_lo_t tag_lo;
    int      src;
  } held_line_t;

  held_line_t held [$];
  int         workload_target = 4096;
  prefix_t    workload_pool [$];

  function automatic int port_of(int bank, int set, prefix_t tag_hi, tag_lo_t tag_lo);
    logic [40:0] address = {tag_hi, tag_lo, set[7:0], bank[2:0]};
    return int'((address ^ (address >> 7) ^ (address >> 17) ^ (address >> 29)) % NUM_PORTS);
  endfunction

  // A request is drawn, and the held list changes only if the port can take it
  task automatic workload_step();
    held_line_t  line;
    logic [2:0]  op;
    int          pick = -1;
    int          port;
    bit          write = ($urandom % 2) == 1;
    bit          fresh = 0;

    if (write && held.size() >= workload_target) begin
      pick = $urandom % held.size();
      line = held[pick];
      op   = OP_EVICT;
    end else if (!write && held.size() > 0 && ($urandom % 2)) begin
      line = held[$urandom % held.size()];
      op   = OP_LOOKUP;
    end else begin
      line.bank   = $urandom % NUM_BANKS;
      line.set    = $urandom % SETS;
      line.tag_lo = tag_lo_t'($urandom);
      line.tag_hi = workload_pool[$urandom % workload_pool.size()];
      line.src    = $urandom % CLUSTERS;
      op          = !write ? OP_LOOKUP : ($urandom % 2) ? OP_READ_SHARED : OP_READ_UNIQUE;
      fresh       = write;
    end
    port = port_of(line.bank, line.set, line.tag_hi, line.tag_lo);
    if (port_queue[port].size() >= 4)
      return;
    void'(send_request(port, line.bank, line.set, line.tag_hi, line.tag_lo, op, line.src, "workload"));
    if (pick >= 0)
      held.delete(pick);
    if (fresh)
      held.push_back(line);
  endtask

  bit workload_on = 0;

  initial begin : workload_source
    int source_seed;
    source_seed = 1;
    void'($value$plusargs("seed=%d", source_seed));
    void'($urandom(source_seed * 104729 + 3));
    forever begin
      @(posedge clk);
      if (workload_on)
        for (int attempt = 0; attempt < 3 * NUM_PORTS; attempt++)
          workload_step();
    end
  end

  task automatic measure_window(int cycles, bit check_mix, output real rate, output longint start_cycle);
    longint start_count    = responses_accepted;
    longint start_full     = all_ports_valid_cycles;
    longint start_requests = requests_accepted;
    longint start_writes   = writes_accepted;
    real    write_share;
    start_cycle = cycle;
    wait_cycles(cycles);
    rate        = real'(responses_accepted - start_count) / real'(cycles);
    write_share = real'(writes_accepted - start_writes) / real'(requests_accepted - start_requests);
    note($sformatf("window of %0d cycles: %0d requests, %0.1f%% writing", cycles,
                   requests_accepted - start_requests, 100.0 * write_share));
    if (check_mix && (write_share < 0.45 || write_share > 0.55))
      fail($sformatf("%0.1f%% of the requests in the window write, not half", 100.0 * write_share));
    if (check_mix && all_ports_valid_cycles - start_full < cycles - cycles / 100)
      fail($sformatf("every request port had a request valid in only %0d of %0d cycles of the window",
                     all_ports_valid_cycles - start_full, cycles));
  endtask

  task automatic test_workload();
    real    rate;
    real    wide_rate;
    longint start_cycle;
    int     waited = 0;

    max_cycles = 60000;
    set_all_ready(READY_HIGH);
    workload_pool.delete();
    new_pool(PREFIX_ENTRIES - 1);
    workload_pool = traffic_pool;
    workload_on   = 1;

    // warm-up to the footprint
    while (held.size() < workload_target && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(500);
    note($sformatf("workload warm: %0d lines tracked by the model, %0d held by the generator", scoreboard.tracked_lines(), held.size()));

    measure_window(4000, 1, rate, start_cycle);
    $display("FIGURE workload_window_start_ns %0.1f", real'(start_cycle) * clk_period_ns);
    $display("FIGURE workload_window_end_ns %0.1f", real'(cycle) * clk_period_ns);
    $display("prefix pool size %0d", workload_pool.size());
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    note($sformatf("footprint %0d lines of %0d, %0d way victims so far", scoreboard.tracked_lines(),
                   NUM_BANKS * SETS * WAYS, scoreboard.victims_seen));
    require(scoreboard.tracked_lines() < NUM_BANKS * SETS * WAYS / 2, "footprint under half the capacity");
    require(scoreboard.total_walks() == 0, "no prefix walk with a pool below PREFIX_ENTRIES");
    if (rate < 2.5)
      fail($sformatf("lookups per cycle %0.3f below the specification's 2.5", rate));

    // a pool above the table size: the cost of walks, recorded only
    for (int k = 0; k < PREFIX_ENTRIES / 2; k++)
      workload_pool.push_back(prefix_t'(workload_pool[k] ^ 21'h15_5555));
    wait_cycles(800);
    measure_window(2000, 0, wide_rate, start_cycle);
    $display("prefix pool size %0d (above PREFIX_ENTRIES = %0d)", workload_pool.size(), PREFIX_ENTRIES);
    $display("FIGURE lookups_per_cycle_wide_pool %0.3f", wide_rate);
    note($sformatf("%0d walks so far", scoreboard.total_walks()));
    require(scoreboard.total_walks() > 0, "prefix walks with a pool above PREFIX_ENTRIES");

    workload_on = 0;
    wait_idle("workload drain", 40000);
  endtask

  // LATENCY
  task automatic test_latency();
    int          worst [NUM_BANKS];
    int          latency;
    int          overall = 0;
    request_item item;
    prefix_t     prefixes [$];

    max_cycles = 40000;
    set_all_ready(READY_HIGH);
    foreach (worst[b])
      worst[b] = 0;

    // one request at a time, every opcode to every bank, every port
    for (int b = 0; b < NUM_BANKS; b++)
      for (int op = 0; op < 8; op++) begin
        item = send_request((b + op) % NUM_PORTS, b, 16 * (op % 4) + b, prefix_t'(21'h0ABCD + b), tag_lo_t'(op % 4),
                            3'(op), op, "latency");
        wait_answered(item);
        wait_idle("latency");
        latency = int'(item.present_cycle - item.accept_cycle);
        if (latency > worst[b])
          worst[b] = latency;
      end

    // a full table: the allocating request is answered before its walk
    for (int b = 0; b < NUM_BANKS; b++) begin
      fill_table(b, PREFIX_ENTRIES - scoreboard.models[b].live_prefixes(), 1, 100, prefixes);
      item = send_request(b % NUM_PORTS, b, 250, prefix_t'(21'h1F0000 + b), 9'd5, OP_READ_SHARED, 3, "full table");
      wait_answered(item);
      latency = int'(item.present_cycle - item.accept_cycle);
      $display("bank %0d full-table allocation answered after %0d cycles", b, latency);
      if (latency > 12)
        fail($sformatf("DR-6: bank %0d full-table allocation answered after %0d cycles", b, latency));
      if (latency > worst[b])
        worst[b] = latency;
      wait_idle("latency walk", 20000);
      require(scoreboard.models[b].walks_started == 1, $sformatf("a walk in bank %0d", b));
    end

    foreach (worst[b]) begin
      $display("bank %0d latency %0d cycles", b, worst[b]);
      if (worst[b] > overall)
        overall = worst[b];
      if (worst[b] > 12)
        fail($sformatf("bank %0d latency %0d cycles, the specification allows 12", b, worst[b]));
      require(worst[b] > 0, $sformatf("a response from bank %0d", b));
    end
    $display("FIGURE max_bank_latency_cycles %0d", overall);

    for (int b = 0; b < NUM_BANKS; b++)
      contended_bank(b);
  endtask

  // CONTENDED BANK
  // All four ports queue lookups for one bank at once. The foot's round-robin arbiter
  // passes over a port whose request waits at most three times in a row, in bank order.
  task automatic contended_bank(int bank);
    localparam int PER_PORT = 12;
    request_item items [$];
    request_item order [$];
    request_item item;
    int          served [NUM_PORTS] = '{default: 0};
    int          passed [NUM_PORTS] = '{default: 0};
    int          longest [NUM_PORTS] = '{default: 0};
    int          worst = 0;
    int          slot;

    for (int k = 0; k < PER_PORT; k++)
      for (int p = 0; p < NUM_PORTS; p++)
        items.push_back(send_request(p, bank, 4 * k + p, prefix_t'(21'h0C0C00 + bank), tag_lo_t'(p), OP_LOOKUP, p, "contended"));
    wait_idle("contended bank");

    // bank order is the order in which the responses were presented, ports in turn within a cycle
    foreach (items[i]) begin
      item = items[i];
      slot = 0;
      while (slot < order.size() && (order[slot].present_cycle < item.present_cycle ||
             (order[slot].present_cycle == item.present_cycle && order[slot].port < item.port)))
        slot++;
      order.insert(slot, item);
    end

    foreach (order[i]) begin
      item = order[i];
      if (!item.answered) begin
        fail($sformatf("contended bank %0d: no response for %s", bank, item.describe()));
        return;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (p == item.port || served[p] == PER_PORT)
          continue;
        passed[p]++;
        if (passed[p] > longest[p])
          longest[p] = passed[p];
      end
      served[item.port]++;
      passed[item.port] = 0;
    end
    foreach (longest[p]) begin
      if (longest[p] > 3)
        fail($sformatf("contended bank %0d: port %0d passed over %0d times in a row while its request waited, round-robin over four ports allows 3",
                       bank, p, longest[p]));
      if (longest[p] > worst)
        worst = longest[p];
    end
    note($sformatf("contended bank %0d: %0d lookups, a waiting port passed over at most %0d times in a row", bank, order.size(), worst));
    require(worst >= 3, $sformatf("four ports waiting together on bank %0d", bank));
  endtask

  // HAZARDS
  // A write and a following request on one set, back to back, from one port or two.
  // Every pair is followed by lookups and evictions that expose the rows it left.
  typedef struct {
    logic [2:0] write_op;
    logic [2:0] other_op;
    bit         same_line;
    bit         two_ports;
    int         prefill;      // 0 empty set, 1 both lines held, 2 full set without the first line
  } hazard_case_t;

  task automatic hazard_prepare(int bank, int set, prefix_t tag_hi, int prefill);
    if (prefill >= 1) begin
      void'(send_request(0, bank, set, tag_hi, 9'd2, OP_READ_SHARED, 2, "prefill"));
      void'(send_request(0, bank, set, tag_hi, 9'd2, OP_READ_SHARED, 6, "prefill"));
    end
    if (prefill == 1) begin
      void'(send_request(1, bank, set, tag_hi, 9'd1, OP_READ_SHARED, 1, "prefill"));
      void'(send_request(1, bank, set, tag_hi, 9'd1, OP_READ_SHARED, 2, "prefill"));
    end
    if (prefill == 2)
      for (int k = 0; k < WAYS - 1; k++)
        void'(send_request(2, bank, set, tag_hi, tag_lo_t'(100 + k), OP_READ_SHARED, k, "prefill"));
  endtask

  function automatic void hazard_pair(hazard_case_t hazard, int bank, int set, prefix_t tag_hi,
                                      int write_port, int other_port);
    tag_lo_t     other_lo  = hazard.same_line ? 9'd1 : 9'd2;
    int          other_src = hazard.other_op == OP_EVICT ? 2 : 5;
    hazard_writes.push_back(send_request(write_port, bank, set, tag_hi, 9'd1, hazard.write_op, 1, "hazard write"));
    hazard_others.push_back(send_request(other_port, bank, set, tag_hi, other_lo, hazard.other_op, other_src, "hazard follower"));
  endfunction

  // Queued behind the pair on the follower's port, so they see the rows it left
  function automatic void hazard_probe(int port, int bank, int set, prefix_t tag_hi);
    for (int lo = 1; lo <= 2; lo++)
      void'(send_request(port, bank, set, tag_hi, tag_lo_t'(lo), OP_LOOKUP, 0, "probe"));
    for (int lo = 1; lo <= 2; lo++)
      foreach (probe_sources[k])
        void'(send_request(port, bank, set, tag_hi, tag_lo_t'(lo), OP_EVICT, probe_sources[k], "probe evict"));
    for (int lo = 1; lo <= 2; lo++)
      void'(send_request(port, bank, set, tag_hi, tag_lo_t'(lo), OP_LOOKUP, 0, "probe"));
  endfunction

  task automatic test_hazards();
    hazard_case_t cases [$];
    hazard_case_t hazard;
    hazard_case_t wave [$];
    int           wave_banks [$];
    int           wave_sets [$];
    prefix_t      wave_prefixes [$];
    int           slot;
    int           bank;
    logic [2:0]   write_ops [3] = '{OP_READ_SHARED, OP_READ_UNIQUE, OP_EVICT};
    prefix_t      prefixes [$];

    max_cycles = 80000;
    set_all_ready(READY_HIGH);
    for (int two = 0; two < 2; two++)
      foreach (write_ops[w])
        for (int other = 0; other < 8; other++)
          for (int same = 0; same < 2; same++)
            for (int prefill = 0; prefill < 3; prefill++) begin
              hazard.write_op  = write_ops[w];
              hazard.other_op  = 3'(other);
              hazard.same_line = same;
              hazard.two_ports = two;
              hazard.prefill   = prefill;
              cases.push_back(hazard);
            end

    // Every pair has a bank of its own. From one port, two pairs share each port
    // one after the other; from two ports, the two requests of a pair reach the
    // heads of their ports in the same cycle.
    slot = 0;
    while (slot < cases.size()) begin
      wave.delete();
      wave_banks.delete();
      wave_sets.delete();
      wave_prefixes.delete();
      while (slot < cases.size() && wave.size() < (cases[slot].two_ports ? 4 : 8) &&
             (wave.size() == 0 || wave[0].two_ports == cases[slot].two_ports))
        wave.push_back(cases[slot++]);
      foreach (wave[k]) begin
        bank = wave[0].two_ports ? 2 * k + $urandom % 2 : k;
        wave_banks.push_back(bank);
        wave_sets.push_back($urandom % SETS);
        wave_prefixes.push_back(prefix_t'(21'h0D0000 + bank * 16 + $urandom % 4));
        hazard_prepare(bank, wave_sets[k], wave_prefixes[k], wave[k].prefill);
      end
      wait_idle("hazard prepare");
      foreach (wave[k])
        if (wave[k].two_ports)
          hazard_pair(wave[k], wave_banks[k], wave_sets[k], wave_prefixes[k], two_port_write[k], two_port_other[k]);
        else
          hazard_pair(wave[k], wave_banks[k], wave_sets[k], wave_prefixes[k], k % NUM_PORTS, k % NUM_PORTS);
      foreach (wave[k])
        hazard_probe(hazard_others[k].port, wave_banks[k], wave_sets[k], wave_prefixes[k]);
      wait_idle("hazard pair");
      foreach (hazard_writes[k])
        if (hazard_others[k].accept_cycle - hazard_writes[k].accept_cycle == (wave[k].two_ports ? 0 : 1))
          back_to_back++;
      hazard_writes.delete();
      hazard_others.delete();
      hazard_pairs += wave.size();
    end
    require(hazard_pairs == cases.size(), "every hazard pair");
    note($sformatf("%0d of %0d pairs reached the ports back to back", back_to_back, hazard_pairs));
    require(back_to_back == hazard_pairs, "every hazard pair back to back at the ports");
    require(scoreboard.victims_seen > 0, "way victims in the hazard pairs");

    // a drifted reference count would make the table look full too early
    for (int b = 0; b < NUM_BANKS; b++)
      fill_table(b, PREFIX_ENTRIES - scoreboard.models[b].live_prefixes(), 1, 0, prefixes, prefix_t'(21'h0C0000));
    wait_idle("hazard table fill");
    check_counters("after the hazard pairs", '1, 5'b10000, 0);
    check_counters("after the hazard pairs", 8'h01 << ($urandom % NUM_BANKS), ALL_EVENTS, 1);
  endtask

  // BACK-INVALIDATION HOLD
  task automatic fill_set(int bank, int set, prefix_t tag_hi, int first_lo, int count);
    for (int k = 0; k < count; k++)
      void'(send_request(k % NUM_PORTS, bank, set, tag_hi, tag_lo_t'(first_lo + k), OP_READ_UNIQUE, 1 + k % 8, "set fill"));
  endtask

  task automatic test_binv_hold();
    bit          seen;
    binv_flit_t  victim;
    request_item filler;
    request_item again;
    request_item neighbour;
    request_item stuck;
    longint      accept_cycle;
    longint      offers_before;
    longint      accepts_before;
    request_item other;
    prefix_t     tag_hi;

    max_cycles = 60000;
    set_all_ready(READY_HIGH);

    for (int b = 0; b < NUM_BANKS; b++) begin
      tag_hi = prefix_t'(21'h0A0000 + b);

      // DR-2: a victim held at the port, then a request for it on another port. The
      // set fill first sends 1 + b % 4 victims, so in each bank of four the held
      // messages below sit in other entries of the bank's back-invalidation queue.
      fill_set(b, 17, tag_hi, 1, WAYS + 1 + b % 4);
      wait_idle("binv hold fill");
      binv_mode = READY_LOW;
      filler = send_request(0, b, 17, tag_hi, 9'd100, OP_READ_SHARED, 9, "filler");
      wait_answered(filler);
      wait_binv_valid(200, seen);
      if (!seen) begin
        fail($sformatf("bank %0d: no back-invalidation after a fill of a full set", b));
        binv_mode = READY_HIGH;
        wait_idle("binv hold");
        continue;
      end
      victim = binv_flit_t'(binv_flit);
      accepts_before = binv_accepts_seen;
      if (victim.bank != b || victim.set != 17 || victim.cause != 0)
        fail($sformatf("bank %0d: victim message names bank %0d set %0d cause %0d", b, victim.bank, victim.set, victim.cause));
      // other sets of the bank are served while the message is held: first with
      // one held, then with victims of sets 18 and 19 held as well
      other = send_request(3, b, 90, tag_hi, 9'd3, OP_LOOKUP, 0, "other set");
      wait_answered(other, 40);
      fill_set(b, 18, tag_hi, 1, WAYS + 1);
      wait_cycles(40);
      other = send_request(3, b, 91, tag_hi, 9'd3, OP_LOOKUP, 0, "other set, two held");
      wait_answered(other, 40);
      fill_set(b, 19, tag_hi, 1, WAYS + 1);
      wait_cycles(40);
      other = send_request(3, b, 92, tag_hi, 9'd3, OP_LOOKUP, 0, "other set, three held");
      wait_answered(other, 40);
      if (binv_accepts_seen != accepts_before)
        fail("a back-invalidation was transferred while binv_ready was low");
      again     = send_request(1, b, victim.set, victim.tag_hi, victim.tag_lo, OP_READ_UNIQUE, 3, "victim again");
      neighbour = send_request(2, b, 17, tag_hi, 9'd100, OP_LOOKUP, 0, "same set");
      wait_cycles(80);
      if (again.answered || neighbour.answered)
        fail($sformatf("DR-2: bank %0d answered a request to the victim's set while its back-invalidation was held", b));
      binv_mode = READY_HIGH;
      accept_cycle = cycle;
      wait_answered(again);
      if (again.answered) begin
        if (again.response.hit)
          fail($sformatf("bank %0d: the victim line still hits after its back-invalidation", b));
        if (again.present_cycle <= accept_cycle)
          fail("DR-2: response for the victim before its back-invalidation was accepted");
      end
      wait_idle("binv hold");
      held_checks++;

      // a back-invalidation never overtakes an earlier response of its bank
      fill_set(b, 40, tag_hi, 1, WAYS);
      fill_set(b, 41, tag_hi, 1, WAYS);
      wait_idle("binv order fill");
      rsp_mode[0] = READY_LOW;
      offers_before = binv_offers;
      stuck = send_request(0, b, 40, tag_hi, 9'd200, OP_READ_SHARED, 4, "fill, response held");
      wait_cycles(60);
      if (!stuck.answered)
        fail($sformatf("bank %0d: no response presented on port 0", b));
      if (binv_offers != offers_before)
        fail($sformatf("bank %0d: back-invalidation offered while the response before it was held on port 0", b));
      rsp_mode[0] = READY_HIGH;
      wait_binv_valid(100, seen);
      require(seen, $sformatf("bank %0d: a victim after the held response", b));
      wait_idle("binv order");

      rsp_mode[0] = READY_LOW;
      stuck  = send_request(0, b, 90, tag_hi, 9'd7, OP_LOOKUP, 4, "lookup, response held");
      wait_cycles(4);
      offers_before = binv_offers;
      filler = send_request(1, b, 41, tag_hi, 9'd201, OP_READ_UNIQUE, 5, "fill behind it");
      wait_answered(filler);
      wait_cycles(60);
      if (binv_offers != offers_before)
        fail($sformatf("bank %0d: back-invalidation offered while an earlier response was held on port 0", b));
      rsp_mode[0] = READY_HIGH;
      wait_binv_valid(100, seen);
      require(seen, $sformatf("bank %0d: a victim after the held lookup", b));
      wait_idle("binv order");
      order_checks++;
    end
    require(held_checks == NUM_BANKS, "a held victim in every bank");
    require(order_checks == NUM_BANKS, "a victim behind a held response in every bank");
    require(scoreboard.held_responses_checked > 0, "responses checked against held back-invalidations");
  endtask

  // WALK
  task automatic test_walk();
    prefix_t     prefixes [$];
    prefix_t     others [$];
    request_item item;
    request_item probe;
    bit          seen;
    binv_flit_t  message;
    int          latency;

    max_cycles = 90000;
    set_all_ready(READY_HIGH);

    // A request that refills a count-0 entry carries its index, so the allocation
    // right behind it must take another entry. Entry 0 holds P with no line.
    void'(send_request(0, 0, 240, prefix_t'(21'h0B0000), 9'd1, OP_READ_UNIQUE, 2, "P"));
    void'(send_request(0, 0, 240, prefix_t'(21'h0B0000), 9'd1, OP_EVICT, 2, "P gone"));
    wait_idle("busy entry setup");
    void'(send_request(0, 0, 241, prefix_t'(21'h0B0000), 9'd2, OP_READ_SHARED, 3, "P again"));
    void'(send_request(0, 0, 242, prefix_t'(21'h0B0001), 9'd3, OP_READ_SHARED, 4, "Q behind it"));
    wait_idle("busy entry");
    void'(send_request(1, 0, 241, prefix_t'(21'h0B0000), 9'd2, OP_LOOKUP, 0, "P after"));
    void'(send_request(1, 0, 242, prefix_t'(21'h0B0001), 9'd3, OP_LOOKUP, 0, "Q after"));
    void'(send_request(1, 0, 241, prefix_t'(21'h0B0001), 9'd2, OP_LOOKUP, 0, "Q with P's low tag"));
    void'(send_request(1, 0, 241, prefix_t'(21'h0B0000), 9'd2, OP_EVICT, 3, "P cleared"));
    void'(send_request(1, 0, 242, prefix_t'(21'h0B0001), 9'd3, OP_EVICT, 4, "Q cleared"));
    wait_idle("busy entry check");

    // DR-8: the last line of entry 17 leaves while an allocation finds the table full
    fill_table(1, PREFIX_ENTRIES, 1, 0, prefixes);
    void'(send_request(0, 1, 17, prefixes[17], tag_lo_t'(18), OP_EVICT, 1 + 17 % 8, "last line of entry 17"));
    void'(send_request(0, 1, 150, prefix_t'(21'h1E0001), 9'd3, OP_READ_SHARED, 2, "allocation behind it"));
    wait_idle("DR-8 first");
    void'(send_request(0, 1, 30, prefixes[30], tag_lo_t'(31), OP_EVICT, 1 + 30 % 8, "last line of entry 30"));
    void'(send_request(0, 1, 151, prefix_t'(21'h1E0002), 9'd3, OP_LOOKUP, 2, "lookup between"));
    void'(send_request(0, 1, 152, prefix_t'(21'h1E0003), 9'd3, OP_READ_UNIQUE, 2, "allocation behind it"));
    wait_idle("DR-8 second");
    void'(send_request(1, 1, 40, prefixes[40], tag_lo_t'(41), OP_EVICT, 1 + 40 % 8, "last line of entry 40"));
    void'(send_request(2, 1, 153, prefix_t'(21'h1E0004), 9'd3, OP_READ_SHARED, 2, "allocation on another port"));
    wait_idle("DR-8 third");
    require(scoreboard.models[1].walks_started == 0, "no walk in bank 1");

    // DR-6: bank 2, two lines per entry, so entry 0 loses on the tie
    fill_table(2, PREFIX_ENTRIES, 2, 0, prefixes);
    binv_mode = READY_LOW;
    item = send_request(0, 2, 200, prefix_t'(21'h1D0001), 9'd1, OP_READ_SHARED, 3, "walk trigger");
    wait_answered(item);
    latency = int'(item.present_cycle - item.accept_cycle);
    if (latency > 12)
      fail($sformatf("DR-6: allocation with a full table answered after %0d cycles", latency));
    wait_binv_valid(2000, seen);
    require(seen, "a walk message in bank 2");
    message = binv_flit_t'(binv_flit);
    if (message.cause != 1 || message.tag_hi != prefixes[0])
      fail($sformatf("bank 2 walk message cause %0d prefix %06h, expected the prefix of entry 0 %06h",
                     message.cause, message.tag_hi, prefixes[0]));

    // DR-2 after a walk: its other line is asked for while the messages are held
    probe = send_request(2, 2, 1, prefixes[0], tag_lo_t'(1), OP_LOOKUP, 0, "walked line");
    wait_cycles(150);
    if (probe.answered)
      fail("DR-2: a walked line answered while its back-invalidation was held");
    binv_mode    = READY_RANDOM;
    binv_percent = 30;
    wait_answered(probe, 4000);
    if (probe.answered && probe.response.hit)
      fail("a walked line still hits");
    wait_idle("walk one", 20000);

    // the new entry 0 has the only count of one, so it goes next
    item = send_request(1, 2, 201, prefix_t'(21'h1D0002), 9'd1, OP_READ_UNIQUE, 3, "second walk trigger");
    wait_idle("walk two", 20000);

    // lowest count at a higher index: entry 40 keeps one line, entry 0 gets a second
    void'(send_request(1, 2, 202, prefix_t'(21'h1D0002), 9'd2, OP_READ_SHARED, 4, "second line of entry 0"));
    void'(send_request(1, 2, 80, prefixes[40], tag_lo_t'(41), OP_EVICT, 1 + 40 % 8, "entry 40 down to one"));
    wait_idle("walk three setup");
    void'(send_request(3, 2, 203, prefix_t'(21'h1D0003), 9'd1, OP_READ_SHARED, 5, "third walk trigger"));
    wait_idle("walk three", 20000);
    require(scoreboard.models[2].walks_started == 3, "three walks in bank 2");

    // bank 0: the waiting request's set is full, so its fill takes a way victim after the walk.
    // The single line sits in a high entry, so the walk must find it past every other count.
    for (int e = 0; e < PREFIX_ENTRIES; e++) begin
      prefix_t p = prefix_t'(21'h0E0000 + e * 8);
      others.push_back(p);
      if (e < WAYS) begin
        void'(send_request(0, 0, 7, p, tag_lo_t'(e), OP_READ_UNIQUE, e, "full set"));
        void'(send_request(0, 0, 20 + e, p, tag_lo_t'(e), OP_READ_UNIQUE, e, "second line"));
      end else if (e == 50) begin
        void'(send_request(0, 0, 60, p, tag_lo_t'(e), OP_READ_UNIQUE, 1, "single line"));
      end else begin
        void'(send_request(0, 0, 64 + e, p, tag_lo_t'(e), OP_READ_UNIQUE, 2, "two lines"));
        void'(send_request(0, 0, 128 + e, p, tag_lo_t'(e), OP_READ_UNIQUE, 2, "two lines"));
      end
    end
    wait_idle("bank 0 table");
    void'(send_request(0, 0, 7, prefix_t'(21'h1C0000), 9'd300, OP_READ_SHARED, 9, "walk, then a way victim"));
    wait_idle("bank 0 walk", 20000);

    // banks 3 to 7 walk at once under back-invalidation backpressure
    for (int b = 3; b < NUM_BANKS; b++)
      fill_table(b, PREFIX_ENTRIES, 1, 0, prefixes);
    binv_mode    = READY_RANDOM;
    binv_percent = 20;
    for (int b = 3; b < NUM_BANKS; b++)
      void'(send_request(b % NUM_PORTS, b, 220, prefix_t'(21'h1B0000 + b), 9'd1, OP_READ_UNIQUE, 3, "parallel walk"));
    wait_idle("parallel walks", 30000);
    binv_mode = READY_HIGH;

    for (int b = 3; b < NUM_BANKS; b++)
      require(scoreboard.models[b].walks_started == 1, $sformatf("a walk in bank %0d", b));
    require(scoreboard.models[0].walks_started == 1 && scoreboard.models[0].tally.victims == 1,
            "a walk followed by a way victim in bank 0");
    check_counters("walk", '1, 5'b10000, 0);
    check_counters("walk", 8'h05, 5'b01000, 1);

    core_reset_pulse(4);
    wait_ports_open();
    drain_and_refill();
    victim_search();
    held_entry_walk();
    check_counters("drain, refill and victim search", '1, 5'b10000, 1);
  endtask

  // BANK 0 VICTIM SEARCH
  // Entries 24 and 50 have eight lines, entry 29 exactly 32 and every other entry
  // nine, so the tie goes to entry 24. Its eight lines fill every way of set 100,
  // twice the depth of the back-invalidation queue (Mayville-SF design review,
  // M-4). Entry 50 sits in way j of set 100 + j behind j other lines, j = 1 to 7.
  localparam int SEARCH_VICTIM  = 24;
  localparam int SEARCH_PARTNER = 50;
  localparam int SEARCH_WIDE    = 29;
  localparam int SEARCH_SET     = 100;

  // Way k of set 100 is held by every cluster but cluster k, way 0 by all sixteen,
  // so every presence bit of every way goes through the walk.
  function automatic logic [15:0] search_presence(int way);
    return way == 0 ? 16'hFFFF : ~(16'(1) << way);
  endfunction

  // Every entry of every bank is filled, emptied by EVICTs and filled again with
  // 64 new prefixes, so an entry whose count does not fall makes the table full
  // early. Such a walk may find no line, so the WALK counters are read after.
  task automatic drain_and_refill();
    for (int b = 0; b < NUM_BANKS; b++)
      for (int e = 0; e < PREFIX_ENTRIES; e++)
        void'(send_request(b % NUM_PORTS, b, e, prefix_t'(21'h0A8000 + b * 256 + e), 9'd400, OP_READ_UNIQUE, e % CLUSTERS, "to drain"));
    wait_idle("drain fill");
    for (int b = 0; b < NUM_BANKS; b++)
      for (int e = 0; e < PREFIX_ENTRIES; e++)
        void'(send_request(b % NUM_PORTS, b, e, prefix_t'(21'h0A8000 + b * 256 + e), 9'd400, OP_EVICT, e % CLUSTERS, "drain"));
    wait_idle("drain");
    for (int b = 0; b < NUM_BANKS; b++)
      for (int e = 0; e < PREFIX_ENTRIES; e++)
        if (b == 0 && e == SEARCH_VICTIM)
          void'(send_request(0, 0, SEARCH_SET, search_prefix(0, e), 9'd0, OP_READ_UNIQUE, 0, "refill"));
        else
          void'(send_request(b % NUM_PORTS, b, e, search_prefix(b, e), 9'd0, OP_READ_UNIQUE, 2 + e % 8, "refill"));
    wait_idle("refill");
    for (int b = 0; b < NUM_BANKS; b++)
      require(scoreboard.models[b].live_prefixes() == PREFIX_ENTRIES && scoreboard.models[b].walks_started == 0,
              $sformatf("bank %0d refilled to 64 prefixes without a walk", b));
  endtask

  function automatic prefix_t search_prefix(int bank, int entry);
    return prefix_t'(21'h0F0000 + bank * 256 + entry);
  endfunction

  // On the refilled tables the lowest count sits at a different entry in every
  // bank, bank 0 as above. Other banks: two lines per entry, one at the victim.
  // All walks start together against a held binv port, and bank 0's walker
  // reaches set 100 about 250 cycles later, while the port is still held.
  task automatic victim_search();
    int          victims [NUM_BANKS] = '{SEARCH_VICTIM, 63, 30, 47, 15, 52, 31, 1};
    int          wanted [PREFIX_ENTRIES];
    int          lines [PREFIX_ENTRIES];
    int          filler;
    int          set;
    int          in_set;
    request_item trigger [NUM_BANKS];
    int          log_start;
    int          sent [WAYS];
    binv_flit_t  flit;
    request_item walked [$];
    request_item filled;

    // bank 0: the holders of set 100 (the refill made way 0 for cluster 0), then
    // entry 50 in ways 1 to 7 of sets 101 to 107
    foreach (wanted[e]) begin
      wanted[e] = e == SEARCH_WIDE ? 32 : e == SEARCH_VICTIM || e == SEARCH_PARTNER ? 8 : 9;
      lines[e]  = 1;
    end
    for (int k = 0; k < WAYS; k++)
      for (int c = k == 0 ? 1 : 0; c < CLUSTERS; c++)
        if (search_presence(k) & (16'(1) << c))
          void'(send_request(0, 0, SEARCH_SET, search_prefix(0, SEARCH_VICTIM), tag_lo_t'(k), OP_READ_SHARED, c, "entry 24"));
    lines[SEARCH_VICTIM] = WAYS;
    filler = 0;
    for (int j = 1; j < WAYS; j++) begin
      for (int k = 0; k < j; k++) begin
        while (filler == SEARCH_VICTIM || filler == SEARCH_PARTNER || filler == SEARCH_WIDE)
          filler++;
        void'(send_request(0, 0, SEARCH_SET + j, search_prefix(0, filler), tag_lo_t'(lines[filler]), OP_READ_SHARED, 2, "ahead of entry 50"));
        lines[filler]++;
        filler++;
      end
      void'(send_request(0, 0, SEARCH_SET + j, search_prefix(0, SEARCH_PARTNER), tag_lo_t'(j), OP_READ_SHARED, 1, "entry 50"));
      lines[SEARCH_PARTNER]++;
    end
    set    = 120;
    in_set = 0;
    foreach (wanted[e])
      while (lines[e] < wanted[e]) begin
        void'(send_request(0, 0, set, search_prefix(0, e), tag_lo_t'(lines[e]), OP_READ_SHARED, 3, "count"));
        lines[e]++;
        in_set++;
        if (in_set == WAYS) begin
          set++;
          in_set = 0;
        end
      end

    // banks 1 to 7: a second line for every entry but the victim
    for (int b = 1; b < NUM_BANKS; b++)
      for (int e = 0; e < PREFIX_ENTRIES; e++)
        if (e != victims[b])
          void'(send_request(b % NUM_PORTS, b, 64 + e, search_prefix(b, e), 9'd1, OP_READ_SHARED, 3, "second line"));
    wait_idle("victim search fill", 6000);

    log_start = binv_log.size();
    binv_mode = READY_LOW;
    for (int b = 0; b < NUM_BANKS; b++)
      trigger[b] = send_request(b % NUM_PORTS, b, 200, prefix_t'(21'h1A0000 + b), 9'd1, OP_READ_SHARED, 4, "search trigger");
    wait_cycles(900);
    binv_mode    = READY_RANDOM;
    binv_percent = 50;
    wait_idle("victim search walks", 20000);
    binv_mode = READY_HIGH;
    for (int b = 0; b < NUM_BANKS; b++) begin
      require(scoreboard.models[b].walks_started == 1, $sformatf("a walk in bank %0d of the victim search", b));
      if (trigger[b].answered && trigger[b].present_cycle - trigger[b].accept_cycle > 12)
        fail($sformatf("DR-6: bank %0d full-table allocation answered after %0d cycles", b,
                       trigger[b].present_cycle - trigger[b].accept_cycle));
    end

    // M-4: every way of set 100 leaves exactly once, with its own line and holders
    foreach (sent[k])
      sent[k] = 0;
    for (int i = log_start; i < binv_log.size(); i++) begin
      flit = binv_log[i];
      if (flit.bank != 0 || flit.cause != 1)
        continue;
      if (flit.set != SEARCH_SET || flit.tag_hi != search_prefix(0, SEARCH_VICTIM) || flit.tag_lo >= WAYS) begin
        fail($sformatf("M-4: bank 0 walk message for set %0d line %06h/%03h, expected the lines of entry %0d in set %0d",
                       flit.set, flit.tag_hi, flit.tag_lo, SEARCH_VICTIM, SEARCH_SET));
        continue;
      end
      sent[flit.tag_lo]++;
      if (flit.presence != search_presence(flit.tag_lo))
        fail($sformatf("M-4: walk message for way %0d of set %0d with presence %04h, expected %04h",
                       flit.tag_lo, SEARCH_SET, flit.presence, search_presence(flit.tag_lo)));
    end
    foreach (sent[k])
      if (sent[k] != 1)
        fail($sformatf("M-4: the line in way %0d of set %0d was sent %0d times by the walk", k, SEARCH_SET, sent[k]));

    // the waiting fill is done, and the walked set is empty
    for (int k = 0; k < WAYS; k++)
      walked.push_back(send_request(1, 0, SEARCH_SET, search_prefix(0, SEARCH_VICTIM), tag_lo_t'(k), OP_LOOKUP, 0, "walked line"));
    filled = send_request(1, 0, 200, prefix_t'(21'h1A0000), 9'd1, OP_LOOKUP, 0, "filled after the walk");
    wait_idle("victim search lookups");
    foreach (walked[k])
      expect_state(walked[k], 0, 0, 16'h0000);
    expect_state(filled, 1, 0, 16'h0010);
  endtask

  // An entry whose count is zero is still held while a request in C or U carries
  // it. Entry 24 (prefix T) loses its last line, and a LOOKUP of T is in U when Q
  // allocates, one lookup of another set between them. Q must take entry 50, the
  // only other free entry, and R then takes entry 24. Q and R have one line each
  // and tie for the next walk, which must take R, in the lower entry.
  task automatic held_entry_walk();
    prefix_t     held_prefix = prefix_t'(21'h1A0000);
    prefix_t     later_prefix = prefix_t'(21'h190002);
    int          log_start;
    int          walked = 0;
    binv_flit_t  flit;

    void'(send_request(0, 0, SEARCH_PARTNER, search_prefix(0, SEARCH_PARTNER), 9'd0, OP_EVICT, 2 + SEARCH_PARTNER % 8, "entry 50 empties"));
    for (int j = 1; j < WAYS; j++)
      void'(send_request(0, 0, SEARCH_SET + j, search_prefix(0, SEARCH_PARTNER), tag_lo_t'(j), OP_EVICT, 1, "entry 50 empties"));
    wait_idle("held entry setup");

    // The EVICT keeps the next request out of M for two cycles, so the three behind it
    // wait in the bank queue and issue in consecutive cycles.
    void'(send_request(0, 0, 200, held_prefix, 9'd1, OP_EVICT, 4, "T empties"));
    void'(send_request(0, 0, 200, held_prefix, 9'd1, OP_LOOKUP, 0, "T carried to U"));
    void'(send_request(0, 0, 90, prefix_t'(21'h197777), 9'd1, OP_LOOKUP, 0, "another set"));
    void'(send_request(0, 0, 210, prefix_t'(21'h190001), 9'd1, OP_READ_SHARED, 5, "Q"));
    wait_idle("held entry");
    void'(send_request(0, 0, SEARCH_SET + 3, later_prefix, 9'd48, OP_READ_SHARED, 6, "R"));
    wait_idle("held entry");

    log_start = binv_log.size();
    void'(send_request(0, 0, 211, prefix_t'(21'h190003), 9'd1, OP_READ_SHARED, 7, "tie trigger"));
    wait_idle("held entry walk", 20000);
    for (int i = log_start; i < binv_log.size(); i++) begin
      flit = binv_log[i];
      if (flit.bank != 0 || flit.cause != 1)
        continue;
      walked++;
      if (flit.tag_hi != later_prefix || flit.set != SEARCH_SET + 3 || flit.tag_lo != 9'd48)
        fail($sformatf("held entry: the walk sent line %06h/%03h of set %0d, expected R (%06h/%03h of set %0d) in entry %0d",
                       flit.tag_hi, flit.tag_lo, flit.set, later_prefix, 9'd48, SEARCH_SET + 3, SEARCH_VICTIM));
    end
    if (walked != 1)
      fail($sformatf("held entry: %0d walk messages from bank 0, expected one", walked));
    require(scoreboard.models[0].walks_started == 2, "a second walk in bank 0");
  endtask

  // CORE RESET IN TRAFFIC
  task automatic test_reset();
    int          widths [4] = '{1, 2, 3, 20};
    int          hold_widths [2] = '{3, 1};
    int          sweep_offsets [12] = '{0, 30, 46, 50, 52, 54, 56, 58, 60, 62, 70, 118};
    int          stale [NUM_BANKS] = '{27, 44, 9, 61, 18, 35, 52, 3};
    int          walked [NUM_BANKS];
    int          log_start;
    binv_flit_t  flit;
    longint      accepts_before;

    max_cycles = 60000;
    new_pool(24);
    traffic_sets      = 2;
    traffic_lows      = 12;
    traffic_depth     = 2;
    traffic_on        = 1;
    set_all_ready(READY_RANDOM, 50);
    wait_cycles(400);

    foreach (widths[w]) begin
      // full queues: responses, or back-invalidations, stall for a while before the pulse
      if (w == 3) begin
        set_all_ready(READY_HIGH);
        binv_mode = READY_LOW;
      end else if (w % 2 == 0) begin
        set_all_ready(READY_LOW);
      end
      wait_cycles(40 + $urandom % 40);
      accepts_before = opening_accepts;
      core_reset_pulse(widths[w]);
      note($sformatf("rst_n pulse of %0d cycles", widths[w]));
      set_all_ready(READY_RANDOM, 50);
      if (w == 2) begin
        // a reset during the clear starts the clear again
        wait_cycles(100);
        core_reset_pulse(2);
        note("rst_n pulse of 2 cycles during the clear");
      end
      wait_ports_open();
      @(posedge clk);
      if (opening_accepts == accepts_before)
        fail($sformatf("no request accepted in the first cycle after the %0d-cycle reset", widths[w]));
      wait_cycles(300);
    end

    // A core reset clears INGRESS_HOLD, down to the one-cycle pulse. The read is queued
    // at once, so it starts in the first ring cycle after the reset.
    foreach (hold_widths[w]) begin
      set_all_ready(READY_RANDOM, 50);
      hold_write(32'h1 | CONTROL_HOLD);
      wait_cycles(20 + $urandom % 20);
      accepts_before = opening_accepts;
      core_reset_pulse(hold_widths[w]);
      note($sformatf("rst_n pulse of %0d cycles during INGRESS_HOLD", hold_widths[w]));
      ring_expect_read(0, REG_CONTROL, 32'h1, $sformatf("CONTROL after a %0d-cycle core reset during the hold", hold_widths[w]));
      wait_ports_open();
      @(posedge clk);
      if (opening_accepts == accepts_before)
        fail($sformatf("no request accepted in the first cycle after the %0d-cycle reset that cleared INGRESS_HOLD", hold_widths[w]));
      wait_cycles(100);
    end
    require(hold_closings == 2, "INGRESS_HOLD set before a core reset");

    // a write of INGRESS_HOLD against a core reset, and one after the reset's wait
    foreach (sweep_offsets[i])
      hold_write_meets_reset(sweep_offsets[i], 1 + i % 3);
    note($sformatf("writes of INGRESS_HOLD that met a core reset: %0d aborted, %0d undone, %0d performed after the wait",
                   sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2]));
    require(sweep_outcomes[0] > 0, "a write of INGRESS_HOLD aborted by a core reset");
    require(sweep_outcomes[1] > 0, "a write of INGRESS_HOLD answered with status 0 and undone by a core reset");
    require(sweep_outcomes[2] > 0, "a write of INGRESS_HOLD performed after the wait of a core reset");
    hold_after_reset_wait();
    wait_cycles(100);
    traffic_on = 0;
    set_all_ready(READY_HIGH);
    wait_idle("reset drain", 20000);
    expect_all_answered(hold_reopen_items, "request taken when INGRESS_HOLD was cleared after a core reset");
    foreach (opening_items[i])
      if (!opening_items[i].answered)
        fail($sformatf("request accepted at the end of the clear not answered: %s", opening_items[i].describe()));
    require(opening_items.size() >= 4, "requests accepted in the first cycle of every reset");
    require(reset_edges_with_request >= 28, "requests presented at every edge with rst_n low");
    require(responses_at_reset > 0, "a response valid at a reset edge");
    require(binvs_at_reset > 0, "a back-invalidation valid at a reset edge");

    // no prefix entry or counter survives the reset: 64 new prefixes fit in every bank
    core_reset_pulse(5);
    wait_ports_open();
    fill_tables(prefix_t'(21'h050000), 3);
    wait_idle("reset table fill");
    check_counters("after reset", '1, 5'b10001, 1);

    // DR-5, valid bits: entry stale[b] of bank b held a prefix before one more reset.
    // Asked for first after it, that prefix is absent and takes entry 0, so with one
    // line in every entry the next walk takes it.
    core_reset_pulse(5);
    wait_ports_open();
    for (int b = 0; b < NUM_BANKS; b++)
      void'(send_request(b % NUM_PORTS, b, 2, table_prefix(prefix_t'(21'h050000), b, stale[b]), 9'd1,
                         OP_READ_SHARED, 2, "prefix from before the reset"));
    for (int e = 1; e < PREFIX_ENTRIES; e++)
      for (int b = 0; b < NUM_BANKS; b++)
        void'(send_request(b % NUM_PORTS, b, 2 + e, table_prefix(prefix_t'(21'h060000), b, e), 9'd1,
                           OP_READ_SHARED, 3, "new prefix"));
    log_start = binv_log.size();
    for (int b = 0; b < NUM_BANKS; b++)
      void'(send_request(b % NUM_PORTS, b, 200, prefix_t'(21'h1F8000 + b), 9'd1, OP_READ_SHARED, 4, "walk trigger"));
    wait_idle("walk after reset", 20000);
    foreach (walked[b])
      walked[b] = 0;
    for (int i = log_start; i < binv_log.size(); i++) begin
      flit = binv_log[i];
      if (flit.cause != 1)
        continue;
      walked[flit.bank]++;
      if (flit.tag_hi != table_prefix(prefix_t'(21'h050000), flit.bank, stale[flit.bank]) || flit.set != 2)
        fail($sformatf("DR-5: bank %0d walked line %06h/%03h of set %0d, expected the prefix %06h that entry %0d held before the reset",
                       flit.bank, flit.tag_hi, flit.tag_lo, flit.set,
                       table_prefix(prefix_t'(21'h050000), flit.bank, stale[flit.bank]), stale[flit.bank]));
    end
    foreach (walked[b])
      if (walked[b] != 1)
        fail($sformatf("DR-5: %0d walk messages from bank %0d, expected one", walked[b], b));
  endtask

  // RING
  task automatic ring_traffic(int count, int bank_for_victims);
    prefix_t tag_hi = prefix_t'(21'h033000 + $urandom % 1024);
    for (int k = 0; k < count; k++)
      void'(send_request(k % NUM_PORTS, k % NUM_BANKS, 5 + (k / 8) % 3, tag_hi, tag_lo_t'(k % 5),
                         3'(k % 4), k % CLUSTERS, "ring traffic"));
    fill_set(bank_for_victims, 99, tag_hi, 400, WAYS + 2);
    wait_idle("ring traffic");
  endtask

  task automatic test_ring();
    logic [31:0] value;
    int          status;
    bit          replied;
    ring_frame_t frame;
    ring_frame_t reply;
    int          waited;
    bit          seen;

    max_cycles = 80000;
    set_all_ready(READY_HIGH);
    @(posedge ring_clk);

    // registers of the foot node
    ring_expect_read(0, REG_ID, ID_VALUE, "ID");
    ring_expect_read(0, REG_CONTROL, 32'h1, "CONTROL after reset");
    ring_expect_read(0, REG_SCRATCH, 32'h0, "SCRATCH after reset");
    ring_write(0, REG_SCRATCH, 32'hA5C3_1234);
    ring_expect_read(0, REG_SCRATCH, 32'hA5C3_1234, "SCRATCH");
    ring_write(0, REG_ID, 32'h0);
    ring_expect_read(0, REG_ID, ID_VALUE, "ID after a write");
    ring_access(0, 0, 8'h0C, 32'd0, status, value, replied);
    if (!replied || status != 2 || value !== 32'd0)
      fail($sformatf("read of an unknown foot address: status %0d data %0h", status, value));
    ring_access(1, 0, 8'h7C, 32'h1234, status, value, replied);
    if (!replied || status != 2)
      fail($sformatf("write of an unknown foot address: status %0d", status));
    for (int n = 1; n <= 4; n++) begin
      ring_access(0, n, 8'h18, 32'd0, status, value, replied);
      if (!replied || status != 2 || value !== 32'd0)
        fail($sformatf("read of event 6 at node %0d: status %0d data %0h", n, status, value));
      ring_access(0, n, 8'h40, 32'd0, status, value, replied);
      if (!replied || status != 2)
        fail($sformatf("read of a third bank at node %0d: status %0d", n, status));
    end

    // a frame for a node that does not exist comes back unchanged
    @(posedge ring_clk);
    for (int node = 5; node < 8; node++) begin
      ring_command(frame, node % 2, node, 8'h04, 32'hCAFE_0001 + node);
      ring_frames.delete();
      ring_expect = 1;
      ring_send(frame);
      waited = 0;
      while (ring_frames.size() == 0 && waited < 100) begin
        @(posedge ring_clk);
        waited++;
      end
      if (ring_frames.size() == 0)
        fail($sformatf("a frame for node %0d did not come back", node));
      else begin
        reply = ring_frames.pop_front();
        if (reply != frame)
          fail($sformatf("a frame for node %0d came back changed", node));
        if (ring_frame_start - (ring_last_byte - 5) != 5)
          fail($sformatf("a frame for node %0d took %0d ring_clk cycles through the ring, the specification says 5",
                         node, ring_frame_start - (ring_last_byte - 5)));
      end
      @(posedge ring_clk);
      ring_expect = 0;
    end

    // unaligned and unknown addresses, and the bits of CONTROL that read 0
    ring_access(0, 0, 8'h05, 32'd0, status, value, replied);
    if (!replied || status != 2 || value !== 32'd0)
      fail($sformatf("read of unaligned foot address 05: status %0d data %0h", status, value));
    ring_access(0, 1, 8'h02, 32'd0, status, value, replied);
    if (!replied || status != 2 || value !== 32'd0)
      fail($sformatf("read of unaligned node 1 address 02: status %0d data %0h", status, value));
    ring_access(1, 0, 8'h44, 32'h5, status, value, replied);
    if (!replied || status != 2 || value !== 32'd0)
      fail($sformatf("write of foot address 44: status %0d data %0h", status, value));
    ring_write(0, REG_CONTROL, 32'hFFFF_FFF9);
    ring_expect_read(0, REG_CONTROL, 32'h1, "CONTROL after writing ones to bits 31 to 3");
    hold_registers();
    ring_write(0, 8'h30, 32'h1234);
    ring_expect_read(0, 8'h30, 32'd0, "a counter after a write");

    // counters against known traffic
    ring_traffic(64, 3);
    check_counters("first traffic", 8'h81, ALL_EVENTS, 1);
    ring_write(0, REG_CONTROL, 32'h0);
    ring_expect_read(0, REG_CONTROL, 32'h0, "CONTROL disabled");
    foreach (saved_tally[b])
      saved_tally[b] = scoreboard.models[b].tally;
    saved_ports = scoreboard.port_accepts;
    saved_binv  = scoreboard.binv_accepts;
    ring_traffic(32, 4);
    foreach (saved_tally[b])
      scoreboard.models[b].tally = saved_tally[b];
    scoreboard.port_accepts = saved_ports;
    scoreboard.binv_accepts = saved_binv;
    check_counters("traffic while counters are disabled", 8'h01, 5'b00011, 1);
    ring_write(0, REG_CONTROL, 32'h1);
    clear_counters();
    ring_expect_read(0, REG_CONTROL, 32'h1, "CONTROL after a clear");
    check_counters("after a clear", 8'h10, 5'b00101, 1);
    ring_traffic(40, 5);
    ring_reset_pulse(3);
    check_counters("second traffic, then a ring reset", 8'h20, ALL_EVENTS, 1);

    // a full foot buffer is counted
    clear_counters();
    rsp_mode[0] = READY_LOW;
    for (int k = 0; k < 12; k++)
      void'(send_request(0, 5, 30 + k, prefix_t'(21'h044000), 9'd3, OP_LOOKUP, 1, "buffer fill"));
    wait_cycles(200);
    rsp_mode[0] = READY_HIGH;
    wait_idle("buffer fill");
    ring_read(0, 8'h10 + 4 * 5, value);
    if (value == 0)
      fail("bank 5 foot buffer full cycles not counted while port 0 was held");
    ring_expect_read(0, 8'h10 + 4 * 2, 32'd0, "bank 2 foot buffer full cycles");

    // a frame that reaches a node while it sends a reply waits in its buffer
    for (int n = 0; n <= 4; n++)
      ring_overlap(n);
    note($sformatf("%0d of 5 nodes sent the second frame right behind their reply", ring_overlaps));
    require(ring_overlaps > 0, "a frame right behind a reply at ring_out");

    // a reply that becomes ready while another frame passes the node
    for (int n = 0; n <= 4; n++) begin
      logic [7:0] address = n == 0 ? REG_ID : event_address(2 * (n - 1) + 1, EV_REQUEST);
      int         waits_before = ring_reply_waits;
      ring_read(n, address, value);
      for (int gap = 0; gap < 3; gap++)
        ring_train(n, address, value, gap);
      require(ring_reply_waits > waits_before, $sformatf("a reply of node %0d held back by a passing frame", n));
    end
    note($sformatf("%0d of 15 replies left right behind a passing frame", ring_reply_waits));

    // DR-4: ring reset alone after one transfer, after two, and in mid-handshake
    ring_write(0, REG_SCRATCH, 32'h1111_0001);
    ring_reset_then_check(32'h1111_0001, "ring reset after one transfer");
    ring_write(0, REG_SCRATCH, 32'h2222_0002);
    ring_expect_read(0, REG_SCRATCH, 32'h2222_0002, "SCRATCH");
    ring_write(0, REG_CONTROL, 32'h0);
    ring_reset_then_check(32'h2222_0002, "ring reset after two transfers");
    ring_expect_read(0, REG_CONTROL, 32'h0, "CONTROL after a ring reset");
    ring_write(0, REG_CONTROL, 32'h1);

    // reset while the crossing runs: the write may or may not land, never with reset data
    for (int delay = -1; delay < 8; delay += 2) begin
      ring_command(frame, 1, 0, REG_SCRATCH, 32'h3333_0000 + delay);
      ring_expect = 1;
      if (delay < 0) begin
        ring_reset_on_last_byte = 3;
        ring_send(frame);
        while (ring_reset_left > 0 || ring_rst_n !== 1'b1)
          @(posedge ring_clk);
        ring_expect = 0;
        ring_frames.delete();
      end else begin
        ring_send(frame);
        repeat (delay) @(posedge ring_clk);
        cut_by_ring_reset(3);
      end
      ring_read(0, REG_SCRATCH, value);
      if (value !== 32'h3333_0000 + delay && value !== last_scratch)
        fail($sformatf("SCRATCH %0h after a ring reset in mid-handshake, expected %0h or %0h", value, last_scratch, 32'h3333_0000 + delay));
      landed_writes += value === 32'h3333_0000 + delay;
      last_scratch = value;
    end
    note($sformatf("%0d of 5 writes cut by a ring reset took effect", landed_writes));

    // a command sent while ring_rst_n is low is ignored
    ring_command(frame, 1, 0, REG_SCRATCH, 32'h9999_0009);
    ring_send_in_reset = 1;
    ring_reset_left    = 10;
    @(posedge ring_clk);
    for (int k = 0; k < 6; k++) begin
      ring_tx.push_back(frame[k]);
      ring_tx_wait.push_back(0);
    end
    while (ring_reset_left > 0)
      @(posedge ring_clk);
    ring_send_in_reset = 0;
    ring_tx.delete();
    ring_tx_wait.delete();
    repeat (60) @(posedge ring_clk);
    ring_expect_read(0, REG_SCRATCH, last_scratch, "SCRATCH after a command sent during a ring reset");

    // reset while a command is being received, and while a reply is being sent
    ring_command(frame, 1, 0, REG_SCRATCH, 32'h4444_0004);
    ring_expect = 1;
    ring_send(frame, 3);
    cut_by_ring_reset(3);
    repeat (40) @(posedge ring_clk);
    ring_expect_read(0, REG_SCRATCH, last_scratch, "SCRATCH after a ring reset in mid-command");
    ring_command(frame, 0, 0, REG_ID, 32'd0);
    ring_frames.delete();
    ring_expect = 1;
    ring_send(frame);
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    require(ring_out_valid === 1'b1, "a reply to cut");
    @(posedge ring_clk);
    ring_reset_left = 3;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_expect = 0;
    ring_frames.delete();
    // queued during the reset, so its first byte goes in the first cycle after it
    ring_expect_read(0, REG_ID, ID_VALUE, "ID in the first cycle after a ring reset");
    repeat (60) @(posedge ring_clk);

    // DR-4: core reset alone after one transfer and after two
    ring_write(0, REG_SCRATCH, 32'h5555_0005);
    core_reset_then_check("core reset after one transfer");
    ring_write(0, REG_SCRATCH, 32'h6666_0006);
    ring_write(0, REG_CONTROL, 32'h0);
    core_reset_then_check("core reset after two transfers");

    // core reset in mid-handshake: aborted, no effect, zero data
    aborted_access(1, 0, REG_SCRATCH, 32'h7777_0007);
    ring_expect_read(0, REG_SCRATCH, 32'd0, "SCRATCH after an aborted write");
    for (int n = 1; n <= 4; n++)
      aborted_access(0, n, event_address(2 * (n - 1) + n % 2, EV_REQUEST), 32'd0);

    // a short core reset near the handshake: done or aborted, and consistent
    for (int delay = 0; delay < 8; delay += 2) begin
      ring_write(0, REG_SCRATCH, 32'd0);
      ring_command(frame, 1, 0, REG_SCRATCH, 32'h8888_0000 + delay);
      ring_frames.delete();
      ring_expect = 1;
      ring_send(frame);
      repeat (delay) @(posedge ring_clk);
      core_reset_pulse(1 + delay % 3);
      waited = 0;
      while (ring_frames.size() == 0 && waited < 400) begin
        @(posedge ring_clk);
        waited++;
      end
      @(posedge ring_clk);
      ring_expect = 0;
      if (ring_frames.size() == 0) begin
        fail("no reply to a write near a short core reset");
        continue;
      end
      reply = ring_frames.pop_front();
      ring_read(0, REG_SCRATCH, value);
      if (reply[0][2:0] == 3'd1 && value !== 32'd0)
        fail($sformatf("aborted write left SCRATCH %0h", value));
      if (reply[0][2:0] == 3'd0 && value !== 32'd0 && value !== 32'h8888_0000 + delay)
        fail($sformatf("SCRATCH %0h after a write near a core reset", value));
      if (reply[0][2:0] > 3'd1)
        fail($sformatf("status %0d for a write near a core reset", reply[0][2:0]));
      aborted_writes += reply[0][2:0] == 3'd1;
    end
    note($sformatf("%0d of 4 writes near a short core reset were aborted", aborted_writes));

    // traffic still flows after the ring and core resets
    wait_ports_open();
    ring_traffic(24, 6);

    // INGRESS_HOLD in traffic, and a ring reset that meets its write
    hold_meets_requests(4);
    hold_in_traffic();
    hold_write_cut(-1);
    hold_write_cut(3);
    note($sformatf("%0d of 2 writes of INGRESS_HOLD cut by a ring reset took effect", hold_landed));
    require(ring_replies > 40, "ring replies");
    require(aborted_checks == 5, "accesses aborted by a core reset");
    note($sformatf("slowest reply started %0d ring_clk cycles after the command's last byte", ring_worst_reply));
  endtask

  // The second frame is timed from the node's own reply delay to reach the node
  // two cycles into its reply. Both frames must leave ring_out whole.
  task automatic ring_overlap(int node);
    ring_frame_t first;
    ring_frame_t second;
    ring_frame_t reply;
    logic [7:0]  address = node == 0 ? REG_ID : event_address(2 * (node - 1), EV_REQUEST);
    logic [31:0] value;
    int          delay;
    int          waited = 0;
    bit          got_reply = 0;
    bit          got_second = 0;
    longint      reply_start;
    longint      second_start;

    ring_read(node, address, value);
    delay = last_reply_delay;
    ring_command(first, 0, node, address, 32'd0);
    ring_command(second, 1, 6, 8'h10, 32'hBEEF_0000 + node);
    ring_frames.delete();
    ring_frame_starts.delete();
    ring_expect = 1;
    for (int k = 0; k < 6; k++) begin
      ring_tx.push_back(first[k]);
      ring_tx_wait.push_back(0);
    end
    for (int k = 0; k < 6; k++) begin
      ring_tx.push_back(second[k]);
      ring_tx_wait.push_back(k == 0 ? delay - 4 : 0);
    end
    while (ring_frames.size() < 2 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    @(posedge ring_clk);
    ring_expect = 0;
    foreach (ring_frames[i]) begin
      reply = ring_frames[i];
      if (reply == second) begin
        got_second   = 1;
        second_start = ring_frame_starts[i];
      end else if (reply[0] === {1'b0, node[2:0], 4'b1000} && reply[1] === address &&
                   {reply[5], reply[4], reply[3], reply[2]} === value) begin
        got_reply   = 1;
        reply_start = ring_frame_starts[i];
      end else begin
        fail($sformatf("node %0d with a frame behind its reply: unexpected frame %h", node, reply));
      end
    end
    if (!got_reply || !got_second || ring_frames.size() != 2)
      fail($sformatf("node %0d with a frame behind its reply: %0d frames, reply %0d, second frame %0d",
                     node, ring_frames.size(), got_reply, got_second));
    else if (second_start == reply_start + 6)
      ring_overlaps++;
    ring_frames.delete();
    ring_frame_starts.delete();
  endtask

  function automatic string frame_text(ring_frame_t frame);
    return $sformatf("%02h %02h %02h %02h %02h %02h", frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]);
  endfunction

  // Two frames for nodes 6 and 7 follow the command after 'gap' idle cycles, so the
  // reply becomes ready while one of them passes the node at some byte. The reply must
  // wait for the end of that frame, and all three frames must leave ring_out whole.
  task automatic ring_train(int node, logic [7:0] address, logic [31:0] value, int gap);
    ring_frame_t command;
    ring_frame_t train [2];
    ring_frame_t frame;
    ring_frame_t expected;
    longint      command_edge;
    longint      reply_start = -1;
    longint      train_start [2] = '{-1, -1};
    int          waited = 0;

    ring_command(command, 0, node, address, 32'd0);
    ring_command(train[0], 1, 6, 8'h20, {8'h7A, 8'(node), 8'(gap), 8'h01});
    ring_command(train[1], 0, 7, 8'h24, {8'h7B, 8'(node), 8'(gap), 8'h02});
    expected = {value, address, {1'b0, node[2:0], 4'b1000}};
    ring_frames.delete();
    ring_frame_starts.delete();
    ring_expect = 1;
    for (int k = 0; k < 6; k++) begin
      ring_tx.push_back(command[k]);
      ring_tx_wait.push_back(0);
    end
    for (int f = 0; f < 2; f++)
      for (int k = 0; k < 6; k++) begin
        ring_tx.push_back(train[f][k]);
        ring_tx_wait.push_back(f == 0 && k == 0 ? gap : 0);
      end
    while ((ring_tx.size() > 0 || ring_frames.size() < 3) && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    @(posedge ring_clk);
    ring_expect = 0;
    command_edge = ring_last_byte - 12 - gap;

    foreach (ring_frames[i]) begin
      frame = ring_frames[i];
      if (frame == expected && reply_start < 0)
        reply_start = ring_frame_starts[i];
      else if (frame == train[0] && train_start[0] < 0)
        train_start[0] = ring_frame_starts[i];
      else if (frame == train[1] && train_start[0] >= 0 && train_start[1] < 0)
        train_start[1] = ring_frame_starts[i];
      else
        fail($sformatf("node %0d reply behind a frame %0d cycles after its command: frame %0d at ring_out is %s, expected the reply %s and the frames %s and %s, each whole and in order",
                       node, gap, i, frame_text(frame), frame_text(expected), frame_text(train[0]), frame_text(train[1])));
    end
    if (ring_frames.size() != 3 || reply_start < 0 || train_start[0] < 0 || train_start[1] < 0)
      fail($sformatf("node %0d reply behind a frame %0d cycles after its command: %0d frames at ring_out, reply %0s, first passing frame %0s, second %0s",
                     node, gap, ring_frames.size(), reply_start < 0 ? "missing" : "seen",
                     train_start[0] < 0 ? "missing" : "seen", train_start[1] < 0 ? "missing" : "seen"));
    else begin
      if (reply_start - command_edge > 32)
        fail($sformatf("node %0d reply behind a frame left ring_out %0d ring_clk cycles after the command's last byte, the specification allows 32",
                       node, reply_start - command_edge));
      if (reply_start == train_start[0] + 6 || reply_start == train_start[1] + 6)
        ring_reply_waits++;
    end
    ring_frames.delete();
    ring_frame_starts.delete();
  endtask

  // A ring reset that cuts an access: the reply, if it had started, stops
  task automatic cut_by_ring_reset(int edges);
    ring_reset_left = edges;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_expect = 0;
    while (ring_reset_left > 0 || ring_rst_n !== 1'b1)
      @(posedge ring_clk);
    ring_frames.delete();
  endtask

  // The request reaches the core side while it is in reset, so the access must be
  // aborted with zero data. The reset covers the command and the crossing.
  task automatic aborted_access(bit write, int node, logic [7:0] address, logic [31:0] data);
    ring_frame_t frame;
    ring_frame_t reply;
    int          waited = 0;
    ring_command(frame, write, node, address, data);
    ring_frames.delete();
    ring_expect = 1;
    core_reset_left = 400;
    ring_send(frame);
    while (core_reset_left > 0 || rst_n !== 1'b1)
      @(posedge clk);
    while (ring_frames.size() == 0 && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_frames.size() == 0)
      fail($sformatf("no reply to a %s of node %0d that met a core reset", write ? "write" : "read", node));
    else begin
      reply = ring_frames.pop_front();
      if (reply[0] !== {write, node[2:0], 4'b1001} || reply[1] !== address || {reply[5], reply[4], reply[3], reply[2]} !== 32'd0)
        fail($sformatf("%s of node %0d address %02h that met a core reset: reply %02h %02h data %02h%02h%02h%02h, expected aborted with zero data",
                       write ? "write" : "read", node, address, reply[0], reply[1], reply[5], reply[4], reply[3], reply[2]));
    end
    @(posedge ring_clk);
    ring_expect = 0;
    aborted_checks++;
  endtask

  // The read is queued during the reset, so it starts in the first cycle after it
  task automatic ring_reset_then_check(logic [31:0] scratch, string where);
    ring_reset_left = 4;
    @(posedge ring_clk);
    ring_expect_read(0, REG_SCRATCH, scratch, where);
    last_scratch = scratch;
  endtask

  task automatic core_reset_then_check(string where);
    core_reset_pulse(4);
    ring_expect_read(0, REG_SCRATCH, 32'd0, {where, ": SCRATCH"});
    ring_expect_read(0, REG_CONTROL, 32'h1, {where, ": CONTROL"});
    for (int n = 1; n <= 4; n++)
      ring_expect_read(n, event_address(2 * (n - 1) + n % 2, EV_REQUEST), 32'd0, $sformatf("%s: node %0d", where, n));
    wait_ports_open();
    last_scratch = 32'd0;
  endtask

  // INGRESS HOLD
  // The write edge is inside the block, so the monitor times the ports against the ring.
  // The ports may close at any edge while the setting write is in flight and must be closed
  // when its reply leaves ring_out. They stay closed until the clearing command has entered
  // the ring, and must have reopened when the clearing reply leaves ring_out.
  typedef enum int {HOLD_OPEN, HOLD_CLOSING, HOLD_CLOSED, HOLD_OPENING} hold_state_e;

  localparam logic [31:0] CONTROL_HOLD = 32'h4;

  hold_state_e hold_state         = HOLD_OPEN;
  bit          hold_bit           = 0;       // the value CONTROL bit 2 must have
  bit          hold_strict        = 0;       // traffic under which no skid buffer fills
  bit          hold_clear_pending = 0;
  longint      hold_clear_target  = 0;       // ring bytes sent once the clearing command is in
  bit          hold_fell          = 0;
  bit          hold_reopened      = 0;
  int          hold_last_takes    = 0;
  request_item hold_edge_items [$];          // taken at the last edge with a port open
  request_item hold_meet_items [$];
  request_item hold_reopen_items [$];
  longint      hold_closings      = 0;
  longint      hold_meets         = 0;       // closings with a transfer at every port at the last open edge
  longint      hold_reopenings    = 0;
  longint      hold_full_takes    = 0;       // reopenings at which every port took its waiting request
  longint      hold_closed_valid  = 0;       // edges in the hold with a request valid at every port
  longint      hold_responses     = 0;
  longint      hold_binvs         = 0;
  int          hold_landed        = 0;       // setting writes that a ring reset met and that landed
  longint      hold_ready_faults  = 0;       // port edges with ready high in the current hold
  longint      hold_taken_faults  = 0;
  longint      hold_open_faults   = 0;       // edges with every port closed under strict traffic
  bit          reset_hold_possible = 0;      // a write that met a core reset may have set the bit
  longint      reset_holds        = 0;       // resets whose ports stayed closed past 300 cycles
  int          sweep_outcomes [3] = '{0, 0, 0};   // aborted, undone, taken effect after the wait

  // Past the 300th cycle after a core reset with every port still closed. Only a hold written
  // after the reset's wait may keep them closed, and the hold monitor then follows them.
  function automatic bit hold_keeps_closed();
    if (hold_state == HOLD_OPEN && !reset_hold_possible)
      return 0;
    hold_state = HOLD_CLOSED;
    hold_bit   = 1;
    reset_holds++;
    note($sformatf("ports still closed %0d cycles after the first edge with rst_n high, under INGRESS_HOLD", cycle - last_reset_edge - 1));
    return 1;
  endfunction

  // The first fault of a hold is shown, the rest are counted when the hold ends
  function automatic void hold_end();
    if (hold_ready_faults > 1)
      fail($sformatf("%0d port edges with req_ready high and %0d request transfers in the hold that ends here",
                     hold_ready_faults, hold_taken_faults));
    hold_ready_faults = 0;
    hold_taken_faults = 0;
  endfunction

  function automatic void hold_edge(bit handshake [NUM_PORTS], bit any_ready);
    int ready_count = 0;
    int takes       = 0;
    int valid_count = 0;
    foreach (req_ready[p]) begin
      ready_count += req_ready[p] === 1'b1;
      takes       += handshake[p];
      valid_count += req_valid[p] === 1'b1;
    end

    // a core reset clears the bit
    if (rst_n !== 1'b1) begin
      if (hold_state == HOLD_CLOSED)
        hold_end();
      hold_state = HOLD_OPEN;
      hold_bit   = 0;
      return;
    end

    case (hold_state)
      HOLD_CLOSING: begin
        if (any_ready) begin
          if (hold_fell && hold_strict)
            fail("req_ready rose again after it had fallen at every port while the write setting INGRESS_HOLD was in flight");
          hold_fell       = 0;
          hold_last_takes = takes;
          hold_edge_items.delete();
          foreach (handshake[p])
            if (handshake[p])
              hold_edge_items.push_back(current[p]);
        end else begin
          hold_fell = 1;
        end
        if (ring_out_valid === 1'b1) begin
          foreach (req_ready[p])
            if (req_ready[p] !== 1'b0)
              fail($sformatf("req%0d_ready %b when the reply of the write setting INGRESS_HOLD left ring_out", p, req_ready[p]));
          hold_state = HOLD_CLOSED;
          hold_closings++;
          if (hold_last_takes == NUM_PORTS)
            hold_meets++;
          foreach (hold_edge_items[i])
            hold_meet_items.push_back(hold_edge_items[i]);
        end
      end

      HOLD_CLOSED: begin
        foreach (req_ready[p])
          if (req_ready[p] !== 1'b0) begin
            if (hold_ready_faults == 0)
              fail($sformatf("req%0d_ready %b while INGRESS_HOLD is set, req%0d_valid %b", p, req_ready[p], p, req_valid[p]));
            hold_ready_faults++;
            hold_taken_faults += handshake[p];
          end
        if (valid_count == NUM_PORTS)
          hold_closed_valid++;
        foreach (rsp_valid[p])
          if (rsp_valid[p] === 1'b1 && rsp_ready[p] === 1'b1)
            hold_responses++;
        if (binv_valid === 1'b1 && binv_ready === 1'b1)
          hold_binvs++;
        // the design samples the last byte one ring edge after it is driven
        if (hold_clear_pending && ring_bytes_sent >= hold_clear_target && ring_cycle >= ring_last_byte) begin
          hold_end();
          hold_state    = HOLD_OPENING;
          hold_reopened = 0;
        end
      end

      HOLD_OPENING: begin
        if (!hold_reopened && any_ready) begin
          hold_reopened = 1;
          hold_reopenings++;
          if (ready_count != NUM_PORTS)
            fail($sformatf("only %0d request ports reopened at the first edge with a ready high after the write clearing INGRESS_HOLD", ready_count));
          if (takes == NUM_PORTS)
            hold_full_takes++;
          foreach (handshake[p])
            if (handshake[p])
              hold_reopen_items.push_back(current[p]);
        end
        if (ring_out_valid === 1'b1) begin
          if (!hold_reopened)
            fail("request ports still closed when the reply of the write clearing INGRESS_HOLD left ring_out");
          hold_state = HOLD_OPEN;
        end
      end

      default: begin
        if (hold_strict && valid_count == NUM_PORTS && ready_count == 0) begin
          if (hold_open_faults == 0)
            fail("every request port closed while INGRESS_HOLD is clear");
          hold_open_faults++;
        end
      end
    endcase
  endfunction

  // A CONTROL write through the monitor. Only a write that changes bit 2 moves the ports.
  task automatic hold_write(logic [31:0] data);
    hold_state_e expected = data[2] ? HOLD_CLOSED : HOLD_OPEN;
    if (data[2] && !hold_bit) begin
      hold_fell       = 0;
      hold_last_takes = 0;
      hold_edge_items.delete();
      hold_state      = HOLD_CLOSING;
    end else if (!data[2] && hold_bit) begin
      hold_clear_target  = ring_bytes_sent + ring_tx.size() + 6;
      hold_clear_pending = 1;
    end
    ring_write(0, REG_CONTROL, data);
    hold_clear_pending = 0;
    hold_bit           = data[2];
    if (hold_state != expected) begin
      fail($sformatf("CONTROL write of %0h: the ports were not followed through the write", data));
      hold_state = expected;
    end
  endtask

  task automatic wait_drained(string where, int limit);
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(scoreboard.idle() && binv_valid !== 1'b1 && all_responses_taken()) && waited < limit);
    if (waited >= limit)
      fail($sformatf("%s: requests still unanswered after %0d cycles (%s)", where, limit, scoreboard.pending_summary()));
  endtask

  function automatic void expect_all_answered(request_item items [$], string what);
    foreach (items[i])
      if (!items[i].answered)
        fail($sformatf("%s not answered: %s", what, items[i].describe()));
  endfunction

  // Bit 2 reads back, bits 31 to 3 stay 0, and writes that leave bit 2 as it is
  // change nothing at the ports. No traffic, so every ready is seen.
  task automatic hold_registers();
    hold_write(32'hFFFF_FFFD);
    ring_expect_read(0, REG_CONTROL, 32'h5, "CONTROL after writing ones to bits 31 to 2");
    hold_write(CONTROL_HOLD);
    ring_expect_read(0, REG_CONTROL, CONTROL_HOLD, "CONTROL with the hold set and the counters disabled");
    hold_write(32'h1);
    ring_expect_read(0, REG_CONTROL, 32'h1, "CONTROL after clearing INGRESS_HOLD");
    hold_write(32'h1);
    require(hold_closings == 1 && hold_reopenings == 1, "INGRESS_HOLD set and cleared without traffic");
  endtask

  // Lookups from port p go to banks p and p + 4 only, so every skid buffer keeps room and
  // every port has ready high until the hold closes it. The last edge with the ports open
  // is then the write edge, and a request meets the write there at every port.
  task automatic hold_meets_requests(int rounds);
    longint meets_before     = hold_meets;
    longint takes_before     = hold_full_takes;
    longint reopening_before = hold_reopenings;
    new_pool(8);
    traffic_bank_port    = 1;
    traffic_write_pct    = 0;
    traffic_reserved_pct = 0;
    traffic_gap_pct      = 0;
    traffic_high_bits    = 0;
    traffic_depth        = 3;
    traffic_sets         = 16;
    traffic_lows         = 16;
    set_all_ready(READY_HIGH);
    hold_meet_items.delete();
    hold_reopen_items.delete();
    hold_strict = 1;
    traffic_on  = 1;
    wait_cycles(40);
    for (int round = 0; round < rounds; round++) begin
      hold_write(32'h1 | CONTROL_HOLD);
      wait_cycles(10 + $urandom % 30);
      hold_write(32'h1);
      if (round % 2 == 1)
        hold_write(32'h1);
      wait_cycles(10 + $urandom % 30);
    end
    traffic_on = 0;
    wait_idle("hold against full ports");
    hold_strict       = 0;
    traffic_bank_port = 0;
    if (hold_open_faults > 1)
      fail($sformatf("%0d edges with every request port closed while INGRESS_HOLD was clear", hold_open_faults));
    expect_all_answered(hold_meet_items, "request taken at the write edge setting INGRESS_HOLD");
    expect_all_answered(hold_reopen_items, "request taken when INGRESS_HOLD was cleared");
    note($sformatf("hold against full ports: %0d of %0d write edges met a request at every port, %0d of %0d clears took one at every port",
                   hold_meets - meets_before, rounds, hold_full_takes - takes_before, rounds));
    require(hold_meets - meets_before == rounds, "a request at every port at every write edge setting INGRESS_HOLD");
    require(hold_full_takes - takes_before == rounds && hold_reopenings - reopening_before == rounds,
            "a waiting request at every port taken when INGRESS_HOLD was cleared");
  endtask

  // Random traffic with responses and back-invalidations held back, then the hold. Work in
  // flight drains under it, the counters see it, and a ring reset leaves the bit set.
  task automatic hold_in_traffic();
    longint      responses_before = hold_responses;
    longint      binvs_before     = hold_binvs;
    longint      valid_before     = hold_closed_valid;
    int          in_flight;
    new_pool(12);
    traffic_sets         = 3;
    traffic_lows         = 24;
    traffic_write_pct    = 60;
    traffic_reserved_pct = 0;
    traffic_gap_pct      = 0;
    traffic_high_bits    = 0;
    traffic_depth        = 3;
    set_all_ready(READY_HIGH);
    clear_counters();
    hold_meet_items.delete();
    hold_reopen_items.delete();
    traffic_on = 1;
    wait_cycles(300);
    set_all_ready(READY_RANDOM, 30);
    binv_mode = READY_LOW;
    wait_cycles(60);
    hold_write(32'h1 | CONTROL_HOLD);
    in_flight = scoreboard.outstanding.size();
    note($sformatf("INGRESS_HOLD set with %0d requests outstanding", in_flight));
    require(in_flight > 0, "requests outstanding when INGRESS_HOLD was set");

    // ring reset alone during the hold
    ring_reset_pulse(3);
    ring_expect_read(0, REG_CONTROL, 32'h1 | CONTROL_HOLD, "CONTROL after a ring reset during the hold");

    // responses and back-invalidations go on
    set_all_ready(READY_HIGH);
    wait_drained("hold in traffic", 4000);
    require(hold_responses > responses_before, "responses transferred while INGRESS_HOLD was set");
    require(hold_binvs > binvs_before, "back-invalidations transferred while INGRESS_HOLD was set");
    check_counters("during the hold", 8'h01 << ($urandom % NUM_BANKS), ALL_EVENTS, 1);

    // the other bits of CONTROL
    hold_write(CONTROL_HOLD);
    ring_expect_read(0, REG_CONTROL, CONTROL_HOLD, "CONTROL with the counters disabled during the hold");
    hold_write(32'h3 | CONTROL_HOLD);
    scoreboard.clear_counts();
    ring_expect_read(0, REG_CONTROL, 32'h1 | CONTROL_HOLD, "CONTROL after a clear during the hold");
    ring_expect_read(0, 8'h30, 32'd0, "port 0 requests after a clear during the hold");
    ring_expect_read(0, 8'h40, 32'd0, "back-invalidations after a clear during the hold");
    require(hold_closed_valid > valid_before + 1000, "requests valid at every port through the hold");

    hold_write(32'h1);
    wait_cycles(200);
    traffic_on = 0;
    set_all_ready(READY_HIGH);
    wait_idle("hold in traffic drain", 20000);
    expect_all_answered(hold_meet_items, "request taken at the write edge setting INGRESS_HOLD");
    expect_all_answered(hold_reopen_items, "request taken when INGRESS_HOLD was cleared");
    require(hold_reopen_items.size() > 0, "waiting requests taken when INGRESS_HOLD was cleared");
  endtask

  // A ring reset that meets the setting write. The write lands or not, and the ports agree
  // with what CONTROL reads afterwards.
  task automatic hold_write_cut(int delay);
    ring_frame_t frame;
    logic [31:0] value;
    ring_command(frame, 1, 0, REG_CONTROL, 32'h1 | CONTROL_HOLD);
    ring_expect = 1;
    if (delay < 0) begin
      ring_reset_on_last_byte = 3;
      ring_send(frame);
      while (ring_reset_left > 0 || ring_rst_n !== 1'b1)
        @(posedge ring_clk);
      ring_expect = 0;
      ring_frames.delete();
    end else begin
      ring_send(frame);
      repeat (delay) @(posedge ring_clk);
      cut_by_ring_reset(3);
    end
    ring_read(0, REG_CONTROL, value);
    wait_cycles(2);
    if (value === (32'h1 | CONTROL_HOLD)) begin
      hold_landed++;
      foreach (req_ready[p])
        if (req_ready[p] !== 1'b0)
          fail($sformatf("req%0d_ready high with INGRESS_HOLD read back set after a ring reset met its write", p));
      hold_bit   = 1;
      hold_state = HOLD_CLOSED;
      hold_write(32'h1);
    end else if (value === 32'h1) begin
      foreach (req_ready[p])
        if (req_ready[p] !== 1'b1)
          fail($sformatf("req%0d_ready low with INGRESS_HOLD read back clear after a ring reset met its write", p));
    end else begin
      fail($sformatf("CONTROL %0h after a ring reset met a write of %0h", value, 32'h1 | CONTROL_HOLD));
    end
  endtask

  // A core reset that meets a write setting INGRESS_HOLD. The reset is asked for 'offset'
  // cycles after the command is queued, and the command's last byte is sampled about 56
  // cycles after that. The reply may have status 0 or 1. A write performed before or
  // during the reset is undone, and one that reaches the core side after the reset is
  // performed after the wait and holds the ports closed until a clearing write.
  task automatic hold_write_meets_reset(int offset, int width);
    ring_frame_t frame;
    ring_frame_t reply;
    logic [31:0] written = 32'h1 | CONTROL_HOLD;
    logic [31:0] data;
    logic [31:0] value;
    longint      target;
    longint      queued;
    longint      last_byte   = 0;
    longint      reply_cycle = 0;
    longint      first_reset;
    longint      released;
    longint      released_ring = 0;
    longint      holds_before = reset_holds;
    int          status;
    bit          landed;
    bit          held;
    string       trial;

    ring_command(frame, 1, 0, REG_CONTROL, written);
    @(posedge ring_clk);
    ring_frames.delete();
    ring_frame_starts.delete();
    ring_expect         = 1;
    reset_hold_possible = 1;
    target = ring_bytes_sent + ring_tx.size() + 6;
    for (int k = 0; k < 6; k++) begin
      ring_tx.push_back(frame[k]);
      ring_tx_wait.push_back(0);
    end
    queued = cycle;

    // the reset and the reply, timed in clk cycles
    while ((ring_frames.size() == 0 || cycle - queued <= offset + width + 2) && cycle - queued < 4000) begin
      @(posedge clk);
      if (cycle - queued == offset)
        core_reset_left = width;
      if (last_byte == 0 && ring_bytes_sent >= target)
        last_byte = cycle + 8;
      if (reply_cycle == 0 && ring_out_valid === 1'b1)
        reply_cycle = cycle;
      if (released_ring == 0 && cycle - queued > offset + width && rst_n === 1'b1)
        released_ring = ring_cycle;
    end
    released    = last_reset_edge + 1;
    first_reset = released - width;
    trial = $sformatf("write of INGRESS_HOLD with a %0d-cycle core reset asked %0d cycles after the command", width, offset);
    if (ring_frames.size() == 0) begin
      fail($sformatf("%s: no reply", trial));
      ring_expect = 0;
      reset_hold_possible = 0;
      return;
    end
    reply = ring_frames.pop_front();
    @(posedge ring_clk);
    ring_expect = 0;
    status = reply[0][2:0];
    data   = {reply[5], reply[4], reply[3], reply[2]};
    if (reply[0][7:3] !== 5'b1_000_1 || reply[1] !== REG_CONTROL)
      fail($sformatf("%s: reply header %02h address %02h", trial, reply[0], reply[1]));
    if (status == 0 && data !== written || status == 1 && data !== 32'd0 || status > 1)
      fail($sformatf("%s: reply status %0d data %0h", trial, status, data));
    if (ring_frame_starts[0] - (ring_last_byte > released_ring ? ring_last_byte : released_ring) > 33)
      fail($sformatf("%s: reply started %0d ring_clk cycles after the command or the reset, the specification allows 32",
                     trial, ring_frame_starts[0] - (ring_last_byte > released_ring ? ring_last_byte : released_ring)));

    // the ports reopen in the window or stay closed under the hold, then CONTROL
    wait_ports_open();
    reset_hold_possible = 0;
    held = reset_holds > holds_before;
    ring_read(0, REG_CONTROL, value);
    landed = value === written;
    note($sformatf("%s: last byte %0d, reset %0d to %0d, reply %0d cycles after the command, status %0d, CONTROL %0h",
                   trial, last_byte - queued, first_reset - queued, released - queued, reply_cycle - queued, status, value));
    if (!landed && value !== 32'h1)
      fail($sformatf("%s: CONTROL %0h afterwards", trial, value));
    else if (landed != held)
      fail($sformatf("%s: CONTROL %0h afterwards, but the ports %s", trial, value,
                     held ? "stayed closed past 300 cycles" : "reopened within 256 to 300 cycles"));
    if (landed && status != 0)
      fail($sformatf("%s: the write took effect with reply status %0d", trial, status));
    if (landed && reply_cycle < released + 64)
      fail($sformatf("%s: the write took effect, but its reply started %0d cycles after rst_n rose, before the wait ended",
                     trial, reply_cycle - released));
    if (!landed && last_byte > released + 16)
      fail($sformatf("%s: the command arrived %0d cycles after the reset, but the write was undone", trial, last_byte - released));

    if (landed) begin
      foreach (req_ready[p])
        if (req_ready[p] !== 1'b0)
          fail($sformatf("%s: req%0d_ready high with INGRESS_HOLD read back set", trial, p));
      hold_write(32'h1);
      sweep_outcomes[2]++;
    end else begin
      sweep_outcomes[status == 1 ? 0 : 1]++;
    end
  endtask

  // A write performed after the reset's wait and before the ports reopen keeps them closed
  task automatic hold_after_reset_wait();
    longint holds_before    = reset_holds;
    longint released;
    longint released_ring;
    int     reopened_before = hold_reopen_items.size();
    core_reset_pulse(2);
    released      = cycle;
    released_ring = ring_cycle;
    wait_cycles(40 + $urandom % 20);
    hold_write(32'h1 | CONTROL_HOLD);

    // The write takes effect before its reply starts, which must be before cycle 256
    note($sformatf("reply of the write setting INGRESS_HOLD started %0d ring_clk cycles after a core reset",
                   ring_frame_starts[0] - released_ring));
    if (ring_frame_starts[0] - released_ring > 30)
      fail($sformatf("the write setting INGRESS_HOLD after a core reset was answered %0d ring_clk cycles after it, too late for the test",
                     ring_frame_starts[0] - released_ring));
    wait_ports_open();
    if (reset_holds == holds_before)
      fail("request ports reopened in the window with INGRESS_HOLD written after the reset's wait");
    wait_cycles(40 + $urandom % 40);
    ring_expect_read(0, REG_CONTROL, 32'h1 | CONTROL_HOLD, "CONTROL with INGRESS_HOLD written after a core reset");
    hold_write(32'h1);
    require(hold_reopen_items.size() > reopened_before, "requests taken when a hold written after a core reset was cleared");
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int percents [5] = '{90, 50, 10, 70, 30};
    max_cycles = 60000;
    new_pool(40);
    traffic_sets         = 12;
    traffic_lows         = 12;
    traffic_reserved_pct = 40;
    traffic_high_bits    = 1;
    traffic_gap_pct      = 10;
    traffic_on           = 1;
    foreach (percents[k]) begin
      set_all_ready(READY_RANDOM, percents[k]);
      rsp_mode[k % NUM_PORTS] = READY_LOW;
      wait_cycles(60);
      rsp_mode[k % NUM_PORTS] = READY_RANDOM;
      binv_mode = READY_LOW;
      wait_cycles(60);
      binv_mode = READY_RANDOM;
      wait_cycles(900);
    end
    traffic_on = 0;
    set_all_ready(READY_HIGH);
    wait_idle("backpressure drain", 20000);
    require(scoreboard.victims_seen > 10, "way victims under backpressure");
    require(reserved_accepted > 0, "reserved opcodes");
    require(high_bits_accepted > 0, "requests with flit bits [63:62] set");
  endtask

  // RANDOM
  task automatic test_random();
    int phases;
    max_cycles = 80000;
    phases = 3;
    for (int phase = 0; phase < phases; phase++) begin
      // the middle phase crowds a few sets, so way victims occur, and the last one
      // holds more prefixes than a table, so walks occur
      new_pool(phase == 2 ? 90 : 4 + $urandom % 60);
      traffic_sets         = phase == 1 ? 2 + $urandom % 4 : phase == 2 ? 16 + $urandom % 8 : 2 + $urandom % 20;
      traffic_lows         = phase == 1 ? 10 + $urandom % 16 : 2 + $urandom % 24;
      traffic_write_pct    = phase == 0 ? 20 + $urandom % 70 : phase == 1 ? 50 + $urandom % 30 : 80;
      traffic_reserved_pct = $urandom % 30;
      traffic_high_bits    = $urandom % 2;
      traffic_gap_pct      = $urandom % 40;
      traffic_depth        = 1 + $urandom % 3;
      traffic_set_base     = $urandom % SETS;
      set_all_ready(READY_RANDOM, phase == 2 ? 70 + $urandom % 30 : 20 + $urandom % 80);
      if ($urandom % 3 == 0)
        set_all_ready(READY_HIGH);
      note($sformatf("random phase %0d: pool %0d, %0d sets, %0d low tags, %0d%% writes",
                     phase, traffic_pool.size(), traffic_sets, traffic_lows, traffic_write_pct));
      traffic_on = 1;
      wait_cycles(phase == 2 ? 1600 : 900 + $urandom % 500);
      if (phase == 1 && seed % 2 == 1) begin
        core_reset_pulse(1 + $urandom % 6);
        wait_ports_open();
      end
      traffic_on = 0;
      set_all_ready(READY_HIGH);
      wait_idle("random phase", 30000);
    end
    require(scoreboard.responses > 1000, "random responses");
    require(scoreboard.victims_seen > 0, "way victims");
    require(scoreboard.total_walks() > 0, "prefix walks");
    note($sformatf("walk tie checks left out because entry numbers were uncertain: %0d", scoreboard.tie_checks_skipped()));
  endtask

  // COUNTEREXAMPLES OF THE PROTOCOL MODELS
  // One sequence for each file tests/cases/cex_*.txt, with the lines and steps
  // given there and the expectations they list, on top of the scoreboard.
  localparam int      CEX_SET = 'h21;
  localparam prefix_t CEX_HI  = 21'h00A01;

  task automatic cases_reset(string name);
    set_all_ready(READY_HIGH);
    core_reset_pulse(4);
    wait_ports_open();
    binv_log.delete();
    binv_log_offer.delete();
    binv_log_accept.delete();
    note($sformatf("case %s", name));
    cases_run++;
  endtask

  task automatic wait_accepted(request_item item, int limit = 200);
    int waited = 0;
    while (!item.accepted && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!item.accepted)
      fail($sformatf("not accepted within %0d cycles: %s", limit, item.describe()));
  endtask

  task automatic send_and_wait(int port, int bank, int set, prefix_t tag_hi, tag_lo_t tag_lo, logic [2:0] op,
                               int src, string label, output request_item item);
    item = send_request(port, bank, set, tag_hi, tag_lo, op, src, label);
    wait_answered(item);
  endtask

  function automatic void expect_state(request_item item, bit hit, bit is_unique, logic [15:0] presence);
    if (!item.answered)
      fail($sformatf("%s: no response", item.describe()));
    else if (item.response.hit !== hit || item.response.is_unique !== is_unique || item.response.presence !== presence)
      fail($sformatf("%s: hit %0d unique %0d presence %04h, the case expects hit %0d unique %0d presence %04h",
                     item.describe(), item.response.hit, item.response.is_unique, item.response.presence,
                     hit, is_unique, presence));
  endfunction

  function automatic void expect_binv(int index, int bank, int set, prefix_t tag_hi, tag_lo_t tag_lo,
                                      logic [15:0] presence, bit cause, string what);
    binv_flit_t flit;
    if (binv_log.size() <= index) begin
      fail($sformatf("%s: back-invalidation %0d never offered", what, index));
      return;
    end
    flit = binv_log[index];
    if (flit.bank != bank || flit.set != set || flit.tag_hi != tag_hi || flit.tag_lo != tag_lo ||
        flit.presence != presence || flit.cause != cause)
      fail($sformatf("%s: back-invalidation bank %0d set %0h line %06h/%03h presence %04h cause %0d, the case expects bank %0d set %0h line %06h/%03h presence %04h cause %0d",
                     what, flit.bank, flit.set, flit.tag_hi, flit.tag_lo, flit.presence, flit.cause,
                     bank, set, tag_hi, tag_lo, presence, cause));
  endfunction

  // the line was answered after back-invalidation 'index' was transferred
  function automatic void expect_after_binv(request_item item, int index, string what);
    if (binv_log.size() <= index || binv_log_accept[index] == 0)
      fail($sformatf("%s: back-invalidation %0d not transferred", what, index));
    else if (!item.answered || item.present_cycle <= binv_log_accept[index])
      fail($sformatf("%s: response valid at cycle %0d, back-invalidation transferred at cycle %0d",
                     what, item.present_cycle, binv_log_accept[index]));
  endfunction

  // the back-invalidation was offered only after the item's response transfer
  function automatic void expect_binv_after(int index, request_item item, string what);
    if (binv_log.size() <= index)
      fail($sformatf("%s: back-invalidation %0d never offered", what, index));
    else if (item.transfer_cycle == 0 || binv_log_offer[index] <= item.transfer_cycle)
      fail($sformatf("%s: back-invalidation offered at cycle %0d, response transferred at cycle %0d",
                     what, binv_log_offer[index], item.transfer_cycle));
  endfunction

  // F0, then the second line (way 1, the first victim), then F2 to F7, on one port
  task automatic cex_fill_set(prefix_t tag_hi, int second_src, logic [2:0] second_op, bit wait_each);
    request_item item;
    send_and_wait(0, 0, CEX_SET, tag_hi, 9'h010, OP_READ_SHARED, 0, "F0", item);
    if (wait_each)
      send_and_wait(second_op == OP_READ_UNIQUE ? 1 : 0, 0, CEX_SET, tag_hi, 9'h011, second_op, second_src, "way 1", item);
    else
      void'(send_request(0, 0, CEX_SET, tag_hi, 9'h011, second_op, second_src, "way 1"));
    for (int k = 2; k < WAYS; k++)
      void'(send_request(0, 0, CEX_SET, tag_hi, tag_lo_t'('h010 + k), OP_READ_SHARED, 0, "filler"));
    wait_idle("case fill");
  endtask

  task automatic read_stall_counter(output logic [31:0] value);
    ring_read(event_node(0), event_address(0, EV_STALL), value);
  endtask

  task automatic cex_binv_overtakes_response();
    request_item f0;
    request_item y;
    request_item z;
    request_item lookup;
    request_item port0 [$];
    cases_reset("cex_binv_overtakes_response");
    send_and_wait(0, 0, CEX_SET, CEX_HI, 9'h010, OP_READ_SHARED, 0, "F0", f0);
    port0.push_back(f0);
    rsp_mode[2] = READY_LOW;
    y = send_request(2, 0, CEX_SET, CEX_HI, 9'h011, OP_READ_SHARED, 2, "Y");
    wait_answered(y);
    for (int k = 2; k < WAYS; k++)
      port0.push_back(send_request(0, 0, CEX_SET, CEX_HI, tag_lo_t'('h010 + k), OP_READ_SHARED, 0, "filler"));
    // Z alone on port 0, so the lookup one cycle behind it reaches the bank after it
    wait_answered(port0[port0.size() - 1]);
    z = send_request(0, 0, CEX_SET, CEX_HI, 9'h018, OP_READ_SHARED, 1, "Z");
    port0.push_back(z);
    wait_accepted(z);
    @(posedge clk);
    lookup = send_request(3, 0, CEX_SET, CEX_HI, 9'h011, OP_LOOKUP, 3, "LOOKUP Y");
    wait_answered(z);
    wait_cycles(50);
    if (binv_log.size() != 0)
      fail("cex_binv_overtakes_response: back-invalidation offered while Y's response waits at rsp2");
    rsp_mode[2] = READY_HIGH;
    wait_idle("cex_binv_overtakes_response");
    foreach (port0[k])
      expect_state(port0[k], 0, 0, 16'h0000);
    expect_state(y, 0, 0, 16'h0000);
    expect_binv(0, 0, CEX_SET, CEX_HI, 9'h011, 16'h0004, 0, "binv of Y");
    expect_binv_after(0, y, "binv of Y after Y's response");
    expect_state(lookup, 0, 0, 16'h0000);
    expect_after_binv(lookup, 0, "LOOKUP Y");
  endtask

  task automatic cex_binv_ready_waits_for_response();
    request_item z;
    request_item v;
    request_item w;
    request_item b;
    bit          seen;
    cases_reset("cex_binv_ready_waits_for_response");
    cex_fill_set(CEX_HI, 1, OP_READ_SHARED, 0);
    binv_mode = READY_LOW;
    z = send_request(0, 0, CEX_SET, CEX_HI, 9'h018, OP_READ_SHARED, 0, "Z");
    wait_accepted(z);
    v = send_request(3, 0, CEX_SET, CEX_HI, 9'h011, OP_READ_SHARED, 3, "V");
    w = send_request(3, 0, 'h22, CEX_HI, 9'h001, OP_LOOKUP, 3, "W");
    b = send_request(2, 1, CEX_SET, CEX_HI, 9'h001, OP_LOOKUP, 2, "B");
    wait_binv_valid(300, seen);
    require(seen, "cex_binv_ready_waits_for_response: the binv of V");
    wait_cycles(60);
    if (v.answered || w.answered)
      fail("cex_binv_ready_waits_for_response: a response on rsp3 while the binv of V was held");
    if (!b.answered)
      fail("cex_binv_ready_waits_for_response: LOOKUP B in bank 1 not answered while binv_ready was low");
    binv_mode = READY_HIGH;
    wait_idle("cex_binv_ready_waits_for_response");
    expect_state(z, 0, 0, 16'h0000);
    expect_binv(0, 0, CEX_SET, CEX_HI, 9'h011, 16'h0002, 0, "binv of V");
    expect_binv_after(0, z, "binv of V after Z's response");
    expect_state(b, 0, 0, 16'h0000);
    expect_state(v, 0, 0, 16'h0000);
    expect_state(w, 0, 0, 16'h0000);
    expect_after_binv(v, 0, "READ_SHARED V");
    if (!(v.present_cycle < w.present_cycle))
      fail("cex_binv_ready_waits_for_response: W answered before V on rsp3");
  endtask

  task automatic cex_lookup_of_victim_before_binv();
    request_item n;
    request_item lookup;
    bit          seen;
    cases_reset("cex_lookup_of_victim_before_binv");
    cex_fill_set(CEX_HI, 0, OP_READ_SHARED, 0);
    binv_mode = READY_LOW;
    n      = send_request(0, 0, CEX_SET, CEX_HI, 9'h018, OP_READ_SHARED, 1, "N");
    lookup = send_request(0, 0, CEX_SET, CEX_HI, 9'h011, OP_LOOKUP, 0, "LOOKUP V");
    wait_binv_valid(300, seen);
    require(seen, "cex_lookup_of_victim_before_binv: the binv of V");
    wait_cycles(40);
    if (lookup.answered)
      fail("cex_lookup_of_victim_before_binv: LOOKUP V answered before its binv transfer");
    binv_mode = READY_HIGH;
    wait_idle("cex_lookup_of_victim_before_binv");
    expect_state(n, 0, 0, 16'h0000);
    expect_binv(0, 0, CEX_SET, CEX_HI, 9'h011, 16'h0001, 0, "binv of V");
    expect_state(lookup, 0, 0, 16'h0000);
    expect_after_binv(lookup, 0, "LOOKUP V");
  endtask

  task automatic cex_read_after_write_same_set();
    request_item read;
    request_item lookup;
    logic [31:0] stall_before;
    logic [31:0] stall_after;
    cases_reset("cex_read_after_write_same_set");
    read_stall_counter(stall_before);
    read   = send_request(0, 0, CEX_SET, CEX_HI, 9'h011, OP_READ_SHARED, 0, "X");
    lookup = send_request(0, 0, CEX_SET, CEX_HI, 9'h011, OP_LOOKUP, 0, "LOOKUP X");
    wait_idle("cex_read_after_write_same_set");
    read_stall_counter(stall_after);
    expect_state(read, 0, 0, 16'h0000);
    expect_state(lookup, 1, 0, 16'h0001);
    if (stall_after < stall_before + 1)
      fail($sformatf("cex_read_after_write_same_set: STALL of bank 0 went from %0d to %0d", stall_before, stall_after));
    if (lookup.accept_cycle != read.accept_cycle + 1)
      fail("cex_read_after_write_same_set: the pair did not reach port 0 back to back");

    // a write and a request on two sets of one bank do not stall
    read   = send_request(0, 0, 'h30, CEX_HI, 9'h011, OP_READ_SHARED, 0, "X on set 30");
    lookup = send_request(0, 0, 'h31, CEX_HI, 9'h011, OP_LOOKUP, 0, "LOOKUP on set 31");
    wait_idle("cex_read_after_write_same_set");
    read_stall_counter(stall_before);
    if (stall_before != stall_after)
      fail($sformatf("cex_read_after_write_same_set: a pair on two sets stalled bank 0 (STALL %0d to %0d)", stall_after, stall_before));
  endtask

  task automatic cex_read_passes_evict();
    request_item first;
    request_item evict;
    request_item read;
    request_item lookup;
    int          evict_first = 0;
    int          read_first  = 0;

    // part A: one line, one port
    cases_reset("cex_read_passes_evict A");
    send_and_wait(1, 0, CEX_SET, CEX_HI, 9'h011, OP_READ_SHARED, 1, "X", first);
    evict = send_request(0, 0, CEX_SET, CEX_HI, 9'h011, OP_EVICT, 1, "EVICT X");
    read  = send_request(0, 0, CEX_SET, CEX_HI, 9'h011, OP_READ_SHARED, 1, "READ_SHARED X");
    wait_idle("cex_read_passes_evict A");
    lookup = send_request(3, 0, CEX_SET, CEX_HI, 9'h011, OP_LOOKUP, 0, "LOOKUP X");
    wait_idle("cex_read_passes_evict A");
    expect_state(first, 0, 0, 16'h0000);
    expect_state(evict, 1, 0, 16'h0002);
    expect_state(read, 0, 0, 16'h0000);
    expect_state(lookup, 1, 0, 16'h0002);

    // part B: two ports, either order, offset by -1, 0 and +1 cycles
    for (int offset = -1; offset <= 1; offset++) begin
      cases_reset($sformatf("cex_read_passes_evict B, offset %0d", offset));
      send_and_wait(1, 0, CEX_SET, CEX_HI, 9'h011, OP_READ_SHARED, 1, "X", first);
      evict = make_request(0, 0, CEX_SET, CEX_HI, 9'h011, OP_EVICT, 1, "EVICT X");
      read  = make_request(1, 0, CEX_SET, CEX_HI, 9'h011, OP_READ_SHARED, 1, "READ_SHARED X");
      if (offset > 0)
        evict.gap = offset;
      if (offset < 0)
        read.gap = -offset;
      send(evict);
      send(read);
      wait_idle("cex_read_passes_evict B");
      lookup = send_request(3, 0, CEX_SET, CEX_HI, 9'h011, OP_LOOKUP, 0, "LOOKUP X");
      wait_idle("cex_read_passes_evict B");
      expect_state(evict, 1, 0, 16'h0002);
      if (read.response.hit === 1'b0) begin
        evict_first++;
        expect_state(read, 0, 0, 16'h0000);
        expect_state(lookup, 1, 0, 16'h0002);
      end else begin
        read_first++;
        expect_state(read, 1, 0, 16'h0002);
        expect_state(lookup, 0, 0, 16'h0000);
      end
    end
    require(evict_first > 0 && read_first > 0, "cex_read_passes_evict: both orders of EVICT and READ_SHARED");
  endtask

  task automatic cex_snoop_before_grant();
    request_item z;
    request_item x;
    cases_reset("cex_snoop_before_grant");
    cex_fill_set(CEX_HI, 1, OP_READ_UNIQUE, 1);
    rsp_mode[0] = READY_LOW;
    x = send_request(0, 0, CEX_SET, CEX_HI, 9'h018, OP_READ_SHARED, 0, "X");
    wait_answered(x);
    wait_cycles(30);
    if (binv_log.size() != 0)
      fail("cex_snoop_before_grant: back-invalidation offered before X's response was transferred");
    rsp_mode[0] = READY_HIGH;
    wait_idle("cex_snoop_before_grant");
    expect_state(x, 0, 0, 16'h0000);
    expect_binv(0, 0, CEX_SET, CEX_HI, 9'h011, 16'h0002, 0, "binv of Z");
    expect_binv_after(0, x, "binv of Z after X's response");
  endtask

  task automatic cex_victim_read_before_binv();
    request_item z;
    request_item again;
    request_item lookup;
    bit          seen;
    cases_reset("cex_victim_read_before_binv");
    cex_fill_set(CEX_HI, 1, OP_READ_UNIQUE, 1);
    binv_mode = READY_LOW;
    z = send_request(0, 0, CEX_SET, CEX_HI, 9'h018, OP_READ_SHARED, 0, "Z");
    wait_accepted(z);
    @(posedge clk);
    again = send_request(3, 0, CEX_SET, CEX_HI, 9'h011, OP_READ_UNIQUE, 3, "READ_UNIQUE V");
    wait_binv_valid(300, seen);
    require(seen, "cex_victim_read_before_binv: the binv of V");
    wait_cycles(50);
    if (again.answered)
      fail("cex_victim_read_before_binv: a response on rsp3 while the binv of V was held");
    binv_mode = READY_HIGH;
    wait_answered(again);
    lookup = send_request(2, 0, CEX_SET, CEX_HI, 9'h011, OP_LOOKUP, 0, "LOOKUP V");
    wait_idle("cex_victim_read_before_binv");
    expect_state(z, 0, 0, 16'h0000);
    expect_binv(0, 0, CEX_SET, CEX_HI, 9'h011, 16'h0002, 0, "binv of V");
    expect_binv_after(0, z, "binv of V after Z's response");
    expect_state(again, 0, 0, 16'h0000);
    expect_after_binv(again, 0, "READ_UNIQUE V");
    expect_state(lookup, 1, 1, 16'h0008);
  endtask

  // P0 to P63: set k, high tag 0x01000 + k, one port, so entry k holds P(k)
  task automatic cex_fill_table();
    for (int k = 0; k < PREFIX_ENTRIES; k++)
      void'(send_request(0, 0, k, prefix_t'('h01000 + k), 9'h001, OP_READ_SHARED, 0, "P"));
    wait_idle("case table fill");
  endtask

  task automatic cex_walk_early_response();
    request_item n;
    request_item lookup_n;
    request_item lookup_p0;
    logic [31:0] walks;
    cases_reset("cex_walk_early_response");
    cex_fill_table();
    n = send_request(2, 0, 'h80, prefix_t'('h02000), 9'h001, OP_READ_SHARED, 2, "N");
    wait_answered(n);
    lookup_n  = send_request(3, 0, 'h80, prefix_t'('h02000), 9'h001, OP_LOOKUP, 2, "LOOKUP N");
    lookup_p0 = send_request(1, 0, 0, prefix_t'('h01000), 9'h001, OP_LOOKUP, 2, "LOOKUP P0");
    wait_idle("cex_walk_early_response", 4000);
    expect_state(n, 0, 0, 16'h0000);
    if (n.present_cycle - n.accept_cycle > 12)
      fail($sformatf("cex_walk_early_response: N answered after %0d cycles", n.present_cycle - n.accept_cycle));
    if (binv_log.size() != 1)
      fail($sformatf("cex_walk_early_response: %0d back-invalidations, the case expects one", binv_log.size()));
    expect_binv(0, 0, 0, prefix_t'('h01000), 9'h001, 16'h0001, 1, "walk of P0");
    expect_binv_after(0, n, "walk message after N's response");
    expect_state(lookup_n, 1, 0, 16'h0004);
    expect_state(lookup_p0, 0, 0, 16'h0000);
    expect_after_binv(lookup_p0, 0, "LOOKUP P0");
    ring_read(event_node(0), event_address(0, EV_WALK), walks);
    if (walks != 1)
      fail($sformatf("cex_walk_early_response: WALK of bank 0 is %0d", walks));
  endtask

  task automatic cex_walk_on_freed_entry();
    request_item evict;
    request_item n;
    request_item lookup_n;
    request_item lookup_p16;
    logic [31:0] walks;
    for (int gap = 0; gap < 2; gap++) begin
      cases_reset($sformatf("cex_walk_on_freed_entry, gap %0d", gap));
      cex_fill_table();
      evict = send_request(0, 0, 17, prefix_t'('h01000 + 17), 9'h001, OP_EVICT, 0, "EVICT P17");
      n     = make_request(0, 0, 'h80, prefix_t'('h02000), 9'h001, OP_READ_SHARED, 1, "N");
      n.gap = gap;
      send(n);
      wait_idle("cex_walk_on_freed_entry");
      lookup_n   = send_request(1, 0, 'h80, prefix_t'('h02000), 9'h001, OP_LOOKUP, 0, "LOOKUP N");
      lookup_p16 = send_request(1, 0, 16, prefix_t'('h01000 + 16), 9'h001, OP_LOOKUP, 0, "LOOKUP P16");
      wait_idle("cex_walk_on_freed_entry");
      expect_state(evict, 1, 0, 16'h0001);
      expect_state(n, 0, 0, 16'h0000);
      if (n.present_cycle - n.accept_cycle > 12)
        fail($sformatf("cex_walk_on_freed_entry: N answered after %0d cycles", n.present_cycle - n.accept_cycle));
      if (binv_log.size() != 0)
        fail($sformatf("cex_walk_on_freed_entry: %0d back-invalidations, the case expects none", binv_log.size()));
      expect_state(lookup_n, 1, 0, 16'h0002);
      expect_state(lookup_p16, 1, 0, 16'h0001);
      ring_read(event_node(0), event_address(0, EV_WALK), walks);
      if (walks != 0)
        fail($sformatf("cex_walk_on_freed_entry: WALK of bank 0 is %0d", walks));
    end
  endtask

  task automatic test_cases();
    max_cycles = 60000;
    cex_binv_overtakes_response();
    cex_binv_ready_waits_for_response();
    cex_lookup_of_victim_before_binv();
    cex_read_after_write_same_set();
    cex_read_passes_evict();
    cex_snoop_before_grant();
    cex_victim_read_before_binv();
    cex_walk_early_response();
    cex_walk_on_freed_entry();
    require(cases_run == 13, "every counterexample sequence");
  endtask

  // ASSERTIONS AFTER POWER-UP
  // The design's own assertions judge nothing until both resets have acted, because gate runs start
  // from random and all-ones register states.
  initial begin : assertion_gate
    $assertoff;
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    @(posedge clk);
    $asserton;
  end

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power-up: both resets are held by their edge blocks, then the clear
    wait_ports_open();
    $display("test %s seed %0d clk %0.3f ns ring_clk %0.3f ns", test_name, seed, clk_period_ns, ring_period_ns);
    while (ring_rst_n !== 1'b1)
      @(posedge ring_clk);

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "hazards":      test_hazards();
      "binv_hold":    test_binv_hold();
      "walk":         test_walk();
      "reset":        test_reset();
      "ring":         test_ring();
      "backpressure": test_backpressure();
      "random":       test_random();
      "cases":        test_cases();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle("end of test", 40000);
    scoreboard.audit_models();
    require(scoreboard.responses > 0, "responses");
    end_run();
  end

endmodule
