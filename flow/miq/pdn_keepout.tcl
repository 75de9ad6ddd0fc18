# Straps through the thermal keep-out
#
# The keep-out takes no cells, signal routing or bumps, and M8 and M9 cross it. The bump under it
# is left out, so its VDD current comes along the straps from the four nearest VDD bumps. Earlier
# runs widened the VDD straps through it by 1 um; the deck limits M9 to 4 um (M9.W.5 as the deck
# draws it: what survives two 1 um shrinks), which the 4 um straps already reach, and the 2 um gap
# to the VSS straps leaves no room for a parallel strap 1 um from both (M9.S.8). M8 is packed the
# same way (2 um straps, 1 um gaps). The straps therefore keep their width, and this hook only
# holds the grid to the requirement: both nets cross the keep-out on M8 and on M9.
source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get [miq_geometry] keepout] x0 y0 x1 y1
set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]

foreach net {VDD VSS} {
  foreach layer {M8 M9} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set crossing 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $tech_layer} continue
        lassign $box bx0 by0 bx1 by1
        if {[$wire xMax] <= $bx0 || [$wire xMin] >= $bx1 || [$wire yMax] <= $by0 || [$wire yMin] >= $by1} continue
        # a strap crosses when it spans the keep-out in its own direction
        if {([$wire xMin] <= $bx0 && [$wire xMax] >= $bx1) || ([$wire yMin] <= $by0 && [$wire yMax] >= $by1)} {
          incr crossing
        }
      }
    }
    if {!$crossing} { error "keep-out: no $layer $net strap crosses it" }
    puts "keep-out: $crossing $layer $net straps cross it"
  }
}
