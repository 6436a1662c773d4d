source flow/settings/$::env(GFE_LEVEL).tcl
source flow/libraries.tcl
source flow/scan.tcl
set build $::env(GFE_BUILD)

read_db $build/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Plain flops become muxed scan flops of the same drive. Both have only QN,
# so the function keeps its polarity and the chains invert at every stage.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} continue
    set name [$inst getName]
    if {[llength [lmap pattern $scan_exclude { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
        lappend skipped $name
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set domain [clock_root [$inst findITerm CLK]]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    odb::dbStringProperty_create $scan_inst scan_clock $domain
    incr swapped
}
global_connect
puts "scan flops: $swapped, left out: [llength $skipped] ($skipped)"

# CLOCK DOMAINS
set domains {}
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_clock]
    if {$property ne "NULL"} {
        dict incr domains [$property getValue]
    }
}
dict for {domain count} $domains {
    puts "scan flops on '$domain': $count"
    if {![dict exists $scan_chains $domain]} {
        error "flops on clock '$domain' have no scan chains in the settings"
    }
}

write_db $build/4_scan.odb
write_def $build/4_scan.def
