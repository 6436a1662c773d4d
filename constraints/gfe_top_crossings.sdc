# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Ring values cross as static words behind a
# synchronized level request, so each crossing is bounded to one core period to
# keep the bits of a word within one sampling clock, and has no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
