# DESIGN
set design gfe_top
set sdc_func constraints/gfe_top_func.sdc
set macro_lefs [list build/gfe_slice/gfe_slice.lef]
set macro_slow_libs [list build/gfe_slice/gfe_slice_slow.lib]
set macro_fast_libs [list build/gfe_slice/gfe_slice_fast.lib]
set macro_typical_libs [list build/gfe_slice/gfe_slice_typical.lib]

# FLOORPLAN
# 2:1 outline from the slice, the strips, the channels and the end regions.
set die_area {0 0 789.48 394.74}
set core_area {1.08 1.08 788.4 393.66}
set site asap7sc7p5t
set halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set track_script flow/tracks_free_m7.tcl

# MACROS
# Row 0 (slices 0-3) upright under the north strip, row 1 (slices 4-7)
# mirrored about x above the south strip, so that both outer edges face their
# clusters. A slice pitch of 189.408 um keeps the slice pins on the M5 tracks.
set macro_places {
    slices gfe_slice * {
        {28.032 203.43 R0} {217.44 203.43 R0} {406.848 203.43 R0} {596.256 203.43 R0}
        {28.032 24.03 MX} {217.44 24.03 MX} {406.848 24.03 MX} {596.256 24.03 MX}
    }
}

# PINS
set pin_file flow/pins/gfe_top.pins

# POWER GRID
# Cell grid on M5 and M6 outside the slices, M7 straps of one track on the
# used track pairs, and a M8-M9 mesh whose M9 straps lie under the bump
# columns, one rail every 25 um.
set grid_pin_layers M9
set grid_straps {
    {-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
    {-layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
    {-layer M7 -width 0.032 -spacing 0.032 -pitch 2.688 -offset 0.088}
    {-layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 2.0}
    {-layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 2.0}
}
set grid_connects {
    {-layers {M1 M2}}
    {-layers {M2 M5}}
    {-layers {M5 M6}}
    {-layers {M6 M7} -cut_pitch {0.34 0.08}}
    {-layers {M7 M8}}
    {-layers {M8 M9} -cut_pitch 0.114}
}
set macro_grids {
    slices {R0 MX} {{-layers {M6 M7} -cut_pitch {0.34 0.08}}}
}

# PLACEMENT
# The west region is 28 um wide and holds index fetch, the distributor and the
# restart scans. At a lower density the placer spreads them hundreds of um
# along the strips, and their one-cycle control paths fail on wire.
set place_density 0.8
# Registers held beside their pins through global placement: those of these
# ports, and those of the row buses that drive these inputs of the slices.
set port_registers {l2_* draw_* rast_* clu*}
set block_registers {bat_*}
# Scan chains by clock port: the scan_in and scan_out bits of each chain.
set scan_chains {clk {0 1 2 3 4 5 6 7} ring_clk {8}}
# Synchronizer first stages stay plain flops, off the chains.
set scan_exclude {*sync.meta*}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
