// Way compare, hit selection and fill-way choice on the row read in M.
module sf_way_select
  import sf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // ROW FROM THE SRAMS
  input  logic [WAYS*16-1:0]        tag_row,
  input  logic [WAYS*CLUSTERS-1:0]  presence_row,

  // REQUEST IN C
  input  logic                      prefix_valid,     // valid request with a matched or new prefix entry
  input  logic [PTR_W-1:0]          prefix_index,
  input  logic [TAG_LO_W-1:0]       tag_lo,
  input  logic                      fill_request,     // valid allocating request with a prefix entry

  // RESULT
  output logic [WAYS-1:0]           hit_way,
  output logic                      hit,
  output logic                      hit_unique,
  output logic [CLUSTERS-1:0]       hit_presence,
  output logic [WAYS-1:0]           fill_way,         // one-hot on a fill, else zero
  output logic [WAYS-1:0]           victim_way,       // way replaced when no way is free
  output logic                      victim            // the fill replaces a valid way
);

  localparam int WAY_TAG_W = 1 + TAG_LO_W + PTR_W;

  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_unique;
  logic [WAYS-1:0] free_way;
  logic            free_found;
  logic            fill;
  logic [15:0]     lfsr;

  // WAY COMPARE
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [WAY_TAG_W-1:0] way_tag;
      logic [CLUSTERS-1:0]  way_presence;
      way_tag       = tag_row[w*WAY_TAG_W +: WAY_TAG_W];
      way_presence  = presence_row[w*CLUSTERS +: CLUSTERS];
      way_valid[w]  = |way_presence;
      way_unique[w] = way_tag[WAY_TAG_W-1];
      hit_way[w]    = prefix_valid && way_valid[w]
                      && way_tag[PTR_W-1:0] == prefix_index
                      && way_tag[PTR_W +: TAG_LO_W] == tag_lo;
    end
  end

  // HIT STATE
  assign hit        = |hit_way;
  assign hit_unique = |(hit_way & way_unique);

  always_comb begin
    hit_presence = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_presence = hit_presence | (presence_row[w*CLUSTERS +: CLUSTERS] & {CLUSTERS{hit_way[w]}});
    end
  end

  // FREE WAY
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      free_way[w] = !way_valid[w] && !seen;
      seen        = seen || !way_valid[w];
    end
  end

  assign free_found = !(&way_valid);

  // FILL WAY
  assign victim_way = WAYS'(1) << lfsr[$clog2(WAYS)-1:0];
  assign fill       = fill_request && !hit;
  assign fill_way   = !fill ? '0 : (free_found ? free_way : victim_way);
  assign victim     = fill && !free_found;

  // VICTIM LFSR
  // x^16 + x^14 + x^13 + x^11 + 1, shifted once per victim choice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 16'h0001;
    end else if (victim) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // CHECKS
  // The reset is sampled like every other term, since disable iff reads it after the edge
  hit_way_unique: assert property (@(posedge clk) rst_n !== 1'b1 ||
    $countones(hit_way) <= 1);
  fill_only_on_miss: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(hit && |fill_way));

endmodule
