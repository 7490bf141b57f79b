===========================================================
r19 The kit's don't-use list kept whole, three layouts anew
===========================================================

The platform set-up had replaced the kit's don't-use list with the project's,
which left out the kit's ``*xp*_ASAP7*``, so the smallest cell sizes were free
to synthesis, repair and the ECO. This record holds the runs that put the
kit's list back and laid out all three configurations again: the standard
outline (S7), the compact outline (K8) and the 8 GB window derivative (D7),
each built by ``make OUTLINE=... final`` from commit 4c38d3f (4 layout threads
for the 4 GB outlines, 8 for the derivative), with the sign-off bump sources
written again from them at 819738d, and each judged by one whole
``signoff run ... --record`` (``make signoff-outline``). The RTL is unchanged
in function. Two ``default`` arms of ``sbb_migration`` were written on one
line each so that each has its own coverage exclusion; both synthesized
netlists are byte-identical to those before that change.

The list and where it leaked
----------------------------

``flow/cells.mk`` now begins with the kit's four patterns, as the kit writes
them (``*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*``), and adds the project's own.
``flow/platform.py`` stops if one of the kit's patterns is missing (run on a
list without ``*xp*_ASAP7*`` it stopped with "the project's don't-use list
leaves out the kit's \*xp\*_ASAP7\*").

The first pass with the new list (P1) showed that the list alone was not
enough. Synthesis gave no barred cell, but the final netlists held thousands,
``*x1p*`` sizes and ``SDFHx4`` among them:

.. list-table::
   :header-rows: 1

   * - P1, standard outline
     - floorplan
     - placement
     - tree
     - route
     - final
   * - cells of the kit's list
     - 0
     - 9,313
     - 9,313
     - 9,150
     - 9,261

The compact and derivative final netlists held 9,516 and 14,946. All came in
at the placement hook's repair and at the ECO's: both run in sessions that
load the design without the flow's ``set_dont_use``, which the flow's own
scripts call only in the sessions of their own repair steps. Every project
session that repairs (placement, tree, global route, ECO) now sets the list
itself (commit 4bc0abf). The spare groups take ``NAND2x1``, ``NOR2x1``,
``AOI21x1``, ``OAI21x1`` and ``XOR2x1`` for the barred sizes, and the ECO's
padding step takes its delay cells less those of the list, which leaves
``BUFx2`` in two flavours.

``make check-dont-use`` (``scripts/check_dont_use.py``, one of ``make
checks``) counts the cells of a final netlist that match the installed kit's
list. The scan flops of the scan swap (``SDFHx1`` to ``x3``) and the RTL's
clock gate (``ICGx1``) match ``SDF*`` and ``ICG*``, which the kit keeps out
of synthesis, and are counted apart with that reason; the kit's fill cells
are physical only and are not in the netlist. ``tests/test_dont_use.py``
shows the check failing on an xp cell, on another scan flop, on an empty
netlist and on a kit file without the list. On the three layouts of this
record (``r19/s7_dont_use.txt``, ``r19/k8_dont_use.txt``,
``r19/d7_dont_use.txt``)::

    build/sbb/final/sbb.v: 50451 cells of 175 masters
    kit's don't-use patterns: *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
      allowed  ICGx1_ASAP7_75t_R                106  clock gate of the RTL
      allowed  SDFHx1_ASAP7_75t_L              9672  scan flop of the scan swap
      allowed  SDFHx2_ASAP7_75t_L               165  scan flop of the scan swap
      allowed  SDFHx3_ASAP7_75t_L                 3  scan flop of the scan swap
    0 cells of 0 masters match the kit's don't-use list

Synthesis
---------

The 4 GB netlist has 39,727 standard cells with 6,025.2 um2 of footprint,
against 39,770 cells and 5,420.0 um2 with the smallest sizes (+11.2%), and
the derivative's 48,571 cells with 7,294.6 um2.

Closure
-------

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Layout
     - Change against the one before
     - Sign-off
   * - S7a, D7a
     - every repair session keeps to the list (4bc0abf)
     - S7a: ``--only slack`` setup -1.7 ps at SS on ``occ_level[120]``
       (3 ends), hold +2.8 ps; D7a: setup +0.2 ps, hold +2.7 ps
   * - K8a
     - as S7a
     - whole run SIGNOFF FAIL: hold -0.95 ps in ``shift`` at FF on four AXI
       inputs, and the IR check stopped on a bump source off every VSS
       wire
   * - S7b
     - the standard outline's ECO as the derivative's: 2 ps of setup,
       padding sized to both corners, three rounds (53745a0)
     - ``--only slack`` setup +2.6 ps, hold +1.5 ps
   * - K8b
     - a shift-mode hold session after the ECO (3534d15, reverted)
     - not judged: the session's repair padded 12 ends with 583 hold
       buffers
   * - S7, K8, D7
     - the ECO times the AXI inputs' shift-mode hold (4c38d3f); bump sources
       from the new grids (819738d)
     - whole runs: SIGNOFF PASS on S7 and K8 (28 passed), D7 (28 passed)

S7a's miss was the occupancy inputs' narrow window. ``occ_level[120]`` had
setup -1.7 ps at SS with hold +15.9 ps at FF, and its padding was two whole
``BUFx2`` cells. The ``HB*xp67`` hold buffers, which sized more finely, are
barred. The standard outline now takes the derivative's ECO settings
(``ECO_SETUP_MARGIN`` 2, ``ECO_PADDING_WINDOW`` 2, ``ECO_ROUNDS`` 3).

K8a's hold miss was in the shift mode only. That mode counts the AXI inputs
from ``clk``'s mean arrival, while their registers sit on the AXI gate's
branch about 40 ps after it at FF, and the functional mode counts them from
``axi_clk`` (+31.7 ps on the same input). Every shift-mode hold miss was an
AXI input. A session that repaired hold against the shift mode's whole
constraints also padded every end that meets hold narrowly, the occupancy
inputs among them, so it was reverted. The ECO instead adds the shift mode's
minimum input delay against ``clk`` to the AXI inputs in its functional
session and takes it off before writing the constraints. On K8 the AXI
inputs have +48.1 ps of hold at FF in the functional mode and the shift
mode's worst hold is +1.7 ps (an occupancy input).

K8a's IR error came from the floorplan: the macro band's place follows the
netlist's unit areas, so the larger netlist moved it, and with it the mesh
over the macros. ``make power-sources`` wrote the bump sources again for all
three configurations.

Floorplan against the earlier releases
--------------------------------------

``scripts/floorplan_compare.py`` on the floorplan DEF of each configuration
against a build of f9d9d15 (releases 1.5 and 2.0) (``r19/floorplan_shift.txt``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Die, halos
     - Macros
     - Signal pins
   * - standard
     - unchanged
     - 2.16 um north
     - 256 occupancy pins 0.896 to 2.640 um along the south edge
   * - compact
     - unchanged
     - 1.728 um west
     - unchanged
   * - derivative
     - unchanged
     - 0.432 um west
     - 128 occupancy pins 0.192 um along the south edge

Pin order, sides and layers are unchanged, and the supply pins follow the
mesh.

Timing
------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS (ps)
     - Hold FF (ps)
     - Shift hold FF (ps)
     - Worst class
   * - S7
     - +2.6 (throttle)
     - +1.5 (occupancy)
     - +1.5
     - occupancy inputs +2.7 setup
   * - K8
     - +6.4 (occupancy)
     - +1.5 (occupancy)
     - +1.7
     - occupancy inputs
   * - D7
     - +2.2 (occupancy, scan)
     - +3.0 (occupancy)
     - +3.1
     - occupancy and scan inputs +2.2 setup

Classes and ports are in ``r19/s7_path_classes.txt``,
``r19/k8_path_classes.txt``, ``r19/s7_port_slack.txt`` and
``r19/k8_port_slack.txt``, ``r19/d7_path_classes.txt``, ``r19/d7_port_slack.txt``. No timing exception was added.

Area and power
--------------

The 4 GB outlines miss two targets of release 1.4 with the kit's list:

.. list-table::
   :header-rows: 1

   * - Target
     - S6
     - S7
     - K7
     - K8
   * - cell area without taps, at most 7,400 um2
     - 6,837.1
     - 7,631.3
     - 6,877.9
     - 7,634.1
   * - standard-cell power on the workload at TT, at most 19.3 mW
     - 19.169
     - 20.676
     - 19.073
     - 20.721

By class (``r19/power_compare_s7.txt``, ``r19/power_compare_k8.txt``) the
logic takes +1.33 and +1.21 mW, the registers +0.38 and +0.42 mW and the
clock tree -0.21 and +0.02 mW. By unit the occupancy filters' adders take
+0.75 mW on both outlines and the hold buffers +0.26 mW, now ``BUFx2`` where
they were ``HB1xp67``. By area (``r19/unit_compare_s7.txt``,
``r19/unit_compare_k8.txt``) every logic unit grew; the hold buffers went
from 162.2 to 241.5 um2 on the compact outline. Of K8's 756 um2 more, synthesis
accounts for 605.

One attempt at the area: synthesis with its layout derate at 0 instead of
10% gave 5,985.6 um2 (-0.7%) with a worst estimated slack of -66.8 ps
against -23.9 ps, which the layout's repair would have to buy back, so it was
not carried into a layout. The gap to 7,400 um2 is 3%, and to 19.3 mW 7%. No
change of the flow was found that closes it without the barred sizes, so
both targets stay missed on both outlines and are listed in
``signoff/pending``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - S7
     - K8
     - D7
   * - SLVT share (32%)
     - 1.52%
     - 1.47%
     - 1.47%
   * - skew SS / FF (80 ps)
     - 46.6 / 29.5 ps
     - 45.9 / 35.0 ps
     - 57.9 / 49.6 ps
   * - idle power against full load (15%)
     - 11.06%
     - 10.73%
     - 10.32%
   * - scan shift
     - 0 failing chains
     - 0 failing chains
     - 0 failing chains
   * - stage margins, largest drops
     - 141.0 / 33.4 / 1.7 ps of 195 / 110 / 10
     - 187.4 / 49.1 / 6.8 ps of 195 / 125 / 15
     - 232.4 / 119.2 / 6.5 ps of 240 / 125 / 20
   * - IR drop, worse rail
     - 1.93% (VSS)
     - 2.20% (VSS)
     - 2.68% (VDD)
   * - layer RC, 1,000 worst nets
     - mean +6.4%, 66 nets beyond -20%
     - mean +2.9%, 86 nets beyond -20%
     - mean +6.6%, 42 nets beyond -20%
   * - global route after the tree
     - 9 gcell edges over
     - 26 gcell edges over
     - 372 gcell edges over

The IR rows are sign-off's; D7's VDD drop of 2.68% (18.7 mV) over counter
1's banks is 0.03 points above D6's 2.65% and 0.32 points under the limit.
Detailed routing ended with 0 violations on all three. The layer RC's
per-net bound and the global route stay open as before.

DRC draws
---------

Further draws of sign-off's DRC (``make drc-seeds``, 3 cores each, up to
four at a time): seeds 2 to 7 on S7 and K8 and seeds 2 and 3 on D7. Every
draw passed with no judged marker. ``scripts/drc_draws.py`` could not put
every run on windows: on S7 the whole run's draw and seeds 5 and 7, on K8
seeds 5 and 7, on D7 seeds 2 and 3 (their cuts fall in fewer distinct
windows than they have, or their markers touch none of the windows found,
which the script reports and exits 2 on). The runs read reach 152 of 330
windows on S7, 152 of 280 on K8 and 107 of 532 on D7
(``r19/s7_drc_draws.txt``, ``r19/k8_drc_draws.txt``,
``r19/d7_drc_draws.txt``); the windows of the unread runs count as
unreached there, so the lists of unreached windows are too long. The last
draws read still added 17 (S7) and 11 (K8) windows, so the stopping rule of
release 1.5 (a draw adding fewer than three) was not reached. The script's
window mapping, which gave way on cuts with few shapes at the macros' edges
as in record r18, was not changed.

Spares: each 4 GB netlist was placed again with ``SPARE_GROUPS=0``
(``r19/spares/``). ``scripts/placement_diff.py`` found no other cell moved
or changed, and the placed trial paths give the same worst setup with and
without spares, +37.3 ps on the standard outline and +70.8 ps on the
compact one. The derivative's was not placed without spares.

Bench: ``make bench-trace-compare`` on main's RTL gives every port the same
in both simulators in all 21,717 cycles (4 GB) and 21,751 cycles (8 GB).

Release bars: one ``signoff run ... --release`` on each layout after the
record runs printed ``SIGNOFF PASS`` with 29 passed, the figures' record (21
of 21) included (``r19/s7_release_summary.txt``,
``r19/k8_release_summary.txt``, ``r19/d7_release_summary.txt``).

Not run on these layouts: ``make equiv-release`` and ``make equiv-rtl``
(the synthesized netlists are byte-identical to those before the RTL's
change of form), and a clean-clone build of the commit.
