==================================================
J3 The bench's drift between the two simulators
==================================================

The bench draws every random number from its own generator, so that the
project's simulator (four-state) and Verilator, as sign-off's bench group
builds it, should drive ``sbb`` identically. Before this record the
workload at seed 1 ended with different sample drop counts in the two, on
both configurations (record r17, section Noticed and left). The drift was
traced with a port trace that the bench prints under ``+port_trace``. Every
input and output of ``sbb`` is printed in hex at each falling edge of
``clk``, one line a cycle, and ``make bench-trace-compare`` compares the two
runs cycle by cycle (the tools README, section Port traces). Its output
before and after the fix is in ``tools/logs/bench_trace_compare.log``.

Cause
-----

The first differing cycle is 1278, on ``axi_wdata``, which is bench
stimulus. It is the first software remap write of the workload's setup::

    cycle 1278: axi_wdata four-state 00008354 two-state 000086c3
    cycle 1290: axi_wdata four-state 010006c3 two-state 01000354

The remap word and the range of the table command hold the same two numbers
in swapped places. The call drew four numbers among its arguments, the
range, the valid bit, the die and the frame
(``remap_write(rand_range(..), remap_entry(chance(85), rand32(), rand_range(..)))``).
The four-state simulator evaluates a call's arguments from the left and
Verilator from the right, and the language fixes neither order. From the
generator's state before the call, the four draws give 0x6C3, 26, 0 and
0x354 in turn, which gives the four-state run's word 0x8354 and range 0x6C3
and Verilator's word 0x86C3 and range 0x354 exactly. The DUT's outputs
follow its inputs in both runs, and no RTL difference was found.

With the draws in order, two races of the bench's own processes came next.
At cycle 4134 the read of ``LEVEL[12]`` was presented one AXI edge earlier
in the four-state run. The AXI master's server polled its queue at the
settle time of each AXI edge, and a test that woke from ``tick()`` at the
same time queued its read either before or after that poll. The table
server polled in the same way. At cycle 13296 the read of
``SAMPLE_DROPS`` came one cycle earlier in Verilator, because ``quiesce``
read ``req_valid`` and ``cpl_valid`` at the settle time at which the driving
process writes them.

Fix
---

The bench was changed at e2c1296, and the RTL is unchanged. Each random
number is drawn in a statement of its own (``random_entry`` draws the
valid bit, die and frame in that order, and the flip test fills its
directed queue with one push a draw). The AXI and table servers sleep on a
queued-job event, and an idle AXI server starts a job at the next AXI edge.
``quiesce`` reads the values being driven (``drive_req_valid``,
``drive_cpl_valid``) instead of the pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - Workload, seed 1
     - Before (9f6df33)
     - After (e2c1296)
   * - 4 GB block, sample drops, four-state
     - 456 and 452
     - 447 and 449
   * - 4 GB block, sample drops, Verilator
     - 447 and 449
     - 447 and 449
   * - 8 GB derivative, sample drops, four-state
     - 453 and 451
     - 453 and 459
   * - 8 GB derivative, sample drops, Verilator
     - 453 and 459 (record r17)
     - 453 and 459
   * - 4 GB block, port trace
     - 17,802 cycles differ, first at 1278
     - all 21,717 cycles the same
   * - 8 GB derivative, port trace
     - 17,827 cycles differ, first at 1278
     - all 21,751 cycles the same

After the fix, every run of both design descriptions (10 and 12 runs)
gives the same port trace in both simulators, compared once with the
binaries of ``make bench-trace-compare``. ``make bench-fast``, ``make
xcheck`` and ``make random-start`` pass on both configurations, and sign-off's
design and bench groups pass on both (``--only lock,design,bench``, the
lock N/A for want of a shared lock)::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        13 of 13 items passed, 39 s
    SIGNOFF PARTIAL sbb_1g25 (not signed off): 2 passed; not applicable: lock; ...
    PASS  bench        15 of 15 items passed, 37 s
    SIGNOFF PARTIAL sbb_8gb (not signed off): 2 passed; not applicable: lock; ...

Not checked
-----------

Coverage, mutants and the gate-level runs were not run on the changed
bench. The traces were compared from Verilator's default start state only,
without ``+verilator+rand+reset``. The Verilator figure of the derivative
before the fix is record r17's and was not measured again.
