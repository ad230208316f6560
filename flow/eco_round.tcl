source flow/load.tcl
source flow/eco_settings.tcl
set round $::env(ECO_ROUND)
set previous [expr {$round - 1}]
source eco/round_$round.tcl
set_thread_count $threads

read_db $eco_dir/eco_$previous.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::test_inputs_free 1
set ::env(CORE_PERIOD) $eco_period
read_sdc constraints/lect_func.sdc
set_propagated_clock [all_clocks]
source flow/estimates.tcl
source flow/route_estimates.tcl
source flow/parasitics.tcl
source flow/eco_common.tcl
set before [cell_snapshot]
set flops_before [flop_count]
write_frozen_layout $eco_dir/eco_${previous}_layout.json

# Fill goes and the incremental global route starts before the SPEFs are read. Edits made after
# parasitics are loaded leave the estimator with invalid nets, and repair_design then stopped with
# EST-0104 in a trial on a global-route copy.
remove_fillers
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_signal_layer}-${max_signal_layer}
set_global_routing_layer_adjustment Metal2 $adjust_metal2
set_global_routing_layer_adjustment Metal3 $adjust_metal3
set_global_routing_layer_adjustment Metal4-Metal5 $adjust_upper

# The router is rebuilt by a full global route first, because usage loaded from the database's guides is
# never released when repair reroutes a net, and the incremental route then stopped with GRT-0183.
global_route -congestion_iterations 50 -congestion_report_file $report_dir/eco_${round}_start_congestion.rpt
global_route -start_incremental
foreach corner {slow fast} { read_spef -corner $corner $eco_dir/eco_${previous}_$corner.spef }
check_parasitics_annotated
set before_timing [timing_figures]
puts "eco round $round before: $before_timing"
stage_done read_round_$round

# REPAIR
# Only sizing, buffering and moves: no move of repair_timing adds a register, and the round fails
# below if the flop count changes.
# Nets on paths within round_design_slack of failing are kept from repair_design, which splits a
# net over Liberty's fanout limit of 8 with buffers in series and left those to setup repair.
if {$round_repair_design} {
    set kept [near_failing_nets $round_design_slack]
    if {[llength $kept]} { set_dont_touch $kept }
    puts "eco round $round: [llength $kept] nets on paths within $round_design_slack ns of failing kept from repair_design"
    repair_design
    if {[llength $kept]} { unset_dont_touch $kept }
    stage_done repair_design
}
repair_timing -setup -setup_margin $round_setup_margin -repair_tns $round_repair_tns -max_passes $round_max_passes
stage_done repair_setup
if {$round_hold} {
    repair_timing -hold -hold_margin $hold_margin
    stage_done repair_hold
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set flops_after [flop_count]
if {$flops_after != $flops_before} { error "eco round $round: flops went from $flops_before to $flops_after" }

# LEGALIZE CHANGED CELLS
set changes [cell_changes $before [cell_snapshot]]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changes moving [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
stage_done detailed_placement

# REROUTE CHANGED NETS
set changes [cell_changes $before [cell_snapshot]]
set touched_nets {}
foreach name [dict keys [dict get $changes rerouted]] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend touched_nets [$net getName] }
    }
}
set rerouted 0
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "eco round $round: $rerouted routed nets taken up, [llength [lsort -unique $touched_nets]] nets to route"
global_route -end_incremental -congestion_report_file $report_dir/eco_${round}_congestion.rpt
stage_done global_route_incremental

# Decap goes in ahead of the detailed route, as in the base flow, and plain fill after it.
filler_placement $physical_cells
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { odb::dbInst_destroy $inst }
}
global_connect
set_thread_count $route_threads
set drc_report $report_dir/eco_${round}_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
stage_done detailed_route
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $eco_antenna_rounds} {
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    incr antenna_rounds
}
set antenna_left [check_antennas]
stage_done antenna_rounds_$antenna_rounds
set_thread_count $threads

# FILL AND VIEWS
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net
write_db $eco_dir/eco_$round.odb
write_def $eco_dir/eco_$round.def
write_verilog -remove_cells $physical_cells $eco_dir/eco_$round.v
write_frozen_layout $eco_dir/eco_${round}_layout.json
stage_done write_round_$round

# CELLS TOUCHED
set changes [cell_changes $before [cell_snapshot]]
set out [open $eco_dir/eco_${round}_changes.json w]
puts $out "\{"
puts $out "  \"round\": $round,"
puts $out "  \"start\": \"$eco_dir/eco_$previous.odb\","
foreach kind {resized added moved removed rewired} {
    puts $out "  \"$kind\": [dict size [dict get $changes $kind]],"
}
puts $out "  \"flops_before\": $flops_before,"
puts $out "  \"flops_after\": $flops_after,"
puts $out "  \"nets_rerouted\": [llength [lsort -unique $touched_nets]],"
puts $out "  \"router_violations\": [drc_count $drc_report],"
puts $out "  \"antenna_rounds\": $antenna_rounds,"
puts $out "  \"antenna_nets_left\": $antenna_left,"
puts $out "  \"before\": [json_object $before_timing],"
puts $out "  \"resized_cells\": [json_list [dict keys [dict get $changes resized]]],"
puts $out "  \"added_cells\": [json_list [dict keys [dict get $changes added]]],"
puts $out "  \"moved_cells\": [json_list [dict keys [dict get $changes moved]]],"
puts $out "  \"removed_cells\": [json_list [dict keys [dict get $changes removed]]]"
puts $out "\}"
close $out
puts "eco round $round: [dict size [dict get $changes resized]] resized, [dict size [dict get $changes added]] added, [dict size [dict get $changes moved]] moved, [dict size [dict get $changes removed]] removed, [dict size [dict get $changes rewired]] rewired"
stage_done eco_round_$round
