# The ECO's cells and nets before and after a repair, and the routing of what
# it changed (flow/eco.tcl, flow/eco_shift.tcl).

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

proc net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Routes the nets that a repair touched, with the fillers put back, and
# stops on any routing violation that the router leaves. The repair ends
# with detailed placement, before this is called.
proc eco_route_changes {cells_before nets_before} {
  set block [ord::get_db_block]
  set cells_after [cell_state]
  set nets_after [net_state]

  # a cell that is new, resized or moved
  set changed 0
  dict for {name now} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
      incr changed
    }
  }
  set removed 0
  foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
      incr removed
    }
  }

  # a net whose pins changed, or that reaches a changed cell, is routed again
  set touched {}
  dict for {name pins} $nets_after {
    set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
      set cell [file dirname $pin]
      if {$moved} {
        break
      }
      if {![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [dict get $cells_after $cell]} {
        set moved 1
      }
    }
    if {$moved} {
      lappend touched $name
    }
  }
  utl::info FLW 960 "ECO: $changed cells new, resized or moved, $removed removed, [llength $touched] nets to route again"

  # Fillers go back ahead of routing, since the decap cells carry M1 shapes.
  if {$changed == 0 && $removed == 0} {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    utl::info FLW 961 "ECO: nothing to repair, the routed layout stays as it is"
  } else {
    foreach name $touched {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  }
  global_connect
  check_placement

  # The router's report of this stage lists what it left.
  if {$changed > 0 || $removed > 0} {
    set stream [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    if {$markers > 0} {
      utl::error FLW 962 "$markers routing violations after the ECO, listed in $::env(REPORTS_DIR)/5_eco_drc.rpt"
    }
  }
}
