# Input port buffers back to their pins
#
# Timing-driven global placement pulls each input buffer toward the centre of its loads, so the
# driver outside the block pays for the long wire from the pin (100 to 160 ps on the first tiles).
# Set at the pin, the buffer drives that wire instead; detailed placement legalizes it nearby.
# The buffer is then sized by the loads of its net, since a BUFx2 at the pin of a pick-crossing
# bit drove all 14 rows (38 fF, 150 ps of wire) in run tile-r4: 8 loads or more take BUFx6f, 24
# or more BUFx12f, in the buffer's own threshold voltage.
proc port_buffer_master {buffer loads} {
    set name [[$buffer getMaster] getName]
    if {$loads >= 24} {
        set size BUFx12f
    } elseif {$loads >= 8} {
        set size BUFx6f
    } else {
        return ""
    }
    if {![regsub {^BUF[^_]*_} $name "${size}_" new] || $new eq $name} {
        return ""
    }
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL"} {
        error "port buffers: no master $new for [$buffer getName]"
    }
    return $master
}

proc port_buffers_to_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    set sized 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks [$net getITerms]
        if {[llength $sinks] != 1} {
            continue
        }
        set buffer [[lindex $sinks 0] getInst]
        if {![string match input* [$buffer getName]]} {
            continue
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            continue
        }
        set out [$buffer findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            set master [port_buffer_master $buffer [expr {[llength [[$out getNet] getITerms]] - 1}]]
            if {$master ne ""} {
                $buffer swapMaster $master
                incr sized
            }
        }
        set box [[lindex $pins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {max([$core xMin], min($x, [$core xMax] - [[$buffer getMaster] getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [[$buffer getMaster] getHeight]))}]
        $buffer setLocation $x $y
        incr moved
    }
    puts "port buffers: $moved input buffers set at their pins, $sized of them sized up"
}
