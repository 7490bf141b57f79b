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
  localparam int LOW_W = FILTER_W / 2;
  localparam int HIGH_W = FILTER_W - LOW_W;
  localparam int SUM_TOP_W = SUM_W - FILTER_W;

  logic [GROUP_CHANNELS*OCC_W-1:0] occ;
  logic nonzero;
  logic [6:0] zero_count;
  logic idle;
  logic clear;
  logic clear_pending;
  logic flush;

  logic decimate;
  logic [SLOT_W-1:0] slot;
  logic [SLOT_W-1:0] next_slot;

  logic [LOW_W-1:0] integrator1_low [GROUP_CHANNELS];
  logic [HIGH_W-1:0] integrator1_high [GROUP_CHANNELS];
  logic [GROUP_CHANNELS-1:0] integrator1_carry;
  logic [LOW_W-1:0] integrator2_low [GROUP_CHANNELS];
  logic [HIGH_W-1:0] integrator2_high [GROUP_CHANNELS];
  logic [GROUP_CHANNELS-1:0] integrator2_carry;
  logic [GROUP_CHANNELS-1:0][FILTER_W-1:0] delay2;
  logic [GROUP_CHANNELS-1:0][FILTER_W-1:0] level;

  logic [LOW_W-1:0] early_delay2_low;
  logic [LOW_W-1:0] early_level_low;

  logic sample_valid;
  logic [SLOT_W-1:0] sample_channel;
  logic [LOW_W-1:0] sample_low;
  logic [LOW_W-1:0] sample_delay2_low;
  logic [LOW_W:0] sample_subtrahend_low;
  logic [HIGH_W-1:0] sample_delay2_high;
  logic [HIGH_W-1:0] sample_level_high;

  logic difference1_valid;
  logic [SLOT_W-1:0] difference1_channel;
  logic [FILTER_W-1:0] difference1;
  logic [HIGH_W-1:0] difference1_delay2_high;
  logic [LOW_W-1:0] difference2_low;
  logic difference2_borrow;
  logic [LOW_W-1:0] delta_low;
  logic delta_borrow;
  logic [HIGH_W:0] subtrahend_high;

  logic difference2_valid;
  logic [SLOT_W-1:0] difference2_channel;
  logic [FILTER_W-1:0] difference2;
  logic [HIGH_W:0] delta_high;

  logic update_valid;
  logic [SLOT_W-1:0] update_channel;
  logic [FILTER_W-1:0] update_level;
  logic delta_sign;

  logic [LOW_W-1:0] partial_sum_low;
  logic [LOW_W-1:0] partial_sum_low_delayed;
  logic sum_low_carry;
  logic [HIGH_W-1:0] partial_sum_middle;
  logic sum_middle_carry;
  logic [LOW_W-1:0] sum_low;
  logic [HIGH_W-1:0] sum_middle;
  logic [SUM_TOP_W-1:0] sum_top;

  logic [LOW_W:0] low_difference;
  logic [HIGH_W-1:0] high_difference;
  logic high_borrow;
  logic [HIGH_W:0] delta_high_unwrapped;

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

  // clear at the edge after the 128th zero cycle
  // Every level and the sum are already zero a cycle earlier, so only
  // integrator 1 must take that cycle's input. The clear is registered to keep
  // the zero detector off the reset of every filter register.
  assign clear = !idle && !nonzero && (&zero_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= clear;
    end
  end

  assign flush = !rst_n || clear_pending;
  assign clk_en = !rst_n || nonzero || !idle || clear_pending;

  assign decimate = phase[4] == GROUP;
  assign slot = phase[SLOT_W-1:0];
  assign next_slot = slot + SLOT_W'(1);

  // integrators
  // Every adder is split into halves, and the high half adds the low half's
  // carry one edge later, so each high register lags its low one by a cycle.
  // Integrator 2 restarts from integrator 1 at its channel's decimation, so it
  // holds i2 - d1 and its value at the decimation is already the first comb
  // output.
  always_ff @(posedge gclk) begin
    for (int ch = 0; ch < GROUP_CHANNELS; ch++) begin
      if (flush) begin
        integrator1_low[ch] <= rst_n ? LOW_W'(occ[OCC_W*ch +: OCC_W]) : '0;
        integrator1_high[ch] <= '0;
        integrator1_carry[ch] <= 1'b0;
        integrator2_low[ch] <= '0;
        integrator2_high[ch] <= '0;
        integrator2_carry[ch] <= 1'b0;
      end else begin
        {integrator1_carry[ch], integrator1_low[ch]} <=
            integrator1_low[ch] + (LOW_W+1)'(occ[OCC_W*ch +: OCC_W]);
        integrator1_high[ch] <= integrator1_high[ch] + HIGH_W'(integrator1_carry[ch]);

        if (decimate && slot == SLOT_W'(ch)) begin
          integrator2_low[ch] <= integrator1_low[ch];
          integrator2_carry[ch] <= 1'b0;
        end else begin
          {integrator2_carry[ch], integrator2_low[ch]} <=
              integrator2_low[ch] + (LOW_W+1)'(integrator1_low[ch]);
        end

        if (sample_valid && sample_channel == SLOT_W'(ch)) begin
          integrator2_high[ch] <= integrator1_high[ch];
        end else begin
          integrator2_high[ch] <= integrator2_high[ch] + integrator1_high[ch]
                                  + HIGH_W'(integrator2_carry[ch]);
        end
      end
    end
  end

  // The comb's low halves run one edge ahead of the high halves and reach
  // the level on the same edge as before. The change of the sum is taken from
  // the first difference less delay 2 and the old level, a stage earlier, and
  // the sum is added in three parts that lead one another by an edge. Delay 2
  // and the level are read up to three edges early and summed before they are
  // needed, which is safe because each is rewritten only 32 cycles apart.

  // next channel's low halves
  always_ff @(posedge gclk) begin
    if (flush) begin
      early_delay2_low <= '0;
      early_level_low <= '0;
    end else begin
      early_delay2_low <= delay2[next_slot][LOW_W-1:0];
      early_level_low <= level[next_slot][LOW_W-1:0];
    end
  end

  // comb stage 1: low half of the first difference
  always_ff @(posedge gclk) begin
    if (flush) begin
      sample_valid <= 1'b0;
      sample_channel <= '0;
      sample_low <= '0;
      sample_delay2_low <= '0;
      sample_subtrahend_low <= '0;
      sample_delay2_high <= '0;
      sample_level_high <= '0;
    end else begin
      sample_valid <= decimate;
      sample_channel <= slot;
      sample_low <= integrator2_low[slot];
      sample_delay2_low <= early_delay2_low;
      sample_subtrahend_low <= early_delay2_low + (LOW_W+1)'(early_level_low);
      sample_delay2_high <= delay2[slot][FILTER_W-1:LOW_W];
      sample_level_high <= level[slot][FILTER_W-1:LOW_W];
    end
  end

  // comb stage 2: first difference whole, low halves of the second and of the change
  // The carry out of the low subtrahend is moved to the high one, so each
  // half of the change is a plain subtraction with one borrow.
  assign low_difference = {1'b0, sample_low} - {1'b0, sample_delay2_low};

  always_ff @(posedge gclk) begin
    if (flush) begin
      difference1_valid <= 1'b0;
      difference1_channel <= '0;
      difference1 <= '0;
      difference1_delay2_high <= '0;
      difference2_low <= '0;
      difference2_borrow <= 1'b0;
      delta_low <= '0;
      delta_borrow <= 1'b0;
      subtrahend_high <= '0;
    end else begin
      difference1_valid <= sample_valid;
      difference1_channel <= sample_channel;
      difference1 <= {integrator2_high[sample_channel], sample_low};
      difference1_delay2_high <= sample_delay2_high;
      {difference2_borrow, difference2_low} <= low_difference;
      {delta_borrow, delta_low} <= {1'b0, sample_low} - {1'b0, sample_subtrahend_low[LOW_W-1:0]};
      subtrahend_high <= sample_delay2_high + (HIGH_W+1)'(sample_level_high)
                         + (HIGH_W+1)'(sample_subtrahend_low[LOW_W]);
    end
  end

  // comb stage 3: second difference
  logic [GROUP_CHANNELS-1:0] delay2_clk;
  logic [GROUP_CHANNELS-1:0] level_clk;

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

  assign {high_borrow, high_difference} = {1'b0, difference1[FILTER_W-1:LOW_W]}
                                         - {1'b0, difference1_delay2_high}
                                         - (HIGH_W+1)'(difference2_borrow);

  // The second difference wraps at 18 bits, so a borrow out of it adds 2^18
  // to the change.
  assign delta_high_unwrapped = {1'b0, difference1[FILTER_W-1:LOW_W]}
                                - subtrahend_high - (HIGH_W+1)'(delta_borrow);

  always_ff @(posedge gclk) begin
    if (flush) begin
      difference2_valid <= 1'b0;
      difference2_channel <= '0;
      difference2 <= '0;
      delta_high <= '0;
    end else begin
      difference2_valid <= difference1_valid;
      difference2_channel <= difference1_channel;
      difference2 <= {high_difference, difference2_low};
      delta_high <= delta_high_unwrapped ^ {high_borrow, {HIGH_W{1'b0}}};
    end
  end

  // comb stage 4: level to write
  always_ff @(posedge gclk) begin
    if (flush) begin
      update_valid <= 1'b0;
      update_channel <= '0;
      update_level <= '0;
      delta_sign <= 1'b0;
    end else begin
      update_valid <= difference2_valid;
      update_channel <= difference2_channel;
      update_level <= difference2;
      delta_sign <= delta_high[HIGH_W];
    end
  end

  // sum parts ahead of the output
  always_ff @(posedge gclk) begin
    if (flush) begin
      partial_sum_low <= '0;
      sum_low_carry <= 1'b0;
    end else if (difference1_valid) begin
      {sum_low_carry, partial_sum_low} <= partial_sum_low + (LOW_W+1)'(delta_low);
    end
  end

  always_ff @(posedge gclk) begin
    if (flush) begin
      partial_sum_middle <= '0;
      sum_middle_carry <= 1'b0;
    end else if (difference2_valid) begin
      {sum_middle_carry, partial_sum_middle} <= partial_sum_middle + (HIGH_W+1)'(delta_high[HIGH_W-1:0])
                                                + (HIGH_W+1)'(sum_low_carry);
    end
  end

  always_ff @(posedge gclk) begin
    if (flush) begin
      partial_sum_low_delayed <= '0;
    end else begin
      partial_sum_low_delayed <= partial_sum_low;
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
      sum_low <= '0;
      sum_middle <= '0;
      sum_top <= '0;
    end else begin
      sum_low <= partial_sum_low_delayed;
      sum_middle <= partial_sum_middle;
      if (update_valid) begin
        sum_top <= sum_top + {SUM_TOP_W{delta_sign}} + SUM_TOP_W'(sum_middle_carry);
      end
    end
  end

  assign sum = {sum_top, sum_middle, sum_low};

  always_comb begin
    for (int ch = 0; ch < GROUP_CHANNELS; ch++) begin
      filtered[FILTER_W*ch +: FILTER_W] = level[ch];
    end
  end

endmodule
