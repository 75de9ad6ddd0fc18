# Shavano-MIQ top, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

set shift_period 10000

# clocks
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg -period $shift_period [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tester drives the two clocks apart, and no chain mixes the domains, so the functional
# crossings keep the bound they have in functional mode: a request and acknowledge through
# two-flop synchronizers with the data held, which needs its skew bounded to one period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Hold has no meaning between unrelated clocks; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Test mode bypasses the reset synchronizers. scan_en is left free, so that its trees to the SE
# pins and the clock gates' test enables are timed from the tester (below).
set_case_analysis 1 [get_ports scan_mode]
# Both resets stay released while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_cfg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The tiles' timing views give their input pins no slew limit, and top-r10 drove the events to
# u_tile6 with 536 ps at the pin (a BUFx24 over 89 fF of M7). The kit's 320 ps holds at every pin.
set_max_transition 320 [current_design]

# The tester's timing is 40% of the period on every port, from the mean clock arrival.
# A flat session with the tiles' netlists (scripts/flat_timing.tcl) names in ::flat_reference the
# register that the top's own session chose, since its mean would take in the tiles' registers.
if {[info exists ::flat_reference]} {
    set core [list -clock clk_core -reference_pin [get_pins [dict get $::flat_reference clk_core]]]
    set cfg [list -clock clk_cfg -reference_pin [get_pins [dict get $::flat_reference clk_cfg]]]
} else {
    set core [at_mean_arrival clk_core]
    set cfg [at_mean_arrival clk_cfg]
}
set tester [expr {0.4 * $shift_period}]

# scan chains; the last one is the register port's, on clk_cfg
set chains [llength [get_ports scan_in*]]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set cfg_scan_in [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set cfg_scan_out [get_ports "scan_out\[[expr {$chains - 1}]\]"]
set_input_delay {*}$core -max $tester [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $tester [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg -max $tester $cfg_scan_in
set_input_delay {*}$cfg -min 0 $cfg_scan_in
set_output_delay {*}$cfg -max $tester $cfg_scan_out
set_output_delay {*}$cfg -min 0 $cfg_scan_out

# scan_en switches between the last shift edge and the capture edge, and it reaches flops of
# both clocks, so it is timed from each.
set_input_delay {*}$core -max $tester [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$cfg -max $tester -add_delay [get_ports scan_en]
set_input_delay {*}$cfg -min 0 -add_delay [get_ports scan_en]

# functional ports, held still by the tester
set core_inputs [get_ports {disp_valid* disp_payload* disp_base_* disp_port* disp_pc* wake_* sta_* viol_* flush_*}]
set_input_delay {*}$core -max $tester $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $tester [get_ports {disp_ready iss_*}]
set_output_delay {*}$core -min 0 [get_ports {disp_ready iss_*}]
set_input_delay {*}$cfg -max $tester [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg -max $tester [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg -min 0 [get_ports {cfg_ack cfg_rdata*}]
