# The route ECO (flow/lib/route_eco.tcl) for the clock pin repeater step, with the clock nets'
# global routes held to CLOCK_ROUTE_LAYERS (as "M6-M7").
#
# In the first routed run of CLOCK_PIN_MODE=wide (top-r18's routed top before its ECOs) the far
# tiles' clock branches were routed on M4 and M5 around the tiles, 200 to 235 um each, and never
# reached M7, so the 0.16 um M7 rule was not used and the far clocks came 75 to 105 ps later.
# Each global route of the route ECO here first sets the clock layers; the nets that the ECO does
# not route again keep their wires.
if {[info exists ::env(CLOCK_ROUTE_LAYERS)] && $::env(CLOCK_ROUTE_LAYERS) ne ""} {
    rename global_route ::clock_route_eco_global_route
    proc global_route {args} {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
            -clock $::env(CLOCK_ROUTE_LAYERS)
        puts "clock route eco: clock nets routed on $::env(CLOCK_ROUTE_LAYERS)"
        ::clock_route_eco_global_route {*}$args
    }
}
source [file join [file dirname [info script]] route_eco.tcl]
