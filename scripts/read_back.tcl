# Hand-off views read back by the tools that consume them: the LEF and a
# Liberty view as a macro of an empty top in openroad, or the routed netlist
# with its SPEF and one mode's constraints in sta. Neither passes arguments
# to a script, so every input comes from a READ_BACK_ variable.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "read_back: cannot run: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc existing {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      puts stderr "read_back: cannot run: $path is missing"
      exit 2
    }
  }
  return $paths
}

set part [setting READ_BACK_PART]

if {$part eq "macro"} {
  foreach lef [existing [setting READ_BACK_LEFS]] {
    read_lef $lef
  }
  read_liberty [existing [setting READ_BACK_LIB]]
  set master [[ord::get_db] findMaster sbb]
  if {$master eq "NULL"} {
    puts stderr "read_back: the LEF holds no macro sbb"
    exit 1
  }
  puts [format "read_back: LEF macro sbb %.2f x %.2f um, %d pins" \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]]

  # supply pins and their layers
  set ports {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
      puts "read_back: supply pin [$mterm getName] $type on [lsort [dict keys $layers]]"
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    lappend ports [list $name $direction]
  }

  # an empty top with one instance, each signal or bus on a port of its own
  set buses {}
  foreach port $ports {
    lassign $port name direction
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit + 1) : $bit + 1}]
      dict set buses $base [list $direction $width]
    } else {
      dict set buses $name [list $direction 0]
    }
  }
  set top [setting READ_BACK_TOP]
  set stream [open $top w]
  puts $stream "module top ([join [dict keys $buses] {, }]);"
  dict for {name info} $buses {
    lassign $info direction width
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $stream "  [expr {$direction eq "input" ? "input" : "output"}] $range$name;"
  }
  puts $stream "  sbb u_sbb ("
  puts $stream [join [lmap name [dict keys $buses] {string cat "    ." $name "(" $name ")"}] ",\n"]
  puts $stream "  );"
  puts $stream "endmodule"
  close $stream
  read_verilog $top
  link_design top
  set cell [get_cells u_sbb]
  puts "read_back: top links u_sbb to [get_property $cell ref_name], [llength [get_pins -of_objects $cell]] pins"
  set arcs 0
  foreach pin [get_pins -of_objects $cell] {
    incr arcs [llength [get_timing_edges -to $pin]]
  }
  puts "read_back: [llength [get_lib_cells */sbb]] Liberty cell sbb, $arcs timing arcs into its pins"
  exit 0
}

if {$part eq "netlist"} {
  foreach lib [existing [setting READ_BACK_LIBS]] {
    read_liberty $lib
  }
  read_verilog [existing [setting READ_BACK_NETLIST]]
  link_design sbb
  read_spef [existing [setting READ_BACK_SPEF]]
  read_sdc [existing [setting READ_BACK_SDC]]
  puts "read_back: [llength [get_cells *]] cells, [llength [get_nets *]] nets, [llength [all_clocks]] clocks"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  exit 0
}

puts stderr "read_back: cannot run: READ_BACK_PART is $part, not macro or netlist"
exit 2
