// SRAM clear after reset and the walk that frees a victim prefix entry.
module sf_walker
  import sf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // CONTROL
  input  logic                     walk_start,
  input  logic [PTR_W-1:0]         walk_index,
  output logic                     walk_done,
  output logic                     clear_done,
  output logic                     busy,          // the walker owns the SRAM port

  // SRAM PORT
  output logic                     sram_enable,
  output logic                     sram_write,
  output logic [SET_W-1:0]         sram_address,
  output logic [WAYS*16-1:0]       tag_write,
  output logic [WAYS*CLUSTERS-1:0] presence_write,
  input  logic [WAYS*16-1:0]       tag_read,
  input  logic [WAYS*CLUSTERS-1:0] presence_read,

  // BACK-INVALIDATIONS AND COUNTS
  input  logic [TAG_HI_W-1:0]      victim_prefix,
  input  logic                     binv_room,
  output logic                     binv_push,
  output bank_binv_t               binv,
  output logic                     count_decrement
);

  localparam int WAY_TAG_W = 1 + TAG_LO_W + PTR_W;

  typedef enum logic [2:0] {
    WALK_CLEAR,
    WALK_IDLE,
    WALK_READ,
    WALK_CHECK,
    WALK_PUSH,
    WALK_WRITE
  } state_e;

  state_e                   state;
  logic [SET_W-1:0]         set_address;
  logic [WAYS*16-1:0]       row_tag;
  logic [WAYS*CLUSTERS-1:0] row_presence;
  logic [WAYS-1:0]          push_mask;       // ways still to be back-invalidated
  logic [WAYS-1:0]          keep_mask;       // ways written back unchanged
  logic [WAYS-1:0]          read_match;
  logic [WAYS-1:0]          push_way;
  logic                     last_push;
  logic                     last_set;
  logic [PTR_W-1:0]         walk_victim;

  // VICTIM WAYS IN THE ROW READ
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_match[w] = |presence_read[w*CLUSTERS +: CLUSTERS]
                      && tag_read[w*WAY_TAG_W +: PTR_W] == walk_victim;
    end
  end

  // NEXT WAY TO SEND
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      push_way[w] = push_mask[w] && !seen;
      seen        = seen || push_mask[w];
    end
  end

  assign last_push = (push_mask & ~push_way) == '0;
  assign last_set  = set_address == '1;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= WALK_CLEAR;
      busy        <= 1'b1;
      set_address <= '0;
      push_mask   <= '0;
      keep_mask   <= '0;
      clear_done  <= 1'b0;
      walk_done   <= 1'b0;
    end else begin
      walk_done <= 1'b0;
      case (state)
        WALK_CLEAR: begin
          set_address <= set_address + SET_W'(1);
          if (last_set) begin
            state      <= WALK_IDLE;
            busy       <= 1'b0;
            clear_done <= 1'b1;
          end
        end
        WALK_IDLE: begin
          if (walk_start) begin
            set_address <= '0;
            state       <= WALK_READ;
            busy        <= 1'b1;
          end
        end
        WALK_READ: begin
          state <= WALK_CHECK;
        end
        WALK_CHECK: begin
          push_mask <= read_match;
          keep_mask <= ~read_match;
          if (|read_match) begin
            state <= WALK_PUSH;
          end else if (last_set) begin
            state     <= WALK_IDLE;
            busy      <= 1'b0;
            walk_done <= 1'b1;
          end else begin
            set_address <= set_address + SET_W'(1);
            state       <= WALK_READ;
          end
        end
        WALK_PUSH: begin
          if (binv_room) begin
            push_mask <= push_mask & ~push_way;
            if (last_push) begin
              state <= WALK_WRITE;
            end
          end
        end
        WALK_WRITE: begin
          if (last_set) begin
            state     <= WALK_IDLE;
            busy      <= 1'b0;
            walk_done <= 1'b1;
          end else begin
            set_address <= set_address + SET_W'(1);
            state       <= WALK_READ;
          end
        end
        default: begin
          state <= WALK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WALK_IDLE && walk_start) begin
      walk_victim <= walk_index;
    end
  end

  // ROW HELD FOR THE WRITE-BACK
  logic row_clk;

  sf_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (state == WALK_CHECK || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_tag      <= tag_read;
    row_presence <= presence_read;
  end

  // SRAM REQUESTS
  // The keep mask is zero from reset, so the clear writes zero rows whatever the row register holds
  assign sram_enable  = state == WALK_CLEAR || state == WALK_READ || state == WALK_WRITE;
  assign sram_write   = state == WALK_CLEAR || state == WALK_WRITE;
  assign sram_address = set_address;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_write[w*WAY_TAG_W +: WAY_TAG_W]   = row_tag[w*WAY_TAG_W +: WAY_TAG_W] & {WAY_TAG_W{keep_mask[w]}};
      presence_write[w*CLUSTERS +: CLUSTERS] = row_presence[w*CLUSTERS +: CLUSTERS] & {CLUSTERS{keep_mask[w]}};
    end
  end

  // BACK-INVALIDATIONS
  logic [WAY_TAG_W-1:0] push_tag;
  logic [CLUSTERS-1:0]  push_presence;

  always_comb begin
    push_tag      = '0;
    push_presence = '0;
    for (int w = 0; w < WAYS; w++) begin
      push_tag      = push_tag | (row_tag[w*WAY_TAG_W +: WAY_TAG_W] & {WAY_TAG_W{push_way[w]}});
      push_presence = push_presence | (row_presence[w*CLUSTERS +: CLUSTERS] & {CLUSTERS{push_way[w]}});
    end
  end

  assign binv_push       = state == WALK_PUSH && binv_room;
  assign count_decrement = binv_push;

  assign binv.cause    = 1'b1;
  assign binv.presence = push_presence;
  assign binv.tag_hi   = victim_prefix;
  assign binv.tag_lo   = push_tag[PTR_W +: TAG_LO_W];
  assign binv.set      = set_address;

  // CHECKS
  // The reset is sampled like every other term, since disable iff reads it after the edge
  start_when_idle: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(walk_start && state != WALK_IDLE));
  push_has_way: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(state == WALK_PUSH && push_mask == '0));
  busy_matches_state: assert property (@(posedge clk) rst_n !== 1'b1 ||
    busy == (state != WALK_IDLE));
  clear_writes_zero: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(state == WALK_CLEAR && keep_mask != '0));

endmodule
