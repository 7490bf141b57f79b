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

  localparam logic [31:0] ID_VALUE = 32'h5BB0_0101;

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
    return (32'(op) << 24) | (32'(table_id) << 16) | 32'(index & 2047);
  endfunction

  function automatic logic [15:0] remap_entry(bit valid, bit die, int frame);
    return {valid, die, 3'b000, 11'(frame)};
  endfunction

  function automatic logic [31:0] count_word(int count, bit near, int frame);
    return {4'b0000, 11'(frame), near, 16'(count)};
  endfunction

  typedef struct {
    logic [47:0] addr;
    logic [1:0] traffic_class;
    longint accepted;
    bit in_window;
    int range;
    bit late;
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
