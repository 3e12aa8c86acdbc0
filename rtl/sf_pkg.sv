// Shared sizes, request and response layouts of the snoop filter.
package sf_pkg;

  // SIZES
  parameter int PREFIX_ENTRIES = 64;   // 40 to 64 accepted
  parameter int PTR_W          = 6;    // prefix pointer stored per way
  parameter int NUM_PORTS      = 4;
  parameter int NUM_BANKS      = 8;
  parameter int SETS           = 256;
  parameter int WAYS           = 8;
  parameter int CLUSTERS       = 16;
  parameter int SET_W          = 8;
  parameter int TAG_LO_W       = 9;
  parameter int TAG_HI_W       = 21;
  parameter int TXN_W          = 14;
  parameter int SRC_W          = 4;
  parameter int PORT_W         = 2;
  parameter int REFCNT_W       = 12;
  parameter int SCAN_CHAINS_BANK = 4;
  parameter int SCAN_CHAINS_TOP  = 6;  // four through the banks, one spine chain on clk, one on ring_clk

  // QUEUE AND BUFFER DEPTHS
  parameter int BANK_QUEUE_DEPTH = 4;  // request credits held by the foot for each bank
  parameter int FOOT_RSP_DEPTH   = 4;  // response credits held by each bank
  parameter int FOOT_BINV_DEPTH  = 4;  // back-invalidation credits held by each bank

  // OPCODES
  typedef enum logic [2:0] {
    OP_LOOKUP      = 3'd0,
    OP_READ_SHARED = 3'd1,
    OP_READ_UNIQUE = 3'd2,
    OP_EVICT       = 3'd3
  } opcode_e;

  // REQUEST FLIT AT THE PORTS
  typedef struct packed {
    logic [1:0]          reserved;
    logic [TXN_W-1:0]    txn;
    logic [SRC_W-1:0]    src;
    logic [2:0]          op;
    logic [TAG_HI_W-1:0] tag_hi;
    logic [TAG_LO_W-1:0] tag_lo;
    logic [SET_W-1:0]    set;
    logic [2:0]          bank;
  } req_flit_t;

  // REQUEST AS A BANK SEES IT
  typedef struct packed {
    logic [PORT_W-1:0]   port;
    logic [TXN_W-1:0]    txn;
    logic [SRC_W-1:0]    src;
    logic [2:0]          op;
    logic [TAG_HI_W-1:0] tag_hi;
    logic [TAG_LO_W-1:0] tag_lo;
    logic [SET_W-1:0]    set;
  } bank_req_t;

  // RESPONSE FLIT AT THE PORTS
  typedef struct packed {
    logic                hit;
    logic                is_unique;
    logic [CLUSTERS-1:0] presence;
    logic [TXN_W-1:0]    txn;
  } rsp_flit_t;

  // RESPONSE AS A BANK SENDS IT
  typedef struct packed {
    logic [PORT_W-1:0]   port;
    rsp_flit_t           flit;
  } bank_rsp_t;

  // BACK-INVALIDATION AS A BANK SENDS IT (line address without the bank bits)
  typedef struct packed {
    logic                cause;        // 0 way victim, 1 prefix walk
    logic [CLUSTERS-1:0] presence;
    logic [TAG_HI_W-1:0] tag_hi;
    logic [TAG_LO_W-1:0] tag_lo;
    logic [SET_W-1:0]    set;
  } bank_binv_t;

  // BACK-INVALIDATION FLIT AT THE PORT
  typedef struct packed {
    logic [5:0]          zero;
    logic                cause;
    logic [CLUSTERS-1:0] presence;
    logic [TAG_HI_W-1:0] tag_hi;
    logic [TAG_LO_W-1:0] tag_lo;
    logic [SET_W-1:0]    set;
    logic [2:0]          bank;
  } binv_flit_t;

  // BANK EVENTS COUNTED OVER THE RING
  parameter int BANK_EVENTS = 6;
  parameter int EV_REQUEST  = 0;       // a request entered M
  parameter int EV_HIT      = 1;
  parameter int EV_WRITE    = 2;
  parameter int EV_VICTIM   = 3;       // a way victim was back-invalidated
  parameter int EV_WALK     = 4;       // a prefix walk started
  parameter int EV_STALL    = 5;       // the queue head was held out of M

endpackage
