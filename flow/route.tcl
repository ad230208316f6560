source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
read_db $build_dir/5_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::test_inputs_free 1
read_sdc constraints/lect_func.sdc
set_propagated_clock [all_clocks]
source flow/estimates.tcl
source flow/route_estimates.tcl
set_max_transition $repair_slew [current_design]
set_thread_count $route_threads

# REBUFFER CHAINS
# They come out before the global route, because remove_buffers crashes in the router's net removal
# once routes exist (signal 11 in GlobalRouter::removeNet on run 12).
source flow/rebuffer_chains.tcl
estimate_parasitics -placement
remove_rebuffer_chains 4
repair_design
stage_done rebuffer_chains

# LONG NETS
# The global route's repair sees only its own estimate, and run 12's detailed route still had 139 slew
# and 99 capacitance misses. Slew and capacitance are therefore repaired here with a margin that covers
# the sign-off's routed load over the placement estimate, and nets past the resizer's least-delay length
# are buffered. A flat limit fit for the weakest driver (350 um) cost 0.93 ns of setup on run 25's tree.
set cells_before_long_nets [llength [$block getInsts]]
repair_design -max_wire_length $max_wire_length -slew_margin $long_net_margin -cap_margin $long_net_margin
puts "long nets: [expr {[llength [$block getInsts]] - $cells_before_long_nets}] cells added"
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
puts "long nets: slew violators [sta::max_slew_violation_count], capacitance violators [sta::max_capacitance_violation_count]"
stage_done long_nets

# GLOBAL ROUTE
# Metal2 carries most pin access, so it keeps the most room. Detailed routing then needs far fewer passes.
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_signal_layer}-${max_signal_layer}
set_global_routing_layer_adjustment Metal2 $adjust_metal2
set_global_routing_layer_adjustment Metal3 $adjust_metal3
set_global_routing_layer_adjustment Metal4-Metal5 $adjust_upper
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
stage_done global_route

# CLOCK NET DETOURS
# The congestion iterations rip up only nets that cross an overflowed edge, so a clock net pushed around a
# crowded region in an early iteration keeps its detour after the region has cleared. On run 61 this gave
# delaynet_3_core_clk 3,262 um of route for a 295 um span, up to 1.75 ns more clock latency than the tree
# was built for, and 2,365 hold misses from the skew. Such clock nets are routed again on the settled usage.
# The incremental router reroutes only nets whose pins have moved, so one load pin of each net is taken off
# and put back, in two incremental rounds.
proc global_route_length {net} {
    set lengths [grt::route_layer_lengths $net]
    set length 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} { incr length [lindex $lengths [$layer getNumber]] }
    }
    return [microns $length]
}

proc detoured_clock_nets {} {
    set detoured {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        set pins [$net getTermBBox]
        set span [microns [expr {[$pins dx] + [$pins dy]}]]
        if {[global_route_length $net] > $::clock_detour_ratio * $span + $::clock_detour_margin} { lappend detoured $net }
    }
    return $detoured
}

set detoured_nets [detoured_clock_nets]
set lifted_loads {}
foreach net $detoured_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend lifted_loads [list $net $iterm]
            break
        }
    }
}
global_route -start_incremental
foreach load $lifted_loads { [lindex $load 1] disconnect }
global_route -end_incremental
global_route -start_incremental
foreach load $lifted_loads { [lindex $load 1] connect [lindex $load 0] }
global_route -end_incremental -verbose
puts "clock net detours: [llength $detoured_nets] routed again, [llength [detoured_clock_nets]] still over the limit"

# The pins taken off and put back stay marked in the parasitics estimator, and the repair below then stops
# with EST-0104 (inconsistent parasitics state). A placement estimate clears the marks.
estimate_parasitics -placement
stage_done clock_net_detours

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format summary > $report_dir/global_route_summary.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3 > $report_dir/global_route_paths.txt

# REPAIR ON THE GLOBAL ROUTE
# The routes' own lengths and layers show the detours that the placement estimate misses, so slew,
# capacitance, setup and hold are repaired again before detailed routing, and the moved cells' nets are
# routed again.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
stage_done repair_design_global_route

# Buffering moves stay in here although setup repair strung rebuffer chains in placement and after the
# tree, because the routed repair inserts no buffer (it has no parasitics source for the resizer, see
# runs/58_routed.rst). Only the worst 5% of the failing endpoints are taken, in two passes: over all
# 4,961 of run 12, the repair had not ended its first pass after 22 minutes, where the same repair
# after the tree took 14 minutes.
repair_timing -setup -setup_margin $setup_margin -repair_tns 5 -max_passes 2
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

# DETOURS OF THE INCREMENTAL ROUTE
# The incremental route reroutes the nets that the repairs changed through the congestion that is left,
# and nothing repaired their slew and capacitance after it. Trial 60b ended this stage with 298 slew
# violators, worst a buf_2 driving 1.27 pF into the burst counter (u_burst._3044_/B, 8.97 ns), which
# made its worst path (-5.206 ns, runs/60_timing_changes.rst). The routed repair can only resize such
# drivers, so they are buffered here on the routes' own parasitics and the changed nets routed again.
estimate_parasitics -global_routing
puts "incremental route: slew violators [sta::max_slew_violation_count], capacitance violators [sta::max_capacitance_violation_count]"
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_redesign.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators -format end > $report_dir/global_route_drv.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format summary > $report_dir/global_route_repaired_summary.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3 > $report_dir/global_route_repaired_paths.txt
puts "rebuffer chains after the global-route repair: [llength [chained_rebuffers]] chained rebuffers"
stage_done repair_timing_global_route

# ANTENNAS
# Diodes go in with twice the margin used after detailed routing, because each later round reruns detailed routing over the whole block, and run 10 still had 32 nets over the limit once detailed routing had moved their wires.
set groute_antenna_margin [expr {2 * $antenna_margin}]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $groute_antenna_margin
check_antennas
stage_done repair_antennas

# DECAP
# Decap goes in before detailed routing, since placed afterwards it breaks Metal1 spacing to the routed pins. The filler placer must close every gap, so plain fill takes the gaps too narrow for decap and is taken out again until routing is done.
filler_placement [concat $decap_cells $fill_cells]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { odb::dbInst_destroy $inst }
}
global_connect
check_placement -verbose
stage_done decap
write_db $build_dir/6_1_groute.odb
