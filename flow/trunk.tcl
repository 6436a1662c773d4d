# CLOCK TRUNK OF THE TOP
# The core clock reaches the slices over a trunk of our own along the mid
# channel: buffers at fixed places, an H from the die's centre to one tap a
# slice column, and each tap driving the clock pins of the two slices that
# face each other across the channel. The top's own registers hang on
# branches that start beside the taps, whose trees the tree builder makes,
# each delayed by whole buffer stages until its registers' mean arrival meets
# the slices' registers: the taps' arrival plus the insertion delay that the
# slice's view gives.
#
# Settings: clock_trunk {name x y driver ...}, where the driver is the clock
# port or another trunk buffer; trunk_taps {tap {slice instance ...} ...};
# trunk_regions {west edge, south strip's top, north strip's bottom, middle};
# trunk_buffer, trunk_delay_buffer.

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

# Latest rising arrival at a pin, in ps, at one scene.
proc trunk_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        error "no rising clk arrival at $pin in $scene"
    }
    expr {($early + $late) / 2}
}

# Midpoint of the fastest and slowest register behind a block's clock pin,
# at the first slew of its view's clock tree arcs.
proc trunk_view_insertion {lib} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        # The arc's first value follows its table's opening brace.
        set pattern "timing_type : $kind;\\s*cell_rise\\(\[^)\]*\\)\\s*.\\s*values\\(\"(\[-0-9.e\]+)"
        if {![regexp $pattern $text -> value]} {
            error "$lib has no $kind arc"
        }
        lappend found $value
    }
    expr {([lindex $found 0] + [lindex $found 1]) / 2}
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

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# Each branch takes delay stages at its root's input until its registers'
# mean arrival at the slow corner is within half a stage of the slices'
# registers: the mean arrival at their clock pins and the midpoint of the
# insertion delay that the slice's view gives. The mean is taken over every
# register of the branch.
set insertion [trunk_view_insertion [lindex $macro_slow_libs 0]]
set slice_pin_names [lmap term $slice_pins { string cat [[$term getInst] getName] / clk }]
proc trunk_mean_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [trunk_arrival $pin $scene]}]
    }
    expr {$sum / [llength $pins]}
}
set target [expr {[trunk_mean_arrival [get_pins $slice_pin_names] slow] + $insertion}]
set branch_register_pins {}
dict for {branch terms} $branch_pins {
    dict set branch_register_pins $branch [get_pins [lmap term $terms { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]]
}
# A stage's delay is taken as about 20 ps until a branch has measured its
# own, so that a branch within 10 ps of the aim takes none.
set trunk_stage_guess 20.0
set stages {}
set last {}
set stage_delay {}
foreach branch [dict keys $branch_roots] {
    dict set stages $branch 0
    dict set stage_delay $branch $trunk_stage_guess
}
for {set round 0} {$round <= 40} {incr round} {
    set added 0
    foreach branch [dict keys $branch_roots] {
        set mean [trunk_mean_arrival [dict get $branch_register_pins $branch] slow]
        if {[dict exists $last $branch]} {
            set gained [expr {$mean - [dict get $last $branch]}]
            if {$gained > 0} {
                dict set stage_delay $branch $gained
            }
        }
        dict set last $branch $mean
        set short [expr {$target - $mean}]
        set half [expr {[dict get $stage_delay $branch] / 2}]
        if {$short <= $half} continue
        if {$round == 40} {
            error "branch $branch is still [format %.1f $short] ps early after 40 delay stages"
        }
        set root [dict get $branch_roots $branch]
        insert_buffer -buffer_cell $trunk_delay_buffer -load_pins [get_pins $root/A] \
            -buffer_name ${root}_delay -net_name ${root}_delay
        [[[$block findInst $root] findITerm A] getNet] setSigType CLOCK
        dict incr stages $branch
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}
foreach branch [dict keys $branch_roots] {
    puts [format "trunk: branch %s at %.1f ps against %.1f ps (slice pins + %.1f), %d delay stages of %.1f ps" \
              $branch [dict get $last $branch] $target $insertion [dict get $stages $branch] [dict get $stage_delay $branch]]
}
detailed_placement

foreach scene {slow fast} {
    set pins {}
    foreach pin $slice_pin_names {
        lappend pins [format %.1f [trunk_arrival [get_pins $pin] $scene]]
    }
    puts "trunk: slice clock pins at $scene: $pins ps"
}
