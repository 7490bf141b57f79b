====
Runs
====

Every layout run that decided something, newest last. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV unless a column says otherwise, in ps.
Area is standard-cell area without taps. The commit is the one whose sources
the run was built from.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01 trial synthesis, depth 12
     - e01ece4 and uncommitted filter RTL
     - global placement
     - +48.5
     - 0
     - not repaired
     - 0.099 (placement)
     - not routed
     - 41,440
     - 6,777
   * - r02 depth 16
     - e634cc9
     - detailed placement
     - -10.0
     - -10.0
     - -6.3 (before the tree)
     - not routed
     - not routed
     - 43,876
     - see record
   * - r03 first full pass
     - 52ca3c6
     - sign-off
     - +54.8
     - 0
     - +5.9 (FF)
     - 11 edges, one track
     - 0
     - 48,676
     - 7,504
   * - r04 whole sign-off of the frozen RTL (layout equal to r03)
     - 1a9f01f
     - sign-off, SIGNOFF PASS
     - +54.8
     - 0
     - +5.9 (FF)
     - 11 edges, one track
     - 0
     - 48,676
     - 7,504

   * - r05 stage margins, clock layers and layer RC trials (runs A to P)
     - 297b772 to 8affe13, with settings on the command line
     - final stage
     - +32.3 to +180.7
     - 0
     - +7.3 to +9.8 (FF)
     - not recorded
     - 0 (router)
     - not recorded
     - not recorded
   * - r06 release layout, margins in force, ECO stage
     - b80d0d5
     - sign-off, SIGNOFF PASS
     - +178.3
     - 0
     - +9.5 (FF)
     - 12 edges, one track each
     - 0
     - 47,241
     - 7,188

   * - r07 trials E to r07b, release 1.1 flow (record r07)
     - worktrees of 3f76c91 to 8a5f693 with the changes of record r07
     - GDS and the project's checks
     - -5.5 to +107.6 (flow's extraction)
     - 0
     - +6.4 to +9.8 (FF, flow)
     - 8 to 15 edges, one track each
     - 0 (router)
     - 45,095 to 48,174
     - 6,534 to 7,272
   * - r07c release 1.1 candidate, margins 200, 95, 35
     - 704a5de
     - ``make checks``, placement margin failed by 7.7 ps
     - not signed off
     - 0
     - not signed off
     - not recorded
     - 0 (router)
     - not recorded
     - not recorded
   * - r07 release 1.1, clock gates, smallest sizes, margins 220, 95, 35
     - dd25bd8
     - sign-off, SIGNOFF PASS
     - +83.6
     - 0
     - +8.5 (FF)
     - 6 edges, one track each
     - 0
     - 45,481
     - 6,563

   * - r08 release 1.2 base, 798 spare cells in 38 groups
     - 711a789 (base inputs as at 9ef6e5d)
     - sign-off, SIGNOFF PASS
     - +30.7
     - 0
     - +6.0 (FF, ``shift``)
     - 7 edges, one track each
     - 0
     - 46,067
     - 6,624
   * - r09 release 1.2, metal-only ECO on r08 (98 spares, 166 nets)
     - 711a789
     - sign-off, SIGNOFF PASS, ``frozen`` against r08
     - +30.7
     - 0
     - +6.0 (FF, ``shift``)
     - not routed globally
     - 0
     - 46,067
     - 6,624
   * - r11 t0, revision 1.2 folded, 0.800 ns, no SLVT
     - 61cdf35
     - post-route ECO
     - +27.6
     - 0
     - -1.2 (FF, 2 ends)
     - not read
     - not run
     - see record
     - see record
   * - r12 L1, the revised RTL at 0.800 ns
     - 2f733f2
     - final report
     - +4.8
     - 0
     - +6.4 (FF)
     - not read
     - not run
     - see record
     - see record
   * - r12 L2
     - f59078b
     - sign-off, SIGNOFF PASS
     - +16.0
     - 0
     - +5.7 (FF)
     - not read
     - 0
     - see record
     - 6,908
   * - r12 L3, layer RC fitted on L2
     - 08536ae
     - checks, tree margin passed
     - see record
     - see record
     - see record
     - not read
     - not run
     - see record
     - see record
   * - r12 L4
     - 0baa0c6
     - checks, tree margin passed
     - see record
     - see record
     - see record
     - not read
     - not run
     - see record
     - see record
   * - r12 L5
     - b2e4427
     - sign-off, SIGNOFF PASS
     - +12.1
     - 0
     - +6.8 (FF)
     - not read
     - 0
     - see record
     - 6,900
   * - r12 L6, release 1.3
     - 517f8c0
     - sign-off, SIGNOFF PASS
     - +11.8
     - 0
     - +6.7 (FF)
     - not read
     - 0
     - 49,772
     - 6,898
   * - r13 trial placements, both outlines, no SLVT
     - fca5d22
     - placement and a trial global route
     - +68.1 standard, +36.5 compact (placed)
     - not timed
     - not repaired
     - 6 and 11 gcells
     - not routed
     - see record
     - see record
   * - r14 S1, standard
     - fca5d22
     - sign-off, all but ``record``
     - +6.8
     - 0
     - +4.9 (FF)
     - 5 gcells
     - 0
     - see record
     - 6,807
   * - r14 S2, standard
     - 493a656
     - sign-off, ``electrical`` failed (a bare input port)
     - see record
     - 0
     - +5.5 (FF)
     - 5 gcells
     - 0
     - see record
     - 6,805
   * - r14 K5, compact
     - 5cf3fdb less the compact ECO's hold margin
     - sign-off, ``slack`` failed (hold at FF)
     - +20.8
     - 0
     - -5.6 (FF)
     - see record
     - 0
     - see record
     - 6,830
   * - r14 S5, release 1.4 standard
     - 5cf3fdb
     - sign-off, SIGNOFF PASS
     - +13.4
     - 0
     - +2.2 (FF, ``shift``)
     - 5 gcells
     - 0
     - 48,763
     - 6,835
   * - r14 K6, release 1.4 compact
     - 5cf3fdb
     - sign-off, SIGNOFF PASS
     - +10.5
     - 0
     - +2.1 (FF, ``shift``)
     - 21 gcells
     - 0
     - 49,238
     - 6,875
   * - r15 T1, compact, threshold gate (flow's final estimate)
     - 19c46bc
     - GDS, not signed off
     - -5.1
     - -26.5
     - +0.0 (FF)
     - see record
     - not run
     - 50,503
     - see record
   * - r15 T2, compact, port gates (not kept)
     - 19c46bc and a patch
     - GDS, not signed off
     - +100.2
     - 0
     - +2.5 (FF)
     - see record
     - not run
     - 49,354
     - see record
   * - r15 T3, compact, hold queue gate (not kept)
     - 19c46bc and two patches
     - GDS, not signed off
     - +100.7
     - 0
     - +2.4 (FF)
     - see record
     - not run
     - 50,716
     - see record
   * - r15 TS1, standard, clean clone
     - ca34f60
     - sign-off, SIGNOFF PASS
     - +1.8
     - 0
     - +1.9 (FF, ``shift``)
     - 6 gcell edges (read as 0 in record r15)
     - 0
     - 48,557
     - 6,837
   * - r16 S6, release 1.5 standard, clean clone
     - 60f9b71
     - sign-off, SIGNOFF PASS (and ``--release``)
     - +4.8
     - 0
     - +1.4 (FF, ``shift``)
     - 6 gcell edges
     - 0
     - 48,551
     - 6,837
   * - r16 K7, release 1.5 compact, clean clone
     - 60f9b71
     - sign-off, SIGNOFF PASS (and ``--release``)
     - +2.4
     - 0
     - +2.5 (FF, ``shift``)
     - 12 gcell edges
     - 0
     - 49,297
     - 6,878
   * - r17 D1, 8 GB derivative, first pass
     - 78adbea (sign-off at 92a1bfc)
     - sign-off, SIGNOFF FAIL (slack)
     - -1.4
     - -17.6
     - +0.2 (FF, ``func``)
     - 143 gcell edges (105 at placement)
     - 0
     - 63,457
     - 8,648
   * - r17 D2, D1 with the ECO keeping 3 ps of setup, not kept
     - 78adbea and uncommitted ``ECO_SETUP_MARGIN``
     - ``--only slack``, failing
     - -9.2
     - -15.7
     - -1.3 (FF, ``shift``)
     - as D1
     - not run
     - not counted
     - not counted
   * - r18 X3, D1's routes, padding sized to both corners
     - 7a4d2f2 and uncommitted ECO step
     - ``--only slack``, failing
     - -2.3
     - -3.6
     - +0.5 (FF)
     - as D1
     - not run
     - not counted
     - not counted
   * - r18 D3, gate latencies and chain heads of the derivative
     - 7a4d2f2 and uncommitted flow changes
     - ``--only slack``, failing (D3b and D3c: further ECOs on its routes)
     - -2.1
     - -2.1
     - -7.2 (FF, ``func``)
     - 255 gcell edges after the tree
     - not run
     - not counted
     - not counted
   * - r18 D4, occupancy registers of each filter on one subtree
     - 42d286a
     - ``--only slack``, passing
     - +0.7
     - 0
     - +2.1 (FF)
     - 173 gcell edges after the tree
     - not run
     - not counted
     - not counted
   * - r18 D5, the derivative's own stage margins
     - 2d38317 without the ECO's setup margin
     - ``--only slack``, failing
     - -0.6
     - -0.6
     - +2.3 (FF)
     - 223 gcell edges after the tree
     - not run
     - not counted
     - not counted
   * - r18 D6, 8 GB derivative, release 2.0
     - 2d38317
     - sign-off, SIGNOFF PASS (28)
     - +2.2
     - 0
     - +2.1 (FF)
     - 223 gcell edges (45 at placement)
     - 0
     - 63,851
     - 8,677
   * - r19 P1, the kit's don't-use list in synthesis only
     - 4bc0abf without its session settings
     - final layout, not signed off
     - not judged
     - not judged
     - not judged
     - not counted
     - not run
     - 9,261, 9,516 and 14,946 barred cells (S, K, D)
     - not counted
   * - r19 S7a and D7a, every repair session on the list
     - 4bc0abf
     - ``--only slack``, S7a failing
     - -1.7 (S7a), +0.2 (D7a)
     - -2.9 (S7a), 0
     - +2.8, +2.7 (FF)
     - not counted
     - not run
     - not counted
     - not counted
   * - r19 K8a, compact outline on the list
     - 4bc0abf
     - sign-off, SIGNOFF FAIL (hold in ``shift``, IR sources)
     - +7.0
     - 0
     - -0.95 (FF, ``shift``)
     - 26 gcell edges
     - 0
     - not counted
     - 7,628
   * - r19 S7b, the derivative's ECO settings on the standard outline
     - 53745a0
     - ``--only slack``
     - +2.6
     - 0
     - +1.5 (FF)
     - 9 gcell edges
     - not run
     - not counted
     - not counted
   * - r19 S7, standard outline, the kit's whole don't-use list
     - 4c38d3f
     - sign-off, SIGNOFF PASS (28)
     - +2.6
     - 0
     - +1.5 (FF)
     - 9 gcell edges
     - 0
     - 50,451
     - 7,631
   * - r19 K8, compact outline, the kit's whole don't-use list
     - 4c38d3f
     - sign-off, SIGNOFF PASS (28)
     - +6.4
     - 0
     - +1.5 (FF)
     - 26 gcell edges
     - 0
     - 50,369
     - 7,634
   * - r19 D7, 8 GB derivative, the kit's whole don't-use list
     - 4c38d3f
     - sign-off, SIGNOFF PASS (28)
     - +2.2
     - 0
     - +3.0 (FF)
     - 372 gcell edges
     - 0
     - 69,914
     - 9,877

Releases: 1.0 is layout r06 from commit b80d0d5, 1.1 is layout r07 from
commit dd25bd8, 1.2 is layout r09, the ECO of the base r08, from commit
711a789, 1.2.1 is r09 with its own views from commit 6079288 (record r10),
1.3 is layout L6 of record r12 from commit 517f8c0, 1.4 is layouts S5
(standard outline) and K6 (compact outline) of record r14 from commit
5cf3fdb, 1.5 is layouts S6 and K7 of record r16 from commit 60f9b71, and 2.0 is
the derivative's layout D6 of record r18 from commit 7565d3d (layout inputs
as at 2d38317) with the 4 GB block as release 1.5. Layout r07 was built
again from dd25bd8 in a clean clone while release 1.2 was made, with the
same sign-off figures. Slack of the r11 to r19 rows is at 0.800 ns. The
r17 and r18 rows and the D rows of r19 are the 8 GB window derivative. The
layouts S7, K8 and D7 of record r19, from commit 4c38d3f, are on main and
not a release. The T1 to
T3 rows give the flow's last report, not sign-off.

Records
-------

* ``r01_trial_synthesis.rst``: trial synthesis and the first placement
* ``r02_hold_depth.rst``: the hold queue depth for the size
* ``rc_correlation.rst``: the layer RC fit against extraction
* ``stage_margins.rst``: the setup margins of placement, tree and global route
* ``r03_first_full_pass.rst``: the first pass to GDS and sign-off
* ``r04_signoff_frozen.rst``: the whole sign-off of the frozen RTL, with
  ``signoff.csv``
* ``r05_closure_flow.rst``: stage margins in the repairs, the clock's layers,
  three changes of the global-route estimate and the ECO stage
* ``r06_release.rst``: the release layout, its sign-off and its hand-off
  views, with ``r06/``
* ``layer_rc_fit.csv``: the layer RC fit against OpenRCX
* ``r07_release.rst``: release 1.1, its trial layouts, sign-off and views,
  with ``r07/``
* ``power.rst``: standard-cell power by class, unit and register bank on r06
  and r07
* ``route_compare.csv``: the global against the detailed route of the layer
  RC's nets beyond -20%
* ``review_v2_v4_v5.rst``: findings V2, V4 and V5 of release 1.1's review on
  r07
* ``r08_spares_base.rst``: the base layout of release 1.2 with spare cells,
  with ``r08/``
* ``r09_eco_release.rst``: release 1.2 as a metal-only ECO on r08, its
  patch, masks, sign-off and release run, with ``r09/``
* ``r10_hand_off_1_2_1.rst``: release 1.2.1, the hand-off views of the ECO
  layout r09, with ``r10/``
* ``r11_speed_trial.rst``: the trial at 0.800 ns, one placement per RTL
  change, and the attempts at clocking input registers ahead, with ``r11/``
* ``r12_release_1_3.rst``: release 1.3, layouts L1 to L6, its sign-off,
  margins, port slack, power, DRC draws and views, with ``r12/``
* ``r13_compact_floorplan.rst``: the compact outline, the pin rule of both
  outlines and their trial placements side by side, with ``r13/``
* ``r14_release_1_4.rst``: release 1.4, layouts S1 to S5 and K1 to K6, their
  sign-off, margins, checks, the compact layout against L6 by unit, DRC
  draws, views and the clean build, with ``r14/``
* ``r15_power_recovery.rst``: power by register bank on S5 and K6, the RTL
  changes of the power recovery measured one at a time, the compact
  channel-mouth trials, the ECO's hold estimate, the proofs against release
  1.4 and the sign-off of the trial RTL, with ``r15/``
* ``r16_release_1_5.rst``: release 1.5, layouts S6 and K7 from a clean
  clone, their sign-off and release runs, checks, power, area and wire by
  unit against S5 and K6, port slack, spares, global route, DRC draws and
  views of both outlines, and the proofs against release 1.4, with
  ``r16/``
* ``r17_derivative_first_pass.rst``: the 8 GB window derivative's first
  synthesis, floorplan, global route trials, tree, first full pass and
  sign-off, with the IR drop by column and the worst paths by class, and in
  ``r17/`` the trace of review finding Z1 on S5 and S6 and the 4 GB block's
  proof against release 1.5
* ``r18_release_2_0.rst``: release 2.0, the derivative from its first pass
  to its release layout D6 by class, the crossing trial, its stage margins,
  checks, IR trace, DRC draws, views and the release run of all three
  configurations, with ``r18/`` (the bench's trace between the two
  simulators and the IR trace among them)
* ``r19_kit_dont_use.rst``: the kit's whole don't-use list, where repair
  had left it, the three configurations laid out again (S7, K8, D7) and
  signed off, the ECO's shift-mode hold of the AXI inputs, the floorplan's
  moves against releases 1.5 and 2.0, the area and power misses of the 4 GB
  outlines by class and unit, own checks and DRC draws, with ``r19/``
