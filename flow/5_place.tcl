source flow/settings/$::env(GFE_LEVEL).tcl
source flow/libraries.tcl
set build $::env(GFE_BUILD)

read_db $build/4_scan.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# The scan nets are held out of the placer's repairs: buffers there would hide
# the chain heads of hardened blocks from the stitching, and scan_en gets its
# own tree below.
set scan_nets [get_nets {scan_en scan_in* scan_out*}]
set_dont_touch $scan_nets
global_placement -timing_driven -density $place_density
unset_dont_touch $scan_nets

# SCAN CHAINS
# Chains are cut from the flops in order of x, so that each covers a band of
# equal count; a chain climbs the west half of its band and returns down the
# east half, so both of its ends lie at the inner edge with the scan pins.
proc stitch_chain {flops scan_in scan_out} {
    set block [ord::get_db_block]
    set head [[$block findBTerm $scan_in] getNet]
    set slice_pins [lmap term [$head getITerms] {
        expr {[[[$term getInst] getMaster] isBlock] ? $term : [continue]}
    }]
    set net $head
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$flop getName]_scan]
            [$flop findITerm QN] connect $net
        }
    }

    # Where the port feeds the chains of hardened blocks, the flops go
    # ahead of them; otherwise the last flop drives the scan output.
    if {[llength $slice_pins]} {
        foreach term $slice_pins {
            $term disconnect
            $term connect $net
        }
        return
    }
    set port [$block findBTerm $scan_out]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    foreach term [$old getITerms] {
        if {[$term isOutputSignal] && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy [$term getInst]
        }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}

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
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set parts [llength $chains]
    for {set k 0} {$k < $parts} {incr k} {
        set band [lrange $flops [expr {$k * $count / $parts}] [expr {($k + 1) * $count / $parts - 1}]]
        set half [expr {[llength $band] / 2}]
        set up [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $band $half end]]
        set order [lmap flop [concat $up $down] { lindex $flop 2 }]
        set bit [lindex $chains $k]
        stitch_chain $order "scan_in\[$bit\]" "scan_out\[$bit\]"
        puts "chain $bit on $domain: [llength $order] flops"
    }
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, so it gets a tree of its
# own: one leaf buffer for each 20 um square of loads, then the repair below
# buffers the trunk.
set scan_en [[$block findBTerm scan_en] getNet]
set bin [expr {20 * [$block getDefUnits]}]
set bins {}
foreach term [$scan_en getITerms] {
    if {![$term isInputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    dict lappend bins $key "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
set leaves 0
dict for {key pins} $bins {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pins] \
        -buffer_name scan_en_leaf -net_name scan_en_leaf
    incr leaves
}
puts "scan_en leaf buffers: $leaves"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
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
