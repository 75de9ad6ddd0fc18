# Slew ECO on a routed level: a second driver for nets whose pins stay over the slew limit once
# the threshold-voltage ECO has made their driver SLVT (tile-r8: one BUFx10 SLVT driving 40 NOR2
# inputs across 30 um, 326 ps at FF against 320). The loads of each such net are split by their
# distance from the driver; the far half gets a buffer at its centre. Only the new buffers move
# into place, and only the split nets are routed again. Reads sign-off's parasitics of the level
# from ECO_SPEF_DIR and writes 6_1_fill.odb of the variant.
source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
load_design 6_final.odb eco_input.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) [dict get {slow SS fast FF typical TT} $corner].spef]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell [get_lib_cells -quiet */BUFx6f_ASAP7_75t_SL]
if {[llength $cell] < 1} { error "slew split: no BUFx6f_ASAP7_75t_SL" }
set cell [lindex $cell 0]

# nets with a data pin over its limit at any corner
sta::with_output_to_variable report { report_check_types -max_slew -violators }
set nets {}
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]]
    if {$net ne ""} { dict set nets [get_full_name $net] $net }
  }
}
puts "slew split: [dict size $nets] nets with pins over their limit"
if {![dict size $nets]} {
  # nothing to mend: the variant is the database as it came
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit 0
}

# fill first (a locked filler stays), then every standing cell locked
remove_fillers
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set touched {}
set serial 0
dict for {name net} $nets {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { error "slew split: $name has [llength $driver] drivers" }
  set dinst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  lassign [$dinst getLocation] dx dy
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $pin $x $y]
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set sx 0; set sy 0
  foreach load $far { set sx [expr {$sx + [lindex $load 2]}]; set sy [expr {$sy + [lindex $load 3]}] }
  set cx [expr {$sx / double([llength $far]) / $dbu}]
  set cy [expr {$sy / double([llength $far]) / $dbu}]
  incr serial
  insert_buffer -buffer_cell $cell -net $net -load_pins [lmap load $far { lindex $load 1 }] \
    -location [list $cx $cy] -buffer_name slew_split_$serial -net_name slew_split_net_$serial
  puts [format "slew split: %s, %d loads, the far %d on slew_split_%d at (%.2f, %.2f) um" \
    $name [llength $loads] [llength $far] $serial $cx $cy]
  dict set touched $name 1
  dict set touched slew_split_net_$serial 1
}

detailed_placement
foreach inst $standing {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_split_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
