# Threshold-voltage ECO on a routed level (tile or top), against sign-off's parasitics in ECO_SPEF_DIR
#
# Cells of one function and size share their footprint and pins across LVT, RVT and SLVT, so a
# swap needs neither placement nor routing: the parasitics stay those that sign-off extracted.
# First, SLVT cells with setup slack to spare at SS go back to LVT, in batches that are undone if
# the worst setup slack gets worse by more than 0.5 ps or the total by more than 0.02 ps a cell,
# until the SLVT share is 31% (the
# specification allows 32%; timing repair in the flow swaps freely). Then each pass swaps to SLVT
# every cell on the worst failing setup paths at SS, and the cells that drive a pin over its slew
# limit (registers' clock pins at TT against 60 ps, data pins against the library's limit), while
# the share stays under 32%. Passes stop when nothing misses or nothing is left to swap. Swaps that
# break hold at FF are undone last first.
source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
load_design 6_final.odb eco_input.sdc
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) [dict get {slow SS fast FF typical TT} $corner].spef]
}

set block [ord::get_db_block]
set db [ord::get_db]

proc slvt_master {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} new]} {
        return ""
    }
    return [[ord::get_db] findMaster $new]
}

proc slvt_share {} {
    set all 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [$master getType] ne "CORE"} {
            continue
        }
        incr all
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / $all}]
}

proc report_state {label} {
    puts [format "eco %s: setup SS %.1f ps, hold FF %.1f ps, SLVT %.2f%%" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [slvt_share]]
}

# the instance behind a timing path point, if it is a cell (through the timer's own instance, as
# database names escape the brackets that the timer's names carry)
proc point_inst {pin} {
    if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} {
        return ""
    }
    return [sta::sta_to_db_inst $cell]
}

set ::block $block

proc flavour_master {master flavour} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavour" new] || $new eq $name} {
        return ""
    }
    set found [[ord::get_db] findMaster $new]
    return [expr {$found eq "NULL" ? "" : $found}]
}

proc eco_tns {} {
    return [sta::total_negative_slack_cmd max]
}

proc cell_count {} {
    set all 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [$master getType] ne "CORE"} {
            continue
        }
        incr all
    }
    return $all
}

# setup slack at the worst output of an instance
proc inst_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc recover_slvt {target_pct} {
    set all [cell_count]
    set goal [expr {int(floor($target_pct / 100.0 * $all))}]
    set slvt {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [$master getType] ne "CORE"} {
            continue
        }
        if {![string match *_ASAP7_75t_SL [$master getName]] || [flavour_master $master L] eq ""} {
            continue
        }
        lappend slvt [list [inst_slack $inst] $inst]
    }
    set excess [expr {[llength $slvt] - $goal}]
    puts "eco recover: [llength $slvt] SLVT cells of $all, [expr {max(0, $excess)}] to go back to LVT"
    if {$excess <= 0} {
        return
    }
    set slvt [lsort -real -decreasing -index 0 $slvt]
    set batch 1000
    set done 0
    set next 0
    while {$done < $excess && $next < [llength $slvt] && $batch >= 25} {
        set wns [sta::worst_slack_cmd max]
        set tns [eco_tns]
        set chunk [lrange $slvt $next [expr {$next + min($batch, $excess - $done) - 1}]]
        foreach item $chunk {
            set inst [lindex $item 1]
            $inst swapMaster [flavour_master [$inst getMaster] L]
        }
        # A swap changes input capacitance too, so paths near the swapped cells move by
        # fractions of a picosecond; a batch may cost 0.5 ps of worst slack and 0.02 ps of total
        # negative slack a cell (1,000 cells from r5's slack-rich end cost 8.6 ps).
        if {[sta::worst_slack_cmd max] < min(0.0, $wns) - 0.5e-12 || [eco_tns] < $tns - 0.02e-12 * [llength $chunk]
            || ([sta::worst_slack_cmd max] < 0 && $wns >= 0)} {
            puts [format "eco recover: batch of %d from slack %.1f ps undone (worst %.2f to %.2f ps, total %.1f to %.1f ps)" \
                [llength $chunk] [expr {1e12 * [lindex $chunk 0 0]}] [expr {1e12 * $wns}] \
                [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * $tns}] [expr {1e12 * [eco_tns]}]]
            foreach item $chunk {
                set inst [lindex $item 1]
                $inst swapMaster [flavour_master [$inst getMaster] SL]
            }
            set batch [expr {$batch / 2}]
            continue
        }
        incr done [llength $chunk]
        incr next [llength $chunk]
    }
    puts "eco recover: $done cells back to LVT"
}

# pins over their slew limit: the library's for data pins at any corner, and 60 ps for the
# registers' clock pins at TT, which is the limit of sign-off's clocks check
proc slew_violators {} {
    set file [file join $::env(RESULTS_DIR) eco_slew.rpt]
    report_check_types -max_slew -violators > $file
    set pins {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $handle
    set file [file join $::env(RESULTS_DIR) eco_clock_slew.rpt]
    sta::redirect_file_begin $file
    foreach pin [all_registers -clock_pins] {
        report_slews -scenes typical $pin
    }
    sta::redirect_file_end
    # names hold brackets, which get_pins would read as patterns
    set exact {}
    foreach pin $pins {
        lappend exact [string map {[ \\[ ] \\]} $pin]
    }
    set pins $exact
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+) \^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $line -> pin rise fall]} {
            if {max($rise, $fall) > 60.0} {
                lappend pins [string map {[ \\[ ] \\]} $pin]
            }
        }
    }
    close $handle
    return [lsort -unique $pins]
}

report_state before
set hold_before [sta::worst_slack_cmd min]
recover_slvt 31.0
report_state recovered
set slvt_limit [expr {int(floor(0.32 * [cell_count]))}]
set swapped {}
for {set pass 1} {$pass <= 20} {incr pass} {
    set candidates {}
    # setup at SS
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 300 \
                      -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [point_inst $pin]
            if {$inst ne "" && $inst ne "NULL"} {
                dict set candidates [$inst getName] $inst
            }
        }
    }
    # slew: the driver of every pin over its limit, clock pins against 60 ps at TT
    foreach pin [slew_violators] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [point_inst $driver]
            if {$inst ne "" && $inst ne "NULL"} {
                dict set candidates [$inst getName] $inst
            }
        }
    }
    set count 0
    set slvt_now [expr {int(round([slvt_share] / 100.0 * [cell_count]))}]
    dict for {name inst} $candidates {
        set new [slvt_master [$inst getMaster]]
        if {$new eq "" || $new eq "NULL"} {
            continue
        }
        if {$slvt_now >= $slvt_limit} {
            puts "eco: SLVT share at its limit"
            break
        }
        incr slvt_now
        lappend swapped [list $inst [$inst getMaster]]
        $inst swapMaster $new
        incr count
    }
    report_state "pass $pass ($count swaps)"
    if {$count == 0} {
        break
    }
}

# hold at FF: undo swaps in reverse order while hold misses, one at a time on the failing paths
set undone 0
while {[sta::worst_slack_cmd min] < min(0.0, $hold_before) && [llength $swapped]} {
    lassign [lindex $swapped end] inst master
    set swapped [lrange $swapped 0 end-1]
    $inst swapMaster $master
    incr undone
}
puts "eco: [llength $swapped] cells swapped to SLVT, $undone undone for hold"
report_state after
if {[slvt_share] > 32.0} {
    error "eco: SLVT share over 32%"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
