source flow/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "placed"}]
set database [dict get {placed 4_place.odb tree 5_cts.odb groute 6_1_groute.odb routed 6_final.odb} $stage]
read_db $build_dir/$database
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 7.518}]
set tag [string map {. p} $core_period]
if {$stage ne "placed"} { set tag ${stage}_$tag }

# PARASITICS
# After the tree the port budgets count from the registers' mean clock arrival. The routed database is extracted and read back as SPEF (flow/parasitics.tcl).
if {$stage ne "placed"} { set ::clock_tree_built 1 }
read_sdc constraints/lect_func.sdc
if {$stage ne "placed"} { set_propagated_clock [all_clocks] }
if {$stage eq "routed"} {
    source flow/parasitics.tcl
    load_routed_parasitics $build_dir/6_final.spef
} elseif {$stage eq "groute"} {
    source flow/estimates.tcl
    source flow/route_estimates.tcl
    if {![grt::have_routes]} { error "$database holds no global routes" }
    estimate_parasitics -global_routing
} else {
    source flow/estimates.tcl
    estimate_parasitics -placement
}

# CELLS AND OUTLINE
# Logic cells leave out buffers, delay cells and tie cells.
set block [ord::get_db_block]
set counts [dict create logic 0 buffers 0 ties 0 all 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
    set cell_area [expr {$cell_area + $area}]
    dict incr counts all
    if {[string match sg13g2_tie* $name]} {
        dict incr counts ties
    } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set handle [open $report_dir/cells_$stage.txt w]
puts $handle "logic_cells [dict get $counts logic]"
puts $handle "buffers [dict get $counts buffers]"
puts $handle "tie_cells [dict get $counts ties]"
puts $handle "all_cells [dict get $counts all]"
puts $handle [format "die_um %.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
puts $handle [format "core_um %.2f x %.2f" [microns [$core dx]] [microns [$core dy]]]
puts $handle [format "cell_area_um2 %.0f" $cell_area]
puts $handle [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle

# CONSTRAINT COVERAGE
check_setup -verbose > $report_dir/check_setup_$tag.txt

# SLACK
# Both corners are loaded, so setup figures come from the slow corner and hold figures from the fast one.
set handle [open $report_dir/slack_$tag.txt w]
puts $handle "period_ns $core_period"
foreach side {max min} name {setup hold} {
    puts $handle [format "%s_wns_ns %.3f" $name [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    puts $handle [format "%s_tns_ns %.3f" $name [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
foreach scene {slow fast} {
    set path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
    puts $handle [format "hold_wns_%s_ns %.3f" $scene [expr {[llength $path] ? [get_property [lindex $path 0] slack] : 0.0}]]
}
close $handle
puts [read [open $report_dir/slack_$tag.txt]]

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary > $report_dir/worst_summary_$tag.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3 > $report_dir/worst_paths_$tag.txt

# ECO REACH
# Each failing endpoint's worst path gives the cells that an ECO round may have to touch, against 6% of the standard cells.
# Macros on a path are not counted, since the ECO can neither size nor move them.
set failing [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
set touched [dict create]
foreach path_end $failing {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set instance [$pin instance]
        if {[get_property $instance ref_name] in $sram_masters} continue
        dict set touched [get_full_name $instance] 1
    }
}
set standard_cells [expr {[dict get $counts all]}]
set handle [open $report_dir/eco_reach_$tag.txt w]
puts $handle "stage $stage"
puts $handle "period_ns $core_period"
puts $handle "setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $handle "failing_endpoints [llength $failing]"
puts $handle "cells_on_failing_paths [dict size $touched]"
puts $handle "standard_cells $standard_cells"
puts $handle [format "cells_on_failing_paths_pct %.2f" [expr {100.0 * [dict size $touched] / $standard_cells}]]
puts $handle [format "eco_cap_cells %d" [expr {int(0.06 * $standard_cells)}]]
close $handle
puts [format "failing_endpoints %d cells_on_failing_paths %d (%.2f%% of %d)" [llength $failing] [dict size $touched] \
    [expr {100.0 * [dict size $touched] / $standard_cells}] $standard_cells]
