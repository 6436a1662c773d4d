# DESIGN
set design gfe_top
set sdc_func constraints/gfe_top_func.sdc
set macro_lefs [list build/gfe_slice/gfe_slice.lef]
set macro_slow_libs [list build/gfe_slice/gfe_slice_slow.lib]
set macro_fast_libs [list build/gfe_slice/gfe_slice_fast.lib]
set macro_typical_libs [list build/gfe_slice/gfe_slice_typical.lib]
set macro_gds [list build/gfe_slice/gfe_slice.gds]
# The hand-off views' constraints: the functional ones without the port
# drivers, the scan enable's case and the derates, which the chip supplies.
set sdc_view constraints/gfe_top_boundary.sdc

# FLOORPLAN
# 2:1 outline from the slice, the strips, the channels and the end regions.
# The west region is 70 um wide and the strips 33 um deep: at 27 um and 23 um
# the west region's logic spilled into the strips beside slice 0 and global
# routing found 30,000 gcell edges short of horizontal tracks there.
set die_area {0 0 832.68 416.34}
set core_area {1.08 1.08 831.6 415.26}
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
        {71.232 214.23 R0} {260.64 214.23 R0} {450.048 214.23 R0} {639.456 214.23 R0}
        {71.232 34.83 MX} {260.64 34.83 MX} {450.048 34.83 MX} {639.456 34.83 MX}
    }
}

# PINS
set pin_file flow/pins/gfe_top.pins

# POWER GRID
# Cell grid on M5 and M6 outside the slices, M7 straps of one track on the
# used track pairs, and a M8-M9 mesh whose M9 straps lie under the bump
# columns, one rail every 25 um.
# The M8 pairs stop at the 65th, 406 um up: the 66th pair's second strap
# ended where the M7 straps end, and the grid stretched those straps onto it,
# which left its vias without M7 end enclosure (V7.M7.EN.1, 39 markers on the
# top edge in run r14).
set grid_pin_layers M9
set grid_straps {
    {-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
    {-layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
    {-layer M7 -width 0.032 -spacing 0.032 -pitch 2.688 -offset 0.088}
    {-layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 2.0 -number_of_straps 65}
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
    slices {R0 MX} {} {{-layers {M6 M7} -cut_pitch {0.34 0.08}}}
}

# PLACEMENT
# The west region holds index fetch, the distributor and the restart scans.
# At a lower density the placer spreads them hundreds of um along the strips,
# and their one-cycle control paths fail on wire.
set place_density 0.8
# Registers held beside their pins through global placement: those of these
# ports, those of the row buses that drive these inputs of the slices, and
# those in the mid channel that take these outputs of the slices.
set port_registers {l2_* draw_* rast_* clu*}
set block_registers {bat_*}
set block_output_registers {bat_free* ret_*}
# Spare cells beside the distributor, where ECO B compares the credit counts.
set spare_anchor {distributor.*}
# Scan chains by clock port: the scan_in and scan_out bits of each chain.
set scan_chains {clk {0 1 2 3 4 5 6 7} ring_clk {8}}
# Synchronizer first stages stay plain flops, off the chains.
set scan_exclude {*sync.meta*}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK TREE
# The trunk runs along the mid channel (y 208.23 um, the clock pin's height):
# four repeaters from the west edge to the die's centre, then an H whose arms
# end at one tap a slice column, under the two slice clock pins that face
# each other there. Each arm is 189.4 um with a repeater half way, and each
# tap 94.7 um from its arm's end, so the eight slice pins are alike by
# construction. The top's registers hang on branches that start at the taps.
set clock_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 25
# The trunk's buffers are SLVT: their stages are about 40 ps each in LVT at
# SS, nearly all of it the cell's own delay, and every register of the top
# and the slices sits behind eight of them.
set trunk_buffer BUFx12_ASAP7_75t_SL
# Zones whose register trees take SLVT buffers: the west region lies 90 um
# and more from its tap, and its trees came 30 ps after the slices'
# registers in LVT.
set trunk_fast_zones {west_north west_south west_north_ports west_south_ports}
set trunk_delay_buffer BUFx4_ASAP7_75t_L
set clock_trunk {
    trunk_root     10.0    208.23 clk
    trunk_west1    121.0   208.23 trunk_root
    trunk_west2    232.0   208.23 trunk_west1
    trunk_west3    343.0   208.23 trunk_west2
    trunk_centre   446.064 208.23 trunk_west3
    trunk_arm0     352.2   208.23 trunk_centre
    trunk_arm1     539.9   208.23 trunk_centre
    trunk_arm0_end 256.656 208.23 trunk_arm0
    trunk_arm1_end 635.472 208.23 trunk_arm1
    trunk_tap0     161.952 208.23 trunk_arm0_end
    trunk_tap1     351.36  208.23 trunk_arm0_end
    trunk_tap2     540.768 208.23 trunk_arm1_end
    trunk_tap3     730.176 208.23 trunk_arm1_end
}
set trunk_taps {
    trunk_tap0 {slice[0].reuse slice[4].reuse}
    trunk_tap1 {slice[1].reuse slice[5].reuse}
    trunk_tap2 {slice[2].reuse slice[6].reuse}
    trunk_tap3 {slice[3].reuse slice[7].reuse}
}
# Register branches by region: x below the west edge, y below the south
# strip's top or above the north strip's bottom, and the middle that splits
# the west region.
set trunk_regions {71.232 34.83 381.63 208.23}
set cts_setup_margin 5
set cts_hold_margin 5

# GLOBAL ROUTE
set grt_layer_adjustment 0.25
set grt_setup_margin 0
set grt_hold_margin 5

# DETAILED ROUTE
# The top's last misses on global routes are row-bus hops between columns,
# which detailed routing and the routed repair take on; routed wires came out
# 37 ps better than the global routes on them.
set droute_setup_limit 80
set droute_passes 30

# ROUTED REPAIR
# Setup and hold, in ps, under which the routed layout gets a round of
# repair. The flow now extracts as sign-off does, so the margins only cover
# flat timing, whose reference register (the mean over the slices' registers
# too) read the L2 return inputs 7 ps worse in setup and 3.5 ps worse in hold
# than the top alone (run r13 c). A hold margin of 12 ps left those inputs
# at -0.8 ps of setup (run r13 d).
set route_repair_margins {10 6}
# The routed top gives SLVT hold buffers to paths under this setup slack,
# in ps, where hold keeps its margin, since flat timing reads the L2 return
# input paths up to 11 ps tighter at SS than the top alone (record r25).
set flat_port_reserve 14
