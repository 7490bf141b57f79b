=====================================================
r11 Trial at 0.800 ns: RTL changes for the speed grade
=====================================================

Release 1.3 runs revision 1.2 at 1.25 GHz. The trial places each version of
the RTL at 0.800 ns with scan flops, clock gates, 5% OCV and 30 ps of setup
uncertainty, and repairs it toward the planned placement margin of 120 ps
without SLVT cells (``make place ASAP7_USE_VT="LVT RVT"``). ``make
trial-paths`` then times the placed database at the slow corner with ideal
clocks, as placement repairs it, and groups the worst endpoints by the units
at their two ends. Each report is in ``r11/trials/``, named by the commit
that was placed. The RTL work ends when no endpoint is below the margin.

Layout t0, the folded revision 1.2 at commit 61cdf35, was also taken through
the tree, routing and the post-route ECO without SLVT. Its routed setup
slack was +27.6 ps and its stage margins were measured on it
(``r11/t0_stage_margins.txt``): placement fell by up to 129.4 ps, the tree
by 89.7 and global route by 7.4. The tree's and global route's margins are
set from these (90 and 10 ps), and placement's is held at the planned 120.

Changes
-------

Each commit is placed with all the changes above it. Placement varies by
about 20 ps from run to run where a netlist changes, so a row's figure
shows where the worst path went more than what the change alone gained.

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 10 18

   * - Commit
     - Change, and the path that called for it (trial before it)
     - Worst placed slack (ps)
     - Below 120 ps
     - Worst row after it
   * - 61cdf35
     - revision 1.2 folded, no change (t0)
     - +42.5
     - 289
     - ``cpy_cmd_ready`` to ``u_migration.state``, 7 cells
   * - 68caaf7
     - ``cpy_cmd_ready`` feeds only ``cpy_cmd_valid`` and a sampled copy,
       the copy command gets port registers of its own (t0:
       ``cpy_cmd_ready`` to ``state[1]``, 7 cells, +42.5)
     - +86.6
     - 51
     - ``u_throttle`` to ``seam_throttle``
   * - 89ef1ae
     - the register file keeps the near pool's end, so the owner test needs
       no subtraction (``u_regs`` to ``u_migration``, 17 cells, +101.8)
     - +78.8
     - 192
     - ``u_throttle`` internal, 18 cells
   * - 54c1090
     - copy ports hold their complement, ``cpy_cmd_valid`` from an issue
       flag set a cycle early, initialization rows as the last select (copy
       ports, 3 cells, +69.8)
     - +105.5
     - 22
     - ``u_throttle`` to ``seam_throttle``
   * - 4ab9acb
     - copy port registers load every cycle from the next value of their
       internal copy (copy ports, the flop among its internal loads)
     - +112.7
     - 10
     - ``seam_inj_class`` to ``u_throttle``
   * - ab81d74
     - throttle thresholds precomputed per class, raw injection registers,
       port flops apart from the status copy (``rate_q`` to ``throttle``,
       21 cells, +63.1)
     - +120.4
     - 0
     - none
   * - 8131e20
     - filter integrators split into halves with a registered carry, the
       first comb folded into integrator 2 (``integrator1`` to
       ``integrator2``, 17 cells, +75.8)
     - +112.2
     - 17
     - ``u_occ_filter`` internal, 11 cells
   * - b30d202
     - the filter's change of the sum taken a stage earlier and the sum
       added in three parts (``sum_carry`` to ``sum_high``, 15 cells,
       +107.8)
     - +102.4
     - 49
     - ``u_port0`` internal, 21 cells
   * - 81e6524
     - the filter's group clear registered and applied a cycle later, which
       takes a 128-input zero detector off every filter register's reset
       (``occ`` to ``sample_low`` through the clear, 16 cells, +113.0)
     - +113.5
     - 24
     - ``occ_level`` to ``u_occ_filter``, 2 cells
   * - 870d089
     - the filter's subtrahends summed a stage ahead (``delta_low`` and
       ``delta_high``, +117.0 and +120.5)
     - +122.2
     - 0
     - none
   * - 224a050
     - spares placed after repair (finding W1), no RTL change
     - +122.5
     - 0
     - none

Commit 98cc894 changes comments only and was not placed. On 224a050 the
worst endpoints are the occupancy inputs into ``u_occ_filter.u_*.occ``
(2 cells, +122.5 ps). Their 550 ps budget leaves 220 ps inside the block, and
the RTL has no logic left to take out of them. The lookup ports
(``u_port0``, ``u_port1``) are above the margin on 224a050, although single
runs put them between +92 and +120 ps.

Every change keeps each port's cycle behaviour, which the locked bench
holds: ``design``, ``bench``, ``coverage`` and ``mutants`` pass on every
unit's last commit and on the merged sources. Three of the migration
changes rest on arguments that the bench supports but that no equivalence
run between the old and new RTL proves: the old ``cpy_cmd_valid`` equals
"state is ST_COPY", the early issue flag equals the exit test of the drain
state (which the RTL now repeats, with a comment), and an initialization job
never overlaps a scan or another job. The filter's and the throttle's
changes were compared with the old RTL cycle by cycle in simulation, outside
the project. The completion flops ``error_q`` and ``copy_done`` lost their
reset, since they are read in the copy state only.

Port hold padding (finding V1)
------------------------------

On t0 the 200 worst routed endpoints are input-port paths, and their fall
from placement is the derate on the two clock paths (about 37 ps at the slow
corner) and the hold buffers that the tree's repair adds. At the fast corner
the free-running input registers are clocked about 19 ps after the
registers' mean, and the hold buffer sized there (31 ps) costs 78 ps at the
slow corner. Four ways of clocking the input registers ahead of the mean
were tried in the tree's hook (``r11/v1_attempts.txt``):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - 1. registers on the net above their leaf buffer
     - none moved: each leaf takes 39 to 49 ps, which puts the registers
       past the port skew limit
   * - 2. a copy of the leaf buffer loaded by the input registers alone
     - no gain, whole leaves moved; hold TNS at the slow corner -4,170 ps
       against -3,511
   * - 3. a two-buffer branch from the net above the leaf's
     - 67 registers 13 to 23 ps ahead, the rest not ahead enough or too
       far; the 200 worst endpoints' port drop 101.0 ps against 99.2
   * - 4. the single buffer or pair that lands nearest 22 ps ahead
     - 239 registers 19 to 26 ps ahead; routed worst +13.5 ps against
       +27.6, largest placement drop 146.7 ps against 129.4

Clocking a register ahead by d at the slow corner moves it by about d/1.9
at the fast corner, so it takes about 1.3 d of padding off the slow corner
and costs d of setup there. Within the port skew limit of 30 ps that gain is
under 10 ps, and attempt 4 lost more than that in the hold repair of the
paths that leave the moved registers. None of the attempts is in the flow,
and V1 stays open (``doc/design_review.rst``).
