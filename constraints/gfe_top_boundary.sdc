# CORE CLOCK
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

source [file join [file dirname [info script]] gfe_top_crossings.sdc]

# PORT LOADS
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# L2 channels
set_input_delay {*}$core -max 390 [get_ports {l2_req*_ready l2_ret*_valid l2_ret*_data*}]
set_input_delay {*}$core -min 0 [get_ports {l2_req*_ready l2_ret*_valid l2_ret*_data*}]
set_output_delay {*}$core -max 355 [get_ports {l2_req*_valid l2_req*_addr* l2_ret*_ready}]
set_output_delay {*}$core -min 0 [get_ports {l2_req*_valid l2_req*_addr* l2_ret*_ready}]

# Draw commands
set_input_delay {*}$core -max 320 [get_ports {draw_valid draw_data*}]
set_input_delay {*}$core -min 0 [get_ports {draw_valid draw_data*}]
set_output_delay {*}$core -max 320 [get_ports draw_ready]
set_output_delay {*}$core -min 0 [get_ports draw_ready]

# Cluster links
set_input_delay {*}$core -max 285 [get_ports clu*_credit]
set_input_delay {*}$core -min 0 [get_ports clu*_credit]
set_output_delay {*}$core -max 285 [get_ports {clu*_valid clu*_data*}]
set_output_delay {*}$core -min 0 [get_ports {clu*_valid clu*_data*}]

# Raster link
set_input_delay {*}$core -max 250 [get_ports rast_ready]
set_input_delay {*}$core -min 0 [get_ports rast_ready]
set_output_delay {*}$core -max 250 [get_ports {rast_valid rast_data*}]
set_output_delay {*}$core -min 0 [get_ports {rast_valid rast_data*}]

# Configuration ring
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan, chains 0-7 on clk and chain 8 on ring_clk
set_input_delay {*}$core -max 285.6 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 285.6 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# Asynchronous resets
# rst_n and ring_rst_n assert at any time and clear two-stage synchronizers in
# their own domain at once, which release on that domain's clock, so the pins
# have no port budget. Each is bounded to one core period from the pin to the
# synchronizer's clear pins instead, with no removal check; the zero input
# delay only names its clock, and counts from the clock's edge at the source
# rather than from the registers' mean arrival, so that the bound holds the
# wire from the pin alone. Release is timed from the synchronizers as
# recovery and removal at every register that the reset clears.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock ring_clk -max 0 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

