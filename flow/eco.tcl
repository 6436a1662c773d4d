# NETLIST EDITS OF A ROUTED LEVEL
# The patch that flow/eco_b_cones.py writes calls these procs. Every net whose
# pins change is collected in ::eco_touched_nets, every new or reused cell in
# ::eco_new_cells, and every new register in ::eco_new_flops.

set ::eco_touched_nets {}
set ::eco_new_cells {}
set ::eco_new_flops {}
set ::eco_freed_ties {}
set ::eco_taps [dict create]
set ::eco_beside [dict create]

proc eco_net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched_nets [$net getName] 1
    }
}

proc eco_connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: [[$inst getMaster] getName] has no pin $pin"
    }
    eco_touch [$term getNet]
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect $net
    eco_touch $net
}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_gate {name master pins} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    foreach {pin net} $pins {
        eco_connect $inst $pin [eco_net_of $net]
    }
    lappend ::eco_new_cells $inst
}

# A new register is a scan flop. A spare flop of the base is taken where one
# is named: its loop, scan enable and scan input come off, and its tie is
# freed. A new register with a base register named beside it is placed there.
# Clock and chain follow once the register is placed.
proc eco_flop {name master spare d q clock anchors {beside ""}} {
    set block [ord::get_db_block]
    if {$spare ne ""} {
        set inst [eco_inst_of $spare]
        # spare ties and their nets are kept from the repairs
        foreach pin {SE SI} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal]} {
                        [$term getInst] setDoNotTouch 0
                        lappend ::eco_freed_ties [$term getInst]
                    }
                }
            }
        }
        foreach pin {D QN SE SI} {
            set term [$inst findITerm $pin]
            eco_touch [$term getNet]
            $term disconnect
        }
    } else {
        regsub {^DFFHQNx} $master SDFHx scan_master
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
    }
    eco_connect $inst D [eco_net_of $d]
    eco_connect $inst QN [eco_net_of $q]
    if {$spare eq ""} {
        lappend ::eco_new_cells $inst
        if {$beside ne ""} {
            dict set ::eco_beside $inst [eco_inst_of $beside]
        }
    }
    lappend ::eco_new_flops [list $inst $name [expr {$spare ne ""}] $anchors]
}

# The loads of a base net move to the patch net, and its old driver is left
# to the sweep.
proc eco_redrive {name patch} {
    set net [eco_net_of $name]
    set target [eco_net_of $patch]
    if {[llength [$net getBTerms]]} {
        error "eco: $name reaches a port"
    }
    eco_touch $net
    eco_touch $target
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            $term disconnect
        } else {
            $term disconnect
            $term connect $target
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict unset ::eco_touched_nets $name
    odb::dbNet_destroy $net
}

proc eco_rewire {inst_name pin patch} {
    eco_connect [eco_inst_of $inst_name] $pin [eco_net_of $patch]
}

proc eco_port {port patch} {
    error "eco: output port $port would need a new driver, which this flow does not edit"
}

proc eco_taps {name taps} {
    dict set ::eco_taps $name $taps
}

proc eco_remove {name} {
    set inst [eco_inst_of $name]
    foreach term [$inst getITerms] {
        eco_touch [$term getNet]
    }
    odb::dbInst_destroy $inst
}

# PLACEMENT OF NEW CELLS
# Each new cell starts at the median of the centres of its small nets, the
# placed base cells fixed and the new ones moving, which settles in a few
# rounds. The median keeps a cell beside most of its neighbours where a reset
# or a long control net would pull a mean across a slice. The legaliser then
# moves only the new cells, the others locked. A new register placed beside a
# base register stays there, and any other new register goes beside the
# nearest register of its unit and clock. A net with a buffer tree offers a tap along its
# whole length, so it pulls a cell only towards its pin nearest the cell's
# place in the round before: a tree that runs across the die would otherwise
# draw a cell halfway along it, and the copied order count sat 300 um east
# of its own registers, by the root of the released flag's tree.
proc eco_median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc eco_seed_places {} {
    set moving [dict create]
    foreach inst $::eco_new_cells {
        dict set moving $inst {}
    }
    dict for {inst other} $::eco_beside {
        dict set moving $inst [$other getLocation]
    }
    set tree_pins [dict create]
    dict for {name taps} $::eco_taps {
        set places {}
        foreach tap_name [concat [list $name] $taps] {
            set tap [[ord::get_db_block] findNet $tap_name]
            if {$tap eq "NULL"} continue
            foreach other [$tap getITerms] {
                set cell [$other getInst]
                if {[dict exists $moving $cell] || [$cell getPlacementStatus] in {NONE UNPLACED}} continue
                lappend places [$cell getLocation]
            }
        }
        dict set tree_pins $name $places
    }
    for {set round 0} {$round < 30} {incr round} {
        foreach inst [dict keys $moving] {
            if {[dict exists $::eco_beside $inst]} continue
            set xs {}
            set ys {}
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[dict exists $tree_pins [$net getName]]} {
                    set place [dict get $moving $inst]
                    set places [dict get $tree_pins [$net getName]]
                    if {$place eq {}} {
                        # a cell that only trees reach yet waits some rounds
                        # for its other neighbours, then starts at the trees'
                        # median
                        if {$round < 5 || ![llength $places]} continue
                        lappend xs [eco_median [lmap other $places {lindex $other 0}]]
                        lappend ys [eco_median [lmap other $places {lindex $other 1}]]
                        continue
                    }
                    lassign $place px py
                    set best 1e18
                    foreach other $places {
                        lassign $other x y
                        set distance [expr {abs($x - $px) + abs($y - $py)}]
                        if {$distance < $best} {
                            set best $distance
                            set nearest $other
                        }
                    }
                    if {$best < 1e18} {
                        lappend xs [lindex $nearest 0]
                        lappend ys [lindex $nearest 1]
                    }
                    continue
                }
                if {[llength [$net getITerms]] > 12} continue
                set sum_x 0.0
                set sum_y 0.0
                set count 0
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} continue
                    if {[dict exists $moving $cell]} {
                        set place [dict get $moving $cell]
                        if {$place eq {}} continue
                        lassign $place x y
                    } else {
                        if {[$cell getPlacementStatus] in {NONE UNPLACED}} continue
                        lassign [$cell getLocation] x y
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
                if {$count} {
                    lappend xs [expr {$sum_x / $count}]
                    lappend ys [expr {$sum_y / $count}]
                }
            }
            if {[llength $xs]} {
                dict set moving $inst [list [expr {round([eco_median $xs])}] [expr {round([eco_median $ys])}]]
            }
        }
    }
    # A new register stands beside the register of its unit nearest its
    # seed, whose clock leaf it joins, so that no leaf gets a long branch.
    foreach entry $::eco_new_flops {
        lassign $entry inst name spare anchors
        if {$spare || [dict exists $::eco_beside $inst]} continue
        set place [dict get $moving $inst]
        if {$place eq {}} continue
        set nearest [eco_nearest_anchor $anchors {*}$place]
        if {$nearest ne ""} {
            dict set moving $inst [$nearest getLocation]
        }
    }
    dict for {inst place} $moving {
        if {$place eq {}} {
            error "eco: [$inst getName] connects to no placed cell"
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
}

# Each input of a new cell on a net with a buffer tree takes the tap whose
# nearest pin is nearest the cell.
proc eco_pick_taps {} {
    set moved 0
    foreach inst $::eco_new_cells {
        lassign [$inst getLocation] x y
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            set net [$term getNet]
            if {$net eq "NULL" || ![dict exists $::eco_taps [$net getName]]} continue
            set best ""
            set best_distance 1e18
            foreach name [concat [list [$net getName]] [dict get $::eco_taps [$net getName]]] {
                set tap [[ord::get_db_block] findNet $name]
                if {$tap eq "NULL"} continue
                foreach other [$tap getITerms] {
                    if {[$other getInst] eq $inst} continue
                    lassign [[$other getInst] getLocation] ox oy
                    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $tap
                    }
                }
            }
            if {$best ne "" && $best ne $net} {
                eco_connect $inst [[$term getMTerm] getName] $best
                incr moved
            }
        }
    }
    return $moved
}

# The base's cells and masters, so that the legaliser holds every cell
# that the patch and its repairs left as it was.
proc eco_snapshot {} {
    set ::eco_base_masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_base_masters [$inst getName] [[$inst getMaster] getName]
    }
}

proc eco_legalize {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_base_masters $name]} continue
        if {[dict get $::eco_base_masters $name] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend held $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
}

# REPAIR SCOPE
# Repairs may size new cells and the cells on touched nets, and buffer
# touched nets. Every other base cell and net is held with dont_touch for the
# time of the repairs, since a whole-level repair on these wires rebuilds
# paths that sign-off already passed.
proc eco_hold_base {} {
    set block [ord::get_db_block]
    set free [dict create]
    foreach inst $::eco_new_cells {
        dict set free [$inst getName] 1
    }
    foreach name [dict keys $::eco_touched_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
        foreach term [$net getITerms] {
            dict set free [[$term getInst] getName] 1
        }
    }
    set ::eco_held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [dict exists $free [$inst getName]]} continue
        $inst setDoNotTouch 1
        lappend ::eco_held $inst
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net isSpecial] || [dict exists $::eco_touched_nets [$net getName]]} continue
        $net setDoNotTouch 1
        lappend ::eco_held $net
    }
    puts "eco: [dict size $free] cells free for repair, [llength $::eco_held] cells and nets held"
}

proc eco_release_base {} {
    foreach object $::eco_held {
        $object setDoNotTouch 0
    }
    set ::eco_held {}
}

# New cells that the repairs made join the patch's list. Their nets, and
# those of resized cells, whose pins now stand elsewhere, count as touched.
proc eco_collect_new {} {
    set known [dict create]
    foreach inst $::eco_new_cells {
        dict set known [$inst getName] 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_base_masters $name]} {
            if {[dict get $::eco_base_masters $name] eq [[$inst getMaster] getName]} continue
        } elseif {![dict exists $known $name]} {
            lappend ::eco_new_cells $inst
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                eco_touch $net
            }
        }
    }
}

# Buffers that the slew repair strings along a long new wire are small ones
# spaced at the slew limit, and the setup repair leaves a path that misses by
# half a period alone. Those on nets of some length take a stronger master.
proc eco_strengthen_buffers {master min_span} {
    set cell [[ord::get_db] findMaster $master]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::eco_base_masters [$inst getName]]} continue
        if {![string match BUF* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            foreach other [[$term getNet] getITerms] {
                lassign [[$other getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
        if {$span < $min_span} continue
        $inst swapMaster $cell
        incr changed
    }
    return $changed
}

# CLOCK AND CHAIN OF NEW REGISTERS
# The named register on a scan chain nearest a place, or "" if none is.
proc eco_nearest_anchor {anchors x y} {
    set nearest ""
    set best 1e18
    foreach anchor_name $anchors {
        set anchor [[ord::get_db_block] findInst $anchor_name]
        if {$anchor eq "NULL" || [$anchor findITerm SI] eq "NULL"} continue
        if {[[$anchor findITerm SI] getNet] eq "NULL"} continue
        lassign [$anchor getLocation] ax ay
        set distance [expr {abs($ax - $x) + abs($ay - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $anchor
        }
    }
    return $nearest
}

# A new register takes the clock leaf and scan enable of the nearest register
# of its unit on the same clock, and enters the chain just ahead of it. A
# reused spare keeps its own leaf.
proc eco_stitch {} {
    set block [ord::get_db_block]
    foreach entry $::eco_new_flops {
        lassign $entry inst name spare anchors
        set nearest [eco_nearest_anchor $anchors {*}[$inst getLocation]]
        if {$nearest eq ""} {
            error "eco: no register on a chain for $name"
        }
        if {!$spare} {
            eco_connect $inst CLK [[$nearest findITerm CLK] getNet]
        }
        eco_connect $inst SE [[$nearest findITerm SE] getNet]
        eco_connect $inst SI [[$nearest findITerm SI] getNet]
        eco_connect $nearest SI [[$inst findITerm QN] getNet]
        puts "eco: $name on [[[$inst findITerm CLK] getNet] getName], ahead of [$nearest getName] in its chain"
    }
    foreach tie [lsort -unique $::eco_freed_ties] {
        foreach term [$tie getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                $term disconnect
                if {![llength [$net getITerms]]} {
                    dict unset ::eco_touched_nets [$net getName]
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $tie
    }
}

# Nets left with no pins go, and every touched net loses its wires.
proc eco_clear_wires {} {
    set block [ord::get_db_block]
    set cleared 0
    foreach name [dict keys $::eco_touched_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            odb::dbNet_destroy $net
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# REPAIR, ROUTING AND ROUTED TIMING
# The long wires from the credit counters take LVT and SLVT buffers, as the
# base's own repairs chose there. RVT ones gave 140 ps a stage at SS.
proc eco_repair {setup_aim hold_aim} {
    eco_hold_base
    set slow_buffers {BUF*_ASAP7_75t_R}
    set_dont_use $slow_buffers
    repair_design_with_scan
    puts "eco: [eco_strengthen_buffers BUFx6f_ASAP7_75t_SL 60] buffers on long new wires made stronger"
    repair_timing -setup -setup_margin $setup_aim
    unset_dont_use $slow_buffers
    repair_hold $hold_aim
    eco_release_base
    eco_collect_new
    eco_legalize
    check_placement
    puts "eco: [llength $::eco_new_cells] new cells after repair"
}

proc eco_route {build} {
    global droute_passes
    set block [ord::get_db_block]
    # A pin without an access point (DRT-1231) stops the router on nets that
    # the patch did not touch. Their wires are cleared as well and the route
    # runs again.
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -droute_end_iter $droute_passes -output_drc $build/7_route_drc.rpt -verbose 1} message]} {
            break
        }
        if {$attempt >= 3 || ![regexp {DRT-1231} $message]} {
            error $message
        }
        puts "eco: detailed route stopped ($message), clearing the nets named"
        foreach name [regexp -all -inline {net \S+} $message] {
            set net [$block findNet [lindex $name 1]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    check_antennas -report_file $build/7_route_antennas.rpt
}

proc eco_routed_timing {build} {
    extract_routed $build 7_route
    read_flow_constraints
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -scenes slow -format end -group_path_count 10
    report_checks -path_delay max -scenes slow -fields {slew cap fanout}
    report_checks -path_delay min -scenes fast -format end -group_path_count 10
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
}
