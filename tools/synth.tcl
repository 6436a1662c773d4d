set level [lindex $argv 0]
set build $::env(GFE_BUILD)
set threads $::env(GFE_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
set lib_dir $platform/lib/NLDM
foreach vt $::env(GFE_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Macro views go last, because the first library sets the units.
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
foreach view $::env(GFE_BLOCK_LIBS) {
  read_liberty $view
}

# DFFHQx4 has no scan twin, so flops stay DFFHQN for the scan swap. The
# registers that a reset clears at once take DFFASRHQN, off the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(GFE_VT) {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}

# REGISTERS
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity
set_reset_inputs $::env(GFE_RESETS)

# SOURCES
set sources {}
set list [open $::env(GFE_FILES)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list

# The slice's ECO tie keeps its ports, so that its constant output does not
# reach the logic that a functional ECO will release. It is built in place,
# because under -ports the slice's estimate fell from -5 ps to -63 ps and the
# whole clock was relaxed. The top reads the slice as a black box and has no
# such module, and an unknown name is an error.
if {$level eq "gfe_slice"} {
  set_keep_hierarchy -in_place gfe_eco_tie
}

# The hardened slice is an instance at the top.
if {$level eq "gfe_top"} {
  read_rtl -top $level -blackbox gfe_slice {*}$sources
} else {
  read_rtl -top $level {*}$sources
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(GFE_SDC)

# SYNTHESIS
set_thread_count $threads
file delete -force $build/1_synth_stages
synthesize -effort $::env(GFE_EFFORT) -stages $build/1_synth_stages

# REPORTS
report_results > $build/1_synth_results.rpt
report_estimate -path_count 4 > $build/1_synth_estimate.rpt
report_checks -path_count 20 -format end > $build/1_synth_endpoints.rpt
report_checks -path_count 5 > $build/1_synth_paths.rpt
report_cell_usage > $build/1_synth_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/1_synth_electrical.rpt

# OUTPUTS
write_netlist $build/1_synth.v

# CELL MIX
set total 0
set flops 0
set slvt 0
set macros 0
set area 0.0
set usage [open $build/1_synth_cells.rpt]
set lines [split [read $usage] "\n"]
close $usage

# With a kept module the report lists each module and then the whole
# hierarchy, which alone is counted.
set whole [lsearch -regexp $lines {^=== design hierarchy ===}]
if {$whole >= 0} {
  set lines [lrange $lines $whole end]
}
foreach line $lines {
  if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count cell_area cell]} {
    continue
  }
  if {$cell eq "cells"} {
    continue
  }
  if {![string match *_ASAP7_75t_* $cell]} {
    incr macros $count
    continue
  }
  incr total $count
  set area [expr {$area + $cell_area}]
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr flops $count
  }
  if {[string match *_SL $cell]} {
    incr slvt $count
  }
}

set slvt_pct [expr {$total > 0 ? 100.0 * $slvt / $total : 0.0}]

# The estimate counts wires, the clock tree and port buffers, where
# worst_slack takes ideal clocks and fan-out wires before any repair.
set estimate [open $build/1_synth_estimate.rpt]
set slacks [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
set estimated_slack NA
foreach {match value} $slacks {
  if {$estimated_slack eq "NA" || $value < $estimated_slack} {
    set estimated_slack $value
  }
}

set figures [open $build/1_synth_figures.txt w]
puts $figures "cells $total"
puts $figures "flops $flops"
puts $figures "macros $macros"
puts $figures "cell_area_um2 [format %.1f $area]"
puts $figures "slvt_cells $slvt"
puts $figures "slvt_pct [format %.1f $slvt_pct]"
puts $figures "estimated_slack_ps $estimated_slack"
puts $figures "ideal_slack_ps [format %.1f [worst_slack -max]]"
close $figures
puts "synthesis of $level: $total cells, $flops flops, [format %.1f $slvt_pct]% SLVT, area [format %.1f $area] um2"

# SLVT cells stay at most a quarter of the level for the leakage budget.
if {$slvt_pct > 25.0} {
  puts stderr "synthesis of $level: SLVT share [format %.1f $slvt_pct]% is over 25%"
  exit 1
}
