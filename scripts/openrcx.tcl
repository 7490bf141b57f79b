# Extraction of a routed DEF by OpenRCX with the platform's rules, as the
# sign-off extracts. openroad passes no arguments to a script, so every input
# comes from an OPENRCX_ variable.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "openrcx: cannot run: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc existing {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      puts stderr "openrcx: cannot run: $path is missing"
      exit 2
    }
  }
  return $paths
}

foreach lef [existing [setting OPENRCX_LEFS]] {
  read_lef $lef
}
read_def [existing [setting OPENRCX_DEF]]

# The kit's LEF gives the cuts no resistance, so each via layer takes the
# value of the platform's set_layer_rc -via line, in kilohm there.
set tech [ord::get_db_tech]
set stream [open [existing [setting OPENRCX_VIAS]]]
set cuts 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohm]} {
    [$tech findLayer $via] setResistance [expr {$kilohm * 1000.0}]
    incr cuts
  }
}
close $stream
if {$cuts == 0} {
  puts stderr "openrcx: cannot run: no via resistance in $::env(OPENRCX_VIAS)"
  exit 2
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [existing [setting OPENRCX_RULES]]
write_spef [setting OPENRCX_SPEF]
