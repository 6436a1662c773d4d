source flow/settings/$::env(GFE_LEVEL).tcl
source flow/libraries.tcl
set build $::env(GFE_BUILD)

read_db $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $grid_straps {
    add_pdn_stripe -grid core {*}$strap
}
foreach connect $grid_connects {
    add_pdn_connect -grid core {*}$connect
}

# EDGE STRAPS
# A row that ends at a macro's halo takes its supply over M1 and M2 from the
# nearest strap inside it. Where that strap stands further than the reach
# set for the level, one more pair goes just inside the row's end, so that a
# clock buffer placed there is not fed over micrometres of rail.
if {[info exists grid_edge_reach]} {
    lassign $grid_edge_strap layer width spacing
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set core_x0 [expr {[$core xMin] / double($micron)}]
    set core_x1 [expr {[$core xMax] / double($micron)}]
    set pitch [dict get [lindex $grid_straps 0] -pitch]
    set offset [dict get [lindex $grid_straps 0] -offset]
    set pair [expr {2 * $width + $spacing}]
    # Row ends beside a macro, and the side on which the row lies.
    set edges {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set x0 [expr {[$box xMin] / double($micron)}]
        set x1 [expr {[$box xMax] / double($micron)}]
        if {$x0 > $core_x0 + 0.01} { dict set edges [format %.3f $x0] start }
        if {$x1 < $core_x1 - 0.01} { dict set edges [format %.3f $x1] end }
    }
    set added 0
    dict for {edge side} $edges {
        # Centres of the regular pairs on the row's side of the edge.
        set nearest 1e9
        set k [expr {int(floor(($edge - $core_x0 - $offset) / $pitch))}]
        foreach n [list [expr {$k - 1}] $k [expr {$k + 1}] [expr {$k + 2}]] {
            set centre [expr {$core_x0 + $offset + $n * $pitch + $pair / 2.0 - $width / 2.0}]
            if {$side eq "start" && $centre - $pair / 2.0 > $edge} {
                set nearest [expr {min($nearest, $centre - $edge)}]
            }
            if {$side eq "end" && $centre + $pair / 2.0 < $edge} {
                set nearest [expr {min($nearest, $edge - $centre)}]
            }
        }
        if {$nearest <= $grid_edge_reach} continue
        set inset [expr {$pair / 2.0 + 0.1}]
        set centre [expr {$side eq "start" ? $edge + $inset : $edge - $inset}]
        # The pair's first strap centre, as -offset counts it from the core.
        set first [expr {$centre - $pair / 2.0 + $width / 2.0 - $core_x0}]
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
            -offset [format %.3f $first] -pitch $pitch -number_of_straps 1
        puts [format "edge strap pair at %.3f um: the row %s at %.3f um was %.2f um from a strap" \
            $centre $side $edge $nearest]
        incr added
    }
    puts "edge strap pairs: $added"
}

# MACRO GRIDS
foreach {name orientations straps connects} $macro_grids {
    define_pdn_grid -name $name -voltage_domains CORE -macro -orient $orientations \
        -halo [list $halo $halo $halo $halo] -default
    foreach strap $straps {
        add_pdn_stripe -grid $name {*}$strap
    }
    foreach connect $connects {
        add_pdn_connect -grid $name {*}$connect
    }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
