# laypnr: estimates from the gcell centres of the global routes, as OpenROAD
# makes them, in place of taut routes
set_global_route_estimate centers
source $::env(PLATFORM_DIR)/setRC.tcl
