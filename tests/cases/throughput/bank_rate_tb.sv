// Rate at which each bank answers a stream of lookups, of writes, and of writes that each victimize a way, from one
// request port and from four.
`timescale 1ns/1ps

module bank_rate_tb;

  import sf_pkg::*;

  localparam int REQUESTS       = 600;
  localparam int WARMUP_CYCLES  = 60;
  localparam int WINDOW_CYCLES  = 200;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam int FILL_TIMEOUT   = 20000;
  localparam int RESET_CYCLES   = 4;
  localparam logic [TAG_HI_W-1:0] HIGH_TAG = 21'h0a5a5a;

  // A bank serves one lookup per cycle, and one request every two cycles when all write
  localparam int LOOKUP_MIN = 198;
  localparam int WRITE_MIN  = 98;
  localparam int WRITE_MAX  = 101;

  // Every write into a full bank sends one back-invalidation, which follows its write's response at the port
  localparam int BINV_MIN   = 96;
  localparam int BINV_MAX   = 101;

  // A request waits while its set has a back-invalidation that the port has not accepted, which takes about four
  // writes, so the spaced draw keeps a set out for eight requests after each use
  localparam int SET_SPACING = 8;

  // CLOCKS AND RESETS
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  initial forever #0.625 clk = ~clk;

  initial begin
    #0.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // PORTS
  logic        req_valid [NUM_PORTS];
  wire         req_ready [NUM_PORTS];
  logic [63:0] req_flit  [NUM_PORTS];
  wire         rsp_valid [NUM_PORTS];
  logic        rsp_ready [NUM_PORTS];
  wire  [31:0] rsp_flit  [NUM_PORTS];
  wire         binv_valid;
  logic        binv_ready = 1'b1;
  wire  [63:0] binv_flit;
  wire  [5:0]  scan_out;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  initial begin
    foreach (req_valid[p]) begin
      req_valid[p] = 1'b0;
      req_flit[p]  = 'x;
      rsp_ready[p] = 1'b1;
    end
  end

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
    .scan_en        (1'b0),
    .scan_in        (6'd0),
    .scan_out       (scan_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // TRAFFIC
  // Requests wait in one queue per port. Inputs change at the falling edge and transfers are taken at the rising
  // edge, so the home node's valid stays high in every cycle in which a request waits.
  req_flit_t waiting [NUM_PORTS][$];
  int        port_of [int];
  bit        answered [int];
  bit        running  = 1'b0;
  int        cycle    = 0;
  int        sent     = 0;
  int        responses_total  = 0;
  int        responses_window = 0;
  int        binvs_total      = 0;
  int        binvs_window     = 0;
  int        case_bank        = 0;
  bit        binvs_expected   = 1'b0;
  string     phase            = "";
  int        errors   = 0;

  always @(negedge clk) begin
    foreach (req_valid[p]) begin
      req_valid[p] = running && waiting[p].size() != 0;
      req_flit[p]  = req_valid[p] ? waiting[p][0] : 'x;
    end
  end

  always @(posedge clk) begin
    if (running) begin
      cycle++;
      // A back-invalidation is taken before the responses of the same edge, so it counts only responses
      // transferred at earlier edges
      if (binv_valid === 1'b1 && binv_ready) begin
        binv_flit_t message;
        message = binv_flit;
        binvs_total++;
        if (cycle > WARMUP_CYCLES && cycle <= WARMUP_CYCLES + WINDOW_CYCLES)
          binvs_window++;
        if (message.zero != '0 || message.cause != 1'b0 || int'(message.bank) != case_bank ||
            message.tag_hi != HIGH_TAG || (message.presence != CLUSTERS'(2) && message.presence != CLUSTERS'(4))) begin
          errors++;
          $error("%0s: back-invalidation %h (cause %0d, bank %0d, presence %h, high tag %h) is not a way victim of bank %0d",
            phase, binv_flit, message.cause, message.bank, message.presence, message.tag_hi, case_bank);
        end
        if (binvs_total > responses_total) begin
          errors++;
          $error("%0s: back-invalidation %0d transferred before the response of the write that caused it", phase,
            binvs_total);
        end
      end
      foreach (req_valid[p]) begin
        if (req_valid[p] && req_ready[p] === 1'b1) begin
          void'(waiting[p].pop_front());
          sent++;
        end
        if (rsp_valid[p] === 1'b1 && rsp_ready[p]) begin
          rsp_flit_t response;
          int        txn;
          response = rsp_flit[p];
          txn      = int'(response.txn);
          if (!port_of.exists(txn) || port_of[txn] != p || answered.exists(txn)) begin
            errors++;
            $error("response on port %0d for txn %0d, which is not waiting there", p, txn);
          end
          answered[txn] = 1'b1;
          responses_total++;
          if (cycle > WARMUP_CYCLES && cycle <= WARMUP_CYCLES + WINDOW_CYCLES)
            responses_window++;
        end
      end
    end
  end

  // ONE PHASE
  // The queued requests are sent and every response is awaited; the window's transfers are counted.
  task automatic run_phase(int timeout, int count);
    cycle            = 0;
    sent             = 0;
    responses_total  = 0;
    responses_window = 0;
    binvs_total      = 0;
    binvs_window     = 0;
    running          = 1'b1;
    while ((responses_total < count || binvs_total < count && binvs_expected) && cycle < timeout)
      @(negedge clk);
    running = 1'b0;
    if (responses_total != count) begin
      errors++;
      $error("%0d of %0d requests answered in %0d cycles", responses_total, count, timeout);
    end
  endtask

  task automatic queue_request(int k, int ports, req_flit_t flit);
    flit.txn = TXN_W'(k);
    waiting[k % ports].push_back(flit);
    port_of[k] = k % ports;
  endtask

  bit used [int];

  // ONE MEASURED STREAM
  // REQUESTS requests to one bank at random sets and low tags under one high tag are queued, one port after another,
  // and the transfers of the window are counted. In a full bank each write names a line that the bank has not held
  // in this case, so that it fills a way; with spaced sets, no set recurs within SET_SPACING requests.
  task automatic measure(int bank, string kind, int ports, int minimum, int maximum, bit spaced);
    real rate;
    bit  full;
    int  last_of [int];

    full = kind == "victim" || kind == "victim-uniform";
    port_of.delete();
    answered.delete();
    binvs_expected = full;
    phase = $sformatf("bank %0d %0s from %0d port%s", bank, kind, ports, ports == 1 ? "" : "s");
    for (int k = 0; k < REQUESTS; k++) begin
      req_flit_t flit;
      flit          = '0;
      flit.bank     = 3'(bank);
      flit.set      = SET_W'($urandom);
      flit.tag_lo   = TAG_LO_W'($urandom);
      if (full) begin
        do begin
          flit.set    = SET_W'($urandom);
          flit.tag_lo = TAG_LO_W'($urandom_range((1 << TAG_LO_W) - 1, WAYS));
        end while (used.exists({flit.set, flit.tag_lo}) ||
                   spaced && last_of.exists(int'(flit.set)) && k - last_of[int'(flit.set)] <= SET_SPACING);
        used[{flit.set, flit.tag_lo}] = 1'b1;
        last_of[int'(flit.set)] = k;
      end
      flit.tag_hi   = HIGH_TAG;
      flit.src      = SRC_W'(full ? 2 : 1);
      if (kind == "lookup")
        flit.op = OP_LOOKUP;
      else
        flit.op = $urandom_range(1) ? OP_READ_UNIQUE : OP_READ_SHARED;
      queue_request(k, ports, flit);
    end
    run_phase(TIMEOUT_CYCLES, REQUESTS);

    rate = real'(responses_window) / real'(WINDOW_CYCLES);
    $display("RATE bank %0d %0s from %0d port%s: %0d responses in %0d cycles, %.3f per cycle (%0d sent, %0d answered)%s",
      bank, kind, ports, ports == 1 ? "" : "s", responses_window, WINDOW_CYCLES, rate, sent, responses_total,
      full ? $sformatf(", %0d back-invalidations in the window, %0d in all", binvs_window, binvs_total) : "");
    if (responses_window < minimum || responses_window > maximum) begin
      errors++;
      $error("%0s: %0d responses in the window, expected %0d to %0d", phase, responses_window, minimum, maximum);
    end
    if (full && binvs_total != REQUESTS) begin
      errors++;
      $error("%0s: %0d back-invalidations for %0d writes", phase, binvs_total, REQUESTS);
    end
    if (kind == "victim" && (binvs_window < BINV_MIN || binvs_window > BINV_MAX)) begin
      errors++;
      $error("%0s: %0d back-invalidations in the window, expected %0d to %0d", phase, binvs_window, BINV_MIN,
        BINV_MAX);
    end
  endtask

  // ONE CASE
  // A core reset empties the block before the stream is measured. For the case "victim", every set of the bank is
  // first filled with eight lines of cluster 1 (low tags 0 to 7), and the writes then name new lines of cluster 2
  // (low tags from 8 up), first at spaced sets and then at uniform ones.
  task automatic run_case(int bank, string kind, int ports, int minimum, int maximum);
    int waited = 0;

    running = 1'b0;
    case_bank = bank;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    while (req_ready[0] !== 1'b1) begin
      @(negedge clk);
      if (++waited > 1000)
        $fatal(1, "the ports did not open");
    end

    used.delete();
    if (kind == "victim") begin
      phase = $sformatf("bank %0d fill from %0d port%s", bank, ports, ports == 1 ? "" : "s");
      port_of.delete();
      answered.delete();
      binvs_expected = 1'b0;
      for (int k = 0; k < WAYS * (1 << SET_W); k++) begin
        req_flit_t flit;
        flit        = '0;
        flit.bank   = 3'(bank);
        flit.set    = SET_W'(k / WAYS);
        flit.tag_lo = TAG_LO_W'(k % WAYS);
        flit.tag_hi = HIGH_TAG;
        flit.src    = SRC_W'(1);
        flit.op     = OP_READ_SHARED;
        queue_request(k, ports, flit);
      end
      run_phase(FILL_TIMEOUT, WAYS * (1 << SET_W));
      if (binvs_total != 0) begin
        errors++;
        $error("bank %0d: %0d back-invalidations while filling the ways", bank, binvs_total);
      end
    end

    measure(bank, kind, ports, minimum, maximum, kind == "victim");
    // The uniform draw may name a set whose back-invalidation the port has not yet accepted, and such a request
    // waits (Mayville-SF interface, Back-invalidations), so its rate is printed and not bounded
    if (kind == "victim")
      measure(bank, "victim-uniform", ports, 0, WINDOW_CYCLES, 1'b0);
  endtask

  // CASES
  initial begin
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES * 8) @(negedge clk);
    ring_rst_n = 1'b1;

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      run_case(bank, "lookup", 1, LOOKUP_MIN, WINDOW_CYCLES);
      run_case(bank, "lookup", 4, LOOKUP_MIN, WINDOW_CYCLES);
      run_case(bank, "write", 1, WRITE_MIN, WRITE_MAX);
      run_case(bank, "write", 4, WRITE_MIN, WRITE_MAX);
      run_case(bank, "victim", 1, WRITE_MIN, WRITE_MAX);
      run_case(bank, "victim", 4, WRITE_MIN, WRITE_MAX);
    end

    if (errors == 0) begin
      $display("RATE PASS");
    end else begin
      $display("RATE FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
