# A case that must fail the slot-loop check: a buffer put after the output
# of every bit of the slot base.
foreach victim [get_cells u_resolve.u_slots.base*] {
    set output [get_pins -of_objects $victim -filter "direction == output"]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $output] \
        -buffer_name slow_base -net_name slow_base
}
puts "edit: a buffer after every bit of the slot base"
