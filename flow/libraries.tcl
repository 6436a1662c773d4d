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

# HOLD REPAIR
# Hold buffers are taken in the LVT flavour only. The RVT buffer that the
# repair prefers is 2.5 times slower at SS than at FF, so on the top's L2
# return inputs each ps of hold bought at FF cost 3.9 ps more setup at SS
# than an LVT buffer (run r13 c).
proc repair_hold {margin} {
    set others {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}
    set_dont_use $others
    repair_timing -hold -hold_margin $margin
    unset_dont_use $others
}

# HOLD BUFFER TRIM
# Hold buffers that the repairs before routing put on a path whose routed
# hold keeps more than its margin, where that path now misses setup, come
# out again, nearest the endpoint first, as long as hold keeps its margin.
# The L2 return inputs kept 25.7 ps of hold at FF behind ten buffers
# while they missed setup by 1.7 ps at SS (run r13 e).
proc data_arrival_early {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.e]+):} $text -> early]} {
        return ""
    }
    return $early
}

proc trim_hold_buffers {setup_aim hold_aim} {
    set block [ord::get_db_block]
    set removed {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -slack_max $setup_aim] {
        set endpoint [get_property $path endpoint]
        set hold_path [lindex [find_timing_paths -path_delay min -scenes fast -to $endpoint] 0]
        if {$hold_path eq ""} continue
        set spare [expr {[get_property $hold_path slack] - $hold_aim}]
        set term [$block findITerm [get_full_name $endpoint]]
        if {$term eq "NULL"} continue
        while {$spare > 0} {
            set driver [[$term getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set name [$inst getName]
            if {![string match hold* $name] || ![string match BUF* [[$inst getMaster] getName]]} break
            if {[llength [[$driver getNet] getITerms]] != 2} break
            set in [data_arrival_early [get_pins $name/A] fast]
            set out [data_arrival_early [get_pins $name/Y] fast]
            if {$in eq "" || $out eq "" || $out - $in > $spare} break
            set spare [expr {$spare - ($out - $in)}]
            lappend removed $name
            remove_buffers [list $name]
        }
    }
    puts "hold buffer trim: [llength $removed] buffers removed"
}

# HOLD BUFFER FLAVOUR
# On a routed layout a hold buffer that cannot come out can still take its
# SLVT twin, which has the same footprint and pins, so no wire changes. The
# walk is that of the trim above, and a swap stays only where the path's hold
# keeps its margin at FF.
proc hasten_hold_buffers {setup_aim hold_aim} {
    set block [ord::get_db_block]
    set swapped {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -slack_max $setup_aim] {
        set endpoint [get_property $path endpoint]
        set term [$block findITerm [get_full_name $endpoint]]
        if {$term eq "NULL"} continue
        while {1} {
            set driver [[$term getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master]} break
            if {[llength [[$driver getNet] getITerms]] != 2} break
            set term [$inst findITerm A]
            if {![string match hold* $name]} continue
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
            set twin [get_lib_cells -quiet */${stem}SL]
            if {$twin eq ""} continue
            set cell [get_cells $name]
            replace_cell $cell $twin
            set hold_path [lindex [find_timing_paths -path_delay min -scenes fast -to $endpoint] 0]
            if {$hold_path eq "" || [get_property $hold_path slack] < $hold_aim} {
                replace_cell $cell [get_lib_cells */$master]
                break
            }
            lappend swapped $name
            if {[get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $endpoint] 0] slack] >= $setup_aim} break
        }
    }
    puts "hold buffer flavour: [llength $swapped] buffers made SLVT"
    return $swapped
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

# ROUTED EXTRACTION
# The routed layout is written as DEF and extracted by the open extractor
# that sign-off runs. The router's own extraction spread a long wire's
# capacitance along it, where sign-off's lumps it at the wire's ends: the
# top's west trunk wires came out 2 ps a stage faster, and port hold 8 ps
# better than sign-off read it (run r10 c). The parasitics are read for
# every corner loaded.
proc extract_routed {build name} {
    write_def $build/$name.def
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            lappend cuts [$layer getName] [$layer getResistance]
        }
    }
    set threads [expr {[info exists ::env(GFE_THREADS)] ? $::env(GFE_THREADS) : 4}]
    set ::env(GFE_EXTRACT_DEF) $build/$name.def
    set ::env(GFE_EXTRACT_CUTS) $cuts
    set ::env(GFE_EXTRACT_SPEF) $build/$name.spef
    exec openroad -exit -no_init -no_splash -threads $threads flow/extract.tcl > $build/logs/${name}_extract.log 2>@1
    read_spef $build/$name.spef
}

# PORT REFERENCE REGISTERS
# Sign-off times one corner a session, and its port budgets count from the
# register whose clock arrival lies nearest that corner's mean. With both
# corners loaded, the constraints' own pick is the register nearest the mean
# at both, whose fast arrival stood 4.6 ps later than sign-off's at the top
# (run r10 c), so the flow read input hold as met where sign-off missed it.
# The flow keeps the constraints' register, and moves each budget by the
# difference in arrival to sign-off's register of that side: the fast
# corner's for -min, the slow corner's for -max. Memories, hardened blocks
# and clock dividers are no candidates, as in sign-off.
proc port_reference_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set drives_clock 0
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            lappend pins $pin
        }
    }
    set chosen {}
    foreach scene {fast slow} {
        set times {}
        foreach pin $pins {
            set at [clock_arrival $pin $clock $scene]
            if {$at ne ""} {
                lappend times [list [get_full_name $pin] $at]
            }
        }
        if {![llength $times]} {
            error "no register of clock $clock has an arrival at $scene"
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 1}]] / [llength $times]}]
        set ranked [lmap entry $times {list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0] [lindex $entry 1]}]
        dict set chosen $scene [lrange [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 1 2]
    }
    return $chosen
}

# A port delay against a reference pin, moved to sign-off's register of
# its side: later for an input, earlier for an output.
proc flow_port_delay {command arguments} {
    set at [lsearch -exact $arguments -reference_pin]
    if {$at < 0} {
        return [uplevel 1 [list ::flow_$command {*}$arguments]]
    }
    set clock [get_name [get_clocks [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]]]
    if {"-min" in $arguments} {
        set shift [dict get $::flow_port_shifts $clock fast]
    } elseif {"-max" in $arguments} {
        set shift [dict get $::flow_port_shifts $clock slow]
    } else {
        error "$command with a reference pin names neither -min nor -max: $arguments"
    }
    set delay [lindex $arguments end-1]
    if {![string is double -strict $delay]} {
        error "$command: no delay ahead of the ports in $arguments"
    }
    if {$command eq "set_output_delay"} {
        set shift [expr {-$shift}]
    }
    lset arguments end-1 [expr {$delay + $shift}]
    uplevel 1 [list ::flow_$command {*}$arguments]
}

# CONSTRAINTS OF THE FLOW
# The level's functional constraints, and the flow's own reserves: each
# entry of path_reserves {from-patterns to-patterns ps} bounds the paths
# from those registers to those registers at one period less the reserve,
# so that repair keeps that much slack on them for a planned change. Sign-off
# reads the functional constraints alone. Once the tree is built, the port
# budgets count from the reference registers above.
proc read_flow_constraints {} {
    global sdc_func path_reserves
    read_sdc $sdc_func
    if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength [sta::scenes]] > 1} {
        set ::flow_port_shifts {}
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set words [at_mean_arrival $name]
            set at [lsearch -exact $words -reference_pin]
            if {$at < 0} continue
            set own [lindex $words [expr {$at + 1}]]
            dict for {scene entry} [port_reference_pins $name] {
                lassign $entry pin time
                set shift [expr {$time - [clock_arrival $own $name $scene]}]
                dict set ::flow_port_shifts $name $scene $shift
                puts [format "port reference of %s at %s: %s, %+.1f ps from %s" $name $scene $pin $shift [get_full_name $own]]
            }
        }
        foreach command {set_input_delay set_output_delay} {
            rename $command ::flow_$command
            proc $command {args} "flow_port_delay $command \$args"
        }
        set failed [catch {read_sdc $sdc_func} message]
        foreach command {set_input_delay set_output_delay} {
            rename $command {}
            rename ::flow_$command $command
        }
        if {$failed} {
            error $message
        }
    }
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
