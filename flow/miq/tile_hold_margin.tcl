# Hold margin on the tiles' outputs, for the flow's timing repair only
#
# The tile's Liberty view (write_timing_model) has one table an arc, taken from the latest path
# with the late derate, and the top reads it for hold as well. At FF flat timing of top-r8 with
# tile-r7 put the tile's row_valid outputs 55 ps earlier at the band's registers than the view did
# (u_tile5 to u_alloc.busy[60]: -24.4 ps flat, +31.1 ps at the top), and four endpoints missed
# hold. An early derate of 0.70 on the tiles' arcs brings that path's arrival to the flat one
# (267.4 ps), so the repair steps of the flow (after the tree and after global routing) see the
# tiles' outputs that early. Sign-off and flat timing read the SDC without it.
proc miq_tile_hold_margin {} {
    set tiles [get_cells -quiet -filter "ref_name == miq_tile" *]
    if {[llength $tiles] != 8} {
        error "tile hold margin: [llength $tiles] tile instances, not 8"
    }
    set_timing_derate -early 0.70 -cell_delay $tiles
    puts "tile hold margin: early cell derate 0.70 on [llength $tiles] tiles"
}
