# miq_tile: functional and scan shift modes (ps, fF)

# SIGNOFF_MODE selects func or shift. Without it (the flow) the functional
# clock is used and scan_en stays free, so shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clk_core
set period 1111.0
if {$mode eq "shift"} {
    set period 10000.0
}
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode
# scan_en is low in functional operation. In shift it is left free, so its tree to the SE pins
# and the clock gates' test enables is timed against the tester's budget below.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set data_inputs [get_ports {rst_n tile_id* wr_* ev_* req_in* scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
# Timing views are written without the clock driver, which the abstract
# would otherwise count into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# The flow's design repair splits every net beyond 24 loads. Placement-time estimates left
# broadcasts of 30 to 60 loads to the router, and in tile-r8 the far loads of one such net
# (40 NOR2 inputs over 30 um) came out at 326 ps of slew at FF against the 320 ps limit.
if {$mode eq "flow"} {
    set_max_fanout 24 [current_design]
}

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# pick crossing
set_input_delay {*}$outside -max [expr {0.55 * $period}] [get_ports req_in*]
set_input_delay {*}$outside -min 0 [get_ports req_in*]
set_output_delay {*}$outside -max [expr {0.80 * $period}] [get_ports req_out*]
set_output_delay {*}$outside -min 0 [get_ports req_out*]

# row writes from the north band
set_input_delay {*}$outside -max [expr {0.35 * $period}] [get_ports wr_*]
set_input_delay {*}$outside -min 0 [get_ports wr_*]

# events and reset from the center band
set broadcast [get_ports {rst_n ev_*}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# tile_id is tied to constants at the top and never switches after power-up, so it
# gets a nominal 1% and its paths into gnt_entry are still timed.
set_input_delay {*}$outside -max [expr {0.01 * $period}] [get_ports tile_id*]
set_input_delay {*}$outside -min 0 [get_ports tile_id*]

# grants to the south band
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports gnt_*]
set_output_delay {*}$outside -min 0 [get_ports gnt_*]

# occupancy to the north band
set_output_delay {*}$outside -max [expr {0.80 * $period}] [get_ports row_valid*]
set_output_delay {*}$outside -min 0 [get_ports row_valid*]

# scan
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
