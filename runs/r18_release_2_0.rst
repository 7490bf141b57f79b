====================================================
r18 Release 2.0: the 8 GB window derivative closed
====================================================

This record takes the derivative ``sbb_8gb`` from its first pass D1
(record r17, SIGNOFF FAIL on setup) to its release layout D6, and holds the
runs of review findings J1 to J5, its stage margins, layer RC correlation,
own checks, DRC draws, hand-off views and the release run of all three
configurations. The RTL is the frozen RTL of 2e8f955 throughout; no RTL
changed. Every layout here was built by ``make OUTLINE=8gb final`` at 8
layout threads and judged by sign-off's slack group (``signoff run
signoff/sbb_8gb.toml --only slack`` with an own ``--out``), D6 also by a
whole run.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Layout
     - Change against the one before
     - Sign-off's slack group
   * - D1
     - first pass, rebuilt from 7a4d2f2 (record r17's DEF)
     - setup -1.4 ps at SS on 33 endpoints, hold +0.2 ps at FF
   * - X3
     - D1's routes; the ECO sizes hold padding to both corners (2 ps)
     - setup -2.3 ps on 4 endpoints (a migration controller path), hold
       +0.5 ps; occupancy inputs +1.0 ps
   * - D3
     - the derivative's own gate latencies at placement, chains starting
       at the flop nearest their ``scan_in`` pin, padding step as X3
     - setup -2.1 ps (a gate enable), hold -7.2 ps at FF on 52 occupancy
       inputs
   * - D3b, D3c
     - D3's routes; the padding step on hold paths too, then two ECO
       rounds
     - setup -3.0 and -4.6 ps, hold -4.2 and -1.8 ps (``shift`` -4.0 ps),
       all occupancy inputs
   * - D4
     - each filter's occupancy registers on one subtree, three ECO rounds
     - SIGNOFF PARTIAL with slack passing: setup +0.7 ps, hold +2.1 ps
   * - D5
     - the derivative's own stage margins (240/125/20 ps)
     - setup -0.6 ps on one occupancy input, hold +2.3 ps
   * - D6
     - the ECO keeps 2 ps of setup (``ECO_SETUP_MARGIN``)
     - setup +2.2 ps, hold +2.1 ps; whole run SIGNOFF PASS

Every line and the occupancy registers' setup and hold per layout are in
``r18/closure_slack.txt``.

J1: closure by class
--------------------

Worst setup by class on D1 (``r17/d1_path_classes.txt``) had a scan input
at -1.4 ps, 30 occupancy inputs down to -1.2 ps, one drain check into a
hold queue gate enable at -0.2 ps and one migration controller path at
-0.0 ps. Each class was read from its paths at SS and FF.

Occupancy inputs. An occupancy register captures ``occ_level`` against the
register nearest the mean clock arrival, one such register for each corner
in sign-off. On D1 the worst register's window was 5.7 ps of setup and
hold together (setup -1.2 ps with hold +9.0 ps on the same register), and
39 registers had less than 10 ps. Its setup path at SS had the input
buffer (31.9 ps), one HB3 delay cell (77.2 ps) and the reset gate; its
capture clock arrived 17 ps before the mean at SS and 3 ps after it at FF,
and the 5% derates on both clock paths took about 50 ps at SS. The ECO's log
gives the sequence: setup repair resized 207 cells (102 down) to meet
setup, then the hold repair found 93 hold misses on the same registers and
inserted 95 whole delay cells, which took setup back below zero. Three
changes followed, each from this reading:

- The padding is sized to both corners (``flow/padding_window.tcl``):
  after the ECO's own repair, every buffer on a worst path whose setup or
  hold is below 2 ps takes the padding cell, among HB1 to HB4 and BUFx2 in
  two flavours, that gives that side the most slack while the other side
  keeps 2 ps at every corner. On D1's routes (X3) the occupancy inputs came
  to +1.0 ps of setup and +0.9 ps of hold.
- The ECO runs three rounds, each on the last one's routes extracted again
  (``ECO_ROUNDS``). On D3 the resized buffers' new wires had moved the
  occupancy inputs by up to 6 ps from what the single round had read, and
  the ECO's own hold repair could not pad 52 registers without breaking
  setup.
- Each filter's occupancy registers hang on one subtree
  (``CLOCK_GROUPS`` in ``flow/hooks/cts.tcl``). On D3 the far filter's
  registers were clocked from two subtrees: seven leaves arrived 16 ps
  before the mean at SS and 12 ps before it at FF, five leaves level with
  the mean at SS and 9 ps after it at FF, since their trunk carries more
  wire, whose delay does not shrink at FF as the cells' does. Those five
  leaves' registers missed hold with 14 to 28 ps of setup to spare. The
  tree stage moves every leaf of a group to the net that feeds the
  group's earliest leaf at FF (5 of 12 leaves on D4, 1 of 6 on D6).

The window grew from 5.7 ps at D1's worst register to 14.8 ps on D4 and
7.7 ps on D6 (4 registers under 10 ps). It remains the block's narrowest
class, and the ECO's 2 ps of setup and 2 ps of padding window are what
stands between it and sign-off's reading.

Scan inputs. Chain 2 started at ``u_migration.owner_wdata[125]``, 110 um
east of ``scan_in[2]``, since each chain's band begins at its westmost flop
of the lower half, and the head's path took a rebuffer and two delay cells.
With ``SCAN_HEAD_NEAREST`` each chain starts at its band's flop nearest its
pin; the scan inputs' worst setup is +10.6 ps on D6 and their hold +6.6 ps.

Gate enables. Placement repairs the clock gates' enables against the gates'
latencies of a routed tree, and the derivative used the 4 GB compact
outline's (layout T1). On D1 the derivative's top gates were 42 to 50 ps
further ahead of their registers than there. ``make OUTLINE=8gb
place-latency`` wrote the derivative's own from D1
(``constraints/place_clock_gates_8gb.sdc``), which placement now reads. On
D6 the drain check into the hold queue's gate enables has +9.9 ps and every
hold queue gate enable +2.3 ps or more.

On D6 every class meets setup and hold at SS and FF
(``r18/d6_path_classes.txt``): the closest are the throttle, the two ports'
lookups and the occupancy inputs at +2.2 to +2.4 ps of setup at SS, and the
occupancy inputs at +2.1 ps of hold at FF. No timing exception was added
(sign-off counts 6 exceptions over 8 endpoints, as on D1).

J2: the crossing of counter 1's rows
------------------------------------

One attempt at the crossing itself: a placement hook moved each counter's
512 ``row_data`` registers beside the ``row_q`` register that feeds them
after global placement (``flow/hooks/global_place.tcl``, which no outline
sets). The trial route of the placement went from 105 gcell edges over (M6
75) to 214 (M6 166), 137 of the markers over counter 1's banks between 70
and 122 um up (``r18/j2_crossing_trial.txt``). The placer had put the
registers in the gap between the banks, whose rows give the crossing M2 and
M4 beside M6; spread over the banks' height, every crossing is on M6 over a
macro. The change is not kept.

The release layout's trial route of its placement has 45 gcell edges over
(M6 35), fewer than D1's 105, but its global route after the tree has 223
(M6 166) against D1's 143 (``r18/d6_global_route.txt``); the tree stage's
repair to the larger margin adds the difference. Detailed routing ends with
0 violations. ``global_route_8gb`` stays pending.

Stage margins
-------------

The derivative's margins are the largest drops of its own layouts, rounded
up to 5 ps: D1 gave 150, 70 and 5 ps (record r17), D4 237.3, 123.5 and 15.5
ps, so they are 240, 125 and 20 ps (``flow/outline/8gb.mk``). D4's are the
larger since its occupancy registers move to the earlier subtree after
placement. D6, built with them, confirms them: its 200 worst endpoints drop
at most 219.3, 107.2 and 13.4 ps (``make OUTLINE=8gb check-stage-margins``,
``stage_margins_8gb.csv``, ``r18/stage_margins_8gb.txt``; D4's table is
``r18/stage_margins_8gb_d4.csv``). As for the 4 GB outlines, the check times
the ECO stage's database with the route stage's extraction, so its
"routed" slack (-31.2 ps at worst) is that before the ECO.

Layer RC correlation
--------------------

On D1 the flow's estimate after global route has a mean per-net error of
+6.2% on the 1,000 worst-slack nets, within 10%, and 39 nets more than 20%
optimistic (worst 61.3%). A fit taken again on D1 gave 27 nets and 59.6% at
+6.8% on the same nets, so the flow's table stays and
``rc_correlation_8gb`` is pending. Nineteen of the 39 are short nets whose
pin-access vias no estimate counts. The release run's ``make signoff`` took
it again on D6: +6.6% mean, 43 nets beyond -20%, worst 60.9%
(``rc_correlation.rst``, section of the derivative,
``rc_correlation_8gb.csv``).

Own checks on D6
----------------

``make OUTLINE=8gb checks`` (``r18/d6_checks.txt``): SLVT 0.73% of cells;
skew within the core domain 75.1 ps at SS and 50.1 ps at FF (D1: 50.4 and
43.3 ps; the far occupancy registers' move to their earlier subtree widened
it at SS); 16 chains shifting with none failing; idle standard-cell power
10.36% of full load; every stage margin confirmed. ``make OUTLINE=8gb
check-floorplan`` and ``xcheck`` pass (``r18/d6_floorplan.txt``): pins,
layers, supplies, 16 chains of 763 to 776 flops, and the four-state run
with no control output unknown after reset.

IR drop (J4)
------------

On D6 the static drop is 18.5 mV on VDD (2.65%) and 13.4 mV on VSS (1.91%)
against 21 mV (``r18/d6_ir_columns.txt``). Port 1's count banks are still
the worst VDD column: both count columns draw 20.8 mW over the same grid,
but the bump array is centred on the die while the columns mirror about the
owner map 20.8 um further west, so port 0's column has a VDD bump on its
own mesh and port 1's sits on a VSS bump between two VDD bumps that feed
other meshes (worst pin 22.3 um from a VDD feed point against 8.0 um,
``r18/d6_ir_sources.txt``). The grid is not at fault. The trace and its
trials on D1 are in ``r18/j4_ir_trace.rst``; joining the M8 straps across
the abutting owner map took the project's own grid trial from 17.8 to 9.6
mV on port 1's column, and is not applied.

Bench (J3)
----------

The workload's drift between the two simulators came from the bench
(``r18/j3_trace.rst``): first at cycle 1278 on ``axi_wdata``, where one
call drew four random numbers inside its arguments, which the simulators
evaluate in opposite orders, then two races of the bench's own AXI and
table servers and of its quiesce step. ``make bench-trace-compare`` (both
configurations) now finds every port the same in every cycle of the
workload at seed 1.

Sign-off of D6
--------------

``signoff run signoff/sbb_8gb.toml --record`` printed ``SIGNOFF PASS
sbb_8gb: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` (``r18/d6_signoff_summary.txt``). Setup +2.2 ps and hold
+2.1 ps, power 96.16 mW at TT on the workload with the macros' stated
power, cell area 8,676.8 um2, wire 860.2 mm, DRC on 107 of 532 windows,
LVS as sign-off runs it (metal and vias traced to the cells' pins), mutants
with survivor 12 noted (J5).

.. image:: r18/d6_final.png
   :width: 480
   :alt: routed layout of the 8 GB window derivative, D6

DRC beyond the default draw
---------------------------

``make OUTLINE=8gb drc-seeds`` ran sign-off's DRC on D6 with ``--seed`` 2
and 3 (6 cores, about 11.5 minutes each); seeds 4 to 7 were stopped for
time. ``scripts/drc_draws.py`` reads the default draw and both seeds
(``r18/d6_drc_draws.txt``, windows in ``r18/d6_drc_draws.csv``): each draw
takes 107 of the 532 windows, the seeds add 71 and 49, and 227 windows are
checked by at least one run, all passing with 0 judged markers (78,163 to
80,845 markers in the 13 rules that the kit's stock blocks break too). The
script first could not put any of the derivative's cuts on a window, since
it bounded a cut by its cell-sized shapes and a cut over a macro column
holds the pin shapes along a whole macro edge; it now takes the window that
holds most of those shapes' centres. 305 windows were not reached by any
draw.

Hand-off views
--------------

``make OUTLINE=8gb views read-back read-back-figures`` on D6
(``r18/views_8gb.txt``): the GDS's outline is the LEF's, 279.018 by 187.38
um, with a label for each of the 717 LEF pins; both Liberty views link in a
top with 715 pins and 1,891 arcs; the routed netlist with its SPEF and
``sbb_func.sdc`` times at +2.17 ps of setup and +23.68 ps of hold at SS, and
``shift`` at +718.65 ps; the power netlist matches the signal netlist on all
63,851 cells. Each corner's view was written in a session of its own, and
every output's clock to output in the fast view lies under the slow view's,
by at least 202.9 ps. The clock at the port registers, power and IR share
are in the derivative's section of the integration notes.

The 4 GB outlines
-----------------

The derivative's changes sit behind settings that only
``flow/outline/8gb.mk`` sets (``CLOCK_GROUPS``, ``SCAN_HEAD_NEAREST``,
``ECO_PADDING_WINDOW``, ``ECO_ROUNDS``, its ``PLACE_CLOCK_GATES_SDC``,
``ECO_SETUP_MARGIN``). The first release run's standard outline came out
with the same placement, tree and route as a build of 7a30d9f, but a
different final DEF: ``ECO_ROUNDS`` had no default in the layout make
include, so the ECO ran two further rounds on the 4 GB outlines. The run was
stopped, the default set (3c4f720), and the release run started again.
The second run rebuilt both outlines with the final DEF of the 7a30d9f
build byte for byte, whose DEF are release 1.5's (record r17), so neither
4 GB outline moved and release 1.5's records stand for them.

Release run
-----------

Release 2.0 is commit 7565d3d. ``make signoff`` in a clean clone of it with
an empty ``build/`` and an empty ``HOME`` ended with exit 0 in 73 minutes:
``SIGNOFF PASS sbb_1g25: 27 passed``, ``SIGNOFF PASS sbb_compact: 27
passed`` and ``SIGNOFF PASS sbb_8gb: 27 passed``, each with the lock not
applicable, since the clone lies outside the workspace that holds the
specification's locked limits (it passed on D6 in the workspace). The three
``--release`` runs that followed gave ``SIGNOFF PASS`` with 28 passed each,
the figures' record comparing 21 of 21; 108 minutes in all
(``r18/release_run.txt``). The clone's final DEF are the 7a30d9f build's
for both 4 GB outlines and D6's for the derivative. The clone's layer RC
correlation of D6 is in ``rc_correlation_8gb.csv``; its power figures of
the 4 GB outlines differ from release 1.5's record by 0.3 uW, from the
bench's changed stimulus order (J3).

Not checked
-----------

DRC ran on 227 of the derivative's 532 windows; four further draws were
stopped for time. The derivative's layer RC fit was taken again on D1 only.
Each layout of this record ran sign-off's slack group only, except D6,
which ran the whole sign-off in the workspace and in the release clone. The
grid change that J4's trace found (M8 straps joined across the owner map)
was tried on the project's own grid model, not laid out.

Noticed and left
----------------

- The skew within the core domain at SS rose from 50.4 ps (D1) to 75.1 ps
  (D6), under the 80 ps limit, when the far filter's registers moved to
  their earlier subtree.
- The global route after the tree overflows more on D6 (223) than on D1
  (143) while the placement's trial route overflows less (45 against 105).
- The stage margin check's "routed" slack is the ECO stage's database with
  the route stage's extraction, as on the 4 GB outlines, so it reads the
  slack before the ECO (-31.2 ps at worst on D6).
- The project's power check gives 55.09 mW on D6 where sign-off gives 96.16
  mW; the difference, in how the SRAMs' power is taken, was not traced.
