=================================
Seam bandwidth balancer: the plan
=================================

The seam bandwidth balancer (SBB) sits beside the seam port of each compute die
of a split-die GPU, so the chip carries two of them. It remaps fabric requests
that fall in a 4 GB migratable window, moves hot 2 MB ranges from far to near
memory once an epoch, smooths the queue occupancy of 32 memory channels and
throttles cross-die injection by class. It is built in ASAP7 and timed at
1.25 GHz (0.800 ns) at SS, 0.63 V, 100 C with OCV, with hold checked at FF as
well.

The block is one flat level named ``sbb`` with top module ``sbb``. Every unit
shares either the request pipeline or the macros, so a partition would cut the
busiest nets. Because the block is flat, its own timing is its flat timing and
no separate flat analysis across levels is needed. This document is the
specification of release 1.5, which is revision 1.2 of the block (ID
0x5BB0_0101) at the 1.25 GHz speed grade in two outlines, the standard one
of release 1.3 and a compact one (section "Compact outline"), with the
throttle's thresholds behind a clock gate (section "Clock gates"). The
1.0 GHz release 1.2 is built from commit 711a789, release 1.3 from 517f8c0,
release 1.4 from 5cf3fdb and release 1.5 from 60f9b71. The ports and registers are given in the SBB interface,
and the conditions on the rest of the chip and on software in the SBB
integration notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Request port (two)
     - ``sbb_port``
     - input register, window and range decode, drain check, hold decision,
       generation tag and in-flight counts, sampling, response composition
   * - Hold queue (two)
     - ``sbb_hold_queue``
     - ``HOLD_DEPTH`` entries of address and class, in order, and a register
       holding the head entry
   * - Remap table
     - ``sbb_remap_table``
     - replica A (banks 0 and 1) for port 0, replica B (banks 2 and 3) for
       port 1, bank registers, row access for maintenance
   * - Access counter
     - ``sbb_access_counter``
     - sampled read-modify-write of one port's count banks
   * - Migration controller
     - ``sbb_migration``
     - epoch timer, ranking scan, drain, copy command and its port
       registers, flip, owner map, table initialisation and indirect table
       access
   * - Occupancy filters
     - ``sbb_occ_filter``
     - 32 second-order integrate-and-decimate channels in two groups of 16,
       with their summary levels
   * - Throttle
     - ``sbb_throttle``
     - 32 token buckets, 4 classes on each of 8 seam ports
   * - AXI slave and registers
     - ``sbb_axi_slave``, ``sbb_regs``
     - AXI4-Lite protocol in ``axi_clk``, register file in ``clk``
   * - Clocks and resets
     - ``sbb_clock_reset``
     - AXI clock gate, unit clock gates, reset synchronizers and the core
       reset register
   * - Wrappers
     - ``sbb_sram_256x64``, ``sbb_sram_256x128``, ``sbb_clock_gate``,
       ``sbb_sync``
     - the only modules that name kit cells or macros

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``clk``
     - port ``clk``
     - 0.800 ns in ``func``, 10.0 ns in ``shift``
     - every unit but the AXI slave
   * - ``axi_clk``
     - output of the AXI clock gate, ``clk`` gated by ``clk_axi_en``
     - 1.600 ns, defined in ``func`` only
     - the AXI slave

The SoC clock controller drives ``clk_axi_en`` high in every second ``clk``
cycle and gates the AXI interconnect's clock with the same enable, so both
sides of the AXI port rise on the same ``clk`` edge. The pin goes straight to
the enable of the AXI clock gate, whose latch retimes it. That path has no
register and no reset, so a core reset never stops or shifts ``axi_clk``.
Paths between ``clk`` and ``axi_clk`` are synchronous and are timed over one
``clk`` period.

The modes are ``func`` and ``shift``. In ``shift`` the pin ``scan_en`` is 1,
every clock gate passes every edge through its test enable, ``clk`` runs at
100 MHz and ``axi_clk`` is not defined.

Clock gates
~~~~~~~~~~~

Every clock other than ``clk`` is a gated copy made by an ``sbb_clock_gate``,
a latch-based gate: an enable computed in cycle n lets through the edge that
ends cycle n. A gate's enable must be high in every cycle after which a
register or SRAM on its branch changes state or samples anything. An enable
may be high more often than that, but never less. Apart from the AXI gate,
every enable is computed from registers and registered inputs, never straight
from an input pin, and is forced high while the unit's synchronized reset is
asserted, so gated registers reset like the others.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Gate
     - Branch
     - Enable (any of)
   * - AXI
     - AXI slave
     - the pin ``clk_axi_en``
   * - port 0, port 1
     - S1 to S4, hold queue, the port's remap replica and bank registers
     - S0 holds a request, S1 to S4 hold a valid lookup, the hold queue is not
       empty, ``slot_request`` or ``slot_grant`` is high, core reset
   * - near filters, far filters
     - integrators, comb pipeline, levels and sum of one group of 16 channels
     - a registered input of the group is nonzero, the group is not idle,
       the group's registered clear is set, core reset
   * - throttle
     - buckets, throttle bits and their status copies, class registers
     - a bucket is below its burst, a registered injection is valid, a BURST
       value differs from its copy or did so in the cycle before, core reset
   * - counters
     - count banks and the two access counters
     - a sample is valid, either access counter holds a sample or a row
       operation in progress, the scan runs, a maintenance operation holds
       the bank slots, core reset
   * - migration
     - migration controller apart from its epoch timer, owner banks
     - the controller is not idle (a scan, a swap, a maintenance operation or
       a pending table command), the epoch timer expires, an epoch is
       pending, a table command is issued, an event pulse is sent, core reset
   * - register file
     - configuration and status registers
     - an access (``bus_req`` high with ``bus_ack`` low) and its decode and
       reply cycles, a hardware event pulse, the end of a table read, core
       reset

Three kinds of register bank are written far less often than their unit's
clock runs, and each sits behind a second gate below the unit's gate. Each entry of a hold queue has a gate whose enable is a push
into that entry, so an entry is clocked at most once in ``HOLD_DEPTH``
cycles and never while the queue is unused. Each channel's ``d2`` and
``level`` have a gate each, whose enable is that register's own write (once
in 32 cycles) or the group clear. The filters keep no ``d1`` (section
"Occupancy filters"), so there is no gate for it. The throttle's
precomputed thresholds (section "Throttle") have one gate, whose enable is
the core reset, ``burst_stale``, or a class's scaled rate differing from its
copy ``rate_q``. With that enable low a load would write what the thresholds
already hold, and in reset they load as before, so they need no reset
value. These 97 register gates take ``scan_en`` as their test enable like
the unit gates, and with the nine unit gates the block has 106 clock gates. In the workload run of release 1.0
the hold queues' entries drew 1.52 mW and the comb registers 1.95 mW of the
19.44 mW of standard-cell power, although the entries were never written
(runs, power record).

The following registers are on free-running branches, so no event is lost
while a branch is gated:

* in each port, the S0 input registers, the ``fab_req*_ready`` register,
  the completion registers, the in-flight counts and the copy of the hold
  queue's full flag (``full_seen``);
* in the filters, the ``occ_level`` register, the phase counter, and each
  group's zero detector, idle flag and registered clear;
* in the throttle, the injection registers (valid and class of each seam
  port) and the rate scale;
* the migration controller's epoch timer;
* in the register file, RUN and its quiet flag, HOLD_FULL and its enable,
  ``irq``, the handshake with the AXI slave, and the table command's valid,
  busy and read-pending flags;
* the reset synchronizers and the core reset registers.

In the idle case (no requests, all channel queues empty) only these
registers are clocked.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 48

   * - Pin
     - Domain
     - Synchronized reset
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - ``core_rst_n``, from the synchronizer through two registers
     - low for at least 4 ``clk`` cycles
   * - ``rst_axi_n``
     - ``axi_clk``
     - ``axi_rst_n``
     - low for at least 4 ``axi_clk`` cycles (8 ``clk`` cycles)

Both pins may be asserted and released at any time. Each is taken through a
plain two-stage synchronizer (``sbb_sync``) without asynchronous clear, so the
synchronizer output both asserts and releases two edges of its own clock after
the pin, always on a clock edge and never in the middle of a cycle. The core
synchronizer's output passes through two more ``clk`` registers to give
``core_rst_n``, which resets the core logic four ``clk`` edges after the pin.
The AXI slave takes the AND of the synchronizer's output and ``core_rst_n``
(``core_rst_sync_n``), retimes it onto ``axi_clk`` in a register of its own
and ANDs that register into ``axi_awready``, ``axi_wready`` and
``axi_arready``, so that they stay register-to-pin paths in ``axi_clk``.
Whatever the phase of ``axi_clk``, the retimed copy falls before
``core_rst_n`` does and rises only after it, so these readies are low in every
cycle in which the core logic is in reset. ``axi_rst_n`` resets the AXI slave,
is ANDed into its ready outputs and into BVALID and RVALID, and
keeps the register file from taking a new access from the slave while it is
asserted. ``fab_req*_ready`` is its register ANDed with ``core_rst_n``. Every
other register uses a synchronous reset from its domain's synchronized reset,
because the ASAP7 scan flip-flops have no reset pin. Each ready output is the
AND of its register and the synchronized resets of the logic behind it, so it
is low in every cycle in which such a reset is asserted and no transfer is
taken at the edge that resets the logic.

The minimum lengths follow from the synchronizers. A pin edge that falls in
the first stage's setup window may be taken one edge late, at assertion or at
release, so a pin held low for 4 cycles of the synchronizer's clock gives a
synchronizer output that is low for at least 3 consecutive cycles of that
clock, and ``core_rst_n`` follows it two cycles later for as many cycles. The logic needs less than that. One cycle of synchronous reset
clears every register that has a reset, gated branches included, because
every enable is forced high while the reset is asserted. For the core reset,
any two consecutive ``clk`` cycles contain an ``axi_clk`` edge, so the AXI
slave's retiming register takes ``core_rst_sync_n`` low at one of its own
edges at least, and does so before ``core_rst_n`` falls. A pulse of one
``clk`` cycle, below the minimum, can leave an AXI ready high for one cycle of
the core reset. For ``axi_rst_n``, 3 ``axi_clk`` cycles are 6 ``clk`` cycles,
more than the register file needs to drop ``bus_ack`` after ``bus_req``
falls. ``clk_axi_en`` must keep toggling while either reset is asserted,
because the AXI synchronizer is clocked by ``axi_clk``.

A core reset (``rst_n``) returns every register of the ``clk`` domain that has
a reset to its reset value: the configuration returns to its reset values with
ENABLE at 0, the request pipelines and hold queues are emptied (their requests
get no response), the in-flight counts and SAMPLE_DROPS return to 0, the
migration controller returns to idle and abandons any swap, table operation or
copy command, the filters and sums return to zero with both filter groups
idle, every bucket returns to the reset burst (16.0 tokens) with its throttle
bit at 0, and the status, the event bits and ``irq`` return to 0. Registers
that are always loaded before they are read have no reset, among them the
addresses and classes in the pipelines and hold queues (the head register
included), the response fields, the latched table command and its data, the
throttle's injection classes and class registers, and the migration
controller's copy done and error registers, which are read only in its copy
state. The SRAM contents survive. Because a swap can be cut between the copy
and the flip, software treats the window's contents as lost after a core reset
(see the integration notes, section "Software"). The AXI slave keeps
``BVALID`` and ``RVALID`` that are already high, and its ready outputs stay
low during the core reset.

An AXI reset alone (``rst_axi_n``) clears the AXI slave and nothing else. The
balancer keeps running with its configuration. A transaction whose access has
already been handed to the register file acts exactly once and its response
is lost. One that has not yet been handed over has no effect.

Address decode and remap
------------------------

An address is in the window when ``addr[47:32]`` equals WINDOW. Its range is
``r = addr[31:21]``, one of 2048 ranges of 2 MB. The remap entry of range r is
16 bits: bit 15 valid, bit 14 die, bits 13:11 spare (written 0), bits 10:0
frame. The response is composed as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Case
     - ``rsp_addr``
     - ``rsp_die``
   * - in window, entry valid
     - ``{addr[47:32], entry.frame, addr[20:0]}``
     - ``entry.die``
   * - in window, entry not valid
     - ``addr``
     - ``addr[DIE_BIT]``
   * - outside the window
     - ``addr``
     - ``addr[DIE_BIT]``

``rsp_class`` is the request's class and ``rsp_gen`` is the generation tag
given to the request when it entered S1. The bit ``addr[DIE_BIT]`` reads as 0
for a DIE_BIT of 48 to 63, which are reserved values. Only an in-window
request reads the remap table. An address outside the window never matches a
draining range, whatever its bits 31:21 hold.

Tables
------

Three tables share one geometry. Index r (0 to 2047) is in bank ``r[10]``, row
``r[9:2]`` and slot ``r[1:0]`` of its row. Row numbers are 9 bits,
``{bank, row}``. Slot s occupies bits ``16s+15:16s`` of a 64-bit row or bits
``32s+31:32s`` of a 128-bit row.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Table
     - Banks
     - Word
   * - remap
     - 4 of ``fakeram_256x64``, two replicas
     - 16 bits: valid (15), die (14), spare (13:11), frame (10:0)
   * - count
     - 4 of ``fakeram_256x128``, two for each port
     - 32 bits: count (15:0, saturating), near (16), frame (27:17), spare
       (31:28)
   * - owner
     - 2 of ``fakeram_256x64``
     - 16 bits: valid (15), range (10:0), indexed by near frame

Replica A serves port 0 and replica B port 1. Both replicas always hold the
same words, because every write goes to both in the same cycle. Each count
word carries the range's residency and current frame, so the ranking scan
needs no remap bank cycle. Initialisation and the flip keep the residency and
frame equal in the two ports' count words, and the scan takes them from port
0's word. The macros have no write mask, so every entry update
is a read-modify-write of its row with a one-row forwarding register. A
macro's read data is used only in the cycle after an access.

Initialisation
~~~~~~~~~~~~~~

The tables are initialised by the software command TABLE_CMD with op 2, which
is accepted only while RUN is 0. For range r, with frame numbers taken modulo
2048:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Range
     - Remap entry
     - Count words (both ports)
   * - ``r < near_count``
     - valid, die DIE_ID, frame ``near_base + r``
     - count 0, near 1, frame ``near_base + r``
   * - ``r >= near_count``
     - valid, die not DIE_ID, frame ``far_base + r - near_count``
     - count 0, near 0, frame ``far_base + r - near_count``

The owner word of near frame ``near_base + r`` is {valid, range r} for every
``r < near_count``, and every other owner word is 0. The register file keeps
the near pool's end (``near_base + near_count``, 12 bits) beside the pool
register, written with it, so the owner rows test each frame against the base
and the end by compares alone. A pool that wraps past frame 2047 is covered
by a compare of the frame plus 2048. Spare bits are written 0.
A near count above 2048 is a reserved value and initialises the tables as 2048
does. Initialisation holds the bank slots and writes one row every two
cycles, the same row number in both remap replicas, both ports' count tables
and the owner table, so rows 0 to 511 take 1,024 cycles. The SRAM contents
survive a core reset, so initialisation is never a side effect of reset.

Lookup pipeline
---------------

Each port has its own remap replica, so the two ports never meet on a bank and
together make two lookups a cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - input register on the free-running branch, loaded when
       ``fab_req*_valid`` and ``fab_req*_ready`` are both high
   * - S1
     - window hit, range compare with the two draining ranges (only for a
       window hit while a drain is active), hold decision, generation tag,
       in-flight count, bank address
   * - S2
     - SRAM read in the port's replica
   * - S3
     - row registered beside the bank, slot select
   * - S4
     - response composed and registered at the north edge

A request accepted at edge n is in S0 from edge n. If it is not held, its
response is in the response register from edge n+4 for exactly one cycle. A
held request re-enters S1 at some later edge m, and its response follows at
edge m+3. Responses of one port leave in the order in which their requests
were accepted.

A request goes to the hold queue instead of S1 when the queue is not empty or
when it hits a draining range, so it joins the queue behind the head even in
the cycle in which the head replays. Otherwise it enters S1, takes the
current generation bit as its tag and is counted in that generation's
in-flight count at the same edge. A request is counted exactly once, when it
enters S1, and never when it enters the hold queue. The queue
holds ``HOLD_DEPTH`` requests, 16 in this block (the RTL supports 8 to 16 and
does not check the value), and takes a push and a pop in the same cycle. A
request that cannot enter a full queue waits in S0 with ready low, so S1 is
never blocked. When the queue is not empty and its head does not hit a
draining range, the head re-enters S1 ahead of new requests and is counted
then. Replay pauses while ``slot_request`` is high.

The queue keeps its head entry (address and class) in a register of its own,
so the window and drain compares of the hold decision start at a register
and not at a read of the 16 entries. The register is loaded with the pushed
request when that request becomes the only entry, and with the entry behind
the head on a pop. It is stale only while the queue is empty, when no
decision reads it, and it has no reset.

``fab_req*_ready`` is a register, loaded at every edge with 1 unless one of
the conditions below holds, and the pin is that register ANDed with
``core_rst_n``. Ready is therefore low in every cycle of a core reset and in
the cycle after any of these holds:

* ENABLE is 0;
* the hold queue will be full after the edge;
* the hold queue is not empty and its head does not hit a draining range (a
  replay is due);
* ``slot_request`` is high;
* either generation's in-flight count of the port is at or above 4064
  (``INFLIGHT_STOP``).

Because ready is registered, one request can still be accepted in the cycle
in which one of the conditions first holds.

In-flight counts and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port keeps a 12-bit count for each generation. ``fab_cpl*_valid`` and
``fab_cpl*_gen`` are registered at the pins, and the registered completion
decrements the count of its generation at the next edge. A completion
presented in cycle t is therefore applied at the edge that ends cycle t+1.
A completion presented in a cycle in which RUN is 0 is dropped at the pin
register, and while RUN is 0 the counts are held at zero. A request counted
and a completion of the same generation applied at the same edge leave the
count unchanged. Each counter forms both of its next values, with and
without a request entering S1, from its own register and the registered
completion, and the S1 load only selects one of them, so the hold decision
does not reach the counters' carry chains. The hold queue's fill count steps
the same way.

Ready drops at 4064 and not at the maximum count so that the count cannot
wrap. When ready is last high the count is at most 4064, and at most
``HOLD_DEPTH + 2`` requests are still uncounted (one in S0, the one just
accepted, and a full hold queue). The count therefore stays at or below
4064 + 16 + 2 = 4082, 13 below 4095. The reference model's port flow reaches
4077 with a queue of 16 and 4067 with a queue of 12, and the testbench asserts
in every run that no count wraps.

Sampling
~~~~~~~~

Of the in-window lookups that enter S1, including replayed ones, one in
``2^SAMPLE_SHIFT`` is sampled (a SAMPLE_SHIFT of 0 is taken as 1). Each port
counts its in-window lookups in a 15-bit counter that only a core reset
clears, and a lookup is sampled when the low SAMPLE_SHIFT bits of the counter
are zero, with the SAMPLE_SHIFT that stands while the lookup is in S1. The first in-window lookup after a reset is
therefore sampled, and over any run of N consecutive in-window lookups the
number sampled is ``N / 2^SAMPLE_SHIFT`` rounded down or up. ``sample_valid``
pulses for one cycle with the range while the sampled lookup is in S2, and it
is never high in two consecutive cycles. Out-of-window lookups are
never sampled and do not advance the counter. A sample adds one to the
range's count in the port's own count table, saturating at 65,535.

The count banks take no sample while the ranking scan runs or while a
maintenance operation holds the bank slots. A sample that reaches its access
counter then is dropped and counted in SAMPLE_DROPS, which saturates at
65,535. No other sample is dropped. The scan lasts 1,031 cycles, so at the
default EPOCH about 1.6% of the samples are dropped.

Slot protocol
~~~~~~~~~~~~~

The flip, indirect table access and initialisation use the bank slots of both
ports. The migration controller raises ``slot_request`` for both ports
together and holds it for the whole operation. Each port pauses its replay
and drops ready from the next cycle, so one more request can be accepted in
the cycle in which the request rises. The port raises ``slot_grant`` at the
first edge at which no request is being accepted and S0 is empty or holds a
request bound for the hold queue, and holds it while the request stays high.
The grant falls at the edge after the request falls, and the controller
starts no other operation until both grants are low. While it is
granted the port drives no lookup, so the remap table gives the replica to
the maintenance access. A lookup already past S1 completes unchanged, so an
accepted lookup is never delayed. Row maintenance runs only while both grants
are high. A row read returns the row of replica A two cycles later, and a row
write writes both replicas in the same cycle.

Full hold queue
~~~~~~~~~~~~~~~

Each filling of a hold queue sets STATUS.HOLD_FULL, whose timing and
interrupt enable (IRQ_ENABLE bit 13) are given in the SBB interface, section
"Revision 1.2". Each port registers its queue's full flag again on the
free-running clock (``full_seen``) and sends the flag's rise (``hold_fill``)
to the register file. The rise is 1 in the cycle after the edge at which the
count rose to ``HOLD_DEPTH``. It is taken from the registered count and not
from the queue's next-state flag, which keeps the push and replay logic out
of it. HOLD_FULL and its enable bit are on the free-running clock, and a fill
is not part of the sticky set that opens the register file's gate, so no
clock gate opens for a fill.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Register
     - Clock
     - Function
   * - ``u_port0.full_seen``, ``u_port1.full_seen``
     - ``clk``
     - the port's full flag one edge late
   * - ``u_regs.hold_full``
     - ``clk``
     - STATUS.HOLD_FULL
   * - ``u_regs.hold_full_enable``
     - ``clk``
     - IRQ_ENABLE bit 13
   * - ``u_regs.irq``
     - ``clk``
     - ``irq``, from STATUS bits 12:8 and HOLD_FULL under their enables

Migration
---------

Epoch and ranking
~~~~~~~~~~~~~~~~~

The epoch timer is a down counter on the free-running branch. In every cycle
in which ENABLE, MIGRATE or RUN is 0 it is reloaded with EPOCH. Otherwise it
counts down and expires every EPOCH cycles (65,536 by default), the first time
EPOCH cycles after the first cycle in which all three are 1. A new EPOCH value
takes effect at once: when the count left exceeds it, the counter is reloaded
with it, so the next expiry comes within EPOCH cycles of the write. EPOCH
values of 0 and 1 expire in every cycle. An expiry sets a pending epoch, and later expiries merge into it. The
ranking scan starts in the cycle after a pending epoch finds the controller
idle with no table command pending, and the pending epoch is dropped in any
cycle in which ENABLE, MIGRATE or RUN is 0. An epoch that ends during a swap
or a table operation therefore starts one scan once the controller is idle.
An expiry in cycle t makes the epoch pending from cycle t+1, so a scan that
finds the controller idle runs from cycle t+2, for 1,031 cycles (derivative
1,033). The decision takes the next two cycles, and a swap's drain starts at
the edge that ends the second.

The scan reads rows 0 to 511 of both ports' count tables, one row every two
cycles, and lasts 1,031 cycles. For each range it adds the two ports' counts
(17 bits) and keeps two candidates, with the residency and frame taken from
port 0's count word:

* the hot range, the far-resident range (near 0) with the largest sum;
* the cold range, the near-resident range (near 1) with the smallest sum.

Only a strictly better sum replaces a candidate, so a tie goes to the lower
index. The scan writes every row back with each count halved (rounded down)
and the residency, frame and spare bits kept. No sample is counted while it
runs (section "Sampling").

The decision takes the two cycles after the scan. The controller swaps the two
ranges when ENABLE, MIGRATE and RUN are still 1, both candidates exist, and

* ``hot_sum > cold_sum + HYSTERESIS``, compared in 18 bits, and
* ``near_sum < NEAR_THRESHOLD``, with NEAR_SUM taken in the cycle after the
  scan ends.

Swap
~~~~

1. If the generation about to be reused (the inverse of the current
   generation bit) has a nonzero in-flight count on either port, the swap is
   skipped and SWAP_SKIPPED is set.
2. The hot and cold ranges are loaded into the two draining-range registers,
   the drain becomes active and the generation bit flips, all at the same
   edge. LAST_SWAP records the two ranges. The copy command's fields are
   loaded at the same edge: source die the inverse of DIE_ID and source frame
   the hot range's frame, destination die DIE_ID and destination frame the
   cold range's frame. The frames come from the count words, and the dies
   follow from the residency.
3. The controller waits until the old generation's count is zero on both
   ports. It reads registered zero flags and ignores them in the first cycle
   of the drain, so ``cpy_cmd_valid`` rises two cycles after the first cycle
   in which both counts are zero, and in the third cycle of the drain at the
   earliest. If ``cpy_cmd_valid`` has not risen by the edge that ends cycle
   DRAIN_TIMEOUT + 1 of the drain (the first cycle counted as 1), the swap is
   abandoned and the drain ends at that edge, and DRAIN_TIMEOUT is set at the
   next edge.
4. ``cpy_cmd_valid`` rises with the fields of step 2 and ``cpy_cmd_swap``,
   which is tied to 1, and stays high until the engine accepts the command.
   The controller waits for the done with no time-out. ``cpy_done_valid`` and
   ``cpy_done_error`` are registered, and a done is taken only if it is
   presented in the cycle in which the command is accepted or later. If no
   done is presented in the first COPY_WAIT cycles of the command, counted
   from the cycle in which ``cpy_cmd_valid`` rises, COPY_LATE is set once and
   the ranges stay draining until the done arrives. Only one command is ever
   outstanding.
5. If ``cpy_done_error`` is 0, the flip is written from the command's fields,
   whatever the entries held before. In both remap replicas the hot range's
   entry becomes {valid, DIE_ID, cold range's frame} and the cold range's
   entry {valid, inverse of DIE_ID, hot range's frame}, spare bits 0. In both
   ports' count words of the two ranges the residency and frame are exchanged
   in the same way and the counts kept. The owner word of the cold range's
   old near frame (the destination frame) becomes {valid, hot range}, and no
   other owner word is written. If ``cpy_done_error`` is 1, neither frame
   changed, so nothing is written and COPY_ERROR is set.
6. The drain ends, the hold queues replay, and SWAP_DONE is set if the flip
   was written. After a flip the drain ends at the edge after both grants have
   fallen, and after an error at the second edge after the done is presented.

A ``cpy_done_valid`` that arrives while no command is outstanding is ignored.
The generation bit stays flipped after an abandoned swap, so the next epoch
reuses the generation that may still hold the timed-out requests. Step 1 then
skips the swap until they have completed.

Copy engine port
~~~~~~~~~~~~~~~~

The controller's states are idle, scan, sum, decide, drain, copy and flip.
The copy state covers both waits of step 4, for the engine to take the
command and for the done. ``cpy_cmd_ready`` goes only to the register of
``cpy_cmd_valid`` and to the done register, and never to the state
registers.

Every copy command output but ``cpy_cmd_swap``, which is tied to 1, has a port
register that drives only its pin, so these registers are placed at the east
edge. Each holds the complement of its output, because the kit's flip-flops
have only an inverted output, which then drives the pin with no inverter. The
field registers load at every edge from the next value of the controller's own
copy of the command, which the flip reads. ``cpy_cmd_valid`` is loaded from an
issue flag, and holds while ``cpy_cmd_ready`` is low. The issue flag is set in
the drain cycle before the one that ends the drain, from the drain's exit test
taken a cycle early on the next values of the zero flags, so a change to the
drain's exit must be made in both places. An assertion in the RTL compares the
flag with the exit test at every edge of the controller's clock in simulation
except the first, whose state may be a random start. Synthesis ignores it.

A done is taken into the done register only in a cycle after which no
command waits for acceptance, so a done presented in the cycle in which the
command is accepted or later is taken, as step 4 requires. The done and
error registers have no reset, since they are read only in the copy state.

Table commands
~~~~~~~~~~~~~~

A table command (the SBB interface, section "Indirect table access") is
latched by the controller in the cycle after its write acts, together with
TABLE_WDATA. It starts when no other maintenance operation is running and the
controller is neither scanning nor writing a flip, so it can run while the
controller is idle, during a drain and while the controller waits for the
copy engine. A flip that falls due while a command runs waits for it, and a
pending command defers the next scan. The order of a command latched in the
cycle in which a scan starts, and that scan, is free. Every command takes the bank slots of
both ports, also while RUN is 0. A read or write holds them for about ten
cycles and an initialisation for about 1,030.

Drain timing at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The drain check, the generation tag and the count are taken at the same edge.
A request that leaves S0 at the edge that starts a drain is decided on the
values before that edge. It is tagged with the old generation and not held,
and the drain waits for its completion. A request decided after that edge is
held if it hits either draining range, and is otherwise tagged with the new
generation. A lookup of the hot or cold range therefore reads the old entry if
it was accepted before the drain started, and the new entry, through the
replay, if it was accepted after.

Stop request
~~~~~~~~~~~~

Clearing ENABLE is a stop request. Ready drops and no new scan or swap starts.
A scan already running finishes and writes its halved counts but starts no
swap. A swap already running goes on through its drain, copy and flip, the
hold queues replay, and the in-flight counts keep counting completions. RUN
stays 1 until both ports and the controller, with any pending table command,
have been idle with ENABLE at 0 for two consecutive cycles, and falls at the
edge after the second. A port is idle when S0 to S4 and its hold queue are
empty. A port's ready register still reflects the old ENABLE
for one cycle, so a request can be accepted in the cycle after the write; the
second quiet cycle sees that request in S0 and keeps RUN up until its lookup
has left and been counted. Only then are the counts held at zero. RUN rises at
the edge after the one at which the write that sets ENABLE acts, as ready
does.

Occupancy filters
-----------------

Each channel is a cascaded integrator-comb (CIC) decimator of order 2,
decimation 32 and differential delay 1 ("Decimated Signal Processing Moving
Average Filter Fundamentals", section "Cascaded Integrator Architecture").
The 8-bit input is zero-extended and the word grows by ``2 log2 32 = 10`` bits
(same document, section "Bit Growth Mathematics"), so the integrators and
combs are 18 bits wide and wrap. Two's complement wrap-around in registers of
that width gives the exact result ("Area and Power Consumption Efficient VLSI
Implementation of Programmable Comb Decimation Filter with Low Switching
Noise", section "2 COMB decimator implementations"). The DC gain is
``32^2 = 1024``, so the output is read as unsigned and lies between 0 and
``255 x 1024 = 261,120``, below ``2^18``.

``occ_level`` is registered at the south edge on a free-running branch, and
the filters read that register. In each cycle, every channel updates its
integrators from the registered input x: ``i1 <- i1 + x`` and
``i2 <- i2 + i1``, both at the same edge (``i2`` takes the old ``i1``), each
modulo ``2^18``. A free-running 5-bit phase counter, reset to 0, selects one
channel a cycle. In the cycle D in which the phase equals c, channel c is
decimated from its current ``i2``:

* ``y1 = i2 - d1[c]`` and ``d1[c] <- i2``;
* ``y2 = y1 - d2[c]`` and ``d2[c] <- y1``;
* ``level[c] <- y2``.

This is the reference timing, in which ``level[c]`` is written at the edge
that ends cycle D. Measured from the cycle in which the input register holds a
sample to cycle D, the impulse response has 63 nonzero taps at lags 2 to 64,
rising from 1 to 32 and falling back to 1.

The RTL gives the same levels from a different state. Each integrator is split
into a low and a high half of 9 bits. The low half adds at every edge and its
carry is registered and added into the high half at the next edge, so each
high half lags its low half by one cycle. Integrator 2 restarts from
integrator 1 at its channel's decimation (the low half at the edge that ends
cycle D, the high half one edge later), so it holds ``i2 - d1[c]``, which at
the decimation is already ``y1``. The channels therefore have no ``d1``
register and no first comb subtraction, and each channel's comb state is
``d2[c]``, one 18-bit register, beside its level.

Each group of 16 channels has its own comb pipeline, which decimates its
channels in turn: the near group in phases 0 to 15 and the far group in
phases 16 to 31. Its low halves run one edge ahead of its high halves, with
the borrows registered between them. The pipeline has five register stages,
so ``level[c]`` is written at the edge that ends cycle D+4, four cycles
after the reference timing, and holds its value from cycle D+5 to the next
write. With x(n) the registered input in cycle n (the pin value of cycle
n-1), the level read from cycle D+5 is

``level[c] = sum for k = 0 to 62 of h[k] x(D-2-k)``, with ``h[k] = k+1`` for
``k <= 31`` and ``h[k] = 63-k`` for ``k >= 31``.

``filtered`` and LEVEL[c] give ``level[c]``. NEAR_SUM is the sum of channels 0
to 15 and FAR_SUM the sum of channels 16 to 31, each at most
``16 x 261,120 = 4,177,920``, within 22 bits. Each sum is updated with the
change of the level at the same edge as the level, so it is exact in every
cycle, and it is cleared with its group. The change is formed a stage ahead
of the level, as the first difference less ``d2[c]`` and the old level.
These two are read for the next channel an edge early and added before the
first difference arrives, which is safe because each is rewritten only once
in 32 cycles. The sum is added in parts of 9, 9 and 4 bits, each an edge
ahead of the next with its carry registered, and the parts are aligned again
at the output, so no adder of the sum is wider than 9 bits.

Group clear
~~~~~~~~~~~

Channels 0 to 15 (near) and 16 to 31 (far) form two groups, each on its own
clock gate. A zero detector for each group, a 7-bit counter and an idle flag
on the free-running branch, counts the cycles in which all 16 registered
inputs of the group are zero. A group whose inputs have been zero for 128
consecutive cycles is cleared. At the edge that ends the 128th zero cycle the
group becomes idle and the clear is registered on the free-running branch. At
the next edge the group's integrators, comb pipeline, levels and sum become
zero, except that integrator 1 takes that cycle's registered input as it would
from a cleared state, and a level written at that edge is dropped. The clear
takes priority over every other update. The registered clear holds the group's
clock on for that edge, and the clock then stays off until a registered input
of the group is nonzero. The clear is registered to keep the zero detector,
which reads 128 input bits, off the reset of every filter register. A core
reset leaves both groups idle, with the same all-zero state as a clear, so a
group's clock stays off after a reset until its first nonzero input.

The clear is exact, meaning that every level and sum equals that of a filter
that is never cleared or gated, in every cycle. After the last nonzero
registered input, in cycle j, every high-rate output is zero from lag 65 on,
so every channel has decimated a zero by cycle j+96 and has had its zero level
written by the edge that ends cycle j+100. The clear at the edge that ends
cycle j+129 leaves 29 cycles of margin, and any zero run of at least 100
cycles would be exact. The state left behind (``i1`` constant, integrator 2
rising by that constant from each restart, ``d2`` at 32 times the constant)
produces only zero outputs for all later zero inputs. The arithmetic is
linear modulo ``2^18``, so replacing that state by zero changes no later
output. The reference model clears at the edge that ends the 128th zero
cycle, one edge before the RTL, and since both clears are exact the levels
and sums agree. The model checks its clear against the ungated filter with
the input dropping to zero at each of the 32 phases.

Throttle
--------

Bucket ``b = 4 x port + class`` belongs to seam port ``port`` (0 to 7) and
class ``class`` (0 to 3). RATE and BURST are programmed per class in 8.10
fixed point (18 bits, tokens a cycle and tokens). Internally the scaled rate
and the buckets carry 13 fraction bits, so that the smallest rate divided by 8
is one least significant bit and exact. With 10 fraction bits it would be
zero and the class would never refill.

The far sum selects one scale for every class, compared with the three
thresholds:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - FAR_SUM
     - Scaled rate (13 fraction bits)
   * - ``>= FAR_THRESHOLD2``
     - ``(RATE << 3) >> 3``
   * - ``>= FAR_THRESHOLD1``, below FAR_THRESHOLD2
     - ``(RATE << 3) >> 2``
   * - ``>= FAR_THRESHOLD0``, below FAR_THRESHOLD1
     - ``(RATE << 3) >> 1``
   * - below FAR_THRESHOLD0
     - ``RATE << 3``

The scale is a register on the free-running branch, loaded at every edge from
FAR_SUM and the thresholds. The buckets use a register set for each class,
loaded at an edge of the throttle's clock from RATE, BURST and the scale
whenever one of them differs from what the set was loaded from, and in
reset. A change of RATE or BURST therefore acts on the bucket update at the
second edge after the register changes, and a change of FAR_SUM at the
third, as when the set was loaded at every edge. Each bucket
is a 22-bit two's complement number with 13 fraction bits (-256.0 to just
below +256.0). At every edge it is capped and then spent:

``bucket <- min(bucket + scaled_rate, BURST << 3) - injection``

where ``injection`` is 1 token if the registered ``seam_inj_valid`` of the
port is high with the bucket's class, and 0 otherwise. ``seam_inj_valid`` and
``seam_inj_class`` go straight into registers on the free-running branch and
the class is decoded after them, so an injection presented in cycle t is
counted at the edge that ends cycle t+1. The cap keeps every bucket at or
below BURST, so only the lower limit can be reached, and the result saturates
at -256.0. ``seam_throttle[b]`` is registered at the same edge from the new
value and is 1 while the bucket holds fewer than 3.0 tokens, so it shows an
injection of cycle t from cycle t+2. Its register drives only the pin, and the
register file reads a copy loaded from the same next value. At reset each
bucket is loaded with its class's BURST, 16.0 tokens with the reset values,
and every throttle bit is 0. The throttle applies the same floor of 3.0 tokens
to BURST as the register does, for the cap and for the reset value.

The threshold of three tokens comes from the two injections that the bucket
does not yet see when its throttle bit rises: the one in the injection
register, and the one the seam port may still make in the cycle after it saw
the bit low. A bucket that first reads below 3.0 holds at least 2.0, because
one injection costs one token and the cap cannot take a bucket below BURST,
which is at least 3.0. After the two uncounted injections it holds at least
zero. For the same reason BURST reads back as 3.0 when a smaller value is
written, since a smaller burst would hold the throttle bit high for good. The
scales are 1, 1/2, 1/4 and 1/8, never 0, so no class is ever stopped by the
scale alone.

No decision of the update compares the new bucket after the add. Each class
register set holds, besides the floored BURST and the scaled rate, the rate
less one token, BURST less the rate (the cap's threshold), 3.0 and 4.0 tokens
less the rate, the floor of -256.0 plus one token less the rate, and a flag
for a BURST below 4.0. Each decision (the cap, the floor and the throttle bit,
with and without an injection) compares the registered bucket with one of
these, beside the two sums of the bucket with the rate and with the rate less
one token, and its result only selects among the sums and the capped values.

Model checking
--------------

The migration protocol and the lookup pipeline are checked in Murphi before
and beside the RTL, at the smallest size at which requests collide: two ports,
three ranges of which two share a remap row, a hold queue of two, and two
drain starts, so that the generation bit returns to 0. The copy done may
arrive at any time, also after the copy wait and with an error. ``make model``
builds and runs both models (outside CI) and fails on an error, a deadlock, a
cover that is never reached, or a run past five minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - Contents
     - States
     - Time
   * - ``model/migration.m``
     - controller, both ports with generation tags, in-flight counts and
       completions, copy engine, ENABLE and RUN
     - 980,911
     - about 35 s
   * - ``model/pipeline.m``
     - S0, S1, bank stages and response of both ports with the remap table,
       hold queues, in-flight counts, draining registers, slot protocol and
       flip, cycle by cycle, at the 4 GB block's write latency
     - 9,714,618
     - about 110 s

Both check ownership (every range's data is in exactly one frame, and no
access in flight names a frame that the copy is moving), data (a lookup names
the frame that holds its range's data), the tables (remap, count words and
owner map agree for every range that is not draining), the in-flight counts
against the requests past S1, order (requests pass S1 in acceptance order),
the protocol (a second command, a done with no command outstanding or a
completion of an empty generation is an error) and deadlock. ``migration.m``
proves that the balancer can always return to idle with nothing owed.
``pipeline.m`` lets the fabric stop at any edge and resume only when all is
idle, so a port that can never drain shows as a deadlock.

``migration.m`` leaves out cycle timing (a port decides and looks up in one
step), the row read-modify-write, table commands, resets, the scan's
arithmetic (any far range may be chosen as hot and any near range as cold),
the second replica and out-of-window addresses. ``pipeline.m`` leaves out
ENABLE and RUN (with them it took 21 million states and 235 s, too close to
the limit), uses a stop level of 1, and leaves out out-of-window requests,
table commands, resets, sampling and the count and owner tables. It lets the
copy command leave as soon as the counts reach zero, which is looser than the
RTL, so every order that the RTL can produce is covered.

Two counterexamples were found in the specification as first written, and
each is now a testbench case.

* A request accepted as ready fell, while the hold queue filled during a
  copy, waited in S0. The slot grant required an empty S0, and S0 could not
  drain before the flip, which waited for the grant. A port now grants when
  no request is being accepted and S0 is empty or holds a request bound for
  the hold queue.
* ENABLE was cleared while everything was idle. The ready register accepted
  one more request at the next edge, at which RUN fell, so the request entered
  S1 with RUN at 0 and was never counted. RUN now falls only after two quiet
  cycles (section "Stop request"); a copy of ``pipeline.m`` with ENABLE and
  RUN finds no error with that rule.

The models also settled three rules that the text now states: ready is a
register loaded with the condition "the queue will be full after this edge",
replay pauses while a slot request is high, and the drain ends only after
both grants have fallen. When both flipped ranges share a row, the second row
write takes its base from the forwarding register.

Each model was seen to catch a planted error, among them a held request
replaying before the flip, a request counted at queue entry and again at
replay, a flip without the forwarding register, a copy time-out, a reused
generation with a request still in flight, and a port that stops replaying.

Reference model
---------------

``model/sbb_model.py`` is the reference model, in Python with the standard
library only. It covers the decode and response composition, the table
formats and geometry, initialisation, the ranking scan and swap decision, the
swap's table updates, the CIC filter with its group clear, the throttle
arithmetic with a seam port that reacts a cycle late, and the port's flow
control with the in-flight stop rule. ``tests/test_model.py`` checks it
against the figures of this document: the 63-tap impulse response, the DC gain
of 1024, the output range of 0 to 261,120, the exact wrap-around output
against a direct convolution, the exact clear at every phase, the exact and
nonzero eighth of the smallest rate, the bound of two uncounted injections
for buckets starting between 1 and 4 tokens, the count bound of
``4064 + HOLD_DEPTH + 2``, and ranking cases. The model keeps the reference
timing of the filters, which the RTL follows four cycles later (section
"Occupancy filters"). The testbench compares the RTL with the same rules.

The kit's behavioural models of the ``fakeram`` macros OR the write data into
the old word instead of replacing it. Sign-off corrects this in its own runs.
Every other simulation of the RTL or of a netlist uses a copy of the models,
corrected when the run starts, in which a write replaces the word.

Size
----

``HOLD_DEPTH`` sets the size of the block. It was chosen from a trial
synthesis at three depths, as the depth that comes nearest 50,000 placed
cells once the clock tree and repair are added.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - ``HOLD_DEPTH``
     - Cells after synthesis
     - Flip-flops
     - Cells after placement
   * - 8
     - 36,437
     - 8,807
     - not placed
   * - 12
     - 37,828
     - 9,217
     - 41,440
   * - 16
     - 39,861
     - 9,627
     - 43,876

``HOLD_DEPTH`` is 16. At that depth synthesis gives 5,936 um2 of standard
cells, against the planning estimate of 4,600 um2. The cell count and area are
fixed at RTL freeze. The unit sizes below are the planning estimates.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Flip-flops
     - Cells
   * - Occupancy filters
     - 2,900
     - 9,000
   * - Request ports and hold queues at 12 entries
     - 2,100
     - 8,000
   * - Remap table and bank registers
     - 600
     - 2,000
   * - Access counters
     - 800
     - 3,500
   * - Migration controller and owner map
     - 1,200
     - 4,500
   * - Throttle
     - 600
     - 4,500
   * - AXI slave and registers
     - 2,000
     - 6,000
   * - Total at synthesis
     - 10,200
     - 37,500

Scan and placement bring the count to 43,876 cells at ``HOLD_DEPTH`` 16, and
the clock tree, hold repair and timing repair add the rest towards 50,000.

Core area and outline
~~~~~~~~~~~~~~~~~~~~~

The macro area is exact. A ``fakeram_256x64`` is 16.72 by 42.00 um (702.2
um2) and a ``fakeram_256x128`` is 16.72 by 84.00 um (1,404.5 um2), so the six
small and four large macros take 9,831 um2. The core area is the cell and
macro area at the starting utilization of 52%, with a 3:2 width to height
ratio:

``A_core = (A_cells + 9,831 um2) / 0.52``,
``width = sqrt(1.5 A_core)``, ``height = A_core / width``.

The floorplan script applies the formula to the synthesized netlist and snaps
the width to the 0.054 um site and the height to the 0.27 um row. With 5,936
um2 of standard cells at ``HOLD_DEPTH`` 16 the core is 213.25 by 142.29 um
(52.0% with the macros, aspect 1.499). A 2.16 um margin makes the die 217.57
by 146.61 um. These figures size the floorplan below. The outline is fixed at
RTL freeze, from the synthesis of the frozen RTL by the same script.

Compact outline
~~~~~~~~~~~~~~~

Release 1.4 adds a compact outline for a die that gives the block at most
27,000 um2, with the same pins, pin sides and pin order. Its core is the
largest 3:2 core on the row and site grid whose die, with the same 2.16 um
margin, stays within that area: 195.642 by 130.68 um (aspect 1.497), in a
die of 199.962 by 135.00 um (26,994.9 um2). The netlist of release 1.3
starts at 59.6% of it with the macros, against 49.6% of the standard core.
The macro band, its halos and channels are the standard's, and 41.2 um of
height are left for the north and south bands against 53.6 um. The
floorplan, pins, grid and bump sources come from the same scripts, which
take every place from the outline and the unit areas, and
``flow/outline/`` holds each outline's size and stage margins.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 3c6604f. Its synthesis gives 40,907 standard cells
and the ten macros, 9,637 of the cells registers, and 6,138 um2 of
standard-cell footprint (the area that the formula above takes; the synthesis
report's Liberty area is 15,770 um2 with the macros), from which the floorplan
script derives a core of 214.65 by 143.10 um (30,716 um2, 52.0% with the
macros, aspect 1.500) and a die of 218.97 by 147.42 um. The outline, the macro
band and the pin order are fixed by these figures, and the flow takes the
core size from its settings (``OUTLINE_CORE``) since. After the freeze an RTL
change needs a reason from a sign-off report, a review finding or a failing
test, named in its commit.

Release 1.1 adds the register gates of section "Clock gates", for power.
Synthesis, repair and the ECO keep to the kit's don't-use list, which bars
the smallest sizes (``*xp*``, ``*x1p*``) for their pin access, and the
project's list only adds to it. The netlist of the 4 GB block then has
39,727 standard cells with 6,025 um2 of footprint, so it fills 51.6% of the
frozen core with the macros.

Floorplan
---------

::

                 north: port 0 fabric pins      |      port 1 fabric pins
    +--------------------------------------------------------------------------+
    |  port 0 pipeline and hold queue       |   port 1 pipeline and hold queue  |
    +------+-----+--+-----+-----+--+-----+-----+--+-----+-----+--+------------+
    | AXI  | C0  |ch| C1  | R0  |ch| R2  | C2  |ch| C3  | O0  |ch| migration  |
  W | and  | MY  |  | R0  | R1  |  | R3  | MY  |  | R0  | O1  |  | and copy   | E
    | regs |     |  |     | MY  |  | R0  |     |  |     | MY  |  | command    |
    +------+-----+--+-----+-----+--+-----+-----+--+-----+-----+--+------------+
    |  near filters (16)               |  far filters (16)      |  throttle   |
    +--------------------------------------------------------------------------+
                 south: occupancy channels 0 to 15 | 16 to 31

Pins follow the data flow. Port 0's fabric pins take the west half of the
north edge and port 1's the east half. Occupancy enters on the south edge,
seam and copy-engine pins on the east edge, and AXI, clock, reset, scan and
``irq`` on the west edge. The floorplan script places every pin, by the same
rule on each outline, so that both outlines have the same pin order:

- each part of an edge carries its pins in dictionary order of their names
  (bit 0 first), west to east and south to north,
- pins stand a whole number of tracks apart and at least 0.8 um from their
  neighbour on the same layer, evenly over their part,
- occupancy pins lie along the filters' share of the south edge (the
  filters' cell area over that of the filters and throttle), channels 0 to
  15 in its west half, on M5 and M7 alternately,
- seam and copy-engine pins are packed at the least pitch from the south end
  of the east edge, beside the throttle and the migration controller, which
  both place south of the band,
- the scan ports of chain k sit at the k-th sixteenth of the west edge,
  beside the band of flops that the stitching gives that chain, and the
  other west pins fill the edge by rank.

Release 1.3 left the pins to the pin placer, which packed them 0.096 um
apart. The rule above moved every pin of the standard outline (runs, record
r13).

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 22 22

   * - Edge
     - Pins
     - Count
     - Standard outline
     - Compact outline
   * - north
     - ``fab_`` port 0 (107), port 1 (107)
     - 214
     - M5, 0.960 um
     - M5, 0.912 um
   * - south
     - ``occ_level`` (256)
     - 256
     - M5 and M7, 0.432 um (0.83 or more on a layer)
     - M5 and M7, 0.432 um (0.83 or more on a layer)
   * - east
     - ``cpy_`` (29), ``seam_`` (56)
     - 85
     - M4, 0.816 um
     - M4, 0.816 um
   * - west
     - ``axi_`` (120), ``scan_in`` and ``scan_out`` (32), ``clk``,
       ``clk_axi_en``, ``rst_n``, ``rst_axi_n``, ``scan_en``, ``irq``
     - 158
     - M4, 0.864 um
     - M4, 0.816 um

The macros form a band 85.2 um tall across the middle of the core. Each count
bank (84 um tall) is one column, the remap banks stand two to a column (R0
over R1, R2 over R3), and so do the owner banks, each upper bank on the 2.16
um vertical placement grid 43.2 um above the lower one. The ``fakeram`` pins
lie on one vertical edge (M4, on the west edge in orientation R0), so columns
are placed in mirrored pairs (MY west of a channel, R0 east of it) with their
pins facing a channel that holds their bank registers. A channel is at least
8 um wide, and wide enough for the remap table's logic at 60% density. The
floorplan script makes it 8.21 um on the 0.432 um horizontal grid, 8.34 um
between macro edges. The two remap columns face the centre channel, which is
placed on the die's vertical centre line, between the two ports' halves of
the north edge, and must lie within 30 um of both ports' S1 registers. Every
macro carries a 2.16 um halo in which no rows are made, and columns that meet
back to back stand 0.13 um apart, the rounding of their width to the grid.
Macros are placed with R0, MX, MY or R180 only, on the placement grid.

Only the owner channel carries a soft blockage, which keeps the migration
logic from packing it. The other three channels are left open, because
blocking them pushed the remap bank registers out to the channel mouths and
made the lookup path cross the band twice.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Across the core, west to east
     - Width
   * - AXI slave and register file column
     - 43.6 um
   * - seven macro columns of 16.72 um, each 16.85 um on the grid
     - 117.9 um
   * - four pin channels (count 0 and 1, remap, count 2 and 3, owner)
     - 32.8 um
   * - migration controller column
     - 18.8 um

The centre channel's position sets the width of the AXI column, and the
migration column takes what is left in the east. Where that column would be
narrower than the migration controller needs at the channel density (733
um2 at 60% over the band's 85.2 um, 14.34 um), the band moves west by the
difference. The standard outline's column is 19.39 um, so its band stays
centred. Across the height, the band
and its halos take 89.5 um of the frozen core's 143.10 um. The floorplan
script splits the remaining 53.6 um between the north band (the two request
pipelines) and the south band (the filters and throttle) in proportion to
their synthesized cell area and sets the band on the 2.16 um grid. At
``HOLD_DEPTH`` 16 this leaves about 17 um north of the band and 41 um south
of it, halos included, instead
of equal bands of about 25 um, and no unit's main nets cross the macro band.
The band's position and the widths above follow the cell area and are fixed
with the outline at RTL freeze.

Power grid and IR drop
----------------------

Standard-cell rails are on M1 and M2. Straps on M5 and M6 (5.4 um pitch) and
M7 (10.8 um pitch) feed the rows, and a mesh of 1.6 um straps on M8 and M9
(10.8 um pitch) carries the supply. Each macro has a grid of its own: M5
straps at 2.7 um pitch cross its M4 supply pins, and its M8 and M9 straps take
half the mesh pitch (5.4 um) on the same track phase as the core mesh, so the
mesh over every macro has twice the strap density of the rest. Signals and
clocks use M1 to M7.

Each rail is fed at bump sites over the block on a 50 um pitch per rail, each
bump modelled as the points on the M9 straps under its 16 um pad. That gives
12 sites per rail over the standard core of 215 by 143 um and 8 over the
compact one of 196 by 131 um, which draws the same current from fewer
sites. The static power is taken
as 2 mW for each ``fakeram_256x64`` and 3.5 mW for each ``fakeram_256x128``
(26 mW together) and about 21 mW for the standard cells at full load (an
estimate until the workload's activity is measured). The 47 mW at 0.63 V is
75 mA a rail, about 6 mA a bump site. The average density is 1.5 W/mm2, the
macros alone 2.6 W/mm2, and the remap columns with their channel about
2.4 W/mm2, which the denser mesh over the macros serves.

The limit is 3% of 0.63 V, 18.9 mV, on each rail. The block is one level, so
the whole limit is its own, measured from the bumps. It is budgeted as 7 mV in
the M8 and M9 mesh, 7 mV in the M5 to M7 straps and their vias, and 4.9 mV in
the M1 and M2 rails and the macro pins. The SRAM figures rest on the kit's
abstract macro views and are therefore estimates. The release layouts drop 1.50% (standard) and 2.16%
(compact) on the worse rail (runs, record r14).

Clock tree
----------

There is one tree from the ``clk`` pin on the west edge. Its sinks are the
flip-flops (9,639 on layout L1, the spare flip-flops included), the ten SRAM
clock pins and the 105 clock gates. The nine unit gates sit on branches near
the root, so gated and free-running sinks share one tree, and the 96 register
gates sit below their unit's gate, beside the registers they clock. The SRAM
clock pins join the register tree after it is built.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget at SS
     - Value
   * - skew within the core domain, ``clk`` and ``axi_clk`` sinks, gated or not
     - 80 ps
   * - insertion delay to a leaf
     - about 320 ps (250 ps first planned)
   * - insertion delay to a clock gate's clock pin
     - about 100 ps
   * - setup uncertainty, hold uncertainty
     - 30 ps, 8 ps

The tree's settings follow from these budgets. The buffers are LVT BUFx12,
BUFx8 and BUFx4, with BUFx12 at the root. The trunks are routed on M4 to M7
and the nets into the registers on the signal layers, where the router takes
them, and the tree is sized for the wires on those layers. Keeping the leaf
nets on M4 and M5 as well was tried and cost more in via stacks down to the
registers' pins than the faster wire gained: 356 ps of insertion delay and
53 ps of skew at SS, against 324 ps and 31 ps (runs, record r05). The SRAM
clock pins join after the tree is built, so the tree cannot balance them,
and 15 ps of the 80 ps are kept for them; routed wires come out slower than
the estimate, and another 15 ps are kept for that. The tree is therefore
built with a skew bound of 50 ps. Each SRAM clock pin is hung on its unit's
gated clock through its own copy of the nearest leaf buffer. The repairs
from placement to global route pad hold to a margin of 5 ps, and the
post-route ECO stage mends what OpenRCX's extraction still shows short of 0.
The SRAMs' 50 ps hold requirement is met by that padding like any other.

On the release 1.1 layout the insertion delay is 347 ps at SS and 209 ps at
FF, and the skew over every register sink is 35.0 ps at SS and 29.3 ps at
FF (runs, record r07, the project's skew check). The SRAM clock pins spread
over 33.6 ps at SS. The insertion delay is over the 250 ps first planned.
That costs no port budget, because budgets count from the mean arrival, and
the chip's tree matches the latency given in the integration notes.

A gate's enable is launched at a leaf and captured at the gate, whose clock
arrives about 150 ps earlier. With the gate's setup of about 60 ps at SS, the
enable logic has ``800 - 150 - 60 - 30 = 560`` ps including clock-to-output,
which the registered enables of the table above meet. The AXI gate's enable
comes from the pin. Its 300 ps outside count from the mean clock arrival at the
registers (section "Port budgets"), so the gate's earlier clock costs the path
the same 150 ps, which leaves ``800 - 300 - 150 - 60 - 30 = 260`` ps.

Port budgets
------------

The external part of each budget is set against the mean clock arrival at the
registers of the port's clock, and the rest of the period, less the 30 ps
setup uncertainty, is left inside. Because both ends count from the same
arrival, a path gains or loses only its register's offset from the mean,
which the skew budget covers, and an output path does not pay the clock
latency. An output path pays the clock-to-output of its launching register
(about 90 ps at SS). Before the clock tree is built the clocks are ideal and
the same figures hold. Every port is registered at its edge.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 14 34

   * - Ports
     - Clock
     - Outside
     - Inside
     - Inside an output, after 90 ps clock-to-output
   * - ``fab_`` in and out
     - ``clk``
     - 400 ps
     - 370 ps
     - 280 ps
   * - ``occ_`` in
     - ``clk``
     - 550 ps
     - 220 ps
     - none (inputs only)
   * - ``seam_`` and ``cpy_`` in and out
     - ``clk``
     - 500 ps
     - 270 ps
     - 180 ps
   * - ``irq`` out
     - ``clk``
     - 400 ps
     - 370 ps
     - 280 ps
   * - ``axi_`` in and out
     - ``axi_clk``
     - 900 ps
     - 670 ps
     - 580 ps
   * - ``clk_axi_en`` in
     - ``clk``
     - 300 ps
     - 470 ps, 260 ps after the gate's earlier clock and setup
     - none (to the AXI gate's enable)
   * - ``scan_in``, ``scan_out`` in ``func``
     - ``clk``
     - 500 ps
     - 270 ps
     - 180 ps
   * - ``scan_in``, ``scan_out`` in ``shift``
     - ``clk``
     - 2.0 ns
     - 7.97 ns
     - 7.88 ns

In ``shift`` the functional ports keep their ``func`` budgets, all against
``clk`` at 10 ns, so that no endpoint is left untimed. They are not critical
there. ``scan_en`` is held constant in each mode (0 in ``func``, 1 in
``shift``) and carries no budget. ``rst_n`` and ``rst_axi_n`` are asynchronous
and go only to the first synchronizer stage. They carry no budget against a
clock, but the wire from each pin to its first stage is held within one
``clk`` period (0.8 ns), and it has no hold check.

Stage margins and layer RC
--------------------------

Each layout stage repairs setup to a margin that covers how far the routed
slack can fall below its own estimate on the 200 worst routed endpoints.
Placement times with ideal clocks. Its own constraints give each clock gate
the latency that the last routed tree gave it against the registers' mean
(``constraints/place_clock_gates.sdc``, from ``make place-latency`` on layout
L1), -106 to -207 ps for the unit gates and -66 to -105 ps for the register
gates at SS, so that enables are repaired against the gate's early clock.
Without them the estimate at the gates was 140 ps optimistic on average.
Placement pads hold as well. The hold repairs of the tree and of global route
first spend only setup slack above the margin of the stage before, and then
go down to their own stage's margin.

The 200 worst routed endpoints are input and scan-in paths, because the
rest of the block has more slack, and what they lose below placement is the
tree itself and their hold padding. On trial layout t0 the derate on the two
clock paths cost about 37 ps at SS. The free-running input registers are
clocked after the registers' mean (about 19 ps at FF on t0), while the inputs'
hold counts from the mean, so the tree's repair pads each input path with
hold buffers sized at FF, and a buffer of 31 ps at FF costs 78 ps at SS.
The placement margin must cover that padding. Clocking the input registers
ahead of the mean gains less than 10 ps within the port skew limit of 30 ps,
and the flow does not do it (runs, record r11). Release 1.4 places every
pin by rule at least 0.8 um apart, so the input and scan paths grew longer,
and the inputs' padding with them. The margins are set per outline
(``flow/outline/``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard outline
     - Compact outline
     - Covers
   * - placement
     - 190 ps
     - 195 ps
     - the tree and the inputs' hold padding
   * - clock tree
     - 110 ps
     - 125 ps
     - the fall from the built tree to the routed slack
   * - global route
     - 10 ps
     - 15 ps
     - the fall from the global-route estimate to the routed slack

Each is the largest drop of the outline's layouts before the release
layout, rounded up to 5 ps, over the 200 worst routed endpoints with ports
counted: S1 to S4 for the standard and K1 to K4 for the compact outline
(runs, record r14). The release layouts confirm them (standard S5 with largest drops of 187.6, 86.1 and 1.1 ps, compact
K6 with 165.2, 67.3 and 5.3 ps), and so do release 1.5's, whose tree has the
thresholds' gated branch (S6 174.8, 45.4 and 8.0 ps, K7 140.4, 63.5 and
10.3 ps, record r16), and the layouts of the kit's whole don't-use list (S7
141.0, 33.4 and 1.7 ps, K8 187.4, 49.1 and 6.8 ps, record r19). The largest drop moved by 17 ps between K3 and K4,
built with the same margins and differing by one port buffer, which is why
each margin takes the largest drop of several layouts. The repairs after
placement keep every cell's threshold voltage, since otherwise they trade
the surplus of paths that met for leakage, and the post-route ECO stage
gives SLVT cells with more than 25 ps of slack back to LVT, keeping the
design's worst slack where that is under 25 ps.

The global-route estimate takes its per-layer resistance and capacitance
from ``flow/layer_rc.tcl``, fitted to OpenRCX's extraction of a routed
layout. The fit meets the 10% bound on the mean per-net error of the 1,000
worst-slack nets, but not the bound on single nets (runs, layer RC record).
Most optimistic nets are short nets, whose pin-access vias no estimate
counts. Of the longer ones most are routed partly below the layers of their
global wires, or through more vias. Keeping those nets on the layers of
their global wires cures the first, but leaves the bound unmet. A fit taken
again on a layout of release 1.3 gave no better mean and is not used (runs,
record r12).

Scan
----

Every flip-flop but those of the reset synchronizers is a scan flip-flop. The
chains are 16, about 600 flip-flops each at ``HOLD_DEPTH`` 16, stitched by
location after global placement, with ``scan_in`` and ``scan_out`` on the west
edge. The clock gates take ``scan_en`` as their test enable. A chain never ends
on a synchronizer stage. The RTL ties ``scan_out`` low and the scan step
rewires it.

Spare cells
-----------

The layout carries spare cells, so that a change of function after the masks
are made can be wired in metal alone. They stand in 40 groups of 21 cells,
the logic gates at the smallest size that the kit's don't-use list allows:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - In a group
     - Use
   * - ``INVx1``, ``INVx2``
     - 2, 1
     - inverters of two drive strengths
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - buffers of two drive strengths, for long patch nets
   * - ``NAND2x1``, ``NOR2x1``
     - 3, 3
     - 2-input NAND and NOR
   * - ``AOI21x1``, ``OAI21x1``
     - 2, 2
     - AND-OR-invert and OR-AND-invert
   * - ``AO22x1``
     - 1
     - 2:1 mux with an inverter on its select, since the library has no mux
   * - ``XOR2x1``
     - 1
     - exclusive OR
   * - ``SDFHx1``
     - 2
     - scan flip-flops
   * - ``TIELOx1``
     - 2
     - ties of the spares' inputs

That is 840 cells, 1.66% of the placed cells of the standard layout S7. The
groups are
made at the end of placement, after its setup and hold repair and detailed
placement, in the free row space that these leave, and are legalized with
every other cell locked. No placed cell moves or changes master for them, so
the repaired timing stands and the repair buffers count in the groups'
reach. Of the 40 groups, 32 are unit groups and 8 cover groups.

Each unit of the data flow gets unit groups in proportion to its cells,
weighted by how likely a change is to land there: the register file with the
AXI slave and the reset logic at 3, the ports with their hold queues and the
migration controller with the remap table at 1.5, the throttle at 1 and the
filters at 0.5. Within a unit the groups go near the centres of a k-means
partition of its cells, each to the nearest bin of free row space (square
bins of 12 rows) with twice the group's area free within four bins of its
centre. A group whose centre falls on a macro searches further out. The port
groups thus lie along the north edge with the hold queues, and the register
file's groups follow its registers across the south half. The cover groups
come last, each in the free bin within 24 um of the farthest cell that takes
in the most cells still beyond 24 um of every group, repair buffers included,
and they are legalized in the same way. The SRAMs' input pins count as cells
there, because the tree's hold repair buffers them in channels that may hold
no cell at placement: without them one such buffer lay 32.5 um from every
group.

Every standard cell must lie within 30 um of a group's centre. A patch net
from a spare to the cell it serves is then at most about 42 um of Manhattan
wire, about 8 fF on M2 to M5, which the weakest spare drives in about 70 ps
at the slow corner. A patch of four such hops costs about 300 ps, which fits
in the 0.8 ns cycle beside the short register-to-register paths that a change
of function usually adds. The cover groups reach to 24 um, a fifth inside
the limit, because the tree and the routing repairs add cells after
placement. With eight cover groups the farthest cell of the release layout
lies 24.5 um from a group at placement and after routing.

Spare gates, their ties and the tie nets are held (dont_touch) from their
creation, so no later repair resizes, buffers or removes them, and from the
end of placement they are FIRM. A held flip-flop stops the tree builder, so
the spare flip-flops are released before the tree is built, become sinks of
the free-running ``clk`` tree, and are held again once it exists. They sit on
the scan chains with ``D`` tied low, so that a register made from one is
tested by the chains. Each follows the nearest chain flip-flop that no other
spare follows, because a second spare after the same flip-flop would rewire
the first, which is held. Its ``SE`` takes that flip-flop's branch of the
scan-enable tree, because a far leaf would add a long wire to a net that
repair has already buffered. ``scripts/check_spares.py`` runs after
placement, the tree, routing and the final report, and fails on a spare whose
count, master, place or orientation differs from placement's, on a spare
input off its tie, on a spare output that drives anything, on a spare
flip-flop off the chains or clocked through a gate, and on a standard cell
farther than 30 um from a group. ``SPARE_GROUPS`` set to 0 places the same
netlist without spares, for comparison only, and such a layout passes the
check only when the check is given the same setting.

Throughput
----------

With back-to-back requests on both ports and no range draining, every cycle
completes two lookups. The workload run of the testbench prints
``FIGURE lookups_per_kcycle N``, the lookups completed per 1,000 cycles, which
must be 2,000.

8 GB window derivative
----------------------

The derivative ``sbb_8gb`` serves a GPU with twice the HBM, so its migratable
window is 8 GB, 4,096 ranges of 2 MB. It is the 1.25 GHz grade of release 1.5
with twice the table capacity and a floorplan of its own, built from the same
RTL, constraints and scripts as the 4 GB block in the same checkout. The
design description ``design_8gb.json`` selects it by the define
``SBB_WINDOW_8GB``, which the RTL and the bench both read; ``design.json``
leaves it undefined and builds the 4 GB block, whose function is release
1.5's in every cycle. Its sign-off configuration is ``signoff/sbb_8gb.toml``
and its build folder ``build/sbb_8gb/``. Clocks, modes, port prefixes, port
budgets, uncertainties and two lookups a cycle are those of ``sbb_1g25``.

Function
~~~~~~~~

Only the widths that follow from the window change, and the crossing
registers of section "Crossings" add cycles to maintenance operations, never
to a lookup. Latency stays 4 cycles, ``HOLD_DEPTH`` stays 16, and sampling,
epoch, drain, replay, filters, throttle, clock gates and the AXI protocol are
release 1.5's.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 4 GB block
     - Derivative
   * - Window compare
     - ``addr[47:32]`` with WINDOW[15:0]
     - ``addr[47:33]`` with WINDOW[15:1]; WINDOW[0] reads 0 and is ignored
       on write
   * - Range
     - ``addr[31:21]``, 2,048 ranges
     - ``addr[32:21]``, 4,096 ranges
   * - Frames (near and far)
     - 11 bits, taken modulo 2,048
     - 12 bits, taken modulo 4,096
   * - Near pool count
     - 0 to 2,048 (above reserved), end 12 bits
     - 0 to 4,096 (above reserved, initialises as 4,096), end 13 bits
   * - ``cpy_cmd_src_frame``, ``cpy_cmd_dst_frame``
     - 11 bits
     - 12 bits
   * - TABLE_CMD index, LAST_SWAP ranges
     - 11 bits
     - 12 bits
   * - Remap entry (16 bits)
     - valid (15), die (14), spare (13:11), frame (10:0)
     - valid (15), die (14), spare (13:12), frame (11:0)
   * - Count word (32 bits)
     - count (15:0), near (16), frame (27:17), spare (31:28)
     - count (15:0), near (16), frame (28:17), spare (31:29)
   * - Owner word (16 bits)
     - valid (15), range (10:0)
     - valid (15), range (11:0)
   * - Words a row (remap, count, owner)
     - 4
     - 8
   * - Index r of a table
     - bank ``r[10]``, row ``r[9:2]``, slot ``r[1:0]``
     - bank ``r[11]``, row ``r[10:3]``, slot ``r[2:0]``
   * - ID
     - 0x5BB0_0101
     - 0x5BB0_0201
   * - Response address of a remapped lookup
     - ``{addr[47:32], entry.frame, addr[20:0]}``
     - ``{addr[47:33], entry.frame, addr[20:0]}``

Every register field keeps its bit position and a field that grows takes the
next bit, which the 4 GB block reads as zero and ignores on write (SBB
interface, section "8 GB window derivative"). An address outside the window
never matches a draining range, whatever its bits 32:21 hold. The bank and row
split is unchanged (a bank bit and an 8-bit row), so the scan, initialisation
and table commands take as many row cycles as before, on rows twice as wide.
The ranking compares the eight ranges of a row in the two cycles that the
scan spends on each row, with the same rules: a strictly better sum replaces
a candidate, so a tie goes to the lower index, and every count is written
back halved.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instances
     - Macro
     - Contents
   * - remap banks 0 and 1
     - ``fakeram_256x128``
     - replica A for port 0, 4,096 entries of 16 bits, eight a row
   * - remap banks 2 and 3
     - ``fakeram_256x128``
     - replica B for port 1, the same
   * - count banks 0 and 1
     - ``fakeram7_256x256``
     - port 0's sampled counts, 4,096 words of 32 bits, eight a row
   * - count banks 2 and 3
     - ``fakeram7_256x256``
     - port 1's sampled counts
   * - owner banks 0 and 1
     - ``fakeram_256x128``
     - near-frame owner map, 4,096 frames of 16 bits, eight a row

Ten macros, 19,599 um2 (six of 16.72 by 84.00 um and four of 33.25 by
84.00 um), against 9,831 um2. Both kinds have no write mask, a 218 ps access
and a 50 ps setup in their typical view, so every partial update stays a
read-modify-write with a one-row forwarding register, now 128 or 256 bits
wide. The wrapper ``sbb_sram_256x256`` is the only module that names the
256x256 macro, as ``sbb_sram_256x128`` and ``sbb_sram_256x64`` are for the
others.

Crossings
~~~~~~~~~

Three kinds of path cross the derivative's die, whose macro columns take
about 160 um of its width: the ranking scan brings port 0's count rows to the
migration controller in the east; the flip and initialisation write replica A
in the west and replica B in the east in the same cycle; and the AXI table
commands go from the register file in the west to the owner map in the middle
and the east banks. Each takes one pipeline register stage in the RTL, equal
on both sides of a same-cycle write, and never a multicycle exception. The
4 GB block has none of these registers.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Register stage in the derivative
   * - Row maintenance (flip, table command, initialisation)
     - every bank's address, write enable and write row pass one register
       between the controller and the bank, on both replicas and on the
       count and owner banks alike, so every write of one row still reaches
       all its banks in the same cycle; the row read back to the controller
       passes one register
   * - Slot request and grant
     - each port's ``slot_request`` passes one register, as its writes do,
       and each grant returns through one register
   * - Ranking scan
     - both ports' count rows pass one register on their way to the
       controller, and the halved rows one register on their way back
   * - Table commands
     - the latched command and TABLE_WDATA pass one register from the
       register file to the controller, and the word for TABLE_RDATA one
       register back

A register on the write path moves the cycle in which a write reaches the
banks. So that an accepted lookup never meets a maintenance access on its
single-port bank, each port's slot request is pipelined as its writes are:
the port sees the request rise and fall in the same cycles, relative to the
accesses that reach its banks, as in the 4 GB block. The slot that a port
frees by dropping ready, the drain's release after a flip and the replay are
therefore counted from the cycle in which the last write reaches the banks,
not from the cycle in which the controller issues it. A lookup accepted in
the cycle in which the request rises at the port still completes its four
cycles before the first maintenance access, a flip is never lost, and a
replayed request reads the new entry. The pipeline model is run at the
derivative's write latency (section "Verification").

Maintenance operations are therefore a few cycles longer than in the 4 GB
block: the scan lasts 1,033 cycles, a table read or write at most
four cycles longer than in the 4 GB block, a flip at most two cycles longer
and an initialisation at most four cycles longer. Software sees them only
through TABLE_BUSY, MIG_BUSY and STATUS.DRAINING, whose rules are unchanged.

Size and outline
~~~~~~~~~~~~~~~~

The wider rows add about 1,100 flip-flops (remap and count rows and their
forwarding registers, owner rows), the crossings' registers about 700 more,
and the ranking of eight ranges a row about 2,000 cells. The first synthesis
is expected near 46,000 cells, against about 39,500 for release 1.5, and
about 58,000 placed cells with scan, the tree, repair and spares (cell
ceiling 116,000 in the locked limits). Standard-cell area is expected near
7,900 um2. At 52% starting utilization the core is about 52,500 um2, roughly
281 by 187 um in 3:2. The floorplan script applies the formula of section
"Core area and outline" with the derivative's macro area, and the outline is
fixed at the derivative's RTL freeze.

Floorplan
~~~~~~~~~

::

         north: port 0 fabric pins                       port 1 fabric pins
   +-----------------------------------------------------------------------------+
   | port 0     | A0 |    | C0 |    | O0 | C2 |    | B0 |  port 1 pipeline       |
   | pipeline  S1 MX | ch | MX | ch | MX |R180| ch |R180 S1 and hold queue       |
 W | AXI, regs  |----|    |----|    |----|----|    |----|  migration, copy       | E
   | near       | A1 |    | C1 |    | O1 | C3 |    | B1 |  throttle              |
   | filters    | R0 |    | R0 |    | R0 | MY |    | MY |  far filters           |
   +-----------------------------------------------------------------------------+
         south: occupancy channels 0 to 15                  16 to 31

The macros stand two high in five columns. Each port's remap replica is the
outer column, with its pins facing the port's own region, where the lookup
stages that read it sit, so its address pins stay within 30 um of that
port's S1 registers as in the 4 GB floorplans. The port's count banks stand
next to it, facing a channel of their own between the two columns, and the
owner map stands in the middle, back to back with port 1's count banks and
facing a narrow channel of its own. Pins keep release 1.4's rule (sides,
dictionary order, at least 0.8 um apart on a layer), except that ``clk`` is
at the middle of the west edge. Every place is derived in the floorplan
script from the outline, the macro set and the unit areas by query, and the
script gives the 4 GB outlines their floorplans unchanged.

The derivative's RTL is frozen at commit 2e8f955. Its synthesis gives 47,704
cells, 12,201 of them registers, and 6,561.5 um2 of standard-cell footprint,
from which the formula of section "Core area and outline", with the macro
area of 19,599 um2, gives a core of 274.698 by 183.06 um (50,286 um2, 52.0%
with the macros, aspect 1.501) and a die of 279.018 by 187.38 um (52,282
um2). The flow takes the core from its settings (``OUTLINE_CORE``) since,
and an RTL change of the derivative needs a reason from a sign-off report,
a review finding or a failing test, named in its commit. The figures below
follow from that netlist.

Every fakeram has its address and control pins at the north end of its pin
edge. The upper bank of each column is therefore mirrored about the x axis
(MX over R0, R180 over MY), so that the two banks' address pins meet at the
middle of the column. A mirrored bank's M4 pins would lie half a track off
the M4 tracks, where the router finds no access to them, so the script
lowers it by whole rows until they lie on the tracks (1.08 um here). A
fakeram obstructs M1 to M4, so only M6 crosses a column from west to east,
and the columns fill most of the core's height. The height that the banks
and their halos leave therefore goes between each column's two banks, 7.56
um after the mirrored bank is lowered, as a channel of M2 and M4 tracks
across the band. The band is 176.88 um tall (6.48 to 183.36 um), which
leaves no rows north or south of it.

A channel is sized for one register for each macro pin that faces it, with a
2.16 um halo on either side, at a density that leaves room for the logic
around those registers. A register is taken at the mean footprint of the
netlist's flip-flops as scan flip-flops (0.365 um2). At the 60% of the 4 GB
floorplans the count banks' channels were 10.5 um wide, their
read-modify-write logic and the scan's crossing registers did not fit beside
the pins, and the global route overflowed where their wires crossed the
columns. The derivative takes 25%: a port channel is sized for 790 signal
pins a bank height and the owner channel for 267.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Across the core, west to east
     - Width
   * - west region (port 0, AXI slave and register file, near filters)
     - 35.42 um
   * - remap replica A (16.72 um, 16.85 um on the grid)
     - 16.85 um
   * - port 0 channel, between macro edges
     - 18.27 um
   * - port 0 count column (33.25 um, 33.26 um on the grid)
     - 33.26 um
   * - owner channel, between macro edges
     - 9.09 um
   * - owner column, back to back with port 1's count column
     - 16.85 um
   * - port 1 count column
     - 33.26 um
   * - port 1 channel, between macro edges
     - 18.16 um
   * - remap replica B
     - 16.85 um
   * - east region (port 1, migration controller, throttle, far filters)
     - 76.84 um

The regions share the width left by the band in proportion to their units'
cell area (1,902 um2 west, 4,104 um2 east), so they are about a quarter
full. At the platform's placement target density of 60% the placer packs
their logic into clusters at the channel mouths, so the derivative places
at 45%. Global placement draws each port's pipeline towards its fabric pins
on the north edge, away from the middle of its remap column, so the S1
registers that drive a replica's address pins (eight a port) are held in a
strip of the port's region beside the column, 8 um wide and 12.69 um tall,
around the point where the two banks' address pins meet. At placement they
stand 13.0 to 23.8 um from those pins.

Occupancy channels 0 to 15 lie along the west region (from x 2.4 um,
reaching under replica A, since the region is narrower than 128 pins need)
and 16 to 31 along the east region (from x 201.8 um). ``clk`` is at y
94.284 um, 0.59 um above the middle of the west edge, whose pins stand
1.152 um apart. The rows outside the macros are 1.43 times the standard
outline's, so the derivative has 56 spare groups, 12 of them cover groups,
against 40 and 8.

Power and tree
~~~~~~~~~~~~~~

For static IR drop each ``fakeram_256x128`` is taken at 4.375 mW and each
``fakeram7_256x256`` at 8.125 mW, 58.75 mW together. A remap or owner column
draws 8.75 mW over 16.72 by 168 um (3.1 W/mm2) and a count column 16.25 mW
over 33.25 by 168 um (2.9 W/mm2), so the M8 and M9 strap pitch over each
column is derived from its macros' power over their area, and the bump
sources from the outline. The port registers' clock arrival against the mean
arrival, which sets the occupancy inputs' slack, is measured from the first
placement.

The mesh at half its pitch (5.4 um) carries 3.56 W/mm2 over the remap columns
of the 4 GB outlines (a ``fakeram_256x64`` at 2.5 mW), whose release layouts
stay well within the drop limit. Each column of the derivative takes the
mesh pitch of 10.8 um divided by the least whole number that keeps its power
density times pitch within that load, which is 2 for both kinds: the remap
and owner columns load their straps to 88% of it and the count columns to
82%, so every column has M8 and M9 straps at 5.4 um, on the core mesh's
track phase. A denser phase-locked pitch (3.6 um) would also break the
1.0 um spacing that 1.6 um straps need on M8 and M9. Over the outline the
bump array of section "Power grid and IR drop" gives 15 sites of each rail
(5 by 3), modelled on the routed layout as 188 points on the VDD straps and
255 on the VSS straps.

A fakeram obstructs M1 to M4, so M6 is the only layer that runs east to
west over a macro column, and the count and remap rows cross the columns on
it. The derivative's M6 straps are at 10.8 um instead of 5.4 um, which
halves the share of M6 that they take over the columns. Each M7 strap still
meets an M6 strap at every crossing. On the first layout the drop stays
within 2.65% on VDD and 1.84% on VSS (runs, record r17).

Closure. The derivative's placement reads the clock gates' latencies of its
own routed tree, each scan chain starts at its band's flop nearest its
``scan_in`` pin, the occupancy registers of each filter hang on one subtree
of the clock tree, and the post-route ECO sizes hold padding to both corners
in three rounds on routes extracted again. Its stage margins are its own:
240, 125 and 20 ps, the largest drops of its layouts D1 and D4, confirmed on
D6 (runs, record r18) and on D7 (232.4, 119.2 and 6.5 ps, record r19). The
occupancy inputs remain the block's narrowest timing window: 550 ps of the
800 ps period are outside the block, and on D7 their setup at SS and hold at
FF are +2.2 and +3.0 ps at the least registers.

Verification
~~~~~~~~~~~~

The bench is one bench for both window sizes, written from this
specification: every run and check of the 4 GB bench stays and passes on the
4 GB block, and the derivative adds runs that reach ranges, frames, pool
bases, counts and table indices at and above 2,048, the top range 4,095 and
window bit 33, a flip under back-to-back lookups on both ports and a replay
after a flip. The reference model takes the window size. The pipeline model
is checked at the derivative's write latency, each counterexample of the
write latency without the pipelined slot request a bench run. The 4 GB block
of the derivative's sources is proven equivalent to release 1.5's RTL from
reset, unit by unit.

The pipeline model takes the write latency, counted in edges from a row
access leaving the controller to its bank (1 in the 4 GB block, 2 in the
derivative), and the number of registers on the slot request and on the
grant. Its controller may release the request as early as the cycle in which
it issues its last row write. At every edge at which a row access reaches the
banks, neither port may hold a lookup in S1 and both grants must be high,
because a bank whose grant has fallen is given back to the lookups and the
write is dropped. ``make model`` builds the derivative's configurations from
``model/pipeline.m`` with the constants changed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Write latency
     - Slot registers
     - Result
     - States
   * - ``pipeline``
     - 1
     - 0
     - no error, every cover reached
     - 9,714,618
   * - ``pipeline_8gb``
     - 2
     - 1
     - no error, every cover reached
     - 10,325,226
   * - ``pipeline_8gb_direct``
     - 2
     - 0
     - counterexample, expected by ``make model``
     - 3,456,583 and 3,878,934 before the error, as the threads meet it

Without the registered request and grant, a controller that releases the
request in the cycle of its last row write lets both grants fall one edge
before that write reaches the banks. The cold range's entry of the flip is
then lost, so its lookups, replayed ones included, go to its old frame, which
holds the hot range's data. The shortest trace needs no traffic. With the
release one cycle later, or without the grant check, the same configuration
finds no error, and in no configuration does a lookup meet a row access at a
bank. The bench runs the flip with the two ranges in one row and in two rows,
idle and under back-to-back lookups with held requests on both ports, checks
that both grants are high at every remap bank write, and checks the new
entries of both ranges in the first responses after the drain. Table commands
are not part of the pipeline model, so the replay of a request that is not
held for a drain, which a table write can pause, is unchecked.

References
----------

* "Decimated Signal Processing Moving Average Filter Fundamentals", sections
  "Cascaded Integrator Architecture" and "Bit Growth Mathematics".
* "Area and Power Consumption Efficient VLSI Implementation of Programmable
  Comb Decimation Filter with Low Switching Noise", sections "2 COMB decimator
  implementations" and "3 Programmable comb decimator".
