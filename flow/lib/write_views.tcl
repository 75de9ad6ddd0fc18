# Abstract LEF and the Liberty view of one corner (CORNERS holds exactly one)
source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
    error "views are written one corner a session, not for $view_corner"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# VIEWS_STAGE names an earlier stage for early timing views (placement parasitics), written
# beside the final ones with the stage in their names; write_early_lef.tcl gives their abstract.
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
    if {[file exists $::env(RESULTS_DIR)/6_final.spef]} {
        read_spef $::env(RESULTS_DIR)/6_final.spef
    } else {
        error "no 6_final.spef"
    }
    set suffix ""
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set suffix "_$stage"
}

# The block's own SDC, without the clock's driving cell, which the model
# would otherwise count into every arc.
set ::env(TIMING_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner \
    $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner$suffix.lib
if {$stage eq "6_final"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
