source flow/settings/$::env(GFE_LEVEL).tcl
source flow/libraries.tcl
set build $::env(GFE_BUILD)

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $grt_layer_adjustment
global_route -congestion_report_file $build/7_groute_congestion.rpt -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# REPAIR ON GLOBAL ROUTES
# The memories keep their extra hold margin, as after the tree. A level with
# its own clock trunk first balances the trunk's branches again on the
# global routes.
global_route -start_incremental
if {[info exists clock_trunk]} {
    source flow/balance.tcl
    trunk_balance -global_routing
}
repair_design_with_scan
repair_timing -setup -setup_margin $grt_setup_margin
# A level without memories (the top) has no such margin.
set macro_clock_pins {}
foreach inst [expr {[info exists macro_hold_uncertainty] ? [[ord::get_db_block] getInsts] : {}}] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK"} {
            lappend macro_clock_pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
        }
    }
}
if {[llength $macro_clock_pins]} {
    set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
}
repair_hold $grt_hold_margin
if {[llength $macro_clock_pins]} {
    unset_clock_uncertainty -hold $macro_clock_pins
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/7_groute_congestion.rpt

estimate_parasitics -global_routing
report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_checks -path_delay min -scenes fast -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
write_db $build/7_groute.odb

# Detailed routing starts only on near-met timing. Edges short of tracks
# already stop global_route above.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < -$droute_setup_limit} {
    error "setup slack on global routes is [format %.1f $setup_slack] ps, beyond the [format %.0f $droute_setup_limit] ps that detailed routing starts from"
}

# FILL
# Every free site of every row is filled now rather than after routing, so
# that the router sees the decap cells' M1 shapes and routes around them.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
# Bounded in passes, so that a route that does not close still ends with its
# violations reported.
detailed_route -droute_end_iter $droute_passes -output_drc $build/7_route_drc.rpt -verbose 1
check_antennas -report_file $build/7_route_antennas.rpt

# ROUTED TIMING
# Once extracted, the constraints are read again, so that the port budgets
# count from the registers that sign-off picks on these wires.
extract_routed $build 7_route
read_flow_constraints
set_propagated_clock [all_clocks]
report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast
foreach corner {slow fast} {
    puts "mean register clock arrival at $corner: [format %.1f [mean_register_arrival clk $corner]] ps"
}
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_checks -path_delay min -scenes fast -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# ROUTED REPAIR
# Where the routed layout misses, or keeps less than the level's margins,
# one round of repair on the extracted wires: the fill comes out, the repairs change cells and buffers on the
# failing paths and drop the wires of the nets they touch, and those nets
# are routed again before the rows are filled afresh.
# The extracted wires are slower than the global routes' estimate on long
# nets: a slice output at the top reached 346 ps of slew against a limit of
# 320 ps (run r13 c), so the round also repairs slew and load.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_violations [sta::max_slew_violation_count]
set load_violations [sta::max_capacitance_violation_count]
lassign $route_repair_margins setup_aim hold_aim
if {$setup_slack < $setup_aim || $hold_slack < $hold_aim || $slew_violations || $load_violations} {
    puts [format "routed repair: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
              $setup_slack $hold_slack $slew_violations $load_violations]
    remove_fillers
    global_route -start_incremental
    repair_design_with_scan
    # The repaired nets are routed again afterwards, which took back a few
    # ps on the top, so the repair aims 5 ps beyond its margin.
    repair_timing -setup -setup_margin [expr {$setup_aim + 5}]
    trim_hold_buffers $setup_aim $hold_aim
    if {[llength $macro_clock_pins]} {
        set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins
    }
    repair_hold $hold_aim
    if {[llength $macro_clock_pins]} {
        unset_clock_uncertainty -hold $macro_clock_pins
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -droute_end_iter $droute_passes -output_drc $build/7_route_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement
    check_antennas -report_file $build/7_route_antennas.rpt

    extract_routed $build 7_route
    read_flow_constraints
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -scenes slow -format end -group_path_count 10
    report_checks -path_delay max -scenes slow -fields {slew cap fanout}
    report_checks -path_delay min -scenes fast -format end -group_path_count 10
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
}

# HOLD BUFFERS ON TIGHT PATHS
# Flat timing reads the top's input paths up to 11 ps tighter than the top
# alone, since its port reference register is picked over the slices'
# registers too. Hold buffers in the chain of single-load buffers ahead of
# an endpoint under that reserve take their SLVT twin where hold keeps its
# margin. The twin has the same footprint, so no wire changes.
if {[info exists flat_port_reserve]} {
    hasten_hold_buffers $flat_port_reserve $hold_aim
    report_worst_slack -max
    report_worst_slack -min
}

write_db $build/7_route.odb
write_def $build/7_route.def
write_sdc $build/7_route.sdc
