====================================
Seam bandwidth balancer: plan review
====================================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Each row below is a
case that failed on the plan as it then stood, with the change now in the plan
and the bench run, model test or flow run that covers it. Bench runs are
selected with ``+test=NAME``. The latency and order assertion and the
in-flight assertion are part of every bench run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - ``clk_axi_en`` passed through a register before the AXI clock gate, so
       ``axi_clk`` rose a ``clk`` cycle after the interconnect's clock.
       Transfers were taken twice or lost, the real I/O window was about
       70 ps while timing showed 1,100 ps, and a core reset of that register
       stopped ``axi_clk``.
     - high
     - The pin drives the gate's enable directly, with no register or reset,
       under a 300 ps budget against ``clk``.
     - Bench runs ``axi`` and ``resets``: the AXI master is clocked by its
       own gate on ``clk_axi_en``, the slave's outputs change only after
       edges at which both clocks rise, every transfer is taken once, and
       BVALID and RVALID that wait over a core reset alone are kept.
   * - DR2
     - A core reset alone in mid-traffic reopened the ports with reset
       settings and a freshly built identity table, so migrated ranges read
       each other's data, and stray completions corrupted the in-flight
       counts.
     - high
     - ENABLE resets to 0, ready stays low and completions are ignored until
       software sets it. Table initialisation is a software command and the
       SRAM contents survive a core reset.
     - Bench run ``resets``: a core reset in mid-traffic with completions
       owed, ready low until ENABLE is set, INFLIGHT0 and INFLIGHT1 at zero
       after the stray completions, the first requests after ENABLE reaching
       the frames that hold their data, and an access issued as each reset
       ends.
   * - DR3
     - A registered ready with a synchronous reset stayed high through the
       edge at which the reset took effect, and that transfer was lost.
     - medium
     - Every ready is the AND of its register and the synchronized resets.
     - Bench run ``resets``: the core reset asserted at eight phases of the
       request handshakes and at fourteen offsets into a register write and
       a read, and the AXI reset at fourteen offsets. Every run asserts that
       ``fab_req*_ready`` and the AXI readies are low in every cycle in which
       the core logic is in reset.
   * - DR4
     - A copy time-out released the ranges while the engine was still
       swapping, so each range read the other's data, and the next swap took
       the late done and flipped before its data moved.
     - high
     - No copy time-out. COPY_LATE and the interrupt after COPY_WAIT, the
       ranges stay draining until done, one command at a time, and an error
       means neither frame changed.
     - Bench run ``migrate``: a done 3,900 cycles after the command with
       the next epoch due, no second command, no response for either range
       while the engine moves it, and the flip written after the done with
       every range reaching its data. A done in the last cycle of COPY_WAIT
       raises no COPY_LATE and one a cycle later does.
   * - DR5
     - The ranking read only counts, so it could not tell near from far, and
       the copy command had no frames.
     - high
     - Each count word carries the range's residency and frame, written at
       initialisation and by every flip.
     - Bench run ``migrate`` and the model's ranking tests: with the hottest
       range near and the second hottest far, the copy command names the far
       one and the coldest near range, with the frames of their count
       words.
   * - DR6
     - With the hold queue full and S1 holding a younger request, the head
       could not re-enter S1 after the flip, so the port hung or the younger
       request overtook older ones.
     - high
     - S1 is never blocked. A request that cannot enter a full queue waits in
       S0 with ready low, and the queue takes a push and a pop in one cycle.
     - Bench run ``holdfull``: under back-to-back traffic to both draining
       ranges each port holds exactly ``HOLD_DEPTH`` + 1 requests, and the
       responses stay in order and reach the new frames.
   * - DR7
     - After a drain time-out one generation still had a request in flight,
       and the next epoch flipped back to it and swapped over the live
       request.
     - medium
     - A swap starts only when the generation about to be reused has nothing
       in flight, otherwise SWAP_SKIPPED.
     - Bench run ``migrate``: one completion held past the time-out and the
       next epoch, DRAIN_TIMEOUT and then SWAP_SKIPPED, no command until the
       completion returns, and a later epoch swaps.
   * - DR8
     - A narrow in-flight count wrapped and ended a drain early, counting at
       both queue entry and replay never returned to zero, and a posted write
       completed early could be passed by the copy.
     - high
     - 12-bit counts with ready dropping before the maximum (see S4), one
       count per request when it enters S1, and a completion means the access
       was performed at memory.
     - Bench run ``holdfull``: both ports driven to the stop level with no
       completion returned, INFLIGHT0 and INFLIGHT1 equal to the completions
       owed, a request taken only after the count falls below 4064, and the
       counts back to zero after the replay. Model test of the counts.
   * - DR9
     - A throttle gated with a bucket below burst never refilled, a
       completion arriving while the port's branch was gated was lost, and a
       ready high under a gated clock took a request that was never
       registered.
     - high
     - Input registers, ready, in-flight counts, the ``occ_level`` register
       and the zero detectors are on free-running branches. The throttle gate
       opens while any bucket is below burst. Every enable is in the plan.
     - Bench run ``idle``: after 20,000 idle cycles, a request, a completion,
       one nonzero occupancy sample, one injection, a sample and an epoch
       each wake their branch, with LEVEL, the sums and the throttle bits
       compared with the filter and bucket models in every cycle.
   * - DR10
     - With only the first gates, about 3,600 flip-flops stayed clocked in
       idle, about 26% of full-load power against 15%.
     - high
     - Gates for the register file, the migration controller apart from its
       epoch timer, and the bank registers.
     - Flow run ``power``: standard-cell power of the bench runs ``idle`` and
       ``workload`` on the routed netlist, idle at most 15%.
   * - DR11
     - The filter gates' enable came from the ``occ_level`` pins through a
       128-input OR, with about 133 ps left for 200 ps of logic.
     - medium
     - ``occ_level`` is registered at the south edge and the enable comes from
       that register.
     - Sign-off timing: clock-gating checks on the filter gates at SS.
   * - DR12
     - After 64 zero cycles most channels still held the output of their last
       decimation, which the gate would have frozen or cleared early, and the
       output's sign was not stated.
     - medium
     - Clear and gate after 128 zero cycles, outputs with state, the comb
       write on the clear edge dropped. Input zero-extended, output unsigned.
     - Bench run ``filters``: full scale dropped to zero at each of the 32
       phases, with LEVEL and the sums compared with the ungated filter model
       at the cycle each read takes them, before and after the clear. Model
       test of the clear at every phase.
   * - DR13
     - With a registered injection, a registered throttle and a port reacting
       a cycle late, a bucket at two tokens took three injections and an
       unsigned bucket wrapped to full. A scale of 0 could starve a class.
     - medium
     - Throttle below three tokens, signed saturating buckets, burst at least
       three, cap then spend, scales 1, 1/2, 1/4 and 1/8.
     - Bench run ``throttle``: seam ports that react a cycle late, buckets
       starting at 1 to 4 tokens, every throttle bit compared with the bucket
       model in every cycle, no bucket below zero while its port obeys, a
       port that ignores its bit saturating the bucket at -256 tokens without
       a wrap or draining buckets filled to patterned bursts, and one
       injection into each bucket alone refilled while the throttle's clock
       is otherwise off. Model test of the same bound.
   * - DR14
     - AXI table access met lookups and the flip with no stated outcome. It
       starved under traffic, wrote one replica, or fell between a flip's read
       and write, and a strobe lasting two ``clk`` cycles acted twice.
     - medium
     - Table accesses take the bank slots, write both replicas in one cycle
       and are served one after the other with the flip. Every access acts
       once in ``clk``.
     - Bench runs ``axi`` and ``workload``: indirect reads and writes under
       back-to-back traffic with ready dropping exactly once for each
       command, table writes to a row neighbour at several points of a flip,
       and whole rows of each table rewritten with random words and read
       back.
   * - DR15
     - A flip that stalled only its bank delayed an accepted lookup past five
       cycles and let later lookups overtake it.
     - medium
     - The flip takes the port's slot, dropping ready first and stalling the
       whole port, so accepted lookups finish on time.
     - Every bench run: each response that is not held leaves exactly four
       cycles after its request is accepted, and in request order.
   * - DR16
     - An epoch ending during a swap reloaded the draining registers, an
       out-of-window address with a draining range's bits matched it, and the
       other die's balancer could reach this window around the drain.
     - medium
     - Epoch deferred during a swap, range compares qualified by the window
       hit, and the window is private to one balancer (integration notes).
     - Bench run ``migrate``: epochs that end during a copy of 3,900 cycles
       start no second swap, and port 1's out-of-window requests with a
       draining range's bits are answered four cycles after they are
       accepted.
   * - DR17
     - The macros alone give 2.6 W/mm2 and the remap columns about 2.4 W/mm2,
       so one feed point for each bump on a 50 um pitch gave 4 to 5% drop
       against 3%.
     - medium
     - Each bump is fed over its 16 um pad on the M9 straps, and the M8 and
       M9 straps over each macro take half the mesh pitch. A standard-cell
       power estimate is in the plan.
     - Sign-off IR check on both rails with the workload's activity.
   * - DR18
     - The floorplan sketch stacked the count banks in one column, 168 um in a
       137 um core.
     - medium
     - Each count bank is its own column, in mirrored pairs, and seven columns
       with four channels take about 151 um.
     - Flow run ``floorplan``: the macros placed by the floorplan script,
       check_placement clean, and the CI floorplan check of channel widths,
       orientations and pin sides.
   * - DR19
     - A Murphi model with two ranges drained both, so it never had a request
       to a free range behind a held one, two entries in one row, a wrapped
       generation or a late done.
     - medium
     - Three ranges (two in one row), two migrations, a late done, and a full
       queue with S1 occupied.
     - ``make model`` passes, and each counterexample found on the way is a
       case in a bench run (M1 and M2 below).

Cases found on the revised plan
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Software cleared ENABLE while a drain was running. The in-flight counts
       were held at zero at once, the drain saw zero and the copy started
       while old-generation accesses were still at memory.
     - high
     - Clearing ENABLE is a stop request. The swap and the replay finish, the
       counts keep counting until then, and RUN falls only after.
     - Bench run ``migrate``: ENABLE cleared during a drain with completions
       owed, during a scan, during a copy and as the done arrives. No command
       leaves before the last old completion, RUN falls after the replay, and
       a write to WINDOW answers SLVERR until then.
   * - S2
     - A core reset between the copy and the flip left the remap table naming
       the old frames, and the engine's late done could later complete the
       next swap.
     - high
     - A core reset invalidates the window's contents. Before setting ENABLE
       again software waits for the copy engine to be idle with no done
       pending, reinitialises the tables and reloads the window (plan and
       integration notes). A done with no command outstanding is ignored.
     - Bench run ``resets``: a core reset during the drain, during the copy
       and just before the done, the late done ignored, and after the stated
       sequence a swap that leaves every range reading its own data.
   * - S3
     - The reset synchronizers had an asynchronous clear, so reset assertion
       reached synchronous logic and the ready outputs in the middle of a
       cycle.
     - medium
     - Plain two-stage synchronizers without asynchronous clear, so assertion
       and release both follow a clock edge. The two stages are counted in
       the minimum reset lengths.
     - Bench run ``resets``: each reset at its minimum length, alone and
       together, asserted part way through a cycle at several phases of a
       transfer between the clocks.
   * - S4
     - Ready dropped only when a count reached its maximum, and the requests
       already in S0, S1 and the hold queue then wrapped it.
     - high
     - Ready drops at 4064, which leaves room for S0, S1 and a full queue of
       16 below 4095.
     - Bench run ``holdfull`` and the assertion in every run that no count
       wraps. Model test of the bound ``4064 + HOLD_DEPTH + 2``.
   * - S5
     - The throttle scaled rates in 10 fraction bits, so the smallest rate
       divided by 8 was zero and the class never refilled.
     - medium
     - The scaled rate and the buckets carry 13 fraction bits.
     - Model test of every scale on the smallest rate, and bench run
       ``throttle`` with the smallest rate under the 1/8 scale.

Cases found by model checking
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - During a copy a port took back-to-back requests to a draining range
       until its hold queue was full, and the request taken as ready fell
       waited in S0. The slot grant needed an empty S0, S0 could drain only
       through the flip, and the flip waited for the grant.
     - high
     - A port grants when no request is being accepted and S0 is empty or
       holds a request bound for the hold queue.
     - Bench run ``holdfull``: ``HOLD_DEPTH`` + 1 back-to-back requests to
       the draining ranges during a copy, all taken before the done, then the
       flip written and every held request answered in order from its new
       frame.
   * - M2
     - ENABLE was cleared while everything was idle. The ready register took
       one more request at the next edge, RUN fell at that edge, and the
       request entered S1 with RUN at 0 and was never counted.
     - medium
     - RUN falls only after both ports and the controller have been quiet
       with ENABLE at 0 for two consecutive cycles.
     - Bench run ``idle``: on each port, a request presented in the cycle
       after the write that clears ENABLE is taken at the next edge. Six
       edges after the write INFLIGHT0 counts it and STATUS.RUN is still 1,
       RUN falls after its response, and its completion, presented after
       that, leaves the counts at zero.

Cases found in the flow results
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The stage margins were read only by the margin script. Every repair
       aimed at 0 ps and placement had none, so a layout 90 ps short of its
       placement margin went on to routing unreported, and the margins
       measured the later repairs more than the estimates.
     - high
     - Each stage's repair aims at its own margin, and the clock-tree and
       global-route repairs keep threshold voltages, which had given back up
       to 184 ps of placement's slack on paths that met. The margin script
       splits each drop into later steps and estimate error, and the margins
       were derived from layouts built with margins in force.
     - ``make check-stage-margins`` on the release layout, built with the
       margins of 180, 65 and 35 ps in force (records r05 and r06, stage
       margins record).
   * - L2
     - The layer RC was correlated against the router's own extraction, not
       OpenRCX.
     - medium
     - The routed DEF is extracted in OpenROAD with the platform's rules and
       via resistances, as sign-off does, and the fit and the correlation
       both take that as the reference. The router's extraction is about 2%
       below it on average and up to 33% on one net.
     - ``make rc-correlation`` (record r06, layer RC record).
   * - L3
     - Neither the record nor the fit said which estimate model the
       global-route repair used.
     - medium
     - The repair's log states that estimates go by the layer values alone
       and that clock trunks are priced by their routing layers (log excerpt
       in ``tools/``). The correlation times the flow's ``setRC.tcl`` in the
       same model and checks that its session printed the same lines.
     - ``make rc-correlation`` and the log excerpt in ``tools/``.
   * - L4
     - Both fits changed layer values only, and 91 of the 1,000 worst-slack
       nets stayed more than 20% optimistic.
     - high
     - Three changes of the estimate or the global route were tried: the
       rules-based estimate, the worst nets kept on their global-route
       layers, and estimates from gcell centres. Each missed the per-net
       bound, because the optimistic nets are short nets whose M1
       pin-access vias and pin shapes no estimate draws. The item stays
       open in ``signoff/pending`` with its best figure.
     - Record r05 (every attempt) and ``make rc-correlation`` on the release
       layout.
   * - L5
     - The clock was estimated on M5 but 47% of its wire was routed on M2
       and M3, and insertion delay came out 292 to 320 ps against 250 ps
       planned.
     - medium
     - The M5 estimate had no effect, since the router prices clock wires
       by their routing layers: a layout without it was equal byte for byte,
       and the line was removed. Keeping all clock nets on M4 and M5 raised
       insertion from 324 to 356 ps and skew from 31 to 53 ps, so the plan
       now states what is routed.
     - Record r05, runs B, C and D, and ``make check-clock-skew`` on the
       release layout.
   * - L6
     - CI ran no coverage although the RTL is frozen.
     - medium
     - CI's function step runs lock, design, bench, coverage and mutants.
     - ``make ci`` (``make function``, about 4 minutes at 4 cores).
   * - L7
     - There was no post-route ECO stage.
     - medium
     - ``make eco`` repairs timing on the OpenRCX extraction of the routed
       layout and routes again the nets of the cells it changed, ahead of
       the final stage, and ``make signoff`` runs it.
     - The ECO log of the release layout (record r06).
   * - R1
     - The placement margin fed itself: each rise gave the hold buffers after
       the tree more setup slack to spend, and placement timed the clock
       gates' enables against an ideal clock, 140 ps optimistic on average.
     - high
     - Placement times each gate against the latency that the last routed
       tree gave it and pads hold itself. The later hold repairs spend only
       slack above the stage before's margin, and the later repairs no
       longer give slack away. What is left below placement is the ports'
       hold padding, which does not grow with the margin (largest drop
       197 ps at a margin of 80 ps, 172 ps at 220 ps). The margins were set
       on layouts r07b and r07c and confirmed on r07.
     - ``make check-stage-margins`` on r07, with its table of the gates'
       estimate error (runs, stage margins record and record r07).
   * - R2
     - The over-repair cost cells, threshold voltages and power.
     - medium
     - The power breakdown named the rarely written register banks, which
       got clock gates in the RTL, and the ECO gives SLVT cells with slack
       back to LVT. Standard-cell power,
       cell area and SLVT share meet the release 1.1 targets.
     - ``make power-breakdown`` on r06 and r07, and the sign-off and own
       checks of record r07.
   * - R3
     - The layer RC's recorded cause, pin access on short nets, did not
       explain the longer nets beyond -20%.
     - medium
     - ``make route-compare`` splits each miss by the step that loses most.
       The short nets are pin access; most longer ones drop below the
       layers of their global wires or take more vias. Keeping the nets on
       their global wires' layers cured the drop but left the bound unmet,
       so the item stays open with the corrected cause.
     - ``make route-compare`` on r06 and r07, attempt 4 of the layer RC
       record, ``signoff/pending``.
   * - R4
     - The README named a release tag that the repository does not carry.
     - low
     - Each release is named by its commit in the README and the table of
       runs.
     - README, section "Releases", and ``runs/index.rst``.
   * - R5
     - The models were not run for the release, and ``sbb_pg.v`` was never
       read back.
     - low
     - ``make model`` was run for release 1.1, and ``make read-back`` now
       reads ``sbb_pg.v`` in Yosys and checks its supply and signal pins
       against ``sbb.v``.
     - Record r07, sections "Models" and "Hand-off views".
   * - V1
     - The placement margin of 220 ps is set by about 200 port-path
       endpoints, whose drop is hold padding after the tree: their input
       delays count from the registers' mean clock arrival, the port
       registers are clocked up to 30 ps after it, and padding sized at FF
       costs about twice as much at SS. Placement therefore repairs the whole
       core to 220 ps to cover them.
     - medium
     - Open. At 0.800 ns the same padding sets the placement margin at
       160 ps, over the 120 ps planned for release 1.3. Four ways of clocking
       the input registers ahead of the mean were tried in the tree's hook
       and none is kept: a leaf skipped (39 to 49 ps, past the port skew
       limit), a light copy of the leaf (no gain), a two-buffer branch (67
       registers 13 to 23 ps ahead, no gain) and the buffer or pair nearest
       22 ps ahead (239 registers, routed slack 14 ps worse, largest drop
       147 ps against 129). The free-running input registers come 19 ps
       after the mean at FF but not at SS, and a register moved ahead by d
       at SS moves about d/1.9 at FF, so within the 30 ps port skew limit
       the padding saved is worth less than the setup given up. What is left
       to try: a tree whose free-running branches track the gated ones
       between corners, or less insertion delay, which shrinks the derate
       between the mean and each register.
     - ``make check-stage-margins`` on r08 (record r08); trial record r11,
       section "Port hold padding"; the stage margins of layouts L1 and L2
       and of the release layout (record r12).
   * - V2
     - The kit's smallest sizes (``*xp*``), which its own list bars for pin
       access, are used, while sign-off's DRC judged 66 of 330 windows.
     - medium
     - The kit's don't-use list is kept whole: ``flow/cells.mk`` holds its
       four patterns and adds the project's, ``flow/platform.py`` stops if
       one is missing, and every repair session sets the list. No final
       netlist of the three configurations holds a barred cell, but for the
       scan flops of the scan swap, the RTL's clock gate and the kit's fill
       cells.
     - ``make check-dont-use`` on the layouts of record r19, and
       ``tests/test_dont_use.py``; the window draws of releases 1.1 and 1.2
       in records r07 to r09.
   * - V3
     - Release 1.1 was signed off without ``--release``.
     - low
     - The ECO configuration of release 1.2 was run once with
       ``--release``: ``SIGNOFF PASS sbb_eco: 30 passed``, ``record``
       included. Release 1.1 was not run again.
     - Record r09, section "Release run".
   * - V4
     - The workload never writes the hold queues, so the 1.52 mW that their
       gates saved was measured where they are idle.
     - low
     - A second standard-cell power figure over a drain that pushes and
       replays both queues (bench run ``holdfull``), which sets no target.
     - ``make power-drain`` on r07 (record of findings V2, V4 and V5).
   * - V5
     - The flow's final report reads up to 40 ps below OpenRCX after the
       ECO's threshold swaps.
     - low
     - Cause named from one path timed both ways: the router's extraction,
       which the final report reads, gives the data nets 5 to 26% more
       capacitance than OpenRCX and none of it as coupling, and the swaps
       leave the worst paths as chains of LVT cells, where the difference
       adds up. Sign-off times with OpenRCX, so no limit moves.
     - ``make path-compare`` on r07 (record of findings V2, V4 and V5).
   * - E1
     - Editing the RTL and scripts in place for the change of function would
       leave the checkout unable to rebuild or sign off the base.
     - high
     - The change is kept as patches in ``eco/`` that make applies to a copy
       under ``build/eco/src/``, with its own synthesis and sign-off
       configuration; the base's sources and scripts are unchanged.
     - ``make signoff`` from one clean clone builds and signs off both
       layouts (records r08 and r09).
   * - E2
     - A held spare flip-flop stops the tree builder.
     - high
     - Spare flip-flops are released before the tree and held again once it
       is built, as sinks of the free-running clock.
     - The spare check after placement, the tree, routing and the final
       report, which traces every spare flip-flop's clock to the ``clk``
       port (record r08).
   * - E3
     - Holding "the supply layers" would hold M1, M2 and M5 to M7, which
       carry rails, straps and pin access, while the router moves clock
       trunks.
     - high
     - The frozen check holds the layers that the patched nets do not use
       (M8, M9 and their vias), and every other net's wiring is held as
       special wiring while the patched nets are routed, so no clock net is
       rerouted.
     - ``frozen`` with its layers, and skew measured again on the ECO
       layout (record r09).
   * - E4
     - A new event in a clock gate's enable would break equivalence of the
       unchanged registers on that gated clock.
     - high
     - Every new register is on the free-running clock with its own enable,
       HOLD_FULL stays out of ``sticky_set``, and the patch generator fails
       if any clock gate's or macro's input changes.
     - ``equiv`` and ``rtl`` on the ECO layout (record r09).
   * - E5
     - A level-set HOLD_FULL under a set-wins rule cannot be cleared during
       a long drain, so the interrupt stays high.
     - medium
     - HOLD_FULL is set once for each filling, on the rise of the queue's
       full flag.
     - Bench run ``fullflag``: a clear while the queue stays full holds
       until the queue drops below ``HOLD_DEPTH`` and fills again.

Cases found on release 1.2 and on the speed grade's plan
--------------------------------------------------------

Rows W1 to W4 are findings of the review of release 1.2. Rows S1 to S5 were
found on the plan of the 1.25 GHz speed grade, release 1.3, and are not the
rows S1 to S5 of the revised plan above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - The spare groups placed among the throttle's cells moved the worst
       path's cells in legalization and took it from +83.6 to +30.7 ps (r07
       to r08), which 0.800 ns cannot afford.
     - medium
     - Spares are made after placement's repair and legalization, in free
       row space near each unit's cells, and legalized with every other cell
       locked, so that no placed cell moves. Cover groups go where cells,
       repair buffers included, are still over 24 um from a group.
     - One netlist placed with and without spares: worst placed path
       +44.5 ps in both and no other cell moved
       (``scripts/placement_diff.py``). At the tree the spare flops are
       sinks and change it: worst setup after the tree's repair -1.1 ps
       against +6.4 ps, 7.5 ps (record r12, ``r12/w1/``). The spare check
       after every stage of the release layout.
   * - W2
     - Release 1.2's hand-off views were the base layout's, so an integrator
       of 1.2 would connect and time a block without HOLD_FULL.
     - medium
     - Release 1.2.1: the views of the ECO layout r09, built by commit
       6079288 one corner a session and read back.
     - Record r10.
   * - W3
     - After four DRC draws, 183 of the 330 windows of the 1.2 layouts were
       checked by no run.
     - low
     - On the release 1.3 layout seeds 2 to 13 were drawn, all passing:
       seed 10 added one window, and 207 of 330 windows are reached. Of the
       123 left, 73 lie mostly over the SRAMs and 44 hold none; seed 6's
       cuts could not be put on windows and it is counted in none.
     - ``make drc-seeds`` on the release layout (record r12,
       ``r12/drc_draws.txt``).
   * - W4
     - The 1.2 ECO changed the masks of M1 to M7 and V1 to V6, and a
       metal-only change is costed by its masks.
     - low
     - Open, not for release 1.3. A next metal ECO would route the patched
       nets on M2 and M3 with pin access on M1, hold every other net as
       special wiring as release 1.2 did, and keep the nets it must reroute
       off M4 to M7, so that fewer masks change. The ECO flow of release 1.2
       builds from 711a789.
     - None yet.
   * - S1
     - Port budgets scaled with the period would let the block sign off
       against neighbours that keep 80 to 180 ps less than the chip gives
       them.
     - high
     - The budgets stay in picoseconds (fabric 400, occupancy 550, seam and
       copy engine 500, AXI 900).
     - Sign-off's port budgets on the release layout, with the worst input
       and output slack by interface (``make port-slack``, record r12).
   * - S2
     - A 120 ps placement margin met by counting the port paths apart would
       redefine the check while the real worst endpoints break it.
     - high
     - Margins are set and confirmed over all 200 worst endpoints, ports
       included. The placement margin is 160 ps, which V1 explains.
     - ``make check-stage-margins`` on L1, L2 and the release layout (record
       r12).
   * - S3
     - Stopping the RTL work at placed timing within 5% of the period would
       leave 160 ps or more for sizing and threshold swaps.
     - medium
     - The RTL work ran until placement without SLVT cells had no endpoint
       under the planned 120 ps.
     - Trial record r11, one row for each RTL change.
   * - S4
     - A landing between the views of 1.2.1 and the fold of revision 1.2
       would fail ``lock``.
     - medium
     - Both land together.
     - CI on that landing.
   * - S5
     - Folding only ``rtl/``, ``model/`` and ``tb/`` would drop the
       ``fullflag`` and ``fullirq`` runs and the model test hunk, so nothing
       would test HOLD_FULL.
     - medium
     - Every hunk of the patches and both runs are folded in.
     - The bench runs in ``design.json`` (13 of 13 bench items pass) and the
       model tests on the folded sources (82 passed).

Cases found on release 1.3 and on the compact outline's plan
------------------------------------------------------------

Rows X1 to X4 are findings of the review of release 1.3. Rows C1 to C5 were
found on the plan of the compact outline, release 1.4. Rows P1 to P5 were
found while both outlines were laid out.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - X1
     - The RTL changes of release 1.3 in seven modules were held to revision
       1.2's behaviour only by the locked bench and a simulation comparison
       outside the project.
     - medium
     - ``make equiv-rtl`` compares each changed unit with its revision 1.2
       source from commit e9c9272, from the end of a reset with registers
       free to move, each in a wrapper of ``equiv/`` with its clock gates,
       and the register file together with the migration controller, between
       which ``cfg_near_end`` moved. Partly open.
     - Equivalent: the throttle (with written relations for the registers
       that 1.3 added) and the port's in-flight counts (the port with the
       1.2 hold queue). No answer within 1,200 s each: the port with its hold
       queue, the filter, and the register file with the migration
       controller, so those changes stay unproven. No difference was found.
       3,147 s in all (``tools/logs/equiv_rtl.log``, record r14).
   * - X2
     - The throttle's 452 precomputed threshold registers are clocked in
       every cycle, while their sources change only on a register write
       (0.70 mW of 20.03 mW on L6).
     - medium
     - Open, since the RTL does not change for the outline. A power job
       would put the threshold registers behind a register gate whose
       enable is a write to the throttle's configuration registers, held
       high for the one cycle after it in which the registers load, as the
       filters' ``level`` gates are.
     - None yet.
   * - X3
     - The pipeline model was not run for release 1.3, although the ports'
       hold decision starts from a registered head entry and the in-flight
       counters changed.
     - low
     - ``make model`` on the sources of release 1.3: both models pass with
       every cover hit (migration 980,911 states in 38 s, pipeline 9,689,018
       states in 103 s). Each stall and bypass rule of the pipeline model
       was read against the 1.3 RTL and still holds. The registered head
       entry is below the model's level.
     - Record r14, model results.
   * - X4
     - The migration controller's early copy-issue flag repeats the drain
       arm's exit test a cycle ahead, tied to it by a comment only.
     - low
     - An assertion in ``sbb_migration`` (``copy_issue_is_exit``) compares
       the flag with the arm's exit test on every edge after one with a
       known reset level, in every bench run. The synthesized netlist is
       unchanged (equal byte for byte).
     - Bench 13 of 13 and coverage with the assertion. ``make
       copy-issue-assert`` inverts one term of the flag in a copy of the RTL
       and passes only when the assertion fires (at 9,874.8 ns in the
       ``migrate`` run, seed 3).
   * - C1
     - Ending the compact placement work at 160 ps of placed slack, the
       placement margin, would never end, since no outline reaches it.
     - high
     - The compact placement is judged against the standard placement of
       the same commit, by unit.
     - Both trial path tables side by side (``make trial-paths``,
       ``scripts/trial_compare.py``, record r13).
   * - C2
     - 256 occupancy pins on a south edge about 200 um long would stand
       0.78 um apart on one layer, under the 0.8 um of the integration notes.
     - medium
     - Pins are placed by rule at least 0.8 um apart on each layer, on M5
       and M7 alternately on the south edge, and the floorplan check
       measures same-layer spacing and order on every edge.
     - ``make check-floorplan`` on both outlines. It fails on L6 of release
       1.3, whose pins were 0.096 um apart (row P1).
   * - C3
     - Sizing the east column from the migration controller's area would
       move the standard band by up to 5 um and lose L6.
     - medium
     - The band moves west only where the east column would be narrower
       than the controller needs at the channel density, 14.34 um. The
       standard's is 19.39 um and stays.
     - The standard floorplan of the changed scripts against L6: die, rows,
       macros, halos and blockages equal (``scripts/floorplan_compare.py``,
       record r13). Its pins differ (row P1).
   * - C4
     - A proof of the migration controller alone against its revision 1.2
       source fails on correct RTL, because ``cfg_near_end`` moved into the
       register file.
     - medium
     - Changes that cross a module boundary are proved at the smallest level
       that holds both sides.
     - The pair with ``cfg_near_end`` held at 0 in a copy of the register
       file differs, as it must (the owner SRAM's write data, seven cycles
       after an initialisation). The pair proof itself has no answer yet
       (X1), so only the failing half of the contrast is shown.
   * - C5
     - A 3:2 outline within 1% did not say of what.
     - low
     - The core is 3:2 within 1%, and the die area is the limit's.
     - The floorplan check prints both outlines' core aspect and die area:
       1.5000 and 32,280.6 um2, 1.4971 (-0.19%) and 26,994.9 um2.
   * - P1
     - Release 1.3 left pin placement to the pin placer, which packed the
       pins 0.096 um apart, where the plan and the integration notes give
       0.8 um, and nothing measured it.
     - medium
     - The floorplan script places every pin by rule on both outlines, and
       the standard outline is laid out and signed off again with its 1.3
       targets (S2). Input and scan paths grew longer, so its placement
       margin rose from 160 to 180 ps.
     - The floorplan check on both outlines, and on L6, where it fails
       (record r13).
   * - P2
     - A trial layout in another build folder rewrote the outline's stamps,
       so the next build of the outline itself redid every stage.
     - low
     - Each layout folder keeps its own stamps.
     - None beyond the builds of this release.
   * - P3
     - The compact outline's global route overflows by one or two tracks in
       11 to 22 gcells, beside the channel mouths and under the M5 straps,
       where the routes of the south region run east and west.
     - low
     - Open. Three changes at the cause gained nothing: routes aimed at 90%
       of capacity in placement (13), global routing without timing and
       with 100 rounds (9 and 16), and M5 straps at twice the pitch (11).
       Detailed routing ends with no violation.
     - Record r14, ``signoff/pending``.
   * - P4
     - With pins fixed before placement, a chain's last flop, chosen near
       its scan port at the first global placement, moves to its own logic
       in the final placement, and the scan output path in ``func`` crosses
       the die (+36.5 ps placed on the compact outline).
     - low
     - Open as a named cause in the C1 comparison. Timing repair buffers
       the paths, and neither outline's routed worst path is a scan output.
     - Records r13 and r14.
   * - P5
     - Sign-off judged two layouts that the flow's last report passed: the
       tree's repair on S2 joined the input ``cpy_done_valid`` straight to
       an OA211 (sign-off's port buffer check failed), and K5's occupancy
       inputs missed hold at FF by up to 5.6 ps after the ECO had repaired
       them to 0 on its own extraction.
     - medium
     - Every repair stage gives an input port its buffer back where repair
       took it (``buffer_bare_inputs`` in ``flow/checks.tcl``), and the
       compact outline's ECO padded hold to 10 ps (2 ps from release 1.5,
       row Y5).
     - Sign-off of S5 and K6: ``electrical`` 13 of 13, hold +4.0 and +2.2 ps
       at FF (record r14). On S2's tree database the step found the one
       bare port and a second call found none.

Cases found on release 1.4 and on the power plan of release 1.5
----------------------------------------------------------------

Rows Y1 to Y5 are findings of the review of release 1.4. Rows G1 to G6 were
found on the plan of the power recovery, release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Y1
     - The pin rule ranks the west edge's pins by name, so ``clk`` sits near
       the north end of that edge and the registers' mean clock arrival at
       SS rose from 314.7 ps (L6) to 347.6 (S5) and 361.4 ps (K6).
     - low
     - Open, for a derivative that changes the pinout. The trunk costs about
       0.01 mW and no port timing, since the port budgets count from the
       mean arrival, and the released pin order binds the neighbours.
     - The integration notes give each outline's latencies (records r14
       and r16; release 1.5's threshold gate added 45.3 and 18.0 ps).
   * - Y2
     - Three of X1's proofs had no answer after 1,200 s, since the checker
       did not pair the restructured registers (256 golden registers without
       a partner in the filter, 825 unknown in the register file with the
       migration controller).
     - medium
     - Written register relations for the filter's integrators and comb,
       the hold queue's registered head entry, and the register file with
       the migration controller, in ``tools/equiv_hints.py``.
     - Open: with the relations the three proofs still had no answer in
       1,200 s each, each named down to the relation or bit that is missing
       (record r15). A fifth attempt (record r16) wrote the migration
       controller's missing invariants, after which its step proves every
       goal but the checker still accepts no proof, and the port's head
       slot by slot, which changed nothing; the filter's relations are
       listed and not written. No difference was shown; the pair with
       ``cfg_near_end`` at 0 still differs.
   * - Y3
     - The compact global route's three attempts changed effort, the
       routability target and the strap pitch, not the named cause, cells
       crowded at the channel mouths.
     - low
     - Open. A partial placement blockage of 50% over each mouth stopped
       detailed placement when kept through legalisation, and in global
       placement only it moved the overflow (compact 11 to 15 gcells,
       standard 2 to 9, with 17.1 ps less global-route slack). The
       overflow lies on the M5 strap columns, which points at the straps'
       via stacks; moving them was not tried.
     - Record r15, trial global routes of both outlines.
   * - Y4
     - Release 1.4 did not read back the standard outline's views and ran
       DRC draws on the compact layout only.
     - low
     - Both outlines' views are built by ``make signoff`` and read back by
       ``make read-back``, and sign-off's DRC is drawn on both release
       layouts until a draw adds fewer than three windows.
     - Record r16: read-back of S6 and K7 (GDS labels, LEF and Liberty
       views at SS and FF, netlist with SPEF and both modes, netlist with
       supply pins), DRC draws on S6 and K7.
   * - Y5
     - The compact ECO pads hold to 10 ps because sign-off read K5's
       occupancy inputs 5.6 ps under the ECO's estimate at FF, with no
       cause found.
     - low
     - The ECO timed the port budgets from the reference register that the
       tree stage had chosen, 7.9 ps late against the routed mean at FF on
       K6 (+7.40 of the mean +7.27 ps gap; extraction -0.09, driver, OCV
       and pessimism removal 0). The ECO now reads the constraints again on
       the routed tree, and the compact pad falls to 2 ps.
     - Record r15: K6's route through the changed ECO, estimate +1.94 ps
       against sign-off's +2.64 ps at FF (``--only slack``, 36 of 36).
       Record r16: both release layouts are built with it and sign off
       (hold at FF +2.8 ps on K7 and +1.5 ps on S6).
   * - G1
     - A tree reworked for power and judged at the tree stage can move an
       occupancy input register by 3 to 11 ps against the mean arrival, and
       that shows only on the routed layout.
     - high
     - No change to the tree builder or the repair was made. Each RTL change
       that adds gated branches was judged on a routed layout. The new tree
       needs stage margins of 175, 50 and 10 ps (standard) and 145, 65 and
       15 ps (compact), each at or under release 1.4's, which stay and are
       confirmed on the release layouts.
     - Record r15 (T1 to T3, routed); record r16: S6 and K7 keep the
       occupancy inputs' setup and hold in ``func`` and ``shift`` (setup at
       SS +4.8 and +2.4 ps, hold at FF +1.5 and +2.8 ps).
   * - G2
     - A gate on a register's own enable alone, such as the hold queue's
       ``head`` on ``pop``, is not clocked in a core reset, so after scan
       shift or a reset mid-replay the first hold replays a wrong entry.
     - medium
     - Every new enable includes the core reset: the threshold gate's, and
       the hold queue's in T3, which is not kept.
     - Bench run ``resets`` and the random start runs pass on T1 (41 of 41
       runs), and the throttle's proof from reset against release 1.4
       passes (record r15).
   * - G3
     - Moving the clock pin saves about 0.01 mW and no port timing, and
       changes a released pin order.
     - medium
     - Dropped, kept as Y1.
     - ``make check-floorplan`` on both outlines in CI (pin order and
       spacing unchanged).
   * - G4
     - Reset values for the thresholds, and a load in the first cycle after
       reset, fail below the throttle's gate, which has no edge in that
       cycle.
     - medium
     - The threshold gate sits below the throttle's gate with the reset or a
       source change as its enable, and the thresholds load in reset as
       before, with no reset value.
     - ``make equiv-release``: the throttle equals release 1.4's from
       reset (211 s at 4 threads), the top with the throttle boxed too, and
       the planted enable without ``rate_stale`` differs (records r15 and
       r16).
   * - G5
     - The rate scale can change on any of 16 edges in 32, not once a
       decimation period, so the threshold gate's saving is not a given.
     - low
     - Measured on the workload: the thresholds took no edge in the window
       and the throttle drew 0.98 mW less (K6 to T1) and 0.91 mW less (S5 to
       TS1).
     - Records r15 and r16, bank tables before and after: on the release
       layouts the throttle drew 0.977 mW less on K7 and 0.910 mW less on
       S6.
   * - G6
     - A per-port bucket gate whose enable leaves out a new burst being
       loaded and applied would never cap the full buckets of an idle port
       after a smaller burst is written.
     - medium
     - The per-port gate (T2) has both burst terms in its enable, but it is
       not kept, since it saved 0.025 mW and its branches cost 0.23 mW in
       the tree. Release RTL has no per-port gate.
     - Record r15. No bench run or proof of T2 covers a burst written to an
       idle port.

Cases found on release 1.5 and on the 8 GB derivative's plan
------------------------------------------------------------

Rows Z1 to Z3 are findings of the review of release 1.5. Rows H1 to H4 were
found on the plan of the 8 GB window derivative and are fixed in the plan
(section "8 GB window derivative" of the specification). The derivative's
figures come from its first full pass, record r17, built from the commit
that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Z1
     - One gate level more on the thresholds' branch came with every
       register's clock later (mean arrival +45.3 ps at SS on S6, +18.0 ps
       on K7) and less setup on the occupancy inputs, with the cause not
       traced.
     - medium
     - Traced on S5 against S6. The threshold gate takes its clock from the
       root buffer of the throttle's gated net, so its registers sit 209 ps
       below the throttle gate's pin, and the tree builder balanced every
       other branch one buffer level deeper to meet them. The trunk did not
       grow (123 to 131 ps from the pin to the port buffer on both), and the
       occupancy input registers stayed near the mean (-4.6 to -0.6 ps);
       their slack went to a wider early to late spread (47.4 to 51.9 ps)
       and hold padding. S5's +13.4 ps was a throttle path, its occupancy
       inputs had +14.6 ps. On the derivative, whose ``clk`` is at the
       middle of the west edge, the threshold branch is not the slowest
       (398.9 against a mean of 410.3 ps on the routed layout), and the
       occupancy input registers arrive 7.7 ps before the register mean on
       the routed layout (-16.9 to -2.1 ps) and 15.2 ps after it at the
       tree stage's estimate.
     - Record r17, ``z1_trace.rst`` and ``z1_s5_s6.txt`` (S5 and S6 rebuilt
       from 5cf3fdb and 60f9b71, their clock figures equal to the release
       records); the derivative by branch at the tree stage and routed
       (``d1_clock_branches.txt``). The compact outline's +18.0 ps was not traced, and
       no tree change was laid out on the 4 GB outlines.
   * - Z2
     - Release 1.4's S5 had 5 gcell edges of global route overflow that its
       record named without listing the item as open.
     - low
     - Release 1.5 lists it (``signoff/pending``), and no further attempt is
       made on the 4 GB outlines. On the derivative M6 is the only layer
       that crosses a macro column east to west, and the count rows cross
       the columns on it. Its M6 straps at 10.8 um instead of 5.4 um took
       the trial global route from 216 to 105 gcell edges. Eleven other
       trials, each from a named cause, gained nothing (record r17,
       ``d1_global_route.txt``). Open.
     - Record r17, trial global routes of the derivative's placement and
       the global route after the tree (105 gcell edges at placement, 143
       after the tree, detailed routing with 0 violations).
   * - Z3
     - X1 and Y2 stay open after five attempts.
     - low
     - No further attempt, as the README gives them. The 4 GB block's
       sources are proven equal to release 1.5 unit by unit from reset
       (``make equiv-release``), which does not depend on X1's proofs.
     - Row only. Record r17, ``equiv_4gb.txt``.
   * - H1
     - A register on the flip's write path makes the write reach the banks
       a cycle after the slot that ready freed two cycles ahead, so a
       lookup accepted in that cycle meets the write on a single-port bank,
       and either it passes its four cycles or the flip is lost. Replay
       after the flip meets the same case.
     - high
     - The freed slot, the drain's release and the replay count from the
       cycle in which the write reaches the banks, and each port's slot
       request is pipelined as its write is.
     - ``make model``: ``pipeline_8gb`` (write latency 2, one slot
       register) finds no error in 10,325,226 states, and
       ``pipeline_8gb_direct`` (no slot register) gives the expected
       counterexample, a lost flip with no traffic. Bench runs ``flip``
       (idle, a request in the first cycle after ready rises, and back to
       back with both ranges held on both ports, both grants checked high
       at every remap write) and ``wide`` on the derivative. The replay of
       a request that a table write pauses is not in the model and is
       unchecked.
   * - H2
     - Remap replicas inside their count columns put S1 49 to 66 um from
       the replica's pins, against 30 um in both 4 GB outlines.
     - medium
     - Each remap replica is the outer column, its pins facing its port's
       region, with the S1 registers held in a strip beside it.
     - ``make OUTLINE=8gb check-floorplan``: 13.0 to 23.8 um on the placed
       layout. Placed setup at SS: port 0's S1 +131.8 ps, port 1's +201.7,
       the response registers +178.9 and +187.2 (``make OUTLINE=8gb
       trial-paths``, record r17).
   * - H3
     - The size estimate left out the crossings' registers and sat 12%
       over 50,000 placed cells.
     - medium
     - Estimate about 58,000 placed cells, cell ceiling 116,000 in the
       locked limits. ``HOLD_DEPTH`` stays 16.
     - First synthesis: 47,704 cells (estimate about 46,000), 12,201 of
       them registers, 6,561.5 um2 of footprint (estimate about 7,900).
       Placed: 59,337 cells with 1,176 spares (estimate about 58,000),
       routed 63,457 (record r17).
   * - H4
     - A remap or owner column draws 3.1 W/mm2 and a count column 2.9
       W/mm2, so the mesh is not densest over the count columns.
     - low
     - The M8 and M9 pitch over each column comes from its macros' power
       over their area (5.4 um over every column, loaded to 88% and 82%).
     - ``make OUTLINE=8gb ir-columns`` on layout D1 (record r17): at
       most 18.5 mV on VDD (2.65%) over port 1's count banks and 12.9 mV
       on VSS (1.84%) in the west region, every column within 3%. Port
       0's count banks have the least drop of the macro columns (8.1 and
       8.5 mV).

Cases found on the 8 GB derivative's first pass
-----------------------------------------------

Rows J1 to J5 are findings of the review of the derivative's first pass
(layout D1, records to 7a30d9f). Their runs are in record r18; the
derivative's release layout is D6, rebuilt by ``make signoff`` for release
2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - J1
     - The occupancy inputs hold both sides of their window at once (setup
       -1.2 ps at SS, hold +0.2 ps at FF on D1), so that a repair that
       takes one side gives up the other (ECO trial D2); ``scan_in[2]``
       misses its 500 ps budget to a chain head in the migration
       controller; the drain check reaches a hold queue gate enable at
       -0.2 ps.
     - high
     - Each class at its cause. Occupancy inputs: the tree clocked the far
       filter's registers from two subtrees whose wire shares differ, one
       level with the rest at SS and 20 ps later at FF, and the ECO's
       setup repair resized the hold padding with setup alone in view,
       then its hold repair padded again by whole delay cells (D1: 207
       resized, 95 inserted). Each filter's occupancy registers now hang on
       one subtree (``CLOCK_GROUPS``), the ECO sizes the padding of every
       path below a 2 ps window against both corners
       (``ECO_PADDING_WINDOW``) in three rounds, each on the last one's
       routes extracted again (``ECO_ROUNDS``), and keeps 2 ps of setup.
       Scan inputs: each chain starts at its band's flop nearest its
       ``scan_in`` pin (``SCAN_HEAD_NEAREST``; chain 2's head was 110 um
       away). Gate enables: placement repaired them against the 4 GB
       outline's gate latencies, 42 to 50 ps later than the derivative's
       at the top gates; it now reads the derivative's own
       (``constraints/place_clock_gates_8gb.sdc``). No timing exception
       was added.
     - Sign-off's slack group on each layout and ``make OUTLINE=8gb
       path-classes`` at SS and FF (``r18/closure_slack.txt``,
       ``r18/d6_path_classes.txt``, against ``r17/d1_path_classes.txt``).
       D6: setup +2.2 ps and hold +2.1 ps in ``func`` and ``shift``;
       occupancy inputs setup +2.4 ps at SS and hold +2.1 ps at FF, no
       register with less than 7.7 ps of setup and hold together; scan
       inputs +10.6 ps; the drain check into the gate enables +9.9 ps,
       every hold queue gate enable +2.3 ps or more. The window stays
       narrow: it ranged from 2.4 to 14.8 ps at its least register over
       the layouts D3 to D6.
   * - J2
     - The trial global route overflows in 105 gcell edges (143 after the
       tree) where about 512 wires of counter 1's rows and table data cross
       its column on M6.
     - medium
     - One attempt at the crossing itself: each counter's ``row_data``
       registers moved beside the ``row_q`` register that feeds them after
       global placement (``flow/hooks/global_place.tcl``, set by no
       outline). The crossings then spread over the banks' height on M6,
       where the placer had put them in the gap between the banks with M2
       and M4 beside M6, and the overflow doubled, so the change is not
       kept. ``global_route_8gb`` stays pending with its best figure.
     - Trial global route of the placement: 105 gcell edges over (M6 75)
       against 214 (M6 166), 137 of the markers over counter 1's banks
       (``r18/j2_crossing_trial.txt``). The release layout's detailed
       routing ends with 0 violations.
   * - J3
     - The workload diverges between the two simulators within a few
       thousand cycles, so a fault caught on one can pass on the other.
     - medium
     - Traced to the bench: a call that draws four random numbers inside
       its arguments, which the two simulators evaluate in opposite orders
       (first at cycle 1278, ``axi_wdata``), then two races of the bench's
       AXI and table servers and of its quiesce step. Each draw is now a
       statement of its own and the servers wait on an event.
     - ``make bench-trace-compare`` and ``make OUTLINE=8gb
       bench-trace-compare``: 17,802 and 17,827 differing cycles before the
       fix, and every port the same in all 21,717 and 21,751 cycles after
       (``r18/j3_trace.rst``).
   * - J4
     - Port 1's count column has 18.5 mV of VDD drop against 8.1 mV on
       port 0's in a mirrored floorplan.
     - low
     - Traced: both columns draw 20.8 mW over the same grid, but the bump
       array is centred on the die while the columns mirror about the
       owner map 20.8 um further west, so port 0's column has a VDD bump on
       its own mesh and port 1's sits on a VSS bump between two VDD bumps
       that feed other meshes. The grid is not at fault. Joining the M8
       straps across the abutting owner map took the project's own grid
       trial from 17.8 to 9.6 mV; it is not applied, since the drop is
       within 3% and the grid would have to be laid out again.
     - ``make OUTLINE=8gb ir-columns ir-sources`` on D6: 18.5 mV on VDD
       (2.65%) over port 1's count banks, 22.3 um from the nearest VDD
       feed, and 13.4 mV on VSS (``r18/d6_ir_columns.txt``,
       ``r18/d6_ir_sources.txt``); the trace and trials on D1 in
       ``r18/j4_ir_trace.rst``.
   * - J5
     - Mutant survivor 12, a spare bit of replica B that no output reads.
     - low
     - Stays listed: bit 12 of a remap entry is a spare bit, replica B is
       read only by port 1's lookups through the valid, die and frame bits,
       and table reads come from replica A. Nothing in the design or the
       draw is changed for it.
     - Sign-off's mutants group on D6 passes with survivor 12 noted
       (``remap_wdata_bank[12]`` stuck at 0 at ``wd_in`` of replica B's
       lower bank, ``r18/d6_signoff_summary.txt``).
