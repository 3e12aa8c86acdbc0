// Back-invalidation queue that holds every message until the foot returns its credit.
module sf_binv_queue
  import sf_pkg::*;
#(
  parameter int DEPTH = 4
)
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // MESSAGES FROM U AND THE WALKER
  input  logic                       push,
  input  bank_binv_t                 push_data,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       full,

  // INTERLOCK
  input  logic [SET_W-1:0]           match_set,
  output logic                       set_match,

  // BOUNDARY
  input  logic                       rsp_idle,
  input  logic                       credit,
  output logic                       binv_valid,
  output bank_binv_t                 binv_data
);

  localparam int COUNT_W   = $clog2(DEPTH + 1);
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int FLIGHT_W  = $clog2(FOOT_BINV_DEPTH + 1);

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + POINTER_W'(1);
  endfunction

  bank_binv_t            storage [DEPTH];
  logic [DEPTH-1:0]      held;
  logic [POINTER_W-1:0]  write_pointer;
  logic [POINTER_W-1:0]  send_pointer;
  logic [POINTER_W-1:0]  release_pointer;
  logic [COUNT_W-1:0]    pending;          // held and not yet sent
  logic [FLIGHT_W-1:0]   in_flight;        // sent and not yet accepted at the port
  logic                  send;

  // Sending waits for every earlier response to leave the bank, so a back-invalidation never overtakes one
  assign send = pending != '0 && in_flight != FLIGHT_W'(FOOT_BINV_DEPTH) && rsp_idle;
  assign full = count == COUNT_W'(DEPTH);

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       entry_clk;
    bank_binv_t entry_q;

    sf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == POINTER_W'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign storage[i] = entry_q;
  end

  // SET MATCH
  always_comb begin
    set_match = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      set_match = set_match || (held[i] && storage[i].set == match_set);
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
      binv_data <= storage[send_pointer];
    end
  end

  // CHECKS
  // The reset is sampled like every other term, since disable iff reads it after the edge
  no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(push && !credit && full));
  credit_for_sent: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(credit && in_flight == '0));
  push_slot_free: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(push && held[write_pointer] && !(credit && release_pointer == write_pointer)));

endmodule
