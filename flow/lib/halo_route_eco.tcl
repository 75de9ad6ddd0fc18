# The route ECO (flow/lib/route_eco.tcl) with a keep-out at each spot where the router's last
# report (ROUTE_ECO_DRC) has a wire too close to an obstruction.
#
# The top's routing halo around each tile is an obstruction on M1 to M6. In top-r18 the detailed
# router put the M2-M3 via of net29087 on the last M3 track before the halo beside the channel
# between the columns, its M2 enclosure 17 nm from the halo (M2 spacing), and the route ECO put
# it there again each time it routed the net (kept out of 0.6 um around the spot, it put the via
# 0.74 um further north on the same track). Here each such spot gets a temporary obstruction on the
# violation's layer, the cut layer above it and the next routing layer, from 50 nm west of the
# violation to the obstruction's edge (or mirrored), along the obstruction's whole side, for the
# detailed route of the ECO only: the router then takes the next track. Wires that stand there are
# fixed, and the keep-outs are removed before the database is written.
set ::halo_keepouts {}
if {[info exists ::env(ROUTE_ECO_DRC)] && [file exists $::env(ROUTE_ECO_DRC)]} {
    set handle [open $::env(ROUTE_ECO_DRC)]
    set text [read $handle]
    close $handle
    set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    foreach {all type srcs x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
        if {[string first "obstruction" $srcs] < 0} {
            continue
        }
        lappend ::halo_keepouts [list $type $layer $x1 $y1 $x2 $y2]
    }
}
puts "halo route eco: [llength $::halo_keepouts] violations against an obstruction to keep out"

proc halo_keepout_boxes {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach spot $::halo_keepouts {
        lassign $spot type layer x1 y1 x2 y2
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "halo route eco: no layer $layer"
        }
        # the obstruction beside the spot: west or east of it
        set cx [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
        set cy [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
        set edge ""
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne $tech_layer || $cy < [$box yMin] || $cy > [$box yMax]} {
                continue
            }
            # a spacing lies beside the obstruction's edge, a short just inside it (top-r19: an
            # M6 wire 3 nm into the halo beside the column channel)
            if {abs([$box xMin] - $cx) < 0.1 * $dbu && ($cx <= [$box xMin] || [$box xMax] - $cx >= 0.1 * $dbu)} {
                set edge [list east [$box xMin] [$box yMin] [$box yMax]]
            } elseif {abs($cx - [$box xMax]) < 0.1 * $dbu} {
                set edge [list west [$box xMax] [$box yMin] [$box yMax]]
            }
        }
        if {$edge eq ""} {
            error "halo route eco: no obstruction beside the $type at ($x1, $y1) on $layer"
        }
        lassign $edge side ex ey1 ey2
        set reach [expr {round(0.05 * $dbu)}]
        if {$side eq "east"} {
            set box [list [expr {round($x1 * $dbu) - $reach}] $ey1 $ex $ey2]
        } else {
            set box [list $ex $ey1 [expr {round($x2 * $dbu) + $reach}] $ey2]
        }
        set above [$tech findRoutingLayer [expr {[$tech_layer getRoutingLevel] + 1}]]
        foreach keep_layer [list $tech_layer [$tech_layer getUpperLayer] $above] {
            lappend boxes [list $keep_layer {*}$box]
        }
    }
    return $boxes
}

rename detailed_route ::halo_route_eco_detailed_route
proc detailed_route {args} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set made {}
    foreach spec [halo_keepout_boxes] {
        lassign $spec layer bx1 by1 bx2 by2
        lappend made [odb::dbObstruction_create $block $layer $bx1 $by1 $bx2 $by2]
        puts [format "halo route eco: keep-out on %s (%.3f, %.3f) to (%.3f, %.3f) um" [$layer getName] \
            [expr {$bx1 / $dbu}] [expr {$by1 / $dbu}] [expr {$bx2 / $dbu}] [expr {$by2 / $dbu}]]
    }
    set result [::halo_route_eco_detailed_route {*}$args]
    foreach obstruction $made {
        odb::dbObstruction_destroy $obstruction
    }
    puts "halo route eco: [llength $made] keep-outs removed"
    return $result
}
source [file join [file dirname [info script]] route_eco.tcl]
