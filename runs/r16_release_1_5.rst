==========================================================
r16 Release 1.5: power recovery, both outlines signed off
==========================================================

Release 1.5 is release 1.4 with the throttle's thresholds behind a clock gate
(record r15, commit 19c46bc), laid out and signed off in both outlines. The
release layouts are S6 (standard) and K7 (compact), both built from commit
60f9b71 by ``make signoff`` in a clean clone with an empty ``build/`` and an
empty ``HOME``. No input of the layouts changed after 60f9b71; later commits
hold the equivalence job's change (the top's job), this record's scripts,
its reports in ``r16/`` and the documents.

S6 and K7 are the first layouts of main's RTL with the post-route ECO of
finding Y5 in both outlines. K7's final DEF is equal byte for byte to TK2
of record r15 (TK1's route run through that ECO), and S6's stages up to
the route give the same stage drops as TS1's, so the flow repeats at its
pinned thread count.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 (standard)
     - S5 (1.4)
     - K7 (compact)
     - K6 (1.4)
   * - ``--record`` verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28
   * - ``--release`` verdict
     - SIGNOFF PASS, 29 passed
     - not run
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29
   * - setup, ``func``, SS / TT / FF (ps)
     - +4.8 / +75.8 / +112.4
     - +13.4 / +79.7 / +116.3
     - +2.4 / +75.8 / +110.8
     - +10.5 / +77.3 / +114.4
   * - hold, ``func``, FF / SS (ps)
     - +1.5 / +21.0
     - +4.0 / +29.3
     - +2.8 / +26.2
     - +2.2 / +24.3
   * - hold, ``shift``, FF (ps)
     - +1.4
     - +2.2
     - +2.5
     - +2.1
   * - setup, ``shift``, SS (ps)
     - +714.1
     - +722.1
     - +747.9
     - +739.2
   * - mean ``clk`` arrival, SS / FF (ps)
     - 392.9 / 230.7
     - 347.6 / 202.8
     - 379.4 / 222.2
     - 361.4 / 212.6
   * - IR drop, worst rail
     - 1.47% (10.3 mV)
     - 1.50% (10.5 mV)
     - 2.16% (15.1 mV)
     - 2.16% (15.1 mV)
   * - placed cells
     - 48,551
     - 48,763
     - 49,297
     - 49,238
   * - cell area without taps (um2)
     - 6,837.1
     - 6,834.8
     - 6,877.9
     - 6,874.8
   * - wire length (mm)
     - 389.3
     - 379.6
     - 404.6
     - 403.5

``r16/s6_signoff_summary.txt`` and ``r16/k7_signoff_summary.txt`` hold the
``--record`` runs' check lines, ``r16/s6_figures.txt`` and
``r16/k7_figures.txt`` every figure of them (``scripts/report_figures.py``),
and ``r16/s6_release_summary.txt`` and ``r16/k7_release_summary.txt`` the
``--release`` runs, whose ``record`` check compared 21 of 21 figures with
``runs/signoff.csv``. Each run took about 10 minutes and ran alone.

The thresholds' gate adds a gated branch, one gate deeper, under the
throttle's gate, and that branch is the only change to the tree's sinks.
The mean clock arrival at the registers rose by 45.3 ps at SS on the standard outline and by 18.0 ps on
the compact one, and the largest insertion delay to 443.1 and 433.1 ps
(project's skew check). Skew stays within 36.0 ps. The port budgets count
from the mean arrival, so no port lost its budget, but the chip's tree must
deliver ``clk`` earlier by these amounts (``doc/integration.rst``). How the
tree builder spread the deeper branch over the whole tree was not traced. Setup at
SS is the occupancy inputs' on both outlines, as before, and has less room
than release 1.4's (+4.8 and +2.4 ps against +13.4 and +10.5).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - S6
     - K7
   * - SLVT share
     - 1.10%
     - 0.95%
   * - skew, SS / FF (ps)
     - 30.5 / 27.4
     - 36.0 / 32.9
   * - largest insertion delay, SS / FF (ps)
     - 443.1 / 265.7
     - 433.1 / 260.9
   * - standard-cell power, workload / idle (mW)
     - 19.168 / 2.313 (12.07%)
     - 19.072 / 2.187 (11.47%)
   * - scan shift, failing chains
     - 0 of 16
     - 0 of 16
   * - stage margins, largest drops against the committed margins (ps)
     - 174.8, 45.4, 8.0 of 195, 110, 10: confirmed
     - 140.4, 63.5, 10.3 of 195, 125, 15: confirmed
   * - layer RC, mean / nets beyond -20% / worst
     - +6.3% / 49 / -60.7%
     - +5.6% / 30 / -59.9%
   * - spares, share / farthest cell
     - 840 of 48,561, 1.73% / 26.7 um
     - 840 of 49,307, 1.70% / 24.3 um
   * - floorplan check (die, core aspect, pin sides, order, spacing, scan)
     - pass
     - pass

All of these ran in ``make signoff`` (``make checks`` before each sign-off
run, and ``make rc-correlation`` after it, which exits 1 on the per-net
bound and does not stop the target); ``r16/check_floorplan.txt`` holds the
floorplan check of both placed DEFs.

The stage margins were not set again. The new tree's largest drops, on the
release layouts and on the trial layouts TS1 and TK1 of record r15 (whose
stages up to the route equal S6's and K7's), need 175, 50 and 10 ps on the
standard outline and 145, 65 and 15 ps on the compact one, each at or under
release 1.4's committed margins, which stay. Finding G1's run is this table
and the routed slack of the occupancy inputs above: both outlines keep
setup and hold in ``func`` and ``shift``, with the least room at SS setup.

Power against release 1.4
-------------------------

``make power-breakdown`` at TT on release 1.4's workload window (3,309 to
6,509 ns), by ``scripts/power_compare.py`` from the logs of S5 and K6
(record r15) and of S6 and K7 (``r16/power_compare_s6.txt``,
``r16/power_compare_k7.txt``; the four logs are in ``r16/``), in mW:

.. list-table::
   :header-rows: 1

   * - Class or unit
     - S5
     - S6
     - change
     - K6
     - K7
     - change
   * - clock class
     - 5.119
     - 4.932
     - -0.187
     - 4.883
     - 4.671
     - -0.212
   * - sequential class
     - 11.789
     - 10.868
     - -0.921
     - 11.898
     - 10.864
     - -1.033
   * - combinational class
     - 3.376
     - 3.370
     - -0.006
     - 3.489
     - 3.537
     - +0.049
   * - throttle
     - 2.683
     - 1.773
     - -0.910
     - 2.754
     - 1.777
     - -0.977
   * - clock tree
     - 4.878
     - 4.693
     - -0.185
     - 4.637
     - 4.427
     - -0.210
   * - occupancy filter
     - 6.179
     - 6.166
     - -0.013
     - 6.228
     - 6.204
     - -0.024
   * - timing repair
     - 0.975
     - 0.909
     - -0.066
     - 0.971
     - 1.076
     - +0.105
   * - hold buffers
     - 0.135
     - 0.148
     - +0.013
     - 0.174
     - 0.125
     - -0.050
   * - ports (both)
     - 2.227
     - 2.242
     - +0.015
     - 2.275
     - 2.251
     - -0.024
   * - other units
     - 3.207
     - 3.237
     - +0.030
     - 3.231
     - 3.214
     - -0.017
   * - total
     - 20.283
     - 19.169
     - -1.114
     - 20.269
     - 19.073
     - -1.197

"Other units" are the migration controller, remap table, register file,
AXI slave, clock and reset unit, port buffers, spare cells and the top level
(each line in the compare files). The saving is in the throttle's registers:
the eight threshold banks (612 bits, 0.97 mW on K6) are no longer clocked on
the workload and fall out of the 40 banks with the most power, and every
other bank of the 40 moves by at most 0.011 mW. The banks that change in
under 2% of cycles but are clocked in at least half of them fell from 170
banks and 1.742 / 1.761 mW (S5 / K6) to 162 banks and 0.791 / 0.793 mW. The
clock tree costs 0.19 and 0.21 mW less, since the gated branch carries the
612 threshold clock pins. Both outlines are under 19.3 mW, by 0.131 mW
(standard) and 0.227 mW (compact).

Area and wire by unit against release 1.4 (``scripts/unit_compare.py``,
``r16/unit_compare_s6.txt`` and ``r16/unit_compare_k7.txt``): cell area
without taps is within 0.1% on both outlines (6,808.2 against 6,805.3 um2
and 6,848.6 against 6,845.2 um2 by that script's count); the throttle gained
215 and 231 cells (+21.7 and +19.0 um2) for the rate comparison that drives
the gate's enable, and routed wire grew by 2.6% on the standard outline
(the throttle's nets +20.9%) and by 0.3% on the compact one.

Port slack
----------

By interface, at SS setup and FF hold, from the ``--record`` runs
(``make port-slack``, ``r16/s6_port_slack.txt`` and ``r16/k7_port_slack.txt``):

.. list-table::
   :header-rows: 1

   * - Interface
     - S6 setup / hold (ps)
     - K7 setup / hold (ps)
   * - fabric input / output
     - +24.4 / +27.3, +139.9 / +46.4
     - +27.6 / +27.4, +106.3 / +48.3
   * - occupancy input
     - +4.8 / +1.5
     - +3.1 / +2.8
   * - seam input / output
     - +13.3 / +17.6, +89.1 / +52.7
     - +6.1 / +24.4, +97.4 / +43.7
   * - copy engine input / output
     - +35.5 / +14.5, +88.5 / +57.8
     - +12.3 / +22.8, +98.9 / +54.7
   * - AXI input / output
     - +284.4 / +34.1, +421.1 / +56.4
     - +364.5 / +34.0, +390.5 / +62.8
   * - ``clk_axi_en`` input, ``irq`` output
     - +202.1 / +60.9, +188.5 / +79.3
     - +208.0 / +60.6, +156.5 / +97.2
   * - scan input / output
     - +13.6 / +13.1, +63.9 / +47.7
     - +4.5 / +17.3, +63.6 / +43.2

Every interface meets its budget. The worst input on both outlines is an
occupancy input, and the compact seam and scan inputs have 6.1 and 4.5 ps.

Spares
------

Each outline's netlist was placed again with ``SPARE_GROUPS=0`` at the
release settings (``r16/spares/``). ``scripts/placement_diff.py`` found no
other cell moved or changed on either outline, and the placed trial paths
(``make trial-paths``) give the same worst slack with and without spares:
+87.0 ps on the standard outline and +93.9 ps on the compact one, so the
cost is 0 ps against the 10 ps limit. Path by path, the largest change is
-34.8 ps on one standard output path (``fab_rsp1_addr[18]``, at 174.8 ps
with spares) and -9.7 ps on compact ``scan_en`` paths, all well above the
worst. The spare check passed after every stage of both layouts; the final
check measures standard cells, and the placement stage also counts the
SRAMs' input pins as cells to reach (every one within 26.7 and 24.3 um of a
group, FLW-0975 in the placement log).

Global route
------------

The final global route leaves 6 gcell edges one track over on the standard
outline and 12 on the compact one (``r16/standard_congestion.png``,
``r16/compact_congestion.png``), all in the south region beside the M5
straps, as in release 1.4 (5 on S5, 21 on K6). Detailed routing ended with
0 violations on both. The target of no overflow is missed on both outlines
and stays in ``signoff/pending`` (``global_route_compact``, and
``global_route`` for the standard outline, which release 1.4's record named
but did not list). Finding Y3's attempt at the channel mouths is in record
r15 and was not kept.

DRC draws
---------

Sign-off's DRC judges a fifth of the die's windows a draw: 66 of 330 on the
standard outline and 56 of 280 on the compact one. Further draws ran with
``signoff run --only drc --seed N``, four at a time at 3 cores each, after
the release runs, and every draw passed with no judged marker
(``r16/s6_drc_draws.txt``, ``r16/k7_drc_draws.txt``, from
``scripts/drc_draws.py`` and ``scripts/drc_unreached.py``).

.. list-table::
   :header-rows: 1

   * - Outline
     - Draws
     - New windows each
     - Windows reached
   * - standard (S6)
     - sign-off and release runs (one draw), seeds 2 to 18
     - 66, then 39, 24, 16, 11, 7, 12, 8, 6, 5, 5, 3, 5, 6, 2, 1, 6, 4
     - 226 of 330
   * - compact (K7)
     - seeds 2 to 8 and 10 to 12
     - 56, 38, 22, 20, 12, 11, 7, 3, 4, 2
     - 175 of 280

On the standard outline seed 15 was the first draw to add fewer than three
windows, which ends the draws; seeds 16 to 18 ran in the same batch and
added 1, 6 and 4. On the compact outline seed 12 added two and ends the
draws. Seed 10 on S6 added five windows where it added one on release 1.3's
L6, so the stopping point moves between layouts. Of the 104 standard
windows that no draw reached, 63 lie mostly and 7 partly over SRAMs and
their halos, and 34 hold no SRAM, most of them at the die's edges; of the
105 compact ones, 90 lie mostly and 1 partly over SRAMs, and 14 hold none.
As on K6, the compact default draw (the ``--record`` and ``--release``
runs) and seed 9 could not be put on windows by ``scripts/drc_draws.py``
(their markers touch none of the windows that it finds for the cuts), so
they are named and left out, and the script exits 2 there.

Views
-----

``make OUTLINE=standard read-back`` and ``make OUTLINE=compact read-back``
read back both outlines' hand-off views, built by ``make signoff``
(``r16/read_back.txt``):

.. list-table::
   :header-rows: 1

   * - Part
     - S6
     - K7
   * - GDS: LEF pins with a label, outline
     - 715 of 715, 218.970 x 147.420 um
     - 715 of 715, 199.962 x 135.000 um
   * - LEF and Liberty views, SS and FF: pins linked, timing arcs
     - 713, 1,887 at each corner
     - 713, 1,887 at each corner
   * - routed netlist with SPEF in sta, ``func``: setup / hold at SS (ps)
     - +4.82 / +20.95
     - +2.40 / +26.16
   * - the same in ``shift``: setup / hold (ps)
     - +714.10 / +20.95
     - +747.86 / +26.16
   * - netlist with supply pins: cells, supply pins, match
     - 48,561 cells, 253,956 pins, pass
     - 49,307 cells, 220,798 pins, pass
   * - ``cpy_cmd_valid`` clock to output, slow / fast view (ps)
     - 525.7-830.5 / 302.4-446.3
     - 494.2-702.1 / 293.4-398.4

Each corner's view was written in a session of its own, and each fast view's
clock to output lies under the slow view's. Finding Y4's read-back of both
outlines is this table.

Clean build
-----------

``make signoff`` in a clean clone of commit 60f9b71, with an empty
``build/``, an empty ``HOME`` and only ``PATH``, ``HOME``, ``FLOW_HOME`` and
``PDK_ROOT`` in the environment, built both outlines one after the other and
ended with exit 0 in 43.2 minutes: ``SIGNOFF PASS sbb_1g25: 28 passed`` and
``SIGNOFF PASS sbb_compact: 28 passed``, with every stage margin confirmed
and the project's checks passing on each. ``make rc-correlation`` exited 1
on both outlines (the per-net bound, open), which the target prints and
does not stop on.

Equivalence against release 1.4
-------------------------------

``make equiv-release`` (commit c92848b, RTL as 60f9b71) compares every unit
whose sources changed since 5cf3fdb, from reset, with 4 threads and 1,200 s
a job (``tools/logs/equiv_release.log``):

.. list-table::
   :header-rows: 1

   * - Job
     - Result
     - Run time
   * - throttle in its wrapper, written relations for the thresholds
     - equivalent
     - 211 s
   * - top, the throttle a black box on both sides
     - equivalent
     - 4 s
   * - throttle with the threshold gate's enable less ``rate_stale``
       (planted)
     - different, as required
     - 35 s
   * - top with the throttle's ``scan_en`` tied high (planted)
     - different, as required
     - 5 s

The top's job of record r15 kept the throttle inside and had no answer in
900 s. The throttle's own job proves it equal to release 1.4's with
``scan_en`` at 0, so the top's job now keeps it as a black box, compares
everything around it and the box's pins, and the box takes main's throttle
ports on both sides: release 1.4's top, which has no ``scan_en`` pin on the
throttle, gets the top's ``scan_en`` on it. The second planted job shows
that a top which drives that pin otherwise differs. Finding Y2's three proofs against revision 1.2 (release 1.4's RTL for the
port, filter and migration jobs, which release 1.5 does not change) were
taken up again, 2 threads and 1,200 s a job:

.. list-table::
   :header-rows: 1

   * - Job
     - Result
     - What changed, what is missing
   * - migration
     - no answer (1,134 s)
     - The relation now rules out state code 7 (the candidate's default arm
       goes to idle where the reference holds its flip state), keeps
       ``copy_done`` low while a copy command is valid, keeps init jobs out
       of flips and of the scan, and the reference's ``error_q``, which has
       a reset where the candidate's has none, is renamed so that the two
       do not pair by name. The step then proves 15,884 of 15,884 goals,
       but the checker still reports no proof; the reason was not found.
   * - port
     - no answer (1,171 s)
     - The one-hot head pointer slot by slot and the registered head
       against the reference's read of the head slot were written; the
       step stops at the same goal (the next ``s1_addr[0]``) with or
       without them.
   * - filter
     - not run
     - Missing: the reference's sum against the split sum parts, carries
       and stage deltas, ``old_level`` and ``update_delta``, renames of
       registers that pair by name but differ during the pending clear,
       and the zero-input invariants per channel and phase.
   * - near_end_zero
     - different (73 s), as required
     - ``u_migration.u_owner0.u_ram.wd_in[63]``

No proof showed a difference, and the three stay open.

``make equiv-rtl``'s throttle job compared main's RTL with revision 1.2, and
on release 1.5's throttle the relation written for release 1.3 gave no
answer (994 s), since the thresholds now hold their value while the gate is
closed. The job now takes release 1.4's throttle source (5cf3fdb) and is
equivalent in 3 s; ``make equiv-release`` proves main's throttle equal to
that one, so the chain reaches revision 1.2.

Open
----

* The global route's overflow on both outlines (above).
* The layer RC's per-net bound on both outlines (``rc_correlation`` and
  ``rc_correlation_compact`` in ``signoff/pending``).
* The placement margin of 120 ps planned for release 1.3 (195 ps on both
  outlines).
* Finding Y2's three proofs, finding Y1 (the ``clk`` pin's place) and W4.
