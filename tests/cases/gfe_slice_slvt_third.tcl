# Every third standard cell of the slice that has an SLVT twin is swapped to
# it, which lifts the share above the limit. The floorplan check must refuse
# the database.
set swap_db [ord::get_db]
set swap_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL twin]} continue
    if {[incr swap_count] % 3} continue
    set twin_master [$swap_db findMaster $twin]
    if {$twin_master ne "NULL"} {
        $inst swapMaster $twin_master
    }
}
