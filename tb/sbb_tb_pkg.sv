package sbb_tb_pkg;

  // register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h00C;
  localparam logic [15:0] REG_WINDOW = 16'h010;
  localparam logic [15:0] REG_DIE = 16'h014;
  localparam logic [15:0] REG_POOL_NEAR = 16'h018;
  localparam logic [15:0] REG_POOL_FAR = 16'h01C;
  localparam logic [15:0] REG_EPOCH = 16'h020;
  localparam logic [15:0] REG_HYSTERESIS = 16'h024;
  localparam logic [15:0] REG_NEAR_THRESHOLD = 16'h028;
  localparam logic [15:0] REG_DRAIN_TIMEOUT = 16'h02C;
  localparam logic [15:0] REG_COPY_WAIT = 16'h030;
  localparam logic [15:0] REG_FAR_THRESHOLD = 16'h034;
  localparam logic [15:0] REG_RATE = 16'h040;
  localparam logic [15:0] REG_BURST = 16'h050;
  localparam logic [15:0] REG_TABLE_CMD = 16'h060;
  localparam logic [15:0] REG_TABLE_WDATA = 16'h064;
  localparam logic [15:0] REG_TABLE_RDATA = 16'h068;
  localparam logic [15:0] REG_LAST_SWAP = 16'h070;
  localparam logic [15:0] REG_SAMPLE_DROPS = 16'h074;
  localparam logic [15:0] REG_INFLIGHT = 16'h078;
  localparam logic [15:0] REG_NEAR_SUM = 16'h080;
  localparam logic [15:0] REG_FAR_SUM = 16'h084;
  localparam logic [15:0] REG_THROTTLE = 16'h088;
  localparam logic [15:0] REG_LEVEL = 16'h100;

  // window size, from the same define as the design
`ifdef SBB_WINDOW_8GB
  localparam int RANGE_BITS = 12;
  localparam logic [31:0] ID_VALUE = 32'h5BB0_0201;
`else
  localparam int RANGE_BITS = 11;
  localparam logic [31:0] ID_VALUE = 32'h5BB0_0101;
`endif
  localparam bit WIDE_WINDOW = RANGE_BITS > 11;
  localparam int RANGES = 1 << RANGE_BITS;
  localparam int RANGE_MASK = RANGES - 1;
  localparam int RANGE_SHIFT = 21;

  // WINDOW bits below the compare read 0
  localparam int WINDOW_IGNORED = RANGE_BITS - 11;
  localparam int WINDOW_LOW = 32 + WINDOW_IGNORED;
  localparam logic [31:0] WINDOW_MASK = (32'hFFFF << WINDOW_IGNORED) & 32'hFFFF;

  // table rows, near pool and register fields that take the range width
  localparam int SLOTS = RANGES / 512;
  localparam logic [31:0] POOL_NEAR_MASK = ((32'(2 * RANGES) - 1) << 16) | 32'(RANGE_MASK);
  localparam logic [31:0] POOL_FAR_MASK = 32'(RANGE_MASK);
  localparam logic [31:0] LAST_SWAP_MASK = (32'(RANGE_MASK) << 16) | 32'(RANGE_MASK);
  localparam logic [31:0] COUNT_PLACE_MASK = (32'(2 * RANGES) - 1) << 16;

  // status bits
  localparam int ST_RUN = 0;
  localparam int ST_MIG_BUSY = 1;
  localparam int ST_DRAINING = 2;
  localparam int ST_GEN = 3;
  localparam int ST_TABLE_BUSY = 4;
  localparam int ST_SWAP_DONE = 8;
  localparam int ST_SWAP_SKIPPED = 9;
  localparam int ST_DRAIN_TIMEOUT = 10;
  localparam int ST_COPY_LATE = 11;
  localparam int ST_COPY_ERROR = 12;
  localparam int ST_HOLD_FULL = 13;
  localparam logic [31:0] STICKY_MASK = 32'h0000_1F00;
  localparam logic [31:0] IRQ_MASK = 32'h0000_3F00;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // indirect table commands
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_INIT = 2;
  localparam int TABLE_REMAP = 0;
  localparam int TABLE_COUNT0 = 1;
  localparam int TABLE_COUNT1 = 2;
  localparam int TABLE_OWNER = 3;

  // limits from the specification
  // a request taken at edge n that is not held is answered from edge n+4
  localparam int LOOKUP_LATENCY = 4;
  localparam int INFLIGHT_STOP = 4064;
  localparam int HOLD_DEPTH = 16;

  // slot windows of the 4 GB block as measured at the ports, which the
  // derivative may exceed by the allowances below and by no more
  // (ready low for a table command, for a flip with the hold queue empty under
  // back-to-back requests and with the ports idle, a held request answered after
  // the done, and ready back after an initialisation during which ENABLE is set)
  localparam int TABLE_READY_LOW = 11;
  localparam int INIT_READY = 1034;
  localparam int FLIP_READY_LOW = 12;
  localparam int FLIP_READY_LOW_IDLE = 10;
  localparam int FLIP_REPLAY_MIN = 19;
  localparam int FLIP_REPLAY_MAX = 20;
  localparam int SCAN_CYCLES = 1031;
  localparam int TABLE_EXTRA = WIDE_WINDOW ? 4 : 0;
  localparam int FLIP_EXTRA = WIDE_WINDOW ? 2 : 0;
  localparam int SCAN_EXTRA = WIDE_WINDOW ? 4 : 0;
  localparam int INIT_EXTRA = WIDE_WINDOW ? 4 : 0;

  // edges from the slave taking a transaction whole to the edge at which it acts
  localparam int ACCESS_DELAY = 4;

  // throttle arithmetic carries 13 fraction bits
  localparam longint TOKEN = 8192;
  localparam longint THROTTLE_LEVEL = 3 * TOKEN;

  // reset values
  localparam logic [31:0] CTRL_RESET = 32'h0000_0402;
  localparam logic [31:0] IRQ_ENABLE_RESET = 32'h0000_0800;
  localparam logic [31:0] DIE_RESET = 32'h0000_2000;
  localparam logic [31:0] POOL_NEAR_RESET = 32'h0400_0000;
  localparam logic [31:0] EPOCH_RESET = 32'd65536;
  localparam logic [31:0] HYSTERESIS_RESET = 32'd16;
  localparam logic [31:0] NEAR_THRESHOLD_RESET = 32'h003F_FFFF;
  localparam logic [31:0] DRAIN_TIMEOUT_RESET = 32'd4096;
  localparam logic [31:0] COPY_WAIT_RESET = 32'd100000;
  localparam logic [31:0] FAR_THRESHOLD_RESET = 32'h003F_FFFF;
  localparam logic [31:0] RATE_RESET = 32'h0000_0400;
  localparam logic [31:0] BURST_RESET = 32'h0000_4000;
  localparam logic [31:0] BURST_FLOOR = 32'h0000_0C00;

  // cic impulse response, order 2, decimation 32
  function automatic longint cic_tap(int j);
    if (j < 0 || j > 62)
      return 0;
    return (j < 32) ? j + 1 : 63 - j;
  endfunction

  function automatic logic [31:0] table_command(int op, int table_id, int index);
    return (32'(op) << 24) | (32'(table_id) << 16) | 32'(index & RANGE_MASK);
  endfunction

  function automatic logic [15:0] remap_entry(bit valid, bit die, int frame);
    return {valid, die, 14'(frame & RANGE_MASK)};
  endfunction

  function automatic logic [31:0] count_word(int count, bit near, int frame);
    return (32'(frame & RANGE_MASK) << 17) | (32'(near) << 16) | 32'(16'(count));
  endfunction

  function automatic logic [15:0] owner_word(int r);
    return 16'h8000 | 16'(r & RANGE_MASK);
  endfunction

  function automatic int entry_frame(logic [15:0] e);
    return int'(e) & RANGE_MASK;
  endfunction

  function automatic logic [31:0] last_swap_value(int hot, int cold);
    return (32'(cold & RANGE_MASK) << 16) | 32'(hot & RANGE_MASK);
  endfunction

  // residency and frame as a count word holds them, near bit on top
  typedef logic [RANGE_BITS:0] place_t;

  function automatic place_t place_of(bit near, int frame);
    return {near, RANGE_BITS'(frame & RANGE_MASK)};
  endfunction

  function automatic bit place_near(place_t value);
    return value[RANGE_BITS];
  endfunction

  function automatic int place_frame(place_t value);
    return int'(value[RANGE_BITS-1:0]);
  endfunction

  function automatic place_t word_place(logic [31:0] word);
    return place_of(word[16], int'(word >> 17));
  endfunction

  typedef struct {
    logic [47:0] addr;
    logic [1:0] traffic_class;
    longint accepted;
    bit in_window;
    int range;
    bit late;
    bit at_drop;
  } request_t;

  typedef struct {
    bit gen;
    longint due;
    bit held;
  } completion_t;

  typedef struct {
    longint act;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
  } write_effect_t;

  function automatic logic [31:0] merge_strobes(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        value[8 * b +: 8] = data[8 * b +: 8];
    return value;
  endfunction

endpackage
