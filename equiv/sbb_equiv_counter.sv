// access counter behind the counter gate of the migration controller
module sbb_equiv_counter
  import sbb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic counter_clk_en,
  input  logic sample_valid,
  input  logic [RANGE_W-1:0] sample_range,
  input  logic hold,
  input  logic op_valid,
  input  logic op_write,
  input  logic op_halve,
  input  logic [ROW_W-1:0] op_row,
  input  logic [7:0] op_mask,
  input  logic [127:0] op_data,
  output logic row_valid,
  output logic [127:0] row_data,
  output logic busy,
  output logic [COUNT_W-1:0] drops
);

  logic counter_clk;

  sbb_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_clk_en),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  sbb_access_counter u_counter0 (
    .clk (counter_clk),
    .*
  );

endmodule
