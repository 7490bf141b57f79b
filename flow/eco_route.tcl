foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
set_thread_count $::env(ECO_THREADS)

# The patched nets stay below the layers that the ECO holds.
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_ROUTING_LAYERS) 0.25
global_route -verbose
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter 64 -verbose 1

set stream [open $::env(ECO_ROUTE_DRC)]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$markers > 0} {
  utl::error FLW 987 "ECO: $markers routing violations, listed in $::env(ECO_ROUTE_DRC)"
}
write_def $::env(ECO_ROUTED_DEF)
