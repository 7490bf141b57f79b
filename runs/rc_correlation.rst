=======================================
Layer RC of the global-route estimates
=======================================

The layout flow repairs timing at global route on parasitics that the router
estimates from the global routes. Its log shows which estimate that is
(``tools/logs/estimate_model.log``): without extraction rules the estimates
go by the platform's ``set_layer_rc`` and ``set_wire_rc`` values alone, and
clock trunks are priced by the layers that they are routed on. The per-layer values are fitted to OpenRCX's extraction of a
routed layout by ``scripts/fit_layer_rc.py`` and generated into
``flow/layer_rc.tcl``, which the platform set-up writes into its
``setRC.tcl``. The fit and its per-net table are in ``layer_rc_fit.csv``.

Method
------

``scripts/rc_correlation.py`` (``make rc-correlation``, at the end of
``make signoff``) takes the 1,000 distinct nets along the worst setup paths
of the global-routed database under the flow's estimate, from each driver to
the load on the path, leaving out nets of ports. Each net's wire delay is the
larger of the rise and fall delays of that wire arc at SS, with the clocks
propagated:

* under the estimate, on ``5_1_grt.odb``, each estimate in a session of its
  own, sourced from the same ``setRC.tcl`` as the flow. Each session's log is
  checked for the model line that it printed;
* under OpenRCX's extraction of the routed DEF in OpenROAD with the
  platform's rules and via resistances, as sign-off extracts it
  (``scripts/openrcx.tcl``), read into the same timer.

The bounds are a mean per-net error within 10% and no net more than 20%
optimistic. The table of nets is ``rc_correlation.csv``, written by the
script.

``scripts/route_compare.py`` (``make route-compare``) follows each net
beyond -20% from the estimate through its global route to its detailed
route and names the step that loses most: the estimate against the global
route, the detailed length, the detailed layers, the detailed vias, the
extraction rules' values in place of the table's, and OpenRCX itself, with
capacitance beside them. A net is put under "pin access" when the losing
step is the estimate or the vias on a driver-to-load arc of at most 2 um,
and under "extraction" when the router's extraction and OpenRCX differ by
over 10%. The per-net table is ``route_compare.csv``.

Release layouts
---------------

Layout r06 (release 1.0, commit b80d0d5) and layout r07 (release 1.1,
commit dd25bd8).

.. list-table::
   :header-rows: 1

   * - Layout, estimate
     - Mean per-net error
     - Worst optimistic
     - Nets beyond -20%
     - Summed wire delay
   * - r06, flow (fitted layer table)
     - +7.3%
     - -77.9%
     - 112
     - -5.7%
   * - r06, rules-based (``tools/estimate_rules.tcl``)
     - +13.3%
     - -76.0%
     - 76
     - +5.5%
   * - r06, gcell centres (``tools/estimate_centres.tcl``)
     - +17.7%
     - -69.5%
     - 146
     - -3.4%
   * - r07, flow
     - +5.3%
     - -70.9%
     - 76
     - +2.9%
   * - r07, rules-based
     - +11.0%
     - -68.1%
     - 54
     - +13.2%
   * - r07, gcell centres
     - +16.4%
     - -49.9%
     - 149
     - +10.0%

The flow's estimate meets the bound on the mean and misses the bound on
single nets. The router's own extraction of these nets lies 1.6% below
OpenRCX on average and 38% below it on one net (r06; 1.1% and 19% on
r07), so the reference
matters at this level.

Cause
-----

Release 1.0 put every miss down to pin access on short nets. That holds for
the short ones only. On r06 the 112 misses split as follows:

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
     - Mean error
     - Worst
     - Example
   * - pin access
     - 68
     - -38.7%
     - -77.9%
     - ``u_occ_filter.u_far._04282_``
   * - layer drop
     - 24
     - -25.5%
     - -34.2%
     - ``net553``
   * - vias
     - 12
     - -26.3%
     - -44.4%
     - ``net2400``
   * - layer values
     - 3
     - -26.0%
     - -33.4%
     - ``u_migration._02149_``
   * - extraction
     - 3
     - -27.2%
     - -31.2%
     - ``u_migration._02198_``
   * - estimate model, capacitance
     - 2
     - -31.3%, -20.7%
     -
     - ``u_occ_filter.u_near._04267_``

The short nets have at most 2 um of wire on the arc and at most 0.2 ps of
OpenRCX delay; two to four pin vias cost them 40 to 76 ohm against about
22 ohm in the estimate. The 38 misses with 0.3 ps or more split into 22
layer drop, 10 vias, 3 layer values and 3 extraction, and none is a detour:
their detailed routes are as long as their global routes (median ratio
0.996), but a median 57% of their wire lies below the layers of their global
wires, against 0.8% on longer nets that meet the bound, which adds 17.5% of
resistance. ``net553`` has its global route on M4 and M6 and 10.1 um of its
detailed wire on M2, with 24 vias for 14. ``u_migration._02149_`` drops from
M4 to M2 for 13.8 um, and the table prices M2 to M5 at 0.80 to 0.85 of the
extraction rules' resistance, which its capacitance offsets in the mean but
not on resistive nets. On r07 the 76 misses are 52 pin access (worst -70.9%), 12 layer drop, 9
vias, 2 capacitance and 1 layer values.

Attempts
--------

Record r05 gives the first three attempts with their figures: the
rules-based estimate, the nets of the worst paths kept on their global-route
layers in detailed routing, and estimates from gcell centres. None met the
per-net bound. Two fits changed values only, the first against the router's
own extraction and the second against OpenRCX on layout r05-M. No choice of
layer and via resistance meets both bounds: values that leave fewer nets
optimistic raise the mean error (the kit's values gave 47 nets beyond -20%
with a mean of +24.3% on r05-M).

The second attempt took each net's layer range from all its guides, pin via
stacks down to M1 included, so the range was M2 to the top and held nothing
(27 of 29 nets that dropped over 10% stayed inside it). Attempt 4 takes the
range from the guides that cross more than one gcell, for the 1,000 nets of
the correlation (``tools/hooks/route_layers.tcl``, ``ROUTE_LAYERS_TCL``), on
a trial layout of release 1.1 with margins of 80, 45 and 30 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Mean
     - Worst
     - Beyond -20%
     - Sum
     - Longer arcs beyond
     - Layer drop, vias
   * - without the hook
     - +7.8%
     - -65.1%
     - 135
     - -5.3%
     - 39
     - 10, 22
   * - with the hook
     - +5.1%
     - -65.1%
     - 128
     - -4.9%
     - 25
     - 6, 16

845 nets got a range. The share of longer-arc wire below the global layers
fell from 23.8% to 1.3%, and 52 such nets dropping over 10% became 5. The
router took as long, ended with no violation, and used 0.7% more vias, and
the final setup slack fell by 6 ps. The short pin-access nets went from 96
to 103, partly because a range forces a short branch up a via stack, so the
worst net and most of the misses stay. The hook cures the layer drop but
not the bound, so the flow leaves it off.

The item stays open in ``signoff/pending``. What is left is the pin access
of short nets of under 0.2 ps, which needs an estimate that counts pin vias
by pin, not other layer values or routes.
