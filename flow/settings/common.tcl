# PATHS
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/lect"}]
set report_dir $build_dir/reports
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}] ;# FLOW_THREADS lowers it on a shared machine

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
