kind = "block"
kit = "asap7"
cells = 68000                  # twice the planned 34,000

[limits]
ir_drop_pct = 1.0              # the slice's share of 3%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 1.0
fakeregfile_64x64 = 0.6
fakeram7_128x64 = 0.4

# CORE CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]
