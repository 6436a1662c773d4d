source [file join [file dirname [info script]] gfe_top_boundary.sdc]

# SCAN ENABLE
# Functional operation holds scan_en low. Its fall before a capture edge is
# set up over a whole shift period, so no functional path starts at it.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
