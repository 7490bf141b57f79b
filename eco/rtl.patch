Revision 1.2 of the RTL, built as a metal-only ECO on the 1.1 layout.

STATUS bit 13 (HOLD_FULL) is set at the edge after the one at which either
port's hold queue count rises to HOLD_DEPTH. Each port keeps its full flag a
cycle in full_seen on clk, hold_fill is the flag's rise, and the register file
sets hold_full from it at the next edge. IRQ_ENABLE bit 13 is hold_full_enable, irq takes HOLD_FULL under
it, and ID reads 0x5BB0_0101. The new registers are on the free-running clk
with their own enables, and no clock gate's enable changes.

diff --git a/rtl/sbb.sv b/rtl/sbb.sv
index 0120d9b..646b69c 100644
--- a/rtl/sbb.sv
+++ b/rtl/sbb.sv
@@ -177,6 +177,7 @@ module sbb
   logic [RANGE_W-1:0] last_hot;
   logic [RANGE_W-1:0] last_cold;
   logic [31:0] sample_drops;
+  logic [1:0] hold_fill;
 
   sbb_clock_reset u_clock_reset (
     .clk              (clk),
@@ -242,7 +243,8 @@ module sbb
     .slot_request     (slot_request[0]),
     .slot_grant       (slot_grant[0]),
     .sample_valid     (sample_valid[0]),
-    .sample_range     (sample_range[0*RANGE_W +: RANGE_W])
+    .sample_range     (sample_range[0*RANGE_W +: RANGE_W]),
+    .hold_fill        (hold_fill[0])
   );
 
   sbb_port #(
@@ -283,7 +285,8 @@ module sbb
     .slot_request     (slot_request[1]),
     .slot_grant       (slot_grant[1]),
     .sample_valid     (sample_valid[1]),
-    .sample_range     (sample_range[1*RANGE_W +: RANGE_W])
+    .sample_range     (sample_range[1*RANGE_W +: RANGE_W]),
+    .hold_fill        (hold_fill[1])
   );
 
   sbb_remap_table u_remap_table (
@@ -478,6 +481,7 @@ module sbb
     .last_hot            (last_hot),
     .last_cold           (last_cold),
     .sample_drops        (sample_drops),
+    .hold_fill           (hold_fill),
     .irq                 (irq)
   );
 
diff --git a/rtl/sbb_port.sv b/rtl/sbb_port.sv
index a9b7840..ee541fd 100644
--- a/rtl/sbb_port.sv
+++ b/rtl/sbb_port.sv
@@ -47,7 +47,8 @@ module sbb_port
   output logic slot_grant,
 
   output logic sample_valid,
-  output logic [RANGE_W-1:0] sample_range
+  output logic [RANGE_W-1:0] sample_range,
+  output logic hold_fill
 );
 
   localparam int SAMPLE_W = 15;
@@ -155,6 +156,23 @@ module sbb_port
     .full_next  (queue_full_next)
   );
 
+  // fill event for STATUS.HOLD_FULL
+  // The full flag is taken again on the free-running clock, so the port's
+  // gate is unchanged, and hold_fill is 1 in the cycle after the edge at which
+  // the count rose to the depth. Taking the rise from the registered count
+  // keeps the port's new logic to the flag's compare.
+  logic full_seen;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      full_seen <= 1'b0;
+    end else begin
+      full_seen <= queue_full;
+    end
+  end
+
+  assign hold_fill = queue_full & !full_seen;
+
   // ready for the next cycle
   // a request taken while ready is high must find room in the queue in the
   // cycle after, so ready falls as soon as the queue is about to fill
diff --git a/rtl/sbb_regs.sv b/rtl/sbb_regs.sv
index cb0d7ea..aa08588 100644
--- a/rtl/sbb_regs.sv
+++ b/rtl/sbb_regs.sv
@@ -56,6 +56,7 @@ module sbb_regs
   input  logic [RANGE_W-1:0] last_hot,
   input  logic [RANGE_W-1:0] last_cold,
   input  logic [31:0] sample_drops,
+  input  logic [1:0] hold_fill,
   output logic irq
 );
 
@@ -89,7 +90,7 @@ module sbb_regs
   localparam logic [15:0] OFFSET_THROTTLE = 16'h0088;
   localparam logic [15:0] OFFSET_LEVEL = 16'h0100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5BB0_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5BB0_0101;
 
   // a burst below 3.0 tokens would keep the throttle bit on for good
   localparam logic [RATE_W-1:0] BURST_FLOOR = 18'h00C00;
@@ -119,6 +120,9 @@ module sbb_regs
   logic [STICKY_W-1:0] sticky;
   logic [STICKY_W-1:0] sticky_set;
   logic [STICKY_W-1:0] sticky_clear;
+  logic hold_full;
+  logic hold_full_clear;
+  logic hold_full_enable;
   logic [SUM_W-1:0] far_threshold [3];
   logic [RATE_W-1:0] rate [CLASSES];
   logic [RATE_W-1:0] burst [CLASSES];
@@ -287,8 +291,8 @@ module sbb_regs
 
   // register views
   assign word_ctrl = {20'd0, cfg_sample_shift, 6'd0, cfg_migrate, cfg_enable};
-  assign word_status = {19'd0, sticky, 3'd0, table_occupied, cur_gen, drain_active, migration_busy, run};
-  assign word_irq_enable = {19'd0, irq_enable, 8'd0};
+  assign word_status = {18'd0, hold_full, sticky, 3'd0, table_occupied, cur_gen, drain_active, migration_busy, run};
+  assign word_irq_enable = {18'd0, hold_full_enable, irq_enable, 8'd0};
   assign word_window = {16'd0, cfg_window_base};
   assign word_die = {18'd0, cfg_die_bit, 7'd0, cfg_die_id};
   assign word_pool_near = {4'd0, cfg_near_count, 5'd0, cfg_near_base};
@@ -459,11 +463,29 @@ module sbb_regs
     end
   end
 
+  // HOLD_FULL and its enable
+  // Both are on the free-running clock with their own enables, and a fill
+  // stays out of sticky_set, so that the register file's gate opens in
+  // exactly the cycles it did before.
+  assign hold_full_clear = write_enable & sel_status & cmd_strb[1] & cmd_wdata[13];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hold_full <= 1'b0;
+      hold_full_enable <= 1'b0;
+    end else begin
+      hold_full <= (hold_full & !hold_full_clear) | (|hold_fill);
+      if (write_enable && sel_irq_enable) begin
+        hold_full_enable <= next_irq_enable[13];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(sticky & irq_enable);
+      irq <= |(sticky & irq_enable) | (hold_full & hold_full_enable);
     end
   end
 
