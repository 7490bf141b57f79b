Testbench of revision 1.2: HOLD_FULL, IRQ_ENABLE bit 13 and ID.

Expected values of the 1.1 tests that the revision changes:
  sbb_tb_pkg.sv: ID_VALUE is 0x5BB0_0101 (was 0x5BB0_0100), which every ID
    read of the axi and resets tests expects.
  sbb_tb_tests.svh, test_axi: the read and write check masks IRQ_ENABLE with
    0x0000_3F00 (was 0x0000_1F00), since bit 13 is now stored.
  sbb_tb.sv: the IRQ_ENABLE model keeps bits 13:8 (IRQ_MASK) and the irq check
    of expect_sticky covers STATUS 13:8 (was 12:8).
No STATUS value of the 1.1 tests changes. Their sticky checks mask STATUS
with 0x0000_1F00, and they read STATUS whole only where no hold queue has
filled, so HOLD_FULL reads 0 there. No other expected value of the 1.1 tests
changes. The runs fullflag and fullirq are new, with a per-cycle model of
HOLD_FULL and irq.

--- a/tb/sbb_tb.sv
+++ b/tb/sbb_tb.sv
@@ -300,7 +300,7 @@
     logic [31:0] value;
     case (addr)
       REG_CTRL: m_ctrl = merge_strobes(m_ctrl, data, strb) & 32'h0000_0F03;
-      REG_IRQ_ENABLE: m_irq_enable = merge_strobes(m_irq_enable, data, strb) & STICKY_MASK;
+      REG_IRQ_ENABLE: m_irq_enable = merge_strobes(m_irq_enable, data, strb) & IRQ_MASK;
       default: begin
         if (addr >= REG_FAR_THRESHOLD && addr < REG_FAR_THRESHOLD + 16'hC) begin
           int t;
@@ -635,6 +635,149 @@
     end
   endtask
 
+  // HOLD_FULL and irq model
+  // While a port is tracked, every request it takes goes to its hold queue,
+  // which starts empty: the test sends only to draining ranges during a copy.
+  // The count rises at the edge after the request is taken, the port's fill
+  // register follows at that edge and HOLD_FULL at the next.
+
+  bit full_watch;
+  bit full_track [2];
+  int full_count [2];
+  bit full_s0 [2];
+  bit full_fill [2];
+  bit full_taken [2];
+  bit m_hold_full;
+  bit m_hold_full_seen [256];
+  bit m_irq;
+  bit other_known;
+  logic [4:0] m_other;
+  logic [31:0] enable_before;
+  bit full_clear_now;
+  logic [4:0] other_clear_now;
+  int full_sets;
+  longint full_set_edge;
+  int full_meets;
+  int irq_rises;
+  longint irq_rise_edge;
+  int irq_falls;
+  longint irq_fall_edge;
+  bit irq_previous;
+  int release_port;
+  int release_offset;
+  logic [47:0] release_addr;
+
+  function automatic void full_model_reset();
+    full_watch = 0;
+    for (int p = 0; p < 2; p++) begin
+      full_track[p] = 0;
+      full_count[p] = 0;
+      full_s0[p] = 0;
+      full_fill[p] = 0;
+      full_taken[p] = 0;
+    end
+    m_hold_full = 0;
+    for (int t = 0; t < 256; t++)
+      m_hold_full_seen[t] = 0;
+    m_irq = 0;
+    other_known = 1;
+    m_other = '0;
+    enable_before = IRQ_ENABLE_RESET;
+    full_sets = 0;
+    full_set_edge = -1;
+    full_meets = 0;
+    irq_rises = 0;
+    irq_rise_edge = -1;
+    irq_falls = 0;
+    irq_fall_edge = -1;
+    irq_previous = 0;
+    release_port = -1;
+    release_offset = 0;
+  endfunction
+
+  // checks on the state before the edge, and what acts at it
+  task automatic hold_full_check();
+    longint now;
+    now = cycle;
+    if (monitors_on && !core_acting) begin
+      if (irq === 1'b1 && !irq_previous) begin
+        irq_rises++;
+        irq_rise_edge = now;
+      end
+      if (irq === 1'b0 && irq_previous) begin
+        irq_falls++;
+        irq_fall_edge = now;
+      end
+      if (full_watch && (other_known || enable_before[12:8] == 5'd0) && irq !== m_irq)
+        error($sformatf("irq %0d, the model gives %0d (HOLD_FULL %0d, STATUS 12:8 %b, IRQ_ENABLE %h)",
+                        irq, m_irq, m_hold_full, m_other, enable_before));
+    end
+    irq_previous = irq === 1'b1;
+    enable_before = m_irq_enable;
+    full_clear_now = 0;
+    other_clear_now = '0;
+    foreach (write_effects[i])
+      if (write_effects[i].act == now && write_effects[i].addr == REG_STATUS && write_effects[i].strb[1]) begin
+        full_clear_now |= write_effects[i].data[ST_HOLD_FULL];
+        other_clear_now |= write_effects[i].data[12:8];
+      end
+    for (int p = 0; p < 2; p++)
+      full_taken[p] = monitors_on && req_valid[p] && req_ready[p] === 1'b1;
+
+    // the last request of a fill is presented so that HOLD_FULL is set
+    // release_offset edges after the edge at which a clear of it acts
+    if (release_port >= 0)
+      foreach (write_effects[i])
+        if (write_effects[i].addr == REG_STATUS && write_effects[i].data[ST_HOLD_FULL] &&
+            write_effects[i].act == now + 3 - release_offset) begin
+          directed[release_port].push_back(release_addr);
+          release_port = -1;
+          break;
+        end
+  endtask
+
+  // state after the edge
+  task automatic hold_full_update();
+    longint now;
+    bit set_now;
+    now = cycle;
+    set_now = full_fill[0] | full_fill[1];
+    m_irq = |({m_hold_full, m_other} & enable_before[13:8]);
+    if (set_now) begin
+      full_sets++;
+      full_set_edge = now;
+      if (full_clear_now)
+        full_meets++;
+    end
+    m_hold_full = (m_hold_full & !full_clear_now) | set_now;
+    m_other = m_other & ~other_clear_now;
+    for (int p = 0; p < 2; p++) begin
+      bit rise;
+      rise = 0;
+      if (full_track[p]) begin
+        if (full_s0[p] && full_count[p] < HOLD_DEPTH) begin
+          full_count[p]++;
+          full_s0[p] = 0;
+          rise = full_count[p] == HOLD_DEPTH;
+        end
+        if (full_taken[p]) begin
+          if (full_s0[p])
+            error($sformatf("port %0d took a request while one waited in S0 for a full queue", p));
+          full_s0[p] = 1;
+        end
+      end
+      full_fill[p] = rise;
+    end
+    if (core_acting) begin
+      m_irq = 0;
+      m_hold_full = 0;
+      m_other = '0;
+      full_fill[0] = 0;
+      full_fill[1] = 0;
+    end
+    m_hold_full_seen[now & 255] = m_hold_full;
+  endtask
+
   // fabric completions
 
   int cpl_budget [2];
@@ -1174,6 +1317,7 @@
     end
     axi_clock_check(this_edge_axi);
 
+    hold_full_check();
     for (int p = 0; p < 2; p++)
       port_cycle(p);
     for (int p = 0; p < 2; p++)
@@ -1211,6 +1355,7 @@
       if (copy_outstanding)
         copy_orphaned = 1;
     end
+    hold_full_update();
     enable_after[cycle & 63] = enabled();
     if (cycle >= trace_from && cycle <= trace_to)
       $display("trace %0d: rst %b%b acting %b%b ready %b rsp %b gen %b cpl %b%b axi aw%b w%b ar%b b%b r%b copy %b/%b done %b throttle %h",
@@ -1537,8 +1682,8 @@
     read_status(status);
     if ((status & STICKY_MASK) !== bits)
       error($sformatf("%s: sticky status %h, expected %h", what, status & STICKY_MASK, bits));
-    if (irq !== |(status & STICKY_MASK & m_irq_enable))
-      error($sformatf("%s: irq %0d with sticky status %h and IRQ_ENABLE %h", what, irq, status & STICKY_MASK, m_irq_enable));
+    if (irq !== |(status & IRQ_MASK & m_irq_enable))
+      error($sformatf("%s: irq %0d with status %h and IRQ_ENABLE %h", what, irq, status & IRQ_MASK, m_irq_enable));
   endtask
 
   task automatic clear_sticky();
@@ -1884,6 +2029,7 @@
       stop_probe_taken[p] = -1;
     end
     irq_seen = 0;
+    full_model_reset();
     copy_error_current = 0;
     copy_orphaned = 0;
     stray_done_pulses = 0;
@@ -2054,7 +2200,8 @@
     tests_started = 0;
     init_bench();
     note($sformatf("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns));
-    if (!(test_name inside {"workload", "xcheck", "idle", "migrate", "holdfull", "filters", "throttle", "axi", "resets"})) begin
+    if (!(test_name inside {"workload", "xcheck", "idle", "migrate", "holdfull", "filters", "throttle", "axi", "resets",
+                           "fullflag", "fullirq"})) begin
       error($sformatf("unknown test %s", test_name));
       $display("BENCH FAIL unknown test");
       $finish;
@@ -2137,5 +2284,21 @@
       test_finished = 1;
     end
   end
+
+  initial begin
+    wait (tests_started);
+    if (test_name == "fullflag") begin
+      test_fullflag();
+      test_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (tests_started);
+    if (test_name == "fullirq") begin
+      test_fullirq();
+      test_finished = 1;
+    end
+  end
 
 endmodule
--- a/tb/sbb_tb_pkg.sv
+++ b/tb/sbb_tb_pkg.sv
@@ -28,7 +28,7 @@
   localparam logic [15:0] REG_THROTTLE = 16'h088;
   localparam logic [15:0] REG_LEVEL = 16'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5BB0_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5BB0_0101;
 
   // status bits
   localparam int ST_RUN = 0;
@@ -41,7 +41,9 @@
   localparam int ST_DRAIN_TIMEOUT = 10;
   localparam int ST_COPY_LATE = 11;
   localparam int ST_COPY_ERROR = 12;
+  localparam int ST_HOLD_FULL = 13;
   localparam logic [31:0] STICKY_MASK = 32'h0000_1F00;
+  localparam logic [31:0] IRQ_MASK = 32'h0000_3F00;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
--- a/tb/sbb_tb_tests.svh
+++ b/tb/sbb_tb_tests.svh
@@ -1162,7 +1162,7 @@
 
     phase = "read and write";
     regs.push_back('{REG_CTRL, 32'h0000_0F02, CTRL_RESET});
-    regs.push_back('{REG_IRQ_ENABLE, 32'h0000_1F00, IRQ_ENABLE_RESET});
+    regs.push_back('{REG_IRQ_ENABLE, 32'h0000_3F00, IRQ_ENABLE_RESET});
     regs.push_back('{REG_WINDOW, 32'h0000_FFFF, 32'h0});
     regs.push_back('{REG_DIE, 32'h0000_3F01, DIE_RESET});
     regs.push_back('{REG_POOL_NEAR, 32'h0FFF_07FF, POOL_NEAR_RESET});
@@ -1715,3 +1715,340 @@
     expect_remap(1300, "at the end");
     expect_remap(1, "at the end");
   endtask
+
+  // HOLD_FULL: hold queues filled while a copy holds the drain
+
+  int held_swaps;
+
+  // a swap of ranges 500 and 3, each way in turn, whose copy takes delay cycles
+  function automatic int held_hot();
+    return held_swaps % 2 == 0 ? 500 : 3;
+  endfunction
+
+  function automatic int held_cold();
+    return held_swaps % 2 == 0 ? 3 : 500;
+  endfunction
+
+  task automatic held_swap_start(input int delay);
+    int empty [$];
+    set_ranking(held_hot(), 1000, held_cold(), empty);
+    arm_swap(held_hot(), held_cold());
+    plan_copy(delay, 0);
+    set_ctrl(1, 1, 15);
+    wait_copy_command(10000, phase);
+    set_ctrl(1, 0, 15);
+  endtask
+
+  // SWAP_DONE is set with the flip at an edge that the bench does not model
+  task automatic held_swap_end();
+    logic [31:0] status;
+    wait_copy_done(2000, phase);
+    other_known = 0;
+    full_track[0] = 0;
+    full_track[1] = 0;
+    wait_drain_end(phase);
+    while (directed[0].size() > 0 || directed[1].size() > 0)
+      tick();
+    req_on[0] = 0;
+    req_on[1] = 0;
+    expect_swap_state(held_hot(), held_cold(), phase);
+    cpy_allowed = 0;
+    quiesce();
+    held_swaps++;
+    read_status(status);
+    m_other = status[12:8];
+    m_irq = |({m_hold_full, m_other} & m_irq_enable[13:8]);
+    other_known = 1;
+  endtask
+
+  // port p sends count requests back to back to the draining ranges
+  task automatic send_held(input int p, input int count);
+    full_track[p] = 1;
+    full_count[p] = 0;
+    full_s0[p] = 0;
+    for (int i = 0; i < count; i++)
+      directed[p].push_back(window_addr(i % 2 == 0 ? held_hot() : held_cold()));
+    req_on[p] = 1;
+  endtask
+
+  task automatic wait_held(input int p, input int queued, input bit waiting);
+    longint start;
+    start = cycle;
+    while (full_count[p] != queued || full_s0[p] != waiting) begin
+      tick();
+      if (cycle - start > 200) begin
+        error($sformatf("port %0d: %0d requests queued and %0d in S0, expected %0d and %0d", p, full_count[p],
+                        full_s0[p], queued, waiting));
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_full_set(input int sets, input string what);
+    longint start;
+    start = cycle;
+    while (full_sets < sets) begin
+      tick();
+      if (cycle - start > 200) begin
+        error($sformatf("%s: the queue did not fill", what));
+        return;
+      end
+    end
+    wait_cycles(4);
+  endtask
+
+  // STATUS.HOLD_FULL against the model as it stood before the edge at which the read acts
+  task automatic expect_hold_full(input bit value, input string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[ST_HOLD_FULL] !== m_hold_full_seen[int'((read_act - 1) & 255)])
+      error($sformatf("%s: HOLD_FULL reads %0d, the model gives %0d before edge %0d", what, status[ST_HOLD_FULL],
+                      m_hold_full_seen[int'((read_act - 1) & 255)], read_act));
+    else if (status[ST_HOLD_FULL] !== value)
+      error($sformatf("%s: HOLD_FULL reads %0d, expected %0d", what, status[ST_HOLD_FULL], value));
+  endtask
+
+  task automatic clear_hold_full();
+    reg_write(REG_STATUS, 32'h1 << ST_HOLD_FULL, 4'h2);
+  endtask
+
+  task automatic held_setup();
+    bring_up(16'h0777, 1, 35, 1500, 4, 4);
+    data_check = 1;
+    reg_write(REG_EPOCH, 32'd2000);
+    swap_window = 1;
+    held_swaps = 0;
+    set_ctrl(1, 0, 15);
+    full_watch = 1;
+  endtask
+
+  task automatic test_fullflag();
+    int sets;
+
+    watchdog_cycles = 200000;
+    phase = "setup";
+    set_irq_enable(32'h1 << ST_HOLD_FULL);
+    held_setup();
+
+    phase = "one entry short of full";
+    for (int p = 0; p < 2; p++) begin
+      held_swap_start(200);
+      send_held(p, HOLD_DEPTH - 1);
+      wait_held(p, HOLD_DEPTH - 1, 0);
+      wait_cycles(4);
+      expect_hold_full(0, phase);
+      held_swap_end();
+      expect_hold_full(0, phase);
+    end
+    if (full_sets != 0 || irq_rises != 0)
+      error($sformatf("%0d fills and %0d irq rises with queues one entry short of full", full_sets, irq_rises));
+
+    // set at the second edge after the request that fills the queue is taken,
+    // then cleared while the queue stays full, and not set again by the
+    // replay, in which the request waiting in S0 enters with the first pop
+    for (int p = 0; p < 2; p++) begin
+      phase = $sformatf("fill of port %0d", p);
+      sets = full_sets;
+      held_swap_start(500);
+      send_held(p, HOLD_DEPTH + 1);
+      wait_full_set(sets + 1, phase);
+      wait_held(p, HOLD_DEPTH, 1);
+      if (irq_rise_edge != full_set_edge + 2)
+        error($sformatf("HOLD_FULL set at edge %0d, irq first seen high at %0d", full_set_edge, irq_rise_edge));
+      expect_hold_full(1, phase);
+
+      phase = $sformatf("writes that leave HOLD_FULL on port %0d", p);
+      reg_write(REG_STATUS, 32'hFFFF_DFFF);
+      reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hD);
+      reg_write(REG_HYSTERESIS, 32'h0000_2010);
+      reg_write(REG_HYSTERESIS, HYSTERESIS_RESET);
+      expect_hold_full(1, phase);
+
+      phase = $sformatf("clear with port %0d full", p);
+      clear_hold_full();
+      wait_cycles(4);
+      if (irq_fall_edge != write_act + 2)
+        error($sformatf("HOLD_FULL cleared at edge %0d, irq first seen low at %0d", write_act, irq_fall_edge));
+      expect_hold_full(0, phase);
+      wait_cycles(40);
+      expect_hold_full(0, phase);
+      if (!copy_outstanding)
+        error("the copy finished before the queue was seen full after the clear");
+
+      phase = $sformatf("replay of port %0d", p);
+      held_swap_end();
+      expect_hold_full(0, phase);
+      if (full_sets != sets + 1)
+        error($sformatf("%0d fills of port %0d's queue, expected 1", full_sets - sets, p));
+    end
+
+    // the last request is presented so that HOLD_FULL is set at the edge at
+    // which a clear acts, then one edge after it
+    for (int offset = 0; offset < 2; offset++) begin
+      int p;
+      p = offset;
+      phase = $sformatf("set and clear, offset %0d, port %0d", offset, p);
+      sets = full_sets;
+      held_swap_start(500);
+      send_held(p, HOLD_DEPTH - 1);
+      wait_held(p, HOLD_DEPTH - 1, 0);
+      release_addr = window_addr(held_cold());
+      release_offset = offset;
+      release_port = p;
+      clear_hold_full();
+      wait_full_set(sets + 1, phase);
+      if (full_set_edge != write_act + offset)
+        error($sformatf("HOLD_FULL set at edge %0d, %0d edges after the clear acted, expected %0d", full_set_edge,
+                        full_set_edge - write_act, offset));
+      expect_hold_full(1, phase);
+      clear_hold_full();
+      expect_hold_full(0, phase);
+      held_swap_end();
+    end
+    if (full_meets == 0)
+      error("no fill met a clear at the same edge");
+
+    // both queues fill together, and a core reset clears HOLD_FULL
+    phase = "both ports";
+    sets = full_sets;
+    held_swap_start(500);
+    send_held(0, HOLD_DEPTH + 1);
+    send_held(1, HOLD_DEPTH + 1);
+    wait_full_set(sets + 1, phase);
+    wait_held(0, HOLD_DEPTH, 1);
+    wait_held(1, HOLD_DEPTH, 1);
+    expect_hold_full(1, phase);
+    held_swap_end();
+    expect_hold_full(1, phase);
+    if (irq !== 1'b1)
+      error("irq low with HOLD_FULL set and enabled");
+
+    phase = "core reset";
+    pulse_core_reset();
+    wait_cycles(8);
+    expect_hold_full(0, phase);
+    reg_expect(REG_IRQ_ENABLE, IRQ_ENABLE_RESET, 32'hFFFF_FFFF, " (IRQ_ENABLE after a core reset)");
+    if (irq !== 1'b0)
+      error("irq high after a core reset");
+  endtask
+
+  // IRQ_ENABLE bit 13 and irq from HOLD_FULL, alone and with bits 12:8
+
+  task automatic expect_irq_edge(input bit rises, input string what);
+    longint edge_seen;
+    wait_cycles(4);
+    edge_seen = rises ? irq_rise_edge : irq_fall_edge;
+    if (edge_seen != write_act + 2)
+      error($sformatf("%s: irq %s first seen at edge %0d, the write acted at %0d", what, rises ? "high" : "low", edge_seen,
+                      write_act));
+    if (irq !== rises)
+      error($sformatf("%s: irq %0d", what, irq));
+  endtask
+
+  task automatic expect_irq_steady(input bit value, input string what);
+    int rises;
+    int falls;
+    rises = irq_rises;
+    falls = irq_falls;
+    wait_cycles(6);
+    if (irq !== value || irq_rises != rises || irq_falls != falls)
+      error($sformatf("%s: irq %0d after %0d rises and %0d falls, expected to stay %0d", what, irq, irq_rises - rises,
+                      irq_falls - falls, value));
+  endtask
+
+  task automatic test_fullirq();
+    int sets;
+
+    watchdog_cycles = 200000;
+    phase = "ID";
+    reg_expect(REG_ID, 32'h5BB0_0101);
+
+    phase = "IRQ_ENABLE bit 13";
+    reg_expect(REG_IRQ_ENABLE, IRQ_ENABLE_RESET);
+    set_irq_enable(32'h0000_2000);
+    reg_expect(REG_IRQ_ENABLE, 32'h0000_2000);
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_DFFF, 4'hD);
+    reg_expect(REG_IRQ_ENABLE, 32'h0000_2000);
+    reg_write(REG_IRQ_ENABLE, 32'h0000_DFFF, 4'h2);
+    reg_expect(REG_IRQ_ENABLE, 32'h0000_1F00);
+    set_irq_enable(32'hFFFF_FFFF);
+    reg_expect(REG_IRQ_ENABLE, 32'h0000_3F00);
+    set_irq_enable(32'h0000_2000);
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    reg_write(REG_HYSTERESIS, 32'h0000_DFFF);
+    reg_write(REG_HYSTERESIS, HYSTERESIS_RESET);
+    reg_expect(REG_IRQ_ENABLE, 32'h0000_2000);
+    reg_expect(REG_STATUS, 32'h0);
+    set_irq_enable(32'h0);
+    reg_expect(REG_IRQ_ENABLE, 32'h0);
+
+    phase = "setup";
+    held_setup();
+
+    // HOLD_FULL alone, with the enable written while it is set
+    phase = "HOLD_FULL without its enable";
+    sets = full_sets;
+    held_swap_start(600);
+    send_held(0, HOLD_DEPTH + 1);
+    wait_full_set(sets + 1, phase);
+    expect_irq_steady(0, phase);
+    phase = "enable set";
+    set_irq_enable(32'h0000_2000);
+    expect_irq_edge(1, phase);
+    phase = "enable cleared";
+    set_irq_enable(32'h0000_1F00);
+    expect_irq_edge(0, phase);
+    phase = "enable set again";
+    set_irq_enable(32'h0000_3F00);
+    expect_irq_edge(1, phase);
+    phase = "HOLD_FULL cleared";
+    clear_hold_full();
+    expect_irq_edge(0, phase);
+    set_irq_enable(32'h0000_2000);
+    held_swap_end();
+    if (m_other != 5'b00001)
+      error($sformatf("STATUS 12:8 reads %b after a swap, expected SWAP_DONE alone", m_other));
+
+    // HOLD_FULL and SWAP_DONE both enabled: irq follows whichever is left
+    phase = "SWAP_DONE enabled";
+    set_irq_enable(32'h0000_2100);
+    expect_irq_edge(1, phase);
+    phase = "HOLD_FULL with SWAP_DONE";
+    sets = full_sets;
+    held_swap_start(600);
+    send_held(1, HOLD_DEPTH + 1);
+    wait_full_set(sets + 1, phase);
+    expect_irq_steady(1, phase);
+    phase = "HOLD_FULL cleared, SWAP_DONE left";
+    clear_hold_full();
+    expect_irq_steady(1, phase);
+    phase = "SWAP_DONE cleared";
+    reg_write(REG_STATUS, 32'h1 << ST_SWAP_DONE, 4'h2);
+    expect_irq_edge(0, phase);
+    held_swap_end();
+
+    phase = "SWAP_DONE with HOLD_FULL";
+    sets = full_sets;
+    held_swap_start(600);
+    expect_irq_steady(1, phase);
+    send_held(0, HOLD_DEPTH + 1);
+    wait_full_set(sets + 1, phase);
+    phase = "SWAP_DONE cleared, HOLD_FULL left";
+    reg_write(REG_STATUS, 32'h1 << ST_SWAP_DONE, 4'h2);
+    expect_irq_steady(1, phase);
+    phase = "HOLD_FULL enable cleared";
+    set_irq_enable(32'h0000_0100);
+    expect_irq_edge(0, phase);
+    phase = "HOLD_FULL enable set with SWAP_DONE enabled";
+    set_irq_enable(32'h0000_2100);
+    expect_irq_edge(1, phase);
+    phase = "HOLD_FULL cleared last";
+    clear_hold_full();
+    expect_irq_edge(0, phase);
+    held_swap_end();
+
+    phase = "end";
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    expect_sticky(32'h0, phase);
+    expect_hold_full(0, phase);
+  endtask
