// migration controller fed by the register file, as wired in sbb
module sbb_equiv_migration
  import sbb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic scan_en,

  // register bus
  input  logic bus_req,
  input  logic bus_write,
  input  logic [15:2] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic [3:0] bus_strb,
  output logic bus_ack,
  output logic [31:0] bus_rdata,
  output logic bus_error,
  output logic irq,

  // settings read by other units
  output logic cfg_enable,
  output logic run,
  output logic [15:0] cfg_window_base,
  output logic [5:0] cfg_die_bit,
  output logic [3:0] cfg_sample_shift,
  output logic [CLASSES*RATE_W-1:0] cfg_rate,
  output logic [CLASSES*RATE_W-1:0] cfg_burst,
  output logic [3*SUM_W-1:0] cfg_far_threshold,

  // status from other units
  input  logic [1:0] port_busy,
  input  logic [CHANNELS*FILTER_W-1:0] occ_filtered,
  input  logic [SUM_W-1:0] near_sum,
  input  logic [SUM_W-1:0] far_sum,
  input  logic [31:0] seam_throttle,
  input  logic [1:0] hold_fill,

  // drain control
  output logic drain_active,
  output logic [RANGE_W-1:0] drain_range0,
  output logic [RANGE_W-1:0] drain_range1,
  output logic cur_gen,
  input  logic [4*INFLIGHT_W-1:0] inflight,

  // bank slots, remap maintenance and samples
  output logic [1:0] slot_request,
  input  logic [1:0] slot_grant,
  output logic remap_read,
  output logic remap_write,
  output logic [ROW_W-1:0] remap_row,
  output logic [63:0] remap_wdata,
  input  logic [63:0] remap_rdata,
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
  input  logic cpy_done_error
);

  logic regs_clk;
  logic regs_clk_en;
  logic migration_clk;
  logic migration_clk_en;
  logic counter_clk;
  logic counter_clk_en;
  logic migration_busy;

  // register file to migration
  logic cfg_die_id;
  logic cfg_migrate;
  logic [31:0] cfg_epoch_len;
  logic [16:0] cfg_hysteresis;
  logic [SUM_W-1:0] cfg_near_threshold;
  logic [23:0] cfg_drain_timeout;
  logic [31:0] cfg_copy_wait;
  logic [FRAME_W-1:0] cfg_near_base;
  logic [RANGE_W:0] cfg_near_count;
  logic [RANGE_W:0] cfg_near_end;
  logic [FRAME_W-1:0] cfg_far_base;
  logic table_cmd_valid;
  logic [1:0] table_cmd_op;
  logic [1:0] table_cmd_table;
  logic [RANGE_W-1:0] table_cmd_index;
  logic [31:0] table_cmd_wdata;

  // migration to register file
  logic table_busy;
  logic [31:0] table_rdata;
  logic event_swap_done;
  logic event_swap_skipped;
  logic event_drain_timeout;
  logic event_copy_late;
  logic event_copy_error;
  logic [RANGE_W-1:0] last_hot;
  logic [RANGE_W-1:0] last_cold;
  logic [31:0] sample_drops;

  sbb_clock_gate u_regs_gate (
    .clk         (clk),
    .enable      (regs_clk_en),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  sbb_clock_gate u_migration_gate (
    .clk         (clk),
    .enable      (migration_clk_en),
    .test_enable (scan_en),
    .gated_clk   (migration_clk)
  );

  sbb_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_clk_en),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // cfg_near_end joins the two only where both modules have the port
  sbb_regs u_regs (
    .gclk   (regs_clk),
    .clk_en (regs_clk_en),
    .*
  );

  sbb_migration u_migration (
    .gclk           (migration_clk),
    .clk_en         (migration_clk_en),
    .busy           (migration_busy),
    .*
  );

endmodule
