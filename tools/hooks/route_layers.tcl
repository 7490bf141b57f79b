# laypnr: the nets of the worst setup paths keep the layers of their global
# wires in detailed routing (set_net_routing), so that the router moves none
# of their wire down onto the more resistive layers that the estimate did not
# count.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# nets of the worst paths, picked as the rc correlation picks them
set wanted $::env(ROUTE_KEEP_NETS)
set paths [find_timing_paths -path_delay max -group_path_count [expr {4 * $wanted}] \
  -endpoint_path_count 1 -sort_by_slack]
set chosen {}
foreach path $paths {
  set points [get_property $path points]
  for {set i 1} {$i < [llength $points] && [dict size $chosen] < $wanted} {incr i} {
    set driver [get_property [lindex $points [expr {$i - 1}]] pin]
    set load [get_property [lindex $points $i] pin]
    if {[get_property $driver is_port] || [get_property $load is_port]
        || [get_property $driver direction] ne "output"
        || [get_property $load direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $load]
    dict set chosen [get_full_name $net] $net
  }
  if {[dict size $chosen] >= $wanted} {
    break
  }
}

# only guides across more than one gcell count, because the pin stacks reach
# down to M1 and would open every range to M2
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set kept 0
dict for {name net} $chosen {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    set db_net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$db_net eq "NULL"} {
    utl::error FLW 958 "no net $name in the database"
  }
  set low 99
  set high 0
  foreach guide [$db_net getGuides] {
    set box [$guide getBox]
    set left [lsearch -bisect -integer $columns [$box xMin]]
    set right [lsearch -bisect -integer $columns [expr {[$box xMax] - 1}]]
    set bottom [lsearch -bisect -integer $rows [$box yMin]]
    set top [lsearch -bisect -integer $rows [expr {[$box yMax] - 1}]]
    if {$left == $right && $bottom == $top} {
      continue
    }
    set level [[$guide getLayer] getRoutingLevel]
    set low [expr {min($low, $level)}]
    set high [expr {max($high, $level)}]
  }
  if {$high == 0} {
    continue
  }
  set low [expr {max($low, $lowest)}]
  set high [expr {max($low, min($high, $highest))}]
  set_net_routing -layers [[$tech findRoutingLayer $low] getName]-[[$tech findRoutingLayer $high] getName] $net
  incr kept
}
utl::info FLW 957 "$kept of [dict size $chosen] nets of the worst setup paths keep their global-wire layers"
