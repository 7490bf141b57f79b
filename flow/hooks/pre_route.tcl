filler_placement $::env(FILL_CELLS)
check_placement

# layer ranges that the router keeps, where tools/ gives them
if {[info exists ::env(ROUTE_LAYERS_TCL)] && $::env(ROUTE_LAYERS_TCL) ne ""} {
  source $::env(ROUTE_LAYERS_TCL)
}
