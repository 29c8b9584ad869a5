package ptw_pkg;

  // field widths
  localparam int CONTEXT_WIDTH = 8;
  localparam int VA_WIDTH      = 36;
  localparam int PA_WIDTH      = 28;
  localparam int TAG_WIDTH     = 24;
  localparam int ATTR_WIDTH    = 9;
  localparam int SLOT_WIDTH    = 7;
  localparam int BANK_DEPTH    = 128;
  localparam int WORD_DEPTH    = 64;

  // request flit
  localparam int REQUEST_CONTEXT_LSB = 88;
  localparam int REQUEST_VA_LSB      = 52;
  localparam int REQUEST_BASE_LSB    = 24;
  localparam int REQUEST_TAG_LSB     = 0;

  // response flit
  localparam int RESPONSE_TAG_LSB   = 40;
  localparam int RESPONSE_FAULT_BIT = 39;
  localparam int RESPONSE_LEVEL_LSB = 37;
  localparam int RESPONSE_PA_LSB    = 9;

  // fault kinds carried in the PA field
  localparam logic [1:0] FAULT_TRANSLATION = 2'd0;
  localparam logic [1:0] FAULT_ACCESS_FLAG = 2'd1;
  localparam logic [1:0] FAULT_EXTERNAL    = 2'd2;

  // invalidation commands
  localparam logic [1:0] COMMAND_CONTEXT = 2'd1;
  localparam logic [1:0] COMMAND_ADDRESS = 2'd2;

  // work selected at SEL
  typedef enum logic [2:0] {
    OP_NONE         = 3'd0,
    OP_MISS         = 3'd1,
    OP_CONTINUATION = 3'd2,
    OP_FILL         = 3'd3,
    OP_SCRUB        = 3'd4
  } op_t;

  // waiter record, one word of a waiter bank
  typedef struct packed {
    logic [TAG_WIDTH-1:0]  tag;
    logic [26:0]           va;
    logic [1:0]            depth;
    logic                  next_valid;
    logic [SLOT_WIDTH-1:0] next;
  } waiter_t;

  localparam int WAITER_WIDTH = $bits(waiter_t);

  // descriptor outcome handed to the drain
  typedef struct packed {
    logic                  final_level;
    logic                  fault;
    logic [1:0]            level;
    logic [PA_WIDTH-1:0]   pa;
    logic [ATTR_WIDTH-1:0] attributes;
  } outcome_t;

  // queued drain with its detached heads and the descriptor that released them
  typedef struct packed {
    logic [5:0]               walk;
    outcome_t                 outcome;
    logic [1:0]               head_valid;
    logic [SLOT_WIDTH-1:0]    head1;
    logic [SLOT_WIDTH-1:0]    head0;
    logic [CONTEXT_WIDTH-1:0] context_slot;
  } drain_t;

  localparam int DRAIN_WIDTH = $bits(drain_t);

  // a released waiter on its way back to SEL
  typedef struct packed {
    logic [TAG_WIDTH-1:0]     tag;
    logic [1:0]               start_level;
    logic [PA_WIDTH-1:0]      pointer;
    logic [VA_WIDTH-1:0]      va;
    logic [CONTEXT_WIDTH-1:0] context_slot;
  } continuation_t;

  localparam int CONTINUATION_WIDTH = $bits(continuation_t);

  // a walk-cache fill
  typedef struct packed {
    logic [1:0]               level;
    logic [PA_WIDTH-1:0]      pointer;
    logic [VA_WIDTH-1:0]      va;
    logic [CONTEXT_WIDTH-1:0] context_slot;
  } fill_t;

  localparam int FILL_WIDTH = $bits(fill_t);

  // table index of a level: VA[47:39], VA[38:30], VA[29:21] or VA[20:12]
  function automatic logic [8:0] table_index(input logic [VA_WIDTH-1:0] va, input logic [1:0] level);
    case (level)
      2'd0:    table_index = va[35:27];
      2'd1:    table_index = va[26:18];
      2'd2:    table_index = va[17:9];
      default: table_index = va[8:0];
    endcase
  endfunction

endpackage
