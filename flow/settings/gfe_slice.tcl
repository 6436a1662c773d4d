# DESIGN
set design gfe_slice
set sdc_func constraints/gfe_slice_func.sdc
set macro_lefs {}
set macro_slow_libs {}
foreach master {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64} {
    lappend macro_lefs $::env(FLOW_HOME)/platforms/asap7/lef/$master.lef
    lappend macro_slow_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$master.lib
}
set macro_fast_libs $macro_slow_libs
set macro_typical_libs $macro_slow_libs
set sdc_view constraints/gfe_slice_view.sdc

# FLOORPLAN
# Core from the synthesized cells and their scan flops at 55%, and 14 um wider
# than high so that the top comes out at 2:1. The margin holds the edge pins
# and the end caps.
set die_area {0 0 181.44 167.4}
set core_area {1.08 1.08 180.36 166.32}
set site asap7sc7p5t
set halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R

# MACROS
# Per group: master, instance pattern, then one place {x y orientation} for
# each instance in name order. Side columns run from the outer (north) edge
# inward: batch buffer, vertex list, connectivity. Banks 0-3 stand in the west
# bank column and 4-7 in the east one, north to south. Every macro has its
# pins on its west edge, so the west columns are mirrored to face the logic.
# Every y is a multiple of 48 nm: the memories' M4 pins stand at a 48 nm pitch
# from their origin, and off the M4 tracks the router reaches none of them.
set macro_places {
    batch_buffer fakeram7_64x256 *u_batch_buffer* {
        {3.08 117.504 MY} {145.11 117.504 R0}
    }
    vertex_list fakeram7_64x256 *u_vertex_list* {
        {3.08 66.72 MY} {145.11 66.72 R0}
    }
    connectivity fakeram7_128x64 *u_connectivity* {
        {19.61 41.088 MY} {145.11 41.088 R0}
    }
    tag_bank fakeregfile_64x64 * {
        {55.0 117.696 MY} {55.0 85.728 MY} {55.0 53.712 MY} {55.0 21.696 MY}
        {118.08 117.696 R0} {118.08 85.728 R0} {118.08 53.712 R0} {118.08 21.696 R0}
    }
}

# PINS
set pin_file flow/pins/gfe_slice.pins

# POWER GRID
# Straps at 5.4 um on M5 and M6 keep the slice's own static drop under its
# 1% share; the top lands its M7 straps on the M6 pins.
set grid_pin_layers M6
set grid_straps {
    {-layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
    {-layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
}
# A row that ends at a memory's halo gets one more M5 pair just inside its
# end where the nearest strap is further than this, in um: a clock buffer at
# the row end beside the east connectivity memory, 4.9 um from the nearest
# strap, dropped 1.17% of VDD on its own.
set grid_edge_reach 2.0
set grid_edge_strap {M5 0.12 0.072}
set grid_connects {
    {-layers {M1 M2}}
    {-layers {M2 M5}}
    {-layers {M5 M6}}
}
# A register file is 8.4 um wide, so the core's M5 straps cross its M4
# supply pins once or twice; M5 straps at 2.16 um over every memory feed
# those pins from M6 over two and a half times the straps.
set macro_grids {
    memories {R0 MY} {{-layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3}}
        {{-layers {M4 M5}} {-layers {M5 M6}}}
}

# PLACEMENT
set place_density 0.62
# Registers held beside their pins through global placement: those of these
# ports, those that drive these inputs of hardened blocks and those that take
# these outputs of hardened blocks.
set port_registers {}
set block_registers {}
set block_output_registers {}
# Spare cells beside the slot assigner, where ECO A changes the slot loop.
set spare_anchor {u_resolve.u_slots.*}
# ECO A lengthens the slot assigner's one-cycle loop and needs 60 ps of it
# at sign-off conditions. Left to the repair, the loop kept 56.7 to 65.9 ps
# over four placements, so the flow reserves 65 ps on it: from the registers
# of the lanes' miss bits and the slot base to the assigner's registers.
set path_reserves {
    {u_resolve.u_slots.held_lookup* u_resolve.u_slots.held_kind* u_resolve.u_slots.held_cross* u_resolve.u_slots.base*}
    {u_resolve.u_slots.*}
    65
}
# Scan chains by clock port: the scan_in and scan_out bits of each chain.
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set scan_exclude {}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# CLOCK TREE
# Clock wires are estimated on M5, where the tree runs, and not at the
# platform's default, which is nearly three times as resistive.
set clock_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 25
set macro_clock_buffer BUFx8_ASAP7_75t_L
set cts_setup_margin 5
set cts_hold_margin 5
# The clock's own 8 ps and 15 ps more at the memories' clock pins, for hold
# repair only.
set macro_hold_uncertainty 23

# GLOBAL ROUTE
set grt_layer_adjustment 0.25
set grt_setup_margin 0
set grt_hold_margin 5

# DETAILED ROUTE
set droute_setup_limit 20
set droute_passes 30

# ROUTED REPAIR
# Setup and hold, in ps, under which the routed layout gets a round of
# repair.
set route_repair_margins {0 0}
