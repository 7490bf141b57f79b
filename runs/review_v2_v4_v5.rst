===========================================
Review findings V2, V4 and V5 on layout r07
===========================================

Three findings of the design review of release 1.1 are settled by runs on
layout r07, the release build of commit dd25bd8 (record r07). Every run below
read that build as it stands, and no layout stage was rebuilt. Each finding
has a make target that repeats its run on a later layout.

.. list-table::
   :header-rows: 1

   * - Finding
     - Target
     - Output
   * - V4, power over a drain
     - ``make power-drain``, then ``make power-breakdown POWER_WINDOW=drain``
     - ``build/checks/power_drain.log``, ``build/checks/power_breakdown_drain/``
   * - V5, final report against OpenRCX
     - ``make path-compare``
     - ``build/checks/path_compare.log``, ``build/checks/path_compare/*.csv``
   * - V2, further DRC draws
     - ``make drc-seeds DRC_SEEDS="2 3 4"``
     - ``build/drc_seed_N/report.json``, ``build/checks/drc_draws.log``

Standard-cell power over a drain (V4)
-------------------------------------

The workload window (4,137 to 8,137 ns of the workload run) never writes the
hold queues. Their entries took 1.52 mW on r06, release 1.1 gave each entry a
clock gate, and the saving was measured with the queues idle. The bench's
``holdfull`` test, in its phase "hold queue full", sends back-to-back requests
on both ports to the two ranges of a swap. Each port then holds 17 requests
during the drain, its 16 queue entries and stage 0, and replays them after the
swap. The bench's own notes of the run say so: ``round 0: port 0 held 17
requests during the drain`` and the same for port 1.

``make power-drain`` (``scripts/drain_power.py``) runs that test on the
routed netlist, ``+test=holdfull +seed=4`` as the bench's list of runs gives
it. The test prints no window, so the dump wrapper watches the bench. The
window opens one edge ahead of the first request that either port holds in
round 0 and closes one edge after both ports have answered a request that was
not held. The rest follows the workload figure. The simulator runs twice to
find and then dump exactly the window, OpenROAD extracts the routed layout
with OpenRCX, reads the dump and reports power at the typical corner, and the
macros are taken off. The pushes and replays are counted in the dump from the
queues' own registers, since the tail pointer's low bit toggles on every push
and the one-hot head pointer moves on every replay.

.. list-table::
   :header-rows: 1

   * - Window (layout r07)
     - Cycles
     - Pushes, port 0 and 1
     - Replays, port 0 and 1
     - Standard-cell power (mW)
   * - workload, 4,137 to 8,137 ns of ``workload``
     - 4,000
     - 0, 0
     - 0, 0
     - 14.852
   * - drain, 13,374 to 13,725 ns of ``holdfull +seed=4``
     - 351
     - 17, 17
     - 17, 17
     - 4.834

The drain window covers the held requests of round 0, the old completions
that the drain waits for, the copy (command at cycle 13,624) and the replay.
Power in the drain, from ``make power-drain`` and
``make power-breakdown POWER_WINDOW=drain``::

    drain: 22.189 mW in all, 17.354 mW in macros, 4.834 mW in standard cells
    351 cycles of clk (1 ns), 180484 pins annotated (100.0%)

.. list-table::
   :header-rows: 1

   * - Class
     - Workload (mW)
     - Drain (mW)
   * - clock
     - 3.523
     - 1.757
   * - sequential
     - 8.592
     - 2.933
   * - combinational
     - 2.736
     - 0.144
   * - standard cells
     - 14.852
     - 4.834

The drain draws a third of the workload's standard-cell power, because both
ports stall while their queues are full and the test drives no occupancy or
injection traffic. The hold queues' own cells (825 registers, 16 clock
gates and about 100 other cells a port) take less in the drain than in the
workload:

.. list-table::
   :header-rows: 1

   * - Cells
     - Workload (mW)
     - Drain (mW)
   * - ``u_port0.u_hold_queue``, all cells
     - 0.199
     - 0.056
   * - ``u_port1.u_hold_queue``, all cells
     - 0.208
     - 0.059
   * - ``u_port0.u_hold_queue.entry_addr`` (768 bits)
     - 0.148
     - 0.010
   * - ``u_port1.u_hold_queue.entry_addr`` (768 bits)
     - 0.155
     - 0.011

In the workload the entries' clocks are stopped, and their power is almost all
that of their data pins, which follow the port's stage-0 address (each bit of
``s0_addr`` changes in 39% of cycles). In the drain the ports stall,
``s0_addr`` changes in 1.5% of cycles, and the 17 pushes a port open each
entry's gate about once. Written as in this drain, the queues take less than
in the workload, so the workload figure does not understate their share.

Not checked: the same window on layout r06, which has no gates, was not run,
since r06 would have to be built again, so the gates' saving within a drain is
not measured. The queue entries have no reset and are unknown in the
simulation until their first push, so the dump shows only 8 and 10 changes
between 0 and 1 of ``entry_addr`` bits in the window. The switching of the
entries' outputs, which drive only the head multiplexer, is undercounted by
that. The figure covers one drain of one seed.

Final report against OpenRCX (V5)
---------------------------------

The final report of the flow times the layout on the router's own
extraction, the SPEF of the final stage (``build/sbb/final/sbb.spef``).
Sign-off and the ECO time it on OpenRCX's extraction. On r07 the final
report gives 74.98 ps of setup slack and sign-off 83.6 ps.

``make path-compare`` (``scripts/path_compare.py``) takes the worst setup path
at the slow corner on the final report's SPEF, holds the same pins and edges
on a fresh OpenRCX extraction made by ``scripts/openrcx.tcl``, and times both
in one OpenROAD session each, with the committed ``constraints/func.sdc``. The
path is that of sign-off, ``u_throttle.rate_q[2][0]`` to
``u_throttle.bucket[18][10]``, 22 cells on the data path, all LVT:

.. list-table::
   :header-rows: 1

   * - Part of the path (ps)
     - Final report's SPEF
     - OpenRCX
     - Difference
   * - launch clock, cells
     - 291.09
     - 291.29
     - -0.20
   * - launch clock, wires
     - 37.54
     - 40.17
     - -2.63
   * - data path, cells
     - 836.50
     - 828.54
     - +7.96
   * - data path, wires
     - 7.12
     - 7.18
     - -0.06
   * - capture clock, cells and wires
     - 281.49
     - 284.24
     - -2.75
   * - clock reconvergence pessimism
     - 38.41
     - 38.87
     - -0.45
   * - slack
     - 75.34
     - 83.63
     - -8.29

The OpenRCX column gives sign-off's 83.6 ps. The flow's own SDC, which the
final report reads, costs another 0.36 ps (74.98 ps).

Every cell of the data path is slower on the router's extraction, by 0.14 ps
(``u_throttle._13551_``) to 0.65 ps (``u_throttle._17830_``), with loads up
to 3.5% higher and slews to match. Its 22 nets carry 5 to 26% more wire
capacitance than on OpenRCX, and 19 of them carry none of it as coupling,
where OpenRCX puts 7 to 68% of their capacitance on neighbours. Over the
whole layout the router's extraction gives the median net 17% more
capacitance than OpenRCX (55.9 against 51.1 pF in all). Resistance is 0.5
to 4% lower on every net of the path, and both count the cuts (a single V1
cut reads 17.2 ohm in OpenRCX and 17.15 ohm in the router's SPEF).

.. list-table::
   :header-rows: 1

   * - Net (fF, ohm)
     - C, router
     - C, OpenRCX
     - Coupling, OpenRCX
     - R, router
     - R, OpenRCX
   * - ``u_throttle._04857_``
     - 0.264
     - 0.238
     - 0.161
     - 140.9
     - 144.4
   * - ``net3807`` (``rebuffer3823``, fanout 16)
     - 3.404
     - 3.077
     - 1.185
     - 1287.0
     - 1314.6
   * - ``u_throttle._09485_`` (fanout 15)
     - 3.226
     - 2.987
     - 1.434
     - 1255.7
     - 1281.9
   * - ``clknet_0_clk``
     - 10.130
     - 11.005
     - 3.143
     - 1201.9
     - 1208.0

The clock tree goes the other way. Two long nets of its trunk,
``clknet_0_clk`` and ``clknet_leaf_1_clk``, have 8% and 1.5% less capacitance
on the router's extraction and are cut into more segments (27 against 8 and 77
against 39 resistors), so the wires into ``clkbuf_1_0__f_clk`` and
``clkbuf_leaf_5_clk`` are 1.0 to 1.3 ps shorter. Launch and capture share
them, so they cancel in the slack but for 0.45 ps of pessimism removal.

The cause is the extraction used. The router's extraction puts more
capacitance on the short signal nets of the data path than OpenRCX, about 0.36
ps a stage on this path, and the final report reads it. A stale parasitic is
ruled out, because the final stage extracts the layout after the ECO and both
sessions read the same DEF with the same cells. Via resistance is in both
extractions, and both sessions read the slow corner. The ECO gives every SLVT
cell with over 25 ps of slack on OpenRCX back to LVT (all 5,591 on r07), so
the paths that end up worst are chains of LVT cells on short nets like this
one, where the extra capacitance adds up stage by stage. On r07 the two differ
by 8.3 ps on the worst path. The trial layouts of record r07, where the
difference reached 40 ps, are not kept and were not timed again, so this
record does not show that the same cause accounts for all of it.

DRC on further draws (V2)
-------------------------

Release 1.1 frees the kit's smallest sizes (``*xp*``). Sign-off's DRC checks
a die of over 36 windows of 10 um on a fifth of them, drawn by its seed and
weighted towards windows with more signal wires, and the release run (seed 0)
judged 66 of r07's 330 windows. ``make drc-seeds`` runs
``signoff run signoff/sbb.toml --only drc --seed N --out build/drc_seed_N``
for each seed, one run at a time at ``-j 4``, then
``scripts/drc_draws.py`` reads each run's ``report.json`` and finds the
window of each cut that the run checked. A cut is placed in a window by its
cell-sized shapes, and every marker that the run kept touches one of the
windows so found. The runs below are on r07 as built. Each seed first ran
on its own with the same command, and ``make drc-seeds DRC_SEEDS="2 3 4"``
then drew the same windows with the same results and marker counts, in 456
to 474 s a run.

.. list-table::
   :header-rows: 1

   * - Run on r07
     - Windows
     - New windows
     - Windows so far
     - Result
     - Judged markers
     - Stock markers (rules)
     - Time (s)
   * - release sign-off, seed 0
     - 66 of 330
     - 66
     - 66
     - pass
     - 0
     - 44,520 (12)
     - 351
   * - ``--seed 2``
     - 66 of 330
     - 41
     - 107
     - pass
     - 0
     - 48,226 (12)
     - 476
   * - ``--seed 3``
     - 66 of 330
     - 26
     - 133
     - pass
     - 0
     - 47,028 (13)
     - 477
   * - ``--seed 4``
     - 66 of 330
     - 14
     - 147
     - pass
     - 0
     - 46,714 (12)
     - 467

Every run passed with no marker in a judged rule, and in each the GDS held
every wire, via and cell of the database. The stock rules' markers are
counted and not judged, as in the release run. Seed 3's windows add a
thirteenth stock rule, ``V1.S.4``, with four markers, one on each flip-flop
of the two reset synchronizers (``DFFHQNx1`` and ``DFFHQNx2``, none of the
``*xp*`` sizes). The report of seed 2 reads::

    PASS  drc          3 of 3 items passed, 476 s
    the deck ran on 66 of the die's 330 windows; --seed draws others
    48226 markers lie in 12 rules that stock blocks break too, and are not judged

The four draws together checked 147 of the 330 windows. Each new draw added
fewer new windows (41, 26, 14), since the draw favours the same densely wired
windows. The map gives the number of draws that took each window, with the
die's top row first::

      14 .....111.141211.......
      13 .1..222.21331323......
      12 ..1..12...1....22.....
      11 ......3...............
      10 ......11..1...........
       9 ......2...12...1......
       8 ......2.1.11...1......
       7 ......1....1..12......
       6 2211..2..1.....1...1..
       5 11331.1...2....2......
       4 .1213.12..13.1.3.11.2.
       3 22122222222224242.2232
       2 121.1331.2311332322432
       1 113.222224212113231221
       0 .....111..12..2221.212

Not checked: 183 windows that no draw reached. 87 of them lie at least half
over the ten SRAMs (46.7 to 189.1 um in x, 43.2 to 128.4 um in y), which are
black boxes with few signal wires above them, and most of the others lie in
the upper left and right parts of the die (columns 0 to 4 and 19 to 21 of the
map, from row 7 up). Seed 1 was not drawn. The stock rules' markers were not
sorted by cell, apart from the four of ``V1.S.4``, so whether the ``*xp*``
sizes add to them is not shown.
