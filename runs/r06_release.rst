=====================================
r06 Release layout and hand-off views
=====================================

Layout r06 was built from commit b80d0d5 in an empty ``build/`` with
``make final views picture`` at the default 4 threads, and ``make signoff``
then ran the project's checks, the whole sign-off run with ``--record`` and
the layer RC correlation on it, from 05:22 to 06:00 UTC on 2026-12-23. The
flow is that of record r05 with its conclusions in force: each stage repairs
to its margin (180, 65 and 35 ps), the repairs after placement keep
threshold voltages, the clock-tree hook has no wire estimate of its own, the
layer table is the one fitted against OpenRCX, and the ECO stage runs after
detailed routing. Its one change from r06c is that the M8 straps are supply
pins as well as the M9 straps.

Results
-------

Sign-off: ``SIGNOFF PASS sbb: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (``r06/signoff_summary.txt``, figures in
``signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (1a9f01f)
     - r06 (b80d0d5)
   * - setup at SS, ``func`` (ps)
     - +54.8
     - +178.3
   * - setup at TT and FF (ps)
     - +243.2, +293.8
     - +259.1, +299.7
   * - hold at FF (ps)
     - +5.9, into an SRAM pin
     - +9.5, between registers
   * - hold at SS and TT (ps)
     - +28.2, +15.8
     - +25.8, +15.2
   * - output setup at SS, output hold at FF (ps)
     - +161.3, +44.1
     - +201.3, +51.7
   * - scan shift setup at SS (ps)
     - +958.5
     - +953.3
   * - IR drop VSS, VDD
     - 1.48%, 1.12%
     - 1.25% (8.74 mV), 1.11% (7.78 mV)
   * - power at TT on the workload (mW)
     - 55.94
     - 55.42, of which leakage 1.35
   * - placed cells, cell area (um2)
     - 48,676, 7,504
     - 47,241, 7,188
   * - SLVT share (own check)
     - 3.06%
     - 9.87%
   * - skew at SS and FF (own check, ps)
     - 28.6, 22.8
     - 22.3, 16.1
   * - insertion delay at SS and FF (own check, ps)
     - 320, 190
     - 323.4, 190.8
   * - port skew ``clk``, ``axi_clk`` at SS (ps)
     - 8.7, 1.3
     - 11.3, 1.2
   * - idle power against the workload (own check)
     - 7.05%
     - 7.43% (1.445 of 19.444 mW)
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0

The worst setup path now starts at an input, ``occ_level[138]`` into
``u_occ_filter.u_far.occ[10]``, and the worst hold path at FF is a scan
path, ``u_throttle.bucket[18][0]`` to ``u_throttle.bucket[6][2]/SI``.
Placement's repair to 180 ps resized 37,587 cells, 22,591 of them to another
threshold voltage, which raises the SLVT share to 9.87% (limit 32%) and
leaves the leakage at 1.35 mW at TT. The placed cell count is 1,435 below
r04's.

``make xcheck`` (the four-state run after reset) and ``make check-floorplan``
passed on the same build. The floorplan check then read only the first layer
of each supply pin; it now reads all of them, passes with ``VDD`` and
``VSS`` on M8 and M9, and fails on a copy of the placed DEF with the M8 pin
shapes taken out.

Stage margins and layer RC
--------------------------

``make check-stage-margins`` confirmed all three margins: the largest drops
below placement, tree and global route were 164.6, 57.2 and 25.9 ps against
180, 65 and 35 (stage margins record). ``make rc-correlation`` gave a mean
per-net error of +7.3% and 112 nets beyond -20%, the worst by 77.9%, so the
layer RC stays open (layer RC record).

ECO stage
---------

``make eco`` found no setup or hold miss on the OpenRCX extraction, padded
three ends that meet hold narrowly with one buffer and two resized cells,
and routed six nets again, after which the router left no violation
(``tools/logs/eco.log``)::

   [INFO FLW-0960] ECO: 3 cells new, resized or moved, 0 removed, 6 nets to route again

Hand-off views
--------------

``make views`` writes under ``build/sbb/views/``: ``sbb.gds``, ``sbb.lef``,
``sbb_slow.lib`` and ``sbb_fast.lib``, ``sbb.v`` and ``sbb_pg.v`` (without
and with supply pins), ``sbb_slow.spef`` and ``sbb_fast.spef`` (one OpenRCX
extraction, since the rules have one corner), and ``sbb_func.sdc`` and
``sbb_shift.sdc``, resolved against the routed tree. ``make read-back`` read
each view once with a tool that takes it:

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - What it printed
   * - GDS against the LEF
     - KLayout
     - top cell sbb, 218.970 x 147.420 um from (0, 0), as the LEF; 715 LEF
       pins, 715 with a label in the GDS top cell; outline matches
   * - LEF and ``sbb_slow.lib``, then ``sbb_fast.lib``
     - OpenROAD, as the macro of an empty top
     - macro sbb 218.97 x 147.42 um, 715 pins; VDD and VSS on M8 and M9; the
       top links u_sbb to sbb with 713 signal pins; 1,887 timing arcs into
       its pins, for each corner
   * - ``sbb.v``, ``sbb_slow.spef``, ``sbb_func.sdc``
     - sta
     - 47,251 cells, 50,555 nets, 2 clocks; worst setup slack 178.28 ps,
       TNS 0, worst hold slack 25.75 ps
   * - ``sbb.v``, ``sbb_slow.spef``, ``sbb_shift.sdc``
     - sta
     - 1 clock; worst setup slack 953.32 ps, TNS 0, worst hold slack
       35.26 ps

The netlist read back at SS gives the sign-off's setup slack of
178.28 ps and hold slack of 25.75 ps. ``sbb_pg.v`` was written but not read
back, and the Liberty views' arcs were counted, not timed against a top's
paths.

Reproduction
------------

A clean clone at commit 53aa9bc, with an empty ``build/``, ran ``make
signoff`` alone from 06:17 to 07:03 UTC. Its final DEF equals that of r06
byte for byte, and its views differ from r06's only in the date lines of
the SDC, SPEF and GDS headers. The project's checks passed with the same
figures, the sign-off run again gave ``SIGNOFF PASS sbb: 28 passed``, and
the figures it recorded in ``signoff.csv`` are the same as r06's. The layer
RC correlation printed the same figures (mean +7.3%, 112 nets beyond -20%).

Not checked
-----------

The sign-off's own notes stand: the DRC deck ran on 66 of the die's 330
windows and left 44,711 markers in 13 rules that stock blocks break too
unjudged; LVS traces metal only; the SRAMs have typical timing views, so
paths through their pins, their power and the IR drop are estimates. The
Murphi models were not run in this record.
