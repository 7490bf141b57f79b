module sbb_occ_filter
  import sbb_pkg::*;
(
  input  logic clk,
  input  logic near_clk,
  input  logic far_clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic near_clk_en,
  output logic far_clk_en,
  input  logic [CHANNELS*OCC_W-1:0] occ_level,
  output logic [CHANNELS*FILTER_W-1:0] filtered,
  output logic [SUM_W-1:0] near_sum,
  output logic [SUM_W-1:0] far_sum
);

  localparam int GROUP_OCC_W = GROUP_CHANNELS * OCC_W;
  localparam int GROUP_FILTER_W = GROUP_CHANNELS * FILTER_W;

  logic [4:0] phase;

  // decimation phase, on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  sbb_occ_group #(
    .GROUP (1'b0)
  ) u_near (
    .clk       (clk),
    .gclk      (near_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clk_en    (near_clk_en),
    .phase     (phase),
    .occ_level (occ_level[0 +: GROUP_OCC_W]),
    .filtered  (filtered[0 +: GROUP_FILTER_W]),
    .sum       (near_sum)
  );

  sbb_occ_group #(
    .GROUP (1'b1)
  ) u_far (
    .clk       (clk),
    .gclk      (far_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clk_en    (far_clk_en),
    .phase     (phase),
    .occ_level (occ_level[GROUP_OCC_W +: GROUP_OCC_W]),
    .filtered  (filtered[GROUP_FILTER_W +: GROUP_FILTER_W]),
    .sum       (far_sum)
  );

endmodule
