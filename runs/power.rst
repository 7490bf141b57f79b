===========================================
Standard-cell power by class, unit and bank
===========================================

``make power-breakdown`` (``scripts/power_breakdown.py``) takes the
idle-power check's workload window (4,137 to 8,137 ns of the bench's
workload run, 4,000 cycles of ``clk``), its dump of the routed netlist and
its OpenRCX extraction, and reports power at the typical corner with every
pin annotated. A cell's class is OpenSTA's: macros, then cells whose outputs
are all on the clock network, then registers, then combinational cells. The
class and unit sums are checked against ``report_power``'s groups. Each
register bank's outputs are counted in the dump, so a bank that changes
rarely but is clocked every cycle shows. The tables are ``r06/power_*.csv``
(layout r06, release 1.0) and ``r07/power_*.csv`` (layout r07, release 1.1).

By class
--------

Total power on the workload, in mW. Standard-cell power is the total less
the macros: 19.44 mW on r06 and 14.85 mW on r07.

.. list-table::
   :header-rows: 1

   * - Class
     - r06 cells
     - r06 (mW)
     - r07 cells
     - r07 (mW)
   * - clock
     - 441
     - 4.621
     - 783
     - 3.523
   * - sequential
     - 9637
     - 11.383
     - 9637
     - 8.592
   * - combinational
     - 37163
     - 3.440
     - 35061
     - 2.736
   * - macro
     - 10
     - 24.197
     - 10
     - 24.197
   * - total
     - 47251
     - 43.641
     - 45491
     - 39.049

By unit
-------

Registers' share and total of each unit, in mW. "clock tree" holds the tree
builder's buffers, "timing repair", "hold buffers" and "port buffers" the
cells that the repairs add, which carry no unit in their names.

.. list-table::
   :header-rows: 1

   * - Unit
     - r06 registers (mW)
     - r06 total (mW)
     - r07 registers (mW)
     - r07 total (mW)
   * - u_migration
     - 1.238
     - 14.419
     - 1.251
     - 14.367
   * - u_remap_table
     - 0.373
     - 11.824
     - 0.384
     - 11.783
   * - u_occ_filter
     - 5.288
     - 6.871
     - 3.765
     - 4.996
   * - clock tree
     - 0.000
     - 4.469
     - 0.000
     - 3.324
   * - u_throttle
     - 1.438
     - 1.722
     - 1.381
     - 1.578
   * - u_port1
     - 1.370
     - 1.495
     - 0.752
     - 0.857
   * - u_port0
     - 1.372
     - 1.489
     - 0.751
     - 0.850
   * - timing repair
     - 0.000
     - 0.566
     - 0.000
     - 0.634
   * - u_regs
     - 0.228
     - 0.248
     - 0.231
     - 0.243
   * - hold buffers
     - 0.000
     - 0.204
     - 0.000
     - 0.160
   * - top level, no unit
     - 0.000
     - 0.129
     - 0.000
     - 0.054
   * - port buffers
     - 0.000
     - 0.112
     - 0.000
     - 0.112
   * - u_axi_slave
     - 0.069
     - 0.074
     - 0.070
     - 0.072
   * - u_clock_reset
     - 0.007
     - 0.020
     - 0.007
     - 0.020
   * - total
     - 11.383
     - 43.641
     - 8.592
     - 39.049

Register banks
--------------

On r06, 202 banks of 5,449 bits changed in under 2% of cycles and took
4.79 mW, 42% of register power. The largest were the two hold queues'
entries (1.52 mW), which the workload never writes, and the six banks of
comb delays and levels (1.95 mW), which each channel writes once in 32
cycles. Release 1.1 gives both a clock gate per entry or channel (plan,
section "Clock gates"). On r07 the same banks take 2.08 mW, 24% of register
power:

.. list-table::
   :header-rows: 1

   * - Bank
     - r06 (mW)
     - r07 (mW)
   * - ``u_port0.u_hold_queue.entry_addr``
     - 0.757
     - 0.148
   * - ``u_port1.u_hold_queue.entry_addr``
     - 0.758
     - 0.155
   * - ``u_occ_filter.u_near.delay1``
     - 0.325
     - 0.088
   * - ``u_occ_filter.u_far.delay2``
     - 0.326
     - 0.081
   * - ``u_occ_filter.u_near.level``
     - 0.326
     - 0.087
   * - ``u_throttle.bucket`` (changes in 4.5% of cycles, not gated)
     - 0.971
     - 0.932

What remains in a gated bank is that of the cycles in which its gate opens
and of its registers' data pins. The largest bank left is the throttle's buckets,
which change in 4.5% of cycles and are not gated.
