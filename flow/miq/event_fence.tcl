# Event capture registers set at the center band's ends (PRE_GLOBAL_PLACE_SKIP_IO_TCL, before the
# first placement)
#
# The plan captures the events at the center band's east and west ends and broadcasts them up and
# down both columns, so that the farthest tile pins lie one crossing away (doc/timing_budgets.rst).
# Left to timing-driven placement, half of the event registers went into the north channel and
# the north band, pulled by their loads there; on a trial run ev_sta_index then reached u_tile7
# through the north band and a crossing to the south band, 200 ps late at global route. The
# wakeup and store-address registers are therefore set on the rows at the band's east end, beside
# their ports, and the flush registers with the registered core reset at its west end, each on a
# free site of a row, and fixed (FIRM); placement takes them as given and places the rest around
# them. (Exclusive fences of 10 x 28 um for the same registers made the placer diverge, GPL-0305.)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [miq_geometry]
lassign [dict get $geometry die] die_w die_h
lassign [dict get $geometry bands center] center_low center_high
set middle [expr {($center_low + $center_high) / 2.0}]

# MIQ_EVENT_FENCE = 0 leaves the registers free
if {[info exists ::env(MIQ_EVENT_FENCE)] && !$::env(MIQ_EVENT_FENCE)} {
  puts "event registers: left free"
  return
}

# name patterns, and the x span from which the rows are filled, from the die's edge inwards
set ends [list \
  east [list {u_events.ev_wake_* u_events.ev_sta_*} -1] \
  west [list {u_events.ev_flush_* u_core_reset.rst_out_n*} 1]]

# occupied spans of each row (taps and anything already placed), in database units
proc miq_row_busy {block row} {
  set box [$row getBBox]
  set busy {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
    set ibox [$inst getBBox]
    if {[$ibox yMin] >= [$box yMax] || [$ibox yMax] <= [$box yMin]} continue
    lappend busy [list [$ibox xMin] [$ibox xMax]]
  }
  return $busy
}

foreach {side spec} $ends {
  lassign $spec patterns step
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} {
    error "event registers: none matches $patterns"
  }
  # rows of the center band, nearest the band's middle first
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y < $center_low || $y > $center_high} continue
    if {$side eq "east" && [$box xMax] < ($die_w - 30.0) * $dbu} continue
    if {$side eq "west" && [$box xMin] > 30.0 * $dbu} continue
    lappend rows [list [expr {abs($y - $middle)}] $row]
  }
  set rows [lmap entry [lsort -real -index 0 $rows] {lindex $entry 1}]
  # fill each row from the die's edge inwards, up to 6 um deep, around what stands on it
  set queue $members
  set placed 0
  foreach row $rows {
    if {![llength $queue]} break
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set busy [miq_row_busy $block $row]
    if {$step < 0} {
      set limit [expr {[$box xMax] - round(6.0 * $dbu)}]
      set x [$box xMax]
    } else {
      set limit [expr {[$box xMin] + round(6.0 * $dbu)}]
      set x [$box xMin]
    }
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      set x0 [expr {$step < 0 ? $x - $width : $x}]
      # site grid of the row
      set x0 [expr {[$box xMin] + (($x0 - [$box xMin]) / $site) * $site}]
      set x1 [expr {$x0 + $width}]
      if {($step < 0 && $x0 < $limit) || ($step > 0 && $x1 > $limit)} break
      set clash ""
      foreach span $busy {
        lassign $span b0 b1
        if {$x0 < $b1 && $x1 > $b0} { set clash $span; break }
      }
      if {$clash ne ""} {
        set x [expr {$step < 0 ? [lindex $clash 0] : [lindex $clash 1]}]
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x0 [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      lappend busy [list $x0 $x1]
      set x [expr {$step < 0 ? $x0 : $x1}]
      set queue [lrange $queue 1 end]
      incr placed
    }
  }
  if {[llength $queue]} {
    error "event registers: [llength $queue] of the $side end's registers found no site"
  }
  puts [format "event registers: %d set on the rows at the center band's %s end" $placed $side]
}

# The row-write bundle's launch registers are set in the same step
source [file join [file dirname [info script]] write_launch.tcl]
