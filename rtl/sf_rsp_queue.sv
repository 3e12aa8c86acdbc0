// Response queue of a bank, sending one response per credit from the foot's buffer.
module sf_rsp_queue
  import sf_pkg::*;
#(
  parameter int DEPTH = 4
)
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // RESPONSES FROM U
  input  logic                       push,
  input  bank_rsp_t                  push_data,
  output logic [$clog2(DEPTH+1)-1:0] count,

  // BOUNDARY
  input  logic                       credit,
  output logic                       rsp_valid,
  output bank_rsp_t                  rsp_data
);

  localparam int COUNT_W   = $clog2(DEPTH + 1);
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int CREDIT_W  = $clog2(FOOT_RSP_DEPTH + 1);

  bank_rsp_t             storage [DEPTH];
  logic [POINTER_W-1:0]  write_pointer;
  logic [POINTER_W-1:0]  read_pointer;
  logic [CREDIT_W-1:0]   credits;
  logic                  held;
  logic                  has_credit;
  logic                  send;
  logic                  take;
  logic                  store;

  assign held       = count != '0;
  // A credit returned in this cycle can be spent at once, which keeps the loop at four cycles
  assign has_credit = (credits != '0) || credit;
  assign send       = has_credit && (held || push);
  assign take       = send && held;
  assign store      = push && (held || !has_credit);

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic      entry_clk;
    bank_rsp_t entry_q;

    sf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((store && write_pointer == POINTER_W'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign storage[i] = entry_q;
  end

  // POINTERS, COUNT AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credits       <= CREDIT_W'(FOOT_RSP_DEPTH);
      rsp_valid     <= 1'b0;
    end else begin
      rsp_valid <= send;
      if (store) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + POINTER_W'(1);
      end
      if (take) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + POINTER_W'(1);
      end
      if (store && !take) begin
        count <= count + COUNT_W'(1);
      end else if (take && !store) begin
        count <= count - COUNT_W'(1);
      end
      if (credit && !send) begin
        credits <= credits + CREDIT_W'(1);
      end else if (send && !credit) begin
        credits <= credits - CREDIT_W'(1);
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
      rsp_data <= '0;
    end else begin
      rsp_data <= held ? storage[read_pointer] : push_data;
    end
  end

  // CHECKS
  // The reset is sampled like every other term, since disable iff reads it after the edge
  no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(store && !take && count == COUNT_W'(DEPTH)));
  credits_bounded: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(credit && !send && credits == CREDIT_W'(FOOT_RSP_DEPTH)));

endmodule
