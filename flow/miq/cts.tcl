# Clock tree of the top

# The tree serves the band registers and the eight tile clock pins. The tiles' views carry their
# own tree's delay, so the builder hangs the tile pins on a macro tree balanced against it, two
# tiles a cluster as they face each band.
set_cts_config -macro_clustering_size 2 -macro_clustering_max_diameter 150

# Register leaves of at most 12 sinks within 30 um. With the builder's own choice (30 sinks within
# 50 um) the registers on port paths arrived from 352 to 525 ps at SS, against a mean of 434 and
# the 5% of the period (55.6 ps) that sign-off allows around it. These leaves gave 393 to 499 ps
# around 441; smaller ones (8 within 20 um) and buffers every 30 um on the trunk spread wider.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 12 -sink_clustering_max_diameter 30 -buf_list $::env(CTS_BUF_LIST)]
# CTS_EXTRA_ARGS adds flags for a trial run
if {[info exists ::env(CTS_EXTRA_ARGS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(CTS_EXTRA_ARGS)
}
