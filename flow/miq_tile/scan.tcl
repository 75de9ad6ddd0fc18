# Tile placement hook: eight chains of clk_core flops, stitched by location
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/pins.tcl
source $::env(FLOW_LIB)/port_buffers.tcl

scan_stitch clk [port_bits scan_in] [port_bits scan_out] -max 450
# MIQ_PORT_BUFFERS = pins sets the input buffers back at their pins (runs tile-r4 and tile-r5);
# the default leaves them where timing-driven placement put them (tile-r1).
if {[info exists ::env(MIQ_PORT_BUFFERS)] && $::env(MIQ_PORT_BUFFERS) eq "pins"} {
    port_buffers_to_pins
}

# supplies of the port, repair and scan buffers added since the grid
global_connect
estimate_parasitics -placement
