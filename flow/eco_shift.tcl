# Hold in the shift mode, repaired on the routed layout after the ECO's
# rounds (flow/eco.tcl), which time the functional mode alone.
#
# Sign-off judges hold in both modes. In the shift mode every port counts
# from clk's mean arrival, also the AXI ports, whose registers sit on the
# AXI gate's branch some 40 ps after that mean at FF, so their input paths
# have less hold there than in the functional mode, where they count from
# axi_clk. The repair here pads to the ECO's hold margin against the shift
# mode's own constraints. Setup is not judged in this session: the padding
# sits on input paths of one endpoint each, and sign-off's functional setup
# judges the result.

# 5_shift.sdc is the shift mode's constraints, copied beside the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_shift.sdc
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set_propagated_clock [all_clocks]

# The mode's constraints count the port budgets from the routed tree's mean
# clock arrival, so they are read again once the parasitics are in, and the
# parasitics after them, since read_sdc sets the port loads.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/5_shift.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
puts "shift mode, before its hold repair"
report_slacks

# repair settings of the router, where tools/ gives them
set ::repair_gives_slack 0
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}

# Repair and resizing in this session keep to the don't-use list.
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
set cells_before [cell_state]
set nets_before [net_state]
global_route -start_incremental
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
repair_timing_helper -hold
detailed_placement
eco_route_changes $cells_before $nets_before
puts "shift mode, after its hold repair"
report_slacks

orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
