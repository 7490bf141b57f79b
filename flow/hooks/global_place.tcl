# Crossing registers at the height of their rows (8 GB derivative).
#
# Each counter returns its row to the ranking scan through row_data, whose
# bits the placer strings along the gap between the count banks, so that
# every wire to the scan crosses the macro column within a few micrometres
# of mid-height, where M6 is the only east-west layer. Each row_data bit is
# moved beside the row_q bit that feeds it, which the placer puts beside
# the bank pins it reads, so the crossings spread over the banks' height.
# Legalization and repair follow in the placement stage. No outline sets
# it: the trial of record r18 took the global route from 105 to 214 gcell
# edges over, with POST_GLOBAL_PLACE_TCL set to this file and
# ROW_CROSSING_COUNTERS="u_counter0 u_counter1" on make's command line.
set counters [split $::env(ROW_CROSSING_COUNTERS)]
set block [ord::get_db_block]
set moved 0
foreach counter $counters {
  array unset source
  array unset crossing
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^u_migration\\.${counter}\\.row_q\\\[(\\d+)\\\]" $name -> bit]} {
      set source($bit) $inst
    } elseif {[regexp "^u_migration\\.${counter}\\.row_data\\\[(\\d+)\\\]" $name -> bit]} {
      set crossing($bit) $inst
    }
  }
  if {[array size crossing] == 0 || [array size crossing] != [array size source]} {
    error "row crossing: $counter has [array size crossing] row_data and [array size source] row_q registers"
  }
  foreach bit [array names crossing] {
    lassign [$source($bit) getLocation] x y
    $crossing($bit) setLocation $x $y
    $crossing($bit) setPlacementStatus PLACED
    incr moved
  }
}
puts "row crossing: $moved registers of [llength $counters] counters moved beside their row registers"
