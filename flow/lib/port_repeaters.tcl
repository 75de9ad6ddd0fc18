# Repeaters at the slow corner on the top's output port nets whose slew is over PORT_REPEATER_SLEW
# (ps), set halfway from the driver to the pin, and on nets to tile inputs whose slew is over
# PORT_REPEATER_TILE_SLEW (ps), set at the point of the routed wire in the rows nearest halfway,
# for the route ECO to route (mk/port_eco.mk). Port buffering sets input buffers at their pins,
# and the planned repeaters cover the crossings between bands; an output pin far from its driver
# has neither.
#
# In: RESULTS_DIR holds the routed 6_final.odb, its eco_input.sdc and its 6_final.spef.
# Out: 6_final.odb with the repeaters placed and the fillers taken out, and
# port_repeaters.rpt, which names each net to route again as "net:NAME" (ROUTE_ECO_DRC).
source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
load_design 6_final.odb eco_input.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(PORT_REPEATER_SLEW)
set buffer_cell [lindex [get_lib_cells */$::env(PORT_REPEATER_CELL)] 0]
if {$buffer_cell eq ""} {
    error "port repeaters: no cell $::env(PORT_REPEATER_CELL)"
}

# the worst slew of each output port, rise or fall (report_slews prints ps)
proc port_slew {name} {
    set ::port_name $name
    sta::with_output_to_variable text { report_slews [get_ports $::port_name] }
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "port repeaters: slew of $name not understood: $text"
    }
    return [expr {max($rise, $fall)}]
}

set slews {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
        continue
    }
    lappend slews [list [port_slew [$bterm getName]] $bterm]
}
set slews [lsort -real -decreasing -index 0 $slews]
foreach item [lrange $slews 0 4] {
    puts [format "port repeaters: %s at %.1f ps" [[lindex $item 1] getName] [lindex $item 0]]
}

# the macros' boxes, which a repeater must stay out of
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set clearance [expr {round(2.0 * $dbu)}]
proc outside_macros {x y} {
    foreach box $::macros {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - $::clearance && $x < $x2 + $::clearance && $y > $y1 - $::clearance && $y < $y2 + $::clearance} {
            # to the nearest edge, the clearance beyond it
            set moves [list [list [expr {$x - $x1}] [expr {$x1 - $::clearance}] $y] \
                            [list [expr {$x2 - $x}] [expr {$x2 + $::clearance}] $y] \
                            [list [expr {$y - $y1}] $x [expr {$y1 - $::clearance}]] \
                            [list [expr {$y2 - $y}] $x [expr {$y2 + $::clearance}]]]
            lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
        }
    }
    return [list $x $y]
}

# fillers out, standing cells locked, so that only the repeaters move when legalised
remove_fillers
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}

set nets {}
set added {}
foreach item $slews {
    lassign $item slew bterm
    if {$slew <= $limit} {
        break
    }
    set net [$bterm getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1 || [$net isDoNotTouch]} {
        puts "port repeaters: [$bterm getName] has [llength [$net getITerms]] cell pins, left as it is"
        continue
    }
    set driver [[lindex $drivers 0] getInst]
    set from [$driver getBBox]
    set to [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4}]
    set y [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4}]
    lassign [outside_macros $x $y] x y
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax]))}]
    set name [$net getName]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_rep -net_name port_rep_net
    set repeater [[lindex [$net getITerms] 0] getInst]
    set inner [[[$repeater findITerm A] getNet] getName]
    lappend added $repeater
    lappend nets $name $inner
    puts [format "port repeaters: %s at %.1f ps, %s (%s) at (%.2f, %.2f) um between %s and the pin" \
        [$bterm getName] $slew [$repeater getName] [get_name $buffer_cell] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [$driver getName]]
}

# Tile inputs. The route ECO's repair leaves macro pins alone, and the tiles' views give their
# inputs no slew limit, so a net that an ECO routes along lower layers can reach sign-off over the
# limit. Each tile input over PORT_REPEATER_TILE_SLEW gets a repeater for the loads over it, at the
# point of the net's routed wire that lies in the rows and nearest halfway between the driver and
# those loads. A net whose wire has no such point within a quarter of halfway is named and left as
# it is. This threshold lies closer to the limit than the ports' one, because every net repeated is
# routed again and changes its neighbours' coupling (one such net at 297 ps added 7 fF to u_tile0's
# clock net and 20 ps to the slew at that tile's first clock cells).
set tile_limit $::env(PORT_REPEATER_TILE_SLEW)
set row_clearance_x [expr {round(($::env(MACRO_ROWS_HALO_X) + 0.5) * $dbu)}]
set row_clearance_y [expr {round(($::env(MACRO_ROWS_HALO_Y) + 0.5) * $dbu)}]
proc in_rows {x y} {
    set core [[ord::get_db_block] getCoreArea]
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        return 0
    }
    foreach box $::macros {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - $::row_clearance_x && $x < $x2 + $::row_clearance_x && \
            $y > $y1 - $::row_clearance_y && $y < $y2 + $::row_clearance_y} {
            return 0
        }
    }
    return 1
}

# points every micron along the centre lines of a wire's segments
proc wire_points {wire step} {
    set points {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                continue
            }
            set box [$shape getBox]
            set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
            set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box dx] > [$box dy]} {
                for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
                    lappend points [list $x $y1]
                }
            } else {
                for {set y [$box yMin]} {$y <= [$box yMax]} {incr y $step} {
                    lappend points [list $x1 $y]
                }
            }
        }
    }
    rename $walker ""
    return $points
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tile_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] != 1} {
            error "port repeaters: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set slew [get_property $pin slew_max]
        if {$slew > $tile_limit} {
            dict lappend tile_pins [[$iterm getNet] getName] [list $iterm $slew]
        }
    }
}
puts "port repeaters: [dict size $tile_pins] nets to tile inputs over $tile_limit ps"
dict for {name over} $tile_pins {
    set net [$block findNet $name]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    set worst [tcl::mathfunc::max {*}[lmap item $over {lindex $item 1}]]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] || [$net isDoNotTouch] || [$net getWire] eq "NULL"} {
        puts [format "port repeaters: %s at %.1f ps has %d drivers and %d ports, left as it is" $name $worst \
            [llength $drivers] [llength [$net getBTerms]]]
        continue
    }
    set driver [[lindex $drivers 0] getInst]
    lassign [iterm_center [lindex $drivers 0]] dx dy
    set sum_x 0
    set sum_y 0
    foreach item $over {
        lassign [iterm_center [lindex $item 0]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set lx [expr {$sum_x / double([llength $over])}]
    set ly [expr {$sum_y / double([llength $over])}]
    set best {}
    foreach point [wire_points [$net getWire] [expr {round($dbu)}]] {
        lassign $point x y
        if {![in_rows $x $y]} {
            continue
        }
        set near [expr {abs($x - $dx) + abs($y - $dy)}]
        set far [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$near + $far == 0} {
            continue
        }
        set off [expr {abs($near / double($near + $far) - 0.5)}]
        if {$best eq "" || $off < [lindex $best 0]} {
            set best [list $off $x $y]
        }
    }
    if {$best eq "" || [lindex $best 0] > 0.25} {
        puts [format "port repeaters: %s at %.1f ps has no point of its wire in the rows near halfway, left as it is" \
            $name $worst]
        continue
    }
    lassign $best off x y
    set loads [lmap item $over {get_pins "[[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName]"}]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_rep -net_name port_rep_net
    set repeater [[[lindex $over 0 0] getNet] getName]
    set repeater_inst [get_cells -of_objects [get_pins -of_objects [get_nets $repeater] -filter "direction == output"]]
    lappend added [sta::sta_to_db_inst $repeater_inst]
    lappend nets $name $repeater
    puts [format "port repeaters: %s at %.1f ps (%d of its loads), %s (%s) at (%.2f, %.2f) um on its wire between %s and the loads" \
        $name $worst [llength $over] [get_full_name $repeater_inst] [get_name $buffer_cell] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$driver getName]]
}

detailed_placement
check_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}

# Wires of standing nets on M1 or M2 over a repeater would block its pins: those nets are routed
# again too.
set boxes [lmap inst $added {set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
set over {}
if {[llength $boxes]} {
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $nets} {
            continue
        }
        set walker [odb::dbWirePathItr]
        $walker begin $wire
        set hit 0
        while {!$hit && [$walker getNextPath $path]} {
            while {!$hit && [$walker getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$shape getTechLayer]
                }
                if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 2} {
                    continue
                }
                set rect [$shape getBox]
                foreach box $boxes {
                    lassign $box x1 y1 x2 y2
                    if {[$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
                        set hit 1
                    }
                }
            }
        }
        rename $walker ""
        if {$hit} {
            lappend over [$net getName]
        }
    }
}
foreach name $over {
    puts "port repeaters: $name has a wire on M1 or M2 over a repeater, routed again"
}

set report [open $::env(RESULTS_DIR)/port_repeaters.rpt w]
foreach name [concat $nets $over] {
    puts $report "net:$name"
}
close $report
puts "port repeaters: [llength $added] repeaters, [expr {[llength $nets] + [llength $over]}] nets to route again"
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
