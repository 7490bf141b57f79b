source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]

check_endpoints $::env(REPORTS_DIR)/3_unconstrained.rpt
check_macros
check_supplies

# setup repair to the placement margin
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_MARGIN)
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# setup, which the slow corner sets
report_slacks
report_tns
report_wns
report_checks -path_delay max -corner slow -fields {slew cap fanout}
