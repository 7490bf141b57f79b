# Netlist with supply pins and one mode's constraints, written from the
# routed DEF against its extraction. openroad passes no arguments to a
# script, so every input comes from a HAND_OFF_ variable.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "hand_off: cannot run: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc existing {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      puts stderr "hand_off: cannot run: $path is missing"
      exit 2
    }
  }
  return $paths
}

foreach lef [existing [setting HAND_OFF_LEFS]] {
  read_lef $lef
}
foreach lib [existing [setting HAND_OFF_LIBS]] {
  read_liberty $lib
}
read_def [existing [setting HAND_OFF_DEF]]
read_spef [existing [setting HAND_OFF_SPEF]]

if {[info exists ::env(HAND_OFF_PG_NETLIST)]} {
  write_verilog -include_pwr_gnd $::env(HAND_OFF_PG_NETLIST)
}

# The mode's constraints count the port budgets from the tree's mean clock
# arrival, which write_sdc keeps as a reference pin.
set ::clock_tree_built 1
read_sdc [existing [setting HAND_OFF_SDC]]
set_propagated_clock [all_clocks]
write_sdc [setting HAND_OFF_OUT]
report_wns
report_tns
