// Issue, compare and update stages of a bank with its SRAM port schedule and hazard interlock.
module sf_bank_pipe
  import sf_pkg::*;
#(
  parameter int RSP_QUEUE_DEPTH  = 4,
  parameter int BINV_QUEUE_DEPTH = 6,
  parameter int BINV_DATA_DEPTH  = 3
)
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // QUEUE HEAD
  input  logic                                   head_valid,
  input  bank_req_t                              head,
  output logic                                   pop,

  // PREFIX TABLE
  output logic [TAG_HI_W-1:0]                    prefix_match,
  output logic                                   prefix_allocate,
  input  logic                                   prefix_hit,
  input  logic                                   prefix_free,
  input  logic [PTR_W-1:0]                       prefix_index,
  output logic                                   compare_hold,
  output logic [PTR_W-1:0]                       compare_index,
  output logic                                   update_hold,
  output logic [PTR_W-1:0]                       update_index,
  output logic                                   count_increment,
  output logic [PTR_W-1:0]                       count_increment_index,
  output logic                                   count_decrement,
  output logic [PTR_W-1:0]                       count_decrement_index,
  output logic [PTR_W-1:0]                       prefix_read_index,
  input  logic [TAG_HI_W-1:0]                    prefix_read,
  output logic                                   search_start,
  input  logic                                   search_done,
  input  logic [PTR_W-1:0]                       search_victim,

  // WAY SELECT
  output logic [TAG_LO_W-1:0]                    compare_tag_lo,
  output logic                                   compare_fill,
  input  logic                                   hit,
  input  logic [WAYS-1:0]                        hit_way,
  input  logic                                   hit_unique,
  input  logic [CLUSTERS-1:0]                    hit_presence,
  input  logic [WAYS-1:0]                        fill_way,
  input  logic [WAYS-1:0]                        victim_way,
  input  logic                                   victim,

  // SRAM PORT
  output logic                                   sram_enable,
  output logic                                   sram_write,
  output logic [SET_W-1:0]                       sram_address,
  output logic [WAYS*16-1:0]                     sram_tag_write,
  output logic [WAYS*CLUSTERS-1:0]               sram_presence_write,
  input  logic [WAYS*16-1:0]                     sram_tag_read,
  input  logic [WAYS*CLUSTERS-1:0]               sram_presence_read,

  // WALKER
  input  logic                                   clear_done,
  output logic                                   walk_start,
  output logic [PTR_W-1:0]                       walk_index,
  input  logic                                   walk_done,
  input  logic                                   walk_busy,
  input  logic                                   walk_sram_enable,
  input  logic                                   walk_sram_write,
  input  logic [SET_W-1:0]                       walk_sram_address,
  input  logic [WAYS*16-1:0]                     walk_tag_write,
  input  logic [WAYS*CLUSTERS-1:0]               walk_presence_write,
  input  logic                                   walk_binv_push,
  input  bank_binv_t                             walk_binv,
  input  logic                                   walk_decrement,

  // RESPONSE QUEUE
  output logic                                   rsp_push,
  output bank_rsp_t                              rsp_push_data,
  input  logic [$clog2(RSP_QUEUE_DEPTH+1)-1:0]   rsp_count,

  // BACK-INVALIDATION QUEUE
  output logic                                   binv_push,
  output bank_binv_t                             binv_push_data,
  input  logic [$clog2(BINV_QUEUE_DEPTH+1)-1:0]  binv_count,
  input  logic [$clog2(BINV_QUEUE_DEPTH+1)-1:0]  binv_pending,
  input  logic                                   binv_set_match,

  // EVENTS
  output logic [BANK_EVENTS-1:0]                 events
);

  localparam int WAY_TAG_W = 1 + TAG_LO_W + PTR_W;
  localparam int ROOM_W    = 4;

  typedef enum logic [2:0] {
    MODE_CLEAR,
    MODE_RUN,
    MODE_DRAIN,
    MODE_SEARCH,
    MODE_WALK,
    MODE_REPLAY
  } mode_e;

  function automatic logic is_fill_op(input logic [2:0] op);
    return op == 3'(OP_READ_SHARED) || op == 3'(OP_READ_UNIQUE);
  endfunction

  function automatic logic is_write_op(input logic [2:0] op);
    return op == 3'(OP_READ_SHARED) || op == 3'(OP_READ_UNIQUE) || op == 3'(OP_EVICT);
  endfunction

  function automatic logic unique_shared(input logic [WAYS*16-1:0] tags, input logic [WAYS*CLUSTERS-1:0] presence);
    logic found;
    found = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      found = found || (tags[w*16+15] && $countones(presence[w*CLUSTERS +: CLUSTERS]) > 1);
    end
    return found;
  endfunction

  mode_e mode;

  // C STAGE REGISTERS
  logic                c_valid;
  logic                c_respond;      // clear for the replay of a request that waited for a walk
  logic                c_write;
  logic                c_fill_op;
  logic                c_prefix_valid;
  logic [PTR_W-1:0]    c_index;
  logic [PORT_W-1:0]   c_port;
  logic [TXN_W-1:0]    c_txn;
  logic [SRC_W-1:0]    c_src;
  logic [2:0]          c_op;
  logic [TAG_LO_W-1:0] c_tag_lo;
  logic [SET_W-1:0]    c_set;

  // U STAGE REGISTERS
  logic                     u_valid;
  logic                     u_respond;
  logic                     u_write;
  logic                     u_hit;
  logic                     u_hold;
  logic                     u_victim;
  logic [WAYS-1:0]          u_hit_way;
  logic [WAYS-1:0]          u_fill_way;
  logic                     u_decrement;
  logic [PTR_W-1:0]         u_decrement_index;
  logic [PTR_W-1:0]         u_index;
  logic [SRC_W-1:0]         u_src;
  logic [2:0]               u_op;
  logic [TAG_LO_W-1:0]      u_tag_lo;
  logic [SET_W-1:0]         u_set;
  logic [WAYS*16-1:0]       u_tag_row;        // row as read in M
  logic [WAYS*CLUSTERS-1:0] u_presence_row;
  bank_rsp_t                u_response;

  // M: INTERLOCK AND ISSUE
  logic                head_fill;
  logic                u_writing;
  logic                c_set_conflict;
  logic [ROOM_W-1:0]   rsp_demand;
  logic [ROOM_W-1:0]   binv_demand;
  logic [ROOM_W-1:0]   binv_unsent;
  logic                rsp_room;
  logic                binv_room;
  logic                mode_issue;
  logic                issue;
  logic                allocate_fail;

  assign head_fill      = is_fill_op(head.op);
  assign u_writing      = u_valid && u_write;
  assign c_set_conflict = c_valid && c_write && c_set == head.set;

  // Each request in C or U can still add one response and one way victim
  assign rsp_demand  = ROOM_W'(rsp_count) + ROOM_W'(c_valid && c_respond) + ROOM_W'(u_valid && u_respond);
  assign binv_demand = ROOM_W'(binv_count) + ROOM_W'(c_valid && c_fill_op && c_prefix_valid) + ROOM_W'(u_valid && u_victim);
  assign binv_unsent = ROOM_W'(binv_pending) + ROOM_W'(c_valid && c_fill_op && c_prefix_valid) + ROOM_W'(u_valid && u_victim);
  assign rsp_room    = rsp_demand < ROOM_W'(RSP_QUEUE_DEPTH);
  assign binv_room   = binv_demand < ROOM_W'(BINV_QUEUE_DEPTH) && binv_unsent < ROOM_W'(BINV_DATA_DEPTH);

  assign mode_issue = mode == MODE_RUN || mode == MODE_REPLAY;
  assign issue      = head_valid && mode_issue && !u_writing && !c_set_conflict && !binv_set_match
                      && rsp_room && binv_room;

  assign prefix_match    = head.tag_hi;
  assign prefix_allocate = issue && head_fill;
  assign allocate_fail   = prefix_allocate && !prefix_hit && !prefix_free;

  // A request that finds the table full stays at the head and is replayed after the walk
  assign pop = issue && !allocate_fail;

  // M TO C
  logic c_clk;

  sf_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= issue;
    end
  end

  always_ff @(posedge c_clk) begin
    if (!rst_n) begin
      c_respond      <= 1'b0;
      c_write        <= 1'b0;
      c_fill_op      <= 1'b0;
      c_prefix_valid <= 1'b0;
    end else begin
      c_respond      <= mode != MODE_REPLAY;
      c_write        <= is_write_op(head.op);
      c_fill_op      <= head_fill;
      c_prefix_valid <= prefix_hit || (head_fill && prefix_free);
    end
  end

  always_ff @(posedge c_clk) begin
    c_index  <= prefix_index;
    c_port   <= head.port;
    c_txn    <= head.txn;
    c_src    <= head.src;
    c_op     <= head.op;
    c_tag_lo <= head.tag_lo;
    c_set    <= head.set;
  end

  // C: WAY COMPARE OUTPUTS
  assign compare_hold   = c_valid && c_prefix_valid;
  assign compare_index  = c_index;
  assign compare_tag_lo = c_tag_lo;
  assign compare_fill   = c_valid && c_fill_op && c_prefix_valid;

  // C: COUNT RELEASE
  // A fill can only release the entry of the victim way, and an EVICT only its own entry, so the
  // index is chosen by opcode and the victim way is taken from the LFSR ahead of the compare.
  logic [CLUSTERS-1:0] compare_source;
  logic [PTR_W-1:0]    victim_pointer;
  logic                release_way;

  assign compare_source = CLUSTERS'(1) << c_src;
  assign release_way    = c_op == 3'(OP_EVICT) && hit && hit_presence == compare_source;

  always_comb begin
    victim_pointer = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_pointer = victim_pointer | (sram_tag_read[w*WAY_TAG_W +: PTR_W] & {PTR_W{victim_way[w]}});
    end
  end

  // The walk victim is parked here for the walk, because U is idle then
  always_ff @(posedge clk) begin
    if (walk_start) begin
      u_decrement_index <= search_victim;
    end else if (c_valid) begin
      u_decrement_index <= c_fill_op ? victim_pointer : c_index;
    end
  end

  // C TO U
  // Only the compare result, the count release and the row read in M are registered here, and U
  // builds the new row, so the compare stage ends at the way-select outputs.
  logic u_clk;

  sf_clock_gate u_u_gate (
    .clk         (clk),
    .enable      (c_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (u_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= c_valid;
    end
  end

  always_ff @(posedge u_clk) begin
    if (!rst_n) begin
      u_respond   <= 1'b0;
      u_write     <= 1'b0;
      u_hit       <= 1'b0;
      u_hold      <= 1'b0;
      u_victim    <= 1'b0;
      u_decrement <= 1'b0;
      u_hit_way   <= '0;
      u_fill_way  <= '0;
    end else begin
      u_respond   <= c_respond;
      u_write     <= c_write;
      u_hit       <= hit;
      u_hold      <= c_prefix_valid;
      u_victim    <= victim;
      u_decrement <= victim || release_way;
      u_hit_way   <= hit_way;
      u_fill_way  <= fill_way;
    end
  end

  always_ff @(posedge u_clk) begin
    u_index                   <= c_index;
    u_src                     <= c_src;
    u_op                      <= c_op;
    u_tag_lo                  <= c_tag_lo;
    u_set                     <= c_set;
    u_tag_row                 <= sram_tag_read;
    u_presence_row            <= sram_presence_read;
    u_response.port           <= c_port;
    u_response.flit.hit       <= hit;
    u_response.flit.is_unique <= hit_unique;
    u_response.flit.presence  <= hit_presence;
    u_response.flit.txn       <= c_txn;
  end

  // U: NEW ROW
  logic [CLUSTERS-1:0]      source_bit;
  logic [WAYS*16-1:0]       new_tag_row;
  logic [WAYS*CLUSTERS-1:0] new_presence_row;

  assign source_bit = CLUSTERS'(1) << u_src;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [WAY_TAG_W-1:0] old_tag;
      logic [CLUSTERS-1:0]  old_presence;
      logic [WAY_TAG_W-1:0] new_tag;
      logic [CLUSTERS-1:0]  new_presence;
      old_tag      = u_tag_row[w*WAY_TAG_W +: WAY_TAG_W];
      old_presence = u_presence_row[w*CLUSTERS +: CLUSTERS];
      new_tag      = old_tag;
      new_presence = old_presence;
      if (u_hit_way[w]) begin
        case (u_op)
          3'(OP_READ_SHARED): begin
            new_presence         = old_presence | source_bit;
            new_tag[WAY_TAG_W-1] = 1'b0;
          end
          3'(OP_READ_UNIQUE): begin
            new_presence         = source_bit;
            new_tag[WAY_TAG_W-1] = 1'b1;
          end
          // A unique line has a single holder, so an EVICT that clears a bit of it leaves the way
          // invalid and the unique bit needs no update
          3'(OP_EVICT): begin
            new_presence = old_presence & ~source_bit;
          end
          default: begin
          end
        endcase
      end
      if (u_fill_way[w]) begin
        new_tag      = {u_op == 3'(OP_READ_UNIQUE), u_tag_lo, u_index};
        new_presence = source_bit;
      end
      new_tag_row[w*WAY_TAG_W +: WAY_TAG_W]     = new_tag;
      new_presence_row[w*CLUSTERS +: CLUSTERS] = new_presence;
    end
  end

  // U: VICTIM WAY
  logic [WAY_TAG_W-1:0] victim_tag;
  logic [CLUSTERS-1:0]  victim_presence;

  always_comb begin
    victim_tag      = '0;
    victim_presence = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_tag      = victim_tag | (u_tag_row[w*WAY_TAG_W +: WAY_TAG_W] & {WAY_TAG_W{u_fill_way[w]}});
      victim_presence = victim_presence | (u_presence_row[w*CLUSTERS +: CLUSTERS] & {CLUSTERS{u_fill_way[w]}});
    end
  end

  // U: RESPONSE
  assign rsp_push      = u_valid && u_respond;
  assign rsp_push_data = u_response;

  // U: REFERENCE COUNTS
  assign update_hold           = u_valid && u_hold;
  assign update_index          = u_index;
  assign count_increment       = u_valid && |u_fill_way;
  assign count_increment_index = u_index;
  assign count_decrement       = (u_valid && u_decrement) || walk_decrement;
  assign count_decrement_index = u_decrement_index;
  assign prefix_read_index     = u_decrement_index;

  // U: BACK-INVALIDATION OF A WAY VICTIM
  bank_binv_t victim_binv;

  assign victim_binv.cause    = 1'b0;
  assign victim_binv.presence = victim_presence;
  assign victim_binv.tag_hi   = prefix_read;
  assign victim_binv.tag_lo   = victim_tag[PTR_W +: TAG_LO_W];
  assign victim_binv.set      = u_set;

  assign binv_push      = (u_valid && u_victim) || walk_binv_push;
  assign binv_push_data = walk_binv_push ? walk_binv : victim_binv;

  // SRAM PORT SCHEDULE
  assign sram_enable         = issue || u_writing || walk_sram_enable;
  assign sram_write          = u_writing || (walk_sram_enable && walk_sram_write);
  assign sram_address        = walk_busy ? walk_sram_address : (u_writing ? u_set : head.set);
  assign sram_tag_write      = walk_busy ? walk_tag_write : new_tag_row;
  assign sram_presence_write = walk_busy ? walk_presence_write : new_presence_row;

  // DRAIN, SEARCH, WALK AND REPLAY
  logic drained;

  assign drained      = !c_valid && !u_valid;
  assign search_start = mode == MODE_DRAIN && drained && !prefix_free;
  assign walk_start   = mode == MODE_SEARCH && search_done;
  assign walk_index   = search_victim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_CLEAR;
    end else begin
      case (mode)
        MODE_CLEAR: begin
          if (clear_done) begin
            mode <= MODE_RUN;
          end
        end
        MODE_RUN: begin
          if (allocate_fail) begin
            mode <= MODE_DRAIN;
          end
        end
        MODE_DRAIN: begin
          if (drained) begin
            mode <= prefix_free ? MODE_REPLAY : MODE_SEARCH;
          end
        end
        MODE_SEARCH: begin
          if (search_done) begin
            mode <= MODE_WALK;
          end
        end
        MODE_WALK: begin
          if (walk_done) begin
            mode <= MODE_REPLAY;
          end
        end
        MODE_REPLAY: begin
          if (issue) begin
            mode <= allocate_fail ? MODE_DRAIN : MODE_RUN;
          end
        end
        default: begin
          mode <= MODE_CLEAR;
        end
      endcase
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events[EV_REQUEST] <= issue && mode != MODE_REPLAY;
      events[EV_HIT]     <= u_valid && u_respond && u_hit;
      events[EV_WRITE]   <= u_valid && u_respond && u_write;
      events[EV_VICTIM]  <= u_valid && u_victim;
      events[EV_WALK]    <= walk_start;
      events[EV_STALL]   <= head_valid && !issue;
    end
  end

  // CHECKS
  // The reset is sampled like every other term, since disable iff reads it after the edge
  sram_read_or_write: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(issue && (u_writing || walk_sram_enable)));
  sram_one_writer: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(u_writing && walk_sram_enable));
  compare_row_current: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(c_valid && u_writing && c_set == u_set));
  walker_only_when_idle: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(walk_busy && (c_valid || u_valid)));
  walker_busy_when_active: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !((walk_sram_enable || walk_binv_push || walk_decrement) && !walk_busy));
  replay_takes_entry: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(mode == MODE_REPLAY && allocate_fail));
  replay_only_fills: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(mode == MODE_REPLAY && issue && !head_fill));
  unique_single_holder: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(c_valid && unique_shared(sram_tag_read, sram_presence_read)));
  binv_no_overflow: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(binv_push && binv_count == ($clog2(BINV_QUEUE_DEPTH+1))'(BINV_QUEUE_DEPTH)));

endmodule
