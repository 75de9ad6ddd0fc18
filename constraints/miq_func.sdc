# Shavano-MIQ top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

set core_period 1111
set cfg_period 10000

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk_cfg is asynchronous to clk_core. The register port streams its values to the core by a
# request and acknowledge through two-flop synchronizers, and the data is held stable while the
# request is high, so each direction only needs its skew bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Hold has no meaning between unrelated clocks; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Scan is held off in sign-off. The flow leaves scan_en and scan_mode free so that repair also
# sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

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

# Budgets count from the mean clock arrival at the top's registers.
# A flat session with the tiles' netlists (scripts/flat_timing.tcl) names in ::flat_reference the
# register that the top's own session chose, since its mean would take in the tiles' registers.
if {[info exists ::flat_reference]} {
    set core [list -clock clk_core -reference_pin [get_pins [dict get $::flat_reference clk_core]]]
    set cfg [list -clock clk_cfg -reference_pin [get_pins [dict get $::flat_reference clk_cfg]]]
} else {
    set core [at_mean_arrival clk_core]
    set cfg [at_mean_arrival clk_cfg]
}

# dispatch
set_input_delay {*}$core -max 400 [get_ports {disp_valid* disp_payload* disp_base_* disp_port* disp_pc*}]
set_input_delay {*}$core -min 0 [get_ports {disp_valid* disp_payload* disp_base_* disp_port* disp_pc*}]
set_output_delay {*}$core -max 400 [get_ports disp_ready]
set_output_delay {*}$core -min 0 [get_ports disp_ready]

# wakeup
set_input_delay {*}$core -max 580 [get_ports wake_*]
set_input_delay {*}$core -min 0 [get_ports wake_*]

# store address and violation
set_input_delay {*}$core -max 500 [get_ports {sta_* viol_*}]
set_input_delay {*}$core -min 0 [get_ports {sta_* viol_*}]

# flush
set_input_delay {*}$core -max 560 [get_ports flush_*]
set_input_delay {*}$core -min 0 [get_ports flush_*]

# issue
set_output_delay {*}$core -max 450 [get_ports iss_*]
set_output_delay {*}$core -min 0 [get_ports iss_*]

# register port
set_input_delay {*}$cfg -max [expr {0.4 * $cfg_period}] [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg -max [expr {0.4 * $cfg_period}] [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg -min 0 [get_ports {cfg_ack cfg_rdata*}]

# scan, idle in this mode; the last chain is the register port's, on clk_cfg
set chains [llength [get_ports scan_in*]]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set cfg_scan_in [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set cfg_scan_out [get_ports "scan_out\[[expr {$chains - 1}]\]"]
# In the flow scan_en and scan_mode stay free for hold repair, and their setup is timed at this
# mode's period, which they never switch at. Their enable trees reach some 24,000 flops, and at
# 20% of the period the flow's repair spent itself on their SE pins (top-r9: the worst of 294
# setup misses at global route, and all five left after repair, were SE pins and the tiles'
# scan_en). The flow therefore gives them no external delay. Sign-off holds both at 0 here, and
# the shift SDC times scan_en at 10 ns with the tester's budget.
set scan_controls [get_ports {scan_en scan_mode}]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core -max [expr {0.2 * $core_period}] $scan_controls
} else {
  set_input_delay {*}$core -max 0 $scan_controls
}
set_input_delay {*}$core -max [expr {0.2 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports [concat $core_scan_in scan_en scan_mode]]
# The register port's chain flops are on clk_cfg, so the flow also repairs hold from that clock.
# Setup from it is left to the shift SDC, where it has a whole period.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$cfg -min 0 -add_delay $scan_controls
}
set_output_delay {*}$core -max [expr {0.2 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg -max [expr {0.2 * $cfg_period}] $cfg_scan_in
set_input_delay {*}$cfg -min 0 $cfg_scan_in
set_output_delay {*}$cfg -max [expr {0.2 * $cfg_period}] $cfg_scan_out
set_output_delay {*}$cfg -min 0 $cfg_scan_out

# resets
# Both are asserted asynchronously and released through a synchronizer in their own domain, so
# each gets a bound of one period of its clock and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]
