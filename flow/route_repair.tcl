source flow/load.tcl
read_db $build_dir/6_2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::test_inputs_free 1
read_sdc constraints/lect_func.sdc
set_propagated_clock [all_clocks]
set_thread_count $route_threads
source flow/parasitics.tcl
load_routed_parasitics $build_dir/6_2_route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc route_details {} {
    detailed_route -output_drc $::report_dir/route_repair_drc.rpt -droute_end_iter 64 -verbose 1
}

# REPAIR ROUND ON THE ROUTED DATABASE
# Only new and resized cells may move, and every net whose pins changed is routed again.
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

source flow/rebuffer_chains.tcl
set touched_nets {}
foreach name [chained_rebuffers] {
    set inst [$block findInst $name]
    lappend touched_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]
}
remove_rebuffer_chains 4

repair_design
set route_setup_margin 0.05
repair_timing -setup -setup_margin $route_setup_margin -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} { lappend changed $inst }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "repair round: [llength $changed] cells added or resized"

# REROUTE
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend touched_nets [$net getName] }
    }
}
set rerouted 0
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "repair round: $rerouted routed nets taken up"
global_route -end_incremental
filler_placement [concat $decap_cells $fill_cells]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { odb::dbInst_destroy $inst }
}
global_connect
route_details
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    route_details
    incr antenna_rounds
}
stage_done route_repair
write_db $build_dir/6_3_repair.odb
