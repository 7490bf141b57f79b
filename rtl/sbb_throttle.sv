module sbb_throttle
  import sbb_pkg::*;
(
  input  logic clk,
  input  logic gclk,
  input  logic rst_n,
  input  logic scan_en,
  output logic clk_en,
  input  logic [SEAM_PORTS-1:0] inj_valid,
  input  logic [SEAM_PORTS*CLASS_W-1:0] inj_class,
  output logic [SEAM_PORTS*CLASSES-1:0] throttle,
  output logic [SEAM_PORTS*CLASSES-1:0] throttle_status,
  input  logic [CLASSES*RATE_W-1:0] cfg_rate,
  input  logic [CLASSES*RATE_W-1:0] cfg_burst,
  input  logic [3*SUM_W-1:0] cfg_far_threshold,
  input  logic [SUM_W-1:0] far_sum
);

  localparam int BUCKETS = SEAM_PORTS * CLASSES;

  // 13 fraction bits against the 10 of the registers keep rate/8 exact
  localparam int EXTRA_FRACTION = 3;
  localparam int TOKEN_W = RATE_W + EXTRA_FRACTION;
  localparam int BUCKET_W = TOKEN_W + 1;
  localparam int TOTAL_W = BUCKET_W + 1;

  localparam logic [RATE_W-1:0] BURST_MIN = RATE_W'(3 << 10);
  localparam logic [RATE_W-1:0] BURST_SMALL = RATE_W'(4 << 10);
  localparam logic signed [TOTAL_W-1:0] ONE_TOKEN = TOTAL_W'(1 << 13);
  localparam logic signed [BUCKET_W-1:0] BUCKET_MIN = {1'b1, {(BUCKET_W-1){1'b0}}};

  // the input is registered and a port reacts a cycle late, so two more injections
  // can follow the one that takes a bucket below this level
  localparam logic signed [TOTAL_W-1:0] THROTTLE_LEVEL = TOTAL_W'(3 << 13);

  logic [SEAM_PORTS-1:0] injection_valid;
  logic [SEAM_PORTS*CLASS_W-1:0] injection_class;
  logic [BUCKETS-1:0] inject;
  logic [1:0] scale;

  logic [RATE_W-1:0] burst_limit [CLASSES];
  logic [TOKEN_W-1:0] scaled_rate [CLASSES];
  logic signed [TOTAL_W-1:0] burst_scaled [CLASSES];
  logic signed [TOTAL_W-1:0] refill_level [CLASSES];
  logic [RATE_W-1:0] burst_q [CLASSES];
  logic burst_small_q [CLASSES];
  logic [TOKEN_W-1:0] rate_q [CLASSES];
  logic signed [TOTAL_W-1:0] spend_rate_q [CLASSES];
  logic signed [BUCKET_W-1:0] headroom_q [CLASSES];
  logic signed [TOTAL_W-1:0] refill_level_q [CLASSES];
  logic signed [TOTAL_W-1:0] spend_level_q [CLASSES];
  logic signed [TOTAL_W-1:0] floor_q [CLASSES];
  logic burst_stale;
  logic burst_pending;
  logic rate_stale;
  logic threshold_en;
  logic threshold_clk;

  logic signed [BUCKET_W-1:0] bucket [BUCKETS];
  logic [BUCKETS-1:0] full;
  logic signed [TOTAL_W-1:0] refill_total [BUCKETS];
  logic signed [TOTAL_W-1:0] spend_total [BUCKETS];
  logic [BUCKETS-1:0] over;
  logic [BUCKETS-1:0] below;
  logic [BUCKETS-1:0] saturate;
  logic [BUCKETS-1:0] refill_low;
  logic [BUCKETS-1:0] spend_low;
  logic signed [BUCKET_W-1:0] bucket_next [BUCKETS];
  logic [BUCKETS-1:0] full_next;
  logic [BUCKETS-1:0] throttle_next;

  // registered injections, never gated
  // the ports feed these flops directly and the class is decoded after them,
  // because the input budget leaves no room for the decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      injection_valid <= '0;
    end else begin
      injection_valid <= inj_valid;
    end
    injection_class <= inj_class;
  end

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      inject[b] = injection_valid[b / CLASSES] && (injection_class[CLASS_W*(b / CLASSES) +: CLASS_W] == CLASS_W'(b % CLASSES));
    end
  end

  // rate scale from the far channels, never gated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale <= 2'd0;
    end else if (far_sum >= cfg_far_threshold[2*SUM_W +: SUM_W]) begin
      scale <= 2'd3;
    end else if (far_sum >= cfg_far_threshold[1*SUM_W +: SUM_W]) begin
      scale <= 2'd2;
    end else if (far_sum >= cfg_far_threshold[0*SUM_W +: SUM_W]) begin
      scale <= 2'd1;
    end else begin
      scale <= 2'd0;
    end
  end

  // class parameters
  // headroom takes the floored burst as a select after both subtractions, to
  // keep the burst compare off the register path
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      if (cfg_burst[RATE_W*c +: RATE_W] < BURST_MIN) begin
        burst_limit[c] = BURST_MIN;
      end else begin
        burst_limit[c] = cfg_burst[RATE_W*c +: RATE_W];
      end
      scaled_rate[c] = {cfg_rate[RATE_W*c +: RATE_W], {EXTRA_FRACTION{1'b0}}} >> scale;
      burst_scaled[c] = $signed({2'b00, cfg_burst[RATE_W*c +: RATE_W], {EXTRA_FRACTION{1'b0}}}) - $signed({2'b00, scaled_rate[c]});
      refill_level[c] = THROTTLE_LEVEL - $signed({2'b00, scaled_rate[c]});
    end
  end

  // every bucket threshold is precomputed here and compared with the bucket
  // itself, so the compares run beside the adders
  // They load in reset and whenever a source differs from what they were
  // computed from, so they need no reset value. With the gate closed a load
  // would write what they hold.
  always_comb begin
    rate_stale = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      if (scaled_rate[c] != rate_q[c]) begin
        rate_stale = 1'b1;
      end
    end
  end

  assign threshold_en = !rst_n || rate_stale || burst_stale;

  sbb_clock_gate u_threshold_gate (
    .clk         (gclk),
    .enable      (threshold_en),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      burst_q[c] <= burst_limit[c];
      burst_small_q[c] <= burst_limit[c] < BURST_SMALL;
      rate_q[c] <= scaled_rate[c];
      spend_rate_q[c] <= $signed({2'b00, scaled_rate[c]}) - ONE_TOKEN;
      if (cfg_burst[RATE_W*c +: RATE_W] < BURST_MIN) begin
        headroom_q[c] <= refill_level[c][BUCKET_W-1:0];
      end else begin
        headroom_q[c] <= burst_scaled[c][BUCKET_W-1:0];
      end
      refill_level_q[c] <= refill_level[c];
      spend_level_q[c] <= refill_level[c] + ONE_TOKEN;
      floor_q[c] <= TOTAL_W'(BUCKET_MIN) + ONE_TOKEN - $signed({2'b00, scaled_rate[c]});
    end
  end

  // a new burst wakes the gate for two edges: one loads it, the next applies it
  always_comb begin
    burst_stale = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      if (burst_limit[c] != burst_q[c]) begin
        burst_stale = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      burst_pending <= 1'b0;
    end else begin
      burst_pending <= burst_stale;
    end
  end

  // a valid port always selects one class, so its bit stands for the decoded injections
  assign clk_en = !rst_n || (|injection_valid) || !(&full) || burst_stale || burst_pending;

  // bucket update: cap at the burst, then spend
  // only a spend can reach the floor, since the rate is never negative
  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      refill_total[b] = TOTAL_W'(bucket[b]) + $signed({2'b00, rate_q[b % CLASSES]});
      spend_total[b] = TOTAL_W'(bucket[b]) + spend_rate_q[b % CLASSES];
      over[b] = bucket[b] > headroom_q[b % CLASSES];
      below[b] = bucket[b] < headroom_q[b % CLASSES];
      saturate[b] = TOTAL_W'(bucket[b]) < floor_q[b % CLASSES];
      refill_low[b] = TOTAL_W'(bucket[b]) < refill_level_q[b % CLASSES];
      spend_low[b] = TOTAL_W'(bucket[b]) < spend_level_q[b % CLASSES];

      if (inject[b]) begin
        if (over[b]) begin
          bucket_next[b] = $signed({1'b0, burst_q[b % CLASSES], {EXTRA_FRACTION{1'b0}}}) - ONE_TOKEN[BUCKET_W-1:0];
          throttle_next[b] = burst_small_q[b % CLASSES];
        end else if (saturate[b]) begin
          bucket_next[b] = BUCKET_MIN;
          throttle_next[b] = 1'b1;
        end else begin
          bucket_next[b] = spend_total[b][BUCKET_W-1:0];
          throttle_next[b] = spend_low[b];
        end
      end else begin
        if (over[b]) begin
          bucket_next[b] = $signed({1'b0, burst_q[b % CLASSES], {EXTRA_FRACTION{1'b0}}});
          throttle_next[b] = 1'b0;
        end else begin
          bucket_next[b] = refill_total[b][BUCKET_W-1:0];
          throttle_next[b] = refill_low[b];
        end
      end
      full_next[b] = !inject[b] && !below[b];
    end
  end

  // the port flops have no other load, so they can sit at the pins
  // the register file reads the status copy
  always_ff @(posedge gclk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (!rst_n) begin
        bucket[b] <= $signed({1'b0, burst_limit[b % CLASSES], {EXTRA_FRACTION{1'b0}}});
        full[b] <= 1'b1;
        throttle[b] <= 1'b0;
        throttle_status[b] <= 1'b0;
      end else begin
        bucket[b] <= bucket_next[b];
        full[b] <= full_next[b];
        throttle[b] <= throttle_next[b];
        throttle_status[b] <= throttle_next[b];
      end
    end
  end

endmodule
