# Repeaters on the clock branches to the tile pins that face an outer band, for the route ECO to
# route (mk/clock_eco.mk).
#
# The tiles' views are written with an ideal edge at the clock pin and have no table over its
# slew. The top's tree drives the clock pins of u_tile0, u_tile1, u_tile6 and u_tile7, which face
# the north and south bands, from buffers in the center band over about 140 um of wire: top-r15
# read 134 to 159 ps of slew at those tiles' first cells, which slowed their own trees by up to
# 16 ps at SS where the views gave nothing (flat setup -15.5 ps, tile clock slew over the flat
# check's 30 ps). A buffer at the pin alone (top-r16) sharpened the edge but drove its input over
# the whole wire, and put those tiles' clocks 54 ps later. Here the branch is cut in two: one
# repeater set in the 4 um channel between the tile and its pair partner, halfway along the run,
# and one at the pin in the outer band, so that each wire is about half as long and its RC a
# quarter. That channel has no rows, so legalization moves the halfway repeater to the nearest
# row, about 53 um off on top-r17.
#
# CLOCK_PIN_MODE = halfway (default) sets both repeaters. CLOCK_PIN_MODE = wide sets only the pin's
# repeater and gives the driver's net a non-default rule of 0.16 um width on M7 (the next width of
# M7's width table after 0.032), over which the long run crosses the tiles: at a fifth of the
# resistance per um the run's RC falls by about a third of that once the added capacitance is
# counted, so that the pin repeater need not cost the 54 ps that top-r16 read behind a thin wire.
#
# CLOCK_PIN_FEED = driver (default) hangs the chain on the net that drove the pin; parent hangs it
# on that driver's input net, one stage higher in the tree, for a branch that came out late.
#
# In: RESULTS_DIR holds the routed 6_final.odb, its eco_input.sdc and its 6_final.spef (without
# the SPEF, placement parasitics stand in: a trial of the placement on an unrouted database).
# Out: 6_final.odb with the repeaters placed and the fillers taken out, and
# clock_pin_repeaters.rpt, which names each net to route again as "net:NAME" (ROUTE_ECO_DRC).
source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
load_design 6_final.odb eco_input.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
proc parasitics {} {
    if {[file exists $::spef]} {
        read_spef $::spef
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }
}
parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_limit [expr {[info exists ::env(CLOCK_PIN_DISTANCE)] ? $::env(CLOCK_PIN_DISTANCE) : 40.0}]
set feed [expr {[info exists ::env(CLOCK_PIN_FEED)] ? $::env(CLOCK_PIN_FEED) : "driver"}]
if {$feed ni {driver parent}} {
    error "clock pin repeaters: CLOCK_PIN_FEED is $feed, not driver or parent"
}
set mode [expr {[info exists ::env(CLOCK_PIN_MODE)] ? $::env(CLOCK_PIN_MODE) : "halfway"}]
if {$mode ni {halfway wide}} {
    error "clock pin repeaters: CLOCK_PIN_MODE is $mode, not halfway or wide"
}
if {$mode eq "wide"} {
    create_ndr -name clkpin_wide -width {M7 0.16} -spacing {M7 0.064}
}
set buffer_cell [lindex [get_lib_cells */$::env(CLOCK_PIN_CELL)] 0]
if {$buffer_cell eq ""} {
    error "clock pin repeaters: no cell $::env(CLOCK_PIN_CELL)"
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}
proc pin_report {pin_name} {
    set pin [get_pins $pin_name]
    return [format "arrival %.1f ps, slew %.1f ps" [expr {[get_property $pin arrival_max_rise] * 1.0}] \
        [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
}

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles $inst
    }
}
if {[llength $tiles] != 8} {
    error "clock pin repeaters: [llength $tiles] tile instances, expected 8"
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
set clearance [expr {round(1.0 * $dbu)}]
foreach tile $tiles {
    set tile_name [$tile getName]
    set iterm [$tile findITerm clk]
    if {$iterm eq "NULL"} {
        error "clock pin repeaters: $tile_name has no pin clk"
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq ""} {
        error "clock pin repeaters: the clock net [$net getName] of $tile_name has no cell driver"
    }
    lassign [center [$iterm getBBox]] px py
    lassign [center [$driver getBBox]] dx dy
    set reach [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
    set before [pin_report $tile_name/clk]
    if {$reach <= $reach_limit} {
        puts "clock pin repeaters: $tile_name clock pin [format %.1f $reach] um from [$driver getName], $before, left as it is"
        continue
    }
    # the tile between the driver and the pin, over the pin's x, and the channel between the two
    set box [$tile getBBox]
    set partner ""
    foreach other $tiles {
        set obox [$other getBBox]
        if {$other eq $tile || $px < [$obox xMin] || $px > [$obox xMax]} {
            continue
        }
        if {[$obox yMin] >= [expr {min($py, $dy)}] - $clearance && [$obox yMax] <= [expr {max($py, $dy)}] + $clearance} {
            set partner $other
        }
    }
    if {$partner eq ""} {
        error "clock pin repeaters: no tile between [$driver getName] and the clock pin of $tile_name"
    }
    set pbox [$partner getBBox]
    if {[$pbox yMin] > [$box yMax]} {
        set channel_y [expr {([$box yMax] + [$pbox yMin]) / 2}]
    } else {
        set channel_y [expr {([$pbox yMax] + [$box yMin]) / 2}]
    }
    # the pin's repeater just outside the tile's pin edge, in the outer band
    if {abs($py - [$box yMax]) < abs($py - [$box yMin])} {
        set pin_y [expr {[$box yMax] + $clearance}]
    } else {
        set pin_y [expr {[$box yMin] - $clearance}]
    }
    set net_name [$net getName]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins [get_pins $tile_name/clk] \
        -location [list [um $px] [um $pin_y]] -buffer_name clkpin_$tile_name -net_name clkpin_${tile_name}_net
    set pin_buffer [[$tile findITerm clk] getNet]
    set pin_buffer [lindex [lmap t [$pin_buffer getITerms] {expr {[$t isOutputSignal] ? [$t getInst] : [continue]}}] 0]
    if {$mode eq "wide"} {
        assign_ndr -ndr clkpin_wide -net $net_name
        [[$pin_buffer findITerm Y] getNet] setSigType CLOCK
        lappend added $pin_buffer
        lappend nets $net_name [[[$pin_buffer findITerm Y] getNet] getName]
        puts [format "clock pin repeaters: %s clock pin %.1f um from %s, %s; %s at (%s, %s) um, %s on the 0.16 um M7 rule" \
            $tile_name $reach [$driver getName] $before [$pin_buffer getName] [um $px] [um $pin_y] $net_name]
        continue
    }
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins [get_pins [$pin_buffer getName]/A] \
        -location [list [um $px] [um $channel_y]] -buffer_name clkmid_$tile_name -net_name clkmid_${tile_name}_net
    set mid_buffer [[[$pin_buffer findITerm A] getNet] getITerms]
    set mid_buffer [lindex [lmap t $mid_buffer {expr {[$t isOutputSignal] ? [$t getInst] : [continue]}}] 0]
    set fed_from $net_name
    if {$feed eq "parent"} {
        set parent [[$driver findITerm A] getNet]
        if {$parent eq "NULL"} {
            error "clock pin repeaters: [$driver getName] has no input net"
        }
        set mid_input [$mid_buffer findITerm A]
        $mid_input disconnect
        $mid_input connect $parent
        set fed_from [$parent getName]
        lappend nets $fed_from
    }
    foreach inst [list $pin_buffer $mid_buffer] {
        [[$inst findITerm Y] getNet] setSigType CLOCK
        lappend added $inst
    }
    lappend nets $net_name [[[$mid_buffer findITerm Y] getNet] getName] [[[$pin_buffer findITerm Y] getNet] getName]
    puts [format "clock pin repeaters: %s clock pin %.1f um from %s, %s; %s at (%s, %s) um in the channel beside %s, %s at (%s, %s) um, fed from %s" \
        $tile_name $reach [$driver getName] $before [$mid_buffer getName] [um $px] [um $channel_y] \
        [$partner getName] [$pin_buffer getName] [um $px] [um $pin_y] $fed_from]
}
set nets [lsort -unique $nets]

global_connect
detailed_placement
check_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    set box [$inst getBBox]
    puts "clock pin repeaters: [$inst getName] ([[$inst getMaster] getName]) placed at ([um [$box xMin]], [um [$box yMin]]) um"
}

# Placement parasitics for the changed nets, to show the new edges before routing: the routed
# nets' SPEF does not cover the new ones.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach tile $tiles {
    puts "clock pin repeaters: after, placement parasitics: [$tile getName]/clk [pin_report [$tile getName]/clk]"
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
    puts "clock pin repeaters: $name has a wire on M1 or M2 over a repeater, routed again"
}

set report [open $::env(RESULTS_DIR)/clock_pin_repeaters.rpt w]
foreach name [concat $nets $over] {
    puts $report "net:$name"
}
close $report
puts "clock pin repeaters: [llength $added] repeaters, [expr {[llength $nets] + [llength $over]}] nets to route again"
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
