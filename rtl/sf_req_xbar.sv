// Request crossbar from the four ingress heads to the eight bank queues.
module sf_req_xbar
  import sf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,        // core reset, stage 3
  input  logic                             scan_en,

  // INGRESS HEADS
  input  logic      [NUM_PORTS-1:0]        head_valid,
  input  req_flit_t [NUM_PORTS-1:0]        head_flit,
  output logic      [NUM_PORTS-1:0]        head_pop,

  // BANK BOUNDARY
  output logic      [NUM_BANKS-1:0]        bank_req_valid,
  output bank_req_t [NUM_BANKS-1:0]        bank_req_data,
  input  logic      [NUM_BANKS-1:0]        bank_req_credit
);

  localparam int CREDIT_W = $clog2(BANK_QUEUE_DEPTH + 1);

  logic      [NUM_BANKS-1:0]                credit_return_q;
  logic      [NUM_BANKS-1:0][CREDIT_W-1:0]  credit_q;
  logic      [NUM_BANKS-1:0]                credit_available;
  logic      [NUM_BANKS-1:0][NUM_PORTS-1:0] request;
  logic      [NUM_BANKS-1:0][NUM_PORTS-1:0] arbiter_grant;
  logic      [NUM_BANKS-1:0][NUM_PORTS-1:0] grant;
  logic      [NUM_BANKS-1:0]                send;
  logic      [NUM_PORTS-1:0][NUM_BANKS-1:0] grant_by_port;
  bank_req_t [NUM_PORTS-1:0]                port_request;
  logic      [NUM_BANKS-1:0]                bank_req_valid_q;

  // HEADS AS BANK REQUESTS
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_request[p].port   = PORT_W'(p);
      port_request[p].txn    = head_flit[p].txn;
      port_request[p].src    = head_flit[p].src;
      port_request[p].op     = head_flit[p].op;
      port_request[p].tag_hi = head_flit[p].tag_hi;
      port_request[p].tag_lo = head_flit[p].tag_lo;
      port_request[p].set    = head_flit[p].set;
    end
  end

  // RETURNED CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= bank_req_credit;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank

    // ARBITRATION
    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        request[b][p] = head_valid[p] & (head_flit[p].bank == 3'(b));
      end
    end

    // A credit returned in this cycle can be spent at once, which keeps the loop at four cycles
    assign credit_available[b] = (credit_q[b] != '0) | credit_return_q[b];

    sf_rr_arbiter #(
      .WIDTH (NUM_PORTS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[b]),
      .advance (credit_available[b]),
      .grant   (arbiter_grant[b])
    );

    assign grant[b] = credit_available[b] ? arbiter_grant[b] : '0;
    assign send[b]  = |grant[b];

    // CREDIT COUNT
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[b] <= CREDIT_W'(BANK_QUEUE_DEPTH);
      end else begin
        credit_q[b] <= credit_q[b] + CREDIT_W'(credit_return_q[b]) - CREDIT_W'(send[b]);
      end
    end

    // OUTPUT REGISTER
    logic      data_clk;
    bank_req_t selected;
    bank_req_t data_q;

    always_comb begin
      selected = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        selected = selected | ({$bits(bank_req_t){grant[b][p]}} & port_request[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_req_valid_q[b] <= 1'b0;
      end else begin
        bank_req_valid_q[b] <= send[b];
      end
    end

    sf_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (send[b] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= selected;
      end
    end

    assign bank_req_data[b] = data_q;

`ifndef SYNTHESIS
    // The reset is sampled like every other term, since disable iff reads it after the edge
    credit_within_depth: assert property (@(posedge clk) rst_n !== 1'b1 || credit_q[b] <= CREDIT_W'(BANK_QUEUE_DEPTH));
    credit_no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 || !(credit_return_q[b] && credit_q[b] == CREDIT_W'(BANK_QUEUE_DEPTH)));
`endif

  end

  // POP THE GRANTED HEADS
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        grant_by_port[p][b] = grant[b][p];
      end
      head_pop[p] = |grant_by_port[p];
    end
  end

  assign bank_req_valid = bank_req_valid_q;

`ifndef SYNTHESIS
  pop_only_heads: assert property (@(posedge clk) rst_n !== 1'b1 || (head_pop & ~head_valid) == '0);
`endif

endmodule
