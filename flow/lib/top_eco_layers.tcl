# The top's global-route layers for the route ECOs (flow/lib/route_eco.tcl sources this file
# through ROUTE_ECO_GRT_TCL and calls the two procs around each of its global routes).
#
# The ECO's global route ran with the signal layers M2 to M7 alone. Over a tile the only signal
# layer is M7, and the global router gives a layer that is blocked below and has no routing layer
# above it no capacity over a macro (flow/miq/global_route_pre.tcl), so nets that the ECO routed
# again across the tiles went round them below M7: in top-r19's route ECO, bus_rep_net21501 went
# from 131.4 um on M7 to 135.3 um on M3 (106.8 ps of wire, 323 ps of slew at _17837_/A), one of
# 18 of the 58 changed nets over 40 um that left M5 and above, and setup at SS went from +3.62 ps
# after the repair to -80.23 ps after routing. These are the settings of global_route_pre.tcl: M8
# in the global router's range under an obstruction over the whole die, the same adjustments, and
# both taken back before detailed routing, which keeps M7 as its top layer.

proc route_eco_grt_setup {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set ::route_eco_m8_obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 0.25
    set_global_routing_layer_adjustment M4 0.15
    set_global_routing_layer_adjustment M6 0.15
    set_global_routing_layer_adjustment M7 -0.75
    puts "route eco layers: global route on $::env(MIN_ROUTING_LAYER) to M8, M8 obstructed"
    halo_gcells_setup
}

# The tiles' routing halo (flow/miq/global_route_pre.tcl) ends 0.5 um beyond a tile's east and
# west edges, inside a gcell of the 0.57 um grid, and the global router still counts M2 to M6 in
# that gcell. A guide can then step down from M7 there, where every M7 track lies over the halo,
# and the detailed router lands the via in the halo. For the ECOs' global routes, M2 to M6 are
# therefore blocked from the tile's edge to 0.1 um past the first gcell line beyond the halo. On
# M3 and M5 the blocks stop 1.2 um short of the pin edge, where the corner pins are reached from
# beside the tile.
proc halo_gcells_setup {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set lines [[$block getGCellGrid] getGridX]
    if {[llength $lines] < 2} {
        error "route eco layers: no gcell grid"
    }
    set halo [expr {round(0.5 * $dbu)}]
    set beyond [expr {round(0.1 * $dbu)}]
    set pin_zone [expr {round(1.2 * $dbu)}]
    set ::route_eco_halo_blocks {}
    set ::route_eco_halo_parts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "miq_tile"} continue
        set box [$inst getBBox]
        set west [expr {[$box xMin] - $halo}]
        set east [expr {[$box xMax] + $halo}]
        set west_line ""
        set east_line ""
        foreach line $lines {
            if {$line <= $west} {
                set west_line $line
            }
            if {$line >= $east && $east_line eq ""} {
                set east_line $line
            }
        }
        if {$west_line eq "" || $east_line eq ""} {
            error "route eco layers: no gcell line beyond the halo of [$inst getName]"
        }
        set clock_pin [[$inst findITerm clk] getBBox]
        if {[$clock_pin yMin] - [$box yMin] < [$box yMax] - [$clock_pin yMax]} {
            set y0 [expr {[$box yMin] + $pin_zone}]
            set y1 [$box yMax]
        } else {
            set y0 [$box yMin]
            set y1 [expr {[$box yMax] - $pin_zone}]
        }
        foreach layer {M2 M3 M4 M5 M6} {
            set tech_layer [$tech findLayer $layer]
            if {$layer in {M3 M5}} {
                set low $y0
                set high $y1
            } else {
                set low [$box yMin]
                set high [$box yMax]
            }
            lappend ::route_eco_halo_blocks \
                [odb::dbObstruction_create $block $tech_layer [expr {$west_line - $beyond}] $low [$box xMin] $high] \
                [odb::dbObstruction_create $block $tech_layer [$box xMax] $low [expr {$east_line + $beyond}] $high]
            lappend ::route_eco_halo_parts [list $layer $west $low [$box xMin] $high] [list $layer [$box xMax] $low $east $high]
        }
    }
    if {[llength $::route_eco_halo_blocks] != 8 * 5 * 2} {
        error "route eco layers: [llength $::route_eco_halo_blocks] halo gcell blocks, not [expr {8 * 5 * 2}]"
    }
    puts "route eco layers: M2 to M6 blocked in the gcells of the tiles' east and west halos\
        ([llength $::route_eco_halo_blocks] blocks)"
}

# Guides on M2 to M6 that reach into the halo beside a tile, with their middle beside it, are
# counted and named before the blocks go.
proc halo_gcells_restore {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set boxes $::route_eco_halo_parts
    set inside 0
    set named {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni {M2 M3 M4 M5 M6}} continue
            set box [$guide getBox]
            foreach item $boxes {
                lassign $item block_layer x1 y1 x2 y2
                set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$block_layer eq $layer && [$box xMax] > $x1 && [$box xMin] < $x2 && \
                    $middle > $y1 && $middle < $y2} {
                    incr inside
                    if {[llength $named] < 10} {
                        lappend named [format "%s %s (%.3f, %.3f)" [$net getName] $layer \
                            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
                    }
                    break
                }
            }
        }
    }
    foreach obstruction $::route_eco_halo_blocks {
        odb::dbObstruction_destroy $obstruction
    }
    puts "route eco layers: $inside guides on M2 to M6 in gcells of the tiles' east and west halos"
    foreach item $named {
        puts "route eco layers: guide of $item um in a halo gcell"
    }
}

proc route_eco_grt_restore {} {
    set block [ord::get_db_block]
    set on_m8 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] eq "M8"} {
                incr on_m8
            }
        }
    }
    if {$on_m8} {
        error "route eco layers: $on_m8 route guides on M8, which carries power only"
    }
    odb::dbObstruction_destroy $::route_eco_m8_obstruction
    halo_gcells_restore
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    puts "route eco layers: no guide on M8, layers back to $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
