module sbb
  import sbb_pkg::*;
#(
  parameter int HOLD_DEPTH = 16
) (
  // clocks, resets and scan
  input  logic clk,
  input  logic clk_axi_en,
  input  logic rst_n,
  input  logic rst_axi_n,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic irq,

  // fabric port 0
  input  logic fab_req0_valid,
  output logic fab_req0_ready,
  input  logic [47:0] fab_req0_addr,
  input  logic [1:0] fab_req0_class,
  output logic fab_rsp0_valid,
  output logic [47:0] fab_rsp0_addr,
  output logic fab_rsp0_die,
  output logic [1:0] fab_rsp0_class,
  output logic fab_rsp0_gen,
  input  logic fab_cpl0_valid,
  input  logic fab_cpl0_gen,

  // fabric port 1
  input  logic fab_req1_valid,
  output logic fab_req1_ready,
  input  logic [47:0] fab_req1_addr,
  input  logic [1:0] fab_req1_class,
  output logic fab_rsp1_valid,
  output logic [47:0] fab_rsp1_addr,
  output logic fab_rsp1_die,
  output logic [1:0] fab_rsp1_class,
  output logic fab_rsp1_gen,
  input  logic fab_cpl1_valid,
  input  logic fab_cpl1_gen,

  // memory-controller occupancy
  input  logic [255:0] occ_level,

  // seam injection throttle
  input  logic [7:0] seam_inj_valid,
  input  logic [15:0] seam_inj_class,
  output logic [31:0] seam_throttle,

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

  // axi4-lite slave
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic [2:0] axi_awprot,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [15:0] axi_araddr,
  input  logic [2:0] axi_arprot,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp
);

  // clocks and resets
  logic axi_clk;
  logic [1:0] port_clk;
  logic near_clk;
  logic far_clk;
  logic throttle_clk;
  logic counter_clk;
  logic migration_clk;
  logic regs_clk;
  logic core_rst_n;
  logic core_rst_sync_n;
  logic axi_rst_n;

  logic [1:0] port_clk_en;
  logic near_clk_en;
  logic far_clk_en;
  logic throttle_clk_en;
  logic counter_clk_en;
  logic migration_clk_en;
  logic regs_clk_en;

  // configuration
  logic cfg_enable;
  logic run;
  logic [15:0] cfg_window_base;
  logic cfg_die_id;
  logic [5:0] cfg_die_bit;
  logic [3:0] cfg_sample_shift;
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
  logic [CLASSES*RATE_W-1:0] cfg_rate;
  logic [CLASSES*RATE_W-1:0] cfg_burst;
  logic [3*SUM_W-1:0] cfg_far_threshold;

  // drain control
  logic drain_active;
  logic [RANGE_W-1:0] drain_range0;
  logic [RANGE_W-1:0] drain_range1;
  logic cur_gen;
  logic [4*INFLIGHT_W-1:0] inflight;
  logic [1:0] port_busy;
  logic migration_busy;

  // remap lookups and maintenance
  logic [1:0] lookup_valid;
  logic [2*RANGE_W-1:0] lookup_range;
  logic [2*ENTRY_W-1:0] lookup_entry;
  logic [1:0] slot_request;
  logic [1:0] slot_grant;
  logic remap_read;
  logic remap_write;
  logic [ROW_W-1:0] remap_row;
  logic [REMAP_ROW_W-1:0] remap_wdata;
  logic [REMAP_ROW_W-1:0] remap_rdata;
`ifdef SBB_WINDOW_8GB
  logic [1:0] slot_request_issue;
  logic [1:0] slot_grant_return;
  logic remap_read_bank;
  logic remap_write_bank;
  logic [ROW_W-1:0] remap_row_bank;
  logic [REMAP_ROW_W-1:0] remap_wdata_bank;
  logic [REMAP_ROW_W-1:0] remap_rdata_bank;
`endif

  // sampling
  logic [1:0] sample_valid;
  logic [2*RANGE_W-1:0] sample_range;

  // occupancy summaries
  logic [CHANNELS*FILTER_W-1:0] occ_filtered;
  logic [SUM_W-1:0] near_sum;
  logic [SUM_W-1:0] far_sum;

  // throttle bits for the register file
  logic [31:0] throttle_status;

  // register bus between axi_clk and clk
  logic bus_req;
  logic bus_write;
  logic [15:2] bus_addr;
  logic [31:0] bus_wdata;
  logic [3:0] bus_strb;
  logic bus_ack;
  logic [31:0] bus_rdata;
  logic bus_error;

  // indirect table access and status
  logic table_cmd_valid;
  logic [1:0] table_cmd_op;
  logic [1:0] table_cmd_table;
  logic [RANGE_W-1:0] table_cmd_index;
  logic [31:0] table_cmd_wdata;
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
  logic [1:0] hold_fill;

  sbb_clock_reset u_clock_reset (
    .clk              (clk),
    .clk_axi_en       (clk_axi_en),
    .rst_n            (rst_n),
    .rst_axi_n        (rst_axi_n),
    .scan_en          (scan_en),
    .port_clk_en      (port_clk_en),
    .near_clk_en      (near_clk_en),
    .far_clk_en       (far_clk_en),
    .throttle_clk_en  (throttle_clk_en),
    .counter_clk_en   (counter_clk_en),
    .migration_clk_en (migration_clk_en),
    .regs_clk_en      (regs_clk_en),
    .axi_clk          (axi_clk),
    .port_clk         (port_clk),
    .near_clk         (near_clk),
    .far_clk          (far_clk),
    .throttle_clk     (throttle_clk),
    .counter_clk      (counter_clk),
    .migration_clk    (migration_clk),
    .regs_clk         (regs_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_sync_n  (core_rst_sync_n),
    .axi_rst_n        (axi_rst_n)
  );

  sbb_port #(
    .PORT       (0),
    .HOLD_DEPTH (HOLD_DEPTH)
  ) u_port0 (
    .clk              (clk),
    .gclk             (port_clk[0]),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .clk_en           (port_clk_en[0]),
    .req_valid        (fab_req0_valid),
    .req_ready        (fab_req0_ready),
    .req_addr         (fab_req0_addr),
    .req_class        (fab_req0_class),
    .rsp_valid        (fab_rsp0_valid),
    .rsp_addr         (fab_rsp0_addr),
    .rsp_die          (fab_rsp0_die),
    .rsp_class        (fab_rsp0_class),
    .rsp_gen          (fab_rsp0_gen),
    .cpl_valid        (fab_cpl0_valid),
    .cpl_gen          (fab_cpl0_gen),
    .cfg_enable       (cfg_enable),
    .run              (run),
    .cfg_window_base  (cfg_window_base),
    .cfg_die_bit      (cfg_die_bit),
    .cfg_sample_shift (cfg_sample_shift),
    .drain_active     (drain_active),
    .drain_range0     (drain_range0),
    .drain_range1     (drain_range1),
    .cur_gen          (cur_gen),
    .inflight0        (inflight[0*INFLIGHT_W +: INFLIGHT_W]),
    .inflight1        (inflight[1*INFLIGHT_W +: INFLIGHT_W]),
    .busy             (port_busy[0]),
    .lookup_valid     (lookup_valid[0]),
    .lookup_range     (lookup_range[0*RANGE_W +: RANGE_W]),
    .lookup_entry     (lookup_entry[0*ENTRY_W +: ENTRY_W]),
    .slot_request     (slot_request[0]),
    .slot_grant       (slot_grant[0]),
    .sample_valid     (sample_valid[0]),
    .sample_range     (sample_range[0*RANGE_W +: RANGE_W]),
    .hold_fill        (hold_fill[0])
  );

  sbb_port #(
    .PORT       (1),
    .HOLD_DEPTH (HOLD_DEPTH)
  ) u_port1 (
    .clk              (clk),
    .gclk             (port_clk[1]),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .clk_en           (port_clk_en[1]),
    .req_valid        (fab_req1_valid),
    .req_ready        (fab_req1_ready),
    .req_addr         (fab_req1_addr),
    .req_class        (fab_req1_class),
    .rsp_valid        (fab_rsp1_valid),
    .rsp_addr         (fab_rsp1_addr),
    .rsp_die          (fab_rsp1_die),
    .rsp_class        (fab_rsp1_class),
    .rsp_gen          (fab_rsp1_gen),
    .cpl_valid        (fab_cpl1_valid),
    .cpl_gen          (fab_cpl1_gen),
    .cfg_enable       (cfg_enable),
    .run              (run),
    .cfg_window_base  (cfg_window_base),
    .cfg_die_bit      (cfg_die_bit),
    .cfg_sample_shift (cfg_sample_shift),
    .drain_active     (drain_active),
    .drain_range0     (drain_range0),
    .drain_range1     (drain_range1),
    .cur_gen          (cur_gen),
    .inflight0        (inflight[2*INFLIGHT_W +: INFLIGHT_W]),
    .inflight1        (inflight[3*INFLIGHT_W +: INFLIGHT_W]),
    .busy             (port_busy[1]),
    .lookup_valid     (lookup_valid[1]),
    .lookup_range     (lookup_range[1*RANGE_W +: RANGE_W]),
    .lookup_entry     (lookup_entry[1*ENTRY_W +: ENTRY_W]),
    .slot_request     (slot_request[1]),
    .slot_grant       (slot_grant[1]),
    .sample_valid     (sample_valid[1]),
    .sample_range     (sample_range[1*RANGE_W +: RANGE_W]),
    .hold_fill        (hold_fill[1])
  );

`ifdef SBB_WINDOW_8GB
  // Crossings of the wide die. The slot request and every row access reach
  // the ports and banks through one register each, so a port sees its
  // request rise and fall in the same cycles, relative to its bank
  // accesses, as without them. The grants and the row read come back
  // through one register each.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_request <= 2'b00;
      slot_grant_return <= 2'b00;
    end else begin
      slot_request <= slot_request_issue;
      slot_grant_return <= slot_grant;
    end
  end

  always_ff @(posedge migration_clk) begin
    if (!core_rst_n) begin
      remap_read_bank <= 1'b0;
      remap_write_bank <= 1'b0;
    end else begin
      remap_read_bank <= remap_read;
      remap_write_bank <= remap_write;
    end
  end

  always_ff @(posedge migration_clk) begin
    remap_row_bank <= remap_row;
    remap_wdata_bank <= remap_wdata;
  end

  always_ff @(posedge port_clk[0]) begin
    remap_rdata <= remap_rdata_bank;
  end

  sbb_remap_table u_remap_table (
    .port_clk     (port_clk),
    .rst_n        (core_rst_n),
    .lookup_valid (lookup_valid),
    .lookup_range (lookup_range),
    .lookup_entry (lookup_entry),
    .slot_grant   (slot_grant),
    .maint_read   (remap_read_bank),
    .maint_write  (remap_write_bank),
    .maint_row    (remap_row_bank),
    .maint_wdata  (remap_wdata_bank),
    .maint_rdata  (remap_rdata_bank)
  );
`else
  sbb_remap_table u_remap_table (
    .port_clk     (port_clk),
    .rst_n        (core_rst_n),
    .lookup_valid (lookup_valid),
    .lookup_range (lookup_range),
    .lookup_entry (lookup_entry),
    .slot_grant   (slot_grant),
    .maint_read   (remap_read),
    .maint_write  (remap_write),
    .maint_row    (remap_row),
    .maint_wdata  (remap_wdata),
    .maint_rdata  (remap_rdata)
  );
`endif

  sbb_migration u_migration (
    .clk                 (clk),
    .gclk                (migration_clk),
    .counter_clk         (counter_clk),
    .rst_n               (core_rst_n),
    .clk_en              (migration_clk_en),
    .counter_clk_en      (counter_clk_en),
    .cfg_enable          (cfg_enable),
    .run                 (run),
    .cfg_migrate         (cfg_migrate),
    .cfg_epoch_len       (cfg_epoch_len),
    .cfg_hysteresis      (cfg_hysteresis),
    .cfg_near_threshold  (cfg_near_threshold),
    .cfg_drain_timeout   (cfg_drain_timeout),
    .cfg_copy_wait       (cfg_copy_wait),
    .cfg_die_id          (cfg_die_id),
    .cfg_near_base       (cfg_near_base),
    .cfg_near_count      (cfg_near_count),
    .cfg_near_end        (cfg_near_end),
    .cfg_far_base        (cfg_far_base),
    .near_sum            (near_sum),
    .drain_active        (drain_active),
    .drain_range0        (drain_range0),
    .drain_range1        (drain_range1),
    .cur_gen             (cur_gen),
    .inflight            (inflight),
    .busy                (migration_busy),
`ifdef SBB_WINDOW_8GB
    .slot_request        (slot_request_issue),
    .slot_grant          (slot_grant_return),
`else
    .slot_request        (slot_request),
    .slot_grant          (slot_grant),
`endif
    .remap_read          (remap_read),
    .remap_write         (remap_write),
    .remap_row           (remap_row),
    .remap_wdata         (remap_wdata),
    .remap_rdata         (remap_rdata),
    .sample_valid        (sample_valid),
    .sample_range        (sample_range),
    .cpy_cmd_valid       (cpy_cmd_valid),
    .cpy_cmd_ready       (cpy_cmd_ready),
    .cpy_cmd_swap        (cpy_cmd_swap),
    .cpy_cmd_src_die     (cpy_cmd_src_die),
    .cpy_cmd_src_frame   (cpy_cmd_src_frame),
    .cpy_cmd_dst_die     (cpy_cmd_dst_die),
    .cpy_cmd_dst_frame   (cpy_cmd_dst_frame),
    .cpy_done_valid      (cpy_done_valid),
    .cpy_done_error      (cpy_done_error),
    .table_cmd_valid     (table_cmd_valid),
    .table_cmd_op        (table_cmd_op),
    .table_cmd_table     (table_cmd_table),
    .table_cmd_index     (table_cmd_index),
    .table_cmd_wdata     (table_cmd_wdata),
    .table_busy          (table_busy),
    .table_rdata         (table_rdata),
    .event_swap_done     (event_swap_done),
    .event_swap_skipped  (event_swap_skipped),
    .event_drain_timeout (event_drain_timeout),
    .event_copy_late     (event_copy_late),
    .event_copy_error    (event_copy_error),
    .last_hot            (last_hot),
    .last_cold           (last_cold),
    .sample_drops        (sample_drops)
  );

  sbb_occ_filter u_occ_filter (
    .clk         (clk),
    .near_clk    (near_clk),
    .far_clk     (far_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .near_clk_en (near_clk_en),
    .far_clk_en  (far_clk_en),
    .occ_level   (occ_level),
    .filtered    (occ_filtered),
    .near_sum    (near_sum),
    .far_sum     (far_sum)
  );

  sbb_throttle u_throttle (
    .clk               (clk),
    .gclk              (throttle_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .clk_en            (throttle_clk_en),
    .inj_valid         (seam_inj_valid),
    .inj_class         (seam_inj_class),
    .throttle          (seam_throttle),
    .throttle_status   (throttle_status),
    .cfg_rate          (cfg_rate),
    .cfg_burst         (cfg_burst),
    .cfg_far_threshold (cfg_far_threshold),
    .far_sum           (far_sum)
  );

  sbb_axi_slave u_axi_slave (
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .awvalid     (axi_awvalid),
    .awready     (axi_awready),
    .awaddr      (axi_awaddr),
    .awprot      (axi_awprot),
    .wvalid      (axi_wvalid),
    .wready      (axi_wready),
    .wdata       (axi_wdata),
    .wstrb       (axi_wstrb),
    .bvalid      (axi_bvalid),
    .bready      (axi_bready),
    .bresp       (axi_bresp),
    .arvalid     (axi_arvalid),
    .arready     (axi_arready),
    .araddr      (axi_araddr),
    .arprot      (axi_arprot),
    .rvalid      (axi_rvalid),
    .rready      (axi_rready),
    .rdata       (axi_rdata),
    .rresp       (axi_rresp),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_strb    (bus_strb),
    .bus_ack     (bus_ack),
    .bus_rdata   (bus_rdata),
    .bus_error   (bus_error)
  );

  sbb_regs u_regs (
    .clk                 (clk),
    .gclk                (regs_clk),
    .rst_n               (core_rst_n),
    .axi_rst_n           (axi_rst_n),
    .clk_en              (regs_clk_en),
    .bus_req             (bus_req),
    .bus_write           (bus_write),
    .bus_addr            (bus_addr),
    .bus_wdata           (bus_wdata),
    .bus_strb            (bus_strb),
    .bus_ack             (bus_ack),
    .bus_rdata           (bus_rdata),
    .bus_error           (bus_error),
    .cfg_enable          (cfg_enable),
    .run                 (run),
    .cfg_window_base     (cfg_window_base),
    .cfg_die_id          (cfg_die_id),
    .cfg_die_bit         (cfg_die_bit),
    .cfg_sample_shift    (cfg_sample_shift),
    .cfg_migrate         (cfg_migrate),
    .cfg_epoch_len       (cfg_epoch_len),
    .cfg_hysteresis      (cfg_hysteresis),
    .cfg_near_threshold  (cfg_near_threshold),
    .cfg_drain_timeout   (cfg_drain_timeout),
    .cfg_copy_wait       (cfg_copy_wait),
    .cfg_near_base       (cfg_near_base),
    .cfg_near_count      (cfg_near_count),
    .cfg_near_end        (cfg_near_end),
    .cfg_far_base        (cfg_far_base),
    .cfg_rate            (cfg_rate),
    .cfg_burst           (cfg_burst),
    .cfg_far_threshold   (cfg_far_threshold),
    .port_busy           (port_busy),
    .migration_busy      (migration_busy),
    .inflight            (inflight),
    .cur_gen             (cur_gen),
    .drain_active        (drain_active),
    .occ_filtered        (occ_filtered),
    .near_sum            (near_sum),
    .far_sum             (far_sum),
    .seam_throttle       (throttle_status),
    .table_cmd_valid     (table_cmd_valid),
    .table_cmd_op        (table_cmd_op),
    .table_cmd_table     (table_cmd_table),
    .table_cmd_index     (table_cmd_index),
    .table_cmd_wdata     (table_cmd_wdata),
    .table_busy          (table_busy),
    .table_rdata         (table_rdata),
    .event_swap_done     (event_swap_done),
    .event_swap_skipped  (event_swap_skipped),
    .event_drain_timeout (event_drain_timeout),
    .event_copy_late     (event_copy_late),
    .event_copy_error    (event_copy_error),
    .last_hot            (last_hot),
    .last_cold           (last_cold),
    .sample_drops        (sample_drops),
    .hold_fill           (hold_fill),
    .irq                 (irq)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
