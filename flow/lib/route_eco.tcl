# Resize-and-reroute ECO on a routed level, against sign-off's parasitics in ECO_SPEF_DIR
source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
load_design 6_final.odb eco_input.sdc
proc read_eco_spef {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) [dict get {slow SS fast FF typical TT} $corner].spef]
    }
}
read_eco_spef
set_thread_count $::env(NUM_CORES)
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::start [clock seconds]

# The SDC is written as it came: the fanout limit and the pin uncertainty below are for this
# session only.
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ROUTE_ECO_HOLD_PIN_UNCERTAINTY, "pattern ps": the hold uncertainty of the clock at those pins
# for this session's repair, in place of the SDC's. The top gives its tiles' clock pins 5 ps
# more than the SDC's 8 ps: the tile's views are written with an ideal clock edge at the pin,
# and the slew that the top delivers there costs the tile's own tree a few ps that only flat
# timing sees (top-r19 at FF: a row write into u_tile1 held +3.0 ps in the top's own sign-off and
# -0.7 ps in flat timing).
if {[info exists ::env(ROUTE_ECO_HOLD_PIN_UNCERTAINTY)] && $::env(ROUTE_ECO_HOLD_PIN_UNCERTAINTY) ne ""} {
    lassign $::env(ROUTE_ECO_HOLD_PIN_UNCERTAINTY) pattern value
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        error "route eco: ROUTE_ECO_HOLD_PIN_UNCERTAINTY names no pin ($pattern)"
    }
    set_clock_uncertainty -hold $value $pins
    puts "route eco: hold uncertainty $value ps at [llength $pins] clock pins ($pattern)"
}

proc elapsed {} {
    return [format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
}

proc signal_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF}} {
            lappend nets $net
        }
    }
    return $nets
}

# every opcode and datum of a net's wire, folded into one number
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set length [$wire length]
    set sum 0
    for {set i 0} {$i < $length} {incr i} {
        set sum [expr {($sum * 131 + [$wire getOpcode $i] * 65599 + [$wire getData $i]) % 2305843009213693951}]
    }
    return "$length:$sum"
}

# cell name without its threshold-voltage flavour, so that a swap of flavour, which keeps the
# footprint and pins, is not taken for a resize
proc base_master {inst} {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base
    return $base
}

proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc report_state {label} {
    puts [format "route eco %s: setup SS %.2f ps, hold FF %.2f ps, %s" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [elapsed]]
}

# Pins of blocks are left out. top-r10, routed before the SDC held every pin to 320 ps, had
# hundreds of tile inputs at up to 922 ps, which an ECO can't mend; the flow's repair does.
proc slew_violators {} {
    sta::with_output_to_variable report { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            set pin [string map {[ \\[ ] \\]} $pin]
            set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
            if {[llength $cell] == 1 && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}

# A net changes with its pins: a pin added or removed, or on a cell that moved or changed
# footprint. Every other signal net keeps its wire.
proc changed_nets {pins_before cells_before cells_now} {
    set changed {}
    foreach net [signal_nets] {
        set name [$net getName]
        if {![dict exists $pins_before $name]} {
            dict set changed $name "new net"
            continue
        }
        if {[dict get $pins_before $name] ne [net_pins $net]} {
            dict set changed $name "pins changed"
            continue
        }
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getName]
            if {![dict exists $cells_before $cell]} {
                continue
            }
            set old [dict get $cells_before $cell]
            set now [dict get $cells_now $cell]
            regsub {_ASAP7_75t_(L|R|SL)$} [lindex $old 0] {} old_base
            if {[lrange $old 1 2] ne [lrange $now 1 2] || $old_base ne [base_master [$iterm getInst]]} {
                dict set changed $name "pin of $cell moved or resized"
                break
            }
        }
    }
    return $changed
}

# state before the ECO
set signatures {}
set pins_before {}
foreach net [signal_nets] {
    dict set signatures [$net getName] [wire_signature $net]
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [cell_state]
report_state before
report_check_types -max_slew -max_capacitance -violators

# fillers out, standing cells locked
remove_fillers
set standing {}
foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}

# Global routes of every net, for the timing repair: on a routed design it estimates the nets
# that it changes from them.
# ROUTE_ECO_KEEP_GUIDES=1: the route guides that the level's own global route left on each net
# are kept aside here, before this session's global routes replace them, and a changed net whose
# pins all stand where they stood is routed again inside its guides of before (see below).
set ::saved_guides {}
if {[info exists ::env(ROUTE_ECO_KEEP_GUIDES)] && $::env(ROUTE_ECO_KEEP_GUIDES)} {
    foreach net [signal_nets] {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isConnectedToTerm] [$guide isJumper]]
        }
        if {[llength $guides]} {
            dict set ::saved_guides [$net getName] $guides
        }
    }
    puts "route eco: guides of [dict size $::saved_guides] nets kept aside ([elapsed])"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# A level's own global-route settings (ROUTE_ECO_GRT_TCL, which defines route_eco_grt_setup and
# route_eco_grt_restore) are applied around both global routes here: the top's M7 over the tiles
# (flow/lib/top_eco_layers.tcl).
set ::grt_hook [expr {[info exists ::env(ROUTE_ECO_GRT_TCL)] && $::env(ROUTE_ECO_GRT_TCL) ne ""}]
if {$::grt_hook} {
    source $::env(ROUTE_ECO_GRT_TCL)
}
proc eco_global_route {} {
    if {$::grt_hook} {
        route_eco_grt_setup
    }
    # ROUTE_ECO_GRT_ARGS: more options of the global router, as "-resistance_aware"
    global_route -allow_congestion {*}[expr {[info exists ::env(ROUTE_ECO_GRT_ARGS)] ? $::env(ROUTE_ECO_GRT_ARGS) : ""}]
    if {$::grt_hook} {
        route_eco_grt_restore
    }
}
eco_global_route
report_state "global route"
set_dont_use $::env(DONT_USE_CELLS)

# The flow's SDC splits nets beyond 24 loads, which sign-off does not ask for. Here only slew
# and capacitance are repaired, because splitting every such net would reroute hundreds.
set_max_fanout 100000 [current_design]

# Design repair builds its buffer trees from Steiner trees, because the tree builder that works
# from global routes failed on tile-r8 (RSZ-0074 on a two-pin net). Unchanged nets keep
# sign-off's parasitics either way.
# ROUTE_ECO_DESIGN_REPAIR=0 leaves it out. On top-r10 it answered the tile inputs that sign-off
# does not flag (see slew_violators) with hundreds of buffers.
est::set_parasitics_src placement
if {![info exists ::env(ROUTE_ECO_DESIGN_REPAIR)] || $::env(ROUTE_ECO_DESIGN_REPAIR)} {
    set margin [expr {[info exists ::env(ROUTE_ECO_SLEW_MARGIN)] ? $::env(ROUTE_ECO_SLEW_MARGIN) : 5}]
    repair_design -slew_margin $margin -cap_margin $margin
    report_state "design repair"
}

# Nets still over the limit get a second driver for their far loads, placed at the centre of
# those loads (tile-r8: a BUFx10 SLVT driving 40 NOR2 inputs across 30 um). A net with fewer
# than four loads gets a repeater for all of them, halfway to their centre.
set buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_SL] 0]
set split {}
foreach pin [slew_violators] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne ""} {
        dict set split [get_full_name $net] $net
    }
}
# ROUTE_ECO_SLEW_SPLIT=0 leaves the split out, as ROUTE_ECO_TIMING_REPAIR=0 does the repair.
if {[info exists ::env(ROUTE_ECO_SLEW_SPLIT)] && !$::env(ROUTE_ECO_SLEW_SPLIT)} {
    puts "route eco: slew split left out, [dict size $split] nets over the limit"
    set split {}
}
dict for {name net} $split {
    # the top's planned crossings (flow/miq/bus_repeaters.tcl) are dont_touch
    if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
        puts "route eco: $name is dont_touch, left as it is"
        continue
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        puts "route eco: $name has [llength $driver] drivers, left as it is"
        continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $load $x $y]
    }
    if {![llength $loads]} {
        continue
    }
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] < 4 ? 0 : [llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $far {
        set sum_x [expr {$sum_x + [lindex $load 2]}]
        set sum_y [expr {$sum_y + [lindex $load 3]}]
    }
    set x [expr {$sum_x / double([llength $far])}]
    set y [expr {$sum_y / double([llength $far])}]
    if {[llength $loads] < 4} {
        set x [expr {($x + $dx) / 2.0}]
        set y [expr {($y + $dy) / 2.0}]
    }
    set x [expr {$x / $::dbu}]
    set y [expr {$y / $::dbu}]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [lmap load $far {lindex $load 1}] \
        -location [list $x $y] -buffer_name route_eco_split -net_name route_eco_split_net
    set far_net [get_nets -of_objects [lindex $far 0 1]]
    set buffer [get_cells -of_objects [get_pins -of_objects $far_net -filter "direction == output"]]
    puts [format "route eco: buffer %s (%s) on %s for the far %d of %d loads of %s at (%.2f, %.2f) um" \
        [get_full_name $buffer] [get_name $buffer_cell] [get_full_name $far_net] [llength $far] [llength $loads] \
        $name $x $y]
}
report_state "slew split"

# timing repair
set setup_margin [expr {[info exists ::env(ROUTE_ECO_SETUP_MARGIN)] ? $::env(ROUTE_ECO_SETUP_MARGIN) : 3}]
set hold_margin [expr {[info exists ::env(ROUTE_ECO_HOLD_MARGIN)] ? $::env(ROUTE_ECO_HOLD_MARGIN) : 3}]
# ROUTE_ECO_SETUP_MOVES narrows the resizer's moves, as in "vt_swap sizeup swap".
# On top-r10 the buffers that it placed on a bus into u_tile6 came out 40 ps late once routed.
set moves [expr {[info exists ::env(ROUTE_ECO_SETUP_MOVES)] ? [list -sequence [join $::env(ROUTE_ECO_SETUP_MOVES) ,]] : ""}]
# ROUTE_ECO_TIMING_REPAIR=0 leaves timing repair out, for an ECO whose own edits are to be judged
# alone (make top-clock-eco on the routed top before its ECOs).
if {![info exists ::env(ROUTE_ECO_TIMING_REPAIR)] || $::env(ROUTE_ECO_TIMING_REPAIR)} {
    repair_timing -setup -setup_margin $setup_margin {*}$moves
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    report_state "timing repair"
    # The repair estimates every net that it touches from placement, also a long crossing whose
    # wire stays: on top-r19's route ECO a resized load made bus_rep_net22631 (131 um) read 22.7 fF
    # of wire where sign-off's extraction gives 46.5 fF, and the repair's gain on that path was lost
    # once routed. ROUTE_ECO_SPEF_ROUNDS rounds read sign-off's parasitics again after the repair, so
    # that each net that keeps its pins (resized or swapped cells, whose wire the route keeps or
    # follows) is timed by its extracted wire again, and repair what then shows; nets with new or
    # lost pins keep their estimates.
    set rounds [expr {[info exists ::env(ROUTE_ECO_SPEF_ROUNDS)] ? $::env(ROUTE_ECO_SPEF_ROUNDS) : 0}]
    for {set round 1} {$round <= $rounds} {incr round} {
        read_eco_spef
        report_state "extracted parasitics read again, round $round"
        set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
        if {$setup_wns >= $setup_margin && $hold_wns >= $hold_margin} {
            break
        }
        repair_timing -setup -setup_margin $setup_margin {*}$moves
        repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
        report_state "timing repair, round $round"
    }
    if {$rounds > 0} {
        read_eco_spef
        report_state "timing repair, extracted parasitics read again"
    }
}
report_check_types -max_slew -max_capacitance -violators

# what changed in the netlist
set cells_after [cell_state]
set moved_cells {}
set swapped_cells {}
dict for {name state} $cells_after {
    set inst [$::block findInst $name]
    if {![dict exists $cells_before $name]} {
        puts "route eco: cell $name [lindex $state 0], new"
        $inst setPlacementStatus PLACED
        lappend moved_cells $name
        continue
    }
    set old [lindex [dict get $cells_before $name] 0]
    set new [lindex $state 0]
    if {$old eq $new} {
        continue
    }
    regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_base
    if {$old_base eq [base_master $inst]} {
        puts "route eco: cell $name $old to $new, threshold voltage"
        lappend swapped_cells $name
    } else {
        puts "route eco: cell $name $old to $new, resized"
        $inst setPlacementStatus PLACED
        lappend moved_cells $name
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        puts "route eco: cell $name [lindex $state 0], removed"
    }
}

if {[info exists ::env(ROUTE_ECO_REPAIR_ONLY)] && $::env(ROUTE_ECO_REPAIR_ONLY)} {
    set changed [changed_nets $pins_before $cells_before $cells_after]
    dict for {name reason} $changed {
        puts "route eco: net $name, $reason"
    }
    # the worst paths as the repair sees them (the changed nets by placement estimates), to be
    # set beside the same paths once routed
    report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
    puts "route eco: repair only, [dict size $changed] nets would be routed again before placement\
        and the wires over placed cells; nothing placed, routed or written ([elapsed])"
    exit 0
}

# new and resized cells into place, the rest stays locked
detailed_placement
check_placement
foreach inst $standing {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set cells_placed [cell_state]

set changed [changed_nets $pins_before $cells_before $cells_placed]

# A flavour swap by the resizer keeps footprint and pins, but the wires at the cell's pins can
# lose their hold on them: tile's clean run, place6129 BUFx2 LVT to SLVT, left both its nets open
# at sign-off (net650, net6128), while the threshold-voltage ECO's swaps by swapMaster left no net
# open. Its nets are routed again.
foreach name $swapped_cells {
    foreach iterm [[$::block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {![dict exists $changed [$net getName]]} {
            dict set changed [$net getName] "at $name, swapped in flavour by repair"
        }
    }
}

# Nets that the detailed router's report names in a violation are routed again too.
if {[info exists ::env(ROUTE_ECO_DRC)] && $::env(ROUTE_ECO_DRC) ne ""} {
    set handle [open $::env(ROUTE_ECO_DRC)]
    set report [read $handle]
    close $handle
    set named 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set name [string map {\\ ""} $name]
            set net [$::block findNet $name]
        }
        if {$net eq "NULL"} {
            error "route eco: $::env(ROUTE_ECO_DRC) names net $name, which the database does not hold"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $changed $name]} {
            dict set changed $name "in a router violation"
            incr named
        }
    }
    puts "route eco: $named nets from the router's violations in $::env(ROUTE_ECO_DRC)"
}
dict for {name reason} $changed {
    puts "route eco: net $name, $reason, routed again"
}
puts "route eco: [dict size $changed] nets to route again ([elapsed])"

# With no net to route again the level goes on with its swaps alone, filled again.
if {![dict size $changed]} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    puts "route eco: no net to route again, the database is written with the swaps above alone"
    exit 0
}

# The shapes of a wire: segments and vias from the path iterator, which hides the patches
# (RECT), and the patches from a decoder pass at their offsets from the last point
set ::path [odb::dbWirePath]
set ::path_shape [odb::dbWirePathShape]
set ::decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
    set shapes {}
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $::path]} {
        while {[$walker getNextShape $::path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $::path_shape]
            set rect [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            } else {
                lappend shapes [list wire [$shape getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    rename $walker ""
    $::decoder begin $wire
    set x 0
    set y 0
    while {[set opcode [$::decoder next]] != 12} {
        if {$opcode == 4 || $opcode == 5} {
            lassign [$::decoder getPoint] x y
        } elseif {$opcode == 8} {
            set index [$::decoder getJunctionId]
            lappend shapes [list wire [$::decoder getLayer] [expr {$x + [$wire getData $index]}] \
                [expr {$y + [$wire getData [expr {$index + 1}]]}] [expr {$x + [$wire getData [expr {$index + 2}]]}] \
                [expr {$y + [$wire getData [expr {$index + 3}]]}]]
        }
    }
    return $shapes
}

proc overlaps {box x_min y_min x_max y_max} {
    lassign $box x1 y1 x2 y2
    return [expr {$x_max > $x1 && $x_min < $x2 && $y_max > $y1 && $y_min < $y2}]
}

# Length by layer of a net's wire (routing levels) or of its guides, in um
proc wire_levels {shapes} {
    set levels {}
    foreach shape $shapes {
        lassign $shape kind object x1 y1 x2 y2
        if {$kind eq "via"} continue
        dict incr levels [$object getRoutingLevel] [expr {max($x2 - $x1, $y2 - $y1)}]
    }
    return $levels
}
proc guide_levels {net} {
    set levels {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr levels [[$guide getLayer] getRoutingLevel] [expr {max([$box dx], [$box dy])}]
    }
    return $levels
}
# the share of a net's length on M5 and above, and its length in um
proc upper_share {levels} {
    set all 0
    set upper 0
    dict for {level length} $levels {
        incr all $length
        if {$level >= 5} {
            incr upper $length
        }
    }
    return [list [expr {$all ? 100.0 * $upper / $all : 0.0}] [expr {$all / double($::dbu)}]]
}
set ::old_levels {}
dict for {name reason} $changed {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
        dict set ::old_levels $name [wire_levels [wire_shapes $wire]]
    }
}

# Changed nets lose their wires. Every other signal net parks its wire off the net and stands in
# as a special net, so the global router leaves it alone and the detailed router takes its
# shapes as fixed. Each gets its own wire back after routing, so its wiring stays exactly as it
# was. Left as regular routed nets, they had the detailed router read every net's guides and
# work over the whole level (tile-r8: all 325,262 guides, stopped unfinished).
foreach name [dict keys $changed] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set standins {}
set parked {}
foreach net [signal_nets] {
    if {[dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        dict set parked [$net getName] $wire
    }
    # The guides go too: the detailed router reads them for special nets as well and stops on
    # guides that reach no pin it may access (DRT-0218).
    $net clearGuides
    $net setSpecial
    dict set standins [$net getName] $net
}

# A standing wire on M1 or M2 over a cell that was placed or resized would block that cell's
# pins (tile-r8: an M2 wire over the new buffer left a short that the router could not mend),
# so such nets are routed again as well.
set placed_boxes {}
foreach name $moved_cells {
    set box [[$::block findInst $name] getBBox]
    lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {name wire} $parked {
    foreach shape [wire_shapes $wire] {
        lassign $shape kind object x1 y1 x2 y2
        set level [expr {$kind eq "via" ? [[$object getBottomLayer] getRoutingLevel] : [$object getRoutingLevel]}]
        if {$level < 1 || $level > 2} {
            continue
        }
        set hit [lsearch -exact [lmap box $placed_boxes {overlaps $box $x1 $y1 $x2 $y2}] 1]
        if {$hit >= 0} {
            set net [dict get $standins $name]
            $net clearSpecial
            dict set ::old_levels $name [wire_levels [wire_shapes $wire]]
            odb::dbWire_destroy $wire
            dict unset parked $name
            dict unset standins $name
            dict set changed $name "wire over [lindex $moved_cells $hit]"
            puts "route eco: net $name, wire over [lindex $moved_cells $hit], routed again"
            break
        }
    }
}
puts "route eco: [dict size $changed] nets to route, [dict size $standins] stand in as special nets\
    ([elapsed])"

# A changed net that had guides and keeps its pins keeps its guides: the session's global route
# put such nets on other layers than the level's own had (top-r19's ECO trial: 16 of 85 changed
# nets over 40 um, as bus_rep_net23806, 108.9 um, 84% on M5 and above in its wire, none in its new
# guides). Where a pin's cell moved or changed footprint, the session's global route adds its
# guides within ROUTE_ECO_PIN_REACH um (default 5) of that cell, so that the router reaches the pin
# from the old route. Other nets take the session's global route.
set ::keep_guides {}
set ::pin_patches {}
set pin_reach [expr {round(([info exists ::env(ROUTE_ECO_PIN_REACH)] ? $::env(ROUTE_ECO_PIN_REACH) : 5.0) * $::dbu)}]
if {[dict size $::saved_guides]} {
    set patched 0
    dict for {name reason} $changed {
        if {![dict exists $::saved_guides $name]} {
            continue
        }
        set net [$::block findNet $name]
        set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
        # A net that lost or gained a pin takes the session's global route: its old guides reach
        # pins that it no longer has (a trial: DRT-0218, guide not connected, on five such nets).
        if {$before ne [net_pins $net]} {
            continue
        }
        set boxes {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [$inst getName]
            set pin "$cell/[[$iterm getMTerm] getName]"
            set moved [expr {[lsearch -exact $before $pin] < 0 || ![dict exists $cells_before $cell]}]
            if {!$moved} {
                set old [dict get $cells_before $cell]
                set now [dict get $cells_placed $cell]
                regsub {_ASAP7_75t_(L|R|SL)$} [lindex $old 0] {} old_base
                set moved [expr {[lrange $old 1 2] ne [lrange $now 1 2] || $old_base ne [base_master $inst]}]
            }
            if {$moved} {
                set box [$inst getBBox]
                lappend boxes [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
                                    [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
            }
        }
        dict set ::keep_guides $name [dict get $::saved_guides $name]
        if {[llength $boxes]} {
            dict set ::pin_patches $name $boxes
            incr patched
        }
    }
    puts "route eco: [dict size $::keep_guides] of [dict size $changed] changed nets keep their guides of before,\
        $patched of them with the global route's guides within [expr {$pin_reach / double($::dbu)}] um of a new or moved pin"
}

# The detailed router sees the standing wires only in a window around the changed nets' pins
# (and the kept guides), which keeps its workers elsewhere empty.
set window_margin [expr {round(([info exists ::env(ROUTE_ECO_WINDOW)] ? $::env(ROUTE_ECO_WINDOW) : 10.0) * $::dbu)}]
set box {}
dict for {name guides} $::keep_guides {
    foreach guide $guides {
        lassign $guide layer via_layer x1 y1 x2 y2
        if {$box eq ""} {
            set box [list $x1 $y1 $x2 $y2]
        }
        set box [list [expr {min([lindex $box 0], $x1)}] [expr {min([lindex $box 1], $y1)}] \
                     [expr {max([lindex $box 2], $x2)}] [expr {max([lindex $box 3], $y2)}]]
    }
}
dict for {name reason} $changed {
    set net [$::block findNet $name]
    set rects [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
    foreach bterm [$net getBTerms] {
        lappend rects [$bterm getBBox]
    }
    foreach rect $rects {
        set edges [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$box eq ""} {
            set box $edges
        }
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                     [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
}
set die [$::block getDieArea]
lassign $box x1 y1 x2 y2
set ::window [list [expr {max([$die xMin], $x1 - $window_margin)}] [expr {max([$die yMin], $y1 - $window_margin)}] \
                  [expr {min([$die xMax], $x2 + $window_margin)}] [expr {min([$die yMax], $y2 + $window_margin)}]]
puts [format "route eco: window (%.2f, %.2f) to (%.2f, %.2f) um" {*}[lmap edge $::window {expr {$edge / double($::dbu)}}]]

set fixed_shapes 0
dict for {name wire} $parked {
    set swire ""
    foreach shape [wire_shapes $wire] {
        lassign $shape kind object x1 y1 x2 y2
        if {![overlaps $::window $x1 $y1 $x2 $y2]} {
            continue
        }
        if {$swire eq ""} {
            set swire [odb::dbSWire_create [dict get $standins $name] ROUTED]
        }
        if {$kind eq "via"} {
            set via_box [$object getBBox]
            odb::dbSBox_create $swire $object [expr {$x1 - [$via_box xMin]}] [expr {$y1 - [$via_box yMin]}] STRIPE
        } else {
            odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 STRIPE
        }
        incr fixed_shapes
    }
}
puts "route eco: $fixed_shapes standing shapes fixed in the window ([elapsed])"

# global routes of the changed nets alone, which must stay inside the window
eco_global_route
dict for {name guides} $::keep_guides {
    set net [$::block findNet $name]
    # the session's guides near a new or moved pin, clipped to its reach
    if {[dict exists $::pin_patches $name]} {
        foreach guide [$net getGuides] {
            set rect [$guide getBox]
            foreach reach [dict get $::pin_patches $name] {
                lassign $reach rx1 ry1 rx2 ry2
                set x1 [expr {max([$rect xMin], $rx1)}]
                set y1 [expr {max([$rect yMin], $ry1)}]
                set x2 [expr {min([$rect xMax], $rx2)}]
                set y2 [expr {min([$rect yMax], $ry2)}]
                if {$x1 < $x2 && $y1 < $y2} {
                    lappend guides [list [$guide getLayer] [$guide getViaLayer] $x1 $y1 $x2 $y2 \
                        [$guide isConnectedToTerm] [$guide isJumper]]
                }
            }
        }
    }
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via_layer x1 y1 x2 y2 to_term jumper
        set rect [odb::Rect]
        $rect init $x1 $y1 $x2 $y2
        set made [odb::dbGuide_create $net $layer $via_layer $rect 0]
        if {$to_term} {
            $made setIsConnectedToTerm 1
        }
        if {$jumper} {
            $made setIsJumper 1
        }
    }
}
dict for {name reason} $changed {
    foreach guide [[$::block findNet $name] getGuides] {
        set rect [$guide getBox]
        lassign $::window x1 y1 x2 y2
        if {[$rect xMin] < $x1 || [$rect yMin] < $y1 || [$rect xMax] > $x2 || [$rect yMax] > $y2} {
            error "route eco: a guide of $name leaves the window, widen ROUTE_ECO_WINDOW"
        }
    }
}

# Each changed net over 40 um that had a wire before: its share on M5 and above then, and in its
# new guides (top-r19's route ECO put 20 nets that had crossed the tiles on M7 onto M2 to M4).
set dropped 0
set long 0
dict for {name levels} $::old_levels {
    lassign [upper_share $levels] old_share length
    if {$length < 40} continue
    incr long
    lassign [upper_share [guide_levels [$::block findNet $name]]] new_share
    puts [format "route eco guides: %s %.1f um, %.0f%% on M5 and above before, %.0f%% in its guides, %s" \
        $name $length $old_share $new_share [dict get $changed $name]]
    if {$old_share >= 50 && $new_share < 50} {
        incr dropped
    }
}
puts "route eco guides: $dropped of $long changed nets over 40 um left M5 and above for lower layers"
if {[info exists ::env(ROUTE_ECO_GRT_ONLY)] && $::env(ROUTE_ECO_GRT_ONLY)} {
    puts "route eco: global route only, nothing detail-routed or written ([elapsed])"
    exit 0
}

# The access points that the router stored with the routed design and those of the new cells
# would form a mixed catalog, on which the router crashes when it writes back
# (dbITerm::setAccessPoint), so all are cleared and found again for the changed nets' pins.
set masters {}
foreach inst [$::block getInsts] {
    $inst setPinAccessIdx -1
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            for {set index 0} {$index < 16} {incr index} {
                $mpin clearPinAccess $index
            }
        }
    }
}
foreach point [$::block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
}

set route_start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/6_route_eco_drc.rpt -verbose 1 \
    {*}[expr {[info exists ::env(ROUTE_ECO_DRT_ARGS)] ? $::env(ROUTE_ECO_DRT_ARGS) : ""}]
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

# The router's own count, from the last pass's report
set violations 0
if {[file exists $::env(REPORTS_DIR)/6_route_eco_drc.rpt]} {
    set handle [open $::env(REPORTS_DIR)/6_route_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts [format "route eco: detailed route of %d nets in %.1f min, %d violations" [dict size $changed] $route_minutes $violations]

# standing nets back as they were
dict for {name net} $standins {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[dict exists $parked [$net getName]]} {
        [dict get $parked [$net getName]] attach $net
    }
}

# Every net outside the changed set must have exactly its wire of before, and every changed net
# a new one that stays inside the window.
set rewired 0
set disturbed 0
set unrouted 0
foreach net [signal_nets] {
    set name [$net getName]
    set before [expr {[dict exists $signatures $name] ? [dict get $signatures $name] : "new"}]
    set now [wire_signature $net]
    if {[dict exists $changed $name]} {
        if {$now eq "none" && [llength [net_pins $net]] > 1} {
            puts "route eco: changed net $name is not routed"
            incr unrouted
        }
        if {$now ne $before} {
            incr rewired
        }
    } elseif {$now ne $before} {
        puts "route eco: standing net $name has a different wire"
        incr disturbed
    }
}
set outside 0
dict for {name reason} $changed {
    set wire [[$::block findNet $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [wire_shapes $wire] {
        lassign $shape kind object x1 y1 x2 y2
        lassign $::window left bottom right top
        if {$x1 < $left || $y1 < $bottom || $x2 > $right || $y2 > $top} {
            incr outside
        }
    }
}
puts "route eco: $rewired nets with new wires, $disturbed standing nets disturbed, $unrouted changed nets unrouted,\
    $outside new shapes outside the window ([elapsed])"
if {$disturbed || $unrouted || $outside} {
    error "route eco: the routing did not keep to the changed nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The ECO's own check: its parasitics extracted, slew and timing of the changed nets at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_route_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_route_eco.spef
}
report_state after
report_check_types -max_slew -max_capacitance -violators
puts "route eco: [llength [slew_violators]] pins over their slew limit"

# report_slews prints names with their brackets escaped, so pins are matched without the
# backslashes
set load_nets {}
dict for {name reason} $changed {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            continue
        }
        dict set load_nets [string map {\\ ""} [get_full_name $pin]] [list $name $pin]
    }
}
set worst {}
foreach corner $::env(CORNERS) {
    set file [file join $::env(REPORTS_DIR) 6_route_eco_slew_$corner.rpt]
    sta::redirect_file_begin $file
    dict for {pin_name item} $load_nets {
        report_slews -scenes $corner [lindex $item 1]
    }
    sta::redirect_file_end
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+) \^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $line -> pin rise fall]} {
            set pin [string map {\\ ""} $pin]
            if {![dict exists $load_nets $pin]} {
                continue
            }
            set key "$corner [lindex [dict get $load_nets $pin] 0]"
            set slew [expr {max($rise, $fall)}]
            if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slew $pin]
            }
        }
    }
    close $handle
}
dict for {key value} $worst {
    puts [format "route eco %s: worst load slew %.1f ps at %s" $key {*}$value]
}
puts "route eco: done ([elapsed])"
