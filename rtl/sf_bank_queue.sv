// Credit-based request queue of a bank whose head register drives the SRAM address.
module sf_bank_queue
  import sf_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,

  // REQUESTS FROM THE FOOT
  input  logic      req_valid,
  input  bank_req_t req_data,
  output logic      req_credit,

  // HEAD
  input  logic      pop,
  output logic      head_valid,
  output bank_req_t head
);

  localparam int DEPTH = BANK_QUEUE_DEPTH;

  // Entry 0 is the head, and entries move down by one on every pop
  bank_req_t         entry [DEPTH];
  logic [DEPTH-1:0]  occupied;           // thermometer code, entry 0 first
  logic [DEPTH-1:0]  last;
  logic [DEPTH-1:0]  first_free;
  logic [DEPTH-2:0]  take_input;
  logic [DEPTH-1:0]  load;

  // PUSH TARGET
  // A push goes to the last entry on a pop and to the first free one otherwise. Both select the input
  // whether or not a request arrives, because an entry beyond the new occupancy may hold anything,
  // so the data select waits for neither the pop, decided late in M, nor the boundary input.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic below_full;
      logic above_empty;
      below_full    = (i == 0) || occupied[(i == 0) ? 0 : i - 1];
      above_empty   = (i == DEPTH - 1) || !occupied[(i == DEPTH - 1) ? i : i + 1];
      last[i]       = occupied[i] && above_empty;
      first_free[i] = !occupied[i] && below_full;
      load[i]       = pop || (req_valid && first_free[i]);
    end
    for (int i = 0; i < DEPTH - 1; i++) begin
      take_input[i] = last[i] || first_free[i];
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic      entry_clk;
    bank_req_t entry_q;

    sf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        entry_q <= req_data;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        entry_q <= take_input[i] ? req_data : entry[i+1];
      end
    end

    assign entry[i] = entry_q;
  end

  // OCCUPANCY AND CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied   <= '0;
      req_credit <= 1'b0;
    end else begin
      req_credit <= pop;
      if (req_valid && !pop) begin
        occupied <= {occupied[DEPTH-2:0], 1'b1};
      end else if (pop && !req_valid) begin
        occupied <= {1'b0, occupied[DEPTH-1:1]};
      end
    end
  end

  assign head_valid = occupied[0];
  assign head       = entry[0];

  // CHECKS
  // The reset is sampled like every other term, since disable iff reads it after the edge
  no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(req_valid && !pop && occupied[DEPTH-1]));
  pop_when_valid: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(pop && !head_valid));

endmodule
