# PORT REGISTERS AND INSERTION DELAY
# On the final layout with its extracted wires, at one corner a session: the
# mean clock arrival over the level's registers (its insertion delay), and
# the arrival at each register within three logic gates of a port of the
# core clock, which must lie within the plan's 30 ps of that mean.
#
# Environment: GFE_LEVEL, GFE_BUILD, PORT_CORNER (slow or fast), PORT_EDIT (a
# script from tests/cases/ that edits the database first, for a case that
# must fail), PORT_LIMIT_PS (default 30).

source flow/settings/$::env(GFE_LEVEL).tcl
source flow/libraries.tcl
source flow/pins.tcl
set build $::env(GFE_BUILD)
set corner $::env(PORT_CORNER)
set limit [expr {[info exists ::env(PORT_LIMIT_PS)] ? $::env(PORT_LIMIT_PS) : 30.0}]

foreach input [list $build/8_final.odb $build/7_route.spef] {
    if {![file exists $input]} {
        puts "PORTCLOCK FAIL: no $input"
        exit 1
    }
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $build/8_final.odb
if {[info exists ::env(PORT_EDIT)] && $::env(PORT_EDIT) ne ""} {
    source $::env(PORT_EDIT)
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $build/7_route.spef

# Registers within three logic gates of a net, buffers and inverters (the
# port buffers and hold buffers among them) not counted.
proc port_registers {net direction} {
    set found {}
    set seen {}
    set front [list [list $net 0]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net depth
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
                set step [expr {[regexp {^(BUF|INV|HB)} [$master getName]] ? 0 : 1}]
                if {$depth + $step > 3} continue
                foreach other [$inst getITerms] {
                    if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
                        if {[$other getNet] ne "NULL"} {
                            lappend next [list [$other getNet] [expr {$depth + $step}]]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return [lsort -unique $found]
}

set block [ord::get_db_block]
set mean [mean_register_arrival clk]
puts [format "portclock %s: mean register clock arrival (insertion delay) %.1f ps" $corner $mean]

set checked 0
set worst 0.0
set worst_name ""
set failed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_* $name] || $name in {clk ring_clk rst_n ring_rst_n}} continue
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    foreach inst [port_registers $net $direction] {
        set pin [get_pins -quiet [$inst getName]/CLK]
        if {![llength $pin]} continue
        set at [clock_arrival $pin clk]
        if {$at eq ""} continue
        incr checked
        set off [expr {$at - $mean}]
        if {abs($off) > abs($worst)} {
            set worst $off
            set worst_name "[$inst getName] ($name)"
        }
        if {abs($off) > $limit} {
            incr failed
            if {$failed <= 10} {
                puts [format "portclock %s: %s at %.1f ps, %+.1f ps from the mean" $corner [$inst getName] $at $off]
            }
        }
    }
}
puts [format "portclock %s: %d port registers of the core clock, worst %+.1f ps from the mean at %s" \
          $corner $checked $worst $worst_name]
if {!$checked} {
    puts "PORTCLOCK FAIL: no port register found"
    exit 1
}
if {$failed} {
    puts [format "PORTCLOCK FAIL: %d port registers beyond %.0f ps of the mean at %s" $failed $limit $corner]
    exit 1
}
puts "PORTCLOCK PASS $corner"
