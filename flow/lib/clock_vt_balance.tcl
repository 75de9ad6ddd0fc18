# Port-register clock balance of the routed top by threshold voltage, against sign-off's
# parasitics at SS (ECO_SPEF_DIR), ahead of the route ECO
#
# Sign-off holds every register on a port path within 55.6 ps of the mean clock arrival over all
# registers. The tree step balances the leaves with placement parasitics
# (flow/miq/clock_balance.tcl), and a long clock wire can come out slower once routed. Here each
# port register more than CLOCK_VT_LATE ps after the mean (or CLOCK_VT_EARLY ps before it) moves
# the buffer nearest to it on its clock path whose registers all lie on the same side of the mean
# by at least CLOCK_VT_KEEP ps one threshold voltage faster (or slower), one level a round. Swaps
# keep the footprint and the wires, so the parasitics stay sign-off's. The route ECO that follows
# repairs hold and setup around the moved clocks.
source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
load_design 6_final.odb eco_input.sdc
read_spef [file join $::env(ECO_SPEF_DIR) SS.spef]
set block [ord::get_db_block]
set db [ord::get_db]

set late_limit [expr {[info exists ::env(CLOCK_VT_LATE)] ? $::env(CLOCK_VT_LATE) : 40.0}]
set early_limit [expr {[info exists ::env(CLOCK_VT_EARLY)] ? $::env(CLOCK_VT_EARLY) : 45.0}]
set keep [expr {[info exists ::env(CLOCK_VT_KEEP)] ? $::env(CLOCK_VT_KEEP) : 15.0}]
set rounds 4

proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match BUF* [$master getName]]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# clock tree of clk_core: parent buffer of each buffer and register, registers below each buffer
set parent {}
set registers {}
set queue [list [[$block findBTerm clk_core] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_buffer $inst]} {
            dict set parent [$inst getName] $driver
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend queue $out
            }
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            dict set parent $pin $driver
            lappend registers $pin
        }
    }
}
proc ancestors {pin} {
    set chain {}
    set node [dict get $::parent $pin]
    while {$node ne "" && [dict exists $::parent $node]} {
        lappend chain $node
        set node [dict get $::parent $node]
    }
    return $chain
}
set below {}
foreach pin $registers {
    foreach buffer [ancestors $pin] {
        dict lappend below $buffer $pin
    }
}

# Arrivals as sign-off gives them at its sinks, without the SDC's derates
foreach derate {-early -late} {
    foreach type {-cell_delay -net_delay} {
        set_timing_derate $derate 1.0 $type
    }
}

# registers on port paths, in the functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set ports {}
set inputs [lmap port [all_inputs] {expr {[string match clk_* [get_full_name $port]] ? [continue] : $port}}]
foreach path [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ports [[sta::sta_to_db_inst [[$path pin] instance]] getName] 1
}
foreach path [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ports [[sta::sta_to_db_inst [[[[$path path] start_path] pin] instance]] getName] 1
}
set port_pins [lmap pin $registers {expr {[dict exists $ports [file dirname $pin]] ? $pin : [continue]}}]
puts "clock vt balance: [llength $registers] registers, [llength $port_pins] on port paths"

proc arrivals {} {
    set times {}
    foreach pin $::registers {
        set value [get_property [get_pins $pin] arrival_max_rise]
        if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
            error "clock vt balance: no clock arrival at $pin"
        }
        dict set times $pin [expr {double($value)}]
    }
    return $times
}
proc mean {times} {
    return [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
}
proc report {label times} {
    set mean [mean $times]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $::port_pins {
        set off [expr {[dict get $times $pin] - $mean}]
        if {abs($off) > abs($worst)} {
            set worst $off
            set worst_pin $pin
        }
        if {$off > $::late_limit || $off < -$::early_limit} {
            incr over
        }
    }
    puts [format "clock vt balance: %s, mean %.1f ps, worst port register %+.1f ps at %s, %d beyond %+.0f/-%.0f ps" \
        $label $mean $worst $worst_pin $over $::late_limit $::early_limit]
    return $over
}

# one threshold voltage faster (+1) or slower (-1): R, L, SL
proc shifted_master {master step} {
    set order {R L SL}
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
        return ""
    }
    set index [expr {[lsearch $order $flavour] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set new [[ord::get_db] findMaster "$stem[lindex $order $index]"]
    return [expr {$new eq "NULL" ? "" : $new}]
}

set times [arrivals]
set over [report "before" $times]
set swaps 0
for {set round 1} {$round <= $rounds && $over} {incr round} {
    set mean [mean $times]
    set chosen {}
    foreach pin $port_pins {
        set off [expr {[dict get $times $pin] - $mean}]
        if {$off > $late_limit} {
            set step 1
        } elseif {$off < -$early_limit} {
            set step -1
        } else {
            continue
        }
        # the nearest buffer on the clock path that can still move and has every register below
        # it on this side of the mean by the keep margin
        foreach buffer [ancestors $pin] {
            set offsets [lmap other [dict get $below $buffer] {expr {$step * ([dict get $times $other] - $mean)}}]
            if {[tcl::mathfunc::min {*}$offsets] < $keep} {
                break
            }
            set master [[$block findInst $buffer] getMaster]
            if {[shifted_master $master $step] ne ""} {
                dict set chosen $buffer $step
                break
            }
        }
    }
    if {![dict size $chosen]} {
        puts "clock vt balance: round $round finds no buffer to move"
        break
    }
    dict for {buffer step} $chosen {
        set inst [$block findInst $buffer]
        set old [[$inst getMaster] getName]
        set new [shifted_master [$inst getMaster] $step]
        $inst swapMaster $new
        incr swaps
        puts "clock vt balance: round $round, $buffer $old to [$new getName] ([llength [dict get $below $buffer]] registers)"
    }
    set times [arrivals]
    set over [report "round $round" $times]
}
puts "clock vt balance: $swaps clock buffers swapped"
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
