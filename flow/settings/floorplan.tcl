# FLOORPLAN
# The outline, the regions and the macro places are fixed numbers, so that a new synthesis moves nothing.
# flow/outline.tcl derives them from a synthesis and prints the lines below; these come from run 23's
# (3,340,709 um2 of instances, 52.02% of the core), except plane v's macros, which stand apart by
# the routing channels that flow/outline.tcl now leaves in its two rows (runs 50 and 52).
set utilization 0.52
set aspect_ratio 1.6
set site CoreSite
set core_margin 20.0
set die_area_cap 6773100.0              ;# the locked outline goal, in um2
set macro_halo 10.0
set frozen_die {3257.28 2033.64}
set core_area {19.68 18.90 3237.60 2014.74}
set regions {
    ingress {19.68 609.42 612.96 1423.80}
    u {19.68 1423.80 2526.72 2014.74}
    v {612.96 609.42 2526.72 1423.80}
    x {19.68 18.90 2526.72 609.42}
    east {2526.72 18.90 3237.60 2014.74}
}
set macro_places {
    u_plane_0.u_channel_table.u_bank_even.u_macro {19.68 1950.06 R0}
    u_plane_0.u_channel_table.u_bank_odd.u_macro {824.16 1950.06 R0}
    u_plane_0.u_accumulator.u_bank_low.u_macro {1801.92 1895.88 R0}
    u_plane_0.u_accumulator.u_bank_high.u_macro {2418.72 1895.88 R0}
    u_plane_2.u_channel_table.u_bank_even.u_macro {19.68 18.90 MX}
    u_plane_2.u_channel_table.u_bank_odd.u_macro {824.16 18.90 MX}
    u_plane_2.u_accumulator.u_bank_low.u_macro {1801.92 18.90 MX}
    u_plane_2.u_accumulator.u_bank_high.u_macro {2418.72 18.90 MX}
    u_plane_1.u_channel_table.u_bank_even.u_macro {623.04 1359.12 MX}
    u_plane_1.u_channel_table.u_bank_odd.u_macro {1667.52 1359.12 MX}
    u_plane_1.u_accumulator.u_bank_high.u_macro {1920.00 609.42 R0}
    u_plane_1.u_accumulator.u_bank_low.u_macro {1111.20 609.42 R0}
    u_burst.u_ring.u_macro {3000.48 1737.12 R0}
    u_output_fifo.u_ram.u_macro {3100.32 18.90 R270}
}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set min_signal_layer Metal2                 ;# Metal1 carries the rails and cell pins
set max_signal_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set tie_fanout 8                       ;# Liberty's fanout limit
