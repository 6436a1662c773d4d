# TECHNOLOGY AND CELLS
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach vt {R L SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# FILL
# Largest first, so that the filler takes the fewest cells, in each
# threshold flavour, since a gap takes the implant of its neighbours. The
# decap cells carry M1 shapes and go in before detailed routing.
set fill_cells {}
foreach vt {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# PORT BUFFERS
set port_buffer BUFx3_ASAP7_75t_L

# SPARE CELLS
# The mix placed beside the unit that each level names as its spare anchor:
# 104 gates and 8 flops, against the 60 gates and 4 flops, and the 80 gates
# and one flop, that the two planned changes take.
set spare_cells {
    NAND2x1_ASAP7_75t_R 12 NOR2x1_ASAP7_75t_R 12 INVx1_ASAP7_75t_R 12 AND2x2_ASAP7_75t_R 8
    OR2x2_ASAP7_75t_R 8 XOR2x1_ASAP7_75t_R 8 AO22x1_ASAP7_75t_R 8 OA22x2_ASAP7_75t_R 8
    AOI21x1_ASAP7_75t_R 8 OAI21x1_ASAP7_75t_R 8 MAJx2_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 8
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flops 8

# DRAWN LAYOUTS
set gds_files {}
foreach vt {R L SL} {
    lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# MACROS
lappend cell_lefs {*}$macro_lefs
if {[info exists macro_gds]} {
    lappend gds_files {*}$macro_gds
}
lappend slow_libs {*}$macro_slow_libs

# FAST CORNER
set fast_libs {}
foreach vt {R L SL} {
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_FF_nldm_211120.lib.gz
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_FF_nldm_211120.lib.gz
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_FF_nldm_211120.lib.gz
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
lappend fast_libs {*}$macro_fast_libs

# TYPICAL CORNER
set typical_libs {}
foreach vt {R L SL} {
    lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
    lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
    lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
    lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
    lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
lappend typical_libs {*}$macro_typical_libs

# DESIGN REPAIR
# The constraints hold scan_en constant, and the repair leaves a constant
# net's slew alone and may size its buffers down, so every repair of slew
# and load runs with the constant lifted. The margin, in percent of the
# Liberty limit, covers the step from estimated to extracted wires.
set repair_slew_margin 10
proc repair_design_with_scan {} {
    set scan_en [get_ports -quiet scan_en]
    if {[llength $scan_en]} {
        unset_case_analysis $scan_en
    }
    repair_design -slew_margin $::repair_slew_margin
    if {[llength $scan_en]} {
        set_case_analysis 0 $scan_en
    }
}

# CLOCK ARRIVAL
# Mean of the early and late rising arrival of a clock at a pin, in ps, at
# one scene or at the only corner loaded; empty where the clock arrives not.
proc clock_arrival {pin clock {scene ""}} {
    set command [list report_arrival -digits 6 $pin]
    if {$scene ne ""} {
        set command [list report_arrival -scene $scene -digits 6 $pin]
    }
    with_output_to_variable text $command
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# INSERTION DELAY
# Mean clock arrival, in ps, at the clock pins of the level's own registers
# on one clock (hardened blocks and memories left out), at one scene, or at
# the only corner loaded where none is given.
proc mean_register_arrival {clock {scene ""}} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set at [clock_arrival $pin $clock $scene]
        if {$at eq ""} continue
        set sum [expr {$sum + $at}]
        incr count
    }
    if {!$count} {
        error "no register of clock $clock has an arrival"
    }
    expr {$sum / $count}
}

# CONSTRAINTS OF THE FLOW
# The level's functional constraints, and the flow's own reserves: each
# entry of path_reserves {from-patterns to-patterns ps} bounds the paths
# from those registers to those registers at one period less the reserve,
# so that repair keeps that much slack on them for a planned change. Sign-off
# reads the functional constraints alone.
proc read_flow_constraints {} {
    global sdc_func path_reserves
    read_sdc $sdc_func
    if {![info exists path_reserves]} return
    set period [get_property [get_clocks clk] period]
    foreach {from to reserve} $path_reserves {
        set sources [get_cells -quiet $from]
        set sinks {}
        foreach cell [get_cells -quiet $to] {
            if {[get_property $cell is_sequential]} {
                lappend sinks $cell
            }
        }
        if {![llength $sources] || ![llength $sinks]} {
            error "path reserve: no register matches $from or $to"
        }
        set_max_delay [expr {$period - $reserve}] -from $sources -to $sinks
        puts [format "path reserve: %d to %d registers bounded at %.1f ps" [llength $sources] [llength $sinks] [expr {$period - $reserve}]]
    }
}
