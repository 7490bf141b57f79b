# static IR drop of a routed layout whose grid is built again by the flow's
# grid script and hook, in openroad, for trials of a grid change without
# placement and routing
#
# Every input comes from an IR_TRIAL_ variable, and the flow's grid settings
# from the environment, as the layout flow passes them.

proc setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  puts stderr "ir_trial: cannot run: $name is not set"
  exit 2
}

proc existing {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      puts stderr "ir_trial: cannot run: $path is missing"
      exit 2
    }
  }
  return $paths
}

set def [existing [setting IR_TRIAL_DEF]]
set lefs [existing [setting IR_TRIAL_LEFS]]
set units [existing [setting IR_TRIAL_UNITS]]
set rc [existing [setting IR_TRIAL_RC]]
set grid [existing [setting IR_TRIAL_GRID]]
set hook [existing [setting IR_TRIAL_HOOK]]
set powers [existing [setting IR_TRIAL_POWERS]]
set out [setting IR_TRIAL_OUT]
set supply [setting IR_TRIAL_SUPPLY]
existing [list $out/VDD.loc $out/VSS.loc]

foreach lef $lefs {
  read_lef $lef
}
read_def $def

# A Liberty file with units and no cells sets the command units, so that
# every instance's power comes from the sign-off run and none from the timer.
read_liberty $units
set_cmd_units -power W

# the router's wires and the grid go, then the flow builds the grid again
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $grid
pdngen
source $hook

# resistances: the kit's, and M8 and M9 from the grid script
source $rc
source $powers
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.loc -voltage_file $out/$net.voltage.csv
}
