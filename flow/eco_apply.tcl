read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

proc pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

proc net_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set state [$net getName] [pin_set $net]
    }
  }
  return $state
}

proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "ECO: no instance $name in the base layout"
  }
  return $inst
}

# the net that a patch line names as a source
proc patch_source {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet [lindex $args 0]]
    }
    pin {
      lassign $args name pin
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_${name}_${pin}"]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      set net [$bterm getNet]
    }
    default {
      utl::error FLW 981 "ECO: patch source $kind is not handled"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 982 "ECO: patch source $kind $args has no net"
  }
  return $net
}

proc patch_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    utl::error FLW 983 "ECO: net $name exists in the base layout"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc patch_connect {name pin args} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 984 "ECO: $name has no pin $pin"
  }
  set net [patch_source {*}$args]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Spares and their ties are held in the base. They are let go for the
# patch, and every spare is held again afterwards.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

set nets_before [net_state $block]
set cells_before [cell_state $block]
source $::env(ECO_PATCH)
set nets_after [net_state $block]
set cells_after [cell_state $block]

foreach inst $spares {
  $inst setDoNotTouch 1
}

# the patch changes connections only
if {$cells_before ne $cells_after} {
  utl::error FLW 985 "ECO: the patch added, removed, moved or resized a cell"
}

# Nets whose pins changed are routed again. One that only gained pins keeps
# its wiring, so that the router adds the branches to it and the layers above
# the patch stay as they are. One that lost a pin loses its wiring, which
# would otherwise still reach that pin.
set touched {}
set rewired 0
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
    continue
  }
  lappend touched $name
  set lost 1
  if {[dict exists $nets_before $name]} {
    set lost 0
    foreach pin [dict get $nets_before $name] {
      if {$pin ni $pins} {
        set lost 1
      }
    }
  }
  set wire [[$block findNet $name] getWire]
  if {$lost && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
set stream [open $::env(ECO_TOUCHED) w]
puts $stream [join [lsort $touched] \n]
close $stream
utl::info FLW 986 "ECO: [llength $touched] nets to route, $rewired of them from scratch, every other net's wiring held"

write_def $::env(ECO_PATCHED_DEF)
