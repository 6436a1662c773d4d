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
