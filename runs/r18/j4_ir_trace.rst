===========================================================
J4 The VDD drop over port 1's count banks on the derivative
===========================================================

On the derivative's layout D1 the static VDD drop over port 1's count banks
is 18.5 mV, the block's worst pin, against 8.1 mV over port 0's count banks
in a floorplan mirrored about the owner map, while VSS reads 8.9 and 8.5 mV
(record r17, ``r17/d1_ir_columns.txt``). This record traces that on D1,
built from 7a4d2f2, whose DEF is record r17's D1. Sign-off's ir group was run
again on it (``signoff run signoff/sbb_8gb.toml --only ir --out
build/signoff_ir_d1``, 440 s, passed with 18.5 mV on VDD and 12.9 mV on
VSS at 95.99 mW), and ``make OUTLINE=8gb ir-columns
PORT_SLACK_RUN=build/signoff_ir_d1`` gives record r17's table exactly.
``make OUTLINE=8gb ir-sources`` on the same run gives each column's power,
feed points and worst pin against its nearest feed point, and the bumps
over the columns (``d1_ir_sources.txt`` beside this record).

Cause
-----

Both count columns draw the same power, 20.80 and 20.81 mW (two banks of
2.13 mW from their Liberty files and 8.125 mW of stated power each, and
0.3 mW of cells), and the grid over them is the same. The drop follows the
bumps. Each rail has 16 um pads on a 50 um pitch, with the VSS array
offset by 25 um in x and y, and ``scripts/bump_sources.py`` centres the
joint array on the die (x 139.51 um). The count columns are mirrored about
x 118.74 um, midway between the remap replicas and 20.8 um further west,
since the east region is wider than the west one. Port 0's column (x 72.58
to 105.83, centre 89.20) gets a VDD pad at x 77.0 over its west half and a
VSS pad at x 102.0 over its east half. Port 1's column (x 131.76 to 165.01,
centre 148.39) sits on the VSS pad at x 152.0, between the VDD pads at
x 127.0 and 177.0. The pad at 127.0 ends at x 135.0, and the first VDD M9
strap of port 1's mesh lies at 135.46, so it takes no feed point. Both of
those VDD pads feed other grids: the owner map's mesh (straps at 119.26 and
124.66) and the core mesh in port 1's channel (one strap at 170.56).

Every macro without a bump of a rail on its own mesh reads 11.9 to 18.5 mV
on that rail, and every macro with one reads 3.2 to 8.1 mV. The worst VDD
pin of port 1's column is its upper bank's own pin, 22.3 um from the
nearest VDD feed point, against 8.0 um for port 0's upper bank.

.. list-table:: Drop at each macro's supply pin on D1, sign-off's ir group (mV)
   :header-rows: 1

   * - Column
     - VDD bump on its mesh
     - VDD upper, lower bank
     - VSS bump on its mesh
     - VSS upper, lower bank
   * - remap replica A
     - no
     - 13.4, 12.2
     - yes (x 52.0)
     - 3.8, 6.5
   * - port 0 count banks
     - yes (x 77.0)
     - 8.1, 5.6
     - yes (x 102.0)
     - 4.1, 6.4
   * - owner map
     - yes (x 127.0)
     - 7.8, 4.9
     - no
     - 11.9, 12.6
   * - port 1 count banks
     - no
     - 18.5, 15.8
     - yes (x 152.0)
     - 4.7, 6.9
   * - remap replica B
     - no
     - 14.3, 12.6
     - yes (x 202.0)
     - 3.2, 5.2

The owner map shows the same effect on VSS, and it is the reason that VSS
is not asymmetric between the two count columns, since both sit on a VSS
pad.

The grid
--------

Nothing is missing from the grid over either count column. Each has six VDD
M9 straps and 30 VDD M8 straps at 5.4 um, its own VDD M8 to M9 vias (184 on
port 0's column and 183 on port 1's), and the core M7 straps at 10.8 um that
cross it, four on port 0's column and three on port 1's by their position,
each with 31 M7 to M8 vias and 18 M6 to M7 vias. Every M7 strap meets every
M6 strap with a via, and sign-off's ir analysis finds every shape of both
nets connected. The bump
sources are those that ``scripts/bump_sources.py`` takes under every pad.

Each macro grid ends its M8 straps at its outermost M9 straps, or at a core
M7 strap of the same net inside its halo. Port 0's VDD M8 reaches the M7
straps at 73.36 and 105.76 um, which lie inside its outline. Port 1's VDD M8
runs from 134.66 to 163.26 um, while the owner map's, on the same tracks,
ends at 127.63 um, and the nearest VDD M7 strap east of the column is at
170.56 um. The current of port 1's banks therefore reaches a VDD bump only
down through the M7 straps to M6 and along M6 to a neighbouring grid, and on
the derivative M6 runs at 10.8 um (record r17, for the global route). The
VDD pad at x 177.0 takes one strap only, since the core strap at 181.36 um
ends 1.0 um from remap replica B and its grid's halo removes it.

Trials
------

``make OUTLINE=8gb ir-trial`` builds the grid again on D1's routed DEF with
the flow's grid script and hook and solves both rails with sign-off's power
and feed points and the kit's resistances. Its table has the shape of
sign-off's, about 0.7 mV lower on port 1's column, so only trials against its
own T0 are compared. The tables are in ``j4_trials.txt``.

.. list-table:: Static drop by trial on D1 (mV)
   :header-rows: 1

   * - Trial
     - Port 0 count banks, VDD
     - Port 1 count banks, VDD
     - Owner map, VSS
     - Worst VDD, VSS
   * - T0 grid as built
     - 7.8
     - 17.8
     - 12.5
     - 17.8, 12.6
   * - T1 M6 straps at 5.4 um
     - 6.1
     - 11.4
     - 8.0
     - 11.4, 8.9
   * - T2 M8 joined across the owner map and port 1's banks
     - 7.7
     - 9.6
     - 7.4
     - 13.1, 12.5
   * - T3 a VDD bump at x 160.5, the mirror of port 0's
     - 7.5
     - 6.7
     - 12.5
     - 13.0, 12.6

T3 confirms the cause. With a VDD pad placed on port 1's mesh where the
mirror of port 0's pad falls, port 1's banks read 6.7 mV, below port 0's.
T1 shows what the derivative's M6 pitch costs over the macro columns (6.4 mV
on port 1's banks), but that pitch was set to clear the global route.

The asymmetry is therefore legitimate. It comes from the bump array's fixed
positions against a floorplan that is not centred on the die, and the block
meets its 21 mV limit with 2.5 mV to spare. T2 is a change of the
derivative's grid alone that would take most of it away: where two macros
abut, the hook after the grid joins their M8 straps of the same net on
every shared track (30 VDD and 32 VSS straps on D1, no new vias), so the
owner map's VDD pad feeds port 1's mesh on M8 and port 1's VSS pad feeds the
owner map's. It is set by ``PDN_JOIN_MACRO_MESH = 1`` in the derivative's
outline file, and with it unset the trial's table is T0's exactly. It was
not committed, because the derivative's layout would have to be built again
from the floorplan.

Not checked
-----------

T2's hook ran on a grid built again from the routed DEF, in the router and
in OpenROAD, not in a floorplan stage of its own, and its
straps were not run through sign-off's DRC. The trials' absolute figures
are not sign-off's, whose resistances for M8 and M9 were not read. Static
drop only was analysed, with the workload's average power, and the bump
array itself was taken as fixed.
