source flow/settings/$::env(GFE_LEVEL).tcl
source flow/libraries.tcl
set build $::env(GFE_BUILD)
set corner $::env(GFE_CORNER)

# One corner a session, so that each view keeps its own clock-to-output. The
# view's constraints leave out the port drivers, which the top supplies.
read_db $build/5_place.odb
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_sdc $sdc_view
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
