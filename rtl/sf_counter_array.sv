// Group of 32-bit event counters that share one adder.
module sf_counter_array #(
  parameter int COUNT = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,          // core reset, stage 3
  input  logic                     scan_en,
  input  logic [COUNT-1:0]         increment,      // events to count this cycle
  input  logic                     clear,
  input  logic                     read,
  input  logic [$clog2(COUNT)-1:0] read_index,
  output logic [31:0]              read_count      // the counter read in the previous cycle
);

  localparam int PENDING_W = $clog2(COUNT + 2);
  localparam int UPPER_W   = 32 - PENDING_W;

  // Each event first goes into a small pending count. Every cycle one counter is taken in turn,
  // or the addressed one on a read, and its pending count moves into a two-stage adder that folds
  // it into the 32-bit total. A pending count therefore never holds more than COUNT + 1 events, as
  // long as reads are further apart than that. The sum of a read is exactly the number of events
  // registered before the read cycle.

  logic [COUNT-1:0]                   visit_q;          // one-hot, next counter to take
  logic [COUNT-1:0]                   selected;
  logic [COUNT-1:0][PENDING_W-1:0]    pending_q;
  logic [COUNT-1:0][31:0]             total;
  logic [31:0]                        selected_total;
  logic [PENDING_W-1:0]               selected_pending;
  logic                               forward;
  logic [COUNT-1:0]                   fold_select_q;
  logic [31:0]                        fold_total_q;
  logic [PENDING_W-1:0]               fold_pending_q;
  logic [PENDING_W:0]                 low_sum;
  logic [UPPER_W-1:0]                 ones;             // ones[j]: upper bits 0 to j all set
  logic [UPPER_W-1:0]                 upper_carry;
  logic [UPPER_W-1:0]                 upper_sum;
  logic [31:0]                        sum;

  // VISIT ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_q <= COUNT'(1);
    end else if (!read) begin
      visit_q <= {visit_q[COUNT-2:0], visit_q[COUNT-1]};
    end
  end

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      selected[i] = read ? (read_index == $clog2(COUNT)'(i)) : visit_q[i];
    end
  end

  // TAKE STAGE
  always_comb begin
    selected_total   = '0;
    selected_pending = '0;
    for (int i = 0; i < COUNT; i++) begin
      selected_total   = selected_total | ({32{selected[i]}} & total[i]);
      selected_pending = selected_pending | ({PENDING_W{selected[i]}} & pending_q[i]);
    end
  end

  // The total of a counter taken twice in a row is still being written, so take the sum instead
  assign forward = |(selected & fold_select_q);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fold_select_q  <= '0;
      fold_total_q   <= '0;
      fold_pending_q <= '0;
    end else begin
      fold_select_q  <= selected;
      fold_total_q   <= forward ? sum : selected_total;
      fold_pending_q <= selected_pending;
    end
  end

  // FOLD STAGE
  // Only the low bits need an adder. The upper bits take its carry through a prefix AND tree,
  // written out so that the increment is log-depth whatever adder synthesis would pick.
  assign low_sum = {1'b0, fold_total_q[PENDING_W-1:0]} + (PENDING_W + 1)'(fold_pending_q);

  always_comb begin
    ones = fold_total_q[31:PENDING_W];
    for (int level = 0; (1 << level) < UPPER_W; level++) begin
      for (int j = 0; j < UPPER_W; j++) begin
        if ((j >> level) % 2 == 1) begin
          ones[j] = ones[j] & ones[((j >> level) << level) - 1];
        end
      end
    end
  end

  assign upper_carry = {ones[UPPER_W-2:0], 1'b1} & {UPPER_W{low_sum[PENDING_W]}};
  assign upper_sum   = fold_total_q[31:PENDING_W] ^ upper_carry;
  assign sum         = {upper_sum, low_sum[PENDING_W-1:0]};

  assign read_count = sum;

  for (genvar i = 0; i < COUNT; i++) begin : gen_counter
    logic        total_clk;
    logic [31:0] total_q;

    // PENDING COUNT
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        pending_q[i] <= '0;
      end else if (selected[i]) begin
        pending_q[i] <= PENDING_W'(increment[i]);
      end else begin
        pending_q[i] <= pending_q[i] + PENDING_W'(increment[i]);
      end
    end

    // TOTAL
    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((fold_select_q[i] & (fold_pending_q != '0)) | clear | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (total_clk)
    );

    always_ff @(posedge total_clk) begin
      if (!rst_n || clear) begin
        total_q <= '0;
      end else begin
        total_q <= sum;
      end
    end

    assign total[i] = total_q;

`ifndef SYNTHESIS
    // The reset is sampled like every other term, since disable iff reads it after the edge
    pending_no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 ||
      !(increment[i] && !selected[i] && pending_q[i] == '1));
`endif
  end

`ifndef SYNTHESIS
  read_index_in_range: assert property (@(posedge clk) rst_n !== 1'b1 || !(read && read_index >= $clog2(COUNT)'(COUNT)));
  one_visit: assert property (@(posedge clk) rst_n !== 1'b1 || $onehot(visit_q));
`endif

endmodule
