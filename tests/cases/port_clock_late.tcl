# A case that must fail the port-register clock check: four buffers put in
# front of the clock pin of one register that drives an output port, as a
# clock tree that missed that register would leave it.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_* [$bterm getName]]} continue
    set registers [pin_registers [$bterm getNet] out 3]
    if {[llength $registers]} break
}
set victim [lindex $registers 0]
for {set k 0} {$k < 4} {incr k} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$victim getName]/CLK] \
        -buffer_name late_clock -net_name late_clock
}
puts "edit: four buffers before the clock pin of [$victim getName]"
