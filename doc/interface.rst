============================================
Seam bandwidth balancer: ports and registers
============================================

This document gives what is seen at the ports and registers of ``sbb``: every
port by edge, every software-visible register, and the outcome wherever two
requests can meet on one address or resource. The rules of the pipeline, the
migration, the filters and the throttle are given in the plan, and the
sections named below are those of the plan.

Budgets are the external part of the period, against the clock named and
counted from its mean arrival at the block's registers, as derived in the
plan's section "Port budgets". Every output is driven from a register except
``cpy_cmd_swap``, which is tied to 1 because the balancer issues only swaps.

Ports
-----

North edge
~~~~~~~~~~

Port 0's pins take the west half of the edge and port 1's the east half.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 9 47

   * - Name
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``fab_req0_valid``
     - 1
     - in
     - ``clk``
     - 400 ps
     - port 0 request valid
   * - ``fab_req0_ready``
     - 1
     - out
     - ``clk``
     - 400 ps
     - port 0 ready, registered. A request is accepted at an edge at which
       valid and ready are both high.
   * - ``fab_req0_addr``
     - 48
     - in
     - ``clk``
     - 400 ps
     - request address
   * - ``fab_req0_class``
     - 2
     - in
     - ``clk``
     - 400 ps
     - request class
   * - ``fab_rsp0_valid``
     - 1
     - out
     - ``clk``
     - 400 ps
     - high for one cycle for each response. There is no ready.
   * - ``fab_rsp0_addr``
     - 48
     - out
     - ``clk``
     - 400 ps
     - remapped address. The response fields have no reset and are valid
       only while ``fab_rsp0_valid`` is high.
   * - ``fab_rsp0_die``
     - 1
     - out
     - ``clk``
     - 400 ps
     - die that holds the address
   * - ``fab_rsp0_class``
     - 2
     - out
     - ``clk``
     - 400 ps
     - the request's class
   * - ``fab_rsp0_gen``
     - 1
     - out
     - ``clk``
     - 400 ps
     - generation tag, to be returned with the completion
   * - ``fab_cpl0_valid``
     - 1
     - in
     - ``clk``
     - 400 ps
     - completion of one port 0 response, performed at memory, registered
       at the pin
   * - ``fab_cpl0_gen``
     - 1
     - in
     - ``clk``
     - 400 ps
     - the completed response's generation tag
   * - ``fab_req1_valid``
     - 1
     - in
     - ``clk``
     - 400 ps
     - port 1 request valid
   * - ``fab_req1_ready``
     - 1
     - out
     - ``clk``
     - 400 ps
     - port 1 ready, registered
   * - ``fab_req1_addr``
     - 48
     - in
     - ``clk``
     - 400 ps
     - request address
   * - ``fab_req1_class``
     - 2
     - in
     - ``clk``
     - 400 ps
     - request class
   * - ``fab_rsp1_valid``
     - 1
     - out
     - ``clk``
     - 400 ps
     - high for one cycle for each response. There is no ready.
   * - ``fab_rsp1_addr``
     - 48
     - out
     - ``clk``
     - 400 ps
     - remapped address. The response fields have no reset and are valid
       only while ``fab_rsp1_valid`` is high.
   * - ``fab_rsp1_die``
     - 1
     - out
     - ``clk``
     - 400 ps
     - die that holds the address
   * - ``fab_rsp1_class``
     - 2
     - out
     - ``clk``
     - 400 ps
     - the request's class
   * - ``fab_rsp1_gen``
     - 1
     - out
     - ``clk``
     - 400 ps
     - generation tag
   * - ``fab_cpl1_valid``
     - 1
     - in
     - ``clk``
     - 400 ps
     - completion of one port 1 response, performed at memory, registered
       at the pin
   * - ``fab_cpl1_gen``
     - 1
     - in
     - ``clk``
     - 400 ps
     - the completed response's generation tag

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 9 47

   * - Name
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``occ_level``
     - 256
     - in
     - ``clk``
     - 550 ps
     - queue occupancy of channel c in bits ``8c+7:8c``, unsigned. Channels 0
       to 15 are near (west half of the edge) and 16 to 31 far (east half).

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 9 47

   * - Name
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``seam_inj_valid``
     - 8
     - in
     - ``clk``
     - 500 ps
     - bit p: seam port p injects in this cycle
   * - ``seam_inj_class``
     - 16
     - in
     - ``clk``
     - 500 ps
     - bits ``2p+1:2p``: class of seam port p's injection
   * - ``seam_throttle``
     - 32
     - out
     - ``clk``
     - 500 ps
     - bit ``4p+class``: the bucket of port p and that class holds fewer than
       3.0 tokens
   * - ``cpy_cmd_valid``
     - 1
     - out
     - ``clk``
     - 500 ps
     - copy command valid, held with its fields until accepted
   * - ``cpy_cmd_ready``
     - 1
     - in
     - ``clk``
     - 500 ps
     - the copy engine accepts the command at an edge at which valid and
       ready are both high
   * - ``cpy_cmd_swap``
     - 1
     - out
     - ``clk``
     - 500 ps
     - tied to 1: exchange the contents of the two frames (the only command
       issued)
   * - ``cpy_cmd_src_die``
     - 1
     - out
     - ``clk``
     - 500 ps
     - die of the hot range's frame
   * - ``cpy_cmd_src_frame``
     - 11
     - out
     - ``clk``
     - 500 ps
     - the hot range's frame
   * - ``cpy_cmd_dst_die``
     - 1
     - out
     - ``clk``
     - 500 ps
     - die of the cold range's frame
   * - ``cpy_cmd_dst_frame``
     - 11
     - out
     - ``clk``
     - 500 ps
     - the cold range's frame
   * - ``cpy_done_valid``
     - 1
     - in
     - ``clk``
     - 500 ps
     - one cycle: the accepted command has finished. Registered at the pin.
   * - ``cpy_done_error``
     - 1
     - in
     - ``clk``
     - 500 ps
     - with ``cpy_done_valid``: the command failed and neither frame changed

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 9 47

   * - Name
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     - root
     - none
     - core clock, 1.25 GHz in ``func``, 100 MHz in ``shift``
   * - ``clk_axi_en``
     - 1
     - in
     - ``clk``
     - 300 ps
     - high in every second ``clk`` cycle. Enables the AXI clock gate.
   * - ``rst_n``
     - 1
     - in
     - async
     - none
     - core reset, active low, at least 4 ``clk`` cycles. The wire to the
       synchronizer is held within 0.8 ns.
   * - ``rst_axi_n``
     - 1
     - in
     - async
     - none
     - AXI reset, active low, at least 4 ``axi_clk`` cycles. The wire to the
       synchronizer is held within 0.8 ns.
   * - ``scan_en``
     - 1
     - in
     - none
     - none
     - 0 in functional operation, 1 to shift the scan chains, constant in
       each mode
   * - ``scan_in``
     - 16
     - in
     - ``clk``
     - 500 ps, 2.0 ns in ``shift``
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``clk``
     - 500 ps, 2.0 ns in ``shift``
     - scan chain outputs
   * - ``irq``
     - 1
     - out
     - ``clk``
     - 400 ps
     - interrupt, active high, level
   * - ``axi_awvalid``
     - 1
     - in
     - ``axi_clk``
     - 900 ps
     - write address valid
   * - ``axi_awready``
     - 1
     - out
     - ``axi_clk``
     - 900 ps
     - write address ready
   * - ``axi_awaddr``
     - 16
     - in
     - ``axi_clk``
     - 900 ps
     - write byte address. Bits 1:0 are ignored.
   * - ``axi_awprot``
     - 3
     - in
     - ``axi_clk``
     - 900 ps
     - ignored
   * - ``axi_wvalid``
     - 1
     - in
     - ``axi_clk``
     - 900 ps
     - write data valid
   * - ``axi_wready``
     - 1
     - out
     - ``axi_clk``
     - 900 ps
     - write data ready
   * - ``axi_wdata``
     - 32
     - in
     - ``axi_clk``
     - 900 ps
     - write data
   * - ``axi_wstrb``
     - 4
     - in
     - ``axi_clk``
     - 900 ps
     - byte strobes, honoured bytewise
   * - ``axi_bvalid``
     - 1
     - out
     - ``axi_clk``
     - 900 ps
     - write response valid, held until taken
   * - ``axi_bready``
     - 1
     - in
     - ``axi_clk``
     - 900 ps
     - write response ready
   * - ``axi_bresp``
     - 2
     - out
     - ``axi_clk``
     - 900 ps
     - OKAY (0) or SLVERR (2)
   * - ``axi_arvalid``
     - 1
     - in
     - ``axi_clk``
     - 900 ps
     - read address valid
   * - ``axi_arready``
     - 1
     - out
     - ``axi_clk``
     - 900 ps
     - read address ready
   * - ``axi_araddr``
     - 16
     - in
     - ``axi_clk``
     - 900 ps
     - read byte address. Bits 1:0 are ignored.
   * - ``axi_arprot``
     - 3
     - in
     - ``axi_clk``
     - 900 ps
     - ignored
   * - ``axi_rvalid``
     - 1
     - out
     - ``axi_clk``
     - 900 ps
     - read data valid, held until taken
   * - ``axi_rready``
     - 1
     - in
     - ``axi_clk``
     - 900 ps
     - read data ready
   * - ``axi_rdata``
     - 32
     - out
     - ``axi_clk``
     - 900 ps
     - read data, 0 with SLVERR
   * - ``axi_rresp``
     - 2
     - out
     - ``axi_clk``
     - 900 ps
     - OKAY (0) or SLVERR (2)

Fabric ports
------------

A request accepted at edge n gets its response from edge n+4 unless it is
held, and a held request gets its response three cycles after it re-enters
S1. Each port's responses leave in the order in which its requests were
accepted. The two ports are independent, and nothing orders one port's
responses against the other's. The response fields, the ready conditions, the
hold rule and the counting of completions are given in the plan's sections
"Address decode and remap" and "Lookup pipeline".

``fab_req*_ready`` is registered. It rises one cycle after ENABLE is set, at
the edge after the one at which the write acts, when none of the other
conditions holds, and it falls in the cycle after a condition first holds, so
one more request can be accepted in that cycle. It does not depend on
``fab_req*_valid`` in the same cycle.

A completion presented in cycle t changes the in-flight count at the edge that
ends cycle t+1, and INFLIGHT0 and INFLIGHT1 show it from cycle t+2. A
completion presented in a cycle in which STATUS.RUN is 0 is ignored.

Seam throttle
-------------

``seam_inj_valid`` and ``seam_inj_class`` are registered before they reach the
buckets, and ``seam_throttle`` is registered. An injection presented in cycle
t is counted at the edge that ends cycle t+1, and ``seam_throttle`` shows its
effect from cycle t+2. A seam port is expected to stop injecting a class in
the cycle after it sees that class's bit high. The bucket arithmetic is given
in the plan's section "Throttle".

Copy engine
-----------

The balancer issues one command at a time and never issues a second before the
first one's ``cpy_done_valid``. ``cpy_cmd_valid`` and the command fields stay
unchanged from the cycle in which valid rises until the edge at which ready is
high. ``cpy_cmd_swap`` is tied to 1. A command is outstanding from the cycle
in which it is accepted until its done is taken. ``cpy_done_valid`` and
``cpy_done_error`` are registered at the pins, and a done presented while no
command is outstanding, including one presented before the command is
accepted, is ignored. When the command and its fields are set, and when
COPY_LATE is raised, are given in the plan's section "Swap".

AXI4-Lite slave
---------------

The slave serves one transaction at a time. It takes the address and the data
of a write in either order or together, and while it holds one half of a write
it takes only the other half. When the slave is idle and a write (address and
data) and a read are presented together, it takes all three at the same edge
and serves the write first. When the slave is idle and AW and AR are
presented together, it takes both at that edge, with or without W, and serves
the write first. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are low while ``rst_axi_n`` or ``rst_n`` is in reset and while
a transaction is in progress, and they rise again at the edge at which the
last response is taken. Each register access acts exactly once in the ``clk``
domain. The response is OKAY unless stated otherwise below. An unmapped
address answers SLVERR, a read then returns 0 and a write has no effect. A
write to a read-only register has no effect and answers OKAY. A read of a
mapped address always answers OKAY. Unused bits read 0.

Register access timing
~~~~~~~~~~~~~~~~~~~~~~

A transaction is handed to the register file at the first ``axi_clk`` edge
after the slave holds it whole, once the register file has dropped its
acknowledge of the transaction before. The register file takes it in the
``clk`` cycle that begins at that edge, decodes it in the next cycle, and a
write acts at the edge that ends the decode cycle. When the slave was idle,
that is the fourth ``clk`` edge (the second ``axi_clk`` edge) after the edge at
which the slave took the address, or the second half of a write. A read
returns the registers as they stand just before that same edge, except
NEAR_SUM, FAR_SUM and THROTTLE, which are taken one ``clk`` edge later.
BVALID or RVALID rises at the third ``axi_clk`` edge after that handshake and
is held until taken. The slave can take the next transaction at the
``axi_clk`` edge after the one at which the response is taken, so with BREADY
or RREADY high a transaction takes five ``axi_clk`` cycles. Of a write and a
read taken together, the read's RVALID rises three ``axi_clk`` edges after the
write's BVALID. The locks and the TABLE_CMD rules take STATUS.RUN and
TABLE_BUSY as they stand in the decode cycle.

Registers
---------

Access types: RO read-only, RW read and write, RW* read and write but locked
while STATUS.RUN is 1, W1C write 1 to clear, WO write-only (reads return 0).

.. list-table::
   :header-rows: 1
   :widths: 12 17 8 14 49

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5BB0_0100
     - 31:0 identification
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0402
     - 0 ENABLE, 1 MIGRATE, 11:8 SAMPLE_SHIFT
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x0000_0000
     - RO: 0 RUN, 1 MIG_BUSY, 2 DRAINING, 3 GEN, 4 TABLE_BUSY.
       W1C: 8 SWAP_DONE, 9 SWAP_SKIPPED, 10 DRAIN_TIMEOUT, 11 COPY_LATE,
       12 COPY_ERROR
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0x0000_0800
     - 12:8 enable of STATUS bits 12:8 into ``irq``
   * - 0x010
     - WINDOW
     - RW*
     - 0x0000_0000
     - 15:0 window base, compared with ``addr[47:32]``
   * - 0x014
     - DIE
     - RW*
     - 0x0000_2000
     - 0 DIE_ID, 13:8 DIE_BIT (0 to 47, 48 to 63 reserved)
   * - 0x018
     - POOL_NEAR
     - RW*
     - 0x0400_0000
     - 10:0 near base frame, 27:16 near count (0 to 2048, above reserved)
   * - 0x01C
     - POOL_FAR
     - RW*
     - 0x0000_0000
     - 10:0 far base frame
   * - 0x020
     - EPOCH
     - RW
     - 0x0001_0000
     - 31:0 epoch length in ``clk`` cycles (0 acts as 1)
   * - 0x024
     - HYSTERESIS
     - RW
     - 0x0000_0010
     - 16:0 margin of the hot sum over the cold sum
   * - 0x028
     - NEAR_THRESHOLD
     - RW
     - 0x003F_FFFF
     - 21:0 a swap needs NEAR_SUM below this
   * - 0x02C
     - DRAIN_TIMEOUT
     - RW
     - 0x0000_1000
     - 23:0 drain time-out in ``clk`` cycles, taken when a drain starts: a
       write acts from the next drain
   * - 0x030
     - COPY_WAIT
     - RW
     - 0x0001_86A0
     - 31:0 cycles from the rise of ``cpy_cmd_valid`` before COPY_LATE is
       set, taken when ``cpy_cmd_valid`` rises: a write acts from the next
       command
   * - 0x034, 0x038, 0x03C
     - FAR_THRESHOLD0 to 2
     - RW
     - 0x003F_FFFF
     - 21:0 FAR_SUM thresholds of the rate scales 1/2, 1/4 and 1/8
   * - 0x040 + 4c
     - RATE[c], c = 0 to 3
     - RW
     - 0x0000_0400
     - 17:0 tokens a cycle for class c, 8.10 fixed point (0x400 is 1.0)
   * - 0x050 + 4c
     - BURST[c], c = 0 to 3
     - RW
     - 0x0000_4000
     - 17:0 burst of class c, 8.10 fixed point, at least 3.0 (0xC00)
   * - 0x060
     - TABLE_CMD
     - WO
     - none
     - 10:0 index, 17:16 table, 25:24 op. A write starts a command.
   * - 0x064
     - TABLE_WDATA
     - RW
     - 0x0000_0000
     - 31:0 data of a table write (15:0 for remap and owner words)
   * - 0x068
     - TABLE_RDATA
     - RO
     - 0x0000_0000
     - 31:0 result of the last table read command
   * - 0x070
     - LAST_SWAP
     - RO
     - 0x0000_0000
     - 10:0 hot range, 26:16 cold range of the last swap started
   * - 0x074
     - SAMPLE_DROPS
     - RO
     - 0x0000_0000
     - 15:0 port 0, 31:16 port 1, each saturating
   * - 0x078
     - INFLIGHT0
     - RO
     - 0x0000_0000
     - port 0: 11:0 generation 0, 27:16 generation 1
   * - 0x07C
     - INFLIGHT1
     - RO
     - 0x0000_0000
     - port 1: 11:0 generation 0, 27:16 generation 1
   * - 0x080
     - NEAR_SUM
     - RO
     - 0x0000_0000
     - 21:0 sum of LEVEL[0] to LEVEL[15]
   * - 0x084
     - FAR_SUM
     - RO
     - 0x0000_0000
     - 21:0 sum of LEVEL[16] to LEVEL[31]
   * - 0x088
     - THROTTLE
     - RO
     - 0x0000_0000
     - 31:0 ``seam_throttle`` as driven
   * - 0x100 + 4c
     - LEVEL[c], c = 0 to 31
     - RO
     - 0x0000_0000
     - 17:0 filter output of channel c (0 to 261,120)

Every other offset is unmapped, including 0x06C and 0x08C to 0x0FC.

Control and status
~~~~~~~~~~~~~~~~~~

ENABLE starts the balancer and clearing it is a stop request, as given in the
plan's section "Stop request". STATUS.RUN is 1 while the balancer runs or
stops. RUN rises at the edge after the one at which the write that sets
ENABLE acts, as ready does. MIG_BUSY is 1 while the migration controller is
not idle (scan, swap or table operation), DRAINING while a drain is active,
GEN is the current
generation bit and TABLE_BUSY is 1 from the cycle after a write to TABLE_CMD
starts a command until that command has finished, including any wait for a
scan, a flip or another maintenance operation. It falls in the cycle after
the command releases the bank slots. MIG_BUSY and DRAINING give the
controller's state in the cycle before the edge at which the read acts.
SAMPLE_SHIFT of 0 is taken as 1.

The W1C bits are sticky and are set by these events, as the plan's section
"Swap" describes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Bit
     - Set when
   * - SWAP_DONE
     - a flip has been written (step 6)
   * - SWAP_SKIPPED
     - a swap was wanted but the reused generation had requests in flight
       (step 1)
   * - DRAIN_TIMEOUT
     - a drain was abandoned (step 3)
   * - COPY_LATE
     - no done was presented in the first COPY_WAIT cycles of a command,
       counted from the cycle in which ``cpy_cmd_valid`` rises, once for each
       command (step 4)
   * - COPY_ERROR
     - a done arrived with ``cpy_done_error`` 1

SWAP_DONE, DRAIN_TIMEOUT and COPY_ERROR are set at the edge after the one at
which the drain ends, SWAP_SKIPPED at the edge after the one that ends the
second decision cycle, and COPY_LATE at the edge that ends cycle COPY_WAIT + 2
of the command, the cycle in which ``cpy_cmd_valid`` rises counted as 1.

``irq`` is registered. It is 1 in the cycle after any STATUS bit of 12:8 and
its IRQ_ENABLE bit are both 1, and 0 in the cycle after none is.

Revision 1.2
~~~~~~~~~~~~

Revision 1.2 adds a sticky status bit for a full hold queue and its interrupt
enable, and the rest of the interface is as above. Release 1.2 made it by a
metal-only ECO on the layout of release 1.1, and release 1.3 is built from
sources that contain it. The two revisions are told apart by ID, which reads
0x5BB0_0100 in revision 1.1 and 0x5BB0_0101 in revision 1.2.

.. list-table::
   :header-rows: 1
   :widths: 12 17 8 14 49

   * - Offset
     - Name
     - Access
     - Reset
     - Fields in revision 1.2
   * - 0x000
     - ID
     - RO
     - 0x5BB0_0101
     - 31:0 identification
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x0000_0000
     - the fields of release 1.1, and W1C: 13 HOLD_FULL
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0x0000_0800
     - 13:8 enable of STATUS bits 13:8 into ``irq``

HOLD_FULL is set at the edge after the one at which the count of either
port's hold queue rises to ``HOLD_DEPTH`` (16). A request taken at edge n
enters the queue at edge n+1, so when that request fills the queue, HOLD_FULL
is set at edge n+2 and a read that acts at edge n+3 or later returns it. It is
set once for each filling, and once when both queues fill at the same edge. A
queue that stays full, or that takes a push and a pop in the same cycle while
full, does not set it again. A write of 1 to bit 13 clears it,
also while the queue stays full, and it is set again only once a queue's count
has dropped below ``HOLD_DEPTH`` and risen to it.

Like bits 12:8, HOLD_FULL is sticky, and a fill and a write of 1 that act at
the same edge leave it 1. A core reset clears HOLD_FULL and IRQ_ENABLE bit 13.
``irq`` is 1 in the cycle after any STATUS bit of 13:8 and its IRQ_ENABLE bit
are both 1, and 0 in the cycle after none is, so a HOLD_FULL set at edge m
with its enable at 1 raises ``irq`` at edge m+1.

8 GB window derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative ``sbb_8gb`` (plan, section "8 GB window derivative") has the
ports of the 4 GB block with two widths changed, and the registers of
revision 1.2 with the fields below grown. Every field keeps its bit position,
and a field that grows takes the next bit, which the 4 GB block reads as 0
and ignores on write. Pins, sides and order follow the rule of release 1.4,
except that ``clk`` stands at the middle of the west edge.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Port
     - 4 GB block
     - Derivative
   * - ``cpy_cmd_src_frame``
     - 11 bits
     - 12 bits
   * - ``cpy_cmd_dst_frame``
     - 11 bits
     - 12 bits

.. list-table::
   :header-rows: 1
   :widths: 12 17 8 14 49

   * - Offset
     - Name
     - Access
     - Reset
     - Fields in the derivative
   * - 0x000
     - ID
     - RO
     - 0x5BB0_0201
     - 31:0 identification
   * - 0x010
     - WINDOW
     - RW*
     - 0x0000_0000
     - 15:1 window base, compared with ``addr[47:33]``; bit 0 reads 0 and
       is ignored on write
   * - 0x018
     - POOL_NEAR
     - RW*
     - 0x0400_0000
     - 11:0 near base frame, 28:16 near count (0 to 4096, above reserved)
   * - 0x01C
     - POOL_FAR
     - RW*
     - 0x0000_0000
     - 11:0 far base frame
   * - 0x060
     - TABLE_CMD
     - WO
     - none
     - 11:0 index, 17:16 table, 25:24 op
   * - 0x064
     - TABLE_WDATA
     - RW
     - 0x0000_0000
     - 31:0 data of a table write (15:0 for remap and owner words, in the
       derivative's word layout)
   * - 0x070
     - LAST_SWAP
     - RO
     - 0x0000_0000
     - 11:0 hot range, 27:16 cold range of the last swap started

Every other register is revision 1.2's. A near count above 4096 is a reserved
value, stored as written, and initialises the tables as 4096 does. The table
words are those of the plan's section "8 GB window derivative": a remap entry
is valid (15), die (14), spare (13:12), frame (11:0); a count word count
(15:0), near (16), frame (28:17), spare (31:29); an owner word valid (15),
range (11:0). A table command takes up to four cycles more than in the 4 GB
block, so software polls TABLE_BUSY as before.

Locked registers
~~~~~~~~~~~~~~~~

A write to WINDOW, DIE, POOL_NEAR or POOL_FAR while STATUS.RUN is 1 is ignored
and answered SLVERR. That includes the time after ENABLE is cleared until RUN
falls. Reads always answer OKAY. DIE_BIT values from 48 to 63 and near counts
above 2048 are reserved, and software never writes them. They are stored as
written. A DIE_BIT of 48 to 63 gives ``fab_rsp*_die`` 0 for every response
that is not remapped, and a near count above 2048 initialises the tables as
2048 does.

Rates and bursts
~~~~~~~~~~~~~~~~

RATE and BURST are 8.10 fixed point. A BURST value below 3.0 (0xC00), after the
strobed bytes are merged, is stored as 3.0 and reads back as 0x0000_0C00. A
changed RATE or BURST acts on the bucket update at the second ``clk`` edge
after the write acts.

Indirect table access
~~~~~~~~~~~~~~~~~~~~~

A write to TABLE_CMD starts a command with the fields below. The command
fields are held under the byte strobes, so an unstrobed byte keeps its value
from the previous command, and a write with no strobe set issues the previous
command again.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Values
   * - op (25:24)
     - 0 read, 1 write, 2 initialise every table, 3 reserved
   * - table (17:16)
     - 0 remap, 1 count of port 0, 2 count of port 1, 3 owner
   * - index (10:0)
     - range (remap and count) or near frame (owner)

The command is ignored and answered SLVERR when TABLE_BUSY is 1, when op is 3,
or when op is 2 and RUN is 1. Otherwise the write answers OKAY and
TABLE_BUSY rises in the next cycle, in which the migration controller latches
the command and TABLE_WDATA. A later write to TABLE_WDATA therefore does not
change the command. A read loads TABLE_RDATA (remap and owner words
zero-extended) at the end of the first cycle in which TABLE_BUSY reads 0, so a
read of TABLE_RDATA issued after STATUS has shown TABLE_BUSY 0 returns the
word. Writes and initialisation leave TABLE_RDATA unchanged. A
write stores TABLE_WDATA (bits 15:0 for remap and owner words) in the word. A
remap write goes to both replicas in the same cycle, and a count write
replaces the whole 32-bit word in the named port's table only.
Initialisation writes every word of every table as given in the plan's
section "Initialisation". Every command takes the bank slots of both ports
(plan, section "Slot protocol"), so while RUN is 1 ready drops for about ten
cycles. A command runs while the migration controller is idle, draining or
waiting for the copy engine, and waits while a scan or a flip runs (plan,
section "Table commands"). Software polls TABLE_BUSY and starts the next
command when it reads 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Both ports look up the same range in one cycle
     - Each port reads its own replica and both get the same entry, with no
       stall.
   * - Both ports sample the same range in one cycle
     - Each count table is its own, so both counts increase.
   * - Both ports hold requests to a draining range
     - Each port holds and replays its own requests in its own order. The
       order between the ports is free.
   * - A request counted at the edge at which a completion of the same
       generation is applied, on one port (the completion presented in the
       cycle before)
     - The count is unchanged.
   * - A sample that reaches its access counter while the ranking scan runs
     - The sample is dropped and counted in SAMPLE_DROPS, whatever its row.
   * - A sample that reaches its access counter while a flip, table command or
       initialisation holds the bank slots
     - The same as with the scan: dropped and counted in SAMPLE_DROPS.
   * - A request and the start of a drain in the same cycle
     - A request leaving S0 at the edge that starts the drain is decided on
       the old values: it is not held, it is tagged with the old generation
       and the drain waits for its completion. A request decided after that
       edge is held if it hits either draining range.
   * - A lookup and the flip of its range
     - A lookup accepted before the drain started reads the old entry, and the
       copy waits for its completion. A lookup accepted after is held and
       reads the new entry when it is replayed.
   * - A lookup and the flip or a table write of another range in the same
       row
     - The other entries of the row are unchanged. The lookup is delayed only
       by ready being low while the slots are granted.
   * - An AXI table access and the flip
     - They are served one after the other. A command that has started when
       the flip falls due finishes first, and a command that is latched once
       the flip has started waits for it. Each is complete in both replicas
       before the other starts. A table read returns the entry from before or
       after the flip, never a mixture. A table write to the hot or cold
       range's entry is overwritten by the flip if it lands first. The order
       of a command that is latched but has not started when the flip falls
       due, and the flip, is free.
   * - An AXI table write and a lookup of the same entry
     - A lookup that entered S1 before the slots were granted reads the old
       entry, and one that enters after reads the new entry.
   * - A hardware set and a software clear of one STATUS bit in the same cycle
     - The set wins and the bit stays 1.
   * - A write to WINDOW, DIE, POOL_NEAR or POOL_FAR while RUN is 1
     - Ignored, SLVERR.
   * - A TABLE_CMD write while TABLE_BUSY is 1, or an initialisation while RUN
       is 1
     - Ignored, SLVERR.
   * - An AXI write and read presented together to an idle slave
     - Both are taken at the same edge. The write is served first, and the
       read returns its result.
   * - The end of an epoch during a swap or a table operation, or while a
       table command is pending
     - The scan is deferred until the controller is idle with no command
       pending. Further epoch ends in the meantime merge into that one scan.
       The order of a command latched in the cycle in which a scan starts,
       and that scan, is free.
   * - ENABLE cleared during a scan, drain, copy or flip
     - A stop request. The scan finishes without a swap, the swap and the
       replay finish, and RUN falls after that.
   * - ``cpy_done_valid`` with no command outstanding, or before the command
       is accepted
     - Ignored.
   * - A completion presented while RUN is 0
     - Ignored.

Resets at the ports
-------------------

The minimum reset lengths and what each reset clears are given in the plan's
section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Ports
     - During a core reset
     - During an AXI reset alone
     - After release
   * - ``fab_``
     - ready low, no response leaves, completions ignored
     - unaffected
     - ready stays low until ENABLE is set, since the reset clears it
   * - ``seam_``
     - throttle bits 0, buckets return to the reset burst
     - unaffected
     - buckets start full at the reset burst
   * - ``cpy_``
     - ``cpy_cmd_valid`` low, a done is ignored
     - unaffected
     - idle
   * - ``occ_``
     - input ignored, filters zero
     - unaffected
     - filters start from zero
   * - ``axi_``
     - ready outputs low, BVALID and RVALID that are high stay high until
       taken
     - ready outputs low, BVALID and RVALID low, a transaction whose access
       reached the register file acts once and its response is lost
     - a transfer can be taken in the first ``axi_clk`` cycle after both
       resets are released, and its access acts once the register file has
       finished any handshake left from before
   * - ``irq``
     - 0
     - unaffected
     - follows STATUS and IRQ_ENABLE

A transaction in progress across a core reset alone completes after the reset
ends. A transaction is in progress across a core reset if its BVALID or
RVALID has not risen by the first edge at which the core registers take their
reset values, the edge after the one at which ``core_rst_n`` falls. A
response that is already valid is kept, and the reset undoes the write that
it answers. The access of a transaction in progress acts after the reset, on
the reset configuration, and may also have acted before the reset.
