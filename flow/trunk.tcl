# CLOCK TRUNK OF THE TOP
# The core clock reaches the slices over a trunk of our own along the mid
# channel: buffers at fixed places, an H from the die's centre to one tap a
# slice column, and each tap driving the clock pins of the two slices that
# face each other across the channel. The top's own registers hang on
# branches that start beside the taps, whose trees the tree builder makes,
# each delayed by whole buffer stages until its registers' mean arrival meets
# the slices' registers: the taps' arrival plus the slice's mean insertion
# delay, which its views' run records.
#
# Settings: clock_trunk {name x y driver ...}, where the driver is the clock
# port or another trunk buffer; trunk_taps {tap {slice instance ...} ...};
# trunk_regions {west edge, south strip's top, north strip's bottom, middle};
# trunk_buffer, trunk_delay_buffer.

source flow/pins.tcl
source flow/balance.tcl

proc trunk_dbu {um} {
    expr {round($um * [[ord::get_db_block] getDefUnits])}
}

# The trunk buffer's output net, made on first use.
proc trunk_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
    }
    return $net
}

proc trunk_place_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [trunk_dbu $x] [trunk_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect [trunk_net ${name}_out]
    return $inst
}

set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]

# SINKS OFF THE PORT
set register_pins {}
set slice_pins {}
foreach term [$clock_port_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend slice_pins $term
    } else {
        lappend register_pins $term
    }
}
foreach term [concat $register_pins $slice_pins] {
    $term disconnect
}
puts "trunk: [llength $slice_pins] slice clock pins and [llength $register_pins] register clock pins taken off the port"

# TRUNK BUFFERS
foreach {name x y driver} $clock_trunk {
    set input [expr {$driver eq "clk" ? $clock_port_net : [trunk_net ${driver}_out]}]
    trunk_place_buffer $name $trunk_buffer $x $y $input
}
dict for {tap slices} $trunk_taps {
    foreach slice $slices {
        set inst [$block findInst $slice]
        if {$inst eq "NULL"} {
            error "trunk tap $tap: no instance $slice"
        }
        [$inst findITerm clk] connect [trunk_net ${tap}_out]
    }
}
set tapped 0
dict for {tap slices} $trunk_taps {
    incr tapped [llength $slices]
}
if {$tapped != [llength $slice_pins]} {
    error "the trunk taps name $tapped slices, and the clock reached [llength $slice_pins]"
}

# REGISTER BRANCHES
# Each register joins the branch of its region: the west region, or the
# north strip, the south strip or the middle rows of the slice column whose
# tap is nearest. A branch's root stands beside that tap and is driven by the
# tap's own input, so that a branch and the slices it talks to share the
# trunk up to there and only the last stages differ.
lassign $trunk_regions west_edge south_edge north_edge centre_y
# Port registers, as placement holds them beside their pins, take branches
# of their own in each region, so that their mean arrival is balanced as a
# whole and not only as part of the strip's row-bus registers: in one
# layout the north strip's cluster port registers came 55 ps before the
# rest of their branch.
set port_register_insts {}
if {[info exists port_registers]} {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $port_registers { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
        foreach inst [pin_registers $net $direction] {
            dict set port_register_insts $inst 1
        }
    }
}
set tap_x {}
dict for {tap slices} $trunk_taps {
    lassign [[$block findInst $tap] getLocation] x y
    dict set tap_x $tap $x
}
set dbu [$block getDefUnits]
set branch_pins {}
foreach term $register_pins {
    lassign [[$term getInst] getLocation] x y
    set x_um [expr {double($x) / $dbu}]
    set y_um [expr {double($y) / $dbu}]
    set nearest ""
    dict for {tap at} $tap_x {
        set distance [expr {abs($at - $x)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $tap
            set best $distance
        }
    }
    if {$x_um < $west_edge} {
        set nearest [lindex [dict keys $trunk_taps] 0]
        set zone [expr {$y_um >= $centre_y ? "west_north" : "west_south"}]
    } elseif {$y_um >= $north_edge} {
        set zone north
    } elseif {$y_um < $south_edge} {
        set zone south
    } else {
        set zone middle
    }
    if {[dict exists $port_register_insts [$term getInst]]} {
        append zone _ports
    }
    dict lappend branch_pins "${nearest}_$zone" $term
}
set branch_nets {}
set branch_roots {}
set offset 0
foreach branch [lsort [dict keys $branch_pins]] {
    regexp {^(trunk_tap[0-9]+)_} $branch -> tap
    set tap_inst [$block findInst $tap]
    lassign [$tap_inst getLocation] x y
    set name ${branch}_root
    set side [expr {$offset % 2 ? 1 : -1}]
    set step [expr {($offset / 2 + 1) * 1.5}]
    trunk_place_buffer $name $cts_root_buffer [expr {double($x) / $dbu + $side * $step}] \
        [expr {double($y) / $dbu}] [[$tap_inst findITerm A] getNet]
    incr offset
    set net [trunk_net ${name}_out]
    foreach term [dict get $branch_pins $branch] {
        $term connect $net
    }
    lappend branch_nets [$net getName]
    dict set branch_roots $branch $name
    puts "trunk: branch $branch with [llength [dict get $branch_pins $branch]] registers"
}
detailed_placement

# TREES
# Only the register branch and the ring clock get trees; the trunk stays as
# built.
set ring_net [[$block findBTerm ring_clk] getNet]
set tree_options {}
if {[info exists ::env(GFE_CTS_OPTIONS)]} {
    set tree_options $::env(GFE_CTS_OPTIONS)
}
clock_tree_synthesis -clk_nets [concat $branch_nets [list [$ring_net getName]]] \
    -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -apply_ndr none {*}$tree_options

# FAST ZONES
# A zone far from its tap (the west region, 90 um and more from tap 0 and
# with the most registers) has the deepest tree, which came 30 ps after the
# slices' registers with no delay stage to take out. Its tree's buffers and
# root take the SLVT flavour of the same cell, which is the same size, and
# the balance below then adds stages as for any other branch.
set fast_buffers 0
if {[info exists trunk_fast_zones]} {
    foreach branch [dict keys $branch_roots] {
        if {![regexp {^trunk_tap[0-9]+_(.*)$} $branch -> zone] || $zone ni $trunk_fast_zones} continue
        set front [list [[$block findInst [dict get $branch_roots $branch]] findITerm Y]]
        set front [list [[lindex $front 0] getInst]]
        while {[llength $front]} {
            set next {}
            foreach inst $front {
                set master [[$inst getMaster] getName]
                if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL fast]} {
                    $inst swapMaster [[ord::get_db] findMaster $fast]
                    incr fast_buffers
                }
                set net [[$inst findITerm Y] getNet]
                if {$net eq "NULL"} continue
                foreach term [$net getITerms] {
                    if {![$term isInputSignal]} continue
                    set load [$term getInst]
                    if {[regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]]} {
                        lappend next $load
                    }
                }
            }
            set front $next
        }
    }
    puts "trunk: $fast_buffers tree buffers of the fast zones made SLVT"
}

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# On the placement's estimate of the wires; the routing stage balances the
# branches again on the global routes.
trunk_balance -placement
detailed_placement

set slice_pin_names [lmap term $slice_pins { string cat [[$term getInst] getName] / clk }]
foreach scene {slow fast} {
    set pins {}
    foreach pin $slice_pin_names {
        lappend pins [format %.1f [trunk_arrival [get_pins $pin] $scene]]
    }
    puts "trunk: slice clock pins at $scene: $pins ps"
}
