=========================================================
Z1 The later clock of release 1.5 on the standard outline
=========================================================

The clock of ``sbb`` enters at the ``clk`` pin near the north end of the
west edge, passes two tree buffers and the input buffer of that port, and
fans out through the tree builder's buffers to nine unit clock gates and
the free-running registers. Release 1.5 adds the throttle's threshold gate
under the throttle's gate, and on S6 every register's clock came 45.3 ps
later at SS than on release 1.4's S5 (record r16, Release 1.5, section
Sign-off). This record traces that on S5 and S6, both rebuilt by ``make
final`` in worktrees of 5cf3fdb and 60f9b71 and measured with
``scripts/clock_branches.tcl`` and ``scripts/clock_branches.py`` on an
OpenRCX extraction of the final DEF, as sign-off extracts. The rebuilt
trees give the release figures exactly (register mean 347.6 and 392.9 ps,
latest register 389.9 and 443.1 ps, skew 34.5 and 30.5 ps at SS), so they
are the release trees. The tables and commands are in ``z1_s5_s6.txt``
beside this record.

Cause
-----

The threshold gate is placed beside the throttle's gate in the south-east
corner, 2.8 um from it, but it takes its clock from the root buffer of the
throttle's gated net (a BUFx12 with three loads), not from the gate's
output. Below the throttle's clock pin its registers therefore see the
throttle's gate (34.1 ps), that buffer (32.1 ps), their own gate (28.1 ps)
and three buffer levels (113.9 ps), 209 ps in all. The throttle's gate is
fed from a trunk buffer 78 um away and its pin is reached at 211.0 ps, so
the threshold registers cannot be clocked before about 420 ps late.

That branch became the deepest of the tree. The tree builder balanced every
sink of ``clk`` to its deepest branch, and it kept 10.8 ps of skew by its
own estimate against the 50 ps bound (latency 413.7 to 424.5 ps, against
361.9 to 376.8 ps and 15.0 ps of skew on S5). To meet the threshold
branch it put the throttle's own 801 registers five levels below the gate
instead of three, and one more buffer level (two for the second port)
above every other unit gate, whose clock pins now arrive 33 to 65 ps later.
Below those gates the insertion changed little (-17 to +11 ps). On S5 the
deepest branches were the two ports', 195 to 199 ps below gate pins reached
at 177 to 179 ps, and the throttle's branch took 155.9 ps.

The trunk did not grow. The pin to the output of the port's input buffer
takes 122.8 ps on S5 (130.8 ps for the copy that the tree builder made in
the east half) and 124.5 ps on S6. On S6 the second tree buffer sits at the
die centre beside a single port buffer, which lengthens the first net from
128 to 163 um, and the branch points after the port buffer are reached at
155.7 ps against 160.3 to 168.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure at SS unless stated (ps)
     - S5
     - S6
   * - register mean, midway between early and late
     - 347.6
     - 392.9
   * - register mean at FF
     - 202.8
     - 230.7
   * - tree depth from the pin, registers
     - 8 to 10
     - 10 to 12
   * - clock buffers and gates
     - 793
     - 821
   * - pin to the port buffer's output
     - 122.8 and 130.8
     - 124.5
   * - throttle gate's depth, clock pin and insertion below it
     - 6, 218.0, 155.9
     - 6, 211.0, 210.6
   * - threshold gate's depth, clock pin, gated clock and insertion below it
     - none
     - 8, 278.0, 306.1, 142.0
   * - clock pins of the other unit gates, axi gate apart
     - 177.2 to 214.8
     - 210.2 to 258.1
   * - their insertion below the pin
     - 162.3 to 198.9
     - 166.7 to 210.1
   * - deepest branch, its clock pin and insertion
     - port0, 177.2 + 198.9
     - throttle, 211.0 + 210.6
   * - register late spread (skew)
     - 34.5
     - 30.5
   * - occupancy input registers against the mean, SS / FF
     - -4.6 / -0.2
     - -0.6 / +1.6
   * - their late minus early arrival, SS / FF
     - 47.4 / 26.6
     - 51.9 / 29.2
   * - their hold term at FF (late less the reference's early)
     - 26.8
     - 31.4
   * - worst occupancy input setup
     - +14.6
     - +4.8

Occupancy inputs
----------------

The 256 occupancy input registers are free-running and sit two levels
deeper on S6. They moved from 4.6 ps before the register mean to 0.6 ps
before it at SS, and their late minus early spread grew by 4.5 ps with the
longer latency, so the clock terms of their setup check barely changed
(-53.9 against -54.1 ps). For hold the two changes add instead of
cancelling, and at FF, where hold is checked, the hold term of the inputs
grew by 4.6 ps. The hold repair pads these inputs to meet it, and its
buffers are about twice as slow at SS. The worst path's data part is 9.2 ps
longer (84.6 against 77.1 ps of hold buffers) and its slack fell from
+14.6 to +4.8 ps. Over the 256 paths the mean slack fell by 5.5 ps, 3.0 ps
of it in the data part. Note that S5's sign-off setup of +13.4 ps is a
throttle path (``u_throttle.bucket[21][13]`` gives +13.41 ps here), and its
occupancy inputs had +14.6 ps, as record r14 (Release 1.4) gives in its
section Project checks.

What it implies for a new tree
------------------------------

A nested gate must take its clock straight from the outer gate's output,
as the first load of that net, since the root buffer ahead of it added
32 ps to the deepest branch, which every register then followed. A gate of
its own on the trunk beside the throttle's, enabled by the throttle's enable
and its own together, would leave one gate level on the threshold branch
like every other unit. It changes the RTL, so it would
need the release proof and a routed layout, as finding G1 of the design
review asks of any tree reworked for power.

A gate branch sets the latency of every register once its arrival at the
gate pin plus its insertion below the pin exceeds what the other branches
need. On this floorplan that is about 374 ps late at SS (S5). The throttle
gate's pin in the south-east corner is reached at 211 to 218 ps, which
leaves a branch below it about 156 to 163 ps, the insertion of the other
unit gates' branches. The nested branch needed 209 ps.

The clock port's input buffering does not explain the change, since the pin
to the port buffer's output costs the same 123 to 131 ps on both layouts.
It is still about a third of the mean latency, made of the first net from
the pin near the north end of the west edge and a BUFx2 in the trunk. A
tree whose root buffer sits at the pin with ``clk`` left out of the input
buffering, and a pin at the middle of the west edge (finding Y1, which the
8 GB derivative's outline takes), would shorten every branch alike. The
port budgets count from the mean arrival, so latency itself costs no port
slack, but every 10 ps of latency widens each register's early to late
spread by about 1 ps, and the occupancy inputs pay that at SS through the
hold buffers of FF.

Not checked
-----------

The rebuilt S5 and S6 were compared with the release layouts through their
clock figures only, since the records keep no hash of the release DEFs. The
compact outline's 18.0 ps was not traced. None of the changes above was
laid out. The flow's own final parasitics put the means 1.9 and 3.2 ps
later than OpenRCX's (a change of +46.6 ps), and every figure here is
OpenRCX's. Why the tree builder offers no earlier branch point near the
throttle's gate on S6 was not traced.
