source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]

# Placement times with ideal clocks, but the tree clocks each gate well ahead
# of its registers. Each gate gets the latency that the last routed tree gave
# it, so that its enable is repaired against about the clock to come. The
# latencies are taken off again before the constraints are written out.
read_sdc $::env(PLACE_CLOCK_GATES_SDC)

# repair settings of the router, where tools/ gives them
set ::repair_gives_slack 1
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}

# Repair and resizing in this session keep to the don't-use list.
set_dont_use $::env(DONT_USE_CELLS)

# setup repair to the placement margin
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_MARGIN)
repair_timing_helper -setup

# Hold at the ports and on short paths is repaired here already, so that
# this stage's slack counts the delay that the padding costs. It takes no
# endpoint below the placement margin.
repair_timing_helper -hold
buffer_bare_inputs
detailed_placement

# The spares come last, into the free space that repair and legalization
# left, so that they move no placed cell and the repair buffers count in
# their reach. SPARE_GROUPS = 0 leaves them out, to compare the same
# netlist placed without them.
if {$::env(SPARE_GROUPS) > 0} {
  source [file join [file dirname [info script]] .. spares.tcl]
}

check_endpoints $::env(REPORTS_DIR)/3_unconstrained.rpt
check_macros
check_supplies
check_placement -verbose
estimate_parasitics -placement

# setup, which the slow corner sets
report_slacks
report_tns
report_wns
report_checks -path_delay max -corner slow -fields {slew cap fanout}

unset_clock_latency [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == CLK || name == GCLK"]
