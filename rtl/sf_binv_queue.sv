// Back-invalidation queue that holds every message until the foot returns its credit. A message's set is kept
// until then, for the set hold; the rest of it only until it is sent, since the foot keeps it from there on.
module sf_binv_queue
  import sf_pkg::*;
#(
  parameter int DEPTH      = 6,   // messages held, sent or not
  parameter int DATA_DEPTH = 3    // messages not yet sent; DEPTH is a multiple of it
)
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // MESSAGES FROM U AND THE WALKER
  input  logic                       push,
  input  bank_binv_t                 push_data,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [$clog2(DEPTH+1)-1:0] pending,     // held and not yet sent
  output logic                       full,

  // INTERLOCK
  input  logic [SET_W-1:0]           match_set,
  output logic                       set_match,

  // BOUNDARY
  input  logic                       rsp_empty,   // no response waits in the response queue
  input  logic                       credit,
  output logic                       binv_valid,
  output bank_binv_t                 binv_data
);

  localparam int COUNT_W   = $clog2(DEPTH + 1);
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int FLIGHT_W  = $clog2(FOOT_BINV_DEPTH + 1);

  localparam int SLOT_W    = $clog2(DATA_DEPTH);

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + POINTER_W'(1);
  endfunction

  // The unsent messages lie at consecutive pointers, no more than DATA_DEPTH of them, so pointer modulo DATA_DEPTH
  // gives each its own data slot
  function automatic logic [SLOT_W-1:0] slot(input logic [POINTER_W-1:0] pointer);
    return SLOT_W'(pointer % POINTER_W'(DATA_DEPTH));
  endfunction

  bank_binv_t            storage [DATA_DEPTH];
  logic [SET_W-1:0]      held_set [DEPTH];
  logic [DEPTH-1:0]      held;
  logic [POINTER_W-1:0]  write_pointer;
  logic [POINTER_W-1:0]  send_pointer;
  logic [POINTER_W-1:0]  release_pointer;
  logic [FLIGHT_W-1:0]   in_flight;        // sent and not yet accepted at the port
  logic                  send;

  // A message is sent once every response pushed before it has left the response queue in an earlier cycle, so
  // at the foot every response of this bank that arrives before the message is older and none that arrives with
  // it is. A credit returned in this cycle can be spent at once.
  assign send = pending != '0 && (in_flight != FLIGHT_W'(FOOT_BINV_DEPTH) || credit) && rsp_empty;
  assign full = count == COUNT_W'(DEPTH) || pending == COUNT_W'(DATA_DEPTH);

  // STORAGE
  for (genvar i = 0; i < DATA_DEPTH; i++) begin : g_entry
    logic       entry_clk;
    bank_binv_t entry_q;

    sf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && slot(write_pointer) == SLOT_W'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign storage[i] = entry_q;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_set
    logic             set_clk;
    logic [SET_W-1:0] set_q;

    sf_clock_gate u_set_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == POINTER_W'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      set_q <= push_data.set;
    end

    assign held_set[i] = set_q;
  end

  // SET MATCH
  always_comb begin
    set_match = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      set_match = set_match || (held[i] && held_set[i] == match_set);
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held            <= '0;
      write_pointer   <= '0;
      send_pointer    <= '0;
      release_pointer <= '0;
      count           <= '0;
      pending         <= '0;
      in_flight       <= '0;
      binv_valid      <= 1'b0;
    end else begin
      binv_valid <= send;
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_pointer == POINTER_W'(i)) begin
          held[i] <= 1'b1;
        end else if (credit && release_pointer == POINTER_W'(i)) begin
          held[i] <= 1'b0;
        end
      end
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (send) begin
        send_pointer <= next_pointer(send_pointer);
      end
      if (credit) begin
        release_pointer <= next_pointer(release_pointer);
      end
      if (push && !credit) begin
        count <= count + COUNT_W'(1);
      end else if (credit && !push) begin
        count <= count - COUNT_W'(1);
      end
      if (push && !send) begin
        pending <= pending + COUNT_W'(1);
      end else if (send && !push) begin
        pending <= pending - COUNT_W'(1);
      end
      if (send && !credit) begin
        in_flight <= in_flight + FLIGHT_W'(1);
      end else if (credit && !send) begin
        in_flight <= in_flight - FLIGHT_W'(1);
      end
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  sf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      binv_data <= '0;
    end else begin
      binv_data <= storage[slot(send_pointer)];
    end
  end

  // CHECKS
  // The reset is sampled like every other term, since disable iff reads it after the edge
  no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(push && !credit && count == COUNT_W'(DEPTH)));
  no_data_overflow: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(push && !send && pending == COUNT_W'(DATA_DEPTH)));
  credit_for_sent: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(credit && in_flight == '0));
  push_slot_free: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(push && held[write_pointer] && !(credit && release_pointer == write_pointer)));

endmodule
