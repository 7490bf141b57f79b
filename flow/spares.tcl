set block [ord::get_db_block]
set db [ord::get_db]
set tech_dbu [$block getDefUnits]

proc is_logic {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

proc unit_points {block patterns} {
  set points {}
  foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
      continue
    }
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend points [$inst getLocation]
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

proc bin_centre {bin size origin} {
  lassign [split $bin ,] column band
  lassign $origin x0 y0
  return [list [expr {$x0 + $column * $size + $size / 2}] [expr {$y0 + $band * $size + $size / 2}]]
}

proc free_bin_near {point free need size origin radius} {
  lassign $point x y
  lassign $origin x0 y0
  set column [expr {($x - $x0) / $size}]
  set band [expr {($y - $y0) / $size}]
  set best {}
  set best_distance 0
  set roomiest {}
  set roomiest_free 0
  for {set i [expr {$column - $radius}]} {$i <= $column + $radius} {incr i} {
    for {set j [expr {$band - $radius}]} {$j <= $band + $radius} {incr j} {
      if {![dict exists $free $i,$j]} {
        continue
      }
      set room [dict get $free $i,$j]
      lassign [bin_centre $i,$j $size $origin] cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$room >= $need && ($best eq "" || $distance < $best_distance)} {
        set best $i,$j
        set best_distance $distance
      }
      if {$room > $roomiest_free} {
        set roomiest $i,$j
        set roomiest_free $room
      }
    }
  }
  return [expr {$best ne "" ? $best : $roomiest}]
}

proc group_centres {block} {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> group]} {
      dict lappend members $group [$inst getLocation]
    }
  }
  set centres {}
  dict for {group points} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  return $centres
}

proc nearest_distances {points centres} {
  set distances {}
  foreach point $points {
    lappend distances [expr {sqrt([lindex [nearest_centre $point $centres] 1])}]
  }
  return $distances
}

proc add_group {block prefix centre masters tie_master ties_per_group clock_net chain_flops} {
  lassign $centre cx cy
  set members {}
  set ties {}
  for {set t 0} {$t < $ties_per_group} {incr t} {
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie${t}"]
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
  foreach {master number} $masters {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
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
        } elseif {$is_flop && $pin in {SE SI}} {
          continue
        } else {
          $iterm connect [lindex $ties [expr {$inputs % $ties_per_group}]]
          incr inputs
        }
      }
      lappend members $inst
    }
  }

  # packed around the centre, six to a row
  set pitch [expr {round(1.2 * [$block getDefUnits])}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set slot 0
  set rows [expr {([llength $members] + 5) / 6}]
  foreach inst $members {
    $inst setLocation [expr {$cx + ($slot % 6 - 3) * $pitch}] [expr {$cy + ($slot / 6 - $rows / 2) * $row_height}]
    $inst setPlacementStatus PLACED
    incr slot
  }

  # Each spare flop goes into the chain after the nearest chain flop that
  # no other spare follows, and takes that flop's branch of the scan enable
  # tree. A leaf far away would
  # add a long wire to a net that repair has already buffered.
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL"} {
      continue
    }
    set nearest {}
    set best 0
    foreach entry $chain_flops {
      lassign $entry flop x y
      if {[dict exists $::spare_chain_taken [$flop getName]]} {
        continue
      }
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $flop
        set best $distance
      }
    }
    dict set ::spare_chain_taken [$nearest getName] 1
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    set chain_net [[$nearest findITerm QN] getNet]
    set output_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    [$inst findITerm QN] connect $output_net
    foreach load [$chain_net getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        $load connect $output_net
      }
    }
    foreach port [$chain_net getBTerms] {
      $port connect $output_net
    }
    $scan_input connect $chain_net
  }
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  utl::info FLW 974 [format "%s: %d cells at (%.1f, %.1f)" $prefix [llength $members] \
    [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
  return [llength $members]
}

# Every other cell is locked while the spares are legalized, so that no
# placed cell moves and the repaired timing stands. The spares are FIRM from
# then on, and the other cells PLACED again for the later stages.
proc legalize_spares {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# group shares by unit
set weighted {}
set total 0.0
foreach unit $::env(SPARE_UNITS) {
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

# cells of a group and their area
set masters {}
set group_area 0
foreach {master_name number} $::env(SPARE_CELLS) {
  set master [odb::dbDatabase_findMaster $db $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 973 "no spare master $master_name"
  }
  lappend masters $master $number
  incr group_area [expr {$number * [$master getWidth] * [$master getHeight]}]
}
set tie_master [odb::dbDatabase_findMaster $db $::env(SPARE_TIE)]
set ties_per_group $::env(SPARE_TIES)
incr group_area [expr {$ties_per_group * [$tie_master getWidth] * [$tie_master getHeight]}]

# Free row area in square bins of twelve rows. The rows stop at the SRAM
# halos, so bins there hold no room and take no group.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin_size [expr {12 * $row_height}]
set core [$block getCoreArea]
set origin [list [$core xMin] [$core yMin]]
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set band [expr {([$box yMin] - [$core yMin]) / $bin_size}]
  for {set column [expr {([$box xMin] - [$core xMin]) / $bin_size}]} \
      {[$core xMin] + $column * $bin_size < [$box xMax]} {incr column} {
    set left [expr {max([$box xMin], [$core xMin] + $column * $bin_size)}]
    set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin_size)}]
    dict incr free $column,$band [expr {($right - $left) * $row_height}]
  }
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin_size}]
  set band [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin_size}]
  if {[dict exists $free $column,$band]} {
    dict incr free $column,$band [expr {-[$master getWidth] * [$master getHeight]}]
  }
  if {[is_logic $inst]} {
    lappend cells [$inst getLocation]
  }
}

# The tree's hold repair buffers the SRAMs' inputs beside their pins, in
# channels where placement may have put no cell, so those pins count as
# cells to be reached.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# clock and chain flops for the spare flops
set clock_net [[$block findBTerm clk] getNet]
set chain_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set stitched [expr {[llength [$output getBTerms]] > 0}]
  foreach load [$output getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      set stitched 1
    }
  }
  if {$stitched} {
    lassign [$inst getLocation] x y
    lappend chain_flops [list $inst $x $y]
  }
}
if {[llength $chain_flops] == 0} {
  utl::error FLW 972 "no stitched scan chain to take the spare flops"
}
set ::spare_chain_taken {}

# Each unit group takes the nearest bin with twice its area free, within
# four bins of its k-means centre, or further out where a centre falls on a
# macro and no bin with room lies that near.
set need [expr {2 * $group_area}]
set created 0
dict for {unit count} $unit_groups {
  set group 0
  foreach point [kmeans [dict get $unit_cells $unit] $count] {
    set bin ""
    for {set radius 4} {$bin eq "" && $radius <= 64} {incr radius 4} {
      set bin [free_bin_near $point $free $need $bin_size $origin $radius]
    }
    if {$bin eq ""} {
      utl::error FLW 979 "no free row space near the spare group centre $point"
    }
    dict incr free $bin [expr {-$group_area}]
    incr created [add_group $block spare_${unit}_${group} [bin_centre $bin $bin_size $origin] \
      $masters $tie_master $ties_per_group $clock_net $chain_flops]
    incr group
  }
}
legalize_spares $block

# Each cover group goes to the free bin within reach of the farthest cell
# that reaches the most cells, repair buffers included, still beyond the
# reach of every legalized group. The reach is a fifth inside the limit,
# which leaves room for the cells that the tree and the routing repairs add.
set reach [expr {0.8 * $::env(SPARE_DISTANCE) * $tech_dbu}]
set span [expr {int(ceil(2 * $reach / $bin_size)) + 1}]
set distances [nearest_distances $cells [group_centres $block]]
for {set cover 0} {$cover < $::env(SPARE_COVER_GROUPS)} {incr cover} {
  set outside {}
  set far {}
  set far_distance -1
  foreach point $cells distance $distances {
    if {$distance > $reach} {
      lassign $point x y
      dict lappend outside [expr {($x - [$core xMin]) / $bin_size}],[expr {($y - [$core yMin]) / $bin_size}] $point
    }
    if {$distance > $far_distance} {
      set far $point
      set far_distance $distance
    }
  }
  lassign $far far_x far_y
  set best {}
  set best_count -1
  dict for {bin room} $free {
    lassign [bin_centre $bin $bin_size $origin] cx cy
    if {$room < $need || hypot($far_x - $cx, $far_y - $cy) > $reach} {
      continue
    }
    lassign [split $bin ,] column band
    set count 0
    dict for {other points} $outside {
      lassign [split $other ,] i j
      if {abs($i - $column) > $span || abs($j - $band) > $span} {
        continue
      }
      foreach point $points {
        lassign $point x y
        if {hypot($x - $cx, $y - $cy) <= $reach} {
          incr count
        }
      }
    }
    if {$count > $best_count} {
      set best $bin
      set best_count $count
    }
  }
  if {$best eq ""} {
    set best [free_bin_near $far $free $need $bin_size $origin 8]
    set best_count 0
  }
  if {$best eq ""} {
    utl::error FLW 980 "no free row space near the cell at $far for a cover group"
  }
  dict incr free $best [expr {-$group_area}]
  set centre [bin_centre $best $bin_size $origin]
  incr created [add_group $block spare_cover_${cover} $centre \
    $masters $tie_master $ties_per_group $clock_net $chain_flops]
  lassign $centre cx cy
  set distances [lmap point $cells distance $distances {
    expr {min($distance, hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy))}
  }]
  set left 0
  foreach distance $distances {
    incr left [expr {$distance > $reach}]
  }
  utl::info FLW 976 [format "spare_cover_%d: farthest cell %.1f um away, %d cells taken in, %d left beyond %.1f um" \
    $cover [ord::dbu_to_microns [expr {round($far_distance)}]] $best_count $left [ord::dbu_to_microns [expr {round($reach)}]]]
}
legalize_spares $block

# every spare within a row and clear of the SRAM halos
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend halos [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
set row_boxes [lmap row [$block getRows] {$row getBBox}]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set in_row 0
  foreach row $row_boxes {
    if {[$box yMin] == [$row yMin] && [$box xMin] >= [$row xMin] && [$box xMax] <= [$row xMax]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    utl::error FLW 977 "[$inst getName] lies outside the rows"
  }
  foreach halo $halos {
    lassign $halo macro x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      utl::error FLW 978 "[$inst getName] lies in the halo of $macro"
    }
  }
}

set farthest 0.0
foreach distance [nearest_distances $cells [group_centres $block]] {
  set farthest [expr {max($farthest, $distance)}]
}
global_connect
utl::info FLW 975 [format "%d spare cells in %d groups, every cell within %.1f um of a group" \
  $created $::env(SPARE_GROUPS) [ord::dbu_to_microns [expr {round($farthest)}]]]
