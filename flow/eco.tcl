source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] checks.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# parasitics of the routed layout as the sign-off extracts them
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The saved constraints keep the reference register that the tree's stage
# chose for the port budgets, and on K6 it was clocked 7.9 ps after the
# routed mean at FF. The constraints are read again to count from the routed
# tree, and the parasitics after them, since read_sdc sets the port loads.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

# scan_en free, as from the tree on
set scan_reference [at_mean_arrival clk]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$scan_reference -max 0 [get_ports scan_en]
set_input_delay {*}$scan_reference -min 0 [get_ports scan_en]

# Sign-off judges hold in the shift mode too, which counts the AXI inputs
# from clk's mean arrival (constraints/shift.sdc), where the functional mode
# counts them from axi_clk's. Their registers sit on the AXI gate's branch,
# about 40 ps after clk's mean at FF, so the shift mode gives them the
# tighter hold, by some 30 ps. The ECO times that relation beside the
# functional one (a minimum input delay against clk, as the shift mode
# gives it), so that its hold repair pads these inputs for both modes, and
# takes it off again before the constraints are written.
set axi_inputs [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$scan_reference -min 0 -add_delay $axi_inputs

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
utl::info FLW 965 "ECO: port budgets from [get_full_name [lindex $scan_reference end]]"
puts "routed, before the ECO"
report_slacks

# worst setup slack of the design in ps
proc worst_setup {} {
  with_output_to_variable text {report_worst_slack -max -digits 3}
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
    utl::error FLW 963 "cannot read the worst slack from: $text"
  }
  return $slack
}

proc exact {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

# worst setup slack through a cell's outputs
proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [exact [$iterm getName]]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# SLVT cells with setup slack to spare go back to LVT, a batch at a time,
# and a batch that takes the design below the margin is undone. The kit's
# flavours share their layout, so the swaps need no new routing.
set vt_margin $::env(ECO_VT_MARGIN)
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} {
    continue
  }
  set twin "[string range $master 0 end-2]L"
  if {[get_lib_cells -quiet $twin] eq ""} {
    continue
  }
  set slack [cell_slack $inst]
  if {$slack > $vt_margin} {
    lappend candidates [list $slack [$inst getName] $master $twin]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]

proc swap_batch {batch margin} {
  foreach entry $batch {
    lassign $entry slack name master twin
    replace_cell [get_cells [exact $name]] $twin
  }
  if {[worst_setup] >= $margin} {
    return [llength $batch]
  }
  foreach entry $batch {
    lassign $entry slack name master twin
    replace_cell [get_cells [exact $name]] $master
  }
  if {[llength $batch] <= 12} {
    return 0
  }
  set half [expr {[llength $batch] / 2}]
  return [expr {[swap_batch [lrange $batch 0 [expr {$half - 1}]] $margin]
                + [swap_batch [lrange $batch $half end] $margin]}]
}

# A design already under the margin keeps its own worst slack instead, or
# no batch could ever pass.
set keep [expr {min($vt_margin, [worst_setup])}]
set swapped 0
for {set start 0} {$start < [llength $candidates]} {incr start 200} {
  incr swapped [swap_batch [lrange $candidates $start [expr {$start + 199}]] $keep]
}
set undone [expr {[llength $candidates] - $swapped}]
utl::info FLW 964 "ECO: $swapped of [llength $candidates] SLVT cells with slack over $vt_margin ps swapped to LVT, $undone kept, worst setup held at [format %.1f $keep] ps"
report_slacks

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

# repair settings of the router, where tools/ gives them
set ::repair_gives_slack 0
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}

# Repair and resizing in this session keep to the don't-use list.
set_dont_use $::env(DONT_USE_CELLS)

# repair on the extracted parasitics, fillers out of the way
remove_fillers
set cells_before [cell_state]
set nets_before [net_state]
global_route -start_incremental
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
repair_timing_helper
buffer_bare_inputs
# Hold padding sized to both corners (ECO_PADDING_WINDOW in ps, 0 leaves it
# out). The setup repair resizes padding with setup alone in view and the
# hold repair then pads again, each a whole delay cell at a time, so an
# endpoint whose setup and hold leave a narrow window ends on one side of
# it. Each buffer on the worst setup path of an endpoint below the window
# takes the delay cell, among the padding cells, that gives the path the
# most setup slack while the hold slack through it stays at or above the
# window at every corner.
if {$::env(ECO_PADDING_WINDOW) > 0} {
  source [file join [file dirname [info script]] padding_window.tcl]
  padding_window $::env(ECO_PADDING_WINDOW) [lindex $scan_reference end]
}
detailed_placement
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

orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
unset_input_delay -min -clock clk $axi_inputs
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
