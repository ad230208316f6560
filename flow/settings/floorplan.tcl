# FLOORPLAN
# The outline, the regions and the macro places are fixed numbers, so that a new synthesis moves nothing.
# flow/outline.tcl derives them from a synthesis and prints the lines below; these come from run 22's,
# whose outline at 52% would exceed the locked area, so the die is the largest under it (53.5%).
set utilization 0.52
set aspect_ratio 1.6
set site CoreSite
set core_margin 20.0
set die_area_cap 6773100.0              ;# the locked outline goal, in um2
set macro_halo 10.0
set frozen_die {3293.76 2056.32}
set core_area {18.72 18.90 3275.04 2037.42}
set regions {
    ingress {18.72 613.62 557.28 1442.28}
    u {18.72 1442.28 2357.28 2037.42}
    v {557.28 613.62 2357.28 1442.28}
    x {18.72 18.90 2357.28 613.62}
    east {2357.28 18.90 3275.04 2037.42}
}
set macro_places {
    u_plane_0.u_channel_table.u_bank_even.u_macro {18.72 1972.74 R0}
    u_plane_0.u_channel_table.u_bank_odd.u_macro {823.20 1972.74 R0}
    u_plane_0.u_accumulator.u_bank_low.u_macro {1800.96 1918.56 R0}
    u_plane_0.u_accumulator.u_bank_high.u_macro {2417.76 1918.56 R0}
    u_plane_2.u_channel_table.u_bank_even.u_macro {18.72 18.90 MX}
    u_plane_2.u_channel_table.u_bank_odd.u_macro {823.20 18.90 MX}
    u_plane_2.u_accumulator.u_bank_low.u_macro {1800.96 18.90 MX}
    u_plane_2.u_accumulator.u_bank_high.u_macro {2417.76 18.90 MX}
    u_plane_1.u_channel_table.u_bank_even.u_macro {567.36 1377.60 R0}
    u_plane_1.u_channel_table.u_bank_odd.u_macro {1371.84 1377.60 R0}
    u_plane_1.u_accumulator.u_bank_high.u_macro {1750.56 613.62 MX}
    u_plane_1.u_accumulator.u_bank_low.u_macro {1133.76 613.62 MX}
    u_burst.u_ring.u_macro {3037.92 1759.80 R0}
    u_output_fifo.u_ram.u_macro {3137.76 18.90 R270}
}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set min_signal_layer Metal2                 ;# Metal1 carries the rails and cell pins
set max_signal_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set tie_fanout 8                       ;# Liberty's fanout limit
