==========================================================
r12 Release 1.3: the 1.25 GHz layout of revision 1.2
==========================================================

Release 1.3 is revision 1.2 closed at 0.800 ns at SS with 5% OCV, in the
frozen outline, with the RTL of the trial (record r11), spares placed after
repair and the stage margins set again. Six layouts were built from the
revised RTL by ``make signoff`` in the working checkout, each from the
commit named below at 8 threads. The last, L6, is the release.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Layout
     - Commit
     - Change
     - Result
   * - L1
     - 2f733f2
     - the merged RTL, margins 120, 90 and 10 ps
     - routed setup +4.8 ps (final report); placement fell by up to
       159.5 ps at scan and data inputs, over its 120 ps
   * - L2
     - f59078b
     - placement margin 160 ps from L1, the lookup ports' RTL, the clock
       gates' latencies of L1
     - SIGNOFF PASS (28), setup +16.0 ps, every margin confirmed (151.0,
       84.4, 3.5 ps); layer RC mean +7.0%, 39 nets beyond -20%
   * - L3
     - 08536ae
     - layer RC fitted on L2, spare cover groups that reach the SRAMs'
       input pins
     - the tree fell by up to 102.6 ps, over its 90 ps; not signed off
   * - L4
     - 0baa0c6
     - layer RC of r05 again
     - the tree fell by up to 99.2 ps at three endpoints; not signed off
   * - L5
     - b2e4427
     - tree margin 105 ps from L3
     - SIGNOFF PASS (28), every margin confirmed; the ECO gave back no
       SLVT cell (below)
   * - L6
     - 517f8c0
     - the ECO's threshold recovery mended
     - the release, figures below

The layout of the spares on L2 left a hold buffer of the tree's repair,
beside an owner bank's write-data pin, 32.5 um from every group on L3
(limit 30 um), because the channel held no cell when the groups were
placed. The SRAMs' input pins now count as cells to be reached, with 40
groups of which 8 are cover groups. The farthest cell on L6 is 24.5 um from
a group. Spare cells are 840 of 49,772 placed cells (1.69%) and cost
0.126 mW on the workload.

The layer RC fitted on L2 (``r12/layer_rc_l2/``) gave a mean error of
+7.5% and 34 nets beyond -20% on L2's nets, where the fit of r05 gave +7.0%
and 39, so it gained nothing in the mean. L3 was built with it, and L3 and L4
between them showed no change that the fit explains, so the flow keeps the
fit of r05. On L6 that fit's correlation on the 1,000 worst-slack nets is a
mean of +4.1%, inside the 10% bound, with 73 nets more than 20% optimistic
and the worst 66.0% (``r12/rc_correlation.txt``). The per-net bound stays
open.

On L5 the post-route ECO's threshold recovery swapped none of its 7,617
SLVT candidates back to LVT: it undoes any batch that leaves the design
under 25 ps, and the design was at +15.0 ps before the first batch. The ECO
now holds the smaller of the two, and on L6 it swapped 7,124 of 7,617 with
the worst setup held at +15.0 ps. SLVT fell from 15.37% to 1.13% of cells.

Figures of the release layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - L6
     - Limit
   * - setup, ``func``, SS, TT, FF (ps)
     - +11.8, +75.5, +115.2
     - >= 0
   * - hold, ``func`` and ``shift``, FF and SS (ps)
     - +6.7, +18.4
     - >= 0
   * - cell area without taps (um2)
     - 6,897.6
     - 7,400
   * - standard-cell power on the workload, TT (mW)
     - 20.033
     - 21.0
   * - idle standard-cell power against full load
     - 10.53%, 2.109 mW
     - 15%
   * - SLVT share of cells
     - 1.13%
     - 32%
   * - skew in the core domain, SS and FF (ps)
     - 33.6, 27.4; insertion 349.7 and 208.4
     - 80
   * - static IR drop, VSS and VDD
     - 1.39% (9.71 mV), 1.37%
     - 3%
   * - placed cells, synthesized cells
     - 49,772, 39,525
     - about 50,000
   * - lookups per 1,000 cycles, latency
     - 2,000, 4 cycles
     - 2,000, exactly 4

``SIGNOFF PASS sbb_1g25: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (``r12/signoff_summary.txt``). The worst
setup path at SS is an occupancy input (``occ_level[26]`` to
``u_occ_filter.u_near.occ[26]``), the worst hold at FF a scan path inside
the throttle. The project's checks are in ``r12/checks.txt``. The router
finished with 0 violations, and the spare check passed after every stage.

Stage margins
-------------

Each margin was set from a drop on one 0.800 ns layout and confirmed on a
later one, over the 200 worst routed endpoints with the ports counted
(``r12/stage_margins.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Set on
     - Largest drop on L6 (ps)
   * - placement
     - 160
     - L1, 159.5
     - 136.6
   * - clock tree
     - 105
     - L3, 102.6
     - 97.4
   * - global route
     - 10
     - t0, 7.4
     - 6.9

The planned placement margin of 120 ps is not met. The 200 worst routed
endpoints are the occupancy, seam, copy-engine and fabric inputs and the
scan-in pins, whose fall after placement is the derate on the two clock
paths and the hold buffers that the tree's repair adds (finding V1, record
r11).

Port budgets
------------

The budgets stay in picoseconds (fabric 400, occupancy 550, seam and copy
engine 500, AXI 900, ``clk_axi_en`` 300, ``irq`` 400, scan 500), so the
occupancy inputs have 220 ps inside the block and are the block's worst
paths. Worst slack by interface in ``func`` (``make port-slack``,
``r12/port_slack.txt``):

::

   interface    side      setup SS    hold FF  worst setup path
   fabric       input        +69.4      +23.8  fab_req1_valid -> u_port1.s0_addr[9]$_DFFE_PP_/D
   fabric       output      +151.3      +49.1  u_clock_reset.core_rst_n$_DFF_P_/QN -> fab_req1_ready
   occupancy    input        +11.8      +12.3  occ_level[26] -> u_occ_filter.u_near.occ[26]$_SDFF_PP0_/D
   seam         input        +25.6      +23.0  seam_inj_class[4] -> u_throttle.injection_class[4]$_DFF_P_/D
   seam         output      +122.5      +45.1  u_throttle.throttle[25]$_SDFF_PP0_/QN -> seam_throttle[25]
   copy engine  input        +13.9      +26.3  cpy_done_error -> u_migration.error_q$_DFF_P_/D
   copy engine  output      +112.9      +48.1  u_migration.port_src_frame_n[9]$_SDFF_PP1_/QN -> cpy_cmd_src_frame[9]
   AXI          input       +354.3      +26.9  axi_wvalid -> u_axi_slave.bus_wdata[15]$_SDFFE_PP0P_/D
   AXI          output      +363.3      +60.5  u_clock_reset.u_axi_reset_sync.u_stage2/QN -> axi_arready
   clk_axi_en   input       +214.7      +62.6  clk_axi_en -> u_clock_reset.u_axi_gate.u_icg/ENA
   irq          output      +215.2      +61.2  u_regs.irq$_SDFF_PP0_/QN -> irq
   scan         input        +22.0      +16.7  scan_in[2] -> u_occ_filter.u_near.integrator1_low[12][5]$_SDFF_PP0_/SI
   scan         output      +108.0      +39.9  u_axi_slave.rdata[23]$_SDFFE_PP0P_/QN -> scan_out[6]

Power
-----

Standard-cell power on the workload at TT, 0.800 ns, by unit, against the
1.2 base r08 at 1.0 ns (``r12/power_unit.csv``, ``r08/power_unit.csv``):

.. list-table::
   :header-rows: 1

   * - Unit or class
     - 1.2 base r08, 1.0 ns (mW)
     - L6, 0.800 ns (mW)
     - Ratio
   * - u_migration
     - 1.481
     - 1.861
     - 1.26
   * - u_remap_table
     - 0.484
     - 0.610
     - 1.26
   * - u_occ_filter
     - 4.983
     - 6.165
     - 1.24
   * - clock tree
     - 3.398
     - 4.613
     - 1.36
   * - u_throttle
     - 1.581
     - 2.716
     - 1.72
   * - u_port1
     - 0.857
     - 1.137
     - 1.33
   * - u_port0
     - 0.846
     - 1.113
     - 1.31
   * - timing repair
     - 0.622
     - 0.872
     - 1.40
   * - u_regs
     - 0.243
     - 0.309
     - 1.27
   * - hold buffers
     - 0.155
     - 0.232
     - 1.50
   * - port buffers
     - 0.113
     - 0.133
     - 1.18
   * - spare cells
     - 0.096
     - 0.126
     - 1.31
   * - u_axi_slave
     - 0.073
     - 0.090
     - 1.24
   * - top level, no unit
     - 0.059
     - 0.031
     - 0.52
   * - u_clock_reset
     - 0.020
     - 0.025
     - 1.24
   * - total
     - 15.012
     - 20.034
     - 1.33

The clock alone would scale each row by 1.25. The total rose by 1.33, and
the throttle by 1.72: its thresholds, precomputed per class for speed, are
held in 452 registers (floor, refill and spend levels, headroom and spend
rate) that are clocked every cycle and do not change in the window,
0.70 mW together (``build/checks/power_breakdown/bank.csv``). A clock gate on
them, loaded with the class registers, would take most of that back, and is
not made in this release. The tree (1.36) and the hold buffers (1.50) grew
with the clock and with the repairs of the faster clock. The SRAMs' 29.9 mW
is what their Liberty views state, an estimate.

DRC windows
-----------

Sign-off's DRC judges 66 of the die's 330 windows in a run. Further
``--seed`` draws were run on L6 (``make drc-seeds``, ``r12/drc_draws.txt``)
until a draw added fewer than three windows, and three more after that.
Every draw passed, with no judged marker.

.. list-table::
   :header-rows: 1

   * - Run
     - New windows
     - Windows so far
   * - whole sign-off run
     - 66
     - 66
   * - seeds 2, 3, 4, 5, 7
     - 39, 29, 16, 14, 14
     - 178
   * - seeds 8, 9
     - 9, 9
     - 196
   * - seed 10
     - 1
     - 197
   * - seeds 11, 12, 13
     - 4, 3, 3
     - 207

Seed 6 passed too, but ``scripts/drc_draws.py`` could not put its cuts on
windows: 793 of its markers touch none of the windows that the script finds
for its cuts, so it is named and left out, and the script fails. The script
finds a cut's window from the middle of its cell-sized shapes, and for seed 6
that places some cut wrongly. The 123 windows that no draw read here reached
are listed in ``r12/drc_draws.txt`` by ``scripts/drc_unreached.py``: 73 lie
mostly over the SRAMs and their halos, whose contents the deck takes as
black boxes, 6 partly, and 44 hold no SRAM. The draws favour some windows
over others, and those 44 were not drawn in 13 runs. Seed 6 may have
reached some of them.

Clean build and views
---------------------

``make signoff`` in a clean clone of commit 692a827 with an empty
``build/`` built every stage, the views and the checks, and gave ``SIGNOFF
PASS sbb_1g25: 28 passed`` in 22.0 minutes, with L6's figures and a final
DEF equal to L6's byte for byte (``r12/clean_clone.txt``).

The hand-off views of L6 were read back as those of release 1.2.1 were
(record r10), and every part passed (``r12/read_back.txt``): the GDS
against the LEF (715 pins), the LEF and each Liberty view as a macro of an
empty top, the routed netlist with its SPEF and each mode's constraints
(setup +11.85 ps and hold +18.44 ps at SS in ``func``), and the netlist
with supply pins against the one without (49,732 cells). Each corner's view
is written in a session of its own, and the fast view's clock to output
(``cpy_cmd_valid``, 219.1 to 323.4 ps) lies under the slow view's (383.0 to
604.9 ps).

Not checked
-----------

The SRAMs have typical timing views only, so every path through an SRAM pin
is an estimate, and so are power and IR drop. One set of RC rules serves the
slow and fast corners. The RTL changes of record r11 rest on the locked
bench, on simulation against the old RTL outside the project for the filter,
the throttle and the ports, and on sign-off's ``equiv`` and ``rtl`` checks of
the layout against the new RTL. No equivalence run between the old and new
RTL was made. 
