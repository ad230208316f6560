source flow/settings/common.tcl
set corner $::env(HANDOFF_CORNER)
set_thread_count $threads

# ONE CORNER A SESSION
# With several corners loaded, a timing model of the fast corner takes the slow corner's clock-to-output, which hides hold misses at the chip level.
define_corners $corner
read_liberty -corner $corner [set ${corner}_cell_lib]
foreach lib [set ${corner}_sram_libs] { read_liberty -corner $corner $lib }
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/lect_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
source flow/parasitics.tcl
set views $build_dir/handoff
file mkdir $views
load_routed_parasitics $views/lect_top_$corner.spef $corner

# VIEWS
write_timing_model -scene $corner -library_name lect_top_$corner -cell_name lect_top $views/lect_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/lect_top.lef
    write_verilog $views/lect_top.v
    write_sdc -no_timestamp $views/lect_top.sdc
}
