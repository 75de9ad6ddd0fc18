# Latency balancing of the registers on port paths, after the tree is built and placed
#
# Sign-off wants every register on a port path clocked within 5% of the period (55.6 ps) of the
# mean arrival over all registers, at every corner. The tree builder balances levels, not
# arrivals: on top-r8 its leaves in the center band were fed from a level-4 buffer at the east
# edge of the tiles and clocked their 42 registers up to 94 ps after the mean, and the south band
# hangs on repeaters of 130 um of trunk. This step moves whole leaves (a leaf buffer with its
# registers) onto another net of the tree whose arrival brings them nearest the mean, and then
# hangs any register that the builder put on an inner net of the tree onto the nearest leaf.
# A leaf that no move brings in gets a buffer of its own, and single port registers move to a
# leaf near the mean. Nothing is sized. The timer follows each change, and each round measures
# again with placement parasitics.
#
# Arrivals are the latest rise over the corners (the slow one), in ps as the timer gives them
# after estimate_parasitics -placement. Figures are printed as "balance:" lines in the CTS log.

namespace eval ::miq_balance {
  # a leaf stays where it is within these many ps after or before the mean (sign-off allows
  # 55.6 either way). Moving every leaf beyond 25 ps at once overloaded a few nets of the tree and
  # widened the spread, and the early leaves of top-r8 (45 ps before the mean at placement)
  # passed sign-off, so only the outliers move.
  variable late 35.0
  variable early 45.0
  # candidate nets: inner nets of the tree as built, at most this many loads after the moves,
  # at most four new loads a round, within this distance of the leaf buffer (um): over longer
  # wires the delay fitted on the tree misjudged by 30 ps and more
  variable max_loads 14
  variable max_new 4
  variable max_distance 80.0
  variable rounds 3
  # a move is made only when the fitted wire delay puts the leaf within this many ps of the mean,
  # and undone after the round when the leaf came out further from the mean than before; on
  # the floorplan of the 116.10 x 58.05 um tile, moves that were merely better than staying swung
  # leaves between -91 and +104 ps
  variable accept 25.0
  # branches: at least this many port registers, a trunk's reach (um)
  variable min_branch 24
  variable max_branch_distance 130.0
  # tiles whose registers come this many ps or more ahead of the mean get a clock buffer
  variable tile_early 20.0
  # a tile clock pin further than this from its driver (um) gets a repeater chain through the
  # channel between the columns (far_pins): tried from each of far_levels nets above the driver
  # with each of far_counts repeaters
  variable far_distance 40.0
  variable far_levels 3
  variable far_counts {2 3 4 5}
  # registers whose clock pin is slower than this (ps, slow corner) move to the nearest leaf
  variable max_slew 45.0
  # port registers left out of the window move one by one to a leaf within this distance (um)
  variable max_register_distance 40.0
}

proc ::miq_balance::arrival {pin_name} {
  set pin [get_pins $pin_name]
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "balance: no arrival at $pin_name"
  }
  return [expr {double($value)}]
}

proc ::miq_balance::slew {pin_name} {
  return [expr {double([get_property [get_pins $pin_name] slew_max_rise])}]
}

proc ::miq_balance::center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc ::miq_balance::distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc ::miq_balance::is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [string match BUF* [$master getName]]}]
}

# The tree of one clock: {net {driver inst, buffer loads, register clock pins, macro loads}}
proc ::miq_balance::tree {clock_port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock_port] getNet]
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    set buffers {}
    set registers {}
    set macros {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} { set driver $inst; continue }
      if {[[$inst getMaster] isBlock]} { lappend macros $iterm; continue }
      if {[is_buffer $inst]} {
        lappend buffers $inst
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out }
        continue
      }
      if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} { lappend registers $iterm }
    }
    dict set nets [$net getName] [dict create net $net driver $driver buffers $buffers \
      registers $registers macros $macros]
  }
  return $nets
}

proc ::miq_balance::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# register clock pins on port paths (the functional mode: scan_en low)
proc ::miq_balance::port_registers {} {
  set found {}
  set scan [get_ports -quiet scan_en]
  if {[llength $scan]} { set_case_analysis 0 $scan }
  set inputs [lmap port [all_inputs] { expr {[string match clk_* [get_full_name $port]] ? [continue] : $port} }]
  foreach path [sta::find_timing_paths -from $inputs -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    dict set found [[sta::sta_to_db_inst [[$path pin] instance]] getName] 1
  }
  foreach path [sta::find_timing_paths -to [all_outputs] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    dict set found [[sta::sta_to_db_inst [[[[$path path] start_path] pin] instance]] getName] 1
  }
  if {[llength $scan]} { unset_case_analysis $scan }
  return $found
}

# mean over all registers, and the port registers' spread, of one clock tree
# port registers further than limit from the mean, and the largest distance
proc ::miq_balance::outside {nets ports limit} {
  lassign [measure $nets $ports] mean
  set count 0
  set worst 0.0
  dict for {name info} $nets {
    foreach iterm [dict get $info registers] {
      if {![dict exists $ports [[$iterm getInst] getName]]} continue
      set off [expr {abs([arrival [pin_name $iterm]] - $mean)}]
      if {$off > $limit} { incr count }
      set worst [expr {max($worst, $off)}]
    }
  }
  return [list $count $worst]
}

proc ::miq_balance::measure {nets ports} {
  set all {}
  set port_arrivals {}
  dict for {name info} $nets {
    foreach iterm [dict get $info registers] {
      set t [arrival [pin_name $iterm]]
      lappend all $t
      if {[dict exists $ports [[$iterm getInst] getName]]} { lappend port_arrivals $t }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  return [list $mean [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] [llength $port_arrivals] [llength $all]]
}

# arrivals of the port registers below a net of the tree
proc ::miq_balance::branch_ports {nets name ports} {
  set times {}
  set queue [list $name]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![dict exists $nets $net]} continue
    set info [dict get $nets $net]
    foreach iterm [dict get $info registers] {
      if {[dict exists $ports [[$iterm getInst] getName]]} { lappend times [arrival [pin_name $iterm]] }
    }
    foreach buffer [dict get $info buffers] {
      set out [[$buffer findITerm Y] getNet]
      if {$out ne "NULL"} { lappend queue [$out getName] }
    }
  }
  return $times
}

# whether net other lies below net name
proc ::miq_balance::in_branch {nets name other} {
  set queue [list $name]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq $other} { return 1 }
    if {![dict exists $nets $net]} continue
    foreach buffer [dict get [dict get $nets $net] buffers] {
      set out [[$buffer findITerm Y] getNet]
      if {$out ne "NULL"} { lappend queue [$out getName] }
    }
  }
  return 0
}

proc ::miq_balance::ps {value} {
  return [format %.1f $value]
}

# wire model from the tree as it stands: delay from a driver's output to a buffer's input
# against their distance, fitted as a + b * d; returns {a b}
proc ::miq_balance::wire_fit {nets} {
  set sx 0; set sy 0; set sxx 0; set sxy 0; set n 0
  dict for {name info} $nets {
    set driver [dict get $info driver]
    if {$driver eq ""} continue
    set t0 [arrival "[$driver getName]/Y"]
    foreach buffer [dict get $info buffers] {
      set d [distance $driver $buffer]
      set dt [expr {[arrival "[$buffer getName]/A"] - $t0}]
      set sx [expr {$sx + $d}]; set sy [expr {$sy + $dt}]
      set sxx [expr {$sxx + $d * $d}]; set sxy [expr {$sxy + $d * $dt}]
      incr n
    }
  }
  set b [expr {($n * $sxy - $sx * $sy) / max(1e-9, $n * $sxx - $sx * $sx)}]
  set a [expr {($sy - $b * $sx) / $n}]
  return [list $a $b]
}

# mean arrival of the port registers on one leaf net, or "" without any
proc ::miq_balance::leaf_mean {info ports} {
  set sum 0.0
  set k 0
  foreach iterm [dict get $info registers] {
    if {![dict exists $ports [[$iterm getInst] getName]]} continue
    set sum [expr {$sum + [arrival [pin_name $iterm]]}]
    incr k
  }
  return [expr {$k ? $sum / $k : ""}]
}

# rounds of leaf moves; returns nothing, prints each move
proc ::miq_balance::leaf_rounds {clock_port ports inner rounds label} {
  variable late
  variable early
  variable accept
  variable max_loads
  variable max_distance
  variable max_new
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set nets [tree $clock_port]
    lassign [measure $nets $ports] mean low high count total
    puts "balance: $label round $round, mean [ps $mean] ps over $total registers, port registers [ps $low] to [ps $high] ps ($count)"

    lassign [wire_fit $nets] a b

    # inner nets that may take a leaf
    set candidates {}
    dict for {name info} $nets {
      set driver [dict get $info driver]
      if {![dict exists $inner $name]} continue
      set loads [expr {[llength [dict get $info buffers]] + [llength [dict get $info registers]]}]
      lappend candidates [list $name $driver [arrival "[$driver getName]/Y"] $loads]
    }

    set moves 0
    set taken {}
    set moved {}
    dict for {name info} $nets {
      set driver [dict get $info driver]
      if {$driver eq "" || [llength [dict get $info buffers]] || [llength [dict get $info macros]]} continue
      set sum 0.0; set k 0
      foreach iterm [dict get $info registers] {
        if {![dict exists $ports [[$iterm getInst] getName]]} continue
        set sum [expr {$sum + [arrival [pin_name $iterm]]}]
        incr k
      }
      if {!$k} continue
      set leaf_mean [expr {$sum / $k}]
      if {$leaf_mean - $mean <= $late && $mean - $leaf_mean <= $early} continue
      set input [$driver findITerm A]
      set parent [[$input getNet] getName]
      set stage [expr {$leaf_mean - [arrival "[$driver getName]/A"]}]
      # a late leaf moves to a net that switches at least 10 ps before its own, an early one
      # to a net that switches at least 10 ps after it, never sideways
      set parent_driver [dict get [dict get $nets $parent] driver]
      set parent_time [expr {$parent_driver eq "" ? 0.0 : [arrival "[$parent_driver getName]/Y"]}]
      set later [expr {$leaf_mean < $mean}]
      set best ""
      set best_error [expr {abs($leaf_mean - $mean)}]
      foreach candidate $candidates {
        lassign $candidate cname cdriver ct loads
        if {$cname eq $parent || $cdriver eq $driver} continue
        set extra [expr {[dict exists $taken $cname] ? [dict get $taken $cname] : 0}]
        if {$extra >= $max_new || $loads + $extra >= $max_loads} continue
        set d [distance $cdriver $driver]
        if {$d > $max_distance} continue
        if {$later ? $ct < $parent_time + 10.0 : $ct > $parent_time - 10.0} continue
        set predicted [expr {$ct + $a + $b * $d + $stage}]
        set error [expr {abs($predicted - $mean)}]
        if {$error <= $accept && $error < $best_error - 5.0} { set best $cname; set best_error $error; set best_predicted $predicted }
      }
      if {$best eq ""} {
        puts "balance: [$driver getName] ($k port registers at [ps $leaf_mean] ps) has no net within [ps $accept] ps of the mean"
        continue
      }
      $input disconnect
      $input connect [dict get [dict get $nets $best] net]
      dict incr taken $best
      incr moves
      lappend moved [list $name $driver $parent [expr {abs($leaf_mean - $mean)}]]
      puts "balance: [$driver getName] ($k port registers at [ps $leaf_mean] ps) from $parent to $best, expected [ps $best_predicted] ps"
    }
    if {!$moves} break

    # each move of the round against what it left before
    estimate_parasitics -placement
    set nets [tree $clock_port]
    lassign [measure $nets $ports] mean low high count total
    foreach item $moved {
      lassign $item name driver parent before
      set after [expr {abs([leaf_mean [dict get $nets $name] $ports] - $mean)}]
      if {$after > $before} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect [[ord::get_db_block] findNet $parent]
        puts "balance: [$driver getName] undone, [ps $after] ps from the mean against [ps $before] before"
      }
    }
  }
}

# The tile's registers sit its own tree's delay behind its clock pin: the middle of the slow
# view's clock tree paths.
proc ::miq_balance::tile_latency {} {
  set handle [open $::env(TILE_LIB_SLOW)]
  set text [read $handle]
  close $handle
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value($kind)]} {
      error "balance: no ${kind}_clock_tree_path in $::env(TILE_LIB_SLOW)"
    }
  }
  return [expr {($value(min) + $value(max)) / 2.0}]
}

# mean clock arrival at the registers of every tile, by its clock pin
proc ::miq_balance::tile_arrivals {nets latency} {
  set arrivals {}
  dict for {name info} $nets {
    foreach iterm [dict get $info macros] {
      dict set arrivals $iterm [expr {[arrival [pin_name $iterm]] + $latency}]
    }
  }
  return $arrivals
}

# point at distance s along a path of straight legs
proc ::miq_balance::along {path s} {
  set here [lindex $path 0]
  foreach next [lrange $path 1 end] {
    lassign $here x0 y0
    lassign $next x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$s <= $leg || $leg == 0} {
      set f [expr {$leg == 0 ? 0.0 : $s / $leg}]
      return [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
    }
    set s [expr {$s - $leg}]
    set here $next
  }
  return $here
}

# A chain of count repeaters from the net feed (driven from x y) to a far pin, along the
# channel between the columns; returns {insts nets}
proc ::miq_balance::build_chain {iterm feed fx fy band_y count master} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set geometry [miq_geometry]
  lassign [dict get $geometry columns] west east
  lassign [dict get $geometry tile] tile_w
  set channel_x [expr {($west + $tile_w + $east) / 2.0}]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set path [list [list $fx $fy] [list $channel_x $fy] [list $channel_x $band_y] [list $px $band_y]]
  set length [expr {abs($channel_x - $fx) + abs($band_y - $fy) + abs($px - $channel_x)}]
  set insts {}
  set nets {}
  set upstream $feed
  for {set k 0} {$k < $count} {incr k} {
    set name [odb_unique clkfar_[[$iterm getInst] getName]]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    lassign [along $path [expr {$length * $k / double($count - 1)}]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $upstream
    [$inst findITerm Y] connect $net
    lappend insts $inst
    lappend nets $net
    set upstream $net
  }
  $iterm disconnect
  $iterm connect $upstream
  return [list $insts $nets]
}

proc ::miq_balance::odb_unique {stem} {
  variable chain_serial
  if {![info exists chain_serial]} { set chain_serial 0 }
  incr chain_serial
  return "${stem}_$chain_serial"
}

proc ::miq_balance::undo_chain {iterm chain old} {
  lassign $chain insts nets
  $iterm disconnect
  $iterm connect [[ord::get_db_block] findNet $old]
  foreach inst $insts { odb::dbInst_destroy $inst }
  foreach net $nets { odb::dbNet_destroy $net }
}

# The tree builder clusters the tiles by column, so that the clock pins of u_tile0, u_tile1,
# u_tile6 and u_tile7, which face the north and south bands, hang on buffers in the center band
# with about 140 um of wire between, over tiles that have no rows (top-r18: 182 to 187 ps of
# slew at the pin at placement, 134 to 159 ps once extracted, which slows those tiles' own trees
# by up to 16 ps at SS where their views give nothing; flat timing missed by 15.7 ps). Adding a
# buffer at the pin after the tree is balanced made those tiles' clocks 54 to 107 ps later
# (top-r16, top-r18). Here, before the tiles are balanced, each such pin gets a chain of
# repeaters: the first beside a net of the tree above the pin's driver, the rest along the center
# band to the channel between the columns, up or down the channel (which has rows) and along the
# outer band, the last beside the pin. A first trial with five repeaters fed one stage above the
# driver put those tiles' registers 96 to 105 ps after the mean: each 50 um stage costs about
# 40 ps at SS, as on the tree's own trunk. So the chain is tried from each of the far_levels nets
# above the driver with far_counts repeaters, and each tile keeps the chain that puts its
# registers nearest the mean; the tile balancing below then adds buffers to tiles left early.
proc ::miq_balance::far_pins {clock_port ports} {
  variable far_distance
  variable far_levels
  variable far_counts
  set latency [tile_latency]
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

  estimate_parasitics -placement
  set nets [tree $clock_port]
  lassign [measure $nets $ports] mean
  set arrivals [tile_arrivals $nets $latency]
  # far pins: {iterm old_net band_y {feed_net x y ...}}
  set far {}
  dict for {name info} $nets {
    set driver [dict get $info driver]
    if {$driver eq ""} continue
    foreach iterm [dict get $info macros] {
      set box [$iterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lassign [center $driver] dx dy
      set reach [expr {abs($px - $dx) + abs($py - $dy)}]
      set pin [pin_name $iterm]
      if {$reach <= $far_distance} continue
      # the pin faces the band beyond the tile's edge that it sits on
      set tbox [[$iterm getInst] getBBox]
      set band_y [expr {$py > ([$tbox yMin] + [$tbox yMax]) / 2.0 / $dbu ? $py + 1.0 : $py - 1.0}]
      set feeds {}
      set inst $driver
      for {set level 1} {$level <= $far_levels} {incr level} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set feed [$input getNet]
        set feed_driver ""
        foreach other [$feed getITerms] {
          if {[$other isOutputSignal]} { set feed_driver [$other getInst] }
        }
        if {$feed_driver eq ""} break
        lassign [center $feed_driver] fx fy
        lappend feeds [list $feed $fx $fy [[$feed_driver getMaster] getName] $feed_driver]
        set inst $feed_driver
      }
      if {![llength $feeds]} {
        error "balance: no net of the tree above $pin"
      }
      puts [format "balance: far pin %s %.1f um from %s, slew %.1f ps, registers at %+.1f ps, %d nets above" \
        $pin $reach [$driver getName] [slew $pin] [expr {[dict get $arrivals $iterm] - $mean}] [llength $feeds]]
      lappend far [list $iterm $name $band_y $feeds]
    }
  }
  if {![llength $far]} return

  set best {}
  for {set level 1} {$level <= $far_levels} {incr level} {
    foreach count $far_counts {
      set made {}
      foreach item $far {
        lassign $item iterm old band_y feeds
        if {$level > [llength $feeds]} continue
        lassign [lindex $feeds [expr {$level - 1}]] feed fx fy
        dict set made $iterm [build_chain $iterm $feed $fx $fy $band_y $count $master]
      }
      if {![dict size $made]} continue
      global_connect
      estimate_parasitics -placement
      set nets [tree $clock_port]
      lassign [measure $nets $ports] mean
      set arrivals [tile_arrivals $nets $latency]
      dict for {iterm chain} $made {
        set offset [expr {[dict get $arrivals $iterm] - $mean}]
        set pin [pin_name $iterm]
        puts [format "balance: far pin %s, %d repeaters from level %d: pin at %.1f ps, slew %.1f ps, registers at %+.1f ps" \
          $pin $count $level [arrival $pin] [slew $pin] $offset]
        if {![dict exists $best $iterm] || abs($offset) < abs([lindex [dict get $best $iterm] 2])} {
          dict set best $iterm [list $level $count $offset]
        }
      }
      foreach item $far {
        set iterm [lindex $item 0]
        if {[dict exists $made $iterm]} { undo_chain $iterm [dict get $made $iterm] [lindex $item 1] }
      }
    }
  }
  # the chosen chains, built again
  foreach item $far {
    lassign $item iterm old band_y feeds
    lassign [dict get $best $iterm] level count offset
    lassign [lindex $feeds [expr {$level - 1}]] feed fx fy
    lassign [build_chain $iterm $feed $fx $fy $band_y $count $master] insts
    puts [format "balance: far pin %s keeps %d repeaters from %s (level %d), %s to %s, registers at %+.1f ps" \
      [pin_name $iterm] $count [$feed getName] $level [[lindex $insts 0] getName] [[lindex $insts end] getName] $offset]
  }
  global_connect
}

# The builder balances a tile's clock pin against the view's latest clock path, so the tiles'
# registers came out 20 to 70 ps ahead of the top's (top-r10), which the row writes and events
# into the tiles paid for in setup. A tile whose registers are early by more than tile_early
# gets a buffer in front of its clock pin, up to three, each undone if it overshoots.
proc ::miq_balance::tile_pins {clock_port ports} {
  variable tile_early
  set latency [tile_latency]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set serial 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set nets [tree $clock_port]
    lassign [measure $nets $ports] mean
    set added {}
    dict for {iterm t} [tile_arrivals $nets $latency] {
      set offset [expr {$t - $mean}]
      puts "balance: tile [[$iterm getInst] getName] registers at [format %+.1f $offset] ps"
      if {-$offset <= $tile_early} continue
      set parent [$iterm getNet]
      incr serial
      set name "clkbal_tile_${serial}_[[$iterm getInst] getName]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      set box [$iterm getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      lappend added [list $iterm $buffer $net $parent $offset]
    }
    if {![llength $added]} break
    global_connect
    estimate_parasitics -placement
    set nets [tree $clock_port]
    lassign [measure $nets $ports] mean
    set arrivals [tile_arrivals $nets $latency]
    foreach item $added {
      lassign $item iterm buffer net parent before
      set after [expr {[dict get $arrivals $iterm] - $mean}]
      if {abs($after) > abs($before)} {
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $iterm connect $parent
        puts "balance: tile [[$iterm getInst] getName] buffer undone, [format %+.1f $after] ps against [format %+.1f $before]"
      } else {
        puts "balance: tile [[$iterm getInst] getName] gets [$buffer getName], [format %+.1f $before] ps to [format %+.1f $after]"
      }
    }
  }
}

proc ::miq_balance::run {clock_port} {
  variable max_register_distance
  variable accept
  variable late
  variable early
  variable max_loads
  variable max_distance
  variable rounds
  variable max_new
  variable min_branch
  variable max_branch_distance
  variable max_slew
  set ports [port_registers]
  puts "balance: [dict size $ports] registers on port paths"

  # inner nets of the tree as the builder left it: nets that drive buffers and no tile; and every
  # buffer input and register clock pin with its net, to go back to if the step did harm
  set inner {}
  set original {}
  estimate_parasitics -placement
  set nets [tree $clock_port]
  dict for {name info} $nets {
    if {[dict get $info driver] ne "" && [llength [dict get $info buffers]] && ![llength [dict get $info macros]]} {
      dict set inner $name 1
    }
    foreach buffer [dict get $info buffers] { dict set original [$buffer findITerm A] $name }
    foreach iterm [dict get $info registers] { dict set original $iterm $name }
  }
  lassign [outside $nets $ports 45.0] before_count before_worst

  leaf_rounds $clock_port $ports $inner $rounds leaves

  # Whole branches next: an inner buffer (a repeater of the trunk to a band, say) whose port
  # registers are all late moves to an earlier net within the longer reach of a trunk.
  # A move that leaves its branch further from the mean than before is undone.
  estimate_parasitics -placement
  set nets [tree $clock_port]
  lassign [measure $nets $ports] mean low high count total
  lassign [wire_fit $nets] a b
  set moved {}
  dict for {name info} $nets {
    set driver [dict get $info driver]
    if {$driver eq "" || ![llength [dict get $info buffers]] || [llength [dict get $info macros]]} continue
    set times [branch_ports $nets $name $ports]
    if {[llength $times] < $min_branch} continue
    set branch_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$branch_mean - $mean <= $late} continue
    # only a branch that is late throughout: a mixed one moved early registers out of the window
    if {[tcl::mathfunc::min {*}$times] - $mean <= $late / 2} continue
    set input [$driver findITerm A]
    set parent [[$input getNet] getName]
    set parent_driver [dict get [dict get $nets $parent] driver]
    if {$parent_driver eq ""} continue
    set parent_time [arrival "[$parent_driver getName]/Y"]
    set stage [expr {$branch_mean - [arrival "[$driver getName]/A"]}]
    set best ""
    set best_error [expr {$branch_mean - $mean - 10.0}]
    dict for {cname cinfo} $nets {
      if {![dict exists $inner $cname] || $cname eq $parent || $cname eq $name} continue
      set cdriver [dict get $cinfo driver]
      if {[in_branch $nets $name $cname]} continue
      set ct [arrival "[$cdriver getName]/Y"]
      if {$ct > $parent_time - 10.0} continue
      set loads [expr {[llength [dict get $cinfo buffers]] + [llength [dict get $cinfo registers]]}]
      if {$loads >= $max_loads} continue
      set d [distance $cdriver $driver]
      if {$d > $max_branch_distance} continue
      set predicted [expr {$ct + $a + $b * $d + $stage}]
      set error [expr {abs($predicted - $mean)}]
      if {$error <= 2 * $accept && $error < $best_error} { set best $cname; set best_error $error; set best_predicted $predicted }
    }
    if {$best eq ""} continue
    $input disconnect
    $input connect [dict get [dict get $nets $best] net]
    lappend moved [list $name $driver $parent $branch_mean]
    puts "balance: branch [$driver getName] ([llength $times] port registers at [ps $branch_mean] ps) from $parent to $best, expected [ps $best_predicted] ps"
  }
  if {[llength $moved]} {
    estimate_parasitics -placement
    set nets [tree $clock_port]
    lassign [measure $nets $ports] mean low high count total
    foreach item $moved {
      lassign $item name driver parent before
      set times [branch_ports $nets $name $ports]
      set after [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {abs($after - $mean) >= abs($before - $mean)} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect [[ord::get_db_block] findNet $parent]
        puts "balance: branch [$driver getName] undone, [ps $after] ps against the mean [ps $mean] ps"
      } else {
        puts "balance: branch [$driver getName] now at [ps $after] ps, mean [ps $mean] ps"
      }
    }
  }

  # the leaves again, around the mean that the branch moves left
  leaf_rounds $clock_port $ports $inner $rounds "leaves again,"

  # Leaves still out of the window get a buffer of their own: a late one a BUFx8 beside it fed
  # from an earlier net of the tree (a repeater across the distance that the moves above could
  # not bridge), an early one a BUFx4 in front of it on its own net. Each is undone, buffer and
  # all, when the leaf comes out further from the mean than before.
  estimate_parasitics -placement
  set nets [tree $clock_port]
  lassign [measure $nets $ports] mean
  lassign [wire_fit $nets] a b
  set stage_times {}
  dict for {name info} $nets {
    set driver [dict get $info driver]
    if {$driver eq "" || ![llength [dict get $info buffers]]} continue
    lappend stage_times [expr {[arrival "[$driver getName]/Y"] - [arrival "[$driver getName]/A"]}]
  }
  set stage_times [lsort -real $stage_times]
  set buffer_delay [lindex $stage_times [expr {[llength $stage_times] / 2}]]
  set block [ord::get_db_block]
  set big [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set small [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set inserted {}
  set kept {}
  set serial 0
  dict for {name info} $nets {
    set driver [dict get $info driver]
    if {$driver eq "" || [llength [dict get $info buffers]] || [llength [dict get $info macros]]} continue
    set leaf [leaf_mean $info $ports]
    if {$leaf eq ""} continue
    set dev [expr {$leaf - $mean}]
    if {$dev <= $late && -$dev <= $early} continue
    set input [$driver findITerm A]
    set parent [$input getNet]
    set stage [expr {$leaf - [arrival "[$driver getName]/A"]}]
    if {$dev > 0} {
      set best ""
      set best_error 1e9
      dict for {cname cinfo} $nets {
        if {![dict exists $inner $cname]} continue
        set cdriver [dict get $cinfo driver]
        set d [distance $cdriver $driver]
        set predicted [expr {[arrival "[$cdriver getName]/Y"] + $a + $b * $d + $buffer_delay + $stage}]
        set error [expr {abs($predicted - $mean)}]
        if {$error < $best_error} {
          set best $cname
          set best_error $error
          set best_predicted $predicted
          set best_driver $cdriver
        }
      }
      if {$best eq "" || $best_error > $accept} {
        puts "balance: [$driver getName] at [format %+.1f $dev] ps has no net to repeat within [ps $accept] ps of the mean"
        continue
      }
      set source [dict get [dict get $nets $best] net]
      set master $big
      # A late leaf's buffer stands by the driver of the net it taps and drives the long wire to
      # the leaf itself. Placed at the leaf, it hung that wire on the tapped net (top-r10:
      # clkbal_9 with 134 ps on its input, and a hold miss at a register of that leaf).
      set site $best_driver
    } else {
      set source $parent
      set master $small
      set best_predicted [expr {$leaf + $buffer_delay}]
      set site $driver
    }
    incr serial
    set buffer [odb::dbInst_create $block $master "clkbal_${serial}_[$driver getName]"]
    set net [odb::dbNet_create $block "clkbalnet_${serial}_[$driver getName]"]
    $net setSigType CLOCK
    lassign [$site getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    lappend inserted [list $name $driver [$parent getName] $buffer $net [expr {abs($dev)}]]
    puts "balance: [$driver getName] at [format %+.1f $dev] ps gets [$buffer getName] ([$master getName]) from [$source getName], expected [format %+.1f [expr {$best_predicted - $mean}]] ps"
  }
  if {[llength $inserted]} {
    global_connect
    estimate_parasitics -placement
    set nets [tree $clock_port]
    lassign [measure $nets $ports] mean
    foreach item $inserted {
      lassign $item name driver parent buffer net before
      set after [expr {abs([leaf_mean [dict get $nets $name] $ports] - $mean)}]
      if {$after > $before} {
        set input [$driver findITerm A]
        $input disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $input connect [$block findNet $parent]
        puts "balance: [$driver getName] buffer undone, [ps $after] ps from the mean against [ps $before] before"
      } else {
        lappend kept [list $buffer $net]
        puts "balance: [$driver getName] now [ps $after] ps from the mean, [ps $before] before"
      }
    }
  }

  # port registers still out of the window, one by one, onto the nearest leaf that switches
  # near the mean and has room
  estimate_parasitics -placement
  set nets [tree $clock_port]
  lassign [measure $nets $ports] mean
  set near {}
  dict for {name info} $nets {
    if {[dict get $info driver] eq "" || [llength [dict get $info buffers]] || [llength [dict get $info macros]]} continue
    set regs [dict get $info registers]
    if {![llength $regs] || [llength $regs] >= 16} continue
    set sum 0.0
    foreach iterm $regs { set sum [expr {$sum + [arrival [pin_name $iterm]]}] }
    if {abs($sum / [llength $regs] - $mean) <= 15.0} { dict set near $name [list [dict get $info driver] [llength $regs]] }
  }
  dict for {name info} $nets {
    foreach iterm [dict get $info registers] {
      if {![dict exists $ports [[$iterm getInst] getName]]} continue
      set pin [pin_name $iterm]
      set t [arrival $pin]
      if {$t - $mean <= $late && $mean - $t <= $early} continue
      set best ""
      set best_d $max_register_distance
      dict for {lname linfo} $near {
        lassign $linfo ldriver lcount
        if {$lname eq $name || $lcount >= 16} continue
        set d [distance $ldriver [$iterm getInst]]
        if {$d < $best_d} { set best $lname; set best_d $d }
      }
      if {$best eq ""} {
        puts "balance: $pin at [format %+.1f [expr {$t - $mean}]] ps has no leaf near the mean within [ps $max_register_distance] um"
        continue
      }
      $iterm disconnect
      $iterm connect [dict get [dict get $nets $best] net]
      lassign [dict get $near $best] ldriver lcount
      dict set near $best [list $ldriver [expr {$lcount + 1}]]
      puts "balance: $pin at [format %+.1f [expr {$t - $mean}]] ps moves from $name to $best, [format %.1f $best_d] um away"
    }
  }

  estimate_parasitics -placement
  set nets [tree $clock_port]
  lassign [outside $nets $ports 45.0] after_count after_worst
  puts "balance: port registers more than 45 ps from the mean: $before_count before, $after_count after (worst [ps $before_worst] and [ps $after_worst] ps)"
  if {$after_count > $before_count || ($after_count == $before_count && $after_worst > $before_worst)} {
    set restored 0
    dict for {iterm name} $original {
      set net [[ord::get_db_block] findNet $name]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr restored
      }
    }
    foreach item $kept {
      lassign $item buffer net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    puts "balance: the tree goes back as the builder left it ($restored pins, [llength $kept] buffers removed)"
    estimate_parasitics -placement
    set nets [tree $clock_port]
  }

  # registers that the builder hung on an inner net, far from a leaf, get a slow clock edge
  estimate_parasitics -placement
  set nets [tree $clock_port]
  set leaves {}
  dict for {name info} $nets {
    if {[dict get $info driver] ne "" && ![llength [dict get $info buffers]] && ![llength [dict get $info macros]] \
          && [llength [dict get $info registers]]} {
      lappend leaves [list $name [dict get $info driver] [llength [dict get $info registers]]]
    }
  }
  dict for {name info} $nets {
    foreach iterm [dict get $info registers] {
      set pin [pin_name $iterm]
      if {[slew $pin] <= $max_slew} continue
      set inst [$iterm getInst]
      set t [arrival $pin]
      set best ""
      set best_d 1e9
      foreach leaf $leaves {
        lassign $leaf lname ldriver lcount
        if {$lname eq $name || $lcount >= $max_loads} continue
        set d [distance $ldriver $inst]
        if {$d < $best_d} { set best $lname; set best_d $d }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect [dict get [dict get $nets $best] net]
      puts "balance: $pin at [ps [slew $pin]] ps of slew moves from $name to $best, [format %.1f $best_d] um away"
    }
  }

  # CLOCK_FAR_PINS = 1 builds the far pins' chains (flow/miq/config.mk: off, see there)
  if {[info exists ::env(CLOCK_FAR_PINS)] && $::env(CLOCK_FAR_PINS) eq "1"} {
    far_pins $clock_port $ports
  }
  tile_pins $clock_port $ports

  estimate_parasitics -placement
  set nets [tree $clock_port]
  lassign [measure $nets $ports] mean low high count total
  puts "balance: final, mean [ps $mean] ps over $total registers, port registers [ps $low] to [ps $high] ps ($count)"
  set listed {}
  dict for {name info} $nets {
    foreach iterm [dict get $info registers] {
      if {![dict exists $ports [[$iterm getInst] getName]]} continue
      set t [arrival [pin_name $iterm]]
      lappend listed [list [expr {$t - $mean}] [pin_name $iterm] $name]
    }
  }
  set listed [lsort -real -index 0 $listed]
  foreach item [concat [lrange $listed 0 2] [lrange $listed end-4 end]] {
    lassign $item offset pin net
    puts "balance: [format %+.1f $offset] ps at $pin on $net"
  }
}

::miq_balance::run clk_core
