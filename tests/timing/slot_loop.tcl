# SLOT-UPDATE LOOP MARGIN
# The worst setup slack of the slot assigner's one-cycle loop on the slice's
# final layout at SS with the flow's extracted wires and 5% OCV, against the
# 60 ps that ECO A needs: every path that starts at the registers which make
# the lanes' miss bits (lookup, kind, cross) or at the slot base, and ends at
# a register of the slot assigner.

source flow/settings/gfe_slice.tcl
source flow/libraries.tcl
set build $::env(GFE_BUILD)
set need [expr {[info exists ::env(SLOT_LOOP_NEED_PS)] ? $::env(SLOT_LOOP_NEED_PS) : 60.0}]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/8_final.odb
if {[info exists ::env(SLOT_LOOP_EDIT)] && $::env(SLOT_LOOP_EDIT) ne ""} {
    source $::env(SLOT_LOOP_EDIT)
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $build/7_route.spef

set loop [get_cells -quiet u_resolve.u_slots.*]
set registers [lsearch -all -inline -not -exact [lmap cell $loop { expr {[get_property $cell is_sequential] ? $cell : ""} }] ""]
if {![llength $registers]} {
    puts "SLOTLOOP FAIL: no register of the slot assigner"
    exit 1
}
set sources [get_cells -quiet {u_resolve.u_slots.held_lookup* u_resolve.u_slots.held_kind* u_resolve.u_slots.held_cross* u_resolve.u_slots.base*}]
if {![llength $sources]} {
    puts "SLOTLOOP FAIL: no miss-bit or base register"
    exit 1
}
report_checks -path_delay max -from $sources -to $registers -fields {slew cap fanout}
set path [lindex [find_timing_paths -path_delay max -from $sources -to $registers] 0]
set slack [get_property $path slack]
puts [format "slot loop: %d source registers, worst setup slack %.1f ps at SS, %.1f ps needed" [llength $sources] $slack $need]
if {$slack < $need} {
    puts "SLOTLOOP FAIL"
    exit 1
}
puts "SLOTLOOP PASS"
