# clock arrival at each clock gate against the registers' mean, in openroad
#
# Placement times with ideal clocks, while the tree clocks a gate well ahead
# of its registers. The placement stage's own constraints give each gate the
# latency that the last routed tree gave it, less the registers' mean, so
# that its enable is repaired against about the clock to come. One session
# times one corner: the slow one gives the late latencies and the fast one
# the early ones. A gate's output is set back to the mean, so that its
# registers keep the ideal clock. openroad
# passes no arguments to a script, so every input comes from a
# CLOCK_LATENCY_ variable.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "clock_latency: cannot run: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc fail_to_run {message} {
  puts stderr "clock_latency: cannot run: $message"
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

set def [existing [setting CLOCK_LATENCY_DEF]]
set lefs [existing [setting CLOCK_LATENCY_LEFS]]
set libs [existing [setting CLOCK_LATENCY_LIBS]]
set spef [existing [setting CLOCK_LATENCY_SPEF]]
set sdc [existing [setting CLOCK_LATENCY_SDC]]
set output [setting CLOCK_LATENCY_OUTPUT]
set corner [setting CLOCK_LATENCY_CORNER]
if {$corner ni {slow fast}} {
  fail_to_run "CLOCK_LATENCY_CORNER is $corner, not slow or fast"
}
set side [expr {$corner eq "slow" ? "-max" : "-min"}]

suppress_message STA 1212
suppress_message STA 1111

# routed layout at one corner
foreach lef $lefs {
  read_lef $lef
}
read_def $def
foreach lib $libs {
  read_liberty $lib
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# arrival of the rising clk edge at a pin, late at the slow corner and early
# at the fast one; empty where clk does not reach it
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+) f } $line -> clock early late]} {
      if {$clock eq "clk"} {
        return [expr {$::side eq "-max" ? $late : $early}]
      }
    }
  }
  return ""
}

proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

# register mean, macros and gates left out
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [rise_arrival $pin]
  if {$arrival ne ""} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
if {$count == 0} {
  fail_to_run "no register clock pins on clk"
}
set mean [expr {$total / $count}]

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
  fail_to_run "no clock gates in $def"
}

set stream [open $output w]
puts $stream "# registers' mean clk arrival at the $corner corner [format %.1f $mean] ps, $count registers"
foreach gate $gates {
  set name [get_full_name $gate]
  set arrival [rise_arrival [get_pins $name/CLK]]
  if {$arrival eq ""} {
    fail_to_run "no rising clk arrival at $name/CLK"
  }
  puts $stream [format "set_clock_latency %s %.1f \[get_pins -quiet {%s/CLK}\]" $side [expr {$arrival - $mean}] [escaped $name]]
  puts $stream [format "set_clock_latency %s 0 \[get_pins -quiet {%s/GCLK}\]" $side [escaped $name]]
}
close $stream
puts "clock_latency: $corner corner, [llength $gates] gates, registers' mean [format %.1f $mean] ps"
exit 0
