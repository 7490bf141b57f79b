=================================================
r10 Release 1.2.1: hand-off views of the ECO layout
=================================================

Release 1.2 handed off the views of the base layout r08, so an integrator
would have connected and timed the block without STATUS.HOLD_FULL (review
finding W2). Release 1.2.1 is the same layout as 1.2, the ECO layout r09,
with its own views: the netlist with and without supply pins, the LEF, a
Liberty view for the slow and the fast corner, the extracted SPEF, and the
two modes' constraints resolved against the routed tree. The layout does
not change, so it is not signed off again.

The views are built by commit 6079288 (``make views-eco read-back-eco``),
which also rebuilds the base and the ECO layout from the same sources as
711a789. They were built in a clean clone of that commit with an empty
``build/``, at 8 threads for the layouts and 4 for the views, on
2026-12-23. The rebuilt ECO layout times as r09 did (slow corner, setup
+30.72 ps, hold +28.35 ps, against r09's +30.7 and +28.3), as the
read-back below shows.

Each corner's timing model is written in a session of its own, with that
corner alone loaded, and from constraints without the driving cells. With
both corners loaded the fast view would carry the slow clock-to-output and
hide hold misses at the top. The two views differ as they must:

.. list-table::
   :header-rows: 1

   * - View
     - ``cpy_cmd_valid`` clock to output, rise (ps)
   * - ``sbb_slow.lib``
     - 491.9 to 769.1
   * - ``sbb_fast.lib``
     - 274.4 to 431.3

Read-back
---------

``make read-back-eco`` reads each view with the tool that takes it: the GDS
against the LEF in KLayout, the LEF and each Liberty view as a macro of an
empty top in OpenROAD, the routed netlist with its SPEF and each mode's
constraints in OpenSTA, and the netlist with supply pins against the one
without. Every part passed (``r10/read_back.txt``):

::

   read_back_gds: outline matches the LEF
   read_back_gds: 715 LEF pins, 715 with a label in the GDS top cell
   read_back: top links u_sbb to sbb, 713 pins
   read_back: 1 Liberty cell sbb, 1887 timing arcs into its pins
   read_back: 46077 cells, 48437 nets, 2 clocks
   worst slack max 30.72
   worst slack min 28.35
   read_back_pg: 46077 cells with the same master and signal nets in both netlists
   read_back_pg: pass

The netlist's 46,077 cells are the base's 46,067 standard cells and the
ten SRAMs, since the ECO wires spares and adds no cell.

Not checked here: the views were not simulated at gate level (the ECO
layout's gate-level simulation ran in sign-off on r09), and no top reads
them.
