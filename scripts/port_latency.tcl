# Clock arrival at the registers that take the block's inputs or drive its
# outputs, by interface, against the registers' mean arrival that the port
# budgets count from. It reads the hand-off netlist with its SPEF and the
# functional constraints in sta, one corner a session. sta passes no
# arguments to a script, so every input comes from a PORT_LATENCY_ variable.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "port_latency: cannot run: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc fail_to_run {message} {
  puts stderr "port_latency: cannot run: $message"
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

set corner [setting PORT_LATENCY_CORNER]
set libs [existing [setting PORT_LATENCY_LIBS]]
set netlist [existing [setting PORT_LATENCY_NETLIST]]
set spef [existing [setting PORT_LATENCY_SPEF]]
set sdc [existing [setting PORT_LATENCY_SDC]]

# the kit's libraries repeat some timing groups
catch {suppress_msg 1212}

foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design sbb
read_spef $spef
read_sdc $sdc
if {abs([sta::time_ui_sta 1.0] / 1e-12 - 1.0) > 1e-6} {
  fail_to_run "the time unit is not 1 ps"
}

# Arrival of the active edge at a clock pin, midway between early and late
# as the port budgets take it, from the clock's own edge. A pin that no
# clock reaches gives an empty list.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+) f } $line -> clock early late]} {
      set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
      return [list $clock [expr {($early + $late) / 2.0 - $edge}]]
    }
  }
  return {}
}

proc is_macro {cell} {
  return [string match fakeram* [get_property $cell ref_name]]
}

# registers' mean of each clock, macros and clock gates left out
set sums {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {[is_macro $cell] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set found [clock_arrival $pin]
  if {$found eq ""} {
    continue
  }
  lassign $found clock arrival
  dict lappend sums $clock $arrival
}
foreach clock {clk axi_clk} {
  if {![dict exists $sums $clock]} {
    fail_to_run "no register is clocked by $clock"
  }
  set arrivals [dict get $sums $clock]
  set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "port_latency: %s, %s registers' mean %.1f ps over %d registers" $corner $clock $mean($clock) [llength $arrivals]]
}

# interfaces as the port budgets group them; scan, resets and the clock apart
set interfaces {
  fabric {fab_*}
  occupancy {occ_level*}
  seam {seam_*}
  {copy engine} {cpy_*}
  AXI {axi_*}
  clk_axi_en {clk_axi_en}
  irq {irq}
}

# The cells at the far end of each port's first timing arc: the endpoints
# that an input reaches and the startpoints that reach an output. A clock
# gate (clk_axi_en) counts, an SRAM does not.
proc port_cells {ports side} {
  set cells {}
  if {$side eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  }
  foreach path $paths {
    set pin [expr {$side eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [$pin instance]
    if {![is_macro $cell]} {
      dict set cells [get_full_name $cell] $cell
    }
  }
  return [dict values $cells]
}

puts [format "%-12s %-7s %5s %8s %8s %8s %9s" interface side cells min mean max "mean-ref"]
set rows 0
foreach {name pattern} $interfaces {
  foreach side {input output} {
    set ports [get_ports -quiet -filter "direction == $side" $pattern]
    if {[llength $ports] == 0} {
      continue
    }
    set arrivals {}
    set clocks {}
    foreach cell [port_cells $ports $side] {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $pin] != 1} {
        fail_to_run "no clock pin on [get_full_name $cell]"
      }
      set found [clock_arrival $pin]
      if {$found eq ""} {
        fail_to_run "no clock reaches [get_full_name $pin]"
      }
      lassign $found clock arrival
      dict set clocks $clock 1
      lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
      puts stderr "port_latency: no register on the $name ${side}s"
      exit 1
    }
    set reference [expr {[dict exists $clocks axi_clk] ? $mean(axi_clk) : $mean(clk)}]
    set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-12s %-7s %5d %8.1f %8.1f %8.1f %+9.1f" $name $side [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $average [tcl::mathfunc::max {*}$arrivals] [expr {$average - $reference}]]
    incr rows
  }
}
puts "port_latency: $corner, $rows interface rows, arrivals in ps midway between early and late"
exit 0
