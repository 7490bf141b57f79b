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
optimistic. The tables of nets are ``rc_correlation.csv``,
``rc_correlation_compact.csv`` and ``rc_correlation_8gb.csv``, written by the
script on the last layout of each configuration that ran ``make signoff``
(record r19's S7, K8 and D7).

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

8 GB window derivative
----------------------

The derivative was correlated on its layout D1 of record r17, built from
commit 7a4d2f2 with the same DEF as that record's D1, by ``make OUTLINE=8gb
rc-correlation`` (summary ``r17/d1_rc_correlation.txt``), and again on its
release layout D6 by the release run's ``make signoff`` in a clean clone of
7565d3d (record r18). The path slack of the 1,000 nets
runs from -6.3 to +26.1 ps. The flow's estimate uses the layer table fitted
on r05-M, as on the 4 GB outlines.

.. list-table::
   :header-rows: 1

   * - Layout, estimate
     - Mean per-net error
     - Worst optimistic
     - Nets beyond -20%
     - Summed wire delay
   * - D1, flow
     - +6.2%
     - -61.3%
     - 39
     - -1.4%
   * - D1, rules-based
     - +11.0%
     - -58.4%
     - 25
     - +6.0%
   * - D1, gcell centres
     - +17.1%
     - -53.7%
     - 133
     - +3.5%
   * - D1, flow with the table fitted on D1
     - +6.8%
     - -59.6%
     - 27
     - +3.4%
   * - D6, flow
     - +6.6%
     - -60.9%
     - 43
     - -0.1%
   * - D6, rules-based
     - +11.4%
     - -57.6%
     - 33
     - +10.7%
   * - D6, gcell centres
     - +16.9%
     - -51.6%
     - 151
     - -0.2%

The mean bound is met and the per-net bound is missed, as on the 4 GB
outlines. The router's own extraction lies 1.7% below OpenRCX on average
and 46.6% below it on one net.

``scripts/route_compare.py`` on the same nets (``r17/d1_route_compare.txt``)
puts 19 of the 39 misses under pin access. All of them have at most 2 um of
detailed wire on the arc, and the worst, ``net19889``, has 0.43 um and
0.036 ps of OpenRCX delay at -61.3%. The other 20 are layer drop (5, worst
-31.2%), extraction (4, worst -51.4% on ``net18624``), vias (4), layer values
(4), and one each of estimate model, capacitance and unexplained. 24 of the
39 have under 0.2 ps of OpenRCX delay.

The fit was taken again on D1 by ``scripts/fit_layer_rc.py`` with its
defaults (1,000 nets, three steps, a regression over 65,235 nets), writing
its table and record to ``r17/layer_rc_d1/`` instead of the flow's table.
On the fit's own nets, which it chooses under the kit's values, it gives a
mean of +6.1%, 34 nets beyond -20% and a worst of -59.1%. For the last row
above its table was put into a copy of the platform's ``setRC.tcl`` the way
the platform set-up does it, and timed as a second estimate beside the
flow's, so the nets are the same (``r17/layer_rc_d1/rc_correlation.txt``).
Resistance in ohm/um and capacitance in fF/um:

.. list-table::
   :header-rows: 1

   * - Layer
     - Flow R
     - D1 fit R
     - Flow C
     - D1 fit C
   * - M2
     - 23.78
     - 28.21
     - 0.1778
     - 0.1488
   * - M3
     - 26.45
     - 23.77
     - 0.1415
     - 0.1581
   * - M4
     - 14.40
     - 19.73
     - 0.1624
     - 0.1565
   * - M5
     - 15.47
     - 17.87
     - 0.1515
     - 0.1598
   * - M6
     - 11.25
     - 11.86
     - 0.1572
     - 0.1511
   * - M7
     - 13.70
     - 15.18
     - 0.1480
     - 0.1589
   * - clock
     - 52.33
     - 43.08
     - 0.1346
     - 0.1327

The refit takes the misses on longer arcs from 19 to 8, but 19 of its 27
misses are still on short arcs (18 of them pin access) and the worst moves
by 1.7 points only. It does not meet the bound, so the derivative
keeps the flow's table and the item stays open in ``signoff/pending``. Note
that these figures time D1 as it was repaired. A layout built with the D1
fit would repair on it and choose other nets.

Layouts with the kit's whole don't-use list
-------------------------------------------

Record r19's layouts, each correlated by its ``make signoff-outline``, with
the layer table fitted on r05-M:

.. list-table::
   :header-rows: 1

   * - Layout, estimate
     - Mean per-net error
     - Worst optimistic
     - Nets beyond -20%
     - Summed wire delay
   * - S7, flow
     - +6.4%
     - -52.1%
     - 66
     - -2.0%
   * - S7, rules-based
     - +12.3%
     - -50.4%
     - 49
     - +5.7%
   * - S7, gcell centres
     - +14.2%
     - -51.4%
     - 157
     - +7.9%
   * - K8, flow
     - +2.9%
     - -57.1%
     - 86
     - -9.9%
   * - K8, rules-based
     - +10.6%
     - -52.0%
     - 52
     - +1.8%
   * - K8, gcell centres
     - +11.1%
     - -49.4%
     - 158
     - -5.1%
   * - D7, flow
     - +6.6%
     - -60.5%
     - 42
     - +1.2%
   * - D7, rules-based
     - +11.7%
     - -57.6%
     - 32
     - +11.7%
   * - D7, gcell centres
     - +15.0%
     - -51.5%
     - 146
     - +0.3%

The mean bound is met and the per-net bound missed on all three, as before.
