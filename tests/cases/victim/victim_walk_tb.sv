// Fills one bank's prefix table so that entry 7 alone holds the lowest count, then checks the walk it forces.
`timescale 1ns/1ps

module victim_walk_tb;

  import sf_pkg::*;

  localparam int TIMEOUT_CYCLES = 20000;
  localparam int LOWEST_ENTRY   = 7;
  localparam int SETTLE_CYCLES  = 200;
  localparam logic [TAG_HI_W-1:0] PREFIX_BASE = 21'h0a5000;

  // CLOCK AND RESET
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  initial forever #0.625 clk = ~clk;

  // BANK PORTS
  logic                        req_valid = 1'b0;
  bank_req_t                   req_data  = 'x;
  wire                         req_credit;
  wire                         rsp_valid;
  bank_rsp_t                   rsp_data;
  logic                        rsp_credit  = 1'b0;
  wire                         binv_valid;
  bank_binv_t                  binv_data;
  logic                        binv_credit = 1'b0;
  wire                         clear_done;
  wire [BANK_EVENTS-1:0]       events;
  wire [SCAN_CHAINS_BANK-1:0]  scan_out;

  sf_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_credit  (req_credit),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_credit  (rsp_credit),
    .binv_valid  (binv_valid),
    .binv_data   (binv_data),
    .binv_credit (binv_credit),
    .clear_done  (clear_done),
    .events      (events),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // FOOT CREDITS
  // Inputs change and outputs are sampled at the falling edge, away from the bank's gated clocks. Every
  // response and back-invalidation is taken at once, so each credit returns in the next cycle.
  int request_credits = BANK_QUEUE_DEPTH;

  always @(negedge clk) begin
    rsp_credit  = rsp_valid === 1'b1;
    binv_credit = binv_valid === 1'b1;
    if (req_credit === 1'b1)
      request_credits++;
  end

  // LINES AS THE SPECIFICATION TRACKS THEM
  typedef struct {
    logic [SET_W-1:0]    set;
    logic [TAG_HI_W-1:0] tag_hi;
    logic [TAG_LO_W-1:0] tag_lo;
    logic [CLUSTERS-1:0] presence;
  } line_t;

  line_t tracked [$];
  int    errors = 0;

  function automatic int live_count(logic [TAG_HI_W-1:0] prefix);
    int count = 0;
    foreach (tracked[i])
      if (tracked[i].tag_hi == prefix)
        count++;
    return count;
  endfunction

  function automatic int find_line(logic [SET_W-1:0] set, logic [TAG_HI_W-1:0] tag_hi, logic [TAG_LO_W-1:0] tag_lo);
    foreach (tracked[i])
      if (tracked[i].set == set && tracked[i].tag_hi == tag_hi && tracked[i].tag_lo == tag_lo)
        return i;
    return -1;
  endfunction

  // REQUESTS
  int unsigned next_txn = 0;
  logic        expect_hit      [int unsigned];
  logic [CLUSTERS-1:0] expect_presence [int unsigned];

  task automatic send(input logic [2:0] op, input logic [SET_W-1:0] set, input logic [TAG_HI_W-1:0] tag_hi,
                      input logic [TAG_LO_W-1:0] tag_lo, input logic [SRC_W-1:0] src,
                      input logic hit, input logic [CLUSTERS-1:0] presence);
    bank_req_t request;
    @(negedge clk);
    while (request_credits == 0)
      @(negedge clk);
    request        = '0;
    request.txn    = TXN_W'(next_txn);
    request.src    = src;
    request.op     = op;
    request.tag_hi = tag_hi;
    request.tag_lo = tag_lo;
    request.set    = set;
    expect_hit[next_txn]      = hit;
    expect_presence[next_txn] = presence;
    next_txn++;
    request_credits--;
    req_valid = 1'b1;
    req_data  = request;
    @(negedge clk);
    req_valid = 1'b0;
    req_data  = 'x;
  endtask

  // RESPONSES
  // A response reports the line's state before its request
  int unsigned responses = 0;

  always @(negedge clk) begin
    if (rst_n && rsp_valid === 1'b1) begin
      automatic int unsigned txn = rsp_data.flit.txn;
      responses++;
      if (!expect_hit.exists(txn)) begin
        $error("response with unknown transaction %0d", txn);
        errors++;
      end else if (rsp_data.flit.hit !== expect_hit[txn] || rsp_data.flit.presence !== expect_presence[txn]) begin
        $error("transaction %0d: hit %b presence %04h, expected hit %b presence %04h", txn, rsp_data.flit.hit,
               rsp_data.flit.presence, expect_hit[txn], expect_presence[txn]);
        errors++;
      end
    end
  end

  // BACK-INVALIDATIONS
  bank_binv_t walked [$];
  int         way_victims = 0;

  always @(negedge clk) begin
    if (rst_n && binv_valid === 1'b1) begin
      if (binv_data.cause === 1'b1)
        walked.push_back(binv_data);
      else
        way_victims++;
    end
  end

  // TIMEOUT
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $error("timeout after %0d cycles, %0d responses of %0d", TIMEOUT_CYCLES, responses, next_txn);
    $display("VICTIM FAIL");
    $finish;
  end

  // TEST
  logic [TAG_HI_W-1:0] prefixes [PREFIX_ENTRIES + 1];
  logic [TAG_HI_W-1:0] lowest_prefix;
  logic [TAG_HI_W-1:0] neighbour_prefix;
  logic [TAG_HI_W-1:0] new_prefix;
  int                  lowest;
  int                  holders;
  int                  set;
  int                  walked_lines;
  line_t               line;
  line_t               new_line;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (clear_done === 1'b1);

    // FULL TABLE
    // An empty table gives each new prefix the lowest free entry, so the k-th prefix takes entry k. Every
    // prefix gets two lines except the one in entry 7, and each line has a set of its own, so no way victim.
    foreach (prefixes[k])
      prefixes[k] = PREFIX_BASE + TAG_HI_W'(k * 3);
    lowest_prefix    = prefixes[LOWEST_ENTRY];
    neighbour_prefix = prefixes[LOWEST_ENTRY - 1];
    new_prefix       = prefixes[PREFIX_ENTRIES];

    set = 0;
    for (int k = 0; k < PREFIX_ENTRIES; k++) begin
      for (int copy = 0; copy < (k == LOWEST_ENTRY ? 1 : 2); copy++) begin
        line.set      = SET_W'(set);
        line.tag_hi   = prefixes[k];
        line.tag_lo   = TAG_LO_W'(set * 5 + 1);
        line.presence = CLUSTERS'(1) << (set % CLUSTERS);
        send(OP_READ_SHARED, line.set, line.tag_hi, line.tag_lo, SRC_W'(set % CLUSTERS), 1'b0, '0);
        tracked.push_back(line);
        set++;
      end
    end

    // EXPECTED VICTIM
    // The lowest non-zero count over the present prefixes, and the prefixes that hold it
    lowest = -1;
    for (int k = 0; k < PREFIX_ENTRIES; k++)
      if (lowest < 0 || live_count(prefixes[k]) < lowest)
        lowest = live_count(prefixes[k]);
    holders = 0;
    for (int k = 0; k < PREFIX_ENTRIES; k++)
      if (live_count(prefixes[k]) == lowest)
        holders++;
    if (holders != 1 || live_count(lowest_prefix) != lowest) begin
      $error("set-up: %0d prefixes hold the lowest count %0d, expected prefix %06h alone", holders, lowest,
             lowest_prefix);
      errors++;
    end

    // WALK
    // A new prefix with no free entry answers untracked at once and waits for the walk to free an entry
    new_line.set      = SET_W'(200);
    new_line.tag_hi   = new_prefix;
    new_line.tag_lo   = TAG_LO_W'(77);
    new_line.presence = CLUSTERS'(1) << 3;
    send(OP_READ_SHARED, new_line.set, new_line.tag_hi, new_line.tag_lo, SRC_W'(3), 1'b0, '0);

    // LINES AFTER THE WALK
    // Later requests wait until the fill, so they see the victim's lines dropped and every other line kept
    foreach (tracked[i]) begin
      if (tracked[i].tag_hi == lowest_prefix)
        send(OP_LOOKUP, tracked[i].set, tracked[i].tag_hi, tracked[i].tag_lo, '0, 1'b0, '0);
      else if (tracked[i].tag_hi == neighbour_prefix)
        send(OP_LOOKUP, tracked[i].set, tracked[i].tag_hi, tracked[i].tag_lo, '0, 1'b1, tracked[i].presence);
    end
    send(OP_LOOKUP, new_line.set, new_line.tag_hi, new_line.tag_lo, '0, 1'b1, new_line.presence);

    while (responses < next_txn)
      @(negedge clk);
    repeat (SETTLE_CYCLES) @(negedge clk);

    // WALKED LINES
    // Each names a tracked line of the lowest-count prefix with its presence, and all of them leave
    walked_lines = 0;
    foreach (walked[i]) begin
      automatic int position = find_line(walked[i].set, walked[i].tag_hi, walked[i].tag_lo);
      if (walked[i].tag_hi != lowest_prefix) begin
        $error("walk message for set %0d prefix %06h (count %0d), the lowest count %0d is prefix %06h's",
               walked[i].set, walked[i].tag_hi, live_count(walked[i].tag_hi), lowest, lowest_prefix);
        errors++;
      end else if (position < 0) begin
        $error("walk message for set %0d names no tracked line", walked[i].set);
        errors++;
      end else if (walked[i].presence !== tracked[position].presence) begin
        $error("walk message for set %0d: presence %04h, tracked %04h", walked[i].set, walked[i].presence,
               tracked[position].presence);
        errors++;
      end else begin
        walked_lines++;
      end
    end
    if (walked_lines != lowest || walked.size() != lowest) begin
      $error("%0d walk messages, %0d of them on the victim, expected %0d", walked.size(), walked_lines, lowest);
      errors++;
    end
    if (way_victims != 0) begin
      $error("%0d way victims, expected none", way_victims);
      errors++;
    end

    $display("VICTIM %0d requests, %0d responses, %0d walk messages, lowest count %0d on prefix %06h", next_txn,
             responses, walked.size(), lowest, lowest_prefix);
    if (errors == 0) begin
      $display("VICTIM PASS");
    end else begin
      $display("VICTIM FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
