// occupancy filter with the near and far clock gates of sbb
module sbb_equiv_filter
  import sbb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [CHANNELS*OCC_W-1:0] occ_level,
  output logic [CHANNELS*FILTER_W-1:0] filtered,
  output logic [SUM_W-1:0] near_sum,
  output logic [SUM_W-1:0] far_sum
);

  logic near_clk;
  logic far_clk;
  logic near_clk_en;
  logic far_clk_en;

  sbb_clock_gate u_near_gate (
    .clk         (clk),
    .enable      (near_clk_en),
    .test_enable (scan_en),
    .gated_clk   (near_clk)
  );

  sbb_clock_gate u_far_gate (
    .clk         (clk),
    .enable      (far_clk_en),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  sbb_occ_filter u_occ_filter (
    .clk         (clk),
    .near_clk    (near_clk),
    .far_clk     (far_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .near_clk_en (near_clk_en),
    .far_clk_en  (far_clk_en),
    .occ_level   (occ_level),
    .filtered    (filtered),
    .near_sum    (near_sum),
    .far_sum     (far_sum)
  );

endmodule
