# BALANCE OF THE CLOCK TRUNK'S BRANCHES
# Each register branch of the top's trunk (a buffer named trunk_tap*_root,
# beside its tap) takes or gives up delay stages at its root's input until
# its registers' mean arrival at the slow corner is within half a stage of
# the slices' registers: the mean arrival at their clock pins and the
# slice's own insertion delay, the mean arrival at its registers. The tree
# stage balances on the placement's estimate of the wires; the routing
# stage balances again on the global routes, since the branches' long root
# wires and the trunk came out up to 30 ps faster once routed than the
# placement's estimate.

# Rising arrival of the core clock at a pin, in ps, at one scene.
proc trunk_arrival {pin scene} {
    set at [clock_arrival $pin clk $scene]
    if {$at eq ""} {
        error "no rising clk arrival at $pin in $scene"
    }
    return $at
}

# A block's insertion delay at the slow corner, for the slew at its clock
# pin: the mean clock arrival at its own registers, which its views' run
# writes beside the slow view for a few slews, interpolated in between.
proc trunk_block_insertion {lib slew} {
    set file [file rootname $lib].insertion
    if {![file exists $file]} {
        error "$file is missing: write the block's views again"
    }
    set channel [open $file]
    set points {}
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]] || ![string is double -strict [lindex $line 1]]} {
            close $channel
            error "$file: unreadable line '$line'"
        }
        lappend points $line
    }
    close $channel
    if {[llength $points] < 2} {
        error "$file holds fewer than two slews"
    }
    set points [lsort -real -index 0 $points]
    set slew [expr {max([lindex $points 0 0], min([lindex $points end 0], $slew))}]
    foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
        lassign $low s0 d0
        lassign $high s1 d1
        if {$slew <= $s1} {
            return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
        }
    }
    return [lindex $points end 1]
}

proc trunk_mean_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [trunk_arrival $pin $scene]}]
    }
    expr {$sum / [llength $pins]}
}

# The registers' clock pins below a branch root, through its tree's buffers
# and inverters.
proc trunk_branch_registers {root} {
    set pins {}
    set front [list [$root findITerm Y]]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach term $front {
            set net [$term getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    lappend pins "[$inst getName]/[[$load getMTerm] getName]"
                } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                    lappend next [$inst findITerm Y]
                }
            }
        }
        set front $next
    }
    return $pins
}

# The delay stage that drives a root directly, or empty.
proc trunk_first_stage {root} {
    set net [[$root findITerm A] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match "[$root getName]_delay*" [[$term getInst] getName]]} {
            return [$term getInst]
        }
    }
    return ""
}

# Balances every branch; estimate is the option of estimate_parasitics that
# prices the wires after each round (-placement or -global_routing).
proc trunk_balance {estimate} {
    global trunk_delay_buffer macro_slow_libs
    set block [ord::get_db_block]
    estimate_parasitics $estimate
    set slice_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
            lappend slice_pins "[$inst getName]/clk"
        }
    }
    set slew 0.0
    foreach pin $slice_pins {
        set slew [expr {$slew + [get_property [get_pins $pin] slew_max_rise] / [llength $slice_pins]}]
    }
    set insertion [trunk_block_insertion [lindex $macro_slow_libs 0] $slew]
    set target [expr {[trunk_mean_arrival [get_pins $slice_pins] slow] + $insertion}]
    puts [format "trunk: slice clock pins' mean slew %.1f ps, slice insertion delay %.1f ps, aim %.1f ps" $slew $insertion $target]

    set roots {}
    set registers {}
    foreach inst [$block getInsts] {
        if {![regexp {^trunk_tap[0-9]+_.*_root$} [$inst getName]]} continue
        lappend roots $inst
        dict set registers [$inst getName] [get_pins [trunk_branch_registers $inst]]
    }
    if {![llength $roots]} {
        error "trunk: no branch root to balance"
    }
    # A stage's delay is taken as about 20 ps until a branch has measured
    # its own, so that a branch within 10 ps of the aim is left alone.
    set stage_delay {}
    set last {}
    set moved {}
    foreach root $roots {
        dict set stage_delay [$root getName] 20.0
        dict set moved [$root getName] 0
    }
    # A branch that would turn back (take a stage out after adding one, or
    # the reverse) stops there, at whichever of its last two states lies
    # nearer the aim, so that it cannot swing between them.
    set direction {}
    set before {}
    set settled {}
    for {set round 0} {$round <= 40} {incr round} {
        set changed 0
        foreach root $roots {
            set name [$root getName]
            if {[dict exists $settled $name]} continue
            set mean [trunk_mean_arrival [dict get $registers $name] slow]
            if {[dict exists $last $name]} {
                set step [expr {abs($mean - [dict get $last $name])}]
                if {$step > 1.0} {
                    dict set stage_delay $name $step
                }
            }
            dict set last $name $mean
            set half [expr {[dict get $stage_delay $name] / 2}]
            set error [expr {$mean - $target}]
            set want 0
            if {-$error > $half} {
                set want 1
            } elseif {$error > $half && [trunk_first_stage $root] ne ""} {
                set want -1
            }
            if {!$want} continue
            if {[dict exists $direction $name] && [dict get $direction $name] == -$want} {
                dict set settled $name 1
                if {abs([dict get $before $name]) >= abs($error)} continue
            } elseif {$round == 40} {
                error "branch $name is still [format %+.1f $error] ps from the aim after 40 rounds"
            }
            dict set direction $name $want
            dict set before $name $error
            if {$want > 0} {
                insert_buffer -buffer_cell $trunk_delay_buffer -load_pins [get_pins $name/A] \
                    -buffer_name ${name}_delay -net_name ${name}_delay
                [[$root findITerm A] getNet] setSigType CLOCK
            } else {
                remove_buffers [list [[trunk_first_stage $root] getName]]
            }
            dict incr moved $name $want
            incr changed
        }
        if {!$changed} break
        estimate_parasitics $estimate
    }
    # A branch settled on its earlier state shows that state's arrival.
    dict for {name error} $before {
        if {[dict exists $settled $name]} {
            dict set last $name [trunk_mean_arrival [dict get $registers $name] slow]
        }
    }
    foreach root $roots {
        set name [$root getName]
        set stages 0
        set net [[$root findITerm A] getNet]
        while {1} {
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal] && [string match "${name}_delay*" [[$term getInst] getName]]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq ""} break
            incr stages
            set net [[$driver findITerm A] getNet]
        }
        puts [format "trunk: %s at %.1f ps against %.1f ps, %d delay stages (%+d here) of %.1f ps" \
                  $name [dict get $last $name] $target $stages [dict get $moved $name] [dict get $stage_delay $name]]
    }
}
