source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set ::test_inputs_free 1
read_sdc constraints/lect_func.sdc
source flow/estimates.tcl
set_max_transition $repair_slew [current_design]
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_signal_layer}-${max_signal_layer}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which arrives apart from the registers. Their clock pins are taken off the clock nets here and hung on the nearest register leaf once the tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too.
clock_tree_synthesis \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -balance_levels \
    -apply_ndr none \
    -repair_clock_nets
stage_done clock_tree_synthesis

# MACROS ONTO REGISTER LEAVES
proc tree_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend leaves {*}[tree_leaves [$output getNet]]
        } elseif {[string match sg13g2_*df* $master]} {
            incr registers
        }
    }
    if {$registers} { lappend leaves $net }
    return $leaves
}

foreach entry $macro_clocks {
    lassign $entry iterm root_name
    set root [$block findNet $root_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance inf
    foreach leaf [tree_leaves $root] {
        if {[llength [$leaf getITerms]] > $cts_cluster_size} continue   ;# driver and sinks
        set driver [[$leaf getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no register leaf with room under $root_name for [[$iterm getInst] getName]" }
    $iterm connect $best
    puts [format "%s/%s on %s, driver %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
}

# PORT BUDGETS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/lect_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 3 -scenes slow > $report_dir/cts_skew.txt
report_clock_latency -digits 3 -scenes slow > $report_dir/cts_latency.txt
stage_done legalize_tree
write_db $build_dir/5_1_tree.odb

# TIMING REPAIR, BOTH CORNERS
# Setup is repaired with a margin toward the later, faster clock, so that few endpoints are left for the ECO.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_passes $repair_passes
stage_done repair_setup

# REBUFFER CHAINS
source flow/rebuffer_chains.tcl
remove_rebuffer_chains 4
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_passes 2 -skip_buffering
stage_done rebuffer_chains
repair_timing -hold -hold_margin $hold_margin
stage_done repair_hold
detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/5_cts.odb
