source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/parasitics.tcl
set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$build_dir/6_final.odb"}]
set views [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set report_dir [file join [file dirname $views] reports]
file mkdir $views $report_dir
set_thread_count $threads

# ONE CORNER A SESSION
# With several corners loaded, a timing model of the fast corner takes the slow corner's clock-to-output, which hides hold misses at the chip level.
set typical_cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set typical_sram_libs [lmap master $sram_masters { string cat $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }]
dict set corner_capacitance_factor typical 1.0
define_corners $corner
read_liberty -corner $corner [set ${corner}_cell_lib]
foreach lib [set ${corner}_sram_libs] { read_liberty -corner $corner $lib }
read_db $database
set ::clock_tree_built 1

# CLOCK PORTS WITHOUT A DRIVER
# write_timing_model counts a clock port's driving cell into every arc of the model, and the chip's own
# tree drives these pins, so the constraints are read here with the data ports' drivers only.
set clock_ports {core_clk link_clk}
rename set_driving_cell set_driving_cell_of_all
proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $::clock_ports} { lappend ports $port }
    }
    set_driving_cell_of_all {*}[lrange $args 0 end-1] $ports
}
read_sdc constraints/lect_$mode.sdc
rename set_driving_cell {}
rename set_driving_cell_of_all set_driving_cell
set_propagated_clock [all_clocks]

# PARASITICS
# The functional sessions extract and write the SPEF of their corner; the shift session reads the slow one.
if {$mode eq "func"} {
    load_routed_parasitics $views/lect_top.spef $corner
} else {
    read_spef -corner $corner [corner_spef $views/lect_top.spef $corner]
    check_parasitics_annotated
}

# VIEWS
if {$mode eq "func"} {
    write_timing_model -scene $corner -library_name lect_top_$corner -cell_name lect_top $views/lect_top_$corner.lib
}
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/lect_top.lef
    write_verilog -remove_cells [concat $fill_cells $decap_cells] $views/lect_top.v
}
if {$corner eq "slow"} {
    write_sdc -no_timestamp $views/lect_top_$mode.sdc
}
