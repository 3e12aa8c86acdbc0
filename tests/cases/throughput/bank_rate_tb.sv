// Rate at which each bank answers a stream of lookups, and of writes, from one request port and from four.
`timescale 1ns/1ps

module bank_rate_tb;

  import sf_pkg::*;

  localparam int REQUESTS       = 600;
  localparam int WARMUP_CYCLES  = 60;
  localparam int WINDOW_CYCLES  = 200;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam int RESET_CYCLES   = 4;
  localparam logic [TAG_HI_W-1:0] HIGH_TAG = 21'h0a5a5a;

  // A bank serves one lookup per cycle, and one request every two cycles when all write
  localparam int LOOKUP_MIN = 198;
  localparam int WRITE_MIN  = 98;
  localparam int WRITE_MAX  = 101;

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
      foreach (req_valid[p]) begin
        if (req_valid[p] && req_ready[p] === 1'b1) begin
          void'(waiting[p].pop_front());
          sent++;
        end
        if (rsp_valid[p] === 1'b1 && rsp_ready[p]) begin
          rsp_flit_t response = rsp_flit[p];
          int        txn      = int'(response.txn);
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

  // ONE CASE
  // A core reset empties the block, then REQUESTS requests to one bank at random sets and low tags under one high
  // tag are queued, one port after another, and the response transfers of the window are counted.
  task automatic run_case(int bank, string kind, int ports, int minimum, int maximum);
    int waited = 0;
    real rate;

    running = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    while (req_ready[0] !== 1'b1) begin
      @(negedge clk);
      if (++waited > 1000)
        $fatal(1, "the ports did not open");
    end

    port_of.delete();
    answered.delete();
    for (int k = 0; k < REQUESTS; k++) begin
      req_flit_t flit;
      flit          = '0;
      flit.bank     = 3'(bank);
      flit.set      = SET_W'($urandom);
      flit.tag_lo   = TAG_LO_W'($urandom);
      flit.tag_hi   = HIGH_TAG;
      flit.src      = SRC_W'(1);
      flit.txn      = TXN_W'(k);
      if (kind == "lookup")
        flit.op = OP_LOOKUP;
      else
        flit.op = $urandom_range(1) ? OP_READ_UNIQUE : OP_READ_SHARED;
      waiting[k % ports].push_back(flit);
      port_of[k] = k % ports;
    end

    cycle            = 0;
    sent             = 0;
    responses_total  = 0;
    responses_window = 0;
    running          = 1'b1;
    while (responses_total < REQUESTS && cycle < TIMEOUT_CYCLES)
      @(negedge clk);
    running = 1'b0;

    rate = real'(responses_window) / real'(WINDOW_CYCLES);
    $display("RATE bank %0d %0s from %0d port%s: %0d responses in %0d cycles, %.3f per cycle (%0d sent, %0d answered)",
      bank, kind, ports, ports == 1 ? "" : "s", responses_window, WINDOW_CYCLES, rate, sent, responses_total);
    if (responses_total != REQUESTS) begin
      errors++;
      $error("%0d of %0d requests answered in %0d cycles", responses_total, REQUESTS, TIMEOUT_CYCLES);
    end
    if (responses_window < minimum || responses_window > maximum) begin
      errors++;
      $error("bank %0d %0s from %0d ports: %0d responses in the window, expected %0d to %0d", bank, kind, ports,
        responses_window, minimum, maximum);
    end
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
