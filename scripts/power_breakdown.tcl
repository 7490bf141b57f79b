# The inputs come as POWER_BREAKDOWN_* variables from power_breakdown.py,
# because openroad passes no arguments to a script.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "power_breakdown: cannot run: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc fail_to_run {message} {
  puts stderr "power_breakdown: cannot run: $message"
  exit 2
}

suppress_message STA 1212
suppress_message STA 1111

# layout and typical corner
foreach lef [setting POWER_BREAKDOWN_LEFS] {
  read_lef $lef
}
read_def [setting POWER_BREAKDOWN_DEF]
foreach lib [setting POWER_BREAKDOWN_LIBS] {
  read_liberty $lib
}

# parasitics
read_spef [setting POWER_BREAKDOWN_SPEF]
with_output_to_variable parasitics report_parasitic_annotation
if {![regexp -line {^Found (\d+) unannotated drivers} $parasitics -> listed]} {
  fail_to_run "cannot read the parasitic annotation:\n$parasitics"
}
# A cell output whose net joins no other pin (a spare cell's output, an
# unread SRAM bit) has no wire to extract and is counted apart; every other
# unannotated driver counts against the extraction.
set open_outputs 0
foreach pin [get_pins -quiet -of_objects [get_cells *] -filter "direction == output"] {
  # an output on no net gives the null object
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
    incr open_outputs
  }
}
if {$open_outputs > $listed} {
  fail_to_run "$open_outputs open outputs but only $listed unannotated drivers"
}
set unextracted [expr {$listed - $open_outputs}]
set nets [llength [get_nets *]]
puts "SPEF nets $nets unannotated_drivers $unextracted open_outputs $open_outputs"

set ::clock_tree_built 1
read_sdc [setting POWER_BREAKDOWN_SDC]
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet [setting POWER_BREAKDOWN_CLOCK]]
if {[llength $clock] != 1} {
  fail_to_run "the constraints define no clock [setting POWER_BREAKDOWN_CLOCK]"
}
puts "PERIOD [sta::time_ui_sta [get_property $clock period]]"

# activity
read_vcd -scope [setting POWER_BREAKDOWN_SCOPE] [setting POWER_BREAKDOWN_VCD]
with_output_to_variable annotation report_activity_annotation
if {![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
  fail_to_run "cannot read the activity annotation:\n$annotation"
}
# the vcd line is left out when the dump annotates nothing
if {![regexp -line {^\s*vcd\s+(\d+)} $annotation -> annotated]} {
  set annotated 0
}
if {$annotated == 0} {
  fail_to_run "the dump annotates no pins under the scope [setting POWER_BREAKDOWN_SCOPE]"
}
puts "ACTIVITY annotated $annotated unannotated $unannotated"

report_power -digits 6

# The classes are those of report_power. A macro comes first, then a cell
# whose every output is in the clock network (clock buffers and gates), then
# a register.
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] [$master getType]
  }
}
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

set scene [sta::cmd_scene]
set with_liberty {}
set table [open [setting POWER_BREAKDOWN_CELLS] w]
set rows 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![dict exists $with_liberty $master]} {
    dict set with_liberty $master [llength [get_lib_cells -quiet */$master]]
  }
  if {![dict get $with_liberty $master]} {
    continue
  }
  if {[dict exists $masters $master] && [dict get $masters $master] eq "BLOCK"} {
    set class macro
  } else {
    set class clock
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] in {output inout} && ![sta::is_clock $pin]} {
        set class [expr {[dict exists $registers $name] ? "sequential" : "combinational"}]
        break
      }
    }
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $table [join [list $name $master $class $internal $switching $leakage $total] "\t"]
  incr rows
}
close $table
puts "CELLS $rows"

exit 0
