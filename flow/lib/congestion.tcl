# Global route of a placed stage for its congestion: usage per layer, the overflow boxes and the
# route guides, without changing the stage's database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE_SDC)

source $::env(FASTROUTE_TCL)
# the level's own global-route settings, as the flow's global route stage applies them
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : 10}]
global_route -allow_congestion -verbose -congestion_iterations $iterations \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(STAGE).rpt \
    -guide_file $::env(RESULTS_DIR)/congestion_$::env(STAGE).guide
