// Foot end of the eight back-invalidation buses and the arbiter to the binv port.
module sf_binv_arb
  import sf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,          // core reset, stage 3
  input  logic                              scan_en,

  // BANK BOUNDARY
  input  logic       [NUM_BANKS-1:0]        bank_binv_valid,
  input  bank_binv_t [NUM_BANKS-1:0]        bank_binv_data,
  output logic       [NUM_BANKS-1:0]        bank_binv_credit,

  // ORDERING AGAINST RESPONSES
  input  logic       [NUM_BANKS-1:0][$clog2(FOOT_RSP_DEPTH+1)-1:0] bank_rsp_held,  // responses in the foot buffer
  input  logic       [NUM_BANKS-1:0]        bank_rsp_pop,     // the buffer's oldest response moves to a port
  input  logic       [NUM_BANKS-1:0]        bank_rsp_older,   // a port holds a response older than a message
  output logic       [NUM_BANKS-1:0]        binv_behind,      // a message waits for a response in the buffer

  // BINV PORT
  output logic                              binv_valid_q,   // gated by ports_open at the port
  output binv_flit_t                        binv_flit,
  input  logic                              binv_accept     // port handshake
);

  localparam int COUNT_W     = $clog2(FOOT_BINV_DEPTH + 1);
  localparam int INDEX_W     = $clog2(FOOT_BINV_DEPTH);      // the depth is a power of two, so the indices wrap
  localparam int RSP_COUNT_W = $clog2(FOOT_RSP_DEPTH + 1);

  logic       [NUM_BANKS-1:0][COUNT_W-1:0] count_q;
  logic       [NUM_BANKS-1:0][INDEX_W-1:0] read_index_q;
  logic       [NUM_BANKS-1:0][INDEX_W-1:0] write_index_q;
  bank_binv_t [NUM_BANKS-1:0]              head;
  logic       [NUM_BANKS-1:0]              eligible;
  logic       [NUM_BANKS-1:0]              grant;
  logic       [NUM_BANKS-1:0]              pop;
  logic                                    output_free;
  logic                                    load;
  logic       [NUM_BANKS-1:0]              out_bank_q;      // one-hot source bank of the output register
  binv_flit_t                              out_flit_q;
  logic       [NUM_BANKS-1:0]              credit_q;
  binv_flit_t                              selected;
  logic                                    data_clk;

  // FOOT ENTRIES
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_buffer
    bank_binv_t [FOOT_BINV_DEPTH-1:0] entry;

    for (genvar i = 0; i < FOOT_BINV_DEPTH; i++) begin : gen_entry
      logic       write_entry;
      logic       entry_clk;
      bank_binv_t entry_q;

      assign write_entry = bank_binv_valid[b] & (write_index_q[b] == INDEX_W'(i));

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
          entry_q <= bank_binv_data[b];
        end
      end

      assign entry[i] = entry_q;
    end

    assign head[b] = entry[read_index_q[b]];

    // RESPONSES AHEAD
    // Every response of the bank that reached the foot before a message is older than it, and none that arrives
    // with it or later is, because the bank sends a message only when no earlier response waits in its queue. Each
    // entry counts the older responses still in the foot buffer, which leave it in order; the crossbar marks the
    // older ones that a port holds. A message is offered when neither remains, so after the responses of every
    // request its bank served before it have been transferred.
    logic [FOOT_BINV_DEPTH-1:0][RSP_COUNT_W-1:0] ahead_q;
    logic [FOOT_BINV_DEPTH-1:0]                  entry_valid;

    for (genvar i = 0; i < FOOT_BINV_DEPTH; i++) begin : gen_ahead
      // Entry i holds a message when it lies within count_q entries of the read index
      assign entry_valid[i] = INDEX_W'(i - read_index_q[b]) < count_q[b];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ahead_q[i] <= '0;
        end else if (bank_binv_valid[b] && write_index_q[b] == INDEX_W'(i)) begin
          ahead_q[i] <= bank_rsp_held[b] - RSP_COUNT_W'(bank_rsp_pop[b]);
        end else if (ahead_q[i] != '0) begin
          ahead_q[i] <= ahead_q[i] - RSP_COUNT_W'(bank_rsp_pop[b]);
        end
      end
    end

    always_comb begin
      binv_behind[b] = bank_binv_valid[b];
      for (int i = 0; i < FOOT_BINV_DEPTH; i++) begin
        binv_behind[b] = binv_behind[b] | (entry_valid[i] & (ahead_q[i] != '0));
      end
    end

    assign eligible[b] = (count_q[b] != '0) & (ahead_q[read_index_q[b]] == '0) & ~bank_rsp_older[b];

    assign pop[b] = grant[b] & load;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[b]       <= '0;
        read_index_q[b]  <= 1'b0;
        write_index_q[b] <= 1'b0;
      end else begin
        // The pop comes from the late binv_ready input, so it picks between two prepared counts
        count_q[b]       <= pop[b] ? count_q[b] + COUNT_W'(bank_binv_valid[b]) - 1'b1
                                   : count_q[b] + COUNT_W'(bank_binv_valid[b]);
        read_index_q[b]  <= read_index_q[b] + INDEX_W'(pop[b]);
        write_index_q[b] <= write_index_q[b] + INDEX_W'(bank_binv_valid[b]);
      end
    end

`ifndef SYNTHESIS
    // The reset is sampled like every other term, since disable iff reads it after the edge
    held_within_depth: assert property (@(posedge clk) rst_n !== 1'b1 ||
      count_q[b] + COUNT_W'(binv_valid_q & out_bank_q[b]) <= COUNT_W'(FOOT_BINV_DEPTH));
    entries_no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 ||
      !(bank_binv_valid[b] && count_q[b] == COUNT_W'(FOOT_BINV_DEPTH)));
    offered_after_responses: assert property (@(posedge clk) rst_n !== 1'b1 ||
      !(pop[b] && (ahead_q[read_index_q[b]] != '0 || bank_rsp_older[b])));
    ahead_within_buffer: assert property (@(posedge clk) rst_n !== 1'b1 ||
      !(count_q[b] != '0 && ahead_q[read_index_q[b]] > bank_rsp_held[b]));
`endif
  end

  // BANK ARBITRATION
  assign output_free = ~binv_valid_q | binv_accept;
  assign load        = (|eligible) & output_free;

  sf_rr_arbiter #(
    .WIDTH (NUM_BANKS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (output_free),
    .grant   (grant)
  );

  // LINE ADDRESS WITH THE BANK BITS
  always_comb begin
    selected = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (grant[b]) begin
        selected.cause    = selected.cause | head[b].cause;
        selected.presence = selected.presence | head[b].presence;
        selected.tag_hi   = selected.tag_hi | head[b].tag_hi;
        selected.tag_lo   = selected.tag_lo | head[b].tag_lo;
        selected.set      = selected.set | head[b].set;
        selected.bank     = selected.bank | 3'(b);
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binv_valid_q <= 1'b0;
      credit_q     <= '0;
    end else begin
      binv_valid_q <= load | (binv_valid_q & ~binv_accept);
      credit_q     <= binv_accept ? out_bank_q : '0;
    end
  end

  sf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      out_flit_q <= '0;
      out_bank_q <= '0;
    end else begin
      out_flit_q <= selected;
      out_bank_q <= grant;
    end
  end

  assign binv_flit        = out_flit_q;
  assign bank_binv_credit = credit_q;

`ifndef SYNTHESIS
  accept_only_valid: assert property (@(posedge clk) rst_n !== 1'b1 || !(binv_accept && !binv_valid_q));
  zero_field_clear: assert property (@(posedge clk) rst_n !== 1'b1 || out_flit_q.zero == '0);
`endif

endmodule
