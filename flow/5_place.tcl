source flow/settings/$::env(GFE_LEVEL).tcl
source flow/libraries.tcl
source flow/pins.tcl
source flow/scan.tcl
set build $::env(GFE_BUILD)

read_db $build/4_scan.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_flow_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}
set block [ord::get_db_block]

# PORT AND HOP REGISTERS
# The registers of the listed ports, those that drive the listed inputs of
# hardened blocks and those that take the listed outputs of hardened blocks
# are set in a band beside their pins and held there through global
# placement. Left to the placer they drift towards their
# loads and spend the port budgets on wire. A block's driver that also feeds
# logic (the first hop of a row bus, which the restart scan reads) is left to
# the placer, so that it can share the distance between the two.
set micron [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set held {}
set edge_items {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [lmap pattern $port_registers { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lassign [pin_point $bterm] x y
    set sides [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $sides] 0]
    set along [expr {$edge in {north south} ? $x : $y}]
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    foreach inst [pin_registers $net $direction] {
        if {[dict exists $held $inst]} continue
        dict set held $inst 1
        dict lappend edge_items $edge [list $along $inst]
    }
}
dict for {edge items} $edge_items {
    if {![llength $items]} continue
    lassign [dict get {
        west {y xMin 1} east {y xMax -1} south {x yMin 1} north {x yMax -1}
    } $edge] axis side sign
    set layers [place_along_edge $items $axis [$core $side] $sign]
    puts "port registers on the $edge edge: [llength $items] in bands of $layers"
}

set clearance [expr {round(($halo + 0.3) * $micron)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outer {}
    set inner {}
    foreach term [$inst getITerms] {
        set name [[$term getMTerm] getName]
        if {[$term getNet] eq "NULL"} continue
        if {[$term isInputSignal]} {
            set patterns $block_registers
            set direction out
        } elseif {[$term isOutputSignal]} {
            set patterns $block_output_registers
            set direction in
        } else {
            continue
        }
        if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
        lassign [pin_point $term] x y
        foreach flop [pin_registers [$term getNet] $direction] {
            if {[dict exists $held $flop] || [feeds_logic $flop]} continue
            dict set held $flop 1
            if {$y > $centre_y} {
                lappend outer [list $x $flop]
            } else {
                lappend inner [list $x $flop]
            }
        }
    }
    if {[llength $outer]} {
        place_along_edge $outer x [expr {[$box yMax] + $clearance}] 1
    }
    if {[llength $inner]} {
        place_along_edge $inner x [expr {[$box yMin] - $clearance}] -1
    }
    puts "registers beside [$inst getName]: [expr {[llength $outer] + [llength $inner]}]"
}

# GLOBAL PLACEMENT
# The scan nets are held out of the placer's repairs: buffers there would hide
# the chain heads of hardened blocks from the stitching, and scan_en gets its
# own tree below.
set scan_nets [get_nets {scan_en scan_in* scan_out*}]
set block_scan_pins [get_pins -quiet {*/scan_in* */scan_out*}]
if {[llength $block_scan_pins]} {
    set scan_nets [concat $scan_nets [get_nets -of_objects $block_scan_pins]]
}
set_dont_touch $scan_nets

# PORT BUFFERS
# Every switching port meets a buffer before any logic, inputs and outputs
# alike, put in before global placement so that the placer places them with
# the rest. The clocks keep their trees, and the scan ports get theirs once
# the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

global_placement -timing_driven -density $place_density
unset_dont_touch $scan_nets
foreach inst [dict keys $held] {
    $inst setPlacementStatus PLACED
}

# SPARE CELLS
if {[info exists spare_anchor]} {
    source flow/spares.tcl
    place_spares clk
}

# SCAN CHAINS
# Where the chains pass through no hardened block, the flops of a domain are
# cut in order of x into one band of equal count per chain; each chain
# climbs the west half of its band and returns down the east half, so both
# of its ends lie on the same side. Where they pass through hardened blocks,
# the RTL already threads them from the scan inputs through every block to
# the scan outputs, and the level's own flops join at the end, between the
# last block and the scan output, whose pins stand on the west edge. The
# flops are sorted into columns of 10 um, and each column is cut by y into
# one piece per chain, so that every chain keeps its own height in every
# column: the lower half of its piece on the way east, column by column,
# and the upper half on the way back west. A chain then never hops further
# than from one occupied column to the next (a row-bus hop to the next, 189
# um, in the strips), and ends beside the scan pins. The blocks' scan inputs
# stay as the RTL drives them, and the layout's netlist and the RTL agree on
# every block pin.
set by_domain {}
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_clock]
    if {$property ne "NULL"} {
        lassign [$inst getLocation] x y
        dict lappend by_domain [$property getValue] [list $x $y $inst]
    }
}
dict for {domain flops} $by_domain {
    set chains [dict get $scan_chains $domain]
    set parts [llength $chains]
    set blocks [chain_blocks [lindex $chains 0]]
    if {[llength $blocks]} {
        set last [lindex $blocks end]
        set columns {}
        foreach flop $flops {
            dict lappend columns [expr {[lindex $flop 0] / (10 * $micron)}] $flop
        }
        set keys [lsort -integer [dict keys $columns]]
        for {set k 0} {$k < $parts} {incr k} {
            set out {}
            set back {}
            set turn 0
            foreach key $keys {
                set column [lsort -integer -index 1 [dict get $columns $key]]
                set count [llength $column]
                set piece [lrange $column [expr {$k * $count / $parts}] [expr {($k + 1) * $count / $parts - 1}]]
                if {![llength $piece]} continue
                set half [expr {([llength $piece] + 1) / 2}]
                set lower [lrange $piece 0 [expr {$half - 1}]]
                set upper [lrange $piece $half end]
                # Alternate up and down from column to column.
                if {$turn % 2} {
                    set lower [lreverse $lower]
                    set upper [lreverse $upper]
                }
                incr turn
                lappend out {*}[lmap flop $lower { lindex $flop 2 }]
                set back [concat [lmap flop $upper { lindex $flop 2 }] $back]
            }
            set order [concat $out $back]
            set bit [lindex $chains $k]
            stitch_segment $order [[$last findITerm "scan_out\[$bit\]"] getNet] [$block findBTerm "scan_out\[$bit\]"]
            puts "chain $bit on $domain: [llength $order] flops after [llength $blocks] blocks"
        }
        continue
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    for {set k 0} {$k < $parts} {incr k} {
        set band [lrange $flops [expr {$k * $count / $parts}] [expr {($k + 1) * $count / $parts - 1}]]
        set half [expr {[llength $band] / 2}]
        set up [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $band $half end]]
        set order [lmap flop [concat $up $down] { lindex $flop 2 }]
        set bit [lindex $chains $k]
        stitch_segment $order [[$block findBTerm "scan_in\[$bit\]"] getNet] [$block findBTerm "scan_out\[$bit\]"]
        puts "chain $bit on $domain: [llength $order] flops"
    }
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, so it gets a tree of its
# own: leaf buffers for each 20 um square of loads, at most 24 loads each, in
# order of x, each placed at the centre of its loads, then the repair below
# buffers the trunk. The timer holds
# scan_en constant in the functional mode, so the repair would not size
# these leaves by their slew.
set scan_en [[$block findBTerm scan_en] getNet]
set bin [expr {20 * [$block getDefUnits]}]
set leaf_loads 24
set bins {}
foreach term [$scan_en getITerms] {
    if {![$term isInputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    dict lappend bins $key [list $x $y "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}
set leaves 0
dict for {key loads} $bins {
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $leaf_loads} {
        set group [lrange $loads $first [expr {$first + $leaf_loads - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            set sum_x [expr {$sum_x + [lindex $load 0]}]
            set sum_y [expr {$sum_y + [lindex $load 1]}]
        }
        set centre [list [expr {$sum_x / [llength $group] / $micron}] [expr {$sum_y / [llength $group] / $micron}]]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [lmap load $group { lindex $load 2 }]] \
            -location $centre -buffer_name scan_en_leaf -net_name scan_en_leaf
        incr leaves
    }
}
puts "scan_en leaf buffers: $leaves"

# SCAN PORT BUFFERS
set scan_port_buffers 0
foreach port [get_ports {scan_in* scan_out*}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -buffer_name scan_port -net_name scan_port
    incr scan_port_buffers
}
puts "scan port buffers: $scan_port_buffers"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design_with_scan
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# PLACED TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_wns
report_tns
report_design_area

write_db $build/5_place.odb
write_def $build/5_place.def
