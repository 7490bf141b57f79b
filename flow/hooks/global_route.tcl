source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]

# repair settings of the router, where tools/ gives them
set ::repair_gives_slack 0
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}

# Repair and resizing in this session keep to the don't-use list.
set_dont_use $::env(DONT_USE_CELLS)

# The stage's own repair replaces the stock one, so that it aims at the
# global route's margin.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
buffer_bare_inputs
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
set ::env(SETUP_SLACK_MARGIN) $::env(GLOBAL_ROUTE_SETUP_MARGIN)
set ::env(SKIP_VT_SWAP) 1
repair_timing_helper -setup

# hold buffers above the tree's margin first, then down to this stage's
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper -hold
set ::env(SETUP_SLACK_MARGIN) $::env(GLOBAL_ROUTE_SETUP_MARGIN)
repair_timing_helper -hold

global_route -start_incremental
buffer_bare_inputs
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

report_slacks
report_clock_skew
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_checks -path_delay min -corner fast -fields {slew cap fanout}

# Detailed routing of a layout that misses setup far is slow and can fail,
# so such a layout stops here.
with_output_to_variable groups {report_check_types -scenes slow -max_delay -format slack_only}
set slacks [regexp -all -inline -line {^\s*\S.*\s(-?[0-9.]+)\s*$} $groups]
if {[llength $slacks] == 0} {
  utl::error FLW 955 "no setup slack to judge at global route"
}
foreach {line slack} $slacks {
  if {$slack < $::env(GLOBAL_ROUTE_SLACK_FLOOR)} {
    utl::error FLW 951 "setup slack of $slack ps at global route, below $::env(GLOBAL_ROUTE_SLACK_FLOOR) ps"
  }
}
