source flow/load.tcl
source flow/eco_settings.tcl
set stage $::env(ECO_STAGE)
set_thread_count $threads

read_db $eco_dir/eco_$stage.odb
set ::clock_tree_built 1
set ::test_inputs_free 1
set ::env(CORE_PERIOD) $eco_period
read_sdc constraints/lect_func.sdc
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/eco_common.tcl

# PARASITICS
# SPEFs newer than the database are read as they are (the base's own, or an earlier run of this stage).
set spef $eco_dir/eco_$stage.spef
set slow_spef [corner_spef $spef slow]
set fast_spef [corner_spef $spef fast]
set database_time [file mtime $eco_dir/eco_$stage.odb]
if {[file exists $slow_spef] && [file exists $fast_spef] && [file mtime $slow_spef] >= $database_time && [file mtime $fast_spef] >= $database_time} {
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    check_parasitics_annotated
} else {
    load_routed_parasitics $spef
}
stage_done parasitics_$stage

# TIMING AT 7.246 NS
set figures [timing_figures]
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/eco_${stage}_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/eco_${stage}_hold.txt
set cells [cell_snapshot]
dict set figures standard_cells [dict size $cells]
dict set figures flops [flop_count]
set out [open $eco_dir/eco_${stage}_timing.json w]
puts $out [json_object $figures]
close $out
puts "eco stage $stage at $eco_period ns: $figures"
stage_done timing_$stage
