module sbb_occ_group
  import sbb_pkg::*;
#(
  parameter bit GROUP = 1'b0
) (
  input  logic clk,
  input  logic gclk,
  input  logic rst_n,
  input  logic scan_en,
  output logic clk_en,
  input  logic [4:0] phase,
  input  logic [GROUP_CHANNELS*OCC_W-1:0] occ_level,
  output logic [GROUP_CHANNELS*FILTER_W-1:0] filtered,
  output logic [SUM_W-1:0] sum
);

  localparam int SLOT_W = $clog2(GROUP_CHANNELS);

  logic [GROUP_CHANNELS*OCC_W-1:0] occ;
  logic nonzero;
  logic [6:0] zero_count;
  logic idle;
  logic clear;
  logic flush;

  logic decimate;
  logic [SLOT_W-1:0] slot;

  logic [FILTER_W-1:0] integrator1 [GROUP_CHANNELS];
  logic [FILTER_W-1:0] integrator2 [GROUP_CHANNELS];
  logic [GROUP_CHANNELS-1:0][FILTER_W-1:0] delay1;
  logic [GROUP_CHANNELS-1:0][FILTER_W-1:0] delay2;
  logic [GROUP_CHANNELS-1:0][FILTER_W-1:0] level;

  logic sample_valid;
  logic [SLOT_W-1:0] sample_channel;
  logic [FILTER_W-1:0] sample;
  logic [FILTER_W-1:0] sample_delay1;

  logic difference1_valid;
  logic [SLOT_W-1:0] difference1_channel;
  logic [FILTER_W-1:0] difference1;
  logic [FILTER_W-1:0] difference1_delay2;

  logic difference2_valid;
  logic [SLOT_W-1:0] difference2_channel;
  logic [FILTER_W-1:0] difference2;
  logic [FILTER_W-1:0] old_level;

  logic update_valid;
  logic [SLOT_W-1:0] update_channel;
  logic [FILTER_W-1:0] update_level;
  logic [FILTER_W:0] update_delta;

  // south-edge input register, never gated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ <= '0;
    end else begin
      occ <= occ_level;
    end
  end

  assign nonzero = |occ;

  // zero run counter
  // reset leaves the group idle, because its state is then all zero as after a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_count <= '0;
      idle <= 1'b1;
    end else if (nonzero) begin
      zero_count <= '0;
      idle <= 1'b0;
    end else if (!idle) begin
      zero_count <= zero_count + 7'd1;
      if (&zero_count) begin
        idle <= 1'b1;
      end
    end
  end

  // clear on the edge that ends the 128th zero cycle
  // every level is zero by then, so state, levels and sum clear together and a comb write on that edge is dropped
  assign clear = !idle && !nonzero && (&zero_count);
  assign flush = !rst_n || clear;
  assign clk_en = !rst_n || nonzero || !idle;

  assign decimate = phase[4] == GROUP;
  assign slot = phase[SLOT_W-1:0];

  // integrators
  always_ff @(posedge gclk) begin
    for (int ch = 0; ch < GROUP_CHANNELS; ch++) begin
      if (flush) begin
        integrator1[ch] <= '0;
        integrator2[ch] <= '0;
      end else begin
        integrator1[ch] <= integrator1[ch] + FILTER_W'(occ[OCC_W*ch +: OCC_W]);
        integrator2[ch] <= integrator2[ch] + integrator1[ch];
      end
    end
  end

  // Each channel's comb delays and level are written once in 32 cycles, so
  // every one of them has a clock gate that opens only for that write or a
  // flush.
  logic [GROUP_CHANNELS-1:0] delay1_clk;
  logic [GROUP_CHANNELS-1:0] delay2_clk;
  logic [GROUP_CHANNELS-1:0] level_clk;

  // first comb delay, written at the decimation edge
  for (genvar ch = 0; ch < GROUP_CHANNELS; ch++) begin : g_delay1
    sbb_clock_gate u_gate (
      .clk         (gclk),
      .enable      (flush || (decimate && slot == SLOT_W'(ch))),
      .test_enable (scan_en),
      .gated_clk   (delay1_clk[ch])
    );

    always_ff @(posedge delay1_clk[ch]) begin
      if (flush) begin
        delay1[ch] <= '0;
      end else begin
        delay1[ch] <= integrator2[ch];
      end
    end
  end

  // comb stage 1: select the decimating channel
  always_ff @(posedge gclk) begin
    if (flush) begin
      sample_valid <= 1'b0;
      sample_channel <= '0;
      sample <= '0;
      sample_delay1 <= '0;
    end else begin
      sample_valid <= decimate;
      sample_channel <= slot;
      sample <= integrator2[slot];
      sample_delay1 <= delay1[slot];
    end
  end

  // comb stage 2: first difference
  always_ff @(posedge gclk) begin
    if (flush) begin
      difference1_valid <= 1'b0;
      difference1_channel <= '0;
      difference1 <= '0;
      difference1_delay2 <= '0;
    end else begin
      difference1_valid <= sample_valid;
      difference1_channel <= sample_channel;
      difference1 <= sample - sample_delay1;
      difference1_delay2 <= delay2[sample_channel];
    end
  end

  // comb stage 3: second difference
  for (genvar ch = 0; ch < GROUP_CHANNELS; ch++) begin : g_delay2
    sbb_clock_gate u_gate (
      .clk         (gclk),
      .enable      (flush || (difference1_valid && difference1_channel == SLOT_W'(ch))),
      .test_enable (scan_en),
      .gated_clk   (delay2_clk[ch])
    );

    always_ff @(posedge delay2_clk[ch]) begin
      if (flush) begin
        delay2[ch] <= '0;
      end else begin
        delay2[ch] <= difference1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (flush) begin
      difference2_valid <= 1'b0;
      difference2_channel <= '0;
      difference2 <= '0;
      old_level <= '0;
    end else begin
      difference2_valid <= difference1_valid;
      difference2_channel <= difference1_channel;
      difference2 <= difference1 - difference1_delay2;
      old_level <= level[difference1_channel];
    end
  end

  // comb stage 4: change of the group sum
  always_ff @(posedge gclk) begin
    if (flush) begin
      update_valid <= 1'b0;
      update_channel <= '0;
      update_level <= '0;
      update_delta <= '0;
    end else begin
      update_valid <= difference2_valid;
      update_channel <= difference2_channel;
      update_level <= difference2;
      update_delta <= {1'b0, difference2} - {1'b0, old_level};
    end
  end

  // output and sum, written on the same edge
  for (genvar ch = 0; ch < GROUP_CHANNELS; ch++) begin : g_level
    sbb_clock_gate u_gate (
      .clk         (gclk),
      .enable      (flush || (update_valid && update_channel == SLOT_W'(ch))),
      .test_enable (scan_en),
      .gated_clk   (level_clk[ch])
    );

    always_ff @(posedge level_clk[ch]) begin
      if (flush) begin
        level[ch] <= '0;
      end else begin
        level[ch] <= update_level;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (flush) begin
      sum <= '0;
    end else if (update_valid) begin
      sum <= sum + {{(SUM_W-FILTER_W-1){update_delta[FILTER_W]}}, update_delta};
    end
  end

  always_comb begin
    for (int ch = 0; ch < GROUP_CHANNELS; ch++) begin
      filtered[FILTER_W*ch +: FILTER_W] = level[ch];
    end
  end

endmodule
