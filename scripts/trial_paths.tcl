# Worst setup endpoints of a placed layout, one line each: slack in ps,
# startpoint, endpoint and the cells on the path. openroad passes no
# arguments to a script, so every input comes from a TRIAL_ variable.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "trial_paths: cannot run: $name is not set"
    exit 2
  }
  return $::env($name)
}

foreach lib [setting TRIAL_LIBS] {
  read_liberty $lib
}
read_db [setting TRIAL_DB]
read_sdc [setting TRIAL_SDC]
unset_propagated_clock [all_clocks]
source [setting TRIAL_RC]
estimate_parasitics -placement

set out [open [setting TRIAL_OUT] w]
set paths [find_timing_paths -path_delay max -group_path_count [setting TRIAL_COUNT] -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
      incr cells
    }
  }
  puts $out [format "%.1f %s %s %d" $slack $start $end $cells]
}
close $out
puts "trial_paths: [llength $paths] endpoints"
