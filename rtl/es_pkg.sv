package es_pkg;

  // tributaries and pages
  localparam int TRIBS = 256;
  localparam int TRIB_W = 8;
  localparam int PAGE_W = 9;
  localparam int SLOT_W = 7;
  localparam int PAIRS = 4;
  localparam int PAIR_W = 2;
  localparam int ROW_W = 8;

  // beats
  localparam int BEAT_W = 256;
  localparam int HALF_W = 128;

  // tributary table entry: {enable, tail beat, open, occupancy}
  localparam int OCC_W = 11;
  localparam int ENTRY_W = 14;
  localparam int QUOTA_W = 9;

  // write queue, accepted depths 4 to 7, so three bits hold both pointer and count
  localparam int WQ_DEPTH = 4;
  localparam int WQ_PTR_W = 3;

  // two-port macros
  localparam int WORD_W = 64;
  localparam int WORD_ADDR_W = 7;
  localparam int LANE_W = 32;
  localparam int LINK_W = 10;
  localparam int LINK_LANES = 6;
  localparam int LINK_LANE_W = 3;
  localparam int FREE_LANE_W = 16;

  // write context lane
  localparam int WCTX_TAIL_LSB = 0;
  localparam int WCTX_QUOTA_LSB = 16;

  // read context lane: {state, head page}
  localparam int RCTX_W = 11;
  localparam logic [1:0] RCTX_START = 2'd0;
  localparam logic [1:0] RCTX_BEAT0 = 2'd1;
  localparam logic [1:0] RCTX_BEAT1 = 2'd2;
  localparam logic [1:0] RCTX_DONE = 2'd3;

  // page allocator
  localparam int PREFETCH = 3;
  localparam int FIFO_COUNT_W = 8;

  // alarm bits, eight tributaries a clock gate
  localparam int ALARM_GROUP = 8;
  localparam int ALARM_GROUP_W = 3;
  localparam int ALARM_GROUPS = TRIBS / ALARM_GROUP;

  // drop and underflow counters
  localparam int COUNTER_W = 16;

  // command operations
  localparam logic [3:0] OP_ENABLE = 4'd1;
  localparam logic [3:0] OP_DISABLE = 4'd2;
  localparam logic [3:0] OP_QUOTA = 4'd3;
  localparam logic [3:0] OP_STATUS = 4'd4;
  localparam logic [3:0] OP_CLEAR = 4'd5;
  localparam logic [3:0] OP_COUNTER = 4'd6;
  localparam logic [3:0] OP_CLEAR_COUNTERS = 4'd7;

endpackage
