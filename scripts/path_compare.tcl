# one setup path at the slow corner on one set of parasitics, in openroad
#
# The inputs come as PATH_COMPARE_* variables from path_compare.py, because
# openroad passes no arguments to a script.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "path_compare: cannot run: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc exact {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

suppress_message STA 1212

# layout, slow corner and parasitics
foreach lef [setting PATH_COMPARE_LEFS] {
  read_lef $lef
}
read_def [setting PATH_COMPARE_DEF]
foreach lib [setting PATH_COMPARE_LIBS] {
  read_liberty $lib
}
read_spef [setting PATH_COMPARE_SPEF]
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc [setting PATH_COMPARE_SDC]
set_propagated_clock [all_clocks]

# The first session takes the worst path. The second is held to the same pins
# and edges, since the worst path on other parasitics may be another one.
if {![info exists ::env(PATH_COMPARE_PINS)] || $::env(PATH_COMPARE_PINS) eq ""} {
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set options [list -from [get_property $worst startpoint] -to [get_property $worst endpoint]]
} else {
  set options {}
  set points [split [string trim $::env(PATH_COMPARE_PINS)] "\n"]
  lassign [lindex $points 0] pin edge
  lappend options -from [get_pins [exact $pin]]
  foreach point [lrange $points 1 end-1] {
    lassign $point pin edge
    lappend options [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [get_pins [exact $pin]]
  }
  lassign [lindex $points end] pin edge
  lappend options [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}] [get_pins [exact $pin]]
}

puts "PATH BEGIN"
report_checks -path_delay max -group_path_count 1 {*}$options -format full_clock_expanded \
  -fields {slew cap input_pins fanout net} -digits 3
puts "PATH END"
report_worst_slack -max -digits 3
exit 0
