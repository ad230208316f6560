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
set utilization 0.52
set aspect_ratio 1.6
set site CoreSite
set core_margin 20.0
set frozen_die {3293.76 2056.32}       ;# the outline at RTL freeze (run 10); empty derives it from the instance area
set ingress_width 100.0                ;# west column for the input flops and configuration registers
set east_width 480.0                   ;# cuts, coincidence, burst ring and output FIFO
set band_spacing 10.0                  ;# hard blockage between macro backs of neighbouring bands
set macro_halo 10.0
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
