// seam throttle with its clock gate, and the bits that sbb hands to the
// register file
module sbb_equiv_throttle
  import sbb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SEAM_PORTS-1:0] inj_valid,
  input  logic [SEAM_PORTS*CLASS_W-1:0] inj_class,
  output logic [SEAM_PORTS*CLASSES-1:0] throttle,
  output logic [SEAM_PORTS*CLASSES-1:0] throttle_status,
  input  logic [CLASSES*RATE_W-1:0] cfg_rate,
  input  logic [CLASSES*RATE_W-1:0] cfg_burst,
  input  logic [3*SUM_W-1:0] cfg_far_threshold,
  input  logic [SUM_W-1:0] far_sum
);

  logic gclk;
  logic clk_en;

  sbb_clock_gate u_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // revision 1.2 hands the register file the port bits themselves
`ifdef SBB_REVISION_1_2
  assign throttle_status = throttle;
`endif

  sbb_throttle u_throttle (
    .*
  );

endmodule
