# Clock port that reaches a register's clock pin through buffers,
# inverters and clock gates; empty where none does.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {CKINV*} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Hardened blocks on chain bit, in the order that the netlist threads them.
proc chain_blocks {bit} {
    set block [ord::get_db_block]
    set blocks {}
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    while {$net ne "NULL"} {
        set next ""
        foreach term [$net getITerms] {
            if {[[[$term getInst] getMaster] isBlock] && [[$term getMTerm] getName] eq "scan_in\[$bit\]"} {
                set next [$term getInst]
            }
        }
        if {$next eq "" || $next in $blocks} break
        lappend blocks $next
        set net [[$next findITerm "scan_out\[$bit\]"] getNet]
    }
    return $blocks
}

# Threads flops from a source net into a sink, which is a block's scan input
# or a scan output port.
proc stitch_segment {flops net sink} {
    set block [ord::get_db_block]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$flop getName]_scan]
            [$flop findITerm QN] connect $net
        }
    }
    set old [$sink getNet]
    if {$old eq $net} return
    $sink disconnect
    $sink connect $net

    # The RTL ties unused scan outputs low; the tie cell goes with its last load.
    if {$old eq "NULL"} return
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set term [lindex [$old getITerms] 0]
        if {[$term isOutputSignal]} {
            odb::dbInst_destroy [$term getInst]
        }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}

# Centre of a port or block pin, in DBU.
proc pin_point {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
