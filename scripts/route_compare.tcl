# openroad passes no arguments to a script, so every input comes from a
# ROUTE_COMPARE_ variable.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_to_run "$name is not set"
  }
  return $::env($name)
}

proc fail_to_run {message} {
  puts stderr "route_compare: cannot run: $message"
  exit 2
}

proc existing {path} {
  if {![file readable $path]} {
    fail_to_run "$path is missing"
  }
  return $path
}

proc exact {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set db [existing [setting ROUTE_COMPARE_DB]]
set nets_file [existing [setting ROUTE_COMPARE_NETS]]
set out [setting ROUTE_COMPARE_OUT]
set kind [setting ROUTE_COMPARE_KIND]
if {$kind ni {global routed}} {
  fail_to_run "ROUTE_COMPARE_KIND is $kind, not global or routed"
}

read_db $db
set block [ord::get_db_block]

# gcell grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail_to_run "$db has no gcell grid"
}
set stream [open $out/${kind}_grid.txt w]
puts $stream "dbu [$block getDbUnitsPerMicron]"
puts $stream "x [$grid getGridX]"
puts $stream "y [$grid getGridY]"
puts $stream "die [box_text [$block getDieArea]]"
close $stream

# guides and pins of each net
set stream [open $nets_file]
set names [split [string trim [read $stream]] "\n"]
close $stream
if {[llength $names] == 0} {
  fail_to_run "$nets_file lists no nets"
}

set guides [open $out/${kind}_guides.txt w]
set pins [open $out/${kind}_pins.txt w]
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$net eq "NULL"} {
    fail_to_run "$db has no net $name"
  }
  if {$kind eq "routed" && [$net getWire] eq "NULL"} {
    fail_to_run "$db has no wires for $name"
  }
  foreach guide [$net getGuides] {
    puts $guides "$name [[$guide getLayer] getName] [box_text [$guide getBox]]"
  }
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts $pins "$name $pin [$iterm getIoType] $x $y [box_text [$iterm getBBox]]"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $pins "$name [$bterm getName] [$bterm getIoType] $x $y [box_text $box]"
  }
  lappend nets [get_nets [exact $name]]
}
close $guides
close $pins

# the router's own lengths by layer, with via counts
if {$kind eq "global"} {
  set route -global_route
} else {
  set route -detailed_route
}
utl::redirectStringBegin
report_wire_length -net $nets $route -verbose -file $out/${kind}_lengths.txt
utl::redirectStringEnd
puts "route_compare: [llength $nets] nets from $db"
