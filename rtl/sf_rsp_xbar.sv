// Foot response buffers of the eight banks and the response crossbar to the four ports.
module sf_rsp_xbar
  import sf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,          // core reset, stage 3
  input  logic                             scan_en,

  // BANK BOUNDARY
  input  logic      [NUM_BANKS-1:0]        bank_rsp_valid,
  input  bank_rsp_t [NUM_BANKS-1:0]        bank_rsp_data,
  output logic      [NUM_BANKS-1:0]        bank_rsp_credit,

  // RESPONSE PORTS
  output logic      [NUM_PORTS-1:0]        rsp_valid_q,    // gated by ports_open at the port
  output rsp_flit_t [NUM_PORTS-1:0]        rsp_flit,
  input  logic      [NUM_PORTS-1:0]        rsp_accept,     // port handshake

  // ORDERING AGAINST BACK-INVALIDATIONS
  output logic      [NUM_BANKS-1:0][$clog2(FOOT_RSP_DEPTH+1)-1:0] bank_rsp_held,  // responses in the buffer
  output logic      [NUM_BANKS-1:0]        bank_rsp_pop,      // the buffer's oldest response moves to a port
  output logic      [NUM_BANKS-1:0]        bank_rsp_older,    // a port holds a response older than a message
  input  logic      [NUM_BANKS-1:0]        bank_binv_arrive,  // a message of the bank reaches the foot
  input  logic      [NUM_BANKS-1:0]        binv_behind,       // a message waits for a response in the buffer

  // STATUS
  output logic      [NUM_BANKS-1:0]        buffer_full
);

  localparam int INDEX_W = $clog2(FOOT_RSP_DEPTH);    // the depth is a power of two, so the indices wrap
  localparam int COUNT_W = $clog2(FOOT_RSP_DEPTH + 1);

  logic      [NUM_BANKS-1:0][COUNT_W-1:0]   count_q;
  logic      [NUM_BANKS-1:0][INDEX_W-1:0]   read_index_q;
  logic      [NUM_BANKS-1:0][INDEX_W-1:0]   write_index_q;
  bank_rsp_t [NUM_BANKS-1:0]                head;
  logic      [NUM_BANKS-1:0]                head_valid;
  logic      [NUM_BANKS-1:0][NUM_PORTS-1:0] head_port_q;    // one-hot port of each bank's head, zero when empty
  logic      [NUM_BANKS-1:0]                pop;
  logic      [NUM_BANKS-1:0]                credit_q;
  logic      [NUM_PORTS-1:0][NUM_BANKS-1:0] request;
  logic      [NUM_PORTS-1:0][NUM_BANKS-1:0] grant;
  logic      [NUM_PORTS-1:0]                output_free;
  logic      [NUM_PORTS-1:0]                load;
  logic      [NUM_PORTS-1:0]                out_valid_q;
  rsp_flit_t [NUM_PORTS-1:0]                out_flit;
  logic      [NUM_PORTS-1:0][NUM_BANKS-1:0] out_bank;       // one-hot source bank of each output register
  logic      [NUM_PORTS-1:0]                older_q;        // the output register's response is older than a message
  logic      [NUM_BANKS-1:0][NUM_PORTS-1:0] older_by_port;

  // FOOT BUFFERS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_buffer
    bank_rsp_t [FOOT_RSP_DEPTH-1:0] entry;

    for (genvar i = 0; i < FOOT_RSP_DEPTH; i++) begin : gen_entry
      logic      write_entry;
      logic      entry_clk;
      bank_rsp_t entry_q;

      assign write_entry = bank_rsp_valid[b] & (write_index_q[b] == INDEX_W'(i));

      sf_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_entry | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          entry_q <= '0;
        end else begin
          entry_q <= bank_rsp_data[b];
        end
      end

      assign entry[i] = entry_q;
    end

    assign head[b]       = entry[read_index_q[b]];
    assign head_valid[b] = count_q[b] != '0;

    // HEAD PORT
    // The port of the next head is prepared for both outcomes and picked by the pop, so the port
    // arbiters start from a register and not from the buffer's read multiplexer.
    logic [PORT_W-1:0] port_kept;
    logic [PORT_W-1:0] port_after_pop;
    logic              valid_kept;
    logic              valid_after_pop;

    assign port_kept       = (count_q[b] == '0) ? bank_rsp_data[b].port : head[b].port;
    assign port_after_pop  = (count_q[b] == COUNT_W'(1)) ? bank_rsp_data[b].port : entry[read_index_q[b] + 1'b1].port;
    assign valid_kept      = (count_q[b] != '0) | bank_rsp_valid[b];
    assign valid_after_pop = (count_q[b] > COUNT_W'(1)) | bank_rsp_valid[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_port_q[b] <= '0;
      end else begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          head_port_q[b][p] <= pop[b] ? (valid_after_pop & (port_after_pop == PORT_W'(p)))
                                      : (valid_kept & (port_kept == PORT_W'(p)));
        end
      end
    end

    logic [NUM_PORTS-1:0] taken_by;

    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        taken_by[p] = grant[p][b] & load[p];
      end
    end

    assign pop[b] = |taken_by;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[b]       <= '0;
        read_index_q[b]  <= '0;
        write_index_q[b] <= '0;
        credit_q[b]      <= 1'b0;
      end else begin
        count_q[b]       <= pop[b] ? count_q[b] + COUNT_W'(bank_rsp_valid[b]) - 1'b1
                                   : count_q[b] + COUNT_W'(bank_rsp_valid[b]);
        read_index_q[b]  <= read_index_q[b] + INDEX_W'(pop[b]);
        write_index_q[b] <= write_index_q[b] + INDEX_W'(bank_rsp_valid[b]);
        credit_q[b]      <= pop[b];
      end
    end

`ifndef SYNTHESIS
    // The reset is sampled like every other term, since disable iff reads it after the edge
    buffer_within_depth: assert property (@(posedge clk) rst_n !== 1'b1 || count_q[b] <= COUNT_W'(FOOT_RSP_DEPTH));
    buffer_no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 || !(bank_rsp_valid[b] && count_q[b] == COUNT_W'(FOOT_RSP_DEPTH)));
    one_port_per_head: assert property (@(posedge clk) rst_n !== 1'b1 || $onehot0(taken_by));
    head_port_matches: assert property (@(posedge clk) rst_n !== 1'b1 ||
      head_port_q[b] == (head_valid[b] ? NUM_PORTS'(1) << head[b].port : '0));
`endif
  end

  // PORT ARBITRATION AND OUTPUT REGISTERS
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port
    rsp_flit_t             selected;
    logic                  data_clk;
    rsp_flit_t             out_flit_q;
    logic [NUM_BANKS-1:0]  out_bank_q;

    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        request[p][b] = head_port_q[b][p];
      end
    end

    assign output_free[p] = ~out_valid_q[p] | rsp_accept[p];
    assign load[p]        = (|request[p]) & output_free[p];

    sf_rr_arbiter #(
      .WIDTH (NUM_BANKS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[p]),
      .advance (output_free[p]),
      .grant   (grant[p])
    );

    always_comb begin
      selected = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        selected = selected | ({$bits(rsp_flit_t){grant[p][b]}} & head[b].flit);
      end
    end

    // A response taken from the buffer while a message of its bank waits for it, or as one arrives, is older than
    // that message, and so is a response that the register still holds when a message of its bank arrives
    logic load_older;
    logic held_older;

    always_comb begin
      load_older = 1'b0;
      held_older = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        load_older = load_older | (grant[p][b] & binv_behind[b]);
        held_older = held_older | (out_bank[p][b] & bank_binv_arrive[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_q[p] <= 1'b0;
        older_q[p]     <= 1'b0;
      end else begin
        out_valid_q[p] <= load[p] | (out_valid_q[p] & ~rsp_accept[p]);
        older_q[p]     <= load[p] ? load_older : (older_q[p] | held_older);
      end
    end

    sf_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load[p] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        out_flit_q <= '0;
        out_bank_q <= '0;
      end else begin
        out_flit_q <= selected;
        out_bank_q <= grant[p];
      end
    end

    assign out_flit[p] = out_flit_q;
    assign out_bank[p] = out_bank_q;

`ifndef SYNTHESIS
    accept_only_valid: assert property (@(posedge clk) rst_n !== 1'b1 || !(rsp_accept[p] && !out_valid_q[p]));
`endif
  end

  // ORDERING AND STATUS
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        older_by_port[b][p] = out_valid_q[p] & older_q[p] & out_bank[p][b];
      end
      bank_rsp_held[b]  = count_q[b];
      bank_rsp_pop[b]   = pop[b];
      bank_rsp_older[b] = |older_by_port[b];
      buffer_full[b]    = count_q[b] == COUNT_W'(FOOT_RSP_DEPTH);
    end
  end

  assign bank_rsp_credit = credit_q;
  assign rsp_valid_q     = out_valid_q;
  assign rsp_flit        = out_flit;

endmodule
