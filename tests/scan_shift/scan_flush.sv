`timescale 1ns/1ps

module scan_flush #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PATTERN_BITS = 256;

  // EXPECTED CHAINS
  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    int    file;
    int    index;
    int    chain_length;
    int    chain_inverted;
    int    found = 0;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    while ($fscanf(file, "chain %d length %d inverted %d\n", index, chain_length, chain_inverted) == 3) begin
      if (index < 0 || index >= CHAINS)
        $fatal(1, "%s names chain %0d of %0d", path, index, CHAINS);
      length[index]   = chain_length;
      inverted[index] = chain_inverted[0];
      longest         = chain_length > longest ? chain_length : longest;
      found++;
    end
    $fclose(file);
    if (found != CHAINS)
      $fatal(1, "%s lists %0d chains, the design has %0d", path, found, CHAINS);
  endtask

  // A delay at which the whole observed tail matches the pattern, or -1
  function automatic int matching_delay(logic pattern [], logic observed [], bit invert, int first, int last);
    for (int delay = first; delay <= last; delay++) begin
      bit matched = 1;
      for (int edge_index = delay; edge_index < observed.size() && matched; edge_index++)
        matched = observed[edge_index] === (pattern[edge_index - delay] ^ invert);
      if (matched)
        return delay;
    end
    return -1;
  endfunction

  // SHIFT
  logic pattern  [CHAINS][];
  logic observed [CHAINS][];
  int   failures = 0;

  initial begin
    int edges;
    int seen;
    int seen_inverted;

    read_chains();
    edges = longest + PATTERN_BITS;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c]  = new[edges + 1];
      observed[c] = new[edges + 1];
      for (int k = 0; k <= edges; k++)
        pattern[c][k] = 1'($urandom);
    end

    // The pattern bit for edge k is driven before it, and scan_out is read after it at the falling edge.
    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern[c][0];
    for (int k = 1; k <= edges; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][k] = scan_out[c];
        scan_in[c]     = pattern[c][k];
      end
    end

    // CHECK
    for (int c = 0; c < CHAINS; c++) begin
      if (matching_delay(pattern[c], observed[c], inverted[c], length[c], length[c]) == length[c]) begin
        $display("SCAN chain %0d: %0d flops, %0s, arrived after exactly %0d shifts", c, length[c],
                 inverted[c] ? "inverting" : "not inverting", length[c]);
      end else begin
        seen          = matching_delay(pattern[c], observed[c], inverted[c], 0, edges - PATTERN_BITS);
        seen_inverted = matching_delay(pattern[c], observed[c], !inverted[c], 0, edges - PATTERN_BITS);
        failures++;
        $error("chain %0d: %0d flops, %0s, but the pattern arrived %0s", c, length[c],
               inverted[c] ? "inverting" : "not inverting",
               seen >= 0 ? $sformatf("after %0d shifts", seen) :
               seen_inverted >= 0 ? $sformatf("after %0d shifts with the other polarity", seen_inverted) :
               "at no delay up to the longest chain's length");
      end
    end
    $display("SCAN %0s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
