// remap table behind the two port gates of sbb
module sbb_equiv_remap
  import sbb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] port_clk_en,
  input  logic [1:0] lookup_valid,
  input  logic [2*RANGE_W-1:0] lookup_range,
  output logic [2*ENTRY_W-1:0] lookup_entry,
  input  logic [1:0] slot_grant,
  input  logic maint_read,
  input  logic maint_write,
  input  logic [ROW_W-1:0] maint_row,
  input  logic [63:0] maint_wdata,
  output logic [63:0] maint_rdata
);

  logic [1:0] port_clk;

  sbb_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port_clk_en[0]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[0])
  );

  sbb_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (port_clk_en[1]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[1])
  );

  sbb_remap_table u_remap_table (
    .*
  );

endmodule
