# SPARE CELLS
# Spare gates and flops for functional changes made in metal, placed after
# global placement around the registers of the unit that changes are expected
# in (spare_anchor, a register name pattern). Every gate input is tied low by
# a tie cell of the group, and the gates and ties are kept from the repairs.
# A spare flop is a scan flop on the level's clock, off the chains (scan
# enable and scan input tied low), holding its own complement, so that the
# tree gives it a clock pin like any register and it starts no untimed path.
# Settings: spare_anchor, spare_cells {master count ...}, spare_flop and
# spare_flops (a count).

proc spare_pin_net {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "[[$inst getMaster] getName] has no pin $pin"
    }
    $term connect $net
}

proc place_spares {clock_port} {
    global spare_anchor spare_cells spare_flop spare_flops
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Centre of the anchor registers.
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $spare_anchor [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} {
        error "no register matches the spare anchor $spare_anchor"
    }
    # The spares go to the anchor register nearest that centre, which stands
    # in a row, since a unit spread over channels and strips can have its
    # centre over a macro.
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set nearest 1e18
    foreach inst [$block getInsts] {
        if {![string match $spare_anchor [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $centre_x) + abs($iy - $centre_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set x $ix
            set y $iy
        }
    }

    set made {}
    set ties {}
    set lows {}
    set index 0
    set spares {}
    foreach {master number} $spare_cells {
        for {set k 0} {$k < $number} {incr k} {
            lappend spares $master spare_gate_$index
            incr index
        }
    }
    for {set k 0} {$k < $spare_flops} {incr k} {
        lappend spares $spare_flop spare_flop_$k
    }
    set clock [[$block findBTerm $clock_port] getNet]
    foreach {master name} $spares {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        # Each spare has a tie cell of its own, so that no tie drives far.
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${name}_tie]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set low [odb::dbNet_create $block ${name}_low]
        spare_pin_net $tie L $low
        lappend ties ${name}_tie
        lappend lows ${name}_low
        if {[[$inst getMaster] isSequential]} {
            set loop [odb::dbNet_create $block ${name}_q]
            spare_pin_net $inst CLK $clock
            spare_pin_net $inst SE $low
            spare_pin_net $inst SI $low
            spare_pin_net $inst QN $loop
            spare_pin_net $inst D $loop
        } else {
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    $term connect $low
                }
            }
            lappend made $name
        }
    }
    set_dont_touch [get_cells [concat $ties $made]]
    set_dont_touch [get_nets $lows]
    puts "spares: [llength $made] gates and $spare_flops flops beside $count registers of $spare_anchor, at [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}] um"
}
