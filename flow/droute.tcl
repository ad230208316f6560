source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
# DROUTE_RESUME=1 starts from the last database that an earlier, cut-off run of this stage saved
# (6_2_antenna_N.odb, else 6_2_detail.odb) instead of routing again from the global route. It is only
# for a run of the same global route: the stage's make rule still names 6_1_groute.odb as its input.
set resume_round -1
if {[info exists ::env(DROUTE_RESUME)] && $::env(DROUTE_RESUME) eq "1"} {
    for {set round 3} {$round >= 1} {incr round -1} {
        if {[file exists $build_dir/6_2_antenna_$round.odb]} { set resume_round $round; break }
    }
    if {$resume_round < 0} {
        if {![file exists $build_dir/6_2_detail.odb]} { error "DROUTE_RESUME=1 but no 6_2_detail.odb or 6_2_antenna_N.odb in $build_dir" }
        set resume_round 0
    }
}
if {$resume_round < 0} {
    read_db $build_dir/6_1_groute.odb
} else {
    set resume_db [expr {$resume_round == 0 ? "$build_dir/6_2_detail.odb" : "$build_dir/6_2_antenna_$resume_round.odb"}]
    if {[file mtime $resume_db] < [file mtime $build_dir/6_1_groute.odb]} { error "$resume_db is older than 6_1_groute.odb" }
    read_db $resume_db
}
puts "droute: resume round $resume_round (-1 routes from the global route)"
set block [ord::get_db_block]
set_thread_count $route_threads
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_signal_layer}-${max_signal_layer}

# DETAILED ROUTE
proc route_details {} {
    detailed_route -output_drc $::report_dir/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
}
if {$resume_round < 0} {
    route_details
    stage_done detailed_route
    write_db $build_dir/6_2_detail.odb
}

# ANTENNAS AFTER ROUTING
# Routed wires can break the rule where the global route predicted none, so those nets get diodes and are routed again.
set antenna_rounds [expr {max($resume_round, 0)}]
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    route_details
    incr antenna_rounds
    write_db $build_dir/6_2_antenna_$antenna_rounds.odb
}
stage_done antenna_rounds_$antenna_rounds
write_db $build_dir/6_2_route.odb
