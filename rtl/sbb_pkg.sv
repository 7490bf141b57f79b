package sbb_pkg;

  // request and table geometry
  localparam int ADDR_W = 48;
  localparam int CLASS_W = 2;
`ifdef SBB_WINDOW_8GB
  localparam int RANGE_W = 12;
  localparam int FRAME_W = 12;
`else
  localparam int RANGE_W = 11;
  localparam int FRAME_W = 11;
`endif
  localparam int ROW_W = 9;
  localparam int ENTRY_W = 16;
  localparam int COUNT_WORD_W = 32;
  localparam int COUNT_W = 16;
  localparam int INFLIGHT_W = 12;

  // words a table row holds, and the row widths that follow
  localparam int TABLE_SLOT_W = RANGE_W - ROW_W;
  localparam int ROW_SLOTS = 1 << TABLE_SLOT_W;
  localparam int REMAP_ROW_W = ENTRY_W * ROW_SLOTS;
  localparam int COUNT_ROW_W = COUNT_WORD_W * ROW_SLOTS;
  localparam int COUNT_HALVES = COUNT_ROW_W / 16;

  // window compare above the range, addr[47:32] or addr[47:33]
  localparam int WINDOW_LSB = 21 + RANGE_W;
  localparam logic [15:0] WINDOW_MASK = 16'(16'hFFFF << (WINDOW_LSB - 32));

  // in-flight limit: leaves room for S0, S1 and a full hold queue of up to 16
  localparam int INFLIGHT_STOP = 4064;

  // remap entry fields
  localparam int ENTRY_VALID = 15;
  localparam int ENTRY_DIE = 14;

  // count word fields
  localparam int WORD_NEAR = 16;

  // occupancy filters
  localparam int CHANNELS = 32;
  localparam int GROUP_CHANNELS = 16;
  localparam int OCC_W = 8;
  localparam int FILTER_W = 18;
  localparam int SUM_W = 22;

  // throttle
  localparam int SEAM_PORTS = 8;
  localparam int CLASSES = 4;
  localparam int RATE_W = 18;

  // indirect table access
  localparam logic [1:0] TABLE_OP_READ = 2'd0;
  localparam logic [1:0] TABLE_OP_WRITE = 2'd1;
  localparam logic [1:0] TABLE_OP_INIT = 2'd2;

  localparam logic [1:0] TABLE_REMAP = 2'd0;
  localparam logic [1:0] TABLE_COUNT0 = 2'd1;
  localparam logic [1:0] TABLE_COUNT1 = 2'd2;
  localparam logic [1:0] TABLE_OWNER = 2'd3;

endpackage
