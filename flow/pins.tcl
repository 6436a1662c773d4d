# Groups {edge layer from to ports} of a pin order file, buses expanded.
proc read_pin_file {path} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set groups {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[lindex $line 0] in {north south east west}} {
            lappend groups [list {*}$line {}]
            continue
        }
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            set ports {}
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend ports "$bus\[$bit\]"
            }
        } else {
            set ports [list $line]
        }
        set group [lindex $groups end]
        lset groups end 4 [concat [lindex $group 4] $ports]
    }
    return $groups
}

# Flops within a few gates of a net: those it feeds for "in", those that
# drive it for "out".
proc pin_registers {net direction {depth 2}} {
    set found {}
    set seen {}
    set nets [list $net]
    for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach term [$net getITerms] {
                set inst [$term getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {$direction eq "in" ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
                if {[$master isSequential]} {
                    if {$direction eq "out" || [[$term getMTerm] getName] eq "D"} {
                        lappend found $inst
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
                        if {[$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

# Spreads flops in a band along one side of an edge, each level with its pin.
# Items are {along inst} in DBU; depth runs away from the edge at depth0
# towards sign.
proc place_along_edge {items axis depth0 sign} {
    set block [ord::get_db_block]
    set micron [$block getDefUnits]
    set items [lsort -integer -index 0 $items]

    # Each run of pins without a gap of 10 um gets a band of its own.
    set run {}
    set runs {}
    foreach item $items {
        if {[llength $run] && [lindex $item 0] - [lindex $run end 0] > 10 * $micron} {
            lappend runs $run
            set run {}
        }
        lappend run $item
    }
    lappend runs $run
    if {[llength $runs] > 1} {
        return [lmap run $runs { place_along_edge $run $axis $depth0 $sign }]
    }
    set row_height [expr {round(0.27 * $micron)}]
    set width 0
    foreach item $items {
        incr width [[[lindex $item 1] getMaster] getWidth]
    }
    set first [lindex $items 0 0]
    set span [expr {max([lindex $items end 0] - $first, $micron)}]
    if {$axis eq "x"} {
        # Pins along x: the band is rows deep.
        set layers [expr {max(1, int(ceil(1.3 * $width / $span)))}]
        set step $row_height
    } else {
        # Pins along y: the band is columns of one flop.
        set layers [expr {max(1, int(ceil(1.3 * [llength $items] * $row_height / $span)))}]
        set step [expr {round(1.6 * $micron)}]
    }
    set index 0
    foreach item $items {
        lassign $item along inst
        set depth [expr {$depth0 + $sign * (($index % $layers) * $step + $step / 2)}]
        if {$axis eq "x"} {
            $inst setLocation [expr {$along - [[$inst getMaster] getWidth] / 2}] [expr {$sign > 0 ? $depth : $depth - $row_height}]
        } else {
            $inst setLocation [expr {$sign > 0 ? $depth : $depth - [[$inst getMaster] getWidth]}] [expr {$along - $row_height / 2}]
        }
        $inst setPlacementStatus FIRM
        incr index
    }
    return $layers
}

# Whether a flop's output reaches any gate other than buffers, inverters,
# flops and hardened blocks.
proc feeds_logic {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[$term getInst] getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
                return 1
            }
            lappend nets [[[$term getInst] findITerm Y] getNet]
        }
    }
    return 0
}
