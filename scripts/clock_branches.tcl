# clk tree by branch, in openroad: every clock cell and sink with its depth,
# the clock gates above it and its early and late rise arrival at one corner
#
# openroad passes no arguments to a script, so every input comes from a
# CLOCK_BRANCHES_ variable. The layout is CLOCK_BRANCHES_ODB, or else
# CLOCK_BRANCHES_DEF with CLOCK_BRANCHES_LEFS. CLOCK_BRANCHES_PARASITICS is
# spef (a routed layout) or estimate (a placed one, as at the tree's stage,
# with the platform's wire RC in CLOCK_BRANCHES_RC).

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "clock_branches: cannot run: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc fail_to_run {message} {
  puts stderr "clock_branches: cannot run: $message"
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

set libs [existing [setting CLOCK_BRANCHES_LIBS]]
set sdc [existing [setting CLOCK_BRANCHES_SDC]]
set parasitics [setting CLOCK_BRANCHES_PARASITICS]
set output [setting CLOCK_BRANCHES_OUTPUT]
if {$parasitics ni {spef estimate}} {
  fail_to_run "CLOCK_BRANCHES_PARASITICS is $parasitics, not spef or estimate"
}

suppress_message STA 1212
suppress_message STA 1111

# layout and corner
foreach lib $libs {
  read_liberty $lib
}
if {[info exists ::env(CLOCK_BRANCHES_ODB)] && $::env(CLOCK_BRANCHES_ODB) ne ""} {
  read_db [existing $::env(CLOCK_BRANCHES_ODB)]
} else {
  foreach lef [existing [setting CLOCK_BRANCHES_LEFS]] {
    read_lef $lef
  }
  read_def [existing [setting CLOCK_BRANCHES_DEF]]
}
if {$parasitics eq "spef"} {
  read_spef [existing [setting CLOCK_BRANCHES_SPEF]]
} else {
  source [existing [setting CLOCK_BRANCHES_RC]]
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc microns {dbu} {
  return [format %.2f [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# early and late rise arrival in ps, empty where clk does not reach
proc rise_arrivals {pin_name} {
  set pin [get_pins $pin_name]
  set found {}
  foreach property {arrival_min_rise arrival_max_rise} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
      lappend found ""
    } else {
      lappend found [format %.2f $value]
    }
  }
  return $found
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# walk down from the clk port
set port [$block findBTerm clk]
if {$port eq "NULL"} {
  fail_to_run "no port clk in the layout"
}
set root [$port getNet]
set port_box [$port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

set cells [open $output.cells.csv w]
set sinks [open $output.sinks.csv w]
puts $cells "cell,parent,master,kind,gates,depth,fanout,early_in,late_in,early_out,late_out,x,y,net,hpwl_um"
puts $sinks "pin,parent,master,kind,gates,depth,early,late,x,y"
set box [$root getTermBBox]
puts $cells [join [list clk "" port port "" 0 [llength [$root getITerms]] 0 0 0 0 $port_x $port_y [$root getName] \
  [microns [expr {[$box dx] + [$box dy]}]]] ,]

# each entry: net, its driver, the gates above it (outermost first), cells
# from the port
set queue [list [list $root clk {} 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net parent gates depth
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set pin "$name/[[$iterm getMTerm] getName]"
    lassign [centre $inst] x y
    set kind ""
    if {[string match ICG* $master]} {
      set kind gate
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set kind buffer
    }
    if {$kind ne ""} {
      set out [output_iterm $inst]
      if {$out eq "NULL"} {
        continue
      }
      set next [$out getNet]
      set level [expr {$depth + 1}]
      set box [$next getTermBBox]
      puts $cells [join [list $name $parent $master $kind [join $gates " "] $level [expr {[llength [$next getITerms]] - 1}] \
        {*}[rise_arrivals $pin] {*}[rise_arrivals "$name/[[$out getMTerm] getName]"] $x $y [$next getName] \
        [microns [expr {[$box dx] + [$box dy]}]]] ,]
      set below $gates
      if {$kind eq "gate"} {
        lappend below $name
      }
      lappend queue [list $next $name $below $level]
    } else {
      set type [expr {[[$inst getMaster] getType] eq "BLOCK" ? "macro" : "register"}]
      puts $sinks [join [list $pin $parent $master $type [join $gates " "] $depth {*}[rise_arrivals $pin] $x $y] ,]
    }
  }
}
close $cells
close $sinks

# occupancy inputs' registers and their setup slack
set stream [open $output.ports.csv w]
puts $stream "register,slack"
foreach path [find_timing_paths -from [get_ports occ_level*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  puts $stream [join [list [get_full_name [$path pin]] [format %.2f [sta::time_sta_ui [$path slack]]]] ,]
}
close $stream
puts "clock_branches: wrote $output.cells.csv, $output.sinks.csv and $output.ports.csv"
exit 0
