module sbb_regs
  import sbb_pkg::*;
(
  input  logic clk,
  input  logic gclk,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic clk_en,
  input  logic bus_req,
  input  logic bus_write,
  input  logic [15:2] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic [3:0] bus_strb,
  output logic bus_ack,
  output logic [31:0] bus_rdata,
  output logic bus_error,
  output logic cfg_enable,
  output logic run,
  output logic [15:0] cfg_window_base,
  output logic cfg_die_id,
  output logic [5:0] cfg_die_bit,
  output logic [3:0] cfg_sample_shift,
  output logic cfg_migrate,
  output logic [31:0] cfg_epoch_len,
  output logic [16:0] cfg_hysteresis,
  output logic [SUM_W-1:0] cfg_near_threshold,
  output logic [23:0] cfg_drain_timeout,
  output logic [31:0] cfg_copy_wait,
  output logic [FRAME_W-1:0] cfg_near_base,
  output logic [RANGE_W:0] cfg_near_count,
  output logic [RANGE_W:0] cfg_near_end,
  output logic [FRAME_W-1:0] cfg_far_base,
  output logic [CLASSES*RATE_W-1:0] cfg_rate,
  output logic [CLASSES*RATE_W-1:0] cfg_burst,
  output logic [3*SUM_W-1:0] cfg_far_threshold,
  input  logic [1:0] port_busy,
  input  logic migration_busy,
  input  logic [4*INFLIGHT_W-1:0] inflight,
  input  logic cur_gen,
  input  logic drain_active,
  input  logic [CHANNELS*FILTER_W-1:0] occ_filtered,
  input  logic [SUM_W-1:0] near_sum,
  input  logic [SUM_W-1:0] far_sum,
  input  logic [31:0] seam_throttle,
  output logic table_cmd_valid,
  output logic [1:0] table_cmd_op,
  output logic [1:0] table_cmd_table,
  output logic [RANGE_W-1:0] table_cmd_index,
  output logic [31:0] table_cmd_wdata,
  input  logic table_busy,
  input  logic [31:0] table_rdata,
  input  logic event_swap_done,
  input  logic event_swap_skipped,
  input  logic event_drain_timeout,
  input  logic event_copy_late,
  input  logic event_copy_error,
  input  logic [RANGE_W-1:0] last_hot,
  input  logic [RANGE_W-1:0] last_cold,
  input  logic [31:0] sample_drops,
  input  logic [1:0] hold_fill,
  output logic irq
);

  // register offsets
  localparam logic [15:0] OFFSET_ID = 16'h0000;
  localparam logic [15:0] OFFSET_CTRL = 16'h0004;
  localparam logic [15:0] OFFSET_STATUS = 16'h0008;
  localparam logic [15:0] OFFSET_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] OFFSET_WINDOW = 16'h0010;
  localparam logic [15:0] OFFSET_DIE = 16'h0014;
  localparam logic [15:0] OFFSET_POOL_NEAR = 16'h0018;
  localparam logic [15:0] OFFSET_POOL_FAR = 16'h001C;
  localparam logic [15:0] OFFSET_EPOCH = 16'h0020;
  localparam logic [15:0] OFFSET_HYSTERESIS = 16'h0024;
  localparam logic [15:0] OFFSET_NEAR_THRESHOLD = 16'h0028;
  localparam logic [15:0] OFFSET_DRAIN_TIMEOUT = 16'h002C;
  localparam logic [15:0] OFFSET_COPY_WAIT = 16'h0030;
  localparam logic [15:0] OFFSET_FAR_THRESHOLD = 16'h0034;
  localparam logic [15:0] OFFSET_RATE = 16'h0040;
  localparam logic [15:0] OFFSET_BURST = 16'h0050;
  localparam logic [15:0] OFFSET_TABLE_CMD = 16'h0060;
  localparam logic [15:0] OFFSET_TABLE_WDATA = 16'h0064;
  localparam logic [15:0] OFFSET_TABLE_RDATA = 16'h0068;
  localparam logic [15:0] OFFSET_TABLE_HOLE = 16'h006C;
  localparam logic [15:0] OFFSET_LAST_SWAP = 16'h0070;
  localparam logic [15:0] OFFSET_SAMPLE_DROPS = 16'h0074;
  localparam logic [15:0] OFFSET_INFLIGHT0 = 16'h0078;
  localparam logic [15:0] OFFSET_INFLIGHT1 = 16'h007C;
  localparam logic [15:0] OFFSET_NEAR_SUM = 16'h0080;
  localparam logic [15:0] OFFSET_FAR_SUM = 16'h0084;
  localparam logic [15:0] OFFSET_THROTTLE = 16'h0088;
  localparam logic [15:0] OFFSET_LEVEL = 16'h0100;

`ifdef SBB_WINDOW_8GB
  localparam logic [31:0] ID_VALUE = 32'h5BB0_0201;
`else
  localparam logic [31:0] ID_VALUE = 32'h5BB0_0101;
`endif

  // a burst below 3.0 tokens would keep the throttle bit on for good
  localparam logic [RATE_W-1:0] BURST_FLOOR = 18'h00C00;

  localparam int STICKY_W = 5;

  function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = strobe[i] ? data[8*i +: 8] : current[8*i +: 8];
    end
    return result;
  endfunction

  logic quiet;
  logic quiet_before;
  logic accept;
  logic decode_valid;
  logic reply_valid;

  logic cmd_write;
  logic [15:2] cmd_addr;
  logic [31:0] cmd_wdata;
  logic [3:0] cmd_strb;

  logic [STICKY_W-1:0] irq_enable;
  logic [STICKY_W-1:0] sticky;
  logic [STICKY_W-1:0] sticky_set;
  logic [STICKY_W-1:0] sticky_clear;
  logic hold_full;
  logic hold_full_clear;
  logic hold_full_enable;
  logic [SUM_W-1:0] far_threshold [3];
  logic [RATE_W-1:0] rate [CLASSES];
  logic [RATE_W-1:0] burst [CLASSES];
  logic [31:0] table_wdata;
  logic [31:0] table_result;
  logic table_busy_q;
  logic table_read_pending;
  logic table_done;
  logic table_occupied;

  logic [FILTER_W-1:0] level [CHANNELS];
  logic [31:0] low_words [16];
  logic [31:0] high_words [16];
  logic [31:0] sum_word;
  logic [31:0] reply_word;
  logic [31:0] read_low;
  logic [31:0] read_high;
  logic [FILTER_W-1:0] level_low;
  logic [FILTER_W-1:0] level_high;
  logic error_q;

  logic mapped;
  logic locked;
  logic command_refused;
  logic access_error;
  logic write_enable;
  logic issue;
  logic [1:0] command_op;

  logic sel_ctrl;
  logic sel_status;
  logic sel_irq_enable;
  logic sel_window;
  logic sel_die;
  logic sel_pool_near;
  logic sel_pool_far;
  logic sel_epoch;
  logic sel_hysteresis;
  logic sel_near_threshold;
  logic sel_drain_timeout;
  logic sel_copy_wait;
  logic sel_table_cmd;
  logic sel_table_wdata;
  logic [2:0] sel_far_threshold;
  logic [CLASSES-1:0] sel_rate;
  logic [CLASSES-1:0] sel_burst;

  logic [31:0] word_ctrl;
  logic [31:0] word_status;
  logic [31:0] word_irq_enable;
  logic [31:0] word_window;
  logic [31:0] word_die;
  logic [31:0] word_pool_near;
  logic [31:0] word_pool_far;
  logic [31:0] word_hysteresis;
  logic [31:0] word_near_threshold;
  logic [31:0] word_drain_timeout;
  logic [31:0] word_table_cmd;
  logic [31:0] word_far_threshold [3];
  logic [31:0] word_rate [CLASSES];
  logic [31:0] word_burst [CLASSES];

  // merged bus words, of which each register keeps its own fields
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] next_ctrl;
  logic [31:0] next_irq_enable;
  logic [31:0] next_window;
  logic [31:0] next_die;
  logic [31:0] next_pool_near;
  logic [31:0] next_pool_far;
  logic [31:0] next_epoch;
  logic [31:0] next_hysteresis;
  logic [31:0] next_near_threshold;
  logic [31:0] next_drain_timeout;
  logic [31:0] next_copy_wait;
  logic [31:0] next_table_cmd;
  logic [31:0] next_table_wdata;
  logic [31:0] next_far_threshold [3];
  logic [31:0] next_rate [CLASSES];
  logic [31:0] next_burst [CLASSES];
  /* verilator lint_on UNUSEDSIGNAL */

  // bus handshake
  // a request seen while the AXI side is in reset is left alone, since no
  // response could reach the master and bus_req falls at the next axi_clk edge
  assign accept = bus_req & !bus_ack & axi_rst_n & !decode_valid & !reply_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      reply_valid <= 1'b0;
      bus_ack <= 1'b0;
    end else begin
      decode_valid <= accept;
      reply_valid <= decode_valid;
      if (reply_valid) begin
        bus_ack <= 1'b1;
      end else if (!bus_req) begin
        bus_ack <= 1'b0;
      end
    end
  end

  // the pipeline terms keep the gate open after an AXI reset drops bus_req
  assign clk_en = !rst_n | (bus_req & !bus_ack) | decode_valid | reply_valid | (|sticky_set) | table_done;

  // request capture
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_wdata <= '0;
      cmd_strb <= '0;
    end else if (accept) begin
      cmd_write <= bus_write;
      cmd_addr <= bus_addr;
      cmd_wdata <= bus_wdata;
      cmd_strb <= bus_strb;
    end
  end

  // address decode
  assign sel_ctrl = cmd_addr == OFFSET_CTRL[15:2];
  assign sel_status = cmd_addr == OFFSET_STATUS[15:2];
  assign sel_irq_enable = cmd_addr == OFFSET_IRQ_ENABLE[15:2];
  assign sel_window = cmd_addr == OFFSET_WINDOW[15:2];
  assign sel_die = cmd_addr == OFFSET_DIE[15:2];
  assign sel_pool_near = cmd_addr == OFFSET_POOL_NEAR[15:2];
  assign sel_pool_far = cmd_addr == OFFSET_POOL_FAR[15:2];
  assign sel_epoch = cmd_addr == OFFSET_EPOCH[15:2];
  assign sel_hysteresis = cmd_addr == OFFSET_HYSTERESIS[15:2];
  assign sel_near_threshold = cmd_addr == OFFSET_NEAR_THRESHOLD[15:2];
  assign sel_drain_timeout = cmd_addr == OFFSET_DRAIN_TIMEOUT[15:2];
  assign sel_copy_wait = cmd_addr == OFFSET_COPY_WAIT[15:2];
  assign sel_table_cmd = cmd_addr == OFFSET_TABLE_CMD[15:2];
  assign sel_table_wdata = cmd_addr == OFFSET_TABLE_WDATA[15:2];

  for (genvar t = 0; t < 3; t++) begin : g_far_threshold_select
    assign sel_far_threshold[t] = cmd_addr == OFFSET_FAR_THRESHOLD[15:2] + 14'(t);
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_class_select
    assign sel_rate[c] = cmd_addr == OFFSET_RATE[15:2] + 14'(c);
    assign sel_burst[c] = cmd_addr == OFFSET_BURST[15:2] + 14'(c);
  end

  // the map is four 16-word groups with holes at 0x06C and above 0x088
  always_comb begin
    case (cmd_addr[15:6])
      OFFSET_ID[15:6]: mapped = 1'b1;
      OFFSET_RATE[15:6]: mapped = cmd_addr[5:2] != OFFSET_TABLE_HOLE[5:2];
      OFFSET_NEAR_SUM[15:6]: mapped = cmd_addr[5:2] <= OFFSET_THROTTLE[5:2];
      OFFSET_LEVEL[15:6]: mapped = 1'b1;
      OFFSET_LEVEL[15:6] + 10'd1: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  assign locked = sel_window | sel_die | sel_pool_near | sel_pool_far;
  assign table_occupied = table_busy | table_cmd_valid;
  assign command_op = cmd_strb[3] ? cmd_wdata[25:24] : table_cmd_op;
  assign command_refused = table_occupied | (command_op == 2'd3) | ((command_op == TABLE_OP_INIT) & run);
  assign access_error = !mapped | (cmd_write & locked & run) | (cmd_write & sel_table_cmd & command_refused);
  assign write_enable = decode_valid & cmd_write & !access_error;
  assign issue = write_enable & sel_table_cmd;

  // register views
  assign word_ctrl = {20'd0, cfg_sample_shift, 6'd0, cfg_migrate, cfg_enable};
  assign word_status = {18'd0, hold_full, sticky, 3'd0, table_occupied, cur_gen, drain_active, migration_busy, run};
  assign word_irq_enable = {18'd0, hold_full_enable, irq_enable, 8'd0};
  assign word_window = {16'd0, cfg_window_base};
  assign word_die = {18'd0, cfg_die_bit, 7'd0, cfg_die_id};
  assign word_pool_near = {{(15 - RANGE_W){1'b0}}, cfg_near_count, {(16 - FRAME_W){1'b0}}, cfg_near_base};
  assign word_pool_far = {{(32 - FRAME_W){1'b0}}, cfg_far_base};
  assign word_hysteresis = {15'd0, cfg_hysteresis};
  assign word_near_threshold = {10'd0, cfg_near_threshold};
  assign word_drain_timeout = {8'd0, cfg_drain_timeout};
  assign word_table_cmd = {6'd0, table_cmd_op, 6'd0, table_cmd_table, {(16 - RANGE_W){1'b0}}, table_cmd_index};

  for (genvar t = 0; t < 3; t++) begin : g_far_threshold_word
    assign word_far_threshold[t] = {10'd0, far_threshold[t]};
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_class_word
    assign word_rate[c] = {14'd0, rate[c]};
    assign word_burst[c] = {14'd0, burst[c]};
  end

  // write data merged under the byte strobes
  assign next_ctrl = merge(word_ctrl, cmd_wdata, cmd_strb);
  assign next_irq_enable = merge(word_irq_enable, cmd_wdata, cmd_strb);
  assign next_window = merge(word_window, cmd_wdata, cmd_strb);
  assign next_die = merge(word_die, cmd_wdata, cmd_strb);
  assign next_pool_near = merge(word_pool_near, cmd_wdata, cmd_strb);
  assign next_pool_far = merge(word_pool_far, cmd_wdata, cmd_strb);
  assign next_epoch = merge(cfg_epoch_len, cmd_wdata, cmd_strb);
  assign next_hysteresis = merge(word_hysteresis, cmd_wdata, cmd_strb);
  assign next_near_threshold = merge(word_near_threshold, cmd_wdata, cmd_strb);
  assign next_drain_timeout = merge(word_drain_timeout, cmd_wdata, cmd_strb);
  assign next_copy_wait = merge(cfg_copy_wait, cmd_wdata, cmd_strb);
  assign next_table_cmd = merge(word_table_cmd, cmd_wdata, cmd_strb);
  assign next_table_wdata = merge(table_wdata, cmd_wdata, cmd_strb);

  for (genvar t = 0; t < 3; t++) begin : g_far_threshold_next
    assign next_far_threshold[t] = merge(word_far_threshold[t], cmd_wdata, cmd_strb);
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_class_next
    assign next_rate[c] = merge(word_rate[c], cmd_wdata, cmd_strb);
    assign next_burst[c] = merge(word_burst[c], cmd_wdata, cmd_strb);
  end

  // configuration registers
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_migrate <= 1'b1;
      cfg_sample_shift <= 4'd4;
      irq_enable <= 5'b01000;
      cfg_window_base <= '0;
      cfg_die_id <= 1'b0;
      cfg_die_bit <= 6'd32;
      cfg_near_base <= '0;
      cfg_near_count <= (RANGE_W + 1)'(1024);
      cfg_near_end <= (RANGE_W + 1)'(1024);
      cfg_far_base <= '0;
      cfg_epoch_len <= 32'd65536;
      cfg_hysteresis <= 17'd16;
      cfg_near_threshold <= '1;
      cfg_drain_timeout <= 24'd4096;
      cfg_copy_wait <= 32'd100000;
      table_wdata <= '0;
    end else if (write_enable) begin
      if (sel_ctrl) begin
        cfg_enable <= next_ctrl[0];
        cfg_migrate <= next_ctrl[1];
        cfg_sample_shift <= next_ctrl[11:8];
      end
      if (sel_irq_enable) begin
        irq_enable <= next_irq_enable[12:8];
      end
      if (sel_window) begin
        cfg_window_base <= next_window[15:0] & WINDOW_MASK;
      end
      if (sel_die) begin
        cfg_die_id <= next_die[0];
        cfg_die_bit <= next_die[13:8];
      end
      if (sel_pool_near) begin
        cfg_near_base <= next_pool_near[FRAME_W-1:0];
        cfg_near_count <= next_pool_near[16 +: RANGE_W + 1];
        cfg_near_end <= next_pool_near[16 +: RANGE_W + 1] + (RANGE_W + 1)'(next_pool_near[FRAME_W-1:0]);
      end
      if (sel_pool_far) begin
        cfg_far_base <= next_pool_far[FRAME_W-1:0];
      end
      if (sel_epoch) begin
        cfg_epoch_len <= next_epoch;
      end
      if (sel_hysteresis) begin
        cfg_hysteresis <= next_hysteresis[16:0];
      end
      if (sel_near_threshold) begin
        cfg_near_threshold <= next_near_threshold[SUM_W-1:0];
      end
      if (sel_drain_timeout) begin
        cfg_drain_timeout <= next_drain_timeout[23:0];
      end
      if (sel_copy_wait) begin
        cfg_copy_wait <= next_copy_wait;
      end
      if (sel_table_wdata) begin
        table_wdata <= next_table_wdata;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      for (int t = 0; t < 3; t++) begin
        far_threshold[t] <= '1;
      end
      for (int c = 0; c < CLASSES; c++) begin
        rate[c] <= 18'h00400;
        burst[c] <= 18'h04000;
      end
    end else if (write_enable) begin
      for (int t = 0; t < 3; t++) begin
        if (sel_far_threshold[t]) begin
          far_threshold[t] <= next_far_threshold[t][SUM_W-1:0];
        end
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (sel_rate[c]) begin
          rate[c] <= next_rate[c][RATE_W-1:0];
        end
        if (sel_burst[c]) begin
          burst[c] <= (next_burst[c][RATE_W-1:0] < BURST_FLOOR) ? BURST_FLOOR : next_burst[c][RATE_W-1:0];
        end
      end
    end
  end

  for (genvar t = 0; t < 3; t++) begin : g_far_threshold_out
    assign cfg_far_threshold[t*SUM_W +: SUM_W] = far_threshold[t];
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_class_out
    assign cfg_rate[c*RATE_W +: RATE_W] = rate[c];
    assign cfg_burst[c*RATE_W +: RATE_W] = burst[c];
  end

  // run flag
  // A cleared enable only asks for a stop, so run stays up until the ports
  // and the migration controller have finished their work. A port's ready is
  // a register that still reads the old enable for one cycle, so run falls
  // only after two quiet cycles, or a request taken in that cycle would
  // reach S1 with run low and go uncounted.
  assign quiet = !cfg_enable & !port_busy[0] & !port_busy[1] & !migration_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_before <= 1'b0;
      run <= 1'b0;
    end else begin
      quiet_before <= quiet;
      run <= cfg_enable | (run & !(quiet & quiet_before));
    end
  end

  // sticky status and interrupt
  assign sticky_set = {event_copy_error, event_copy_late, event_drain_timeout, event_swap_skipped, event_swap_done};
  assign sticky_clear = (write_enable & sel_status & cmd_strb[1]) ? cmd_wdata[12:8] : '0;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // HOLD_FULL and its enable
  // Both are on the free-running clock with their own enables, and a fill
  // stays out of sticky_set, so that the register file's gate opens in
  // exactly the cycles it did before.
  assign hold_full_clear = write_enable & sel_status & cmd_strb[1] & cmd_wdata[13];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      hold_full_enable <= 1'b0;
    end else begin
      hold_full <= (hold_full & !hold_full_clear) | (|hold_fill);
      if (write_enable && sel_irq_enable) begin
        hold_full_enable <= next_irq_enable[13];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(sticky & irq_enable) | (hold_full & hold_full_enable);
    end
  end

  // table commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_cmd_valid <= 1'b0;
      table_busy_q <= 1'b0;
      table_read_pending <= 1'b0;
    end else begin
      table_cmd_valid <= issue;
      table_busy_q <= table_busy;
      if (issue) begin
        table_read_pending <= command_op == TABLE_OP_READ;
      end else if (table_done) begin
        table_read_pending <= 1'b0;
      end
    end
  end

  assign table_done = table_read_pending & table_busy_q & !table_busy;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      table_cmd_op <= TABLE_OP_READ;
      table_cmd_table <= TABLE_REMAP;
      table_cmd_index <= '0;
      table_result <= '0;
    end else begin
      if (issue) begin
        table_cmd_op <= next_table_cmd[25:24];
        table_cmd_table <= next_table_cmd[17:16];
        table_cmd_index <= next_table_cmd[RANGE_W-1:0];
      end
      if (table_done) begin
        table_result <= table_rdata;
      end
    end
  end

  assign table_cmd_wdata = table_wdata;

  // read words
  for (genvar c = 0; c < CHANNELS; c++) begin : g_level
    assign level[c] = occ_filtered[c*FILTER_W +: FILTER_W];
  end

  assign low_words[OFFSET_ID[5:2]] = ID_VALUE;
  assign low_words[OFFSET_CTRL[5:2]] = word_ctrl;
  assign low_words[OFFSET_STATUS[5:2]] = word_status;
  assign low_words[OFFSET_IRQ_ENABLE[5:2]] = word_irq_enable;
  assign low_words[OFFSET_WINDOW[5:2]] = word_window;
  assign low_words[OFFSET_DIE[5:2]] = word_die;
  assign low_words[OFFSET_POOL_NEAR[5:2]] = word_pool_near;
  assign low_words[OFFSET_POOL_FAR[5:2]] = word_pool_far;
  assign low_words[OFFSET_EPOCH[5:2]] = cfg_epoch_len;
  assign low_words[OFFSET_HYSTERESIS[5:2]] = word_hysteresis;
  assign low_words[OFFSET_NEAR_THRESHOLD[5:2]] = word_near_threshold;
  assign low_words[OFFSET_DRAIN_TIMEOUT[5:2]] = word_drain_timeout;
  assign low_words[OFFSET_COPY_WAIT[5:2]] = cfg_copy_wait;

  for (genvar t = 0; t < 3; t++) begin : g_far_threshold_read
    assign low_words[OFFSET_FAR_THRESHOLD[5:2] + 4'(t)] = word_far_threshold[t];
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_class_read
    assign high_words[OFFSET_RATE[5:2] + 4'(c)] = word_rate[c];
    assign high_words[OFFSET_BURST[5:2] + 4'(c)] = word_burst[c];
  end

  // TABLE_CMD is write-only and 0x06C is a hole
  assign high_words[OFFSET_TABLE_CMD[5:2]] = '0;
  assign high_words[OFFSET_TABLE_WDATA[5:2]] = table_wdata;
  assign high_words[OFFSET_TABLE_RDATA[5:2]] = table_result;
  assign high_words[OFFSET_TABLE_HOLE[5:2]] = '0;
  assign high_words[OFFSET_LAST_SWAP[5:2]] = {{(16 - RANGE_W){1'b0}}, last_cold, {(16 - RANGE_W){1'b0}}, last_hot};
  assign high_words[OFFSET_SAMPLE_DROPS[5:2]] = sample_drops;
  assign high_words[OFFSET_INFLIGHT0[5:2]] = {4'd0, inflight[1*INFLIGHT_W +: INFLIGHT_W], 4'd0, inflight[0*INFLIGHT_W +: INFLIGHT_W]};
  assign high_words[OFFSET_INFLIGHT1[5:2]] = {4'd0, inflight[3*INFLIGHT_W +: INFLIGHT_W], 4'd0, inflight[2*INFLIGHT_W +: INFLIGHT_W]};

  // read pipeline
  // two 16-word muxes and two 16-level muxes in the first cycle, the group
  // select in the second, to keep each cycle to one wide mux. The first
  // stage needs no enable, because the reply edge always follows the decode
  // edge and the gate is open for both.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_low <= '0;
      read_high <= '0;
      level_low <= '0;
      level_high <= '0;
      error_q <= 1'b0;
    end else begin
      read_low <= low_words[cmd_addr[5:2]];
      read_high <= high_words[cmd_addr[5:2]];
      level_low <= level[{1'b0, cmd_addr[5:2]}];
      level_high <= level[{1'b1, cmd_addr[5:2]}];
      error_q <= access_error;
    end
  end

  always_comb begin
    case (cmd_addr[3:2])
      OFFSET_NEAR_SUM[3:2]: sum_word = {10'd0, near_sum};
      OFFSET_FAR_SUM[3:2]: sum_word = {10'd0, far_sum};
      OFFSET_THROTTLE[3:2]: sum_word = seam_throttle;
      default: sum_word = '0;
    endcase
  end

  always_comb begin
    case (cmd_addr[8:6])
      OFFSET_ID[8:6]: reply_word = read_low;
      OFFSET_RATE[8:6]: reply_word = read_high;
      OFFSET_NEAR_SUM[8:6]: reply_word = sum_word;
      OFFSET_LEVEL[8:6]: reply_word = {14'd0, level_low};
      default: reply_word = {14'd0, level_high};
    endcase
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bus_rdata <= '0;
      bus_error <= 1'b0;
    end else if (reply_valid) begin
      bus_rdata <= error_q ? 32'd0 : reply_word;
      bus_error <= error_q;
    end
  end

endmodule
