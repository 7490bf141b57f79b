set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil(double($value) / $grid - 1e-6) * $grid}]
}

# standard-cell and macro area of the netlist, and cell area by unit
set cell_area 0.0
set macro_area 0.0
set controller_area 0.0
array set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit == "u_migration" && ![string match u_migration.u_counter* [$inst getName]]} {
    set controller_area [expr {$controller_area + $area}]
  }
  if {![info exists unit_area($unit)]} {
    set unit_area($unit) 0.0
  }
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# outline
# The outline was derived at the RTL freeze from that netlist's area, the
# starting utilization and the aspect, and is fixed since. Before the rows
# exist it is handed to the flow as DIE_AREA and CORE_AREA.
if {![ord::db_has_core_rows]} {
  lassign $::env(OUTLINE_CORE) core_width core_height
  if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
      || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    utl::error FLW 911 "the outline $core_width x $core_height um is off the site grid"
  }
  set margin $::env(CORE_MARGIN)
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
  utl::info FLW 910 [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%% utilization)" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  return
}

source [file join [file dirname [info script]] checks.tcl]

# placement grid
# Macro corners sit on the sites and rows and on the M5 and M4 tracks, so the
# SRAM pins on M4 line up with the router's tracks.
proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set r [expr {$x % $y}]
    set x $y
    set y $r
  }
  return [expr {$a / $x * $b}]
}
set grid_x [microns [lcm [$site getWidth] [[$tech findLayer M5] getPitch]]]
set grid_y [microns [lcm [$site getHeight] [[$tech findLayer M4] getPitch]]]

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# macros by master and unit
set remap {}
set count {}
set owner {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  if {$master == "fakeram_256x64" && [string match u_remap_table.* $name]} {
    lappend remap $inst
  } elseif {$master == "fakeram_256x128" && [string match u_migration.* $name]} {
    lappend count $inst
  } elseif {$master == "fakeram_256x64" && [string match u_migration.* $name]} {
    lappend owner $inst
  } else {
    utl::error FLW 911 "macro $name ($master) has no place in the floorplan"
  }
}
if {[llength $remap] != 4 || [llength $count] != 4 || [llength $owner] != 2} {
  utl::error FLW 912 "expected 4 remap, 4 count and 2 owner banks, found\
    [llength $remap], [llength $count] and [llength $owner]"
}
proc by_name {insts} {
  set named [lmap inst $insts {list [$inst getName] $inst}]
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}
set remap [by_name $remap]
set count [by_name $count]
set owner [by_name $owner]

set narrow_width [microns [[[lindex $remap 0] getMaster] getWidth]]
set narrow_height [microns [[[lindex $remap 0] getMaster] getHeight]]
set wide_width [microns [[[lindex $count 0] getMaster] getWidth]]
set wide_height [microns [[[lindex $count 0] getMaster] getHeight]]
set band_height [expr {max($wide_height, [snap_up $narrow_height $grid_y] + $narrow_height)}]

proc area_of {areas units} {
  set total 0.0
  foreach unit $units {
    if {[dict exists $areas $unit]} {
      set total [expr {$total + [dict get $areas $unit]}]
    }
  }
  return $total
}
set areas [array get unit_area]

# channel width
# The centre channel holds the remap banks' read registers, so every channel
# is made wide enough for the remap table's logic at the channel density.
set channel [expr {max($::env(MACRO_CHANNEL_MIN), \
  2 * $halo_x + [area_of $areas u_remap_table] / ($band_height * $::env(MACRO_CHANNEL_DENSITY)))}]
set channel [snap_up $channel $grid_x]

# columns, west to east
# Each column's pins face a channel: count banks 0 and 1, remap replica A and
# B, count banks 2 and 3, and the owner banks facing the migration logic.
set columns [list \
  [list [list [lindex $count 0]] MY $wide_width $channel] \
  [list [list [lindex $count 1]] R0 $wide_width 0] \
  [list [lrange $remap 0 1] MY $narrow_width $channel] \
  [list [lrange $remap 2 3] R0 $narrow_width 0] \
  [list [list [lindex $count 2]] MY $wide_width $channel] \
  [list [list [lindex $count 3]] R0 $wide_width 0] \
  [list $owner MY $narrow_width $channel]]
set band_width 0.0
foreach column $columns {
  set band_width [expr {$band_width + [snap_up [lindex $column 2] $grid_x] + [lindex $column 3]}]
}

# The centre channel sits on the die's vertical centre line, between the two
# halves of the north edge that carry port 0's and port 1's fabric pins, so
# that both ports' S1 registers are near it. The AXI column takes the space
# that is left in the west and the migration column that in the east. Where
# the east column would be narrower than the migration controller needs at
# the channel density, the band moves west by the difference, so an outline
# with room in the east keeps its band centred.
set offset [snap_up [lindex $columns 2 2] $grid_x]
foreach column [lrange $columns 0 1] {
  set offset [expr {$offset + [snap_up [lindex $column 2] $grid_x] + [lindex $column 3]}]
}
set west_width [snap [expr {($core_x1 - $core_x0 - $channel) / 2 - $offset}] $grid_x]
set east_need [expr {$controller_area / ($band_height * $::env(MACRO_CHANNEL_DENSITY))}]
set east_width [expr {$core_x1 - $core_x0 - $west_width - $band_width}]
if {$east_width < $east_need} {
  set west_width [expr {$west_width - [snap_up [expr {$east_need - $east_width}] $grid_x]}]
  set east_width [expr {$core_x1 - $core_x0 - $west_width - $band_width}]
}
utl::info FLW 918 [format "east column %.2f um, the migration controller needs %.2f um (%.1f um2)" \
  $east_width $east_need $controller_area]
if {$west_width < $channel || $east_width < $channel} {
  utl::error FLW 913 [format "the macro band leaves %.1f um in the west and %.1f um in the east" \
    $west_width $east_width]
}

# The band splits the rest of the core between the request pipelines in the
# north and the filters and throttle in the south, by their logic.
set north_area [area_of $areas {u_port0 u_port1}]
set south_area [area_of $areas {u_occ_filter u_throttle}]
set free_height [expr {$core_y1 - $core_y0 - $band_height - 2 * $halo_y}]
set north_height [expr {$free_height * $north_area / ($north_area + $south_area)}]
set band_y0 [snap [expr {$core_y1 - $north_height - $halo_y - $band_height}] $grid_y]

# macros
set x [expr {$core_x0 + $west_width}]
set channels {}
foreach column $columns {
  lassign $column insts orient width gap
  set y $band_y0
  foreach inst [lreverse $insts] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    odb::dbBox_create $inst [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y] \
      [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y]
    utl::info FLW 914 [format "%s %s at %.3f %.3f" [$inst getName] $orient $x $y]
    set y [snap_up [expr {$y + [microns [[$inst getMaster] getHeight]]}] $grid_y]
  }
  set edge [expr {$x + $width}]
  set x [expr {$x + [snap_up $width $grid_x]}]
  if {$gap > 0} {
    lappend channels [list $edge [expr {$x + $gap}]]
    set x [expr {$x + $gap}]
  }
}
foreach channel_span $channels {
  lassign $channel_span x0 x1
  utl::info FLW 915 [format "channel %.3f to %.3f, %.2f um" $x0 $x1 [expr {$x1 - $x0}]]
}

# The channels between facing columns stay open: only their banks' read
# registers reach them, and a soft blockage would push those registers out to
# the channel mouths, across the band from the logic that reads them. The
# owner banks' channel opens onto the migration column, so a soft blockage
# keeps other logic from packing it.
lassign [lindex $channels end] x0 x1
set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $band_y0] \
  [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$band_y0 + $band_height}]]]
$blockage setSoft

utl::info FLW 916 [format "band %.3f to %.3f, north %.2f um, south %.2f um, west %.2f um, east %.2f um" \
  $band_y0 [expr {$band_y0 + $band_height}] [expr {$core_y1 - $band_y0 - $band_height}] \
  [expr {$band_y0 - $core_y0}] $west_width [expr {$core_x1 - $x}]]

# pins by edge
# Port 0's fabric pins take the west half of the north edge and port 1's the
# east half. Occupancy pins lie along the filters' share of the south edge,
# channels 0 to 15 in its west half. Seam and copy-engine pins are packed at
# the least pitch from the south end of the east edge, beside the throttle
# and the migration controller, which both place in the south. The rest are
# on the west edge, where each chain's scan ports sit at its sixteenth of the
# edge, beside the band of flops that the stitching gives that chain. Each
# part carries its pins in dictionary order of their names, west to east and
# south to north, a whole number of tracks apart and evenly over the part.
# Where one layer's pitch would fall under PIN_SPACING, they alternate
# between two layers.
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set middle [expr {$die_width / 2}]
set spacing $::env(PIN_SPACING)
set vertical_track [microns [[$tech findLayer [lindex $::env(PIN_LAYERS_V) 0]] getPitch]]
set pair_pitch [expr {ceil($spacing / 2 / $vertical_track - 1e-6) * $vertical_track}]
set occupancy_pins [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^occ_level\[}]]
set occupancy_span [expr {max([area_of $areas u_occ_filter] / $south_area * ($core_x1 - $core_x0), \
  $occupancy_pins * $pair_pitch)}]
set occupancy_middle [expr {$core_x0 + $occupancy_span / 2}]
set horizontal_track [microns [[$tech findLayer [lindex $::env(PIN_LAYERS_H) 0]] getPitch]]
set east_pins [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^(seam|cpy)_}]]
set east_end [expr {$core_y0 + $east_pins * ceil($spacing / $horizontal_track - 1e-6) * $horizontal_track}]
set chains $::env(SCAN_CHAINS)

set parts [dict create]
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^fab_(req|rsp|cpl)0_} $name]} {
    dict lappend parts [list top $core_x0 $middle] $name
  } elseif {[regexp {^fab_(req|rsp|cpl)1_} $name]} {
    dict lappend parts [list top $middle $core_x1] $name
  } elseif {[regexp {^occ_level\[(\d+)\]$} $name -> bit]} {
    if {$bit < $occupancy_pins / 2} {
      dict lappend parts [list bottom $core_x0 $occupancy_middle] $name
    } else {
      dict lappend parts [list bottom $occupancy_middle [expr {$core_x0 + $occupancy_span}]] $name
    }
  } elseif {[regexp {^(seam|cpy)_} $name]} {
    dict lappend parts [list right $core_y0 $east_end] $name
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> end chain]} {
    lappend others [list [expr {($chain + ($end == "in" ? 0.25 : 0.75)) / $chains}] $name]
  } elseif {[regexp {^(axi_|scan_en$|clk$|clk_axi_en$|rst_n$|rst_axi_n$|irq$)} $name]} {
    lappend others [list {} $name]
  } else {
    utl::error FLW 917 "port $name has no edge in the floorplan"
  }
}

# west edge: other pins by rank, scan ports by chain
set ranked [lsort -dictionary [lmap entry $others {
  if {[lindex $entry 0] != {}} continue
  lindex $entry 1
}]]
set west {}
foreach entry $others {
  lassign $entry place name
  if {$place == {}} {
    set place [expr {([lsearch -exact $ranked $name] + 0.5) / [llength $ranked]}]
  }
  lappend west [list $place $name]
}
dict set parts [list left $core_y0 $core_y1] [lmap entry [lsort -real -index 0 $west] {lindex $entry 1}]

dict for {part names} $parts {
  lassign $part edge start end
  if {$edge != "left"} {
    set names [lsort -dictionary $names]
  }
  set count [llength $names]
  set layers [expr {$edge in {top bottom} ? $::env(PIN_LAYERS_V) : $::env(PIN_LAYERS_H)}]
  set track [microns [[$tech findLayer [lindex $layers 0]] getPitch]]
  set pitch [expr {floor(abs($end - $start) / $count / $track + 1e-6) * $track}]
  set used [expr {$pitch >= $spacing ? 1 : 2}]
  set second [lindex $layers end]
  set shift [expr {$used == 1 ? 0 : [microns [[$tech findLayer $second] getPitch]]}]
  if {$used > [llength $layers] || $used * $pitch - $shift < $spacing} {
    utl::error FLW 919 [format "%d pins on the %s edge from %.2f to %.2f um are under %.2f um apart" \
      $count $edge $start $end $spacing]
  }
  set direction [expr {$end > $start ? 1 : -1}]
  set first [snap [expr {($start + $end - $direction * ($count - 1) * $pitch) / 2}] $track]
  utl::info FLW 920 [format "%d pins on the %s edge from %.2f um, %.3f um apart on %s" \
    $count $edge $first $pitch [lrange $layers 0 [expr {$used - 1}]]]
  set index 0
  foreach name $names {
    set along [expr {$first + $direction * $index * $pitch}]
    set layer [lindex $layers [expr {$index % $used}]]
    switch $edge {
      top {set location [list $along $die_height]}
      bottom {set location [list $along 0]}
      left {set location [list 0 $along]}
      right {set location [list $die_width $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

check_macros
