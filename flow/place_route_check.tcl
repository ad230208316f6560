source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
set block [ord::get_db_block]
set ::test_inputs_free 1
read_sdc constraints/lect_func.sdc
source flow/estimates.tcl
source flow/route_estimates.tcl

# GLOBAL ROUTE OF THE PLACEMENT
# Ideal clocks and no repair, with the global-route stage's layer settings and estimate, so that two
# placements can be compared for the detours that the placement estimate does not see.
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_signal_layer}-${max_signal_layer}
set_global_routing_layer_adjustment Metal2 $adjust_metal2
set_global_routing_layer_adjustment Metal3 $adjust_metal3
set_global_routing_layer_adjustment Metal4-Metal5 $adjust_upper
# A congested placement is routed with its overflow and reported, so that the check ends.
set iterations [expr {[info exists ::env(CHECK_ITERATIONS)] ? $::env(CHECK_ITERATIONS) : 50}]
global_route -congestion_iterations $iterations -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt
stage_done global_route
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -scenes slow -group_path_count 300 -endpoint_path_count 1 -sort_by_slack -format summary > $report_dir/place_route_summary.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3 > $report_dir/place_route_paths.txt
