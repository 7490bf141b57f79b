module sbb_migration
  import sbb_pkg::*;
(
  input  logic clk,
  input  logic gclk,
  input  logic counter_clk,
  input  logic rst_n,
  output logic clk_en,
  output logic counter_clk_en,

  // configuration
  input  logic cfg_enable,
  input  logic run,
  input  logic cfg_migrate,
  input  logic [31:0] cfg_epoch_len,
  input  logic [16:0] cfg_hysteresis,
  input  logic [SUM_W-1:0] cfg_near_threshold,
  input  logic [23:0] cfg_drain_timeout,
  input  logic [31:0] cfg_copy_wait,
  input  logic cfg_die_id,
  input  logic [FRAME_W-1:0] cfg_near_base,
  input  logic [RANGE_W:0] cfg_near_count,
  input  logic [RANGE_W:0] cfg_near_end,
  input  logic [FRAME_W-1:0] cfg_far_base,
  input  logic [SUM_W-1:0] near_sum,

  // drain control
  output logic drain_active,
  output logic [RANGE_W-1:0] drain_range0,
  output logic [RANGE_W-1:0] drain_range1,
  output logic cur_gen,
  input  logic [4*INFLIGHT_W-1:0] inflight,
  output logic busy,

  // bank slots and remap maintenance
  output logic [1:0] slot_request,
  input  logic [1:0] slot_grant,
  output logic remap_read,
  output logic remap_write,
  output logic [ROW_W-1:0] remap_row,
  output logic [REMAP_ROW_W-1:0] remap_wdata,
  input  logic [REMAP_ROW_W-1:0] remap_rdata,

  // samples
  input  logic [1:0] sample_valid,
  input  logic [2*RANGE_W-1:0] sample_range,

  // copy engine
  output logic cpy_cmd_valid,
  input  logic cpy_cmd_ready,
  output logic cpy_cmd_swap,
  output logic cpy_cmd_src_die,
  output logic [FRAME_W-1:0] cpy_cmd_src_frame,
  output logic cpy_cmd_dst_die,
  output logic [FRAME_W-1:0] cpy_cmd_dst_frame,
  input  logic cpy_done_valid,
  input  logic cpy_done_error,

  // indirect table access
  input  logic table_cmd_valid,
  input  logic [1:0] table_cmd_op,
  input  logic [1:0] table_cmd_table,
  input  logic [RANGE_W-1:0] table_cmd_index,
  input  logic [31:0] table_cmd_wdata,
  output logic table_busy,
  output logic [31:0] table_rdata,

  // status
  output logic event_swap_done,
  output logic event_swap_skipped,
  output logic event_drain_timeout,
  output logic event_copy_late,
  output logic event_copy_error,
  output logic [RANGE_W-1:0] last_hot,
  output logic [RANGE_W-1:0] last_cold,
  output logic [31:0] sample_drops
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_SCAN,
    ST_SUM,
    ST_DECIDE,
    ST_DRAIN,
    ST_COPY,
    ST_FLIP
  } state_t;

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_REQUEST,
    JOB_RUN,
    JOB_FINISH,
    JOB_RELEASE
  } job_state_t;

  // row k of the scan is read at count 2k+2 and reaches the best registers
  // at count 2k+7. With eight ranges a row the crossing registers move the
  // read to 2k+3 and the row's two halves to 2k+9 and 2k+10.
  localparam logic [10:0] SCAN_LAST_LOAD = 11'd1023;
`ifdef SBB_WINDOW_8GB
  localparam logic [10:0] SCAN_END = 11'd1032;
`else
  localparam logic [10:0] SCAN_END = 11'd1030;
`endif
  localparam logic [9:0] INIT_LAST_STEP = 10'd1023;
`ifdef SBB_WINDOW_8GB
  // A row read at step 0 reaches the controller at READ_STEP and an owner
  // row reaches owner_q at OWNER_STEP, each through the crossing registers.
  localparam logic [9:0] JOB_LAST_STEP = 10'd6;
  localparam logic [9:0] READ_STEP = 10'd5;
  localparam logic [9:0] OWNER_STEP = 10'd3;
`else
  localparam logic [9:0] JOB_LAST_STEP = 10'd5;
  localparam logic [9:0] READ_STEP = 10'd3;
  localparam logic [9:0] OWNER_STEP = 10'd2;
`endif

  // epoch timer
  logic migrate_on;
  logic [31:0] epoch_left;
  logic epoch_tick;
  logic epoch_pending;

  // swap control
  state_t state;
  logic scan_start;
  logic [10:0] scan_count;
  logic [1:0] gen_idle;
  logic [1:0] gen_idle_next;
  logic [17:0] cold_limit;
  logic near_ok;
  logic swap_wanted;
  logic [23:0] drain_left;
  logic drain_settled;
  logic [31:0] copy_left;
  logic copy_late_sent;
  logic swap_start;
  logic copy_issue;
  logic copy_issue_next;
  logic command_valid_next;
  logic copy_done;
  logic error_q;
  logic port_valid_n;
  logic port_src_die_n;
  logic [FRAME_W-1:0] port_src_frame_n;
  logic port_dst_die_n;
  logic [FRAME_W-1:0] port_dst_frame_n;
  logic src_die;
  logic [FRAME_W-1:0] src_frame;
  logic dst_die;
  logic [FRAME_W-1:0] dst_frame;
  logic src_die_next;
  logic [FRAME_W-1:0] src_frame_next;
  logic dst_die_next;
  logic [FRAME_W-1:0] dst_frame_next;

  // ranking pipeline
  logic [1:0] counter_row_valid;
`ifdef SBB_WINDOW_8GB
  logic scan_half;
`endif
  logic [COUNT_ROW_W-1:0] counter_row0;
  logic [COUNT_ROW_W-1:0] counter_row1;

  logic sum_valid;
  logic [RANGE_W-3:0] sum_row;
  logic [16:0] sum_count [4];
  logic [3:0] sum_near;
  logic [FRAME_W-1:0] sum_frame [4];

  logic pair_valid;
  logic [RANGE_W-3:0] pair_row;
  logic [1:0] pair_hot_found;
  logic [16:0] pair_hot_count [2];
  logic [FRAME_W-1:0] pair_hot_frame [2];
  logic [1:0] pair_hot_right;
  logic [1:0] pair_cold_found;
  logic [16:0] pair_cold_count [2];
  logic [FRAME_W-1:0] pair_cold_frame [2];
  logic [1:0] pair_cold_right;

  logic row_valid;
  logic [RANGE_W-3:0] row_index;
  logic row_hot_found;
  logic [16:0] row_hot_count;
  logic [FRAME_W-1:0] row_hot_frame;
  logic [1:0] row_hot_slot;
  logic row_cold_found;
  logic [16:0] row_cold_count;
  logic [FRAME_W-1:0] row_cold_frame;
  logic [1:0] row_cold_slot;

  logic best_hot_found;
  logic [16:0] best_hot_count;
  logic [FRAME_W-1:0] best_hot_frame;
  logic [RANGE_W-1:0] best_hot_range;
  logic best_cold_found;
  logic [16:0] best_cold_count;
  logic [FRAME_W-1:0] best_cold_frame;
  logic [RANGE_W-1:0] best_cold_range;

  // table commands
`ifdef SBB_WINDOW_8GB
  logic cmd_cross_valid;
  logic [1:0] cmd_cross_op;
  logic [1:0] cmd_cross_table;
  logic [RANGE_W-1:0] cmd_cross_index;
  logic [31:0] cmd_cross_wdata;
  logic [31:0] table_word;
`endif
  logic cmd_pending;
  logic [1:0] cmd_op;
  logic [1:0] cmd_table;
  logic [RANGE_W-1:0] cmd_index;
  logic [31:0] cmd_wdata;
  logic cmd_noop;
  logic cmd_free;
  logic cmd_start;
  logic cmd_drop;

  // maintenance jobs
  job_state_t job_state;
  logic [9:0] job_step;
  logic job_flip;
  logic job_init;
  logic job_write;
  logic [1:0] job_table;
  logic flip_start;
  logic flip_done;
  logic job_done;
  logic job_holds;
`ifdef SBB_WINDOW_8GB
  logic job_go;
  logic counters_idle;
`endif
  logic step_run;
  logic flip_run;
  logic init_run;
  logic table_run;
  logic remap_run;
  logic count_run;
  logic owner_run;
  logic init_load;
  logic [ROW_W-1:0] hot_row;
  logic [ROW_W-1:0] cold_row;
  logic [ROW_W-1:0] cmd_row;
  logic [TABLE_SLOT_W-1:0] cmd_slot;
  logic [ENTRY_W-1:0] hot_entry;
  logic [ENTRY_W-1:0] cold_entry;
  logic [ENTRY_W-1:0] owner_entry;

  // remap maintenance outputs
  logic remap_read_next;
  logic remap_write_next;
  logic [ROW_W-1:0] remap_row_next;
  logic [REMAP_ROW_W-1:0] remap_wdata_next;
  logic [REMAP_ROW_W-1:0] remap_hot_base;
  logic [REMAP_ROW_W-1:0] remap_cold_base;
  logic [REMAP_ROW_W-1:0] remap_cmd_base;

  // counter operations
  logic counter_hold;
  logic [1:0] counter_busy;
  logic [1:0] op_valid;
  logic op_write;
  logic op_halve;
  logic [ROW_W-1:0] op_row;
  logic [COUNT_HALVES-1:0] op_mask;
  logic [COUNT_ROW_W-1:0] op_data;
  logic [1:0] op_valid_next;
  logic op_write_next;
  logic op_halve_next;
  logic [ROW_W-1:0] op_row_next;
  logic [COUNT_HALVES-1:0] op_mask_next;
  logic [COUNT_ROW_W-1:0] op_data_next;
`ifdef SBB_WINDOW_8GB
  logic [1:0] op_valid_bank;
  logic op_write_bank;
  logic op_halve_bank;
  logic [ROW_W-1:0] op_row_bank;
  logic [COUNT_HALVES-1:0] op_mask_bank;
  logic [COUNT_ROW_W-1:0] op_data_bank;
`endif

  // owner banks
  logic [1:0] owner_enable;
  logic owner_write;
  logic [7:0] owner_addr;
  logic [REMAP_ROW_W-1:0] owner_wdata;
  logic [1:0] owner_enable_next;
  logic owner_write_next;
  logic [7:0] owner_addr_next;
  logic [REMAP_ROW_W-1:0] owner_wdata_next;
  logic [REMAP_ROW_W-1:0] owner_rdata0;
  logic [REMAP_ROW_W-1:0] owner_rdata1;
  logic [REMAP_ROW_W-1:0] owner_q;
`ifdef SBB_WINDOW_8GB
  logic [1:0] owner_enable_bank;
  logic owner_write_bank;
  logic [7:0] owner_addr_bank;
  logic [REMAP_ROW_W-1:0] owner_wdata_bank;
`endif
  logic [RANGE_W-1:0] owner_index;

  // initialisation rows
  logic [FRAME_W-1:0] far_offset;
  logic [RANGE_W-1:0] init_index [ROW_SLOTS];
  logic [ROW_SLOTS-1:0] init_near;
  logic [FRAME_W-1:0] init_frame [ROW_SLOTS];
  logic [FRAME_W-1:0] init_owned [ROW_SLOTS];
  logic [ROW_SLOTS-1:0] init_in_pool;
  logic [REMAP_ROW_W-1:0] init_remap;
  logic [COUNT_ROW_W-1:0] init_count;
  logic [REMAP_ROW_W-1:0] init_owner;

  logic event_any;

  function automatic logic [ENTRY_W-1:0] entry_of(input logic [REMAP_ROW_W-1:0] row, input logic [TABLE_SLOT_W-1:0] slot);
    entry_of = row[{slot, 4'b0000} +: ENTRY_W];
  endfunction

  // The slot is chosen per field rather than by a variable part-select
  // write, which one flattening reader of the RTL took as writing zero.
  function automatic logic [REMAP_ROW_W-1:0] put_entry(input logic [REMAP_ROW_W-1:0] row, input logic [TABLE_SLOT_W-1:0] slot, input logic [ENTRY_W-1:0] entry);
    for (int field = 0; field < ROW_SLOTS; field++) begin
      put_entry[16*field +: 16] = (slot == TABLE_SLOT_W'(field)) ? entry : row[16*field +: 16];
    end
  endfunction

  // epoch timer, on the free clock
  assign migrate_on = cfg_enable & cfg_migrate & run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_left <= '0;
      epoch_tick <= 1'b0;
    end else if (!migrate_on) begin
      epoch_left <= cfg_epoch_len;
      epoch_tick <= 1'b0;
    end else if (epoch_left <= 32'd1) begin
      epoch_left <= cfg_epoch_len;
      epoch_tick <= 1'b1;
    end else if (epoch_left > cfg_epoch_len) begin
      epoch_left <= cfg_epoch_len;
      epoch_tick <= 1'b0;
    end else begin
      epoch_left <= epoch_left - 32'd1;
      epoch_tick <= 1'b0;
    end
  end

  // clock enables
  assign event_any = event_swap_done | event_swap_skipped | event_drain_timeout | event_copy_late | event_copy_error;
`ifdef SBB_WINDOW_8GB
  assign busy = (state != ST_IDLE) | (job_state != JOB_IDLE) | cmd_pending | cmd_cross_valid;
`else
  assign busy = (state != ST_IDLE) | (job_state != JOB_IDLE) | cmd_pending;
`endif
  assign clk_en = !rst_n | busy | epoch_tick | epoch_pending | table_cmd_valid | event_any;
  assign counter_hold = (state == ST_SCAN) | job_holds;
  assign counter_clk_en = !rst_n | (|sample_valid) | (|counter_busy) | counter_hold;

  // access counters
`ifdef SBB_WINDOW_8GB
  sbb_access_counter u_counter0 (
    .clk          (counter_clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid[0]),
    .sample_range (sample_range[0 +: RANGE_W]),
    .hold         (counter_hold),
    .op_valid     (op_valid_bank[0]),
    .op_write     (op_write_bank),
    .op_halve     (op_halve_bank),
    .op_row       (op_row_bank),
    .op_mask      (op_mask_bank),
    .op_data      (op_data_bank),
    .row_valid    (counter_row_valid[0]),
    .row_data     (counter_row0),
    .busy         (counter_busy[0]),
    .drops        (sample_drops[15:0])
  );

  sbb_access_counter u_counter1 (
    .clk          (counter_clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid[1]),
    .sample_range (sample_range[RANGE_W +: RANGE_W]),
    .hold         (counter_hold),
    .op_valid     (op_valid_bank[1]),
    .op_write     (op_write_bank),
    .op_halve     (op_halve_bank),
    .op_row       (op_row_bank),
    .op_mask      (op_mask_bank),
    .op_data      (op_data_bank),
    .row_valid    (counter_row_valid[1]),
    .row_data     (counter_row1),
    .busy         (counter_busy[1]),
    .drops        (sample_drops[31:16])
  );

  // owner banks
  sbb_sram_256x128 u_owner0 (
    .clk    (gclk),
    .enable (owner_enable_bank[0]),
    .write  (owner_write_bank),
    .addr   (owner_addr_bank),
    .wdata  (owner_wdata_bank),
    .rdata  (owner_rdata0)
  );

  sbb_sram_256x128 u_owner1 (
    .clk    (gclk),
    .enable (owner_enable_bank[1]),
    .write  (owner_write_bank),
    .addr   (owner_addr_bank),
    .wdata  (owner_wdata_bank),
    .rdata  (owner_rdata1)
  );
`else
  sbb_access_counter u_counter0 (
    .clk          (counter_clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid[0]),
    .sample_range (sample_range[0 +: RANGE_W]),
    .hold         (counter_hold),
    .op_valid     (op_valid[0]),
    .op_write     (op_write),
    .op_halve     (op_halve),
    .op_row       (op_row),
    .op_mask      (op_mask),
    .op_data      (op_data),
    .row_valid    (counter_row_valid[0]),
    .row_data     (counter_row0),
    .busy         (counter_busy[0]),
    .drops        (sample_drops[15:0])
  );

  sbb_access_counter u_counter1 (
    .clk          (counter_clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid[1]),
    .sample_range (sample_range[RANGE_W +: RANGE_W]),
    .hold         (counter_hold),
    .op_valid     (op_valid[1]),
    .op_write     (op_write),
    .op_halve     (op_halve),
    .op_row       (op_row),
    .op_mask      (op_mask),
    .op_data      (op_data),
    .row_valid    (counter_row_valid[1]),
    .row_data     (counter_row1),
    .busy         (counter_busy[1]),
    .drops        (sample_drops[31:16])
  );

  // owner banks
  sbb_sram_256x64 u_owner0 (
    .clk    (gclk),
    .enable (owner_enable[0]),
    .write  (owner_write),
    .addr   (owner_addr),
    .wdata  (owner_wdata),
    .rdata  (owner_rdata0)
  );

  sbb_sram_256x64 u_owner1 (
    .clk    (gclk),
    .enable (owner_enable[1]),
    .write  (owner_write),
    .addr   (owner_addr),
    .wdata  (owner_wdata),
    .rdata  (owner_rdata1)
  );
`endif

  // generation counts
  // Sampled a cycle late. The generation being checked only counts down
  // after the flip, so a late zero is still a true zero.
  assign gen_idle_next[0] = (inflight[0*INFLIGHT_W +: INFLIGHT_W] == '0) & (inflight[2*INFLIGHT_W +: INFLIGHT_W] == '0);
  assign gen_idle_next[1] = (inflight[1*INFLIGHT_W +: INFLIGHT_W] == '0) & (inflight[3*INFLIGHT_W +: INFLIGHT_W] == '0);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      gen_idle <= 2'b00;
    end else begin
      gen_idle <= gen_idle_next;
    end
  end


  // ranking pipeline
  // Stage one adds the two replicas' counts, the next two pick the hottest
  // far and coldest near range of the row, the last keeps the best so far.
  // Only a strictly better count replaces a candidate, so the lower range
  // index wins a tie.
`ifdef SBB_WINDOW_8GB
  // A row of eight ranges is ranked as two halves of four, the lower half in
  // the cycle the row arrives and the upper half, which the counters then
  // move into the lower words, in the next. Lower indices are ranked first,
  // so ties still go to the lower index.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      scan_half <= 1'b0;
      sum_valid <= 1'b0;
      pair_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      scan_half <= (state == ST_SCAN) & (&counter_row_valid);
      sum_valid <= (state == ST_SCAN) & ((&counter_row_valid) | scan_half);
      pair_valid <= sum_valid;
      row_valid <= pair_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if ((state == ST_SCAN) && ((&counter_row_valid) || scan_half)) begin
      sum_row <= {ROW_W'(scan_count[10:1] - 10'd3), scan_half};
      for (int slot = 0; slot < 4; slot++) begin
        sum_count[slot] <= {1'b0, counter_row0[32*slot +: COUNT_W]} + {1'b0, counter_row1[32*slot +: COUNT_W]};
        sum_near[slot] <= counter_row0[32*slot + WORD_NEAR];
        sum_frame[slot] <= counter_row0[32*slot + WORD_NEAR + 1 +: FRAME_W];
      end
    end
  end
`else
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      pair_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      sum_valid <= (state == ST_SCAN) & (&counter_row_valid);
      pair_valid <= sum_valid;
      row_valid <= pair_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if ((state == ST_SCAN) && (&counter_row_valid)) begin
      sum_row <= ROW_W'(scan_count[10:1] - 10'd2);
      for (int slot = 0; slot < 4; slot++) begin
        sum_count[slot] <= {1'b0, counter_row0[32*slot +: COUNT_W]} + {1'b0, counter_row1[32*slot +: COUNT_W]};
        sum_near[slot] <= counter_row0[32*slot + WORD_NEAR];
        sum_frame[slot] <= counter_row0[32*slot + WORD_NEAR + 1 +: FRAME_W];
      end
    end
  end
`endif

  always_ff @(posedge gclk) begin
    if (sum_valid) begin
      pair_row <= sum_row;
      for (int pair = 0; pair < 2; pair++) begin
        if (!sum_near[2*pair+1] && (sum_near[2*pair] || sum_count[2*pair+1] > sum_count[2*pair])) begin
          pair_hot_count[pair] <= sum_count[2*pair+1];
          pair_hot_frame[pair] <= sum_frame[2*pair+1];
          pair_hot_right[pair] <= 1'b1;
        end else begin
          pair_hot_count[pair] <= sum_count[2*pair];
          pair_hot_frame[pair] <= sum_frame[2*pair];
          pair_hot_right[pair] <= 1'b0;
        end
        pair_hot_found[pair] <= !sum_near[2*pair] | !sum_near[2*pair+1];
        if (sum_near[2*pair+1] && (!sum_near[2*pair] || sum_count[2*pair+1] < sum_count[2*pair])) begin
          pair_cold_count[pair] <= sum_count[2*pair+1];
          pair_cold_frame[pair] <= sum_frame[2*pair+1];
          pair_cold_right[pair] <= 1'b1;
        end else begin
          pair_cold_count[pair] <= sum_count[2*pair];
          pair_cold_frame[pair] <= sum_frame[2*pair];
          pair_cold_right[pair] <= 1'b0;
        end
        pair_cold_found[pair] <= sum_near[2*pair] | sum_near[2*pair+1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (pair_valid) begin
      row_index <= pair_row;
      if (pair_hot_found[1] && (!pair_hot_found[0] || pair_hot_count[1] > pair_hot_count[0])) begin
        row_hot_count <= pair_hot_count[1];
        row_hot_frame <= pair_hot_frame[1];
        row_hot_slot <= {1'b1, pair_hot_right[1]};
      end else begin
        row_hot_count <= pair_hot_count[0];
        row_hot_frame <= pair_hot_frame[0];
        row_hot_slot <= {1'b0, pair_hot_right[0]};
      end
      row_hot_found <= |pair_hot_found;
      if (pair_cold_found[1] && (!pair_cold_found[0] || pair_cold_count[1] < pair_cold_count[0])) begin
        row_cold_count <= pair_cold_count[1];
        row_cold_frame <= pair_cold_frame[1];
        row_cold_slot <= {1'b1, pair_cold_right[1]};
      end else begin
        row_cold_count <= pair_cold_count[0];
        row_cold_frame <= pair_cold_frame[0];
        row_cold_slot <= {1'b0, pair_cold_right[0]};
      end
      row_cold_found <= |pair_cold_found;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || scan_start) begin
      best_hot_found <= 1'b0;
      best_cold_found <= 1'b0;
    end else if (row_valid) begin
      if (row_hot_found && (!best_hot_found || row_hot_count > best_hot_count)) begin
        best_hot_found <= 1'b1;
      end
      if (row_cold_found && (!best_cold_found || row_cold_count < best_cold_count)) begin
        best_cold_found <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (row_valid) begin
      if (row_hot_found && (!best_hot_found || row_hot_count > best_hot_count)) begin
        best_hot_count <= row_hot_count;
        best_hot_frame <= row_hot_frame;
        best_hot_range <= {row_index, row_hot_slot};
      end
      if (row_cold_found && (!best_cold_found || row_cold_count < best_cold_count)) begin
        best_cold_count <= row_cold_count;
        best_cold_frame <= row_cold_frame;
        best_cold_range <= {row_index, row_cold_slot};
      end
    end
  end

  // swap decision, split so that the add and each compare have a cycle
  always_ff @(posedge gclk) begin
    if (state == ST_SUM) begin
      cold_limit <= {1'b0, best_cold_count} + {1'b0, cfg_hysteresis};
      near_ok <= near_sum < cfg_near_threshold;
    end
  end

  assign swap_wanted = migrate_on & best_hot_found & best_cold_found & near_ok & ({1'b0, best_hot_count} > cold_limit);
  assign scan_start = (state == ST_IDLE) & epoch_pending & migrate_on & (job_state == JOB_IDLE) & !cmd_pending;
  assign swap_start = (state == ST_DECIDE) & swap_wanted & gen_idle[!cur_gen];

  // copy command
  assign src_die_next = swap_start ? !cfg_die_id : src_die;
  assign src_frame_next = swap_start ? best_hot_frame : src_frame;
  assign dst_die_next = swap_start ? cfg_die_id : dst_die;
  assign dst_frame_next = swap_start ? best_cold_frame : dst_frame;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      src_die <= 1'b0;
      src_frame <= '0;
      dst_die <= 1'b0;
      dst_frame <= '0;
    end else begin
      src_die <= src_die_next;
      src_frame <= src_frame_next;
      dst_die <= dst_die_next;
      dst_frame <= dst_frame_next;
    end
  end

  // copy command ports
  // Each port register drives only its pin and loads from the next value of
  // the swap sequence's copy, and cpy_cmd_ready reaches only the valid and
  // completion flops, so all of them are placed at the copy engine's edge.
  // The port registers hold the complement because the kit's flops have
  // only an inverted output, which then drives the pin with no inverter.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      port_valid_n <= 1'b1;
      port_src_die_n <= 1'b1;
      port_src_frame_n <= '1;
      port_dst_die_n <= 1'b1;
      port_dst_frame_n <= '1;
    end else begin
      port_valid_n <= !command_valid_next;
      port_src_die_n <= !src_die_next;
      port_src_frame_n <= ~src_frame_next;
      port_dst_die_n <= !dst_die_next;
      port_dst_frame_n <= ~dst_frame_next;
    end
  end

  assign cpy_cmd_valid = !port_valid_n;
  assign cpy_cmd_src_die = !port_src_die_n;
  assign cpy_cmd_src_frame = ~port_src_frame_n;
  assign cpy_cmd_dst_die = !port_dst_die_n;
  assign cpy_cmd_dst_frame = ~port_dst_frame_n;

  // copy_issue equals the exit test of the ST_DRAIN arm below, set a cycle
  // early from a drain cycle that stays and the next generation counts. A
  // change to that arm must be made here as well.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      copy_issue <= 1'b0;
    end else begin
      copy_issue <= copy_issue_next;
    end
  end

  assign copy_issue_next = (state == ST_DRAIN) & !(drain_settled & gen_idle[!cur_gen]) & (drain_left != '0) & gen_idle_next[!cur_gen];
  assign command_valid_next = copy_issue | (cpy_cmd_valid & !cpy_cmd_ready);

  // The flag is compared with the arm's test alone, because reset may
  // override the arm in a cycle in which the flag is set. An edge is checked
  // only after an edge with a known reset level, so a random or unknown start
  // state is never judged.
  copy_issue_is_exit: assert property (
    @(posedge gclk) !$isunknown(rst_n) |=> copy_issue == ((state == ST_DRAIN) && drain_settled && gen_idle[!cur_gen])
  );

  // completion
  // copy_done is a completion seen once the command has been taken. The
  // flops have no reset, so each input goes straight to its flop, and they
  // are read only in ST_COPY, long after reset.
  always_ff @(posedge gclk) begin
    copy_done <= cpy_done_valid & !command_valid_next;
    error_q <= cpy_done_error;
  end

  // swap sequence
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      scan_count <= '0;
      epoch_pending <= 1'b0;
      drain_active <= 1'b0;
      drain_range0 <= '0;
      drain_range1 <= '0;
      cur_gen <= 1'b0;
      last_hot <= '0;
      last_cold <= '0;
      drain_left <= '0;
      drain_settled <= 1'b0;
      copy_left <= '0;
      copy_late_sent <= 1'b0;
      event_swap_done <= 1'b0;
      event_swap_skipped <= 1'b0;
      event_drain_timeout <= 1'b0;
      event_copy_late <= 1'b0;
      event_copy_error <= 1'b0;
    end else begin
      event_swap_done <= 1'b0;
      event_swap_skipped <= 1'b0;
      event_drain_timeout <= 1'b0;
      event_copy_late <= 1'b0;
      event_copy_error <= 1'b0;

      // an epoch that ends while busy waits here
      if (!migrate_on || scan_start) begin
        epoch_pending <= 1'b0;
      end else if (epoch_tick) begin
        epoch_pending <= 1'b1;
      end

      case (state)
        ST_IDLE: begin
          scan_count <= '0;
          if (scan_start) begin
            state <= ST_SCAN;
          end
        end

        ST_SCAN: begin
          scan_count <= scan_count + 1'b1;
          if (scan_count == SCAN_END) begin
            state <= ST_SUM;
          end
        end

        ST_SUM: begin
          state <= ST_DECIDE;
        end

        // skip, or flip the generation and start the drain
        ST_DECIDE: begin
          if (swap_wanted && !gen_idle[!cur_gen]) begin
            event_swap_skipped <= 1'b1;
            state <= ST_IDLE;
          end else if (swap_wanted) begin
            drain_active <= 1'b1;
            drain_range0 <= best_hot_range;
            drain_range1 <= best_cold_range;
            cur_gen <= !cur_gen;
            last_hot <= best_hot_range;
            last_cold <= best_cold_range;
            drain_left <= cfg_drain_timeout;
            drain_settled <= 1'b0;
            state <= ST_DRAIN;
          end else begin
            state <= ST_IDLE;
          end
        end

        // the first cycle's zero flag predates the flip and is not used
        ST_DRAIN: begin
          drain_settled <= 1'b1;
          if (drain_settled && gen_idle[!cur_gen]) begin
            copy_left <= cfg_copy_wait;
            copy_late_sent <= 1'b0;
            state <= ST_COPY;
          end else if (drain_left == '0) begin
            drain_active <= 1'b0;
            event_drain_timeout <= 1'b1;
            state <= ST_IDLE;
          end else begin
            drain_left <= drain_left - 1'b1;
          end
        end

        // copy command and completion
        ST_COPY: begin
          if (copy_done && error_q) begin
            drain_active <= 1'b0;
            event_copy_error <= 1'b1;
            state <= ST_IDLE;
          end else if (copy_done) begin
            state <= ST_FLIP;
          end else if (!copy_late_sent && copy_left == '0) begin
            event_copy_late <= 1'b1;
            copy_late_sent <= 1'b1;
          end else if (!copy_late_sent) begin
            copy_left <= copy_left - 1'b1;
          end
        end

        // flip written, ranges released
        ST_FLIP: begin
          if (flip_done) begin
            drain_active <= 1'b0;
            event_swap_done <= 1'b1;
            state <= ST_IDLE;
          end
        end

        default: state <= ST_IDLE;
      endcase
    end
  end

  assign cpy_cmd_swap = 1'b1;

  // table commands
  assign cmd_noop = (cmd_op == 2'd3) | ((cmd_op == TABLE_OP_INIT) & run);
  assign cmd_free = (job_state == JOB_IDLE) & cmd_pending & (state != ST_FLIP) & (state != ST_SCAN);
  assign cmd_start = cmd_free & !cmd_noop;
  assign cmd_drop = cmd_free & cmd_noop;

`ifdef SBB_WINDOW_8GB
  // The command and its data cross from the register file through one
  // register. TABLE_BUSY covers that cycle, so no second command can be
  // issued behind it.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cmd_cross_valid <= 1'b0;
    end else begin
      cmd_cross_valid <= table_cmd_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (table_cmd_valid) begin
      cmd_cross_op <= table_cmd_op;
      cmd_cross_table <= table_cmd_table;
      cmd_cross_index <= table_cmd_index;
      cmd_cross_wdata <= table_cmd_wdata;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cmd_pending <= 1'b0;
    end else if (cmd_cross_valid && !cmd_pending) begin
      cmd_pending <= 1'b1;
    end else if (cmd_drop || (job_done && !job_flip)) begin
      cmd_pending <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (cmd_cross_valid && !cmd_pending) begin
      cmd_op <= cmd_cross_op;
      cmd_table <= cmd_cross_table;
      cmd_index <= cmd_cross_index;
      cmd_wdata <= cmd_cross_wdata;
    end
  end

  assign table_busy = cmd_pending | cmd_cross_valid;
`else
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cmd_pending <= 1'b0;
    end else if (table_cmd_valid && !cmd_pending) begin
      cmd_pending <= 1'b1;
    end else if (cmd_drop || (job_done && !job_flip)) begin
      cmd_pending <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (table_cmd_valid && !cmd_pending) begin
      cmd_op <= table_cmd_op;
      cmd_table <= table_cmd_table;
      cmd_index <= table_cmd_index;
      cmd_wdata <= table_cmd_wdata;
    end
  end

  assign table_busy = cmd_pending;
`endif

  // maintenance jobs: flip, table read and write, initialisation
  // Every job holds both bank slots, so jobs are serialised and no lookup
  // meets a half-written row. The counters are held from the request on.
  // The first operation is loaded in the first run cycle at the earliest,
  // so samples are off the banks for two cycles before it.
  assign flip_start = (job_state == JOB_IDLE) & (state == ST_FLIP);
  assign flip_done = job_done & job_flip;
  assign job_holds = (job_state == JOB_REQUEST) | (job_state == JOB_RUN) | (job_state == JOB_FINISH);
`ifdef SBB_WINDOW_8GB
  // The request reaches the ports through one register, as the bank
  // accesses do, and the grants come back through one more. Step 0 runs in
  // the cycle in which both grants are seen, and the request falls in the
  // cycle in which the counters are found idle. A port's grant falls at the
  // edge after its request does, so both grants are low from the second
  // release cycle on, while the returned copies still show them high.
  assign counters_idle = (counter_busy == 2'b00) & (op_valid_bank == 2'b00);
  assign job_go = (job_state == JOB_REQUEST) & (slot_grant == 2'b11);
  assign job_done = (job_state == JOB_RELEASE) & job_step[0];
  assign slot_request = {2{job_holds & !((job_state == JOB_FINISH) & counters_idle)}};
`else
  assign job_done = (job_state == JOB_RELEASE) & (slot_grant == 2'b00);
  assign slot_request = {2{job_holds}};
`endif

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      job_state <= JOB_IDLE;
      job_step <= '0;
      job_flip <= 1'b0;
      job_init <= 1'b0;
      job_write <= 1'b0;
      job_table <= TABLE_REMAP;
    end else begin
      case (job_state)
        JOB_IDLE: begin
          job_step <= '0;
          if (flip_start) begin
            job_flip <= 1'b1;
            job_init <= 1'b0;
            job_write <= 1'b1;
            job_state <= JOB_REQUEST;
          end else if (cmd_start) begin
            job_flip <= 1'b0;
            job_init <= cmd_op == TABLE_OP_INIT;
            job_write <= cmd_op == TABLE_OP_WRITE;
            job_table <= cmd_table;
            job_state <= JOB_REQUEST;
          end
        end

        JOB_REQUEST: begin
          if (slot_grant == 2'b11) begin
`ifdef SBB_WINDOW_8GB
            job_step <= 10'd1;
`endif
            job_state <= JOB_RUN;
          end
        end

        JOB_RUN: begin
          job_step <= job_step + 1'b1;
          if (job_step == (job_init ? INIT_LAST_STEP : JOB_LAST_STEP)) begin
            job_state <= JOB_FINISH;
          end
        end

        // posted count writes must reach their banks before samples resume
`ifdef SBB_WINDOW_8GB
        JOB_FINISH: begin
          job_step <= '0;
          if (counters_idle) begin
            job_state <= JOB_RELEASE;
          end
        end

        JOB_RELEASE: begin
          job_step <= job_step + 1'b1;
          if (job_done) begin
            job_state <= JOB_IDLE;
          end
        end
`else
        JOB_FINISH: begin
          if (counter_busy == 2'b00) begin
            job_state <= JOB_RELEASE;
          end
        end

        JOB_RELEASE: begin
          if (slot_grant == 2'b00) begin
            job_state <= JOB_IDLE;
          end
        end
`endif

        default: job_state <= JOB_IDLE;
      endcase
    end
  end

  // job decode
`ifdef SBB_WINDOW_8GB
  assign step_run = (job_state == JOB_RUN) | job_go;
`else
  assign step_run = job_state == JOB_RUN;
`endif
  assign flip_run = step_run & job_flip;
  assign init_run = step_run & job_init;
  assign table_run = step_run & !job_flip & !job_init;
  assign remap_run = table_run & (job_table == TABLE_REMAP);
  assign count_run = table_run & ((job_table == TABLE_COUNT0) | (job_table == TABLE_COUNT1));
  assign owner_run = table_run & (job_table == TABLE_OWNER);
  assign init_load = init_run & !job_step[0];

  assign hot_row = drain_range0[RANGE_W-1:TABLE_SLOT_W];
  assign cold_row = drain_range1[RANGE_W-1:TABLE_SLOT_W];
  assign cmd_row = cmd_index[RANGE_W-1:TABLE_SLOT_W];
  assign cmd_slot = cmd_index[TABLE_SLOT_W-1:0];
  assign hot_entry = {1'b1, dst_die, {(ENTRY_W - 2 - FRAME_W){1'b0}}, dst_frame};
  assign cold_entry = {1'b1, src_die, {(ENTRY_W - 2 - FRAME_W){1'b0}}, src_frame};
  assign owner_entry = {1'b1, {(ENTRY_W - 1 - RANGE_W){1'b0}}, drain_range0};
  assign owner_index = job_flip ? dst_frame : cmd_index;

  // initialisation rows: near pool first, then far pool
  always_ff @(posedge gclk) begin
    far_offset <= cfg_far_base - cfg_near_count[FRAME_W-1:0];
  end

  always_comb begin
    for (int slot = 0; slot < ROW_SLOTS; slot++) begin
      init_index[slot] = {job_step[9:1], TABLE_SLOT_W'(slot)};
      init_near[slot] = {1'b0, init_index[slot]} < cfg_near_count;
      if (init_near[slot]) begin
        init_frame[slot] = cfg_near_base + init_index[slot];
      end else begin
        init_frame[slot] = far_offset + init_index[slot];
      end
      init_owned[slot] = init_index[slot] - cfg_near_base;
      // The owner index minus the base, taken modulo the table size, is
      // below the count. The compare of the index plus the table size covers
      // a pool that wraps.
      init_in_pool[slot] = cfg_near_count[RANGE_W] | ({1'b1, init_index[slot]} < cfg_near_end)
                         | ((init_index[slot] >= cfg_near_base) & ({1'b0, init_index[slot]} < cfg_near_end));
      init_remap[16*slot +: 16] = {1'b1, init_near[slot] ? cfg_die_id : !cfg_die_id, {(ENTRY_W - 2 - FRAME_W){1'b0}}, init_frame[slot]};
      init_count[32*slot +: 32] = {{(COUNT_WORD_W - 17 - FRAME_W){1'b0}}, init_frame[slot], init_near[slot], 16'h0000};
      if (init_in_pool[slot]) begin
        init_owner[16*slot +: 16] = {1'b1, {(ENTRY_W - 1 - RANGE_W){1'b0}}, init_owned[slot]};
      end else begin
        init_owner[16*slot +: 16] = 16'h0000;
      end
    end
  end

  // remap rows
  // remap_wdata doubles as the one-row forwarding register: a row read
  // before the write of the same row lands takes the written data.
  assign remap_hot_base = (remap_write && remap_row == hot_row) ? remap_wdata : remap_rdata;
  assign remap_cold_base = (remap_write && remap_row == cold_row) ? remap_wdata : remap_rdata;
  assign remap_cmd_base = (remap_write && remap_row == cmd_row) ? remap_wdata : remap_rdata;

  always_comb begin
    remap_read_next = 1'b0;
    remap_write_next = 1'b0;
    remap_row_next = remap_row;
    remap_wdata_next = remap_wdata;
    if (flip_run && job_step == 10'd0) begin
      remap_read_next = 1'b1;
      remap_row_next = hot_row;
    end
    if (flip_run && job_step == 10'd1) begin
      remap_read_next = 1'b1;
      remap_row_next = cold_row;
    end
    if (flip_run && job_step == READ_STEP) begin
      remap_write_next = 1'b1;
      remap_row_next = hot_row;
      remap_wdata_next = put_entry(remap_hot_base, drain_range0[TABLE_SLOT_W-1:0], hot_entry);
    end
    if (flip_run && job_step == READ_STEP + 10'd1) begin
      remap_write_next = 1'b1;
      remap_row_next = cold_row;
      remap_wdata_next = put_entry(remap_cold_base, drain_range1[TABLE_SLOT_W-1:0], cold_entry);
    end
    if (remap_run && job_step == 10'd0) begin
      remap_read_next = 1'b1;
      remap_row_next = cmd_row;
    end
    if (remap_run && job_write && job_step == READ_STEP) begin
      remap_write_next = 1'b1;
      remap_row_next = cmd_row;
      remap_wdata_next = put_entry(remap_cmd_base, cmd_slot, cmd_wdata[ENTRY_W-1:0]);
    end
    // An init job excludes every other arm here and in the two blocks below,
    // so its rows are tested last and pass through one mux only.
    if (init_load) begin
      remap_write_next = 1'b1;
      remap_row_next = job_step[9:1];
      remap_wdata_next = init_remap;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      remap_read <= 1'b0;
      remap_write <= 1'b0;
    end else begin
      remap_read <= remap_read_next;
      remap_write <= remap_write_next;
    end
  end

  always_ff @(posedge gclk) begin
    remap_row <= remap_row_next;
    remap_wdata <= remap_wdata_next;
  end

  // counter operations, both replicas in step except for a table access
  always_comb begin
    op_valid_next = 2'b00;
    op_write_next = op_write;
    op_halve_next = op_halve;
    op_row_next = op_row;
    op_mask_next = op_mask;
    op_data_next = op_data;
    if (state == ST_SCAN && scan_count[0] && scan_count <= SCAN_LAST_LOAD) begin
      op_valid_next = 2'b11;
      op_write_next = 1'b1;
      op_halve_next = 1'b1;
      op_row_next = scan_count[9:1];
    end
    if (flip_run && job_step == 10'd0) begin
      op_valid_next = 2'b11;
      op_write_next = 1'b1;
      op_halve_next = 1'b0;
      op_row_next = hot_row;
      op_mask_next = COUNT_HALVES'(2) << {drain_range0[TABLE_SLOT_W-1:0], 1'b0};
      op_data_next = {ROW_SLOTS{{(COUNT_WORD_W - 17 - FRAME_W){1'b0}}, dst_frame, 1'b1, 16'h0000}};
    end
    if (flip_run && job_step == 10'd2) begin
      op_valid_next = 2'b11;
      op_write_next = 1'b1;
      op_halve_next = 1'b0;
      op_row_next = cold_row;
      op_mask_next = COUNT_HALVES'(2) << {drain_range1[TABLE_SLOT_W-1:0], 1'b0};
      op_data_next = {ROW_SLOTS{{(COUNT_WORD_W - 17 - FRAME_W){1'b0}}, src_frame, 1'b0, 16'h0000}};
    end
    if (count_run && job_step == 10'd0) begin
      op_valid_next = (job_table == TABLE_COUNT1) ? 2'b10 : 2'b01;
      op_write_next = job_write;
      op_halve_next = 1'b0;
      op_row_next = cmd_row;
      op_mask_next = COUNT_HALVES'(3) << {cmd_slot, 1'b0};
      op_data_next = {ROW_SLOTS{cmd_wdata}};
    end
    if (init_load) begin
      op_valid_next = 2'b11;
      op_write_next = 1'b1;
      op_halve_next = 1'b0;
      op_row_next = job_step[9:1];
      op_mask_next = '1;
      op_data_next = init_count;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      op_valid <= 2'b00;
    end else begin
      op_valid <= op_valid_next;
    end
  end

  always_ff @(posedge gclk) begin
    op_write <= op_write_next;
    op_halve <= op_halve_next;
    op_row <= op_row_next;
    op_mask <= op_mask_next;
    op_data <= op_data_next;
  end

`ifdef SBB_WINDOW_8GB
  // counter operations cross to the count banks through one register
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      op_valid_bank <= 2'b00;
    end else begin
      op_valid_bank <= op_valid;
    end
  end

  always_ff @(posedge gclk) begin
    op_write_bank <= op_write;
    op_halve_bank <= op_halve;
    op_row_bank <= op_row;
    op_mask_bank <= op_mask;
    op_data_bank <= op_data;
  end
`endif

  // owner rows
  always_comb begin
    owner_enable_next = 2'b00;
    owner_write_next = 1'b0;
    owner_addr_next = owner_addr;
    owner_wdata_next = owner_wdata;
    if ((flip_run || owner_run) && job_step == 10'd0) begin
      owner_enable_next = owner_index[RANGE_W-1] ? 2'b10 : 2'b01;
      owner_addr_next = owner_index[RANGE_W-2:TABLE_SLOT_W];
    end
    if (flip_run && job_step == READ_STEP) begin
      owner_enable_next = owner_index[RANGE_W-1] ? 2'b10 : 2'b01;
      owner_write_next = 1'b1;
      owner_addr_next = owner_index[RANGE_W-2:TABLE_SLOT_W];
      owner_wdata_next = put_entry(owner_q, owner_index[TABLE_SLOT_W-1:0], owner_entry);
    end
    if (owner_run && job_write && job_step == READ_STEP) begin
      owner_enable_next = owner_index[RANGE_W-1] ? 2'b10 : 2'b01;
      owner_write_next = 1'b1;
      owner_addr_next = owner_index[RANGE_W-2:TABLE_SLOT_W];
      owner_wdata_next = put_entry(owner_q, owner_index[TABLE_SLOT_W-1:0], cmd_wdata[ENTRY_W-1:0]);
    end
    if (init_load) begin
      owner_enable_next = job_step[9] ? 2'b10 : 2'b01;
      owner_write_next = 1'b1;
      owner_addr_next = job_step[8:1];
      owner_wdata_next = init_owner;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      owner_enable <= 2'b00;
      owner_write <= 1'b0;
    end else begin
      owner_enable <= owner_enable_next;
      owner_write <= owner_write_next;
    end
  end

`ifdef SBB_WINDOW_8GB
  // owner accesses cross to the owner banks through one register
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      owner_enable_bank <= 2'b00;
      owner_write_bank <= 1'b0;
    end else begin
      owner_enable_bank <= owner_enable;
      owner_write_bank <= owner_write;
    end
  end

  always_ff @(posedge gclk) begin
    owner_addr_bank <= owner_addr;
    owner_wdata_bank <= owner_wdata;
  end
`endif

  always_ff @(posedge gclk) begin
    owner_addr <= owner_addr_next;
    owner_wdata <= owner_wdata_next;
    if ((flip_run || owner_run) && job_step == OWNER_STEP) begin
      owner_q <= owner_index[RANGE_W-1] ? owner_rdata1 : owner_rdata0;
    end
  end

  // table read result
`ifdef SBB_WINDOW_8GB
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      table_word <= '0;
    end else if (table_run && !job_write && job_step == READ_STEP) begin
      case (job_table)
        TABLE_REMAP: table_word <= {16'h0000, entry_of(remap_rdata, cmd_slot)};
        TABLE_COUNT0: table_word <= counter_row0[{cmd_slot, 5'b00000} +: 32];
        TABLE_COUNT1: table_word <= counter_row1[{cmd_slot, 5'b00000} +: 32];
        default: table_word <= {16'h0000, entry_of(owner_q, cmd_slot)};
      endcase
    end
  end

  // the word returns to the register file through one register
  always_ff @(posedge gclk) begin
    table_rdata <= table_word;
  end
`else
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      table_rdata <= '0;
    end else if (table_run && !job_write && job_step == READ_STEP) begin
      case (job_table)
        TABLE_REMAP: table_rdata <= {16'h0000, entry_of(remap_rdata, cmd_slot)};
        TABLE_COUNT0: table_rdata <= counter_row0[{cmd_slot, 5'b00000} +: 32];
        TABLE_COUNT1: table_rdata <= counter_row1[{cmd_slot, 5'b00000} +: 32];
        default: table_rdata <= {16'h0000, entry_of(owner_q, cmd_slot)};
      endcase
    end
  end
`endif

endmodule
