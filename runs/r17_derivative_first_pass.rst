=====================================================
r17 The 8 GB window derivative: first pass and freeze
=====================================================

The derivative ``sbb_8gb`` was synthesized, floorplanned, placed, given its
tree, routed, repaired by the ECO stage and written to GDS by ``make
OUTLINE=8gb final`` at 8 layout threads, from the RTL of 2e8f955 and the
layout inputs of 78adbea, and judged by one whole ``signoff run
signoff/sbb_8gb.toml --record`` at 92a1bfc, whose only change is the bump
sources taken from this layout (layout D1). The same record holds the trace
of review finding Z1 on the 4 GB outlines (``r17/z1_trace.rst``) and the 4
GB block's proof against release 1.5 (``r17/equiv_4gb.txt``).

First synthesis
---------------

Synthesis gives 47,704 cells, 12,201 of them registers, and 6,561.5 um2 of
footprint, against the plan's estimate of about 46,000 cells and 7,900 um2
(finding H3). The migration controller with its counters is the largest
unit. Sign-off's size check counts 47,601 cells against the ceiling of
116,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - u_port0, u_port1
     - 2,690 and 2,772
     - 1,183 each
     - 470.6 and 478.9
   * - u_remap_table
     - 1,623
     - 498
     - 216.8
   * - u_migration
     - 14,388
     - 3,685
     - 1,951.1
   * - u_occ_filter
     - 9,404
     - 3,125
     - 1,498.4
   * - u_throttle
     - 12,444
     - 1,439
     - 1,372.8
   * - u_regs, u_axi_slave, u_clock_reset, top
     - 4,383
     - 1,088
     - 572.8
   * - total
     - 47,704
     - 12,201
     - 6,561.5

The placed layout has 59,337 cells, 1,176 of them spare cells, and 7,741
taps (estimate about 58,000). The routed layout has 63,457 cells and 8,648
um2 of standard-cell area.

Floorplan and global route
--------------------------

The core is 274.698 by 183.06 um and the die 279.018 by 187.38 um (52,282
um2), which the RTL freeze fixes (``OUTLINE_CORE``). The floorplan check
passes: each remap replica's address pins lie 13.0 to 23.8 um from its
port's S1 registers (finding H2), and pins, clk, layers, supplies and the 16
scan chains meet their targets (``r17/d1_checks.txt``).

The trial global route of the committed floorplan (f567dac) overflowed by
one track in 216 gcell edges, 161 of them on M6. The overflow lies along
the count banks' pin edges at mid-height, in gcells over the macros whose
only east-west layer is M6 (capacity 6 tracks). A guide trace of those
gcells showed through routes above all: the count rows, 256 bits each way,
and the flip's remap rows crossing a count column between its banks and
the ranking scan in the migration controller, with the pins' own escapes
turning there. The M6 straps at 5.4 um took an eighth of M6's width over
the columns. Twelve trials were run from the placement, each from a cause
(``r17/d1_global_route.txt``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (M6)
     - Result
   * - straps at 10.8 um on M6 (D4)
     - 105 (75)
     - kept, on the derivative only
   * - count banks facing the owner map, with and without wider channels
       (D7, D8, D11, D12)
     - 351, 233, 340, 114
     - the overflow moves to the new pin edges, where the counters' logic
       still spreads to both sides
   * - no rows between the banks (D5, D6)
     - 249, 120
     - the gap's cells move into the channels at mid-height
   * - wider channels, a pin keep-out, pin gcells outside the macros,
       upper count banks not mirrored (D2, D9, D3, D1)
     - 218, 275, 234, 310
     - no gain
   * - the owner channel sized for the migration controller (D10)
     - 130 (102)
     - no gain over D4

With the M6 straps at 10.8 um the first pass's trial route has 105 gcell
edges over (M6 75), and the global route after the tree 143 (M6 105).
Detailed routing ends with 0 violations and 0 antenna violations. Finding
Z2 stays open. What is left lies over port 1's count banks beside their pin
edge, 60 to 140 um up. The 256 row bits of port 1's counter go to the
ranking scan through its crossing registers, which the placer strings
along the bank gap and below it (80% of them 38 to 96 um up, from x 95 to 179
um), and 256 bits of table data come back, about 512 wires that cross the
count column near mid-height, against about ten usable M6 tracks a
micrometre over a macro (6 in a gcell of 0.57 um). Either the ranking of
each counter's rows beside its banks, so that only the ranked ranges
cross, or more height between the banks would take that load off M6.
Neither was tried, since the first is an RTL change after the freeze.

Timing at placement and the tree
--------------------------------

At placement the worst setup at SS is +40.5 ps (``make OUTLINE=8gb
trial-paths``, a scan output), inside the 5% of the period that the plan
allows. Port 0's S1 registers have +131.8 ps, port 1's +201.7, and the
response registers +178.9 and +187.2. The stage margins of the standard
outline hold on this layout: placement needed 150 ps (195 set), the tree 70
(110) and global route 5 (10).

``clk`` enters at the middle of the west edge and its first buffer drives
straight to the middle of the die, where the port's input buffer stands,
126.2 ps from the pin at its output on the routed layout. The nested threshold gate's
registers are not the slowest branch (398.9 ps against a register mean of
410.3 ps at SS), the counters' and the migration controller's branches are
(425.5 and 424.9 ps). The occupancy input registers arrive 7.7 ps before
the register mean on the routed layout (-16.9 to -2.1 ps) and 15.2 ps after
it at the tree stage's estimate, with a late to early spread of 52.3 ps
(``r17/d1_clock_branches.txt``). Skew in the core domain is 50.4 ps at SS
and 43.3 ps at FF.

Sign-off
--------

``signoff run signoff/sbb_8gb.toml --record`` printed ``SIGNOFF FAIL
sbb_8gb (not signed off): 27 passed; failed: slack``
(``r17/d1_signoff_summary.txt``). Setup at SS in ``func`` misses by 1.4 ps
at worst on 33 of 26,504 endpoints (17.6 ps in all):

::

   fail setup/func/SS: -0.001448 ns (at least 0), scan_in[2] to
   u_migration.owner_wdata[125]$_DFFE_PP_/SI; 33 of 26504 endpoints miss,
   by 0.01757 ns in all

Worst setup by class at SS (``make OUTLINE=8gb path-classes``,
``r17/d1_path_classes.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Missing
     - Worst (ps)
   * - scan inputs
     - 16
     - 1
     - -1.4
   * - occupancy inputs
     - 256
     - 30
     - -1.2
   * - ending in port 0's pipeline (drain range to a hold queue gate)
     - 2,359
     - 1
     - -0.2
   * - migration controller
     - 3,996
     - 1
     - -0.0
   * - throttle
     - 2,863
     - 0
     - +1.5
   * - fabric inputs, copy engine and seam ports
     - 194
     - 0
     - +6.5
   * - count rows and banks
     - 4,619
     - 0
     - +13.4
   * - remap table and banks
     - 1,676
     - 0
     - +42.1
   * - filters
     - 6,079
     - 0
     - +91.6

TT and FF setup are +70.5 and +105.3 ps. Hold is +0.2 ps at FF (an
occupancy input) and +25.2 ps at SS. Every other group passed: equivalence
and the RTL comparison, the bench, coverage and mutants, gate simulation,
crossings, DRC on 107 of 532 windows, LVS (traced, no devices), routing,
electrical rules, clocks and the constraints' checks. Power on the workload
is 95.99 mW at TT with the macros' stated power.

The static drop is 18.5 mV on VDD (2.65%) and 12.9 mV on VSS (1.84%)
against 3%. By column (``make OUTLINE=8gb ir-columns``,
``r17/d1_ir_columns.txt``), in mV:

.. list-table::
   :header-rows: 1

   * - Column
     - VDD
     - VSS
   * - west region
     - 8.7
     - 12.9
   * - remap replica A
     - 13.4
     - 10.4
   * - port 0 channel
     - 13.5
     - 9.1
   * - port 0 count banks
     - 8.1
     - 8.5
   * - owner channel
     - 10.1
     - 10.4
   * - owner map
     - 10.5
     - 12.6
   * - port 1 count banks
     - 18.5
     - 8.9
   * - port 1 channel
     - 15.5
     - 6.7
   * - remap replica B
     - 14.3
     - 6.0
   * - east region
     - 8.3
     - 7.8

The count banks of port 0 have the least drop of the macro columns, so the
pitch from power over area does not starve them (finding H4). The worst
pin is over port 1's count banks beside its channel, which the record does
not trace further.

The project's checks pass: SLVT share 0.72%, skew as above, 16 chains
shifting with none failing, idle standard-cell power 10.50% (2.615 of
24.902 mW on the workload window at TT).

One ECO trial, D2, kept 3 ps of setup slack in the ECO's repair
(``ECO_SETUP_MARGIN``) on the same routed layout, since the hold buffers
that the ECO adds on the occupancy inputs after its setup repair had taken
the setup that sign-off missed. The ECO then met setup at +3.2 ps in its own
estimate but could not meet hold on one occupancy input (-1.1 ps at FF),
and sign-off's slack group gave -9.2 ps at SS on 6 endpoints (a migration
controller path to ``op_data[252]``) and -1.3 ps of hold at FF. The setting
was not kept, and D1 is the layout of this record. The occupancy inputs'
setup at SS and hold at FF leave almost no window between them while their
registers are clocked 7.7 ps before the mean.

Mutants
-------

Sign-off's mutants group passes (29 of 30 drawn, 20 of 20 in control) with
one survivor, a stuck-at-0 on bit 12 of replica B's upper bank's write data.
That bit is a spare bit of the entry in slot 0 (valid 15, die 14, spare 13
and 12, frame 11 to 0). Replica B is read only by port 1's lookups, which
use the valid, die and frame bits, and table reads come from replica A, so
no output reads it and no bench can catch the mutant. The bench gained a
check that writes every bit of each word position of a row in both banks
as 0 and 1 and reads it back through the table read and lookups on both
ports, which catches nine hand-applied write-data faults that passed the
bench before. The survivor stays, since sign-off's own analysis did not
set it aside. The run above used the bench before that check.

Noticed and left
----------------

The bench draws its random numbers from its own generator so that every
simulator draws the same sequence, but a run of the workload on the two
simulators drifts apart within the first few thousand cycles (sample drops
453 and 459 against 453 and 451 at seed 1), so a fault that one simulator's
run catches can pass on the other's. The cause was not traced. Sign-off's
bench runs in one of them only.

Not checked
-----------

The ECO stage was run once, as the flow runs it, and no fix of the missing
endpoints was tried. The trials of the global route were judged on the
placement only. The DRC deck ran on sign-off's default draw alone. The
layer RC fit was not correlated on this layout and the stage margins are
still the standard outline's. The power and IR figures are estimates,
since the SRAMs have typical timing views and stated power only.
