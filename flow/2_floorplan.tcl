source flow/settings/$::env(GFE_LEVEL).tcl
source flow/libraries.tcl
set build $::env(GFE_BUILD)

# NETLIST AND CONSTRAINTS
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $build/1_synth.v
link_design $design
read_flow_constraints

# DIE, ROWS AND TRACKS
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl
if {[info exists track_script]} {
    source $track_script
}

# MACROS
set block [ord::get_db_block]
foreach {group master pattern places} $macro_places {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    set names [lsort -dictionary $names]
    if {[llength $names] != [llength $places]} {
        error "$group: [llength $names] instances of $master match $pattern, [llength $places] places given"
    }
    foreach name $names place $places {
        lassign $place x y orientation
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        puts "$group $name at $x $y $orientation"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# PINS
source flow/pins.tcl
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / 1000.0}]
set die_y1 [expr {[$die yMax] / 1000.0}]
foreach group [read_pin_file $pin_file] {
    lassign $group edge layer from to ports
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set along $from
    foreach port $ports {
        switch $edge {
            north { set location [list $along $die_y1] }
            south { set location [list $along 0] }
            east  { set location [list $die_x1 $along] }
            west  { set location [list 0 $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
    }
}

# TAPS AND HALOS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
