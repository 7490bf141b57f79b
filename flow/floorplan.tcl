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

# standard-cell and macro area of the netlist, cell area by unit and by
# part of a unit (u_occ_filter.u_near), and the area of the flops once they
# are swapped for their scan twins
set cell_area 0.0
set macro_area 0.0
set controller_area 0.0
set flops 0
set scan_flop_area 0.0
array set unit_area {}
array set part_area {}
set twins [dict create]
foreach pair $::env(SCAN_FLOP_PAIRS) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}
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
  set part [join [lrange [split [$inst getName] .] 0 1] .]
  if {![info exists part_area($part)]} {
    set part_area($part) 0.0
  }
  set part_area($part) [expr {$part_area($part) + $area}]
  if {[regexp {^(DFF\w*?)_(ASAP7_75t_\w+)$} [$master getName] -> kind flavour] && [dict exists $twins $kind]} {
    set twin [$db findMaster [dict get $twins $kind]_$flavour]
    incr flops
    set scan_flop_area [expr {$scan_flop_area + [microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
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
# The outline is derived at the RTL freeze from that netlist's area, the
# starting utilization and the aspect, and is fixed since. An outline whose
# RTL is not frozen yet leaves OUTLINE_CORE empty and takes the core from
# the netlist at hand, the width snapped to the site and the height to the
# row. Before the rows exist it is handed to the flow as DIE_AREA and
# CORE_AREA.
if {![ord::db_has_core_rows]} {
  if {[string trim $::env(OUTLINE_CORE)] != ""} {
    lassign $::env(OUTLINE_CORE) core_width core_height
  } else {
    lassign $::env(OUTLINE_ASPECT) width_share height_share
    set core_area [expr {($cell_area + $macro_area) / ($::env(OUTLINE_UTILIZATION) / 100.0)}]
    set core_width [snap [expr {sqrt($core_area * $width_share / $height_share)}] $site_width]
    set core_height [snap [expr {$core_area / $core_width}] $row_height]
    utl::info FLW 908 [format "outline from the netlist at %s%%: core %.3f x %.3f um" \
      $::env(OUTLINE_UTILIZATION) $core_width $core_height]
  }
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

# macros by unit
# Remap banks 0 and 1 are replica A, for port 0, and 2 and 3 replica B. The
# count banks of u_counter0 are port 0's and those of u_counter1 port 1's.
set remap {}
set count {}
set owner {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  if {[string match u_remap_table.* $name]} {
    lappend remap $inst
  } elseif {[string match u_migration.u_counter* $name]} {
    lappend count $inst
  } elseif {[string match u_migration.* $name]} {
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
foreach banks [list $remap $count $owner] {
  foreach inst $banks {
    if {[$inst getMaster] != [[lindex $banks 0] getMaster]} {
      utl::error FLW 911 "[$inst getName] differs in size from [[lindex $banks 0] getName]"
    }
  }
}
if {[[lindex $owner 0] getMaster] != [[lindex $remap 0] getMaster]} {
  utl::error FLW 911 "the owner banks differ in size from the remap banks"
}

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
set unit_parts [array get part_area]

proc signal_pins {inst} {
  set pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  return $pins
}

# The fakeram pins lie on the west edge in R0, address and controls at its
# north end. A column of two banks whose upper bank is mirrored about the x
# axis brings both banks' address pins together at the column's middle.
set mirror_x [dict create R0 MX MY R180]

# A remap bank as tall as a count bank no longer stacks two to a count
# bank's height, so the two floorplans differ from here to the pins.
set stacked [expr {2 * $narrow_height <= $wide_height}]

if {$stacked} {
  # channel width
  # The centre channel holds the remap banks' read registers, so every
  # channel is made wide enough for the remap table's logic at the channel
  # density.
  set channel [expr {max($::env(MACRO_CHANNEL_MIN), \
    2 * $halo_x + [area_of $areas u_remap_table] / ($band_height * $::env(MACRO_CHANNEL_DENSITY)))}]
  set channel [snap_up $channel $grid_x]

  # columns, west to east
  # Each column's pins face a channel: count banks 0 and 1, remap replica A and
  # B, count banks 2 and 3, and the owner banks facing the migration logic.
  set columns [list \
    [list [list [lindex $count 0]] MY MY $wide_width $channel] \
    [list [list [lindex $count 1]] R0 R0 $wide_width 0] \
    [list [lrange $remap 0 1] MY MY $narrow_width $channel] \
    [list [lrange $remap 2 3] R0 R0 $narrow_width 0] \
    [list [list [lindex $count 2]] MY MY $wide_width $channel] \
    [list [list [lindex $count 3]] R0 R0 $wide_width 0] \
    [list $owner MY MY $narrow_width $channel]]
  set band_width 0.0
  foreach column $columns {
    set band_width [expr {$band_width + [snap_up [lindex $column 3] $grid_x] + [lindex $column 4]}]
  }

  # The centre channel sits on the die's vertical centre line, between the two
  # halves of the north edge that carry port 0's and port 1's fabric pins, so
  # that both ports' S1 registers are near it. The AXI column takes the space
  # that is left in the west and the migration column that in the east. Where
  # the east column would be narrower than the migration controller needs at
  # the channel density, the band moves west by the difference, so an outline
  # with room in the east keeps its band centred.
  set offset [snap_up [lindex $columns 2 3] $grid_x]
  foreach column [lrange $columns 0 1] {
    set offset [expr {$offset + [snap_up [lindex $column 3] $grid_x] + [lindex $column 4]}]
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
  set channel_least $channel
} else {
  # channel widths
  # Each channel holds a register for every pin that faces it, at the channel
  # density: the row registers of a port's remap and count columns, whose
  # count banks carry twice the pins of a remap bank on the same edge, and
  # the owner rows in a narrow channel of their own.
  set register_area [expr {$scan_flop_area / max($flops, 1)}]
  set port_pins [expr {[signal_pins [lindex $remap 0]] + [signal_pins [lindex $count 0]]}]
  set owner_pins [signal_pins [lindex $owner 0]]
  foreach pins [list $port_pins $owner_pins] name {port owner} {
    set width [expr {max($::env(MACRO_CHANNEL_MIN), \
      2 * $halo_x + $pins / $narrow_height * $register_area / $::env(MACRO_CHANNEL_DENSITY))}]
    set ${name}_channel [snap_up $width $grid_x]
    utl::info FLW 923 [format "%s channel: %d pins a bank height, %.3f um2 a register, %.2f um" \
      $name $pins $register_area [set ${name}_channel]]
  }

  # columns, west to east
  # Each port's remap replica is the outer column, its pins facing the
  # port's own region, where the lookup stages that read it sit. Facing the
  # channel instead, every row crossed the column on M6 to reach S3 and S4,
  # which overflowed the global route over both remap columns. The count
  # banks face the port's channel and the owner banks stand in the middle,
  # back to back with port 1's count banks and facing their own channel.
  # The upper bank of every column is mirrored about the x axis, so the
  # port's S1 registers, which address both of its remap banks, sit near one
  # point, and every column's address and control pins meet at its middle.
  set columns [list \
    [list [lrange $remap 0 1] R0 MX $narrow_width $port_channel] \
    [list [lrange $count 0 1] R0 MX $wide_width $owner_channel] \
    [list $owner R0 MX $narrow_width 0] \
    [list [lrange $count 2 3] MY R180 $wide_width $port_channel] \
    [list [lrange $remap 2 3] MY R180 $narrow_width 0]]
  set band_width 0.0
  foreach column $columns {
    set band_width [expr {$band_width + [snap_up [lindex $column 3] $grid_x] + [lindex $column 4]}]
  }

  # The rest of the core width goes to the west region (port 0, the AXI slave
  # and register file, the near filters) and the east region (port 1, the
  # migration controller, the throttle, the far filters) by their logic.
  set west_area [expr {[area_of $areas {u_port0 u_axi_slave u_regs u_clock_reset}] \
    + [area_of $unit_parts u_occ_filter.u_near]}]
  set east_area [expr {[area_of $areas {u_port1 u_throttle}] + $controller_area \
    + [area_of $unit_parts u_occ_filter.u_far]}]
  set free_width [expr {$core_x1 - $core_x0 - $band_width}]
  set west_width [snap [expr {$free_width * $west_area / ($west_area + $east_area)}] $grid_x]
  set east_width [expr {$free_width - $west_width}]
  utl::info FLW 924 [format "west region %.2f um for %.1f um2, east region %.2f um for %.1f um2" \
    $west_width $west_area $east_width $east_area]
  set channel_least [expr {min($port_channel, $owner_channel)}]
}
if {$west_width < $channel_least || $east_width < $channel_least} {
  utl::error FLW 913 [format "the macro band leaves %.1f um in the west and %.1f um in the east" \
    $west_width $east_width]
}

# A fakeram obstructs M1 to M4, so only M6 runs east to west over a column.
# Where the columns fill most of the core's height, the height that they
# leave goes between each column's two banks, as a channel of M2 and M4
# tracks across the band where the address pins meet.
set bank_gap 0.0
if {!$stacked} {
  set bank_gap [expr {floor(($core_y1 - $core_y0 - $band_height - 2 * $halo_y) / $grid_y + 1e-6) * $grid_y}]
  set band_height [expr {$band_height + $bank_gap}]
  utl::info FLW 928 [format "%.2f um between the banks of each column" $bank_gap]
}

# The band splits the rest of the core between the request pipelines in the
# north and the filters and throttle in the south, by their logic.
set north_area [area_of $areas {u_port0 u_port1}]
set south_area [area_of $areas {u_occ_filter u_throttle}]
set free_height [expr {$core_y1 - $core_y0 - $band_height - 2 * $halo_y}]
set north_height [expr {$free_height * $north_area / ($north_area + $south_area)}]
set band_y0 [snap [expr {$core_y1 - $north_height - $halo_y - $band_height}] $grid_y]

# A bank mirrored about the x axis has its M4 pins off the M4 tracks, where
# the router finds no access to them, so it is lowered by whole rows until
# they lie on the tracks.
proc mirrored_track_y {inst y} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set centre {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || $centre != {}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] == "M4"} {
          set centre [expr {[$master getHeight] - ([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set bottom [ord::microns_to_dbu $y]
  for {set rows 0} {$rows * $row < $step * $row} {incr rows} {
    set candidate [expr {$bottom - $rows * $row}]
    if {($candidate + $centre - $origin) % $step == 0} {
      return [microns $candidate]
    }
  }
  utl::error FLW 932 "no row puts the pins of [$inst getName] on the M4 tracks"
}

# macros
set x [expr {$core_x0 + $west_width}]
set band_x0 $x
set channels {}
foreach column $columns {
  lassign $column insts orient upper_orient width gap
  set y $band_y0
  foreach inst [lreverse $insts] {
    if {$orient in {MX R180}} {
      set y [mirrored_track_y $inst $y]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    odb::dbBox_create $inst [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y] \
      [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y]
    utl::info FLW 914 [format "%s %s at %.3f %.3f" [$inst getName] $orient $x $y]
    set y [snap_up [expr {$y + [microns [[$inst getMaster] getHeight]] + $bank_gap}] $grid_y]
    set orient $upper_orient
  }
  set edge [expr {$x + $width}]
  set x [expr {$x + [snap_up $width $grid_x]}]
  if {$gap > 0} {
    lappend channels [list $edge [expr {$x + $gap}]]
    set x [expr {$x + $gap}]
  }
}
set band_x1 $x
foreach channel_span $channels {
  lassign $channel_span x0 x1
  utl::info FLW 915 [format "channel %.3f to %.3f, %.2f um" $x0 $x1 [expr {$x1 - $x0}]]
}

# S1 registers
# Global placement draws each port's pipeline to its fabric pins on the north
# edge, away from the address pins of its remap column. The S1 registers
# that reach those pins through logic are therefore held in a strip of the
# port's region beside the column, as wide as the narrowest channel and as
# high as leaves every one of them within REMAP_S1_REACH of the pins.
proc registers_behind {net depth} {
  set found {}
  set seen [dict create]
  set todo [list [list $net $depth]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo entry]
    lassign $entry net depth
    if {$net == "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] != "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {$depth > 1} {
        foreach input [$inst getITerms] {
          if {[$input getIoType] == "INPUT" && [$input getSigType] ni {POWER GROUND}} {
            lappend todo [list [$input getNet] [expr {$depth - 1}]]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}
if {!$stacked} {
  set s1_width $::env(MACRO_CHANNEL_MIN)
  set s1_spans [list \
    [list [expr {$band_x0 - $halo_x - $s1_width}] [expr {$band_x0 - $halo_x}]] \
    [list [expr {$band_x1 + $halo_x}] [expr {$band_x1 + $halo_x + $s1_width}]]]
  foreach port {0 1} banks [list [lrange $remap 0 1] [lrange $remap 2 3]] channel_span $s1_spans {
    set registers {}
    set pin_y {}
    foreach inst $banks {
      foreach iterm [$inst getITerms] {
        if {![string match addr_in* [[$iterm getMTerm] getName]]} {
          continue
        }
        lappend pin_y [microns [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]]
        foreach register [registers_behind [$iterm getNet] 12] {
          if {[string match u_port$port.s1_* [$register getName]]} {
            lappend registers $register
          }
        }
      }
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] == 0} {
      utl::error FLW 925 "no S1 register of port $port drives the address of its remap banks"
    }
    lassign $channel_span x0 x1
    set spread [expr {[tcl::mathfunc::max {*}$pin_y] - [tcl::mathfunc::min {*}$pin_y]}]
    set half [expr {($::env(REMAP_S1_REACH) - ($x1 - $x0) - $spread / 2) / 2}]
    set centre [expr {([tcl::mathfunc::max {*}$pin_y] + [tcl::mathfunc::min {*}$pin_y]) / 2}]
    set y0 [snap [expr {$centre - $half}] $row_height]
    set y1 [snap [expr {$centre + $half}] $row_height]
    set region [odb::dbRegion_create $block s1_port$port]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region s1_port$port]
    foreach register $registers {
      $group addInst $register
    }
    utl::info FLW 926 [format "port %d: %d S1 registers held at %.3f to %.3f, %.3f to %.3f" \
      $port [llength $registers] $x0 $x1 $y0 $y1]
  }
}

# The channels between facing columns stay open: only their banks' read
# registers reach them, and a soft blockage would push those registers out to
# the channel mouths, across the band from the logic that reads them. The
# owner banks' channel of the 4 GB floorplan opens onto the migration column,
# so a soft blockage keeps other logic from packing it.
if {$stacked} {
  lassign [lindex $channels end] x0 x1
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $band_y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$band_y0 + $band_height}]]]
  $blockage setSoft
}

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
# between two layers. Where the macro columns stand between the near and the
# far filters, channels 0 to 15 lie along the west region and 16 to 31 along
# the east one, each reaching under the columns where its region is too
# narrow for its pins. Pins named in PIN_WEST_MIDDLE go to the middle of the
# west edge, out of the rank order.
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
set occupancy_least [expr {$occupancy_pins / 2 * $pair_pitch}]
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
    if {!$stacked && $bit < $occupancy_pins / 2} {
      dict lappend parts [list bottom $core_x0 [expr {max($band_x0, $core_x0 + $occupancy_least)}]] $name
    } elseif {!$stacked} {
      dict lappend parts [list bottom [expr {min($band_x1, $core_x1 - $occupancy_least)}] $core_x1] $name
    } elseif {$bit < $occupancy_pins / 2} {
      dict lappend parts [list bottom $core_x0 $occupancy_middle] $name
    } else {
      dict lappend parts [list bottom $occupancy_middle [expr {$core_x0 + $occupancy_span}]] $name
    }
  } elseif {[regexp {^(seam|cpy)_} $name]} {
    dict lappend parts [list right $core_y0 $east_end] $name
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> end chain]} {
    lappend others [list [expr {($chain + ($end == "in" ? 0.25 : 0.75)) / $chains}] $name]
  } elseif {[info exists ::env(PIN_WEST_MIDDLE)] && $name in $::env(PIN_WEST_MIDDLE)} {
    lappend others [list 0.5 $name]
  } elseif {[regexp {^(axi_|scan_en$|clk$|clk_axi_en$|rst_n$|rst_axi_n$|irq$)} $name]} {
    lappend others [list {} $name]
  } else {
    utl::error FLW 917 "port $name has no edge in the floorplan"
  }
}

# west edge: other pins by rank, scan ports by chain, equal places by name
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
set west [lsort -real -index 0 [lsort -dictionary -index 1 $west]]
dict set parts [list left $core_y0 $core_y1] [lmap entry $west {lindex $entry 1}]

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
