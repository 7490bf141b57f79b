// fabric port with its hold queue and clock gate, as placed in sbb
module sbb_equiv_port
  import sbb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic req_valid,
  output logic req_ready,
  input  logic [ADDR_W-1:0] req_addr,
  input  logic [CLASS_W-1:0] req_class,
  output logic rsp_valid,
  output logic [ADDR_W-1:0] rsp_addr,
  output logic rsp_die,
  output logic [CLASS_W-1:0] rsp_class,
  output logic rsp_gen,
  input  logic cpl_valid,
  input  logic cpl_gen,

  input  logic cfg_enable,
  input  logic run,
  input  logic [15:0] cfg_window_base,
  input  logic [5:0] cfg_die_bit,
  input  logic [3:0] cfg_sample_shift,

  input  logic drain_active,
  input  logic [RANGE_W-1:0] drain_range0,
  input  logic [RANGE_W-1:0] drain_range1,
  input  logic cur_gen,
  output logic [INFLIGHT_W-1:0] inflight0,
  output logic [INFLIGHT_W-1:0] inflight1,
  output logic busy,

  output logic lookup_valid,
  output logic [RANGE_W-1:0] lookup_range,
  input  logic [ENTRY_W-1:0] lookup_entry,
  input  logic slot_request,
  output logic slot_grant,

  output logic sample_valid,
  output logic [RANGE_W-1:0] sample_range,
  output logic hold_fill,
  output logic clk_en
);

  logic gclk;

  sbb_clock_gate u_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  sbb_port #(
    .PORT       (0),
    .HOLD_DEPTH (16)
  ) u_port (
    .clk              (clk),
    .gclk             (gclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clk_en           (clk_en),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_addr         (req_addr),
    .req_class        (req_class),
    .rsp_valid        (rsp_valid),
    .rsp_addr         (rsp_addr),
    .rsp_die          (rsp_die),
    .rsp_class        (rsp_class),
    .rsp_gen          (rsp_gen),
    .cpl_valid        (cpl_valid),
    .cpl_gen          (cpl_gen),
    .cfg_enable       (cfg_enable),
    .run              (run),
    .cfg_window_base  (cfg_window_base),
    .cfg_die_bit      (cfg_die_bit),
    .cfg_sample_shift (cfg_sample_shift),
    .drain_active     (drain_active),
    .drain_range0     (drain_range0),
    .drain_range1     (drain_range1),
    .cur_gen          (cur_gen),
    .inflight0        (inflight0),
    .inflight1        (inflight1),
    .busy             (busy),
    .lookup_valid     (lookup_valid),
    .lookup_range     (lookup_range),
    .lookup_entry     (lookup_entry),
    .slot_request     (slot_request),
    .slot_grant       (slot_grant),
    .sample_valid     (sample_valid),
    .sample_range     (sample_range),
    .hold_fill        (hold_fill)
  );

endmodule
