=============================
Setup margins of the stages
=============================

Each stage of the layout repairs setup against its own estimate: placement
with ideal clocks, the clock gates' latencies of the last routed tree and
placement parasitics, the clock tree with the built
tree and placement parasitics, and global route with the tree and the
global-route estimate. Each repair aims at its stage's margin
(``PLACE_SETUP_MARGIN``, ``CTS_SETUP_MARGIN``, ``GLOBAL_ROUTE_SETUP_MARGIN``
in ``flow/config.mk``). A margin is confirmed when, at the 200 worst setup
endpoints of the routed layout with OpenRCX's extraction, no endpoint falls
further below the stage's slack than the margin.

``scripts/stage_margins.py`` (``make check-stage-margins``, part of
``make checks``) times the saved database of each stage as the stage did, and
the routed database under each stage's estimate too. A drop then splits into
later steps (the stage's slack less its estimate of the routed layout) and
estimate error (that estimate less the routed slack). The per-endpoint
figures are in ``stage_margins.csv``, which the script writes.

``make check-stage-margins`` also times every clock gate's enable at each
stage and on the routed layout, and prints the estimate error there. The
gates' table is ``r07/stage_margins_gates.csv``, and that of release 1.0 is
``r06/stage_margins_gates.csv``.

Release layout
--------------

Layout r07, built from commit dd25bd8 in a clean clone and checked by
``make signoff``, with margins of 220, 95 and 35 ps in force. Its 200 worst
routed endpoints have 158.9 to 190.6 ps of slack, and nearly all of them are
input-port registers (``occ_level``, ``seam_inject``, ``fab_req*_addr``) or
their neighbours on the scan chains.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst stage slack (ps)
     - Drop, mean and largest (ps)
     - Later steps, mean and largest (ps)
     - Estimate error, mean and largest (ps)
     - Margin (ps)
     - Endpoints beyond it
   * - placement
     - 251.1
     - +145.1, +171.6
     - +119.5, +157.2
     - +25.6, +37.3
     - 220
     - 0
   * - clock tree
     - 183.5
     - +29.0, +75.4
     - +37.3, +91.3
     - -8.2, -2.0
     - 95
     - 0
   * - global route
     - 164.5
     - -2.7, +9.0
     - 0, 0
     - -2.7, +9.0
     - 35
     - 0

::

   stage_margins: every stage margin confirmed

The 200 worst routed endpoints are the block's port paths. Their hold counts
from the registers' mean clock arrival, while a port register is clocked up
to 30 ps after it, and the derate on the clock paths widens that, so the
tree's hold repair pads each such path and the global route's pads it again.
Scan inputs next to them on the chains are padded the same way. The rest of
the block has more slack than these paths, so they set every margin.

At the clock gates placement's estimate is now -0.3 ps off on average and
+24.1 ps at worst, against +139.8 and +183.6 ps on r06 (release 1.0), where
placement timed the enables against an ideal clock:

.. list-table::
   :header-rows: 1

   * - Layout
     - Gates
     - Placement estimate error at the enables, mean and largest (ps)
     - Clock tree, mean and largest (ps)
   * - r06
     - 9
     - +139.8, +183.6
     - -28.8, +5.8
   * - r07
     - 137
     - -0.3, +24.1
     - -26.2, -6.2

How the margins were set
------------------------

Release 1.0 set 180, 65 and 35 ps from layouts built with the margins in
force, and the placement margin fed itself: each rise left the hold buffers
after the tree more slack to spend (record r06). For release 1.1 placement
pads hold itself, the hold repairs of the tree and of global route spend
only slack above the margin of the stage before, and only placement's
repair gives spare slack away for area and power. While the later repairs
gave slack away too, they spent what placement had left, and the largest
drop below placement rose with the margin (layouts U and V of record r07).
Without that the largest drop is the ports' padding and stays between 138
and 208 ps at margins of 80 to 220 ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Margins in force (ps)
     - Largest drops (ps)
     - Result
   * - r07-Y1
     - 80, 45, 30
     - 197.3, 87.8, 17.0
     - placement and tree failed, 148 and 65 endpoints beyond
   * - r07a
     - 170, 80, 40
     - 147.9, 69.7, 2.1
     - confirmed; the placement gate latencies are taken from its tree
   * - r07b
     - 160, 80, 35
     - 189.3, 86.7, 11.7
     - placement and tree failed, 14 and 11 endpoints beyond
   * - r07c (704a5de)
     - 200, 95, 35
     - 207.7, 60.5, 8.5
     - placement failed, 1 endpoint beyond, at a scan input
   * - r07 (dd25bd8)
     - 220, 95, 35
     - 171.6, 75.4, 9.0
     - confirmed

A build of commit 8a5f693 with 200, 95 and 35 ps confirmed all three (drops
138.2, 55.4 and 6.2 ps) but failed sign-off's RTL check, and its RTL was
changed (record r07), so it is not a release layout.

The clock-tree margin of 95 ps was set from the largest drop of r07b with
10 ps to spare and held on r07c. The placement margin was set from r07b to
200 ps the same way, and from r07c's 207.7 ps to 220 ps. The global-route
margin stays at 35 ps: r07b's drop of 11.7 ps is below the 25.9 to 36.9 ps
that long port wires cost on r06 and on trial layouts of record r07. All
three were confirmed on r07, which differs from r07b and r07c in its
margins, so each was confirmed on a layout other than the one that set it.
The drops spread by up to 70 ps between layouts of the same flow, which the
margins of 220 and 95 ps cover with 48 and 20 ps to spare on r07.
