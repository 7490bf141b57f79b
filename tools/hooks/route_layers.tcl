# laypnr: the nets of the worst setup paths keep the layers of their global
# routes in detailed routing (set_net_routing), so that the router adds no
# detour onto other layers, with via stacks, that the estimate did not count.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set wanted $::env(ROUTE_KEEP_NETS)
set paths [find_timing_paths -path_delay max -group_path_count [expr {4 * $wanted}] \
  -endpoint_path_count 1 -sort_by_slack]
set kept {}
foreach path $paths {
  foreach point [get_property $path points] {
    if {[dict size $kept] >= $wanted} {
      break
    }
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $kept $name]} {
      continue
    }
    set net [$block findNet $name]
    set low 99
    set high 0
    foreach guide [$net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      set low [expr {min($low, $level)}]
      set high [expr {max($high, $level)}]
    }
    if {$high == 0} {
      continue
    }
    set low [expr {max($low, $lowest)}]
    set high [expr {max($low, min($high, $highest))}]
    set bottom [[$tech findRoutingLayer $low] getName]
    set top [[$tech findRoutingLayer $high] getName]
    set_net_routing -layers $bottom-$top [get_nets -of_objects $pin]
    dict set kept $name "$bottom-$top"
  }
}
utl::info FLW 957 "[dict size $kept] nets of the worst setup paths keep their global-route layers"
