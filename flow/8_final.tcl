source flow/settings/$::env(GFE_LEVEL).tcl
source flow/libraries.tcl
set build $::env(GFE_BUILD)

# The routed and filled database is the final one. This stage checks that
# nothing is left unplaced or off its supply, and writes the views that the
# GDS merge and the sign-off run read.
read_db $build/7_route.odb
global_connect
check_placement

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are on no net"
}

# A net that once reached a port keeps the port's name after the port moved
# to another net (the scan outputs, once the chains were stitched), and a
# netlist then shows two drivers on one name. Such nets are renamed.
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename "[$bterm getName]_inside"
        incr renamed
    }
}
puts "nets renamed off their port's name: $renamed"

set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill
    }
}
puts "fill and decap cells: $fill"

write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v

# The GDS merge reads the same LEF files and the drawn layouts.
set streams [open $build/8_final.streams w]
puts $streams "--lef $tech_lef $cell_lefs --gds $gds_files"
close $streams
