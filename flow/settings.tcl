# PATHS
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/lect"}]
set report_dir $build_dir/reports
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set threads 8

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set slow_cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_masters {
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
set sram_lefs [lmap master $sram_masters { string cat $kit/sg13g2_sram/lef/$master.lef }]
set slow_sram_libs [lmap master $sram_masters { string cat $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]
set fast_sram_libs [lmap master $sram_masters { string cat $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]

# SYNTHESIS
set scan_flops {sg13g2_sdfrbpq_1 sg13g2_sdfbbp_1}
set synth_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}
set abc_target 0.6                     ;# of the core period, in ABC's delay model without wires, clock-to-output or setup
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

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

# POWER
set power_net VDD
set ground_net VSS
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 12.0              ;# reaches both the VDD! and the VDDARRAY! segment of a 64-row macro
set macro_strap_spacing 4.0
set top1_width 4.0
set top1_pitch 75.0
set top1_spacing 10.0

# PLACEMENT
set place_density 0.62
set region_density_limit 0.65
set setup_margin 0.1
set tie_fanout 8                       ;# Liberty's fanout limit
set tie_span 100.0                     ;# half perimeter of one tie cell's loads
set repair_passes 10                   ;# bounds the stage while thousands of endpoints fail
set scan_chains 8
set link_chain 7

# CLOCK TREE AND REPAIR
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_buffer_distance 400
set cts_setup_margin 0.25              ;# toward the 7.246 ns period of the later revision
set hold_margin 0.05

# ROUTING
set route_threads 13
set adjust_metal2 0.65
set adjust_metal3 0.5
set adjust_upper 0.15
set antenna_margin 20
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
