==========================================
Seam bandwidth balancer: integration notes
==========================================

The balancer is correct only if the chip around it and the software that
drives it meet the conditions below. The block cannot check most of them, so a
violation shows up as data read from the wrong frame, a drain that never ends
or a lost transfer. The ports and registers are given in the SBB interface and
the rules behind them in the plan.

Fabric
------

* A completion means that the access has been performed at memory. A posted
  write must not be completed before it reaches memory, because the copy
  engine may move the range as soon as the last completion of the old
  generation has arrived.
* The fabric returns exactly one completion for every response, on the same
  port as the response, carrying the response's generation bit
  (``fab_rsp*_gen``), and never before the response.
* Responses have no ready. The fabric takes every response in the cycle in
  which ``fab_rsp*_valid`` is high.
* The fabric sends the access to the die and address of the response, not of
  the request.
* Nothing orders one port against the other. Ordering within a port is kept,
  since each port's responses leave in request order.

Copy engine
-----------

* The engine takes one command at a time. The balancer never issues a second
  command before the first one's done, and the engine returns exactly one
  ``cpy_done_valid`` for each accepted command, no earlier than the cycle in
  which it accepts the command. A done presented before that cycle is
  ignored.
* ``cpy_cmd_swap`` 1 exchanges the contents of the source frame (die and
  frame) and the destination frame. The done is returned only when both frames
  have been written at memory.
* ``cpy_done_error`` 1 means that neither frame changed. An engine that can
  fail part way must restore both frames before it reports the error.
* The balancer has no time-out on the copy. If no done has arrived COPY_WAIT
  cycles after it raised ``cpy_cmd_valid``, it raises COPY_LATE and the
  interrupt, and keeps both ranges draining until the done arrives. An engine
  that never answers therefore holds both ranges, and any request that reaches
  them, for good.
* The engine's own traffic never enters ``fab_req0`` or ``fab_req1``.

Clock controller
----------------

* ``clk_axi_en`` is high in every second ``clk`` cycle and low in the others,
  without exception, also while either reset is asserted. It arrives at most
  300 ps after the ``clk`` edge, counted from the mean clock arrival at the
  block's registers.
* The same enable gates the AXI interconnect's clock, so the interconnect and
  the balancer's ``axi_clk`` rise on the same ``clk`` edge. A register or reset
  between the controller's enable and the pin would shift ``axi_clk`` by a
  ``clk`` cycle and break every AXI handshake.
* In scan shift, ``clk`` runs at 100 MHz with ``scan_en`` at 1, and
  ``clk_axi_en`` is free. In functional operation ``scan_en`` is 0.

Resets
------

* ``rst_n`` is held low for at least 4 ``clk`` cycles and ``rst_axi_n`` for at
  least 4 ``axi_clk`` cycles (8 ``clk`` cycles). Either may be asserted and
  released at any time, alone or together.
* ``rst_axi_n`` is asserted whenever the AXI master or interconnect that drives
  this slave is reset, so that no master waits for a response that an AXI
  reset has dropped.

Window privacy
--------------

* The window belongs to this balancer alone. Its ranges are reached only
  through this block's fabric ports, never through another path to memory.
* The two balancers of the chip have disjoint windows and disjoint frame
  pools. The other die's balancer can then neither send a request into one of
  this window's ranges around its drain nor have one of this block's frames
  copied.
* Copy-engine traffic never enters ``fab_req``, so a copy is never drained or
  held behind itself.

Outline and pins
----------------

The block comes in two outlines with the same function, pins, pin sides and
pin order, timing and power figures of their own, and the views of each in
its own build folder.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Die area (um2)
     - Views
   * - standard
     - 218.97 x 147.42
     - 32,280.6
     - ``build/sbb/views/``
   * - compact
     - 199.962 x 135.00
     - 26,994.9
     - ``build/sbb_compact/views/``

The core lies 2.16 um inside each edge. The block is placed in orientation
R0 or MX on the chip's 0.054 um by 0.27 um placement grid, so that its rows
and M1 to M7 tracks stay on the chip's. Signal pins are at least 0.8 um from
their neighbour on the same layer. Each edge carries its pins in the same
order on both outlines (dictionary order of their names, west to east and
south to north, with the scan ports of chain k at the k-th sixteenth of the
west edge). Occupancy pins alternate between M5 and M7, 0.432 um apart along
the edge and at least 0.83 um apart on each layer (M7 pins take the
nearest M7 track).

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 10 19 19

   * - Edge
     - Interface
     - Pins
     - Layer
     - Standard (um)
     - Compact (um)
   * - north
     - port 0 fabric: ``fab_req0_*``, ``fab_rsp0_*``, ``fab_cpl0_*``
     - 107
     - M5
     - x 5.0 to 106.7
     - x 2.7 to 99.4
   * - north
     - port 1 fabric: ``fab_req1_*``, ``fab_rsp1_*``, ``fab_cpl1_*``
     - 107
     - M5
     - x 112.3 to 214.0
     - x 100.6 to 197.2
   * - south
     - occupancy, ``occ_level`` of channels 0 to 31
     - 256
     - M5, M7
     - x 2.7 to 113.6
     - x 2.4 to 112.6
   * - east
     - copy engine, ``cpy_cmd_*``, ``cpy_done_*``
     - 29
     - M4
     - y 2.6 to 25.4
     - y 2.6 to 25.4
   * - east
     - seam throttle, ``seam_inj_*``, ``seam_throttle``
     - 56
     - M4
     - y 26.2 to 71.1
     - y 26.2 to 71.1
   * - west
     - AXI4-Lite, ``axi_*``
     - 120
     - M4
     - y 5.9 to 134.7
     - y 3.5 to 125.1
   * - west
     - ``clk``, ``clk_axi_en``, ``irq``, ``rst_axi_n``, ``rst_n``
     - 5
     - M4
     - y 136.4 to 140.7
     - y 126.7 to 130.8
   * - west
     - scan, ``scan_in``, ``scan_out``, ``scan_en``
     - 33
     - M4
     - y 7.6 to 141.6
     - y 5.1 to 131.6

The spans are those of layouts S7 (standard) and K8 (compact) of record
r19, as ``scripts/pin_table.py`` gives them from a layout's DEF. Against
release 1.5 the standard outline's occupancy pins lie 0.896 to 0.912 um
further west for channels 0 to 15 and 2.624 to 2.640 um for channels 16 to
31, and against release 2.0 the derivative's pins of channels 16 to 31 lie
0.192 um further west, while no other signal pin of the three
configurations moved.

The LEF obstructs M1 to M9 over the whole outline, so the chip routes no
signal across the block: signals and clocks inside use M1 to M7, and M8 and
M9 carry the block's supply mesh. A chip wire reaches a pin from outside the
outline on the pin's own layer.

The 8 GB window derivative has outline, pins and figures of its own
(section "8 GB window derivative").

Power
-----

``VDD`` and ``VSS`` are pins on every M8 and M9 strap of the block's mesh:
1.6 um straps on a 10.8 um pitch, a pair of VDD and VSS straps in each pitch,
and half that pitch over the SRAMs. M8 runs horizontally and M9 vertically.
The chip connects its grid on M9, or on M8 where its own straps run that way.

The IR-drop check feeds each rail at bump sites on a 50 um pitch over the
block, VSS offset from VDD by half a pitch both ways, each site modelled as
the points on the M9 straps under a 16 um pad (``[power]`` in
``signoff/sbb_1g25.toml`` and ``signoff/sbb_compact.toml``, written by
``make power-sources`` from each outline's routed grid). The chip must put a
bump of each rail at those sites, or feed the M9 straps at least as densely.
The compact outline has 8 sites of each rail against the standard's 12. The
8 GB window derivative has 15 (5 by 3) in ``signoff/sbb_8gb.toml``, written
the same way from its routed grid, and its mesh has the same pitches, half
the mesh pitch over every macro column.

The block's static drop from those points at the workload at 0.800 ns is
1.93% (13.5 mV) in the standard outline and 2.20% (15.4 mV) in the compact
one, on the worse rail (``VSS`` in both), as sign-off gives them on layouts
S7 and K8 (runs, record r19). The limit is 3% of 0.63 V on each rail,
18.9 mV, and the drops of the levels add, so the chip's grid and bumps above
these points must stay within 5.4 mV in the standard outline and 3.5 mV in
the compact one. The SRAMs' current comes from their Liberty views alone, so
the block's figures are estimates.

Clocks at the boundary
----------------------

``clk`` enters on the west edge and drives one tree. ``axi_clk`` is made
inside the block by the AXI clock gate, which passes every second ``clk``
pulse while ``clk_axi_en`` is high, so ``axi_clk`` rises with every second
rising edge of ``clk``, in phase with it, and is high for half a ``clk``
period. The AXI ports are timed against ``axi_clk`` at the gate's output.
The chip's AXI interconnect must be clocked by a gate that the same
``clk_axi_en`` opens, on the same ``clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree from the ``clk`` pin, layouts S7 and K8
     - standard SS
     - standard FF
     - compact SS
     - compact FF
   * - mean arrival at the registers (sign-off's port budget reference)
     - 385.6 ps
     - 226.3 ps
     - 368.9 ps
     - 215.2 ps
   * - ``axi_clk`` mean arrival at the AXI registers
     - 373.2 ps
     - 221.5 ps
     - 376.2 ps
     - 223.9 ps
   * - largest insertion delay to a register
     - 436.5 ps
     - 257.6 ps
     - 429.5 ps
     - 252.3 ps
   * - skew over every register sink
     - 46.6 ps
     - 29.5 ps
     - 45.9 ps
     - 35.0 ps

The figures are those of layouts S7 in the standard outline and K8 in the
compact one at 0.800 ns (runs, record r19). The two means are the clock
arrivals at the port registers in the read-back of each layout's views, and
the largest insertion delay and the skew come from the project's skew
check. The port budgets count from the mean clock arrival at the block's
registers, so the chip's tree must deliver ``clk`` to the block's pin that
much earlier than to its own registers that exchange data with the block,
that is, balance the block as a sink with the latency of the table for the
outline that it places. The AXI interconnect's gated clock must be balanced
the same way to ``axi_clk``. With the ``clk`` pin near the north end of the
west edge, the mean arrival at SS is 385.6 ps in the standard outline and
368.9 ps in the compact one.

Timing views
------------

``make views`` writes the Liberty views ``sbb_slow.lib`` (SS, 0.63 V,
100 C) and ``sbb_fast.lib`` (FF), each in a session with that corner alone,
from the routed layout with its extraction and from the functional
constraints less their driving cells. They carry the constraints' 5%
on-chip-variation derate (10% on the SRAMs), 30 ps of setup and 8 ps of hold
uncertainty, and the port budgets of the plan: 400 ps outside on the fabric
ports and ``irq``, 550 ps on ``occ_level``, 500 ps on the seam and
copy-engine ports, 900 ps on AXI against ``axi_clk``, 300 ps on
``clk_axi_en`` and 500 ps on the scan ports in ``func``. Each mode's
constraints are also written out resolved against the routed tree
(``sbb_func.sdc``, ``sbb_shift.sdc``).

The SRAMs have typical-only timing views. Every arc and check that runs
through an SRAM pin is therefore an estimate at every corner, and so are the
block's hold figures into the SRAM write data pins. The platform's
extraction rules have one corner, so ``sbb_slow.spef`` and
``sbb_fast.spef`` are the same OpenRCX extraction.

8 GB window derivative
----------------------

The derivative (``sbb_8gb``) has the function of the 4 GB block over an
8 GB window, with 256x256 count banks, and its views in
``build/sbb_8gb/views/``. Its outline is fixed at the derivative's RTL
freeze: die 279.018 by 187.38 um (52,282.4 um2), core 274.698 by 183.06 um,
2.16 um inside each edge. The views and every figure of this section are
those of layout D7, built by ``make OUTLINE=8gb views`` and read back by
``make OUTLINE=8gb read-back`` (runs, record r19).
``make OUTLINE=8gb read-back-figures`` gives them again from a new layout.

Pins
~~~~

The derivative has 715 signal pins against the 4 GB block's 713, and its LEF
717 pins with ``VDD`` and ``VSS``. The copy engine's frame fields are one
bit wider, which adds ``cpy_cmd_src_frame[11]`` and ``cpy_cmd_dst_frame[11]``.
Every other pin has the name, direction, edge and layer that it has on the
4 GB block, and each edge carries its pins in the same order. ``clk`` moves
to the middle of the west edge, while ``clk_axi_en``, ``irq``,
``rst_axi_n`` and ``rst_n`` stay at its north end. The occupancy pins are
split on either side of the count banks.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 12 26

   * - Edge
     - Interface
     - Pins
     - Layer
     - Span (um)
   * - north
     - port 0 fabric
     - 107
     - M5
     - x 4.7 to 137.0
   * - north
     - port 1 fabric
     - 107
     - M5
     - x 142.0 to 274.3
   * - south
     - occupancy, channels 0 to 15
     - 128
     - M5, M7
     - x 2.4 to 57.3
   * - south
     - occupancy, channels 16 to 31
     - 128
     - M5, M7
     - x 201.7 to 274.8
   * - east
     - copy engine
     - 31
     - M4
     - y 2.6 to 27.0
   * - east
     - seam throttle
     - 56
     - M4
     - y 27.9 to 72.7
   * - west
     - AXI4-Lite
     - 120
     - M4
     - y 3.3 to 177.2
   * - west
     - ``clk``
     - 1
     - M4
     - y 94.3
   * - west
     - ``clk_axi_en``, ``irq``, ``rst_axi_n``, ``rst_n``
     - 4
     - M4
     - y 178.4 to 183.0
   * - west
     - scan
     - 33
     - M4
     - y 5.6 to 184.1

The GDS carries a label for each of the 717 LEF pins, and its outline is the
LEF's. The Liberty views link in a top at both corners with 715 pins and
1,891 timing arcs.

Clock at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the registers' mean clock arrival, as on the
4 GB block. The table gives the arrival at the registers that take each
interface's inputs or drive its outputs, midway between early and late,
from the hand-off netlist with its SPEF and ``sbb_func.sdc``
(``make OUTLINE=8gb port-latency``). The last column of each corner is the
interface's mean against the registers' mean of its clock. ``axi_clk``
counts from its own registers' mean, and ``clk_axi_en`` is taken by the AXI
clock gate itself.

.. list-table::
   :header-rows: 1
   :widths: 22 7 19 10 19 10

   * - Registers
     - Count
     - SS min / mean / max (ps)
     - SS from mean (ps)
     - FF min / mean / max (ps)
     - FF from mean (ps)
   * - every ``clk`` register
     - 12,202
     - 394.6 (mean)
     -
     - 238.2 (mean)
     -
   * - every ``axi_clk`` register
     - 111
     - 387.4 (mean)
     -
     - 237.6 (mean)
     -
   * - fabric inputs
     - 108
     - 378.5 / 391.6 / 413.4
     - -3.0
     - 228.6 / 240.4 / 253.5
     - +2.2
   * - fabric outputs
     - 109
     - 379.8 / 389.9 / 404.1
     - -4.7
     - 230.1 / 237.7 / 253.3
     - -0.5
   * - occupancy inputs
     - 256
     - 380.9 / 386.1 / 390.3
     - -8.5
     - 224.2 / 232.7 / 241.3
     - -5.5
   * - seam inputs
     - 24
     - 404.1 / 405.2 / 405.9
     - +10.6
     - 250.5 / 251.3 / 252.0
     - +13.1
   * - seam outputs
     - 32
     - 385.9 / 388.0 / 390.4
     - -6.6
     - 233.5 / 236.5 / 239.3
     - -1.7
   * - copy-engine inputs
     - 3
     - 395.9 / 396.9 / 398.3
     - +2.2
     - 240.0 / 241.0 / 242.2
     - +2.8
   * - copy-engine outputs
     - 27
     - 391.8 / 393.1 / 396.4
     - -1.5
     - 236.6 / 237.8 / 240.7
     - -0.4
   * - AXI inputs
     - 72
     - 378.4 / 388.2 / 393.1
     - +0.8
     - 232.7 / 238.3 / 241.1
     - +0.7
   * - AXI outputs
     - 41
     - 384.5 / 385.9 / 390.1
     - -1.5
     - 235.3 / 236.4 / 239.9
     - -1.3
   * - ``clk_axi_en`` (AXI clock gate)
     - 1
     - 192.5
     - -202.2
     - 119.8
     - -118.4
   * - ``irq`` output
     - 1
     - 401.2
     - +6.6
     - 247.2
     - +8.9

The chip balances the derivative as a sink with the registers' mean of the
table, 394.6 ps at SS and 238.2 ps at FF, which at SS is 9.0 ps later than
the standard outline's layout S7. Of the interfaces' means, the seam
inputs' is the latest, 10.6 ps after the registers' mean at SS, and the
occupancy inputs' the earliest, 8.5 ps before it. Sign-off times the port
paths with these arrivals, so its port slack already holds them.

Power and IR drop
~~~~~~~~~~~~~~~~~

On the workload at TT the derivative draws 97.72 mW, as sign-off gives it on
layout D7 with the SRAMs at their stated power (runs, record r19).
Sign-off does not split that figure. The project's power check on the same
workload window gives 57.33 mW, of which 27.38 mW is standard cells
(6.93 mW in the clock tree, 14.24 mW in the registers, 6.21 mW in the
logic) and 29.95 mW is the ten SRAMs from their Liberty views alone
(``make OUTLINE=8gb check-idle-power power-breakdown``). The gap between
the two totals lies in how the SRAMs' power is taken and was not traced.

The static drop from the 15 bump sites of each rail (section "Power") is
18.7 mV (2.68%) on ``VDD`` and 15.7 mV (2.24%) on ``VSS`` against the 3%
limit, as sign-off gives them on D7. The chip's grid and bumps above those
sites therefore have 0.32% of the supply on ``VDD`` and 0.76% on ``VSS``,
about 2.3 mV and 5.3 mV at the 0.70 V to which the record's percentages
refer. The ``VDD`` drop peaks over port 1's count banks, which have no
``VDD`` bump site over their own mesh while port 0's have one, as finding
J4 of record r18 traced it; a chip that places its bumps otherwise changes
both figures. Both figures are estimates for the reason given for the 4 GB
block.

Test
----

The block has 16 scan chains, 9,840 flip-flops in all, from ``scan_in[i]``
to ``scan_out[i]`` on the west edge. They are stitched by place, so their
lengths differ between layouts: 610 to 623 flip-flops on S7 and 611 to 623
on K8 (floorplan check, record r19). The chip shifts them with ``clk`` at
100 MHz and ``scan_en`` at 1, in which every clock gate is open and
``clk_axi_en`` is free. The scan flip-flops have only an inverted output, so
a chain may invert its data; the scan shift check lists the polarity of
each chain. In functional operation the chip holds ``scan_en`` at 0 from
power-up, and the functional constraints time the block with it at 0.

Software
--------

Enable
~~~~~~

1. While STATUS.RUN is 0, write WINDOW, DIE, POOL_NEAR, POOL_FAR and the
   other settings (EPOCH, HYSTERESIS, thresholds, RATE and BURST).
2. Write TABLE_CMD with op 2 and poll STATUS.TABLE_BUSY until it reads 0. Any
   entry that differs from the initial layout is then written with TABLE_CMD
   op 1.
3. Place the window's data in the frames that the tables name: range r in near
   frame ``near_base + r`` for ``r < near_count`` and in far frame
   ``far_base + r - near_count`` otherwise.
4. Set CTRL.ENABLE only when the fabric owes no completion for any response
   that the balancer gave before. A completion owed from before would be
   counted against the new traffic and end a drain too early.

Stop
~~~~

Clearing CTRL.ENABLE is a stop request. Ready drops, a swap in progress
finishes (drain, copy and flip), the hold queues replay and the in-flight
counts keep counting until then. Software polls STATUS.RUN until it reads 0
before it writes a locked register or starts an initialisation. The tables
stay consistent with the window's contents after a stop, so the balancer can
be enabled again from step 4 once the fabric owes no completion.

After a core reset
~~~~~~~~~~~~~~~~~~

A core reset can cut a swap between the copy and the flip, so the remap table
may name the wrong frame for the hot and cold ranges, and the copy engine may
still be working on a command that the balancer no longer awaits. A core reset
therefore invalidates the window's contents. Before setting ENABLE again,
software:

1. waits until the copy engine is idle with no done pending, so that a late
   done cannot be taken for the next swap's;
2. reinitialises the tables (step 2 of "Enable") and reloads the window's data
   (step 3);
3. sets ENABLE under the condition of step 4.

An AXI reset alone needs none of this. The balancer keeps running, and any
transaction that the master had outstanding is lost and is issued again.

Interrupt
~~~~~~~~~

``irq`` is a level. Software clears
a STATUS bit by writing 1 to it. A bit that the hardware sets again in the same
cycle stays set, so the handler reads STATUS again after clearing it.
