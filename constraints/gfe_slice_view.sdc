source [file join [file dirname [info script]] gfe_slice_boundary.sdc]

# ON-CHIP VARIATION
# The views carry the slice's own variation, as its sign-off times it, so
# that the top meets the setup and hold that the slice's registers see in
# flat timing. The top derates the slice's delay arcs by its own 5% as well,
# so a path out of a slice counts the slice's variation twice; the setup
# and hold arcs at its inputs, which no cell delay derate reaches, count it
# once.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
