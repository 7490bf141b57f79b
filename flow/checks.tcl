# Each check stops the flow with an error, so that make fails at the stage
# that broke it.

proc check_constraints_match {sdc} {
  utl::redirectStringBegin
  read_sdc $sdc
  set messages [utl::redirectStringEnd]
  set faults [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]
  foreach fault $faults {
    puts $fault
  }
  if {[llength $faults] > 0} {
    utl::error FLW 901 "[llength $faults] constraints in [file tail $sdc] match nothing or were refused"
  }
}

proc check_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream

  # The list also holds ports without a delay and endpoints that only a
  # set_max_delay from such a port reaches. Those with a slack are timed.
  set open {}
  foreach line $lines {
    set name [string trim $line]
    if {$name == "" || [string match Warning:* $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object == ""} {
      set object [get_ports -quiet $name]
    }
    if {$object == "" || [string match -nocase *inf* [get_property $object slack_max]]} {
      lappend open $name
    }
  }
  foreach name [lrange $open 0 19] {
    puts "untimed: $name"
  }
  if {[llength $open] > 0} {
    utl::error FLW 902 "[llength $open] unconstrained endpoints or ports, listed in $report"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "BLOCK"} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 ||
        ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
      lappend faults "$name is off the placement grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  foreach fault $faults {
    puts "illegal macro: $fault"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 903 "[llength $faults] macro placement faults"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies [$net getName]
    }
  }
  if {[llength $supplies] == 0} {
    utl::error FLW 904 "the design has no supply nets"
  }
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 905 "$open supply pins are unconnected"
  }
  foreach net $supplies {
    check_power_grid -net $net
  }
}

# Timing repair may remove the buffer of an input port and join the port to
# logic, which sign-off refuses, so each such port gets a buffer again.
# An inverter counts as a buffer there.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set mended 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
        -buffer_name port_buffer -net_name port_buffer_net
      incr mended
    }
  }
  utl::info FLW 907 "$mended input ports buffered again after repair"
}
