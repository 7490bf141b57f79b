# openroad passes no arguments to a script, so every input comes from a
# LAYER_RC_ variable.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_to_run "$name is not set"
  }
  return $::env($name)
}

proc fail_to_run {message} {
  puts stderr "layer_rc: cannot run: $message"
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

proc wire_delay {driver load} {
  set edge [get_timing_edges -from $driver -to $load]
  if {[llength $edge] != 1} {
    fail_to_run "no wire from [get_full_name $driver] to [get_full_name $load]"
  }
  return [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
}

# A clock net is listed without a load and counts its slowest load, which
# need not be the same one in the estimate and in the extraction.
proc net_delay {driver load} {
  if {$load ne ""} {
    return [wire_delay $driver $load]
  }
  set net [get_nets -of_objects $driver]
  set slowest 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slowest [expr {max($slowest, [wire_delay $driver $pin])}]
  }
  return $slowest
}

proc write_delays {arcs file} {
  set stream [open $file w]
  puts $stream "net,delay_ps"
  foreach arc $arcs {
    lassign $arc net driver load
    puts $stream [format "%s,%.5f" $net [net_delay $driver $load]]
  }
  close $stream
}

set libs [existing [setting LAYER_RC_LIBS]]
set db [existing [setting LAYER_RC_DB]]
set sdc [existing [setting LAYER_RC_SDC]]
set out [setting LAYER_RC_OUT]
set nets_file [setting LAYER_RC_NETS]

suppress_message STA 1212
suppress_message STA 1111

# slow corner, clocks as built
foreach lib $libs {
  read_liberty $lib
}
read_db $db
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# nets of the worst paths, each from its driver to the load on the path
if {[info exists ::env(LAYER_RC_SELECT)]} {
  source [existing [setting LAYER_RC_START]]
  estimate_parasitics -global_routing
  set wanted [setting LAYER_RC_SELECT]
  set paths [find_timing_paths -path_delay max -group_path_count [expr {4 * $wanted}] \
    -endpoint_path_count 1 -sort_by_slack]
  set taken {}
  set stream [open $nets_file w]
  puts $stream "net,driver,load,slack_ps,kind"
  foreach path $paths {
    if {[dict size $taken] >= $wanted} {
      break
    }
    set points [get_property $path points]
    set slack [get_property $path slack]
    for {set i 1} {$i < [llength $points] && [dict size $taken] < $wanted} {incr i} {
      set driver [get_property [lindex $points [expr {$i - 1}]] pin]
      set load [get_property [lindex $points $i] pin]
      if {[get_property $driver is_port] || [get_property $load is_port]
          || [get_property $driver direction] ne "output"
          || [get_property $load direction] ne "input"} {
        continue
      }
      set net [get_full_name [get_nets -of_objects $load]]
      if {![dict exists $taken $net]} {
        dict set taken $net 1
        puts $stream [format "%s,%s,%s,%.3f,signal" $net [get_full_name $driver] [get_full_name $load] $slack]
      }
    }
  }

  set clocks 0
  foreach db_net [$block getNets] {
    if {[$db_net getSigType] ne "CLOCK"} {
      continue
    }
    set net [get_nets [exact [$db_net getName]]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] == 1 && [llength $loads] > 0} {
      puts $stream [format "%s,%s,,,clock" [get_full_name $net] [get_full_name $driver]]
      incr clocks
    }
  }
  close $stream
  puts "layer_rc: [dict size $taken] nets on the worst paths, $clocks clock nets"
}

# arcs to time
set arcs {}
set stream [open [existing $nets_file]]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line ,] net driver load
  set driver_pin [get_pins -quiet [exact $driver]]
  if {$driver_pin eq ""} {
    fail_to_run "$db has no pin $driver"
  }
  set load_pin ""
  if {$load ne ""} {
    set load_pin [get_pins -quiet [exact $load]]
    if {$load_pin eq ""} {
      fail_to_run "$db has no pin $load"
    }
  }
  lappend arcs [list $net $driver_pin $load_pin]
}
close $stream
if {[llength $arcs] == 0} {
  fail_to_run "$nets_file lists no nets"
}

# extraction of the routed layout by OpenRCX, from its SPEF
if {[info exists ::env(LAYER_RC_REFERENCE)]} {
  read_spef [existing [setting LAYER_RC_REFERENCE]]
  write_delays $arcs $out/reference.csv
  utl::redirectStringBegin
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $out/routed_lengths.txt
  utl::redirectStringEnd
}

# extraction of the routed layout by the router
if {[info exists ::env(LAYER_RC_RULES)]} {
  set wired 0
  foreach db_net [$block getNets] {
    if {[$db_net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$wired == 0} {
    fail_to_run "$db holds no routed wires to extract"
  }
  extract_parasitics -ext_model_file [existing [setting LAYER_RC_RULES]]
  write_spef $out/extracted.spef
  read_spef $out/extracted.spef
  write_delays $arcs $out/extracted.csv
  utl::redirectStringBegin
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $out/routed_lengths.txt
  utl::redirectStringEnd
}

# global-route estimates, one trial after another
if {[info exists ::env(LAYER_RC_TRIALS)]} {
  set spef {}
  if {[info exists ::env(LAYER_RC_SPEF)]} {
    set spef $::env(LAYER_RC_SPEF)
  }
  foreach trial [existing $::env(LAYER_RC_TRIALS)] {
    set name [file rootname [file tail $trial]]
    source $trial
    if {$name in $spef} {
      estimate_parasitics -global_routing -spef_file $out/$name.spef
    } else {
      estimate_parasitics -global_routing
    }
    write_delays $arcs $out/$name.csv
  }
}
