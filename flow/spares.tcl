set block [ord::get_db_block]
set tech_dbu [$block getDefUnits]

# Spare groups go where each unit's cells lie after global placement, a
# share of the groups for each unit by its cell count and weight, at the
# centres of a k-means partition of its cells.
proc unit_points {block patterns} {
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend points [list $x $y]
        break
      }
    }
  }
  return $points
}

proc nearest_centre {point centres} {
  lassign $point x y
  set best -1
  set best_distance 0
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {double($x - $cx) * ($x - $cx) + double($y - $cy) * ($y - $cy)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

proc kmeans {points count} {
  # first centre nearest the mean, then farthest points
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set first [lindex $points [lindex [nearest_centre $mean $points] 0]]
  set centres [list $first]
  while {[llength $centres] < $count} {
    set far {}
    set far_distance -1
    foreach point $points {
      set distance [lindex [nearest_centre $point $centres] 1]
      if {$distance > $far_distance} {
        set far $point
        set far_distance $distance
      }
    }
    lappend centres $far
  }

  for {set round 0} {$round < 12} {incr round} {
    set sums {}
    for {set i 0} {$i < $count} {incr i} {
      lappend sums [list 0.0 0.0 0]
    }
    foreach point $points {
      set index [lindex [nearest_centre $point $centres] 0]
      lassign [lindex $sums $index] sx sy n
      lassign $point x y
      lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set moved {}
    foreach entry $sums centre $centres {
      lassign $entry sx sy n
      if {$n == 0} {
        lappend moved $centre
      } else {
        lappend moved [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
      }
    }
    set centres $moved
  }
  return $centres
}

proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 971 "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# group shares by unit
set units $::env(SPARE_UNITS)
set weighted {}
set total 0.0
foreach unit $units {
  lassign $unit name weight patterns
  set points [unit_points $block $patterns]
  if {[llength $points] == 0} {
    utl::error FLW 970 "spare unit $name matches no cell"
  }
  dict set unit_cells $name $points
  set share [expr {$weight * [llength $points]}]
  lappend weighted [list $name $share]
  set total [expr {$total + $share}]
}
set unit_total [expr {$::env(SPARE_GROUPS) - $::env(SPARE_COVER_GROUPS)}]
set groups_left $unit_total
set units_left [llength $weighted]
foreach entry $weighted {
  lassign $entry name share
  set count [expr {max(1, round($unit_total * $share / $total))}]
  incr units_left -1
  if {$units_left == 0} {
    set count [expr {max(1, $groups_left)}]
  }
  set count [expr {min($count, $groups_left - $units_left)}]
  dict set unit_groups $name $count
  incr groups_left -$count
}

# Cover groups go where they take in the most cells that are still farther
# than the reach from every group, each at the mean of those cells. The reach
# is a fifth inside the limit, which leaves room for the cells that the tree
# and the repairs add later.
set centres_of {}
dict for {unit count} $unit_groups {
  dict set centres_of $unit [kmeans [dict get $unit_cells $unit] $count]
}
set all_points [unit_points $block *]
set reach [expr {0.8 * $::env(SPARE_DISTANCE) * $tech_dbu}]
set reach_squared [expr {$reach * $reach}]
set nearest_distance {}
foreach point $all_points {
  set best 1e30
  dict for {unit centres} $centres_of {
    set best [expr {min($best, [lindex [nearest_centre $point $centres] 1])}]
  }
  lappend nearest_distance $best
}
set covers {}
for {set cover 0} {$cover < $::env(SPARE_COVER_GROUPS)} {incr cover} {
  set uncovered {}
  set far {}
  set far_distance -1
  foreach point $all_points distance $nearest_distance {
    if {$distance > $reach_squared} {
      lappend uncovered $point
    }
    if {$distance > $far_distance} {
      set far $point
      set far_distance $distance
    }
  }
  set taken [list $far]
  foreach candidate $uncovered {
    set near {}
    foreach point $uncovered {
      if {[lindex [nearest_centre $point [list $candidate]] 1] <= $reach_squared} {
        lappend near $point
      }
    }
    if {[llength $near] > [llength $taken]} {
      set taken $near
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $taken {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre [list [expr {round($sum_x / [llength $taken])}] [expr {round($sum_y / [llength $taken])}]]
  lappend covers $centre
  set updated {}
  foreach point $all_points distance $nearest_distance {
    lappend updated [expr {min($distance, [lindex [nearest_centre $point [list $centre]] 1])}]
  }
  set nearest_distance $updated
}
dict set centres_of cover $covers

# nets that every spare flop shares with the chains
set clock_net [[$block findBTerm clk] getNet]
set scan_enable NULL
set chain_flops {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL"} {
    continue
  }
  if {$scan_enable eq "NULL"} {
    set scan_enable [[$inst findITerm SE] getNet]
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach load [$output getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      lassign [$inst getLocation] x y
      lappend chain_flops [list $inst $x $y]
      break
    }
  }
}
if {$scan_enable eq "NULL" || [llength $chain_flops] == 0} {
  utl::error FLW 972 "no stitched scan chain to take the spare flops"
}

# cells of one group, and how they are packed around its centre
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set pitch [expr {round(1.2 * $tech_dbu)}]
set per_row 6
set ties_per_group $::env(SPARE_TIES)

set created 0
set flops 0
set held {}
set held_nets {}
dict for {unit centres} $centres_of {
  set group 0
  foreach centre $centres {
    lassign $centre cx cy
    set prefix "spare_${unit}_${group}"
    set members {}

    set ties {}
    for {set t 0} {$t < $ties_per_group} {incr t} {
      set tie [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $::env(SPARE_TIE)] "${prefix}_tie${t}"]
      set net [odb::dbNet_create $block "${prefix}_low${t}"]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend ties $net
      lappend members $tie
    }

    set inputs 0
    foreach {master_name number} $::env(SPARE_CELLS) {
      set master [odb::dbDatabase_findMaster [ord::get_db] $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 973 "no spare master $master_name"
      }
      set kind [string tolower [lindex [split $master_name _] 0]]
      for {set i 0} {$i < $number} {incr i} {
        set inst [odb::dbInst_create $block $master "${prefix}_${kind}_${i}"]
        set is_flop [expr {[$inst findITerm SI] ne "NULL"}]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          if {$is_flop && $pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {$is_flop && $pin eq "SE"} {
            $iterm connect $scan_enable
          } elseif {$is_flop && $pin eq "SI"} {
            continue
          } else {
            $iterm connect [lindex $ties [expr {$inputs % $ties_per_group}]]
            incr inputs
          }
        }
        lappend members $inst
      }
    }

    # packed around the centre, legalized with the rest in detailed placement
    set slot 0
    set rows [expr {([llength $members] + $per_row - 1) / $per_row}]
    foreach inst $members {
      set x [expr {$cx + ($slot % $per_row - $per_row / 2) * $pitch}]
      set y [expr {$cy + ($slot / $per_row - $rows / 2) * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr slot
      incr created
    }

    # each spare flop goes into the chain after the nearest chain flop
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      if {$scan_input eq "NULL"} {
        continue
      }
      set nearest {}
      set best 0
      foreach entry $chain_flops {
        lassign $entry flop x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $flop
          set best $distance
        }
      }
      set chain_net [[$nearest findITerm QN] getNet]
      set successor NULL
      foreach load [$chain_net getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
          set successor $load
        }
      }
      set output_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $output_net
      $successor connect $output_net
      $scan_input connect $chain_net
      incr flops
    }
    lappend held {*}$members
    lappend held_nets {*}$ties
    utl::info FLW 974 [format "%s: %d cells at (%.1f, %.1f)" $prefix [llength $members] \
      [expr {double($cx) / $tech_dbu}] [expr {double($cy) / $tech_dbu}]]
    incr group
  }
}
# held against repair, resizing and removal
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
global_connect
utl::info FLW 975 "$created spare cells in $::env(SPARE_GROUPS) groups, $flops spare flops on the scan chains"
