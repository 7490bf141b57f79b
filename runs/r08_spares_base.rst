===============================================
r08 Base layout with spare cells, release 1.2
===============================================

Layout r08 is release 1.1's RTL laid out again with spare cells, so that the
revision 1.2 change of function can be made in metal alone (record r09).
It was built by ``make signoff`` in a clean clone of commit 711a789 with an
empty ``build/``, at the default 4 threads, on 2026-12-23: every stage of
the base, its checks, the ECO layout r09 and its checks, and both sign-off
runs with ``--record``, in 47.5 minutes, with SIGNOFF PASS on both. That
clone had no copy of the specification's locked limits beside it, which
the ``lock`` check compares with, so ``lock`` was not applicable there
(``sbb: 27 passed``). A second ``make signoff`` in the same clone, with the
copy in place, rebuilt no stage, ran the checks and both sign-off runs
again, and gave the figures below (``r08/signoff_summary.txt``). Earlier
calls at commits 9a290a3 and 9ef6e5d had built the same base layout, with
the same figures; the commits after 9ef6e5d change only the ECO's scripts
and patch list, which no base stage reads. From r08 on, the base's RTL,
testbench and scripts stay as they are.

Spare cells
-----------

The spare step (``flow/spares.tcl``) runs after global placement. It gives
each unit of the data flow groups by its cells and weight, places them at
the centres of a k-means partition of the unit's cells, and puts four cover
groups where cells are still farthest from a group (plan, section "Spare
cells"). ``scripts/check_spares.py`` ran after placement, the tree, routing
and the final report, and passed each time::

    spares 798 of 46077 placed cells (1.73%)
    places of 798 spares compared with build/sbb/place/sbb.def
    groups 38, farthest cell _3825__10 at 27.1 um from a group (limit 30.0)
    spare flops traced to the clock port
    spare check passed

.. list-table::
   :header-rows: 1

   * - Spare
     - Count
     - Area (um2)
   * - ``INVx1``, ``INVx2``
     - 76, 38
     - 3.32, 2.22
   * - ``BUFx2``, ``BUFx4``
     - 38, 38
     - 2.77, 3.88
   * - ``NAND2xp5``, ``NOR2xp33``
     - 114, 114
     - 6.65, 6.65
   * - ``AOI21xp5``, ``OAI21xp5``
     - 76, 76
     - 5.54, 5.54
   * - ``AO22x1`` (mux with an inverter)
     - 38
     - 4.99
   * - ``XOR2xp5``
     - 38
     - 4.99
   * - ``SDFHx1``
     - 76
     - 27.70
   * - ``TIELOx1``
     - 76
     - 3.32
   * - all
     - 798
     - 77.6

The groups by unit are ports 6, register file 7, migration 10, filters 4,
throttle 7 and cover 4. The picture ``r08/spares.png`` marks them on the
placed cells. The farthest standard cell, ``_3825__10`` in the west of the
die, lies 27.1 um from a group's centre, within the 30 um of the plan.

The check was seen to fail on bad inputs: a copy of the final DEF with one
spare NAND moved by 0.54 um failed (``spare_registers_2_nand2xp5_0: x 97254
became 97794``), one with that spare given the ``NAND2xp33`` master failed
on the count and the master, and a missing DEF cannot run (exit 2). The
first run of the scan-shift check found that each spare tie net had the name
of its tie cell, which the netlist simulator refuses, so the nets are named
``*_low0`` and ``*_low1``.

The power breakdown below and the further DRC draws of the results were
run in a second clean clone of 711a789, whose base DEF equals the release
clone's byte for byte and whose GDS holds the same layout (KLayout's
layout compare).

Power of the spares comes from ``make power-breakdown`` on r08 (the
workload window of the idle-power check, typical corner, OpenRCX's
extraction), in ``r08/power_unit.csv``, row "spare cells": 0.0959 mW of
15.011 mW, of which 0.0953 mW is the internal power of the 76 spare
flip-flops, whose clock pins toggle every cycle on the free-running tree,
0.6 uW is leakage, and no spare output switches. The clock nets' own
switching into the spare flops' pins is counted in the row "clock tree".
The breakdown first stopped on this layout, because the 686 open spare
outputs have no wire to extract and counted as drivers without
parasitics; it now counts outputs on no net, or on a net with no other pin,
apart (commit cde4072), and still stops on a SPEF with every second net
removed (``24156 of 48345 drivers have no parasitics``).

Results
-------

Sign-off: ``SIGNOFF PASS sbb: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (``r08/signoff_summary.txt``, figures in
``signoff.csv``). The project's checks passed in the same call: SLVT share,
skew, scan shift through all 16 chains, idle power and the stage margins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r07 (dd25bd8)
     - r08
   * - setup at SS, ``func`` (ps)
     - >= 0
     - +83.6
     - +30.7
   * - setup at TT and FF (ps)
     - >= 0
     - +249.1, +296.4
     - +263.4, +304.8
   * - scan shift setup at SS (ps)
     - >= 0
     - +948.8
     - +948.9
   * - hold at FF, SS, TT (ps)
     - >= 0
     - +8.5, +28.2, +15.2
     - +6.0, +28.3, +13.0
   * - IR drop, worst rail
     - 3%
     - 1.12%
     - 1.11% (7.76 mV)
   * - power at TT on the workload, with the macros (mW)
     -
     - 51.97
     - 52.16
   * - standard-cell power on the workload (own check, mW)
     - at most 17.5
     - 14.852
     - 15.011
   * - cell area without taps (um2)
     - at most 6,900
     - 6,563
     - 6,624
   * - SLVT share (own check)
     - at most 5%
     - 0.00%
     - 0.00%
   * - skew at SS and FF (own check, ps)
     - 80
     - 35.0, 29.3
     - 34.3, 25.5
   * - insertion delay at SS and FF (own check, ps)
     -
     - 347.4, 208.5
     - 343.7, 202.2
   * - port skew at SS (worst clock), clock slew at TT (ps)
     - 50, 60
     - 15.2, 29.1
     - 15.8, 33.5
   * - idle power against the workload (own check)
     - 15%
     - 8.69%
     - 10.16% (1.525 of 15.011 mW)
   * - stage margins 220, 95, 35 ps: largest drops (own check)
     - within the margins
     - 171.6, 75.4, 9.0
     - 164.8, 60.0, 6.6
   * - placed cells, synthesized cells
     -
     - 45,481, 37,247
     - 46,067, 37,247
   * - global-route overflow, gcell edges over the adjusted capacity
     -
     - 6, one track each
     - 7, one track each, all with free tracks
   * - router violations, DRC markers judged
     - 0
     - 0, 0
     - 0, 0

The worst setup path is the one of r07, from the throttle's class rate copy
to a bucket (``u_throttle.rate_q[2][0]`` to ``u_throttle.bucket[18][10]``),
now at +30.7 ps: the spare groups among the throttle's cells moved its
cells in legalization, and the placement repair's margin still covered the
path's drop. The worst hold path at FF runs between the two spare
flip-flops of one group on their scan chain
(``spare_registers_1_sdfhx1_1`` to ``spare_registers_1_sdfhx1_0``), +7.0 ps
in ``func`` and +6.0 ps in ``shift``. The idle share rose from 8.69% to
10.16% because the 76 spare flip-flops are clocked on the free-running
tree. Every 1.1 target still holds, and the outline is the frozen one.

The layer RC correlation that ``make signoff`` runs last gave, on the
base's global route against OpenRCX on the 1,000 worst-slack nets, a mean
error of +6.3% and 78 nets beyond -20%, the worst -64.1% (r07: +5.3%, 76,
-70.9%), so its per-net bound stays open (``signoff/pending``). The calls
rewrote ``signoff.csv`` (rows ``sbb`` and ``sbb_eco``),
``stage_margins.csv`` and ``rc_correlation.csv`` from r08 and r09, and
they are committed as the second call left them.

Further DRC draws (finding V2)
------------------------------

Sign-off's DRC judges 66 of the die's 330 windows of about 10 um, drawn by
its seed. ``make drc-seeds DRC_SEEDS="2 3 4"`` ran ``signoff run
signoff/sbb.toml --only drc --seed N`` on the base GDS, each with its own
``--out``, and ``scripts/drc_draws.py`` put the draws beside the whole
run's (``r08/drc_draws.txt``)::

    run        status   windows  new  union  judged   stock  seconds
    signoff    pass     66/330    66     66       0   45430    537.9
    seed2      pass     66/330    41    107       0   48491    675.9
    seed3      pass     66/330    26    133       0   47677    548.4
    seed4      pass     66/330    14    147       0   47828    562.3

    147 of 330 windows checked by at least one run

Every draw passed with no judged marker, on 147 of the 330 windows. The
other 183 windows were not checked by any run; the file gives the map of
the windows that each run drew. "Stock" counts the markers in the rules
that the kit's own blocks break too, which sign-off does not judge.

Not run on r08: ``make model`` and the hand-off views' read-back (the views
were built by ``make signoff`` and not read back).
