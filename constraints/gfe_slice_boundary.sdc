# CORE CLOCK
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# PORT LOADS
set_load 5 [all_outputs]

# PORT BUDGETS
# The top registers every slice port beside the slice, in its strip or the mid
# channel, so these budgets come from the top floorplan (doc/floorplan.rst).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Row bus tap and cluster link, outer edge
set_input_delay {*}$core -max 150 [get_ports {bat_beat_* bat_cmd_* clu_credit}]
set_input_delay {*}$core -min 0 [get_ports {bat_beat_* bat_cmd_* clu_credit}]
set_output_delay {*}$core -max 150 [get_ports {clu_valid clu_data*}]
set_output_delay {*}$core -min 0 [get_ports {clu_valid clu_data*}]

# Reset, slot release and retirement, inner edge
# The top's copy of the reset asserts at any time and releases on a clock
# edge, so its budget times the release, as recovery at the registers that it
# clears and as setup elsewhere.
set_input_delay {*}$core -max 150 [get_ports {rst_n slice_id*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n slice_id*}]
set_output_delay {*}$core -max 150 [get_ports {bat_free* ret_*}]
set_output_delay {*}$core -min 0 [get_ports {bat_free* ret_*}]

# Scan, inner edge
set_input_delay {*}$core -max 285.6 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 285.6 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
