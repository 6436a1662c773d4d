include = ["signoff/gfe_top.limits.toml", "signoff/gfe_top_bumps.toml"]
design = "designs/gfe_top.json"
# ECO B is judged from its patched copy (make eco-copy ECO=eco_b), whose
# designs/ and rtl/ hold the change and whose build/gfe_top holds the ECO's
# synthesis and its netlist edit of the base's routed top.
patience = 4

[files]
synth = "build/gfe_top/1_synth.v"
def = "build/gfe_top/8_final.def"
gds = "build/gfe_top/gfe_top.gds"

# BASE LAYOUT
# The base's final top, two levels up from the copy. The registers that the
# change adds join existing clock leaves.
[frozen]
start = "../../gfe_top/8_final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["ring_node.skip_short*", "ring_crossing.copy_skip*", "ring_crossing.skip_short*", "distributor.short_of_credits*"]
reason = "CONTROL's SKIP bit, its ring copy and its core copy, and the eight credit flags beside the base's own, are new registers on existing ring_clk and clk leaves"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

# HARDENED SLICE
[[macro]]
name = "gfe_slice"
lef = "build/gfe_slice/gfe_slice.lef"
lib = { slow = "build/gfe_slice/gfe_slice_slow.lib", typical = "build/gfe_slice/gfe_slice_typical.lib", fast = "build/gfe_slice/gfe_slice_fast.lib" }
gds = "build/gfe_slice/gfe_slice.gds"
report = "../../signoff/gfe_slice/report.json"

# MEMORIES INSIDE THE SLICE
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["macros/fakeram7_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gfe_top_shift.sdc"]

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["draw_data[0]"]
reason = "bit 0 of a draw's base address; the base is a multiple of the index size, two or four bytes, so the bit is always 0"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset asserts at any time and enters a two-stage synchronizer in its own domain (core_reset_sync, ring_reset_sync)"

# RING TO CORE
[[crossing]]
scheme = "synchroniser"
from = ["ring_crossing.request$*"]
reason = "level request of a ring update, held until the core acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["ring_crossing.copy_list*", "ring_crossing.copy_strip*", "ring_crossing.copy_fan*", "ring_crossing.copy_budget*", "ring_crossing.copy_skip*"]
reason = "copy of the ring registers, CONTROL's SKIP bit included, loaded before the request rises and held until the acknowledge returns; the core takes it only after request_sync"

# CORE TO RING
[[crossing]]
scheme = "synchroniser"
from = ["ring_crossing.acknowledge$*", "ring_crossing.configured$*", "ring_crossing.core_reset_flag$*"]
reason = "acknowledge of an update, the configured flag and the core reset flag, each a level that the ring side reads through its own synchronizer"
