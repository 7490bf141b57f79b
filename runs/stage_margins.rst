=============================
Setup margins of the stages
=============================

Each stage of the layout repairs setup against its own estimate: placement
with ideal clocks and placement parasitics, the clock tree with the built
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

Release layout
--------------

Layout r06, built from commit b80d0d5 from an empty ``build/`` and checked by
``make signoff``, with margins of 180, 65 and 35 ps in force. Its 200 worst
routed endpoints have 171.5 to 205.5 ps of slack.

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
     - 202.2
     - +82.6, +164.6
     - +64.8, +145.6
     - +17.8, +145.9
     - 180
     - 0
   * - clock tree
     - 175.4
     - +19.4, +57.2
     - +30.9, +68.2
     - -11.4, +22.6
     - 65
     - 0
   * - global route
     - 164.0
     - -8.3, +25.9
     - 0, 0
     - -8.3, +25.9
     - 35
     - 0

::

   stage_margins: every stage margin confirmed

The largest drop below placement is at ``u_clock_reset.u_throttle_gate.u_icg/ENA``
(364.3 ps placed, 199.6 ps routed), almost all of it estimate error: with
ideal clocks placement times the gate's enable against a clock that the tree
delivers about 190 ps before the registers' mean. Elsewhere the later steps
dominate at placement: the tree and the hold buffers that follow it (1,422
after the tree and 1,028 at global route) take up to 145.6 ps from short
paths such as ``u_port0.s0_addr[*]``. Below the tree the largest drop is at
``u_throttle.inject[16]`` (57.2 ps, again hold buffers), and below global
route at the output ``cpy_cmd_dst_frame[10]``, whose port wire the estimate
puts 25.9 ps short.

How the margins were set
------------------------

The margins were first committed at 130, 85 and 15 ps, derived from a layout
built with every repair at 0 ps. Once they were in force the clock-tree and
global-route repairs swapped cells back to slower threshold voltages on
paths that met and gave back up to 184 ps of placement's slack (record r05,
layout L). Those two repairs now keep every cell's threshold voltage. From
then on each margin was derived from the largest drops of layouts built
with margins in force, and checked on the next:

.. list-table::
   :header-rows: 1

   * - Layout
     - Margins in force (ps)
     - Largest drops (ps)
     - Result
   * - r05-P
     - 180, 85, 15
     - 139.1, 51.0, -0.4
     - confirmed
   * - r06a (ebd38d5)
     - 150, 60, 15
     - 162.8, 51.4, 6.2
     - placement failed, 7 endpoints beyond
   * - r06b (8d4cc9b)
     - 180, 60, 15
     - 164.6, 57.2, 25.9
     - global route failed, 2 endpoints beyond
   * - r06c (c2870fd)
     - 180, 65, 35
     - 164.6, 57.2, 25.9
     - confirmed
   * - r06 (b80d0d5), supply pins on M8 as well
     - 180, 65, 35
     - 164.6, 57.2, 25.9
     - confirmed

The placement margin of 180 ps was set from r05-P and r06a and confirmed on
r06b, r06c and r06. The clock-tree and global-route margins of 65 and 35 ps were
set after r06b. Both repairs end well above them (175.4 and 164.0 ps worst),
so r06c came out equal to r06b, the same layout came out again at 6 threads
instead of 4, and r06, whose only change is the M8 supply pins, differs from
it by less than 0.1 ps at these endpoints. Their confirmation on r06
therefore rests on the same drops that set them, with 7.8 and 9.1 ps to
spare, and no layout with other drops was built with them in force.
