// Prefix table of shared high tags with a reference count per entry.
module sf_prefix_table
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // MATCH AND ALLOCATION IN M
  input  logic [TAG_HI_W-1:0] match_prefix,
  input  logic                allocate,          // head enters M with an allocating opcode
  output logic                match_hit,
  output logic                entry_free,        // an entry can be taken this cycle
  output logic [PTR_W-1:0]    match_index,       // matching entry, else the lowest free one

  // ENTRIES HELD BY REQUESTS IN C AND U
  input  logic                compare_hold,
  input  logic [PTR_W-1:0]    compare_index,
  input  logic                update_hold,
  input  logic [PTR_W-1:0]    update_index,

  // REFERENCE COUNTS
  input  logic                increment,
  input  logic [PTR_W-1:0]    increment_index,
  input  logic                decrement,
  input  logic [PTR_W-1:0]    decrement_index,

  // PREFIX OF A STORED POINTER
  input  logic [PTR_W-1:0]    read_index,
  output logic [TAG_HI_W-1:0] read_prefix,

  // WALK VICTIM SEARCH
  input  logic                search_start,
  output logic                search_done,
  output logic [PTR_W-1:0]    victim_index
);

  localparam int INDEX_SPAN = 1 << PTR_W;

  // Lowest set bit as a binary tree of two-way choices, PTR_W levels deep
  function automatic logic [PTR_W-1:0] lowest_index(input logic [INDEX_SPAN-1:0] bits);
    logic [INDEX_SPAN-1:0] found;
    logic [PTR_W-1:0]      index [INDEX_SPAN];
    found = bits;
    for (int n = 0; n < INDEX_SPAN; n++) begin
      index[n] = '0;
    end
    for (int level = 0; level < PTR_W; level++) begin
      for (int n = 0; n < (INDEX_SPAN >> (level + 1)); n++) begin
        index[n] = found[2*n] ? index[2*n] : (index[2*n+1] | PTR_W'(1 << level));
        found[n] = found[2*n] | found[2*n+1];
      end
    end
    return index[0];
  endfunction

  logic [PREFIX_ENTRIES-1:0] entry_valid;
  logic [TAG_HI_W-1:0]       entry_prefix [PREFIX_ENTRIES];
  logic [REFCNT_W-1:0]       entry_count  [PREFIX_ENTRIES];

  logic [PREFIX_ENTRIES-1:0] entry_match;
  logic [PREFIX_ENTRIES-1:0] entry_open;
  logic [PREFIX_ENTRIES-1:0] count_zero;
  logic [PREFIX_ENTRIES-1:0] pending_select;
  logic [PTR_W-1:0]          hit_index;
  logic [PTR_W-1:0]          free_index;
  logic                      allocate_enable;
  logic                      pending_match;

  // PENDING ALLOCATION
  // An allocation made in M is written into its entry in the next cycle, and the request then in M
  // matches it through this register, so the entry gates are driven from a register.
  logic                pending_valid;
  logic [PTR_W-1:0]    pending_index;
  logic [TAG_HI_W-1:0] pending_prefix;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= allocate_enable;
    end
  end

  always_ff @(posedge clk) begin
    pending_index  <= free_index;
    pending_prefix <= match_prefix;
  end

  always_comb begin
    for (int i = 0; i < PREFIX_ENTRIES; i++) begin
      pending_select[i] = pending_valid && pending_index == PTR_W'(i);
    end
  end

  // PREFIX MATCH
  // The entry being written is masked, because it may still hold the prefix it is losing
  always_comb begin
    for (int i = 0; i < PREFIX_ENTRIES; i++) begin
      entry_match[i] = entry_valid[i] && !pending_select[i] && (entry_prefix[i] == match_prefix);
    end
  end

  assign pending_match = pending_valid && pending_prefix == match_prefix;
  assign match_hit     = |entry_match || pending_match;

  // Prefixes are unique among valid entries, so the match vector is encoded by OR
  always_comb begin
    for (int b = 0; b < PTR_W; b++) begin
      logic [PREFIX_ENTRIES-1:0] column;
      for (int i = 0; i < PREFIX_ENTRIES; i++) begin
        column[i] = entry_match[i] && i[b];
      end
      hit_index[b] = |column || (pending_match && pending_index[b]);
    end
  end

  // FREE ENTRIES
  // An invalid entry has a zero count, and the pending entry is held by the request in C
  always_comb begin
    for (int i = 0; i < PREFIX_ENTRIES; i++) begin
      logic held;
      held          = (compare_hold && compare_index == PTR_W'(i)) || (update_hold && update_index == PTR_W'(i));
      count_zero[i] = entry_count[i] == '0;
      entry_open[i] = count_zero[i] && !held;
    end
  end

  assign entry_free = |entry_open;
  assign free_index = lowest_index(INDEX_SPAN'(entry_open));

  // ALLOCATION
  assign allocate_enable = allocate && !match_hit && entry_free;
  assign match_index     = match_hit ? hit_index : free_index;

  // ENTRIES
  for (genvar i = 0; i < PREFIX_ENTRIES; i++) begin : g_entry
    logic                prefix_clk;
    logic                count_clk;
    logic                count_up;
    logic                count_down;
    logic                valid_q;
    logic [TAG_HI_W-1:0] prefix_q;
    logic [REFCNT_W-1:0] count_q;

    assign count_up   = increment && increment_index == PTR_W'(i);
    assign count_down = decrement && decrement_index == PTR_W'(i);

    sf_clock_gate u_prefix_gate (
      .clk         (clk),
      .enable      (pending_select[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (prefix_clk)
    );

    sf_clock_gate u_count_gate (
      .clk         (clk),
      .enable      ((count_up ^ count_down) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge prefix_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= 1'b1;
      end
    end

    always_ff @(posedge prefix_clk) begin
      prefix_q <= pending_prefix;
    end

    // A fill and a victim on the same entry cancel, so the gate stays closed then
    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (count_up) begin
        count_q <= count_q + REFCNT_W'(1);
      end else begin
        count_q <= count_q - REFCNT_W'(1);
      end
    end

    assign entry_valid[i]  = valid_q;
    assign entry_prefix[i] = prefix_q;
    assign entry_count[i]  = count_q;

    // The reset is sampled like every other term, since disable iff reads it after the edge
    count_no_wrap: assert property (@(posedge clk) rst_n !== 1'b1 ||
      !(count_up && !count_down && count_q == '1));
    count_no_underflow: assert property (@(posedge clk) rst_n !== 1'b1 ||
      !(count_down && !count_up && count_q == '0));
    count_on_valid_entry: assert property (@(posedge clk) rst_n !== 1'b1 ||
      !((count_up || count_down) && !valid_q));
  end

  // PREFIX READ
  assign read_prefix = entry_prefix[read_index];

  // VICTIM SEARCH
  // The lowest non-zero count is found one count bit at a time, most significant first. Candidates
  // with a zero in the current bit survive whenever one of them has it. Each bit takes two cycles,
  // one to find whether any candidate survives and one to keep the survivors, since counts are still.
  logic                      searching;
  logic                      search_keep;        // second cycle of a bit
  logic                      any_survivor;
  logic [REFCNT_W-1:0]       search_bit;         // one-hot, most significant count bit first
  logic [PREFIX_ENTRIES-1:0] candidate;
  logic [PREFIX_ENTRIES-1:0] survivor;
  logic [PREFIX_ENTRIES-1:0] nonzero;
  logic                      candidate_clk;

  always_comb begin
    for (int i = 0; i < PREFIX_ENTRIES; i++) begin
      survivor[i] = candidate[i] && !(|(entry_count[i] & search_bit));
      nonzero[i]  = entry_valid[i] && !count_zero[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching    <= 1'b0;
      search_keep  <= 1'b0;
      search_bit   <= '0;
      search_done  <= 1'b0;
      any_survivor <= 1'b0;
    end else begin
      search_done  <= searching && search_keep && search_bit[0];
      any_survivor <= searching && |survivor;
      if (search_start) begin
        searching   <= 1'b1;
        search_keep <= 1'b0;
        search_bit  <= {1'b1, {(REFCNT_W - 1){1'b0}}};
      end else if (searching) begin
        search_keep <= !search_keep;
        if (search_keep) begin
          searching  <= !search_bit[0];
          search_bit <= search_bit >> 1;
        end
      end
    end
  end

  sf_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (search_start || (searching && search_keep) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (search_start) begin
      candidate <= nonzero;
    end else if (any_survivor) begin
      candidate <= survivor;
    end
  end

  assign victim_index = lowest_index(INDEX_SPAN'(candidate));

  // CHECKS
  match_unique: assert property (@(posedge clk) rst_n !== 1'b1 ||
    $countones({entry_match, pending_match}) <= 1);
  pending_held: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(pending_valid && !(compare_hold && compare_index == pending_index)));
  search_only_when_full: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(search_start && entry_free));
  counts_still_during_search: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !((searching || search_start) && (increment || decrement || allocate_enable || pending_valid)));
  search_finds_entry: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(search_done && candidate == '0));

endmodule
