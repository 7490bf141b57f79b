===================================================
r05 Stage margins, clock layers and layer RC trials
===================================================

The flow of record r04 repaired every stage with ``SETUP_SLACK_MARGIN = 0``
and placement not at all, so the committed stage margins were read only by
``scripts/stage_margins.py``. These runs put each margin into its stage's
repair, move the global-route repair into the flow's hook so that it can aim
at its own margin, add the post-route ECO stage, and try the clock's layers
and three changes of the global-route estimate. Every run starts from the
frozen netlist (RTL 3c6604f) and is rebuilt from the floorplan unless the
table says otherwise. Runs A to P were built in scratch checkouts of the
commits named, with the settings given on make's command line.

Runs
----

Slack in ps at SS. "Routed" is the routed layout before the ECO, with
OpenRCX's extraction; "final" is the final stage's own figure after the ECO.
"Needed" is the largest drop of the 200 worst routed endpoints below each
stage's slack (placement, clock tree, global route), rounded up to 5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Repair
     - Margins
     - Placed
     - Tree
     - Global route
     - Routed
     - Final
     - Needed
   * - A
     - stock sizing
     - 130, 85, 15
     - 154.3
     - 100.8
     - 138.2
     - not kept
     - 143.9
     - 175, 50, 5
   * - B
     - failing ends only
     - 130, 85, 15
     - 45.4
     - 35.7
     - 31.7
     - 73.5
     - 64.8
     - not run
   * - C
     - as B, no ``set_wire_rc -clock``
     - 130, 85, 15
     - 45.4
     - 35.7
     - 31.7
     - 73.5
     - 64.8
     - equal to B
   * - D
     - as B, clock nets on M4 and M5
     - 130, 85, 15
     - 45.4
     - 35.7
     - 35.7
     - not kept
     - 59.3
     - not run
   * - E (H)
     - failing ends only
     - 60, 25, 10
     - 82.9
     - 51.0
     - 34.1
     - 65.6
     - 56.9
     - not run
   * - F
     - failing ends only
     - 90, 40, 10
     - 45.4
     - 59.5
     - 40.4
     - 85.2
     - 75.2
     - not run
   * - E2
     - stock sizing
     - 60, 25, 10
     - 83.2
     - 45.2
     - 43.8
     - 50.5
     - 44.5
     - 370, 80, 40
   * - F2
     - stock sizing
     - 90, 40, 10
     - 120.6
     - 59.1
     - 34.3
     - 43.4
     - 32.3
     - 340, 115, 30
   * - G
     - as E, worst nets keep their layers
     - 60, 25, 10
     - 82.9
     - 51.0
     - 34.1
     - 66.9
     - 54.7
     - not run
   * - I
     - stock sizing
     - 150, 85, 15
     - 169.2
     - 103.6
     - 76.0
     - 113.1
     - not kept
     - not judged
   * - M
     - stock sizing
     - 200, 85, 15
     - 222.1
     - 106.5
     - 145.0
     - 130.7
     - 122.7
     - 235, 130, 20
   * - N
     - stock sizing
     - 180, 85, 15
     - 205.3
     - 110.8
     - 86.6
     - 130.3
     - 122.4
     - 355, 80, 10
   * - L
     - stock sizing, table refitted
     - 180, 85, 15
     - 201.9
     - 103.1
     - 101.5
     - 105.5
     - 99.5
     - 210, 40, 10
   * - O
     - as L, no slack given for area
     - 180, 85, 15
     - 201.9
     - 103.1
     - 101.5
     - 105.5
     - 99.5
     - equal to L
   * - P
     - as L, no threshold swaps after placement
     - 180, 85, 15
     - 201.9
     - 179.4
     - 176.3
     - 181.1
     - 180.7
     - 140, 55, 0

A was built from 297b772 with the margin, ECO and hook changes then
uncommitted; B to K from the same sources; M, N, L and O from c6144f2 (L
and O with the layer table of 8affe13); P from 8affe13 with
``SKIP_VT_SWAP`` set in the clock-tree and global-route hooks. I and K also
gave the clock gates' clock pins a latency of -190 ps at placement, which
changed nothing in the flow's own repair (K equals A) and was dropped.
Every layout routed with no violation.

Stage margins
-------------

The router's repair can be kept to the ends that fail ("failing ends only",
``tools/README.rst``), but then it does not aim at a margin: on F it found
31 ends under 90 ps at placement and changed nothing, so the stock sizing
was kept. That sizing works on all cells together, for slack and for area,
paths that met included. With a margin in force
each stage reached it, but the next stage then gave much of the surplus back.
On L the largest drops at placement were::

   u_clock_reset.u_throttle_gate.u_icg/ENA   placed 364.3  routed 157.0  drop 207.3
   u_throttle.bucket[5][21]$_SDFF_PP0_/D     placed 308.6  routed 118.4  drop 190.3
   u_throttle.bucket[16][6]$_DFF_P_/D        placed 296.4  routed 115.1  drop 181.3

``stage_margins.py`` times the routed layout under each stage's own
estimate as well, which splits each drop into what later steps changed
(stage slack less the stage's estimate on the routed layout) and what the
estimate missed (that estimate less the routed slack). At
``bucket[5][21]`` the later steps took 183.9 ps and the estimate missed
6.3 ps. The clock-tree repair had resized 3,621 cells, 3,182 of them to
another threshold voltage, on paths that met its 85 ps. Telling the repair
to give no slack away for area changed nothing (O equals L). With
``SKIP_VT_SWAP`` in the
clock-tree and global-route repairs (P) the same placement gave 179.4 ps
after the tree, 181.1 ps routed, and every margin was confirmed.

.. list-table::
   :header-rows: 1

   * - Layout P, 200 worst routed ends
     - Placement
     - Clock tree
     - Global route
   * - mean drop, largest drop (ps)
     - +93.2, +139.1
     - +18.9, +51.0
     - -6.0, -0.4
   * - later steps, mean and largest (ps)
     - +65.4, +105.8
     - +24.4, +61.8
     - 0, 0
   * - estimate error, mean and largest (ps)
     - +27.8, +43.6
     - -5.5, +3.6
     - -6.0, -0.4
   * - margin in force (ps), ends beyond it
     - 180, 0
     - 85, 0
     - 15, 0

At placement most of the drop is later work: hold buffers on short paths
(1,414 after the tree and 1,018 at global route) and the clock tree, whose
skew and early clock gates the ideal clocks of placement do not show. The
estimate error is the wire estimate of placement and, at the clock gates'
enables, the gates' earlier clock. From these drops the margins were set to
150, 60 and 15 ps and confirmed on the release layout (stage margins
record).

Clock layers
------------

The clock-tree hook estimated clock wires with M5's values
(``set_wire_rc -clock -layer M5``). Run C left that line out and gave a
layout equal to B's byte for byte, because the router prices clock wires by
the layers that they are routed on (``tools/README.rst``). The line was
removed.
Run D kept every clock net, leaves included, on M4 and M5, the layers that
the plan had given the clock (``MIN_CLK_ROUTING_LAYER`` M4).

.. list-table::
   :header-rows: 1

   * - Run
     - Clock nets
     - Insertion at SS (ps)
     - Skew SS, FF (ps)
     - SRAM clock spread (ps)
     - Final setup (ps)
   * - B
     - trunks from M4, leaves on the signal layers
     - 323.7
     - 30.8, 21.3
     - 29.8
     - 64.8
   * - D
     - all on M4 and M5
     - 356.1
     - 53.1, 45.2
     - 37.8
     - 59.3

The stacks of vias down to each register's pin cost more than the faster
wire gains, so the plan now states what is routed: trunks on M4 to M7 and
leaves on the signal layers.

Layer RC
--------

The 1,000 nets of the worst setup paths at global route were timed from
driver to the load on the path, with the flow's estimate on the global-route
database and with OpenRCX's extraction of the routed DEF, read into the same
timer (``scripts/rc_correlation.py``). The bounds are a mean per-net error
within 10% and no net more than 20% optimistic.

.. list-table::
   :header-rows: 1

   * - Layout and estimate
     - Mean
     - Worst optimistic
     - Nets beyond -20%
     - Summed
   * - A, flow (layer table of the first fit)
     - +11.9%
     - -82.6%
     - 65
     - +5.2%
   * - A, attempt 1: rules-based estimate
     - +13.5%
     - -83.1%
     - 57
     - +8.1%
   * - H, flow
     - +10.4%
     - -60.9%
     - 102
     - +3.7%
   * - G, attempt 2: worst nets keep their global-route layers
     - +10.1%
     - -61.6%
     - 107
     - +3.2%
   * - H, attempt 3: estimate from gcell centres
     - +26.5%
     - -57.8%
     - 100
     - +2.6%
   * - L, flow (table refitted on M)
     - +8.4%
     - -69.1%
     - 93
     - +2.0%
   * - L, rules-based estimate
     - +14.2%
     - -65.4%
     - 64
     - +14.9%
   * - L, gcell centres
     - +21.0%
     - -61.3%
     - 122
     - +4.5%

Attempt 1 reads the platform's extraction rules into the router, whose
estimates then foretell extraction and ignore the layer values. Attempt 2
gives the 1,000 nets of the worst setup paths the layers of their global
routes in detailed routing. On G the worst nets did stay on M2 and M3, and
were still up to 61.6% optimistic. Attempt 3 estimates from gcell centres,
as OpenROAD does, and the router's OpenROAD estimate model gave the same
figures.
The refit on M (``runs/layer_rc_fit.csv``) changed values only.

On every layout and estimate the optimistic nets are short. On G,
``u_throttle._05465_`` has 0.92 um of routed wire on M2 and M3 and 0.097 ps
of wire delay in OpenRCX against 0.037 ps estimated. The difference is the
pin-access vias and pin shapes on M1 at each of its pins, which no estimate
draws, so no choice of layer values meets both bounds. The router's own
extraction is 1.8 to 2.1% below OpenRCX on average on these nets, and up to
33% on one net, so the reference matters at this level.

Post-route ECO
--------------

The ECO stage ran on every layout. It finds no setup or hold miss on these
layouts, but the router pads hold where an end meets it narrowly:
2 cells and 4 nets on L, 1 cell and 2 nets on P, up to 71 cells and 140 nets
on B. The router left no violation after any of them.

Not done
--------

The stage margins of A to N were read with the committed margins of the
settings file, so their "beyond" counts are against 130, 85 and 15 ps; the
table above gives the margin that each layout needed instead. Runs E2, F2,
I, M and N were not taken to the project's checks or to sign-off. Power was
not measured on the scratch runs.
