source [file join [file dirname [info script]] .. checks.tcl]
source [file join [file dirname [info script]] .. reports.tcl]

set block [ord::get_db_block]

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# nets of the tree below a gate output that reach registers
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] getType] != "BLOCK"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clocks back on the register tree
# Each SRAM gets a leaf buffer of its own, a copy of the leaf buffer nearest
# its clock pin, driven from the same net, so that it is clocked at the depth
# and time of the registers beside it and adds no load to their leaf.
dict for {name net_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set root [$block findNet $net_name]
  if {$root == "NULL"} {
    utl::error FLW 942 "the clock net $net_name of $name is gone after the tree"
  }
  lassign [box_centre [$pin getBBox]] pin_x pin_y

  set nearest NULL
  set best 0
  foreach leaf [leaf_nets $root] {
    set driver [driver_of $leaf]
    if {$driver == "NULL" || ![is_clock_buffer [$driver getInst]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest == "NULL" || $distance < $best} {
      set nearest [$driver getInst]
      set best $distance
    }
  }
  if {$nearest == "NULL"} {
    utl::error FLW 943 "no leaf buffer of the tree below $net_name for $name"
  }
  set feed NULL
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "${name}_clock_buffer"]
  set clock_net [odb::dbNet_create $block "${name}_clock"]
  $clock_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $clock_net
    }
  }
  $pin connect $clock_net

  # beside the pin, outside the macro's halo; legalized below
  set macro_box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [ord::microns_to_dbu 0.5]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - [$halo xMin] - $margin - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + [$halo xMax] + $margin}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 944 [format "%s clocked by %s from %s, beside %s (%.1f um away)" $name \
    [$buffer getName] [$feed getName] [$nearest getName] [ord::dbu_to_microns $best]]
}
global_connect

# spare flops held again, now that they are sinks
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

# scan_en stays free, as in placement, now against the tree like the ports
set scan_reference [at_mean_arrival clk]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$scan_reference -max 0 [get_ports scan_en]
set_input_delay {*}$scan_reference -min 0 [get_ports scan_en]
estimate_parasitics -placement

# Port register groups on one subtree (CLOCK_GROUPS, register name
# patterns; empty leaves the tree as built). The tree builder may clock one
# group from two subtrees whose wire shares differ, so that a leaf that
# arrives with the others at SS comes up to 20 ps later at FF, and an input
# register's setup at SS and hold at FF then leave no window between them.
# Every leaf of a group is driven from the net that feeds the group's
# earliest leaf at the fast corner.
proc leaf_input_arrival {inst corner} {
  set pin [get_pins [exact_name [$inst getName]]/A]
  with_output_to_variable text {report_arrival -scene $corner $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    utl::error FLW 946 "no clock arrival at [$inst getName]/A at $corner"
  }
  return [expr {($early + $late) / 2}]
}
proc exact_name {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}
if {[info exists ::env(CLOCK_GROUPS)] && [string trim $::env(CLOCK_GROUPS)] ne ""} {
  set fast [lindex $::env(CORNERS) end]
  foreach group $::env(CLOCK_GROUPS) {
    set leaves {}
    foreach inst [$block getInsts] {
      if {![string match $group [string map {\\ ""} [$inst getName]]]} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      set driver [driver_of [$clock getNet]]
      if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
        utl::error FLW 947 "[$inst getName] of clock group $group is not clocked by a leaf buffer"
      }
      dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
    if {[dict size $leaves] == 0} {
      utl::error FLW 948 "clock group $group matches no register"
    }
    set earliest ""
    dict for {name leaf} $leaves {
      set arrival [leaf_input_arrival $leaf $fast]
      if {$earliest eq "" || $arrival < $best} {
        set earliest $leaf
        set best $arrival
      }
    }
    set feed [[$earliest findITerm A] getNet]
    set moved 0
    dict for {name leaf} $leaves {
      set input [$leaf findITerm A]
      set old [$input getNet]
      if {$old eq $feed} {
        continue
      }
      $input disconnect
      $input connect $feed
      incr moved
      # a buffer left driving nothing goes, and so on up the tree
      while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set driver [driver_of $old]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
          break
        }
        set buffer [$driver getInst]
        set above [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $above
      }
    }
    utl::info FLW 949 [format "clock group %s: %d of %d leaves moved to the net of %s (%.1f ps at %s)" \
      $group $moved [dict size $leaves] [$earliest getName] $best $fast]
  }
  estimate_parasitics -placement
}
puts "tree as built"
report_clock_skew
report_clock_latency
report_slacks

# Setup and hold repair to the clock tree's margin, both corners. It keeps
# every cell's threshold voltage, since otherwise it gives back for leakage
# the slack that placement bought on paths that met.
# repair settings of the router, where tools/ gives them
set ::repair_gives_slack 0
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}

# Repair and resizing in this session keep to the don't-use list.
set_dont_use $::env(DONT_USE_CELLS)

set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
set ::env(SKIP_VT_SWAP) 1
repair_timing_helper -setup

# Hold buffers first spend only slack above the placement margin, which the
# tree and the later stages do not need. The ends that this leaves are
# padded down to the tree's own margin.
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_MARGIN)
repair_timing_helper -hold
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper -hold
buffer_bare_inputs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "after repair"
report_clock_skew
report_slacks
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_checks -path_delay min -corner fast -fields {slew cap fanout}
check_supplies
