# Takes back the global-routing-only M8 range and obstruction of global_route_pre.tcl, after
# checking that no route guide landed on M8.
set guides [open $::env(RESULTS_DIR)/route.guide]
set on_m8 0
while {[gets $guides line] >= 0} {
  if {[lindex $line end] eq "M8"} {
    incr on_m8
  }
}
close $guides
if {$on_m8} {
  error "global route: $on_m8 route guides on M8, which carries power only"
}
odb::dbObstruction_destroy $::miq_m8_obstruction
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
