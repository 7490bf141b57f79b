==============================================================
r15 Power recovery of the 1.25 GHz grade: measurement and RTL
==============================================================

Release 1.5 lowers the standard-cell power of the 1.25 GHz grade on both
outlines without changing what the block does in any cycle. This record
holds the measurement of the release 1.4 layouts, the RTL changes tried one at
a time on routed layouts, and the flow findings met on the way. The release
layouts, their sign-off and the release itself are not yet built (see "Open").

Power is standard-cell power at TT on the workload window of release 1.4
(3,309 to 6,509 ns, 4,000 cycles of ``clk``), by ``make power-breakdown``
after ``make check-idle-power`` on the routed layout, in mW.

Where the power is
------------------

``scripts/power_breakdown.py`` now also counts the rising edges at every
flip-flop's clock pin, so its bank table gives for each register bank the
share of cycles in which it changes and the share in which it is clocked.
A bank that changes in under 2% of cycles but is clocked in at least half of
them is a candidate for a gate.

.. list-table::
   :header-rows: 1

   * - Layout
     - Total
     - Clock class
     - Sequential
     - Combinational
     - Throttle unit
     - Rare banks (all)
     - Rare and clocked
   * - S5 (standard, 5cf3fdb)
     - 20.283
     - 5.119
     - 11.789
     - 3.376
     - 2.683
     - 3.182 (301 banks)
     - 1.742 (170 banks)
   * - K6 (compact, 5cf3fdb)
     - 20.269
     - 4.883
     - 11.898
     - 3.489
     - 2.754
     - 3.205 (301 banks)
     - 1.761 (170 banks)

The rare and clocked banks of K6 with the most power (S5 within 3% of each),
from ``bank.csv``, whose shares are rounded to four places, so that 13 banks
of the AXI clock at half of the cycles count here and not in the 170 above:

.. list-table::
   :header-rows: 1

   * - Bank
     - Bits
     - mW
     - Changes per cycle
     - Clocked per cycle
   * - ``u_occ_filter.u_far.occ``
     - 128
     - 0.199
     - 0.0197
     - 1.0
   * - ``u_throttle`` thresholds (``floor_q``, ``spend_level_q``,
       ``refill_level_q``, ``spend_rate_q``, ``headroom_q``, ``rate_q``,
       ``burst_q``, ``burst_small_q``)
     - 612
     - 0.966
     - 0.0000
     - 1.0
   * - hold queue head copy, ``head``, ``tail`` and ``count`` (both ports)
     - 150
     - 0.204
     - 0.0000
     - 1.0
   * - in-flight counts (both ports)
     - 48
     - 0.074
     - 0.0001
     - 1.0
   * - 160 other banks, each under 0.025 mW
     - 277
     - 0.378
     - under 0.02
     - 0.5 to 1.0

The 32 buckets (704 bits, 1.199 mW) change in 4.5% of cycles and are clocked
in every cycle of the workload, since some seam port injects in almost every
cycle (each port's valid bit changes in 33% of cycles). The hold queue
entries (1,536 bits, 0.37 mW) are already gated and never clocked in the
window; their power is leakage and the internal power of their data pins.

RTL changes, one at a time
--------------------------

Each change passed the locked bench (``make bench-fast``, ``xcheck`` and
``random-start``: 41 of 41 runs) and was laid out in the compact outline
through the ECO stage and GDS, from a synthesis of its own, before the next.
T2 adds to T1 and T3 to T2.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Total
     - Clock tree
     - Throttle
     - Ports
     - Idle
   * - K6
     - release 1.4
     - 20.269
     - 4.637 (610 cells)
     - 2.754
     - 2.275
     - 10.83%
   * - T1 (19c46bc)
     - thresholds behind a gate below the throttle's gate
     - 19.136
     - 4.444 (638)
     - 1.778
     - 2.264
     - 11.20%
   * - T2 (``r15/t2_port_gates.patch`` on 19c46bc)
     - a gate for each seam port's buckets and throttle bits
     - 19.277
     - 4.675 (652)
     - 1.753
     - 2.260
     - 11.51%
   * - T3 (``r15/t3_hold_queue_gate.patch`` on T2)
     - the hold queue's head copy, pointers and count behind a gate
     - 19.468
     - 4.961 (766)
     - 1.735
     - 2.055
     - 11.42%

T1 was laid out in the standard outline too (TS1), with the placement
latencies of commit ca34f60 and the route stage's fix below, whose sources
equal T1's:

.. list-table::
   :header-rows: 1

   * - Layout
     - Total
     - Clock tree
     - Throttle
     - Timing repair
     - Idle
     - Rare and clocked banks
   * - S5
     - 20.283
     - 4.878 (678 cells)
     - 2.683
     - 0.975
     - 10.98% (2.227 mW)
     - 1.742
   * - TS1
     - 19.170
     - 4.693 (705)
     - 1.774
     - 0.909
     - 12.07% (2.315 mW)
     - 0.791

T1 saves 0.98 mW in the throttle and 1.13 mW in all on the compact outline,
and 0.91 and 1.11 mW on the standard one. Both are under 19.3 mW, by 0.16
and 0.13 mW, which is less than the tree's spread between layouts, so the
release layouts must be measured again. The threshold gate's
enable is the core reset, a class's burst limit differing from ``burst_q``
(``burst_stale``) or a class's scaled rate differing from ``rate_q``
(``rate_stale``). It sits below the throttle's gate, so it sees only the
throttle's edges and the thresholds load in reset as before. On the workload
the thresholds are now never clocked.

T2 saves 0.025 mW in the throttle: on the workload every port injects or
refills in almost every cycle, so the port gates are nearly always open. The
eight gated branches cost 0.23 mW more in the tree. T3 saves 0.21 mW in the
ports, and its two branches of 75 registers cost 0.29 mW more in the tree
(114 more tree cells). Both are net losses on the workload, so neither is
kept: main carries T1 only. Their RTL changes are kept as the two patches
(``git diff`` of the trial sources). The tree's
power moves by about 0.2 mW between layouts of equal RTL (K6 and T1 differ by
0.19 mW with 28 cells more in T1), so the T2 figure is within that spread,
but its saving is not.

The remaining rare and clocked banks and why each stays:

* ``occ`` registers, in-flight counts and the filters' zero detectors are on
  free-running branches by the plan (section "Clock gates"), so that no
  event is lost while a branch is gated;
* the hold queue's head copy and pointers: T3 above;
* the buckets and throttle bits: T2 above;
* each other bank draws under 0.025 mW, less than T3's two gates cost in the
  tree.

Flow findings
-------------

The placement constraints' clock-gate latencies (``make place-latency``)
were generated again from T1, which adds the threshold gate at 164.9 ps
(late) and 83.1 ps (early) ahead of the registers' mean. T1 itself was
placed with the latencies of release 1.4, which time the new gate's enable
against an ideal clock. The standard outline's first T1 layout stopped at
the route stage: its global route ended with no overflow, for which the
router writes no congestion report, and the stage copied that report
unconditionally. The stage now writes an empty marker file when the final
congestion table's total row reads 0 / 0 / 0, and still fails when neither
is there (K6's route log, with a total of 4 / 1 / 20, does not match).

The compact global route (finding Y3)
-------------------------------------

All 16 overflow markers of K6's route report lie on gcell columns that hold
a core M5 strap (pitch 5.4 um): 11 at x = 99.18 to 99.75 um beside the centre
channel's east side and 3 at x = 131.67 to 132.24 um. Those gcells keep 10 to
25 horizontal tracks against 25 in an ordinary one, while the channel mouths
are only a little fuller than the south region (58 to 62% cell area against
51.6%). A partial placement blockage of 50% over each mouth, sized as the
channel plus both halos and as deep as wide, was tried twice on trial
placements and global routes of 2065b9c (4 threads):

.. list-table::
   :header-rows: 1

   * - Trial
     - Gcells over
     - Worst excess (tracks)
     - Placed slack
     - Global-route slack
     - Wire (um)
   * - compact, unchanged
     - 11
     - 2
     - +52.1
     - +92.6
     - 496,747
   * - compact, blockage kept through legalisation
     - placement failed
     -
     -
     -
     -
   * - compact, blockage in global placement only (83.3%)
     - 15
     - 1
     - +83.7
     - +98.3
     - 497,024
   * - standard, unchanged
     - 2
     - 1
     - +49.2
     - +89.9
     - 469,545
   * - standard, blockage in global placement only
     - 9
     - 1
     - +51.0
     - +72.8
     - 471,324

Kept through legalisation, the partial blockage was treated as a full one:
the mouths were emptied and the taps under them stopped detailed placement
(DPL-0033). Used in global placement only, it thinned the compact mouths to
52 to 55%, but five gcells stayed over on the strap column at x = 99.18 um
and seven more appeared in the channel's entrance, and on the standard
outline the overflow moved into a mouth and global-route slack fell by
17.1 ps. Neither is kept. The routes over the strap columns are through
routes of the south region, not the mouths' own nets, which points at the
tracks that the straps' M2 to M5 via stacks take; moving those vias was not
tried. The trial route runs before the tree, so its counts are lower than
the release layouts' (11 against 21 on K6's placement).

The ECO's hold estimate against sign-off (finding Y5)
----------------------------------------------------

Every input delay counts from the clock arrival of a reference register
(``at_mean_arrival clk`` in ``constraints/func.sdc``). The tree stage chose
that register when it read the constraints, the saved constraints kept it,
and the post-route ECO timed against that choice: ``u_regs.burst[0][1]``,
clocked 7.9 ps after the routed registers' mean at FF on K6. Sign-off reads
the constraints again on the final layout one corner at a time, and at FF
took a filter register at the mean. On K6's 256 occupancy ends the ECO's
hold estimate at FF was over sign-off's by 7.27 ps on average (4.17 to
9.37), split as follows, by replaying both sessions on K6 and swapping one
input at a time:

.. list-table::
   :header-rows: 1

   * - Part
     - Mean (ps)
     - Range (ps)
   * - reference register
     - +7.40
     - +7.40 on every end
   * - extraction (the ECO's routed SPEF against sign-off's FF extraction)
     - -0.09
     - -3.3 to +2.0
   * - input driving cell, OCV derates, pessimism removal
     - 0
     - equal in both sessions
   * - capture clock arrival and hold time
     - +0.05
     -

With sign-off's extraction and reference register swapped into the ECO's
session every end matched sign-off within 0.08 ps. The extraction part comes
from the nets that the ECO's own repair changes, which the routed SPEF does
not hold. The error depends on where the tree stage's reference register
happens to sit, which explains K5's -5.6 ps and S5's +1.9 ps (the ECO was
pessimistic there).

``flow/eco.tcl`` now reads the constraints again with the tree built, frees
``scan_en`` as the tree stage does, reads the parasitics after them and logs
the register chosen. With the estimate then at most 1.5 ps over sign-off's,
the compact ECO's hold pad falls from 10 to 2 ps. K6's route database run
through the changed ECO needed 232 hold buffers in place of 786, routed with
no violation, and ``signoff run signoff/sbb_compact.toml --only slack`` on it
passed (36 of 36):

.. list-table::
   :header-rows: 1

   * - Occupancy ends at FF
     - ECO estimate, worst
     - Sign-off, worst
     - Estimate less sign-off
   * - K6 as released (pad 10)
     - +9.51
     - +2.19
     - mean +7.27 (+4.17 to +9.37)
   * - K6's route through the changed ECO (pad 2)
     - +1.94
     - +2.64
     - mean -1.04 (-4.03 to +1.06)

Setup at SS on that run was +10.75 ps (K6: +10.45). Not run on it: the final
stage, the other checks and a whole sign-off. With both corners in one
session the ECO still picks one register for both, whose early arrival at FF
is 0.44 ps (K6) and 1.87 ps (S5) ahead of sign-off's, so the estimate stays
slightly pessimistic and the standard pad stays at 0. The global-route and
route stages still time against the tree stage's register.

Equivalence
-----------

``make equiv-release`` proves each unit whose sources differ from release
1.4 (5cf3fdb) against it from reset, in its wrapper of ``equiv/``, and the
whole block when ``sbb.sv`` changed. The throttle's proof uses written
relations: every threshold register equals its function of ``burst_q`` and
``rate_q``, and ``burst_q`` is at least 3.0 tokens. A copy of the throttle
whose threshold gate leaves ``rate_stale`` out of its enable must differ. On
main's RTL of 19c46bc (2 threads, 900 s a job):

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
     - Time (s)
   * - throttle (8,709 of 8,709 goals)
     - equivalent
     - 775
   * - the whole block (``sbb.sv`` passes ``scan_en`` to the throttle)
     - no answer: the first step proved 60,097 of 60,097 goals, the second
       ran out of time
     - 897
   * - planted: threshold enable without ``rate_stale``
     - different, as required (``throttle_status[5]``)
     - 38

So the target fails on the whole-block job, which stays open. Finding Y2's
written relations (the filter's split integrators and comb stages, the hold
queue's head entry slot by slot, the migration controller's copy command,
merged copy-wait state and near pool end) took the proofs of release 1.4
against revision 1.2 further but to no answer (1,200 s each): the port leaves
one invariant bit (the next value of ``s1_addr[0]``), the filter lacks a
relation between the reference's sum and the candidate's split sum and a
proof that levels and sum are zero 128 cycles after a clear, and the
migration pair leaves one bit of its invariant step. The pair with
``cfg_near_end`` held at 0 still differs (``u_migration.u_owner0.u_ram.wd_in[63]``).
No proof showed a difference. Excerpts are in ``tools/logs/equiv_release.log``.

Sign-off of the trial RTL
-------------------------

``make signoff`` ran in a clean clone of commit ca34f60 (main's RTL with the
threshold gate and the new placement latencies, release 1.4's ECO), with an
empty ``build/`` and an empty ``HOME``. Its standard layout equals TS1 (the
same flow summaries at every stage). ``signoff run signoff/sbb_1g25.toml
--record`` printed ``SIGNOFF PASS sbb_1g25: 28 passed``
(``r15/ts1_signoff_summary.txt``, figures in ``r15/ts1_figures.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (release 1.4)
     - TS1
   * - setup at SS, TT, FF (``func``)
     - +13.4, +79.7, +116.3
     - +1.8, +76.2, +112.4
   * - hold at FF (``func``, ``shift``)
     - +4.0 (worst)
     - +2.0, +1.9
   * - static IR drop
     - 1.50%
     - 1.47%
   * - cell area without taps (um2)
     - 6,834.8
     - 6,837.4
   * - skew, SS / FF (own check, ps)
     - 34.5 / 32.1
     - 30.5 / 27.4
   * - SLVT share, scan shift (own checks)
     - 1.31%, 0 of 16 chains failing
     - 1.09%, 0 of 16 chains failing
   * - stage margins (place, tree, global route; own check)
     - 187.6, 86.1, 1.1 of 195, 110, 10
     - 174.8, 45.4, 8.0 of 195, 110, 10: confirmed

Setup at SS fell to +1.8 ps. The layer RC correlation on TS1 meets the mean
bound (+6.3%) and not the per-net bound (49 nets beyond -20%), as before.

The compact layout of the same run (TK1) passed the project's checks, with
standard-cell power at 19.115 mW and idle power at 11.48% (2.194 mW), skew
36.0 / 32.8 ps, SLVT 0.87% and its stage margins confirmed (largest drops
140.4, 63.5 and 10.3 ps against 195, 125 and 15). Its sign-off failed:
``SIGNOFF FAIL sbb_compact (not signed off): 27 passed; failed: slack``
(``r15/tk1_signoff_summary.txt``, figures in ``r15/tk1_figures.txt``). Setup
at SS missed by 5.4 ps on 45 occupancy inputs, 88.2 ps in all, the worst
``occ_level[243]`` to ``u_occ_filter.u_far.occ[115]``, which carries two hold
buffers (30.0 and 52.7 ps) that the ECO's 10 ps hold pad added. Hold at FF
was +2.1 ps (``func``) and +1.8 ps (``shift``), IR 2.16%, cell area
6,918.9 um2. The ECO of commit 258efb6 (finding Y5) pads hold to 2 ps and
times from the routed tree, which on K6 took the ECO from 786 to 232 hold
buffers. TK1's route database run through that ECO and the final stage
(TK2, flow of commit 8b9e8f2, the same RTL) inserted 40 hold buffers, and
``signoff run signoff/sbb_compact.toml --only slack`` passed 36 of 36
(``r15/tk2_slack_summary.txt``): setup +2.4 / +75.8 / +110.8 ps at SS, TT
and FF, hold at FF +2.8 (``func``) and +2.5 ps (``shift``). No whole
sign-off, power or other check was run on TK2.

Open
----

Record r16 takes these up: the release layouts S6 and K7, their sign-off,
the proofs against release 1.4 and the rest of the release. The TS1 row of
the runs table read the global route as free of overflow; its route log,
like S6's, has 6 gcell edges over the adjusted capacity.


* The compact sign-off of main's RTL: TK1 (ca34f60) missed setup at SS by
  5.4 ps on the occupancy inputs; TK2, its route through the changed ECO,
  passes the slack group only (+2.4 ps).
* Release layouts of both outlines from one commit, sign-off with
  ``--record`` and ``--release``, stage margins, layer RC, spares, DRC draws
  and read-back views on both outlines, and the clean clone's ``make
  signoff``: not run.
* The whole-block proof of main against release 1.4, and the port, filter
  and migration proofs of finding Y2: no answer.
