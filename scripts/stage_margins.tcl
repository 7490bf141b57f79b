# openroad passes no arguments to a script, so every input comes from a
# STAGE_MARGINS_ variable.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_to_run "$name is not set"
  }
  return $::env($name)
}

proc fail_to_run {message} {
  puts stderr "stage_margins: cannot run: $message"
  exit 2
}

proc existing {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      fail_to_run "$path is missing"
    }
  }
  return $paths
}

proc exact {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

set libs [existing [setting STAGE_MARGINS_LIBS]]
set db [existing [setting STAGE_MARGINS_DB]]
set sdc [existing [setting STAGE_MARGINS_SDC]]
set parasitics [setting STAGE_MARGINS_PARASITICS]
set clocks [setting STAGE_MARGINS_CLOCKS]
set out [setting STAGE_MARGINS_OUT]
if {$parasitics ni {placement global_routing spef}} {
  fail_to_run "STAGE_MARGINS_PARASITICS is $parasitics, not placement, global_routing or spef"
}
if {$clocks ni {ideal propagated}} {
  fail_to_run "STAGE_MARGINS_CLOCKS is $clocks, not ideal or propagated"
}

suppress_message STA 1212
suppress_message STA 1111

# slow corner, as the stage timed it
foreach lib $libs {
  read_liberty $lib
}
read_db $db
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}
if {[info exists ::env(STAGE_MARGINS_ADDED_SDC)]} {
  read_sdc [existing $::env(STAGE_MARGINS_ADDED_SDC)]
}
if {$parasitics eq "spef"} {
  read_spef [existing [setting STAGE_MARGINS_SPEF]]
} else {
  source [existing [setting STAGE_MARGINS_RC]]
  estimate_parasitics -$parasitics
}

set stream [open $out w]
puts $stream "endpoint,slack_ps"

# the worst endpoints, one path each
if {[info exists ::env(STAGE_MARGINS_COUNT)]} {
  set paths [find_timing_paths -path_delay max -group_path_count $::env(STAGE_MARGINS_COUNT) \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    puts $stream [format "%s,%.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}

# every clock gate's enable
if {[info exists ::env(STAGE_MARGINS_GATES)]} {
  set list [open $::env(STAGE_MARGINS_GATES) w]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == ENA"] {
    puts $list [get_full_name $pin]
    puts $stream [format "%s,%s" [get_full_name $pin] [get_property $pin slack_max]]
  }
  close $list
}

# the listed endpoints
if {[info exists ::env(STAGE_MARGINS_ENDPOINTS)]} {
  set list [open [existing $::env(STAGE_MARGINS_ENDPOINTS)]]
  while {[gets $list name] >= 0} {
    if {$name eq ""} {
      continue
    }
    set object [get_pins -quiet [exact $name]]
    if {$object eq ""} {
      set object [get_ports -quiet [exact $name]]
    }
    if {$object eq ""} {
      puts $stream "$name,missing"
    } else {
      puts $stream [format "%s,%s" $name [get_property $object slack_max]]
    }
  }
  close $list
}
close $stream
report_wns
