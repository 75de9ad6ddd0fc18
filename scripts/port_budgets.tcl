# Tile port budgets measured in the flat run (sourced by flat_timing.tcl in the functional mode)
#
# A budget counts from the mean clock arrival at the tile's registers (doc/timing_budgets.rst).
# The flat session measures it from the clock arrival at the reference register that the top's
# sign-off chose, which the top's tree balances to that mean. For each group of tile ports it
# gives, over all eight instances:
#   input:  the latest arrival at the first cell inside the tile, after the reference clock,
#           against the input delay of the tile's SDC (when the top delivers);
#   output: the latest arrival at the tile's driver of the pin, after the reference clock,
#           against the period less the output delay (by when the tile must deliver);
# and the worst setup slack through those pins, both over the 400 worst paths through each
# tile's pins of the group, one to an endpoint (so a later arrival on a path with more slack
# can be missed). A group with no pin, no arrival or no slack
# fails the check, since the table would then leave it out unseen.

proc port_budgets {period reference_clock_pin report} {
    set clock_arrival [get_property [get_pins $reference_clock_pin] arrival_max_rise]
    if {$clock_arrival eq "" || $clock_arrival eq "INF" || $clock_arrival eq "-INF"} {
        fail "no clock arrival at the reference register $reference_clock_pin"
    }
    # group, direction, the SDC's delay as a share of the period
    set groups {
        req_in in 0.55  wr_ in 0.35  ev_ in 0.40  rst_n in 0.40
        req_out out 0.80  gnt_ out 0.45  row_valid out 0.80
    }
    puts $report "group direction budget_ps measured_ps margin_ps worst_slack_ps at"
    foreach {group direction share} $groups {
        set budget [expr {$direction eq "in" ? $share * $period : (1.0 - $share) * $period}]
        set latest ""
        set latest_pin ""
        set worst ""
        set worst_pin ""
        foreach tile {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} {
            set ports [get_pins -quiet $tile/${group}*]
            if {![llength $ports]} {
                fail "port budgets: $tile has no pin $group*"
            }
            # The worst paths through the group's pins of this tile, one to an endpoint. On each,
            # the boundary is the first point inside the tile (an input) or the last one (an
            # output): the arrival there is when the signal crosses the pin.
            set paths [find_timing_paths -through $ports -path_delay max -group_path_count 400 \
                -endpoint_path_count 1]
            foreach path $paths {
                set slack [get_property $path slack]
                set inside ""
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    set is_inside [expr {[string first "$tile/" [get_full_name $pin]] == 0}]
                    if {$is_inside} {
                        set inside [list [get_full_name $pin] [get_property $point arrival]]
                        if {$direction eq "in"} break
                    } elseif {$direction eq "out" && $inside ne ""} {
                        break
                    }
                }
                if {$inside eq ""} continue
                lassign $inside name arrival
                if {$latest eq "" || $arrival > $latest} {
                    set latest $arrival
                    set latest_pin $name
                }
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_pin $name
                }
            }
        }
        if {$latest eq "" || $worst eq ""} {
            fail "port budgets: no timed path through the tiles' $group* pins"
        }
        set measured [expr {$latest - $clock_arrival}]
        puts $report [format "%s %s %.1f %.1f %.1f %.1f %s" $group $direction $budget $measured \
            [expr {$budget - $measured}] $worst $worst_pin]
    }
}
