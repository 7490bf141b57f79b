Reference model of revision 1.2: ID, STATUS 13:8, IRQ_ENABLE 13:8 and irq,
and the fill of a port's hold queue.

No expected value of the 1.1 model tests changes. The new tests cover the
edge at which HOLD_FULL is set, a queue one entry short of full, a clear
while the queue stays full, a set and a clear at one edge, a core reset and
irq with and without its enables.

--- a/model/sbb_model.py
+++ b/model/sbb_model.py
@@ -30,6 +30,14 @@
 HOLD_DEPTH_MIN = 8
 HOLD_DEPTH_MAX = 16
 
+# registers
+ID_VALUE = 0x5BB0_0101
+STATUS_SWAP_DONE = 8
+STATUS_HOLD_FULL = 13
+STICKY_MASK = 0x1F00
+IRQ_MASK = 0x3F00
+IRQ_ENABLE_RESET = 0x0800
+
 # occupancy filters
 CHANNELS = 32
 GROUP_CHANNELS = 16
@@ -492,6 +500,7 @@
         self.next_id = 0
         self.counted = {}
         self.max_count = 0
+        self.filled = False
 
     def step(self, offer, target=None, completions=(), enable=True):
         ready = self.ready_reg
@@ -501,6 +510,7 @@
             self.next_id += 1
 
         counts_before = list(self.count)
+        queued_before = len(self.queue)
 
         # replay of the head, or S0 into S1 or the queue
         enter = None
@@ -516,6 +526,7 @@
                 enter = request
             self.s0 = None
         self.s0 = accepted
+        self.filled = queued_before < self.hold_depth and len(self.queue) == self.hold_depth
 
         # counted once, on entering S1
         if enter is not None:
@@ -543,3 +554,31 @@
 
     def end_drain(self):
         self.drain = set()
+
+
+# status and interrupt
+
+class StatusFlags:
+    # STATUS 13:8, IRQ_ENABLE 13:8 and irq, one clk edge a step. A queue's fill
+    # is registered at the edge at which its count reaches the depth, and
+    # HOLD_FULL is set at the next edge.
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.status = 0
+        self.irq_enable = IRQ_ENABLE_RESET
+        self.fill = False
+        self.irq = False
+
+    def step(self, events=0, filled=(), clear=0, enable=None, core_reset=False):
+        if core_reset:
+            self.reset()
+            return
+        irq = bool(self.status & self.irq_enable & IRQ_MASK)
+        sets = (events & STICKY_MASK) | (int(self.fill) << STATUS_HOLD_FULL)
+        self.status = (self.status & ~(clear & IRQ_MASK)) | sets
+        self.fill = any(filled)
+        if enable is not None:
+            self.irq_enable = enable & IRQ_MASK
+        self.irq = irq
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -465,3 +465,119 @@
     assert flow.count == [0, 0]
     assert not flow.queue
     assert len(flow.counted) == flow.next_id
+
+
+# STATUS.HOLD_FULL and irq
+
+HOLD_FULL = 1 << m.STATUS_HOLD_FULL
+
+
+def fill_during_drain(flow, flags, requests, steps=40):
+    """Steps of flow and flags while the port sends requests to a draining range; the HOLD_FULL bit after each."""
+    flow.start_drain({5})
+    seen = []
+    for cycle in range(steps):
+        flow.step(cycle < requests, 5)
+        flags.step(filled=[flow.filled])
+        seen.append((flow.filled, bool(flags.status & HOLD_FULL)))
+    return seen
+
+
+def test_id_value():
+    assert m.ID_VALUE == 0x5BB0_0101
+
+
+def test_hold_full_is_set_at_the_edge_after_the_fill():
+    flow = m.PortFlow(hold_depth=12)
+    flags = m.StatusFlags()
+    flow.step(False)
+    seen = fill_during_drain(flow, flags, 20)
+    fills = [cycle for cycle, (filled, _) in enumerate(seen) if filled]
+    assert len(fills) == 1
+    assert [full for _, full in seen] == [cycle > fills[0] for cycle in range(len(seen))]
+
+
+def test_one_entry_short_of_full_sets_nothing():
+    flow = m.PortFlow(hold_depth=12)
+    flags = m.StatusFlags()
+    flow.step(False)
+    seen = fill_during_drain(flow, flags, 11)
+    assert len(flow.queue) == 11
+    assert not any(filled or full for filled, full in seen)
+
+
+def test_clear_while_full_holds_until_the_queue_fills_again():
+    flow = m.PortFlow(hold_depth=12)
+    flags = m.StatusFlags()
+    flow.step(False)
+    fill_during_drain(flow, flags, 20)
+    assert flags.status & HOLD_FULL
+    flags.step(clear=HOLD_FULL)
+    for _ in range(10):
+        flow.step(True, 5)
+        flags.step(filled=[flow.filled])
+    assert len(flow.queue) == 12
+    assert not flags.status & HOLD_FULL
+    flow.end_drain()
+    for _ in range(30):
+        flow.step(False)
+        flags.step(filled=[flow.filled])
+        assert not flags.status & HOLD_FULL
+    assert not flow.queue
+    fill_during_drain(flow, flags, 20)
+    assert flags.status & HOLD_FULL
+
+
+def test_set_and_clear_at_one_edge_leave_hold_full_set():
+    for offset, expected in ((-1, True), (0, True), (1, False)):
+        flags = m.StatusFlags()
+        set_edge = 1
+        for edge in range(4):
+            flags.step(filled=[edge == set_edge - 1], clear=HOLD_FULL if edge == set_edge + offset else 0)
+        assert bool(flags.status & HOLD_FULL) == expected
+
+
+def test_either_port_sets_hold_full_once():
+    flags = m.StatusFlags()
+    flags.step(filled=[True, True])
+    flags.step()
+    assert flags.status == HOLD_FULL
+    flags.step(filled=[False, True])
+    flags.step(clear=HOLD_FULL)
+    assert flags.status == HOLD_FULL
+
+
+def test_core_reset_clears_hold_full_and_its_enable():
+    flags = m.StatusFlags()
+    flags.step(enable=HOLD_FULL, filled=[True])
+    flags.step()
+    flags.step()
+    assert flags.irq
+    flags.step(core_reset=True)
+    assert flags.status == 0
+    assert flags.irq_enable == m.IRQ_ENABLE_RESET
+    assert not flags.irq
+
+
+def test_irq_follows_status_and_enable_one_edge_late():
+    flags = m.StatusFlags()
+    flags.step(enable=0)
+    flags.step(filled=[True])
+    flags.step()
+    assert flags.status == HOLD_FULL
+    flags.step()
+    assert not flags.irq
+    flags.step(enable=HOLD_FULL)
+    assert not flags.irq
+    flags.step()
+    assert flags.irq
+    swap_done = 1 << m.STATUS_SWAP_DONE
+    flags.step(events=swap_done, enable=HOLD_FULL | swap_done)
+    flags.step(clear=HOLD_FULL)
+    flags.step()
+    assert flags.irq
+    flags.step(clear=swap_done)
+    assert flags.irq
+    flags.step()
+    assert not flags.irq
+
