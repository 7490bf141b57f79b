set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc strap_offset {position origin pitch} {
  set offset [expr {fmod($position - $origin, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

# The kit gives M8 and M9 no resistance, which the grid analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# mesh
set mesh_pitch 10.8
set mesh_width 1.6
set mesh_offset 1.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

# V6, V7 and V8 arrays at the cut pitch that the kit's spacing rules need
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# M5 straps cross each macro's M4 supply pins. Over the macros the M8 and M9
# mesh takes half the pitch, on the same track phase as the core mesh. The
# grid's halo stays inside the rows' halo, so the rails beside each macro keep
# their vias to the core straps.
set sram_halo [expr {$::env(MACRO_ROWS_HALO_X) / 2}]
set dense_pitch [expr {$mesh_pitch / 2}]

# Where the outline gives the SRAMs' power, each column of macros takes the
# mesh pitch divided by the least whole number that keeps its straps' load,
# power density times pitch, within what half the pitch carries at
# MESH_MACRO_DENSITY.
set column_pitch [dict create]
if {[info exists ::env(MACRO_POWER_FILE)] && $::env(MACRO_POWER_FILE) ne ""} {
  set stream [open $::env(MACRO_POWER_FILE)]
  set power [dict create]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
      dict set power $master $milliwatts
    }
  }
  close $stream
  set columns [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] != "BLOCK"} {
      continue
    }
    if {![dict exists $power [$master getName]]} {
      utl::error FLW 930 "no power given for [$master getName] in $::env(MACRO_POWER_FILE)"
    }
    set x [[$inst getBBox] xMin]
    if {![dict exists $columns $x]} {
      dict set columns $x {milliwatts 0.0 area 0.0}
    }
    dict set columns $x milliwatts [expr {[dict get $columns $x milliwatts] + [dict get $power [$master getName]]}]
    dict set columns $x area [expr {[dict get $columns $x area] \
      + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set reference [expr {$::env(MESH_MACRO_DENSITY) * $dense_pitch}]
  dict for {x column} $columns {
    set density [expr {1000.0 * [dict get $column milliwatts] / [dict get $column area]}]
    set divisor [expr {int(ceil($density * $mesh_pitch / $reference - 1e-9))}]
    dict set column_pitch $x [expr {$mesh_pitch / $divisor}]
    utl::info FLW 931 [format "macro column at %.3f: %.3f mW over %.1f um2, %.2f W/mm2, M8 and M9 pitch %.2f um" \
      [microns $x] [dict get $column milliwatts] [dict get $column area] $density [expr {$mesh_pitch / $divisor}]]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set pitch $dense_pitch
  if {[dict exists $column_pitch [$box xMin]]} {
    set pitch [dict get $column_pitch [$box xMin]]
  }
  set spacing [expr {$pitch / 2 - $mesh_width}]
  set x_offset [strap_offset [expr {$core_x0 + $mesh_offset}] [microns [$box xMin]] $pitch]
  set y_offset [strap_offset [expr {$core_y0 + $mesh_offset}] [microns [$box yMin]] $pitch]
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances [list $name] -halo $sram_halo
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
  add_pdn_stripe -grid $name -layer M8 -width $mesh_width -spacing $spacing -pitch $pitch \
    -offset $y_offset
  add_pdn_stripe -grid $name -layer M9 -width $mesh_width -spacing $spacing -pitch $pitch \
    -offset $x_offset
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}
