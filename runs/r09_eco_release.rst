===========================================================
r09 Release 1.2: HOLD_FULL as a metal-only ECO on r08
===========================================================

Release 1.2 adds STATUS.HOLD_FULL, IRQ_ENABLE bit 13 and ID 0x5BB0_0101
(SBB interface, section "Revision 1.2") to the base layout r08 without a
change to any cell: the new logic is wired from the base's spare cells. The
revised sources are patches in ``eco/``, applied to a copy under
``build/eco/src/`` and synthesized there with the base's script (plan,
section "Revision 1.2"). Layout r09 was built by the same two ``make signoff`` calls as the base
r08 (record r08), in a clean clone of commit 711a789 with an empty
``build/``, at the default 4 threads, on 2026-12-23: the ECO's patch list,
layout and final report after the base, ``make checks-eco``, and ``signoff
run signoff/sbb_eco.toml --record``. The first call gave ``sbb_eco: 28
passed`` with ``lock`` not applicable, since the clone had no copy of the
locked limits beside it; the second, with the copy in place, rebuilt no
stage and gave the figures below.

Runs that failed
----------------

.. list-table::
   :header-rows: 1

   * - ECO
     - Patch
     - Result
     - Cause and fix
   * - trial, first list
     - 119 gates, the whole cones of the changed registers
     - final report's setup -42.9 ps
     - the read-data cone crossed seven groups; a changed register now
       keeps its base next-state net and the patch adds the difference
       (70 gates)
   * - trial, the fill from the queue's next-state flag
     - about 480 gates in each port's cone
     - not routed
     - the fill is now the rise of the registered full flag
       (``full_seen``), two gates a port
   * - trial, frozen on M2 to M9
     - 76 gates
     - ``frozen`` failed on M6, V5, M7 and V6: 11 rerouted nets lost
       segments there
     - the frozen layers are those that the patched nets do not use, M8,
       M9 and their vias
   * - release run at 9ef6e5d
     - 76 gates
     - ``electrical`` failed: slew 388 ps at ``spare_migration_3_nand2xp5_2/B``
       (limit 320 ps), a 54 um net driven by a ``NOR2xp33``
     - long or heavily loaded nets drive through a spare buffer
   * - release run at 2749d6a
     - 76 gates and 28 buffers
     - ``electrical`` (slew up to 661 ps, one 23.4 fF load) and ``slack``
       (-413 ps to ``u_regs.read_low[13]``) failed
     - the nearest free buffer was often tens of um away and lengthened the
       net; a buffer is now taken only within 10 um of the driver
   * - r09, at 711a789
     - 76 gates, 18 buffers, 4 flip-flops
     - see below
     -

The patch
---------

``scripts/eco_patch.py`` found exactly the registers that the revision
changes, by simulating both syntheses on the same random values. The
patch's own summary (``eco/patch.tcl``)::

    7 registers, 76 gates, 4 spare flops
    register u_port0.full_seen is the spare flop spare_registers_2_sdfhx1_0
    register u_port1.full_seen is the spare flop spare_migration_3_sdfhx1_1
    register u_regs.hold_full is the spare flop spare_migration_8_sdfhx1_0
    register u_regs.hold_full_enable is the spare flop spare_registers_6_sdfhx1_1
    changed u_regs.irq
    changed u_regs.read_low[0]
    changed u_regs.read_low[13]
    18 long or heavy nets buffered, 10 with no buffer in reach

The three changed registers keep their base next-state nets and take an OR
with the new terms. Most of the 76 gates decode the writes to STATUS and
IRQ_ENABLE for HOLD_FULL's clear and its enable, since the base's decode has
no net of its own for them.

.. list-table::
   :header-rows: 1

   * - Spare group
     - Centre (um)
     - Spares used
   * - ``spare_filters_0``
     - 52.5, 19.3
     - 1 AOI21, 1 BUFx2, 1 BUFx4, 1 INVx2, 3 NAND2, 3 NOR2
   * - ``spare_filters_2``
     - 24.3, 52.3
     - 1 BUFx2, 1 BUFx4, 2 INVx1, 1 INVx2, 1 NOR2
   * - ``spare_filters_3``
     - 17.3, 25.2
     - 1 BUFx4, 1 INVx2
   * - ``spare_migration_3``
     - 67.4, 108.0
     - 1 BUFx4, 1 INVx1, 1 NAND2, 1 SDFHx1
   * - ``spare_migration_5``
     - 75.0, 33.5
     - 1 BUFx2, 1 BUFx4, 1 INVx1, 1 NAND2, 3 NOR2, 2 OAI21
   * - ``spare_migration_8``
     - 67.1, 71.5
     - 1 AOI21, 2 INVx1, 1 NOR2, 1 OAI21, 1 SDFHx1
   * - ``spare_ports_0``
     - 100.6, 136.7
     - 1 BUFx4, 2 INVx1, 3 NAND2, 2 NOR2
   * - ``spare_ports_5``
     - 66.9, 106.9
     - 1 BUFx4, 2 NOR2, 1 OAI21
   * - ``spare_registers_0``
     - 81.9, 30.9
     - 1 BUFx4, 3 NOR2
   * - ``spare_registers_2``
     - 98.8, 131.3
     - 1 BUFx2, 1 BUFx4, 1 INVx1, 1 INVx2, 3 NAND2, 3 NOR2, 1 SDFHx1
   * - ``spare_registers_3``
     - 13.3, 46.5
     - 1 BUFx4, 3 NAND2, 1 NOR2
   * - ``spare_registers_6``
     - 46.4, 37.9
     - 1 AOI21, 1 BUFx2, 1 BUFx4, 2 INVx1, 1 INVx2, 3 NAND2, 3 NOR2,
       1 OAI21, 1 SDFHx1
   * - ``spare_throttle_1``
     - 63.6, 29.6
     - 2 AOI21, 1 BUFx2, 1 BUFx4, 2 INVx1, 1 INVx2, 3 NAND2, 3 NOR2,
       2 OAI21

That is 98 of the 798 spares: 5 AOI21, 6 BUFx2, 12 BUFx4, 13 INVx1, 6 INVx2,
20 NAND2, 25 NOR2, 7 OAI21 and 4 SDFHx1. The four new registers are spare
flip-flops already on the chains and on the free-running tree, so the scan
chains test them and no clock sink was added.

Wiring and masks
----------------

``flow/eco_apply.tcl`` reported ``ECO: 166 nets to route, 28 of them from
scratch, every other net's wiring held``: 94 new nets, 44 existing nets that
gained pins and kept their wiring, and 28 that lost a pin (the spares' tie
nets and the old next-state nets) and were routed again. The router routed
them on M2 to M5 in the scratch session with no violation. ``make
eco-masks`` compares the wiring of the base and ECO DEFs:

.. list-table::
   :header-rows: 1

   * - Layers
     - Nets changed
   * - M1, V1, M2
     - 166
   * - V2, M3
     - 162
   * - V3, M4
     - 137
   * - V4, M5
     - 60
   * - V5, M6
     - 10
   * - V6, M7
     - 1
   * - V7, M8, V8, M9, V9, Pad
     - 0

Ten of the rerouted nets had an M6 jog in the base, and one an M7 one, which
the router replaced below M6. So the masks that change are M1 to M7 and V1
to V6; M8, M9 and their vias, the front-end layers and the fill are
unchanged, which ``frozen`` confirms.

Results
-------

Sign-off: ``SIGNOFF PASS sbb_eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record`` (``r09/signoff_summary.txt``, figures in
``signoff.csv`` under ``sbb_eco``). ``frozen`` passed against the base's
final DEF: ports, clock tree, placement, base layers, pins, pin order,
outline, and M8, M9, V7, V8, V9 and Pad, with 0 cells added, removed, moved
or resized and 166 nets rerouted, which the configuration's four goals hold.
``equiv`` proved the ECO netlist equal to the revised synthesis, ``rtl``
matched it to the revised RTL, and ``gatesim``, ``bench`` (13 runs),
coverage (100% of lines and branches, one listed exclusion) and ``mutants``
(30 of 30 and 20 of 20) passed on the revised sources. The project's checks
on the ECO layout passed (``make checks-eco``): SLVT share, skew measured
again, scan shift through all 16 chains with the four spare flip-flops now
in use, and idle power with the revised bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r08 (base)
     - r09 (ECO)
   * - setup at SS, TT, FF, ``func`` (ps)
     - >= 0
     - +30.7, +263.4, +304.8
     - +30.7, +260.8, +305.8
   * - scan shift setup at SS (ps)
     - >= 0
     - +948.9
     - +948.9
   * - hold at FF, SS, TT, ``func``; at FF, ``shift`` (ps)
     - >= 0
     - +7.0, +28.3, +13.0; +6.0
     - +7.0, +28.3, +13.0; +6.0
   * - IR drop, worst rail
     - 3%
     - 1.11% (7.76 mV)
     - 1.11% (7.76 mV)
   * - power at TT on the workload, with the macros (mW)
     -
     - 52.16
     - 52.16
   * - standard-cell power on the workload (own check, mW)
     - at most 17.5
     - 15.011
     - 15.020
   * - cell area without taps (um2), placed cells
     - at most 6,900
     - 6,624, 46,067
     - 6,624, 46,067
   * - SLVT share (own check)
     - at most 5%
     - 0.00%
     - 0.00%
   * - skew at SS and FF (own check, ps)
     - 80
     - 34.3, 25.5
     - 37.2, 25.2
   * - insertion delay at SS and FF (own check, ps)
     -
     - 343.7, 202.2
     - 347.6, 202.5
   * - port skew at SS (worst clock), clock slew at TT (ps)
     - 50, 60
     - 15.8, 33.5
     - 15.6, 33.5
   * - idle power against the workload (own check)
     - 15%
     - 10.16%
     - 10.16% (1.526 of 15.020 mW)
   * - router violations, DRC markers judged
     - 0
     - 0, 0
     - 0, 0

The worst setup path is the base's, in the throttle, at +30.7 ps, so every
patched path has at least that much slack; none of the 12 worst paths that
sign-off reports at SS passes through a spare. The worst hold path is the
base's, between two unused spare flip-flops on a chain. The skew at SS rose by 2.9 ps with no change
to the tree's cells, places or wiring: the patched wires add coupling to the
clock nets beside them. Sign-off's own clock check gives 34.2 ps.

Further DRC draws (finding V2)
------------------------------

``make drc-seeds DRC_SEEDS="2 3 4" CONFIG=signoff/sbb_eco.toml
DRC_OUT=build/eco/drc_seed DRC_GDS=build/eco/final/sbb.gds
CHECKS_DIR=build/eco/checks`` ran sign-off's DRC on the ECO GDS with three
further draws, each with its own ``--out``, in a second clean clone of
711a789 whose ECO DEF equals the release clone's byte for byte and whose
GDS holds the same layout (KLayout's layout compare). Beside the whole
run's draw (``r09/drc_draws.txt``)::

    run        status   windows  new  union  judged   stock  seconds
    signoff    pass     66/330    66     66       0   45424    635.4
    seed2      pass     66/330    41    107       0   48488    685.1
    seed3      pass     66/330    26    133       0   47664    675.6
    seed4      pass     66/330    14    147       0   47821    636.9

    147 of 330 windows checked by at least one run

Each seed draws the same windows as on the base, and every draw passed
with no judged marker; 183 windows were checked by no run.

Release run
-----------

``signoff run signoff/sbb_eco.toml --release --out
build/signoff/sbb_eco_release`` ran once on the ECO layout, in the same
clone after its two ``make signoff`` calls, with the locked limits' copy in
place. Its verdict, as printed (``r09/release_summary.txt``)::

    SIGNOFF PASS sbb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

A release run adds ``record``, which compared the run's 21 figures with
those of ``sbb_eco`` in ``runs/signoff.csv`` and passed; every figure
equals the ``--record`` run's. The open layer RC item is one of the
project's own checks (``signoff/pending``), and it did not make the
release run fail; it stays open (README, section
"Closed and open").

Not run on r09: the hand-off views of the revised block (``make views``
writes those of the base only), ``make model`` (the protocol models do not
model the status registers), and the stage-margin check, whose stages the
ECO does not rerun.
