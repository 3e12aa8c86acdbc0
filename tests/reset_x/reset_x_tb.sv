`timescale 1ns/1ps

module reset_x_tb;

  import sf_pkg::*;

  // Every core flop, spine and bank, is reset three clk edges behind the rst_n port
  localparam int RESET_DEPTH = 3;
  localparam int TIMEOUT_CYCLES = 4000;

  // CLOCKS AND RESETS
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  // The specification allows a reset of a single cycle, so that is the default
  int reset_cycles      = 1;
  int ring_reset_cycles = 1;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
  end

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
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = 'x;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  // Flits are X whenever valid is low, so that no control may depend on them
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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // UNKNOWN VALUE REPORTS
  int  unknown_count = 0;
  int  checked_cycles = 0;
  bit  reported [string];

  function automatic void check_known(string name, logic [63:0] value);
    if (!$isunknown(value))
      return;
    unknown_count++;
    if (!reported.exists(name)) begin
      reported[name] = 1;
      $error("%s is unknown at %0t", name, $time);
    end
  endfunction

  // BANK BOUNDARY
  // Read at the bank's own ports, which the RTL and every netlist keep
`define CHECK_BANK(k) \
      check_known($sformatf("bank %0d rst_n", k), dut.u_bank``k.rst_n); \
      check_known($sformatf("bank %0d req_valid", k), dut.u_bank``k.req_valid); \
      check_known($sformatf("bank %0d req_credit", k), dut.u_bank``k.req_credit); \
      check_known($sformatf("bank %0d rsp_valid", k), dut.u_bank``k.rsp_valid); \
      check_known($sformatf("bank %0d rsp_credit", k), dut.u_bank``k.rsp_credit); \
      check_known($sformatf("bank %0d binv_valid", k), dut.u_bank``k.binv_valid); \
      check_known($sformatf("bank %0d binv_credit", k), dut.u_bank``k.binv_credit); \
      check_known($sformatf("bank %0d clear_done", k), dut.u_bank``k.clear_done); \
      check_known($sformatf("bank %0d events", k), dut.u_bank``k.events); \
      if (dut.u_bank``k.rsp_valid === 1'b1) check_known($sformatf("bank %0d rsp_data", k), dut.u_bank``k.rsp_data); \
      if (dut.u_bank``k.binv_valid === 1'b1) check_known($sformatf("bank %0d binv_data", k), dut.u_bank``k.binv_data);

  // CORE SIDE
  // clk edges counted from the first one at which rst_n is sampled low
  int core_edges = -1;

  always @(posedge clk) begin
    if (core_edges >= 0 || rst_n === 1'b0)
      core_edges++;
  end

  always @(negedge clk) begin
    if (core_edges >= 0) begin
      checked_cycles++;
      for (int p = 0; p < NUM_PORTS; p++) begin
        check_known($sformatf("req%0d_ready", p), req_ready[p]);
        check_known($sformatf("rsp%0d_valid", p), rsp_valid[p]);
        if (rsp_valid[p] === 1'b1)
          check_known($sformatf("rsp%0d_flit", p), rsp_flit[p]);
      end
      check_known("binv_valid", binv_valid);
      if (binv_valid === 1'b1)
        check_known("binv_flit", binv_flit);
    end

    if (core_edges >= RESET_DEPTH) begin
      `CHECK_BANK(0)
      `CHECK_BANK(1)
      `CHECK_BANK(2)
      `CHECK_BANK(3)
      `CHECK_BANK(4)
      `CHECK_BANK(5)
      `CHECK_BANK(6)
      `CHECK_BANK(7)
    end
  end

  // RING SIDE
  bit ring_armed = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0)
      ring_armed <= 1;
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      check_known("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1)
        check_known("ring_out_data", ring_out_data);
    end
  end

  // RESETS
  initial begin
    repeat (reset_cycles) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    repeat (ring_reset_cycles) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
  end

  // REQUEST DRIVERS
  logic [63:0] request_queue [NUM_PORTS][$];
  int          requests_sent = 0;

  always @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1) begin
        void'(request_queue[p].pop_front());
        requests_sent++;
      end
      if (request_queue[p].size() > 0) begin
        req_valid[p] <= 1'b1;
        req_flit[p]  <= request_queue[p][0];
      end else begin
        req_valid[p] <= 1'b0;
        req_flit[p]  <= 'x;
      end
    end
  end

  function automatic logic [63:0] request(int bank, int set, int tag_lo, int tag_hi, opcode_e op, int src, int txn);
    req_flit_t flit;
    flit.reserved = '0;
    flit.txn      = TXN_W'(txn);
    flit.src      = SRC_W'(src);
    flit.op       = op;
    flit.tag_hi   = TAG_HI_W'(tag_hi);
    flit.tag_lo   = TAG_LO_W'(tag_lo);
    flit.set      = SET_W'(set);
    flit.bank     = 3'(bank);
    return flit;
  endfunction

  // RESPONSE COUNTS
  int responses = 0;
  int back_invalidations = 0;

  always @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++)
      if (rsp_valid[p] === 1'b1 && rsp_ready[p] === 1'b1)
        responses++;
    if (binv_valid === 1'b1 && binv_ready === 1'b1)
      back_invalidations++;
  end

  // RING MASTER
  int ring_replies = 0;
  int ring_bytes_out = 0;

  always @(posedge ring_clk) begin
    if (ring_armed && ring_out_valid === 1'b1) begin
      ring_bytes_out++;
      if (ring_bytes_out % 6 == 0)
        ring_replies++;
    end
  end

  task automatic ring_command(logic write, int node, logic [7:0] address, logic [31:0] data);
    logic [7:0] frame [6];
    int replies_before = ring_replies;
    frame = '{{write, 3'(node), 4'd0}, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    for (int k = 0; k < 6; k++) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data  <= frame[k];
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 'x;
    for (int waited = 0; ring_replies == replies_before; waited++) begin
      if (waited == 64)
        $fatal(1, "no ring reply to a command for node %0d", node);
      @(posedge ring_clk);
    end
  endtask

  // TRAFFIC AFTER THE CLEAR
  initial begin
    int txn;
    int expected;

    txn = 0;
    expected = 0;

    for (int waited = 0; !(req_ready[0] === 1'b1 && req_ready[1] === 1'b1 && req_ready[2] === 1'b1 &&
                           req_ready[3] === 1'b1); waited++) begin
      if (waited == 400)
        $fatal(1, "ports still closed 400 cycles after reset");
      @(posedge clk);
    end

    // a fill and a lookup in two banks from each port
    for (int p = 0; p < NUM_PORTS; p++)
      for (int b = p; b < NUM_BANKS; b += NUM_PORTS) begin
        request_queue[p].push_back(request(b, 3 * b, p, 'h12345 + b, OP_READ_SHARED, p, txn++));
        request_queue[p].push_back(request(b, 3 * b, p, 'h12345 + b, OP_LOOKUP, p + 4, txn++));
        expected += 2;
      end

    // nine lines in one set of bank 1, so that a way victim is back-invalidated
    for (int line = 0; line < WAYS + 1; line++) begin
      request_queue[1].push_back(request(1, 7, line, 'h00777, OP_READ_SHARED, 2, txn++));
      expected++;
    end

    ring_command(1'b0, 0, 8'h00, 32'd0);
    ring_command(1'b1, 0, 8'h08, 32'hA5A5_5A5A);
    ring_command(1'b0, 0, 8'h08, 32'd0);
    ring_command(1'b0, 1, 8'h00, 32'd0);

    for (int waited = 0; responses < expected || back_invalidations == 0; waited++) begin
      if (waited == 500)
        $fatal(1, "%0d of %0d responses and %0d back-invalidations", responses, expected, back_invalidations);
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    $display("RESET_X reset %0d clk and %0d ring_clk cycles, %0d clk cycles checked", reset_cycles,
             ring_reset_cycles, checked_cycles);
    $display("RESET_X %0d requests, %0d responses, %0d back-invalidations, %0d ring replies", requests_sent,
             responses, back_invalidations, ring_replies);
    $display("RESET_X %0d unknown samples on %0d signals", unknown_count, reported.size());
    if (unknown_count == 0 && requests_sent == expected && ring_replies == 4)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL");
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $fatal(1, "watchdog after %0d cycles", TIMEOUT_CYCLES);
  end

endmodule
