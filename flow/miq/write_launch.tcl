# Launch registers of the row-write bundle set in the center band (sourced by event_fence.tcl, in
# PRE_GLOBAL_PLACE_SKIP_IO_TCL, before the first placement)
#
# Each bit of the row-write bundle goes to the same pin of all eight tiles, whose pin edges face
# the north band (T0, T1), the center band (T2 to T5) and the south band (T6, T7), so a launch
# register in the center band reaches every tile over one crossing at most, and one at the
# midpoint of its pins' x span is at most 64 um from either column. Left to timing-driven
# placement, run top-r13 put the 40 wr_tag registers at the center band's east end (x 243 to
# 254 um), drawn by the wakeup compare of the captured tags beside the event registers there, so
# that wr_tag[7] reached u_tile0's pin at x = 28 um over 203 um of band and a crossing: -47.8 ps
# at the tree and -56.5 ps at global route into u_tile0 and u_tile6, with 786 ps to spare at the
# registers' D inputs. The four wr_valid registers stood in the north band, two crossings from T6
# and T7 (-33.6 ps at the tree, 154 ps to spare at D; runs/top-r14.rst).
#
# So the wr_tag registers are set on the rows nearest the band's middle and the wr_valid ones on
# the rows nearest its north edge, each at the midpoint of its tile pins' x span, on the nearest
# free site, and fixed (FIRM). The other registers of the bundle keep their placement: their
# slack at the tiles is positive, and moving the 192 payload registers would add that many wires
# over the north tiles.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [miq_geometry]
lassign [dict get $geometry bands center] center_low center_high

# MIQ_WRITE_LAUNCH = 0 leaves the registers free
if {[info exists ::env(MIQ_WRITE_LAUNCH)] && !$::env(MIQ_WRITE_LAUNCH)} {
  puts "row-write launch registers: left free"
  return
}

# the row height, from any row of the core
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

# name pattern of the registers, and the height at which they are set
set groups [list \
  {u_alloc.wr_tag\\\[*_DFF*} [expr {($center_low + $center_high) / 2.0}] \
  {u_alloc.wr_valid\\\[*_DFF*} [expr {$center_high - 1.0}]]

# The tile pins that a register drives, through buffers and inverters of one input
proc miq_launch_pins {inst} {
  set pins {}
  set frontier {}
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { lappend frontier [$it getNet] }
  }
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set load [$it getInst]
        set master [$load getMaster]
        if {[$master getName] eq "miq_tile"} {
          lappend pins $it
          continue
        }
        if {[$master isSequential]} continue
        set inputs 0
        set outs {}
        foreach lt [$load getITerms] {
          if {[$lt isInputSignal]} { incr inputs }
          if {[$lt isOutputSignal] && [$lt getNet] ne "NULL"} { lappend outs [$lt getNet] }
        }
        if {$inputs == 1} { lappend next {*}$outs }
      }
    }
    set frontier $next
  }
  return $pins
}

# Occupied spans of the rows in the center band, by the row's lower edge: taps, the event
# registers and anything else already placed
set busy [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend busy $y [list [$box xMin] [$box xMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < $center_low || $y > $center_high} continue
  lappend rows $row
}

# The free site nearest (x, y) in um, for a cell of the given width in database units, as
# {row x0 cost} or {}
proc miq_nearest_site {rows busy width x y dbu} {
  set best {}
  set best_cost 1e9
  foreach row $rows {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    if {$dy >= $best_cost} continue
    set site [[$row getSite] getWidth]
    set spans [expr {[dict exists $busy [$box yMin]] ? [dict get $busy [$box yMin]] : {}}]
    set want [expr {round($x * $dbu - $width / 2.0)}]
    set want [expr {[$box xMin] + (($want - [$box xMin]) / $site) * $site}]
    # step outwards from the wanted site, up to the cost found so far
    set steps [expr {int(($best_cost - $dy) * $dbu / $site) + 1}]
    for {set k 0} {$k <= $steps} {incr k} {
      foreach x0 [expr {$k ? [list [expr {$want - $k * $site}] [expr {$want + $k * $site}]] : [list $want]}] {
        set x1 [expr {$x0 + $width}]
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
        set clash 0
        foreach span $spans {
          if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { set clash 1; break }
        }
        if {$clash} continue
        set cost [expr {$dy + abs($x0 + $width / 2.0 - $x * $dbu) / $dbu}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row $x0 $cost]
        }
      }
      if {[llength $best] && [lindex $best 0] eq $row} break
    }
  }
  return $best
}

foreach {pattern height} $groups {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend members $inst }
  }
  if {![llength $members]} {
    error "row-write launch registers: none matches $pattern"
  }
  set far 0.0
  foreach inst $members {
    set pins [miq_launch_pins $inst]
    if {[llength $pins] != 8} {
      error "row-write launch registers: [$inst getName] reaches [llength $pins] tile pins, not 8"
    }
    set xs [lmap it $pins {
      set box [$it getBBox]
      expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}
    }]
    set xs [lsort -real $xs]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set width [[$inst getMaster] getWidth]
    set spot [miq_nearest_site $rows $busy $width $x $height $dbu]
    if {![llength $spot]} {
      error "row-write launch registers: no free site for [$inst getName]"
    }
    lassign $spot row x0 cost
    set y0 [lindex [$row getOrigin] 1]
    $inst setOrient [$row getOrient]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus FIRM
    dict lappend busy $y0 [list $x0 [expr {$x0 + $width}]]
    set far [expr {max($far, $cost)}]
  }
  puts [format "row-write launch registers: %d of %s set in the center band, at most %.1f um from their spot" \
    [llength $members] $pattern $far]
}
