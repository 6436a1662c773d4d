source flow/settings/$::env(GFE_LEVEL).tcl
source flow/libraries.tcl
source flow/eco.tcl
set build $::env(GFE_BUILD)
set base $::env(GFE_BASE)

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $base/8_final.odb
eco_snapshot
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}
set block [ord::get_db_block]

# BASE TIMING
read_spef $base/7_route.spef
report_worst_slack -max
report_worst_slack -min

# NETLIST PATCH
# The clock tree, the macros and the grid stay. Fill comes out so that the
# new cells find sites, and goes back once they are legal. With
# GFE_ECO_JUDGE = 1 the stage ends at the placed patch, written as
# eco_placed.odb, so that its netlist can be proved before any routing.
set judge [expr {[info exists ::env(GFE_ECO_JUDGE)] && $::env(GFE_ECO_JUDGE)}]
remove_fillers
if {!$judge} {
    global_route -start_incremental
}
source $build/eco_patch.tcl
puts "eco: [llength $::eco_new_cells] new cells, [llength $::eco_new_flops] registers"
eco_seed_places
puts "eco: [eco_pick_taps] inputs moved to a nearer tap of their net"
eco_seed_places
eco_legalize
eco_stitch
check_placement

# REPAIR OF THE PATCH
# The base nets keep their extracted wires and the new nets their estimate
# from placement. The base met its margins, so the repairs act on the new
# logic and what it loads.
lassign $route_repair_margins setup_aim hold_aim
estimate_parasitics -placement
read_spef $base/7_route.spef
report_worst_slack -max
report_worst_slack -min
eco_repair $setup_aim $hold_aim

# PATCH TIMING
estimate_parasitics -placement
read_spef $base/7_route.spef
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells eco_b_*]] -fields {slew cap fanout}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout}
report_worst_slack -max
report_worst_slack -min
if {$judge} {
    write_db $build/eco_placed.odb
    exit
}

# INCREMENTAL ROUTING
set cleared [eco_clear_wires]
puts "eco: wires cleared on $cleared nets, [dict size $::eco_touched_nets] nets touched"
global_route -end_incremental -congestion_report_file $build/7_groute_congestion.rpt
filler_placement $fill_cells
global_connect
check_placement

eco_route $build

# ROUTED TIMING
# Where the routed patch misses, the repair runs again on the extracted
# wires, at most twice, each round with its own incremental route. A round
# on a layout that already meets took setup from +2.3 to +1.5 ps and hold
# from +5.6 to +3.7 ps, so only a miss starts one.
eco_routed_timing $build
for {set round 1} {$round <= 2} {incr round} {
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$setup_slack >= 0 && $hold_slack >= 0} break
    puts [format "eco: routed repair round %d: setup %.1f ps, hold %.1f ps" $round $setup_slack $hold_slack]
    remove_fillers
    global_route -start_incremental
    eco_repair $setup_aim $hold_aim
    eco_clear_wires
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement
    eco_route $build
    eco_routed_timing $build
}

# HOLD BUFFERS ON TIGHT PATHS
hasten_hold_buffers $flat_port_reserve $hold_aim
report_worst_slack -max
report_worst_slack -min

report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay min -scenes fast -fields {slew cap fanout}
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells eco_b_*]] -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/7_route.odb
write_def $build/7_route.def
write_sdc $build/7_route.sdc
