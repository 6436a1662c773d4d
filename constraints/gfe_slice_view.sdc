source [file join [file dirname [info script]] gfe_slice_boundary.sdc]

# ON-CHIP VARIATION
# The views carry the slice's own variation, as its sign-off times it, so
# that the top meets the setup and hold that the slice's registers see in
# flat timing. The top leaves the slice's arcs as the views give them.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
