// One snoop-filter bank: 256 sets of 8 ways with a shared prefix table.
module sf_bank
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,         // from the foot's reset pipeline, registered again here

  // REQUESTS FROM THE FOOT
  input  logic                   req_valid,
  input  bank_req_t              req_data,
  output logic                   req_credit,    // one pulse per queue entry freed

  // RESPONSES TO THE FOOT
  output logic                   rsp_valid,
  output bank_rsp_t              rsp_data,
  input  logic                   rsp_credit,    // one pulse per foot buffer entry freed

  // BACK-INVALIDATIONS TO THE FOOT
  output logic                   binv_valid,
  output bank_binv_t             binv_data,
  input  logic                   binv_credit,   // one pulse per message accepted at the binv port

  // STATUS AND EVENTS
  output logic                   clear_done,
  output logic [BANK_EVENTS-1:0] events,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS_BANK-1:0] scan_in,
  output logic [SCAN_CHAINS_BANK-1:0] scan_out
);


  localparam int RSP_QUEUE_DEPTH  = 4;
  localparam int BINV_QUEUE_DEPTH = 6;   // messages held until their credits return
  localparam int BINV_DATA_DEPTH  = 3;   // messages not yet sent

  // BANK RESET
  // Registered once on entry, so every bank flop leaves reset on the same edge as the spine
  logic bank_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // CREDIT INPUTS
  logic rsp_credit_q;
  logic binv_credit_q;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      rsp_credit_q  <= 1'b0;
      binv_credit_q <= 1'b0;
    end else begin
      rsp_credit_q  <= rsp_credit;
      binv_credit_q <= binv_credit;
    end
  end

  // SCAN
  // Chains are stitched after placement, so scan_out is tied low and scan_in has no load here
  assign scan_out = '0;

  // REQUEST QUEUE
  logic      head_valid;
  bank_req_t head;
  logic      pop;

  sf_bank_queue u_queue (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (req_credit),
    .pop        (pop),
    .head_valid (head_valid),
    .head       (head)
  );

  // PREFIX TABLE
  logic [TAG_HI_W-1:0] prefix_match;
  logic                prefix_allocate;
  logic                prefix_hit;
  logic                prefix_free;
  logic [PTR_W-1:0]    prefix_index;
  logic                compare_hold;
  logic [PTR_W-1:0]    compare_index;
  logic                update_hold;
  logic [PTR_W-1:0]    update_index;
  logic                count_increment;
  logic [PTR_W-1:0]    count_increment_index;
  logic                count_decrement;
  logic [PTR_W-1:0]    count_decrement_index;
  logic [PTR_W-1:0]    prefix_read_index;
  logic [TAG_HI_W-1:0] prefix_read;
  logic                search_start;
  logic                search_done;
  logic [PTR_W-1:0]    search_victim;

  sf_prefix_table u_prefix_table (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .match_prefix    (prefix_match),
    .allocate        (prefix_allocate),
    .match_hit       (prefix_hit),
    .entry_free      (prefix_free),
    .match_index     (prefix_index),
    .compare_hold    (compare_hold),
    .compare_index   (compare_index),
    .update_hold     (update_hold),
    .update_index    (update_index),
    .increment       (count_increment),
    .increment_index (count_increment_index),
    .decrement       (count_decrement),
    .decrement_index (count_decrement_index),
    .read_index      (prefix_read_index),
    .read_prefix     (prefix_read),
    .search_start    (search_start),
    .search_done     (search_done),
    .victim_index    (search_victim)
  );

  // SRAMS
  logic                     sram_enable;
  logic                     sram_write;
  logic [SET_W-1:0]         sram_address;
  logic [WAYS*16-1:0]       sram_tag_write;
  logic [WAYS*CLUSTERS-1:0] sram_presence_write;
  logic [WAYS*16-1:0]       sram_tag_read;
  logic [WAYS*CLUSTERS-1:0] sram_presence_read;

`ifdef SF_BANK_W256
  // Derivative W256: the whole row in one 256x256 macro, the tag halves of ways 0-3 (bits 63:0) and 4-7
  // (bits 127:64), then the eight presence vectors (bits 255:128)
  sf_sram_256x256 u_row (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({sram_presence_write, sram_tag_write}),
    .read_data  ({sram_presence_read, sram_tag_read})
  );
`else
  sf_sram_256x64 u_tag_lo (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_tag_write[63:0]),
    .read_data  (sram_tag_read[63:0])
  );

  sf_sram_256x64 u_tag_hi (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_tag_write[127:64]),
    .read_data  (sram_tag_read[127:64])
  );

  sf_sram_256x128 u_presence (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_presence_write),
    .read_data  (sram_presence_read)
  );
`endif

  // WAY SELECT
  logic [TAG_LO_W-1:0] compare_tag_lo;
  logic                compare_fill;
  logic                hit;
  logic [WAYS-1:0]     hit_way;
  logic                hit_unique;
  logic [CLUSTERS-1:0] hit_presence;
  logic [WAYS-1:0]     fill_way;
  logic [WAYS-1:0]     victim_way;
  logic                victim;

  sf_way_select u_way_select (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .tag_row      (sram_tag_read),
    .presence_row (sram_presence_read),
    .prefix_valid (compare_hold),
    .prefix_index (compare_index),
    .tag_lo       (compare_tag_lo),
    .fill_request (compare_fill),
    .hit_way      (hit_way),
    .hit          (hit),
    .hit_unique   (hit_unique),
    .hit_presence (hit_presence),
    .fill_way     (fill_way),
    .victim_way   (victim_way),
    .victim       (victim)
  );

  // WALKER
  logic                     walk_start;
  logic [PTR_W-1:0]         walk_index;
  logic                     walk_done;
  logic                     walk_busy;
  logic                     walk_sram_enable;
  logic                     walk_sram_write;
  logic [SET_W-1:0]         walk_sram_address;
  logic [WAYS*16-1:0]       walk_tag_write;
  logic [WAYS*CLUSTERS-1:0] walk_presence_write;
  logic                     walk_binv_push;
  bank_binv_t               walk_binv;
  logic                     walk_decrement;
  logic                     binv_full;

  sf_walker u_walker (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .walk_start      (walk_start),
    .walk_index      (walk_index),
    .walk_done       (walk_done),
    .clear_done      (clear_done),
    .busy            (walk_busy),
    .sram_enable     (walk_sram_enable),
    .sram_write      (walk_sram_write),
    .sram_address    (walk_sram_address),
    .tag_write       (walk_tag_write),
    .presence_write  (walk_presence_write),
    .tag_read        (sram_tag_read),
    .presence_read   (sram_presence_read),
    .victim_prefix   (prefix_read),
    .binv_room       (!binv_full),
    .binv_push       (walk_binv_push),
    .binv            (walk_binv),
    .count_decrement (walk_decrement)
  );

  // PIPELINE
  logic                                   rsp_push;
  bank_rsp_t                              rsp_push_data;
  logic [$clog2(RSP_QUEUE_DEPTH+1)-1:0]   rsp_count;
  logic                                   rsp_empty;
  logic                                   binv_push;
  bank_binv_t                             binv_push_data;
  logic [$clog2(BINV_QUEUE_DEPTH+1)-1:0]  binv_count;
  logic [$clog2(BINV_QUEUE_DEPTH+1)-1:0]  binv_pending;
  logic                                   binv_set_match;

  // A back-invalidation leaves only when no earlier response waits in the response queue
  assign rsp_empty = rsp_count == '0;

  sf_bank_pipe #(
    .RSP_QUEUE_DEPTH  (RSP_QUEUE_DEPTH),
    .BINV_QUEUE_DEPTH (BINV_QUEUE_DEPTH),
    .BINV_DATA_DEPTH  (BINV_DATA_DEPTH)
  ) u_pipe (
    .clk                   (clk),
    .rst_n                 (bank_rst_n),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .head                  (head),
    .pop                   (pop),
    .prefix_match          (prefix_match),
    .prefix_allocate       (prefix_allocate),
    .prefix_hit            (prefix_hit),
    .prefix_free           (prefix_free),
    .prefix_index          (prefix_index),
    .compare_hold          (compare_hold),
    .compare_index         (compare_index),
    .update_hold           (update_hold),
    .update_index          (update_index),
    .count_increment       (count_increment),
    .count_increment_index (count_increment_index),
    .count_decrement       (count_decrement),
    .count_decrement_index (count_decrement_index),
    .prefix_read_index     (prefix_read_index),
    .prefix_read           (prefix_read),
    .search_start          (search_start),
    .search_done           (search_done),
    .search_victim         (search_victim),
    .compare_tag_lo        (compare_tag_lo),
    .compare_fill          (compare_fill),
    .hit                   (hit),
    .hit_way               (hit_way),
    .hit_unique            (hit_unique),
    .hit_presence          (hit_presence),
    .fill_way              (fill_way),
    .victim_way            (victim_way),
    .victim                (victim),
    .sram_enable           (sram_enable),
    .sram_write            (sram_write),
    .sram_address          (sram_address),
    .sram_tag_write        (sram_tag_write),
    .sram_presence_write   (sram_presence_write),
    .sram_tag_read         (sram_tag_read),
    .sram_presence_read    (sram_presence_read),
    .clear_done            (clear_done),
    .walk_start            (walk_start),
    .walk_index            (walk_index),
    .walk_done             (walk_done),
    .walk_busy             (walk_busy),
    .walk_sram_enable      (walk_sram_enable),
    .walk_sram_write       (walk_sram_write),
    .walk_sram_address     (walk_sram_address),
    .walk_tag_write        (walk_tag_write),
    .walk_presence_write   (walk_presence_write),
    .walk_binv_push        (walk_binv_push),
    .walk_binv             (walk_binv),
    .walk_decrement        (walk_decrement),
    .rsp_push              (rsp_push),
    .rsp_push_data         (rsp_push_data),
    .rsp_count             (rsp_count),
    .binv_push             (binv_push),
    .binv_push_data        (binv_push_data),
    .binv_count            (binv_count),
    .binv_pending          (binv_pending),
    .binv_set_match        (binv_set_match),
    .events                (events)
  );

  // RESPONSE QUEUE
  sf_rsp_queue #(
    .DEPTH (RSP_QUEUE_DEPTH)
  ) u_rsp_queue (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .push      (rsp_push),
    .push_data (rsp_push_data),
    .count     (rsp_count),
    .credit    (rsp_credit_q),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data)
  );

  // BACK-INVALIDATION QUEUE
  sf_binv_queue #(
    .DEPTH      (BINV_QUEUE_DEPTH),
    .DATA_DEPTH (BINV_DATA_DEPTH)
  ) u_binv_queue (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .push       (binv_push),
    .push_data  (binv_push_data),
    .count      (binv_count),
    .pending    (binv_pending),
    .full       (binv_full),
    .match_set  (head.set),
    .set_match  (binv_set_match),
    .rsp_empty  (rsp_empty),
    .credit     (binv_credit_q),
    .binv_valid (binv_valid),
    .binv_data  (binv_data)
  );

endmodule
