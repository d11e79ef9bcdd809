package ksf_pkg;

  // opcodes
  localparam logic [2:0] OP_LOOKUP      = 3'd0;
  localparam logic [2:0] OP_READ_SHARED = 3'd1;
  localparam logic [2:0] OP_READ_EXCL   = 3'd2;
  localparam logic [2:0] OP_RELEASE     = 3'd3;

  // entry states
  localparam logic [1:0] ST_INVALID   = 2'd0;
  localparam logic [1:0] ST_SHARED    = 2'd1;
  localparam logic [1:0] ST_EXCLUSIVE = 2'd2;

  // response status
  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_PARITY      = 2'd1;
  localparam logic [1:0] STATUS_BAD_OP      = 2'd2;
  localparam logic [1:0] STATUS_ARRAY_ERROR = 2'd3;

  // widths
  localparam int ADDR_W     = 31;
  localparam int TAG_W      = 21;
  localparam int SET_W      = 8;
  localparam int TXID_W     = 12;
  localparam int LANE_W     = 51;
  localparam int BANK_RSP_W = 30;
  localparam int VIC_REQ_W  = 52;
  localparam int VIC_RSP_W  = 38;
  localparam int MOVE_IN_W  = 40;
  localparam int MOVE_OUT_W = 42;
  localparam int BIQ_W      = 46;

  // victim request kinds
  localparam logic [1:0] VIC_LOOKUP    = 2'd0;
  localparam logic [1:0] VIC_SPILL     = 2'd1;
  localparam logic [1:0] VIC_WALK_READ = 2'd2;

  typedef struct packed {
    logic        parity;
    logic [1:0]  state;
    logic [7:0]  presence;
    logic [20:0] tag;
  } entry_t;

  typedef struct packed {
    logic [1:0]  status;
    logic [11:0] txid;
    logic [2:0]  src;
    logic [2:0]  op;
    logic [7:0]  set;
    logic [20:0] tag;
    logic        port;
    logic        kind;
  } lane_t;

  typedef struct packed {
    logic [2:0]  src;
    logic [1:0]  status;
    logic        victim;
    logic        hit;
    logic [1:0]  state;
    logic [7:0]  presence;
    logic [11:0] txid;
    logic        port;
  } bank_rsp_t;

  typedef struct packed {
    logic        parity;
    logic        victim_lru;
    logic [9:0]  victim1_ptag;
    logic        victim1_valid;
    logic [9:0]  victim0_ptag;
    logic        victim0_valid;
    logic        overflow;
    logic [6:0]  plru;
  } repl_t;

  // new presence and state after an op on an entry (presence 0 means untracked)
  function automatic logic [9:0] apply_op(input logic [2:0] op, input logic [2:0] src,
                                          input logic [7:0] presence, input logic [1:0] state);
    logic [7:0] src_bit;
    logic [7:0] next_presence;
    logic [1:0] next_state;
    src_bit = 8'd1 << src;
    next_presence = presence;
    next_state = state;
    case (op)
      OP_READ_SHARED: begin
        next_presence = presence | src_bit;
        next_state = ST_SHARED;
      end
      OP_READ_EXCL: begin
        next_presence = src_bit;
        next_state = ST_EXCLUSIVE;
      end
      OP_RELEASE: begin
        next_presence = presence & ~src_bit;
        if (next_presence == 8'd0) next_state = ST_INVALID;
      end
      default: ;
    endcase
    return {next_state, next_presence};
  endfunction

  function automatic logic allocates(input logic [2:0] op);
    return (op == OP_READ_SHARED) || (op == OP_READ_EXCL);
  endfunction

  function automatic entry_t make_entry(input logic [20:0] tag, input logic [7:0] presence,
                                        input logic [1:0] state);
    entry_t e;
    e.tag = tag;
    e.presence = presence;
    e.state = state;
    e.parity = ^{tag, presence, state};
    return e;
  endfunction

  // hash bit i: address bit i xor parity of the tag under mask i
  function automatic logic hash_bit(input logic addr_bit, input logic [20:0] tag,
                                    input logic [20:0] mask);
    return addr_bit ^ (^(tag & mask));
  endfunction

  typedef struct packed {
    logic [4:0]  reserved;
    logic        mask_select;
    logic [2:0]  spill_tag;
    logic        way;
    entry_t      entry;
    logic [7:0]  set;
    logic [1:0]  kind;
  } vic_req_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  valid_after;
    entry_t      old_entry;
    logic        way;
    logic        hit;
  } vic_rsp_t;

  typedef struct packed {
    logic [2:0]  spill_tag;
    logic [1:0]  bank;
    logic [1:0]  state;
    logic [7:0]  presence;
    logic [30:0] addr;
  } biq_word_t;

  typedef struct packed {
    logic [1:0]  status;
    logic [11:0] txid;
    logic [2:0]  src;
    logic [2:0]  op;
    logic [30:0] addr;
  } port_req_t;

  // bank operation classes
  localparam logic [2:0] BANK_REQUEST = 3'd0;
  localparam logic [2:0] BANK_REREAD  = 3'd1;
  localparam logic [2:0] BANK_PASS    = 3'd2;
  localparam logic [2:0] BANK_WALK    = 3'd3;
  localparam logic [2:0] BANK_MOVE    = 3'd4;

  // operation carried down the bank pipeline
  typedef struct packed {
    logic [2:0] cls;
    logic [2:0] flight;
    entry_t     move_entry;
    lane_t      lane;
  } bank_op_t;

  // lane word with its class decoded on arrival
  typedef struct packed {
    logic       allocating;
    logic [2:0] cls;
    lane_t      lane;
  } bank_lane_t;

  function automatic bank_lane_t classify_lane(input lane_t lane);
    bank_lane_t word;
    word.lane = lane;
    word.cls = (lane.status != STATUS_OK) ? BANK_PASS : (lane.kind ? BANK_WALK : BANK_REQUEST);
    word.allocating = word.cls == BANK_REQUEST && allocates(lane.op);
    return word;
  endfunction

  // way named by the tree pseudo-LRU (bit 0 root, bits 2:1 halves, bits 6:3 pairs)
  function automatic logic [2:0] plru_victim(input logic [6:0] plru);
    logic half;
    logic quarter;
    logic leaf;
    half = plru[0];
    quarter = half ? plru[2] : plru[1];
    leaf = plru[3 + {half, quarter}];
    return {half, quarter, leaf};
  endfunction

  // point every node on the way's path away from it
  function automatic logic [6:0] plru_touch(input logic [6:0] plru, input logic [2:0] way);
    logic [6:0] next_plru;
    next_plru = plru;
    next_plru[0] = ~way[2];
    next_plru[1 + way[2]] = ~way[1];
    next_plru[3 + way[2:1]] = ~way[0];
    return next_plru;
  endfunction

  function automatic repl_t seal_repl(input repl_t repl);
    repl_t sealed;
    sealed = repl;
    sealed.parity = ^repl[30:0];
    return sealed;
  endfunction

endpackage
