==============================================
r07 Release 1.1: area and power at 1.0 GHz
==============================================

Release 1.0 (record r06) met 1.0 GHz with 178 ps of setup slack and bought
it with cells, threshold voltages and power: placement repaired to 180 ps,
resized 37,587 cells and raised the SLVT share to 9.87%. Release 1.1 keeps
the clock, corners, port budgets, outline and function, and takes that back.
Layout r07 was built from commit dd25bd8 in an empty ``build/`` of a clean
clone, and ``make signoff`` ran every stage, the project's checks, the whole
sign-off run with ``--record`` and the layer RC correlation on it, from
10:58 to 11:24 UTC on 2026-12-23 at the default 4 threads.

Where the power went
--------------------

``make power-breakdown`` splits the workload's standard-cell power by class,
by unit and by register bank (power record). On r06 the registers took
11.38 of 19.44 mW, almost all of it clock-pin power, and 202 banks whose
outputs change in under 2% of cycles took 4.79 mW. The two hold queues'
entries (1.52 mW) were never written in the workload, and the filters' comb
delays and levels (1.95 mW) are written once in 32 cycles. The clock tree
took 4.47 mW and combinational logic 3.44 mW.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Commit
   * - A clock gate on each hold queue entry and on each channel's comb
       delays and level, 128 gates in all, as packed vectors
     - the power breakdown's rarely written banks
     - 8200825, 704a5de
   * - The floorplan takes the frozen core of 214.65 x 143.10 um from its
       settings
     - a smaller netlist shrank the derived outline, and the die is a locked
       goal
     - 2489a32
   * - The kit's smallest sizes (``*xp*``) are free
     - 14% less synthesized area, and the router and the DRC deck pass them
     - c8a6c5f
   * - The ECO gives SLVT cells with over 25 ps of slack back to LVT
     - the SLVT share, with no new routing
     - 64f5eb1
   * - Placement times the clock gates against the last routed tree's
       latencies and pads hold, the later hold repairs spend only slack above
       the stage before's margin, only placement gives spare slack away, hold
       is padded to 5 ps before routing, margins 220, 95 and 35 ps
     - margins that cover their causes (stage margins record)
     - 1e3958d, 8a5f693, dd25bd8

Synthesis of the 1.1 RTL gives 37,247 standard cells (9,637 registers, 137
clock gates) with 5,211 um2 of footprint, against 40,907 and 6,138 um2 at
the freeze. The outline stays frozen, so the netlist starts at 49.0% of the
core with the macros.

Results
-------

Sign-off: ``SIGNOFF PASS sbb: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (``r07/signoff_summary.txt``, figures in
``signoff.csv``). The project's checks passed in the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target of 1.1
     - r06 (b80d0d5)
     - r07 (dd25bd8)
   * - standard-cell power on the workload (idle-power check's window, mW)
     - at most 17.5
     - 19.444
     - 14.852
   * - cell area without taps (um2)
     - at most 6,900
     - 7,188
     - 6,563
   * - SLVT share of placed cells (own check)
     - at most 5%
     - 9.87%
     - 0.00%
   * - stage margins confirmed on a layout that did not set them
     - all three
     - confirmed on the layout that set two of them
     - 220, 95, 35 ps: drops 171.6, 75.4, 9.0
   * - setup at SS, ``func`` (ps)
     - >= 0
     - +178.3
     - +83.6
   * - setup at TT and FF (ps)
     - >= 0
     - +259.1, +299.7
     - +249.1, +296.4
   * - scan shift setup at SS (ps)
     - >= 0
     - +953.3
     - +948.8
   * - hold at FF, SS, TT (ps)
     - >= 0
     - +9.5, +25.8, +15.2
     - +8.5, +28.2, +15.2
   * - output setup at SS, output hold at FF (ps)
     - >= 0
     - +201.3, +51.7
     - +204.9, +41.9
   * - IR drop VDD, VSS
     - 3%
     - 1.11%, 1.25%
     - 1.10% (7.71 mV), 1.12% (7.83 mV)
   * - power at TT on the workload, with the macros (mW)
     -
     - 55.42
     - 51.97
   * - skew at SS and FF (own check, ps)
     - 80
     - 22.3, 16.1
     - 35.0, 29.3
   * - insertion delay at SS and FF (own check, ps)
     -
     - 323.4, 190.8
     - 347.4, 208.5
   * - port skew ``clk``, ``axi_clk`` at SS (ps)
     - 50, 100
     - 11.3, 1.2
     - 15.2, 3.2
   * - clock slew at TT (ps)
     - 60
     - 32.0
     - 29.1
   * - idle power against the workload (own check)
     - 15%
     - 7.43%
     - 8.69% (1.291 of 14.852 mW)
   * - synthesized cells, placed cells
     -
     - 40,907, 47,241
     - 37,247, 45,481
   * - router violations, DRC markers judged
     - 0
     - 0, 0
     - 0, 0

The worst setup path runs from the throttle's class rate copy to a bucket
(``u_throttle.rate_q[2][0]`` to ``u_throttle.bucket[18][10]``), 83.6 ps
after the ECO gave all 5,591 SLVT cells with more than 25 ps of slack back
to LVT; before it the routed layout had 158.9 ps on OpenRCX. The worst hold path at
FF is a scan path, ``u_occ_filter.u_far.integrator1[10][3]`` to the scan
input of ``integrator2[10][1]``, at +8.5 ps. The ECO changed 50 cells and
routed 100 nets again with no router violation. The idle power's share rose
from 7.43% to 8.69% because the workload's power fell by a quarter while
the free-running branches stayed.


Trial layouts
-------------

Each layout below was built from the sources of the session in a worktree of
its own, to GDS and through ``make checks``. Setup is the final report's
(the router's own extraction), which reads up to 40 ps below OpenRCX and
sign-off after the ECO's threshold swaps; power is the idle-power check's
workload figure.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change from the one before
     - Setup (ps)
     - Area (um2)
     - SLVT
     - Power (mW)
     - Largest drops (ps)
   * - E
     - margins 80, 45, 30, gate latencies at placement, hold floors
     - +69.2
     - 7,272
     - 6.15%
     - 19.49
     - 183.6, 77.3, 23.2
   * - H
     - ``*xp*`` sizes free
     - +107.6
     - 6,721
     - 7.69%
     - 18.54
     - 166.4, 101.8, 28.7
   * - J
     - SLVT back to LVT in the ECO
     - -5.5
     - 6,721
     - 0.00%
     - 18.44
     - not run
   * - L
     - hold padded at placement, 5 ps hold margin, frozen outline
     - -0.7
     - 6,731
     - 0.09%
     - 18.48
     - 170.9, 81.6, 8.3
   * - R
     - clock gates in the RTL
     - +9.9
     - 6,623
     - 0.23%
     - 15.05
     - 173.8, 83.8, 25.1
   * - S2
     - every register's latency at placement from r06's tree
     - +10.3
     - 6,631
     - 0.10%
     - 15.10
     - 156.4, 65.1, 33.8
   * - U, V
     - margins 160, 70, 35 and 175, 80, 40, later repairs also give slack
       away
     - +15.3, +8.8
     - 6,577, 6,534
     - 0.05%, 0.09%
     - 14.84, 14.64
     - 194.4 and 209.5 at placement
   * - r07-Y1
     - gate latencies only, only placement gives slack away, margins 80,
       45, 30
     - +14.6
     - 6,644
     - 0.06%
     - 15.11
     - 197.3, 87.8, 17.0
   * - r07a
     - margins 170, 80, 40
     - +32.7
     - 6,559
     - 0.00%
     - 14.75
     - 147.9, 69.7, 2.1, confirmed
   * - r07b
     - gate latencies from r07a, margins 160, 80, 35
     - +50.6
     - 6,580
     - 0.00%
     - 14.79
     - 189.3, 86.7, 11.7, failed
   * - 8a5f693
     - margins 200, 95, 35
     - +37.9
     - 6,584
     - 0.00%
     - 14.90
     - 138.2, 55.4, 6.2, confirmed; sign-off's RTL check failed

The latency of every register from r06's tree (S2), or from a trial with
the same netlist (S3, 163.6 ps at placement), did not lower the largest
drops beyond the spread between layouts, so placement keeps the gates'
latencies only. The power recovery of ``repair_timing -recover_power`` took
back every move it tried at placement and changed nothing. A first build of
r07 at commit 8a5f693 passed every sign-off check but ``rtl``: sign-off's RTL
reader took the gated arrays, whose elements have clocks of their own, for
memories it cannot map, so the arrays became packed vectors (704a5de). That
build, r07c, fell 207.7 ps below placement at one scan input against the
margin of 200 ps, so ``make signoff`` stopped at the stage margins check, and
the placement margin became 220 ps (dd25bd8), on which r07 was built.

Stage margins and layer RC
--------------------------

``make check-stage-margins`` confirmed all three margins on r07: the largest
drops below placement, tree and global route were 171.6, 75.4 and 9.0 ps
against 220, 95 and 35 (stage margins record). At the clock gates the
placement estimate is -0.3 ps off on average and +24.1 ps at worst, against
+139.8 and +183.6 ps on r06. ``make rc-correlation`` gave a mean per-net
error of +5.3% and 76 nets beyond -20%, the worst by 70.9%, so the layer RC
stays open; ``make route-compare`` put 52 of the 76 under pin access, 12
under layer drop and 9 under vias (layer RC record).

Hand-off views
--------------

``make views`` wrote the views of release 1.0's list under
``build/sbb/views/``, and ``make read-back`` read each once. The netlist
with supply pins, read in Yosys with the cells as black boxes from their
LEF, has 122,043 cells with 244,086 supply pins all on ``VDD`` or ``VSS``,
no signal pin on a supply, and, less 76,552 fill, decap and tap cells, the
same 45,491 cells, masters and signal nets as ``sbb.v``. The other views
read back as for r06, now with 45,491 cells and 48,397 nets in sta.

Models
------

``make model`` ran both Murphi models on this machine in 2 min 9 s: the
migration model explored 980,911 states and the pipeline model 9,689,018,
with no error and every cover hit. The models do not depend on the RTL, so
the clock gates of release 1.1 leave them as they were.

Equivalence and CI
------------------

CI's steps on the source of dd25bd8's RTL passed on a clean clone: the
bench, 100% line and branch coverage, 30 of 30 and 20 of 20 mutants, and the
proof of the placed netlist against the RTL.


Not checked
-----------

The sign-off's own notes stand: the DRC deck ran on 66 of the die's 330
windows and left the markers of rules that stock blocks break too unjudged;
LVS traces metal only; the SRAMs have typical timing views, so paths
through their pins, their power and the IR drop are estimates. The
per-register latency map and the route-layer hook were tried on trial
layouts only.
