# Abstract of the floorplan, for a top that starts before the block is routed. The floorplan holds
# the final outline, pins and grid, and its grid's vias already occupy M1 to M6, so the abstract
# obstructs the same layers as the routed block's.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_early.lef
