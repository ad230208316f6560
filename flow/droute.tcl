source flow/load.tcl
read_db $build_dir/6_1_groute.odb
set block [ord::get_db_block]
set_thread_count $route_threads
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_signal_layer}-${max_signal_layer}

# DETAILED ROUTE
proc route_details {} {
    detailed_route -output_drc $::report_dir/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
}
route_details
stage_done detailed_route
write_db $build_dir/6_2_detail.odb

# ANTENNAS AFTER ROUTING
# Routed wires can break the rule where the global route predicted none, so those nets get diodes and are routed again.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    route_details
    incr antenna_rounds
    write_db $build_dir/6_2_antenna_$antenna_rounds.odb
}
stage_done antenna_rounds_$antenna_rounds
write_db $build_dir/6_2_route.odb
