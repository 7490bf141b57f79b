module sbb_port
  import sbb_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int PORT = 0,
  // verilator lint_on UNUSEDPARAM
  parameter int HOLD_DEPTH = 12
) (
  input  logic clk,
  input  logic gclk,
  input  logic rst_n,
  input  logic scan_en,
  output logic clk_en,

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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ENTRY_W-1:0] lookup_entry,
  // verilator lint_on UNUSEDSIGNAL
  input  logic slot_request,
  output logic slot_grant,

  output logic sample_valid,
  output logic [RANGE_W-1:0] sample_range,
  output logic hold_fill
);

  localparam int SAMPLE_W = 15;

  logic accept;
  logic ready_reg;
  logic ready_next;
  logic s0_valid;
  logic [ADDR_W-1:0] s0_addr;
  logic [CLASS_W-1:0] s0_class;
  logic s0_window;
  logic s0_draining;
  logic s0_held;
  logic s0_to_s1;
  logic s0_wait;

  logic queue_push;
  logic queue_empty;
  logic queue_full;
  logic queue_full_next;
  logic [ADDR_W-1:0] head_addr;
  logic [CLASS_W-1:0] head_class;
  logic head_window;
  logic head_draining;
  logic replay;
  logic replay_waiting;

  logic s1_load;
  logic s1_valid;
  logic s1_gen;
  logic [ADDR_W-1:0] s1_addr;
  logic [CLASS_W-1:0] s1_class;
  logic s2_valid;
  logic s2_lookup;
  logic s2_gen;
  logic [ADDR_W-1:0] s2_addr;
  logic [CLASS_W-1:0] s2_class;
  logic s3_valid;
  logic s3_lookup;
  logic s3_gen;
  logic [ADDR_W-1:0] s3_addr;
  logic [63:0] die_source;
  logic [CLASS_W-1:0] s3_class;
  logic remapped;

  logic [3:0] sample_shift;
  logic [SAMPLE_W-1:0] sample_mask;
  logic [SAMPLE_W-1:0] sample_count;
  logic sample_due;

  logic cpl_valid_reg;
  logic cpl_gen_reg;
  logic [1:0] count_up;
  logic [1:0] count_down;
  logic inflight_stop;
  logic grant_ready;

  // input register
  assign req_ready = ready_reg & rst_n;
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= accept | s0_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s0_addr <= req_addr;
      s0_class <= req_class;
    end
  end

  // hold decision, the window is above the range and the range above bit 21
  assign s0_window = s0_addr[47:WINDOW_LSB] == cfg_window_base[15:WINDOW_LSB-32];
  assign s0_draining = drain_active & s0_window & ((s0_addr[WINDOW_LSB-1:21] == drain_range0) | (s0_addr[WINDOW_LSB-1:21] == drain_range1));
  assign head_window = head_addr[47:WINDOW_LSB] == cfg_window_base[15:WINDOW_LSB-32];
  assign head_draining = drain_active & head_window & ((head_addr[WINDOW_LSB-1:21] == drain_range0) | (head_addr[WINDOW_LSB-1:21] == drain_range1));

  assign replay_waiting = !queue_empty & !head_draining;
  assign replay = replay_waiting & !slot_request;
  assign s0_held = !queue_empty | s0_draining;
  assign s0_to_s1 = s0_valid & !s0_held;
  assign queue_push = s0_valid & s0_held & (!queue_full | replay);
  assign s0_wait = s0_valid & s0_held & queue_full & !replay;
  assign s1_load = replay | s0_to_s1;

  sbb_hold_queue #(
    .DEPTH (HOLD_DEPTH)
  ) u_hold_queue (
    .clk        (gclk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_addr  (s0_addr),
    .push_class (s0_class),
    .pop        (replay),
    .head_addr  (head_addr),
    .head_class (head_class),
    .empty      (queue_empty),
    .full       (queue_full),
    .full_next  (queue_full_next)
  );

  // fill event for STATUS.HOLD_FULL
  // The full flag is taken again on the free-running clock, so the port's
  // gate is unchanged, and hold_fill is 1 in the cycle after the edge at which
  // the count rose to the depth. Taking the rise from the registered count
  // keeps the port's new logic to the flag's compare.
  logic full_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_seen <= 1'b0;
    end else begin
      full_seen <= queue_full;
    end
  end

  assign hold_fill = queue_full & !full_seen;

  // ready for the next cycle
  // a request taken while ready is high must find room in the queue in the
  // cycle after, so ready falls as soon as the queue is about to fill
  assign inflight_stop = (inflight0 >= INFLIGHT_W'(INFLIGHT_STOP)) | (inflight1 >= INFLIGHT_W'(INFLIGHT_STOP));
  assign ready_next = cfg_enable & !slot_request & !inflight_stop & !queue_full_next & !replay_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= ready_next;
    end
  end

  // in-flight counts, one a generation
  // completions are registered at the pins, which keeps the pin budget off
  // the counters and only makes a count fall one cycle later. a completion
  // is dropped at the pin while run is low, so none taken then can reach a
  // count that has just been released from zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid_reg <= 1'b0;
    end else begin
      cpl_valid_reg <= cpl_valid & run;
    end
  end

  always_ff @(posedge clk) begin
    cpl_gen_reg <= cpl_gen;
  end

  assign count_down[0] = cpl_valid_reg & !cpl_gen_reg;
  assign count_down[1] = cpl_valid_reg & cpl_gen_reg;

  assign count_up[0] = s1_load & !cur_gen;
  assign count_up[1] = s1_load & cur_gen;

  // next values are formed ahead of the S1 load, which only selects one
  logic [INFLIGHT_W-1:0] inflight0_loaded;
  logic [INFLIGHT_W-1:0] inflight0_idle;
  logic [INFLIGHT_W-1:0] inflight1_loaded;
  logic [INFLIGHT_W-1:0] inflight1_idle;

  assign inflight0_loaded = count_down[0] ? inflight0 : inflight0 + 1'b1;
  assign inflight0_idle = count_down[0] ? inflight0 - 1'b1 : inflight0;
  assign inflight1_loaded = count_down[1] ? inflight1 : inflight1 + 1'b1;
  assign inflight1_idle = count_down[1] ? inflight1 - 1'b1 : inflight1;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      inflight0 <= '0;
    end else if (count_up[0]) begin
      inflight0 <= inflight0_loaded;
    end else begin
      inflight0 <= inflight0_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      inflight1 <= '0;
    end else if (count_up[1]) begin
      inflight1 <= inflight1_loaded;
    end else begin
      inflight1 <= inflight1_idle;
    end
  end

  // slot grant
  // a request left in S0 for the hold queue cannot reach S1 while replay is
  // paused, so it does not hold back the grant. waiting for it would hang a
  // flip that arrives with the queue full.
  assign grant_ready = !accept & (!s0_valid | s0_held);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slot_grant <= 1'b0;
    end else begin
      slot_grant <= slot_request & (slot_grant | grant_ready);
    end
  end

  // S1, bank address
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      s1_valid <= s1_load;
      lookup_valid <= (replay & head_window) | (s0_to_s1 & s0_window);
    end
  end

  always_ff @(posedge gclk) begin
    s1_gen <= cur_gen;
    if (replay) begin
      s1_addr <= head_addr;
      s1_class <= head_class;
    end else begin
      s1_addr <= s0_addr;
      s1_class <= s0_class;
    end
  end

  assign lookup_range = s1_addr[WINDOW_LSB-1:21];

  // sampling, one in 2^shift of the in-window lookups
  assign sample_shift = (cfg_sample_shift == 4'd0) ? 4'd1 : cfg_sample_shift;
  assign sample_mask = (SAMPLE_W'(1) << sample_shift) - SAMPLE_W'(1);
  assign sample_due = (sample_count & sample_mask) == '0;

  // S2, bank read
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_lookup <= 1'b0;
      sample_valid <= 1'b0;
      sample_count <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_lookup <= lookup_valid;
      sample_valid <= lookup_valid & sample_due;
      if (lookup_valid) begin
        sample_count <= sample_count + 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    s2_gen <= s1_gen;
    s2_addr <= s1_addr;
    s2_class <= s1_class;
  end

  assign sample_range = s2_addr[WINDOW_LSB-1:21];

  // S3, row registered beside the bank
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_lookup <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_lookup <= s2_lookup;
    end
  end

  always_ff @(posedge gclk) begin
    s3_gen <= s2_gen;
    s3_addr <= s2_addr;
    s3_class <= s2_class;
  end

  // S4, response
  assign remapped = s3_lookup & lookup_entry[ENTRY_VALID];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= s3_valid;
    end
  end

  always_ff @(posedge gclk) begin
    rsp_gen <= s3_gen;
    rsp_class <= s3_class;
    if (remapped) begin
      rsp_addr <= {s3_addr[47:WINDOW_LSB], lookup_entry[FRAME_W-1:0], s3_addr[20:0]};
      rsp_die <= lookup_entry[ENTRY_DIE];
    end else begin
      rsp_addr <= s3_addr;
      rsp_die <= die_source[cfg_die_bit];
    end
  end

  // a die bit above 47 reads as 0
  assign die_source = {{(64 - ADDR_W){1'b0}}, s3_addr};

  // activity
  assign busy = s0_valid | s1_valid | s2_valid | s3_valid | rsp_valid | !queue_empty;
  assign clk_en = !rst_n | busy | slot_request | slot_grant;

endmodule
