# A case that must fail the flat timing check: the top's functional
# constraints with 300 ps more setup uncertainty on the core clock.
source constraints/gfe_top_func.sdc
set_clock_uncertainty -setup 320 [get_clocks clk]
