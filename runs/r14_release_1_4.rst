======================================================
r14 Release 1.4: both outlines laid out and signed off
======================================================

Release 1.4 is the 1.25 GHz grade of release 1.3 in the compact outline of
record r13 and in the standard outline, whose pins now follow the same rule.
The release layouts are K6 (compact) and S5 (standard), both built from
commit 5cf3fdb by ``make signoff``. Layouts K1 to K5 and S1 to S4 led to
them. The other files of ``r14/`` hold the reports that this record quotes.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Layout
     - Change against the one before
     - Result
   * - S1, K1
     - the floorplan of record r13, the stage margins of release 1.3
       (160, 105, 10 ps)
     - S1 whole sign-off: every check but ``record`` passed, setup +6.8 ps,
       hold +4.9; placement fell by up to 176.1 ps on S1 and 163.4 ps on K1
   * - S2, K2
     - margins set on S1 (180, 105, 10) and K1 (165, 100, 5)
     - S2 confirmed its margins but failed sign-off's ``electrical``: the
       tree's repair joined ``cpy_done_valid`` straight to an OA211; K2 fell
       by 181.0, 122.1 and 11.1 ps
   * - K3
     - compact margins 185, 125, 15 from K1 and K2
     - margins confirmed
   * - S3, K4
     - input ports buffered again after every repair (finding P5's first
       half)
     - S3 fell by 188.7 ps from placement and 107.2 ps from the tree, K4 by
       192.5 ps from placement
   * - S4, K5
     - margins 190, 110, 10 from S1 to S3, and 195, 125, 15 from K1 to K4
     - S4 fell by 190.9 ps from placement; K5 confirmed its margins, and its
       whole sign-off failed hold at FF by 5.6 ps on 36 occupancy inputs
       that the ECO had repaired to 0 on its own extraction
   * - S5
     - standard margins 195, 110, 10 from S1 to S4
     - release layout, SIGNOFF PASS (28), margins confirmed
   * - K6
     - the compact ECO pads hold to 10 ps
     - release layout, SIGNOFF PASS (28), margins confirmed

Each stage margin is the largest drop of the outline's layouts before the
release layout, rounded up to 5 ps. The largest placement drop moved by
17 ps between K3 and K4, which differ by one port buffer, and by 12 ps
between S2 and S3, so a margin set on one layout was passed on the next more
than once. The layouts that set them are listed in ``flow/outline/``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard margin
     - Largest drop on S5
     - Compact margin
     - Largest drop on K6
   * - placement
     - 195 ps
     - 187.6 ps
     - 195 ps
     - 165.2 ps
   * - clock tree
     - 110 ps
     - 86.1 ps
     - 125 ps
     - 67.3 ps
   * - global route
     - 10 ps
     - 1.1 ps
     - 15 ps
     - 5.3 ps

The worst drops are fabric and occupancy inputs, as in release 1.3: their
placed slack comes from ideal clocks, and the tree's repair pads their hold
(``r14/*_stage_margins.txt``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (standard)
     - K6 (compact)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - setup, ``func``, SS / TT / FF (ps)
     - +13.4 / +79.7 / +116.3
     - +10.5 / +77.3 / +114.4
   * - hold, ``func``, FF / SS (ps)
     - +4.0 / +29.3
     - +2.2 / +24.3
   * - hold, ``shift``, FF (ps)
     - +2.2
     - +2.1
   * - setup, ``shift``, SS (ps)
     - +722.1
     - +739.2
   * - mean ``clk`` arrival, SS / FF (ps)
     - 347.6 / 202.8
     - 361.4 / 212.6
   * - IR drop, worst rail
     - 1.50% (10.5 mV)
     - 2.16% (15.1 mV)
   * - placed cells, utilization
     - 48,763, 54.7%
     - 49,238, 65.8%
   * - cell area (um2)
     - 6,834.8
     - 6,874.8
   * - wire length (mm)
     - 379.6
     - 403.5
   * - router violations, DRC
     - 0, pass
     - 0, pass

``r14/s5_slacks.txt`` and ``r14/k6_slacks.txt`` list every figure of the
two runs. One ``signoff run signoff/sbb_compact.toml --release`` on K6 printed
``SIGNOFF PASS sbb_compact: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, the figures' ``record`` (21 of 21) included
(``runs/r14/release_summary.txt``).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - S5
     - K6
   * - SLVT share
     - 1.31%
     - 1.21%
   * - skew, SS / FF (ps)
     - 34.5 / 32.1
     - 33.0 / 28.2
   * - largest insertion delay, SS / FF (ps)
     - 389.9 / 233.8
     - 403.4 / 245.6
   * - standard-cell power, workload / idle (mW)
     - 20.283 / 2.227 (10.98%)
     - 20.269 / 2.196 (10.83%)
   * - scan shift, failing chains
     - 0 of 16
     - 0 of 16
   * - layer RC, mean / nets beyond -20% / worst
     - +8.5% / 28 / -60.2%
     - +6.3% / 49 / -60.4%
   * - spares, share / farthest cell
     - 1.72% / 24.6 um
     - 1.71% / 23.1 um

The compact layout against release 1.3's L6, by unit
(``r14/power_unit_k6.txt``, ``r14/unit_compare_k6.txt``): standard-cell
power rose by 0.236 mW to 20.269 mW, of which 0.099 mW in timing repair
buffers and 0.063 mW in the filters, and hold buffers fell by 0.058 mW.
Cell area without taps is 6,845.2 um2 against 6,867.2, with 1,142 more
repair buffers (+59.6 um2) and 1,625 fewer hold buffers (-89.8 um2). Routed
wire grew by 15.5% to 403.5 mm, most of it in repair buffers' nets (+36.6
mm) and at the ports (+2.1 mm), where the pins stand at least 0.8 um apart
and no longer cluster by their logic; the standard layout S5 has 8.6% more
wire than L6 for the same reason (``r14/unit_compare_s5.txt``).

Port slack by interface is in ``r14/s5_port_slack.txt`` and
``r14/k6_port_slack.txt``. The worst input on both outlines is an occupancy
input (+14.6 and +10.5 ps), and the worst output a seam throttle output on
S5 (+56.8 ps) and a scan output on K6 (+46.1 ps).

Spares
------

The compact netlist was placed again with ``SPARE_GROUPS=0`` at K6's
settings. ``scripts/placement_diff.py`` found no other cell moved or
changed, and the worst placed slack is +52.1 ps with and without spares
(``r14/w1/``). The spare check passed after every stage of both release
layouts.

Global route
------------

The compact outline's global route overflows by one or two tracks in a few
gcells of the south region, under the channel mouths and beside the M5
straps (21 on K6, 5 on S5, ``r14/compact_congestion.png``). Three changes
at the cause were tried on K1:

.. list-table::
   :header-rows: 1

   * - Change
     - Gcells over
   * - none (K1)
     - 11
   * - placement swells cells until routes need 90% of capacity
       (``-routability_target_rc_metric 0.9``)
     - 13
   * - global route without timing weights, or with 100 rounds
     - 9, 16
   * - M5 straps at 10.8 um instead of 5.4 um
     - 11

The congested gcells stay at the same columns, at M5 straps that meet a
channel mouth (x = 99.2 and 131.7 um), where the straps' vias down to the
rails take horizontal tracks and the routes between the register file, the
migration controller, the filters and the throttle cross. None of the
changes was kept. Detailed routing of every layout ended with no violation,
and the item is in ``signoff/pending``.

DRC draws
---------

Sign-off's DRC judges a fifth of the die's 280 windows a draw (56 of 20 by
14 windows of 10.0 by 9.6 um). Seeds 2 to 13 were drawn on K6 with ``signoff
run --only drc --seed``, three at a time, and every draw passed
(``r14/drc_draws.txt``).

.. list-table::
   :header-rows: 1

   * - Seeds
     - New windows each
     - Windows reached
   * - 2 to 4
     - 56, 37, 25
     - 118
   * - 5 to 7
     - 20, 12, 9
     - 159
   * - 8, 10, 11
     - 6, 5, 4
     - 174
   * - 12, 13
     - 1, 8
     - 183

Seed 12 was the first draw to add fewer than three windows, which ends the
draws; seed 13 ran in the same batch and still added eight, so the windows
do not saturate evenly. Of the 97 windows that no draw reached, 81 lie
mostly over SRAMs and their halos, one partly, and 15 hold no SRAM, most
of them at the die's edges (listed by ``scripts/drc_unreached.py``). The
windows of seed 9 and of the sign-off and release runs' own draw could not
be placed by ``scripts/drc_draws.py`` (their markers touch none of the
windows that it finds for the cuts), so they are named and left out, and
the script exits 2. ``scripts/drc_unreached.py`` had the standard outline's
grid written into it and listed windows outside the compact die; it now
takes the grid from the die and the window table.

Views
-----

``make OUTLINE=compact views read-back`` built the compact outline's views
into ``build/sbb_compact/views/``, one corner a session, and read them back
(``r14/read_back.txt``): 715 LEF pins labelled in the GDS, 713 signal pins
and 1,887 timing arcs linked in each Liberty view, the routed netlist with
its SPEF and each mode's constraints in sta (setup +10.45 ps and hold
+24.31 ps at SS in ``func``), and 220,368 supply pins in the netlist with
supply pins, whose 49,248 cells match the netlist without them. Each
corner's view is written in a session of its own, and the fast view's clock
to output (``cpy_cmd_valid``, 286.4 to 422.0 ps) lies under the slow
view's (496.1 to 783.2 ps).

Clean build
-----------

``make signoff`` in a clean clone of commit 5cf3fdb, with an empty
``build/`` and an empty ``HOME``, built both outlines one after the other
and ended with exit 0 in 56.9 minutes: ``SIGNOFF PASS sbb_1g25: 28 passed``
and ``SIGNOFF PASS sbb_compact: 28 passed``, with every stage margin
confirmed and the project's checks passing on each. Both final DEFs are
equal byte for byte to those of S5 and K6; the GDS files differ only in
their header's date (``r14/clean_clone.txt``).

Findings X1, X3 and X4
----------------------

``make equiv-rtl`` compares the units that release 1.3 changed with their
revision 1.2 sources (commit e9c9272), from the end of one reset cycle with
registers free to move and registers without a reset coupled where they
pair. Each unit sits in a wrapper of ``equiv/`` with its clock gates, and the
register file and the migration controller are compared together, because
``cfg_near_end`` moved between them (finding C4).

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Run time
   * - port with the 1.2 hold queue (in-flight counts)
     - equivalent
     - 0 s
   * - throttle, status copy against 1.2's port bits
     - equivalent, with written relations for the added registers
     - 2 s
   * - port with its hold queue
     - no answer (budget 1,200 s)
     - 821 s
   * - occupancy filter, both groups
     - no answer
     - 1,127 s
   * - register file with migration controller
     - no answer
     - 1,129 s
   * - the same, ``cfg_near_end`` held at 0
     - different, as required
     - 65 s

No proof found a difference in the design. The throttle passed only once
the relations between its new threshold registers and the rate and burst
registers were written as hints; the checker's own search had no answer in
807 s. The filter and the migration controller need the same kind of written
relations (the lagging integrator halves, the copy-port complements, the
merged copy-wait state), and the port's hold-queue head relation, which is
written, is not carried across the entry gates by the checker. The three
stay open, and the target fails for them (``tools/logs/equiv_rtl.log``).

``make model`` passes on the sources of release 1.3, which release 1.4 does
not change: the migration model in 980,911 states (38 s) and the pipeline
model in 9,689,018 states (103 s), every cover hit. Each stall and bypass
rule of the pipeline model was read against the 1.3 RTL and still holds. The
registered head entry of the hold queue lies below the model's level.

The migration controller now asserts on every edge after one with a known
reset level that the early copy issue flag equals the drain arm's exit test
(``copy_issue_is_exit``). The synthesized netlist is equal byte for byte to
the one without it, and the bench passes 13 of 13 with it. ``make
copy-issue-assert`` breaks the flag in a copy of the RTL, and the ``migrate``
run stops on the assertion at 9,874.8 ns.

Not done
--------

The standard outline's views were built by ``make signoff`` but not read
back in this record. DRC draws were run on the compact outline only. The
per-net bound of the layer RC and the compact global route stay open.
