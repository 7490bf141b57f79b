============================================
r13 Compact outline: floorplan and placement
============================================

Release 1.4 lays out the 1.25 GHz grade of release 1.3 in a compact outline
beside the standard one. One set of scripts builds both, and ``OUTLINE``
picks the outline's file in ``flow/outline/``. Every figure here comes from
commits 9b98b37 to fca5d22 with the floorplan changes described below.

Outline
-------

The compact core is the largest 3:2 core on the row and site grid whose die
stays within the limit of 27,000 um2 with the standard's 2.16 um core
margin.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um)
     - Core aspect
     - Die (um)
     - Die area (um2)
     - Starting utilization
     - Placed utilization
   * - standard
     - 214.650 x 143.100
     - 1.5000
     - 218.970 x 147.420
     - 32,280.6
     - 49.6%
     - 54.1%
   * - compact
     - 195.642 x 130.680
     - 1.4971 (-0.19%)
     - 199.962 x 135.000
     - 26,994.9
     - 59.6%
     - 65.0%

Starting utilization is the synthesized netlist's cells and SRAMs (5,399 and
9,831 um2) over the core; placed utilization counts every placed cell, taps
and SRAMs included, on the trial placements below.

The macro band, halos and channels are those of the standard outline. The
band is centred on the die's vertical centre line unless the east column
would then be narrower than the migration controller needs at the channel
density (733.1 um2 at 60% over the 85.2 um band, 14.34 um). The standard's
east column is 19.39 um, so its band does not move. The compact's would be
about 9.9 um, so its band moves west by 4.75 um to leave 14.63 um. The
standard floorplan built by the changed scripts has the same die, rows,
macro places, halos and blockages as L6 of release 1.3
(``r13/floorplan_vs_l6.txt``).

Pins
----

L6 kept the pin order of the pin placer, which packed pins 0.096 um apart
on one layer (``r13/check_floorplan_l6.txt``), where the integration notes
promise at least 0.8 um. Every pin of release 1.4 is placed by the floorplan
script, by the same rule on both outlines, and the floorplan check now
measures same-layer spacing and order on every edge. All 713 signal pins of
the standard outline therefore moved against L6.

Each part of an edge carries its pins in dictionary order of their names, a
whole number of tracks apart. The rule was changed twice on the trial
placements, each time at the cause seen in the worst paths.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Rule
     - Worst path that called for the next
     - Standard (ps)
     - Compact (ps)
   * - every part spread evenly over its edge or half edge
     - far occupancy inputs, 100 um from their filter, and scan outputs at
       the north end of the west edge
     - +52.3
     - +49.7
   * - occupancy pins over the filters' share of the south edge on M5 and
       M7, each chain's scan ports at its sixteenth of the west edge
     - copy-engine pins at the north of the east edge, the migration
       controller in the south
     - +60.6
     - +34.4
   * - seam and copy-engine pins packed at the least pitch from the south end
       of the east edge
     - see below
     - +68.1
     - +36.5

The pins on each edge of the final rule, as the floorplans of the release
netlist place them (the first pin's place is along the edge from the die's
south-west corner):

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Standard
     - Compact
   * - north, west half
     - ``fab_`` port 0 (107)
     - M5, 0.960 um pitch from 4.94 um
     - M5, 0.912 um pitch from 2.74 um
   * - north, east half
     - ``fab_`` port 1 (107)
     - M5, 0.960 um pitch from 112.27 um
     - M5, 0.912 um pitch from 100.56 um
   * - south
     - ``occ_level`` 0 to 127, then 128 to 255
     - M5 and M7 alternating, 0.432 um pitch (0.83 um or more on a layer) from 3.74 um
     - M5 and M7 alternating, 0.432 um pitch (0.83 um or more on a layer) from 2.40 um
   * - east
     - ``cpy_`` (29), ``seam_`` (56)
     - M4, 0.816 um pitch from 2.54 um
     - M4, 0.816 um pitch from 2.54 um
   * - west
     - ``axi_`` and the rest by rank, scan ports by chain (158)
     - M4, 0.864 um pitch from 5.90 um
     - M4, 0.816 um pitch from 3.46 um

Placement against the standard
------------------------------

Both outlines were placed from one commit without SLVT cells (``make place
ASAP7_USE_VT="LVT RVT"`` in a folder of each outline's own) and timed by
``make trial-paths``. ``scripts/trial_compare.py`` sets the two reports side
by side (``r13/trials/compare.txt``). Both placements end at the placer's
overflow target of 0.10 (0.0985 standard, 0.0993 compact).

.. list-table::
   :header-rows: 1

   * - Unit
     - Standard (ps)
     - Compact (ps)
     - Change
   * - u_throttle
     - +77.4
     - +36.5
     - -40.9
   * - u_port1
     - +106.9
     - +78.4
     - -28.5
   * - u_migration
     - +68.1
     - +90.8
     - +22.7
   * - u_occ_filter
     - +104.1
     - +86.0
     - -18.1
   * - u_regs
     - +92.8
     - +92.3
     - -0.5
   * - u_port0
     - +121.2
     - +138.7
     - +17.5
   * - u_clock_reset
     - +110.1
     - +102.2
     - -7.9

Three units lie more than 20 ps below the standard, and each through a port
path:

- ``u_throttle`` and ``u_port1`` to ``scan_out`` (+36.5 and +78.4). The
  chains are stitched by location after the first global placement, when
  the chain's last flop lies near its port. The final placement then pulls
  that flop to its own logic: ``throttle_status[9]`` of chain 15 ends 7 cells
  from ``scan_out[15]``. In the compact outline the throttle reaches up to
  y = 106 um through the east column, so its flops in the upper chains lie
  farther from the west edge.
- ``seam_throttle`` outputs (+78.1 against +106.5). The compact south
  region is 32.4 um tall against 41.0, so the throttle spreads over 7 to
  106 um of height while its 32 output pins lie between 45 and 71 um.

Four unit pairs appear below the margin only on the compact outline, none
under +132 ps: ``scan_in`` to ``u_occ_filter`` (+158.3), ``seam_inj_valid``
to ``u_throttle`` (+157.3), ``u_clock_reset`` to ``u_regs`` (+138.6) and
``u_regs`` to ``u_migration`` (+132.5).

Global route
------------

``make trial-route`` routes each trial placement globally with the flow's
layer adjustments. Both overflowed by one track in a few gcells (standard
6, compact 11, ``r13/trials/route_*.txt``), in the south region where the
routes between the register file, the migration controller, the filters and
the throttle run east and west under the channel mouths. The full layouts
show the same, and record r14 gives what was tried.
