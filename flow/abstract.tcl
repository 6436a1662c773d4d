source flow/settings/$::env(GFE_LEVEL).tcl
source flow/libraries.tcl
set build $::env(GFE_BUILD)
set corner $::env(GFE_CORNER)
set stage $::env(GFE_VIEW_STAGE)

# One corner a session, so that each view keeps its own clock-to-output. The
# view's constraints leave out the port drivers, which the top supplies.
# From the final database the clock tree is built and the wires extracted, so
# the view carries the slice's own insertion delay; from a placed one the
# clock is ideal.
read_db $build/$stage.odb
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
if {$stage eq "8_final"} {
    set ::clock_tree_built 1
}
read_sdc $sdc_view
source $platform/setRC.tcl
if {$stage eq "8_final"} {
    set_propagated_clock [all_clocks]
    read_spef $build/7_route.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}

# The block's insertion delay at this corner, the mean clock arrival at its
# own registers, for the top's clock trunk to balance against: one line for
# each slew at the clock pin, in ps, since the top's trunk gives it 20 to
# 45 ps where the view's constraints give none. It is the nominal arrival,
# without the view's variation.
unset_timing_derate
set channel [open $build/${design}_$corner.insertion w]
foreach slew {0 10 20 40 80} {
    set_input_transition $slew [get_ports clk]
    puts $channel [format "%d %.1f" $slew [mean_register_arrival clk]]
}
close $channel
