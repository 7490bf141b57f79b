# Hold padding sized to both corners, on the routed layout (see flow/eco.tcl).

proc padding_exact {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

# worst setup and hold slack through a cell's output, in the session's unit (ps)
proc padding_slacks {inst} {
  set pin [get_pins [padding_exact [$inst getName]]/Y]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "" || $hold eq "" || $setup eq "INF" || $hold eq "INF"} {
    return {}
  }
  return [list [expr {$setup * 1.0}] [expr {$hold * 1.0}]]
}

# The port budgets count, in this session, from one register for both
# corners, while sign-off takes the register nearest each corner's own
# mean. The window grows by how far that register is from the slow
# corner's mean (early: setup reads better here) and the fast corner's
# (late: hold reads better here).
proc padding_reference_gap {reference} {
  set gap_setup 0.0
  set gap_hold 0.0
  set label [get_full_name $reference]
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    set time ""
    dict for {pin at} $pins {
      if {[get_full_name $pin] eq $label} {
        set time $at
      }
    }
    if {$time eq ""} {
      utl::error FLW 970 "padding window: no clock arrival at the port reference $label at $corner"
    }
    set offset [expr {$time - $mean}]
    utl::info FLW 971 [format "padding window: port reference %s %.2f ps from the %s corner's mean" $label $offset $corner]
    if {$corner eq [lindex $::env(CORNERS) 0]} {
      set gap_setup [expr {max(0.0, -$offset)}]
    } else {
      set gap_hold [expr {max($gap_hold, $offset)}]
    }
  }
  return [list $gap_setup $gap_hold]
}

# One buffer's best delay cell: the most slack on the side that is short,
# while the other side keeps its floor. Returns 1 if the buffer changed.
proc padding_resize {inst masters side setup_floor hold_floor} {
  set original [$inst getMaster]
  set start [padding_slacks $inst]
  if {$start eq {}} {
    return 0
  }
  lassign $start setup hold
  set best $original
  set best_value [expr {$side eq "setup" ? $setup : $hold}]
  foreach master $masters {
    if {$master eq $original} {
      continue
    }
    replace_cell [get_cells [padding_exact [$inst getName]]] [$master getName]
    set now [padding_slacks $inst]
    if {$now eq {}} {
      continue
    }
    lassign $now setup hold
    if {$side eq "setup"} {
      set keeps [expr {$hold >= $hold_floor}]
      set value $setup
    } else {
      set keeps [expr {$setup >= $setup_floor}]
      set value $hold
    }
    if {$keeps && $value > $best_value} {
      set best $master
      set best_value $value
    }
  }
  replace_cell [get_cells [padding_exact [$inst getName]]] [$best getName]
  if {$best eq $original} {
    return 0
  }
  utl::info FLW 972 [format "padding window: %s %s -> %s, %s %.1f ps" [$inst getName] \
    [$original getName] [$best getName] $side $best_value]
  return 1
}

# The delay cells that padding may take: the hold buffers and the smallest
# buffer, in the two flavours, less those of the don't-use list.
proc padding_masters {} {
  set masters {}
  foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2} {
    foreach flavour {R L} {
      set name ${size}_ASAP7_75t_$flavour
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      set master [[ord::get_db] findMaster $name]
      if {!$barred && $master ne "NULL"} {
        lappend masters $master
      }
    }
  }
  if {[llength $masters] == 0} {
    utl::error FLW 975 "padding window: every delay cell is on the don't-use list"
  }
  return $masters
}

# Ends below the window on one side, worst path first; the buffers on their
# paths are resized one at a time, each against both corners.
proc padding_window {window reference} {
  lassign [padding_reference_gap $reference] gap_setup gap_hold
  set setup_floor [expr {$window + $gap_setup}]
  set hold_floor [expr {$window + $gap_hold}]
  set masters [padding_masters]
  set block [ord::get_db_block]
  set resized 0
  foreach side {setup hold} {
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    set floor [expr {$side eq "setup" ? $setup_floor : $hold_floor}]
    set paths [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 2000 -endpoint_path_count 1]
    set seen {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [dict exists $seen [$inst getName]] || [$inst isDoNotTouch]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[lsearch -exact $masters [$inst getMaster]] < 0} {
          continue
        }
        incr resized [padding_resize $inst $masters $side $setup_floor $hold_floor]
      }
    }
    utl::info FLW 973 [format "padding window: %d ends below %.1f ps of %s" [llength $paths] $floor $side]
  }
  utl::info FLW 974 [format "padding window: %d buffers resized, setup kept at %.1f ps and hold at %.1f ps" \
    $resized $setup_floor $hold_floor]
}
