# The slice's settings with the west batch buffer left in R0, which turns its
# pins towards the slice edge. The floorplan check must refuse it.
source flow/settings/gfe_slice.tcl
set macro_places [string map {{3.08 117.52 MY} {3.08 117.52 R0}} $macro_places]
