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

Release layout
--------------

Layout r06 (commit b80d0d5). The nets' paths have 164.0 to 192.0 ps of slack.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Mean per-net error
     - Worst optimistic
     - Nets beyond -20%
     - Summed wire delay
     - Model printed
   * - flow (fitted layer table)
     - +7.3%
     - -77.9%
     - 112
     - -5.7%
     - layer values alone, clock trunks by their layers
   * - rules-based (``tools/estimate_rules.tcl``)
     - +13.3%
     - -76.0%
     - 76
     - +5.5%
     - extraction rules, layer values ignored
   * - gcell centres (``tools/estimate_centres.tcl``)
     - +17.7%
     - -69.5%
     - 146
     - -3.4%
     - layer values alone

The flow's estimate meets the bound on the mean and misses the bound on
single nets. The router's own extraction of these nets lies 1.6% below
OpenRCX on average and 38% below it on one net, so the reference matters at
this level.

Attempts
--------

Record r05 gives every attempt with its figures. Three changed the estimate
or the global route rather than the values: the rules-based estimate, the
nets of the worst paths kept on their global-route layers in detailed
routing, and estimates from gcell centres. None met the per-net bound on any
layout. Two fits changed values only, the first against the router's own
extraction and the second against OpenRCX on layout r05-M. No choice of
layer and via resistance meets both bounds: values that leave fewer nets
optimistic raise the mean error (the kit's values gave 47 nets beyond -20%
with a mean of +24.3% on r05-M).

Cause
-----

The nets that stay optimistic are short. On layout r05-G,
``u_throttle._05465_`` has 0.92 um of routed wire on M2 and M3, the layers
of its global route, and 0.097 ps of wire delay in OpenRCX against 0.037 ps
estimated. The difference is the pin-access vias and pin shapes on M1 at
each of its three pins, which no estimate draws, and their count varies from
net to net. The item stays open in ``signoff/pending``.
