# The middle scan flop of the level, by name, loses scan_en and has its SE
# tied low, as if the scan_en tree missed it. Its chain still traces from SI
# to QN, so only the shift simulation can refuse it.
set cut_block [ord::get_db_block]
set cut_flops [lsort [lmap inst [$cut_block getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set cut_flop [$cut_block findInst [lindex $cut_flops [expr {[llength $cut_flops] / 2}]]]
set cut_tie [odb::dbInst_create $cut_block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_enable_cut_tie]
set cut_net [odb::dbNet_create $cut_block scan_enable_cut]
[$cut_tie findITerm L] connect $cut_net
[$cut_flop findITerm SE] disconnect
[$cut_flop findITerm SE] connect $cut_net
puts "SE of [$cut_flop getName] tied low"
