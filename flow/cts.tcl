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

# MACRO CLOCK BUFFERS
# Each macro clock pin gets a buffer of its own at the pin, fed from a tree net up to three levels above
# the nearest register leaf, so that the macro is clocked ahead of the registers that feed it. The
# macros' hold times are large (0.88 ns at the slow corner) against negative setup times, and hung on
# a register leaf they arrived up to 0.75 ns after those registers, so hold repair put delay cells on
# paths shared with setup (run 32, plane v's channel table). On run 32's placement the buffers bring
# the macros 0.2 to 0.8 ns earlier and the worst hold need at a macro from -0.78 to -0.66 ns.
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

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { incr count } }
    return $count
}

# The net that feeds the buffer driving this one, or NULL at the root or a clock gate
proc tree_parent {net} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} { return "NULL" }
    set driver [$output getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return "NULL" }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} { return "NULL" }
    return $input
}

set macro_buffer_master [[ord::get_db] findMaster $cts_macro_buffer]
set index 0
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    set root [$block findNet $root_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance inf
    foreach leaf [tree_leaves $root] {
        set parent "NULL"
        set net $leaf
        for {set level 0} {$level < $cts_macro_levels} {incr level} {
            set net [tree_parent $net]
            if {$net eq "NULL"} break
            if {[sink_count $net] < $cts_cluster_size} { set parent $net }
        }
        if {$parent eq "NULL"} continue
        lassign [[[$parent getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $parent
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no tree net with room under $root_name for [[$iterm getInst] getName]" }
    set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $net
    $iterm connect $net
    incr index
    puts [format "%s/%s buffered from %s, driver %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
}

# PORT BUDGETS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/lect_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK-GATE ENABLE REGISTERS
# A gate's enable register must run on the ungated clock, and the tree hangs it with the gate's clock
# pin, ahead of the gated registers whose state forms its input. Run 35 lost 0.83 ns of skew on that
# input after its global route. A delay cell in front of the register's clock pin moves it as late as
# its shortest input path allows with the hold margin left, while its outputs keep at least
# cts_enable_output_slack of setup slack (they had over 3 ns in run 35).
set index 0
foreach gate [$block getInsts] {
    if {![string match *gcp* [[$gate getMaster] getName]]} continue
    set gate_name [$gate getName]
    set enable_net [[$gate findITerm GATE] getNet]
    set driver [$enable_net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_*df* [[[$driver getInst] getMaster] getName]]} {
        error "$gate_name/GATE is not driven by a register"
    }
    set register [$driver getInst]
    set name [$register getName]
    set clock_pin [$register findITerm CLK]
    set before [get_property [get_pins $name/CLK] arrival_max_rise]

    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_enable_delays 0]] enable_clock_delay_$index]
    lassign [$register getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block enable_clock_$index]
    $net setSigType CLOCK
    [$cell findITerm A] connect [$clock_pin getNet]
    [$cell findITerm X] connect $net
    $clock_pin connect $net

    set chosen ""
    foreach master $cts_enable_delays {
        replace_cell [get_cells enable_clock_delay_$index] $master
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
        set hold [get_property [get_pins $name/D] slack_min]
        set output [get_property [get_pins $name/Q] slack_max]
        puts [format "%s through %s: clock %.3f ns, hold slack at D %.3f ns, setup slack from Q %.3f ns" $name $master $arrival $hold $output]
        if {$chosen eq "" || ($hold >= $hold_margin && $output >= $cts_enable_output_slack)} {
            set chosen [list $master $arrival]
        }
    }
    replace_cell [get_cells enable_clock_delay_$index] [lindex $chosen 0]
    puts [format "%s clocked %.3f ns later through %s" $name [expr {[lindex $chosen 1] - $before}] [lindex $chosen 0]]
    incr index
}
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

# Hold repair here keeps its delay cells off paths with less than the margin of setup slack, because
# the tree's estimates run ahead of the routed timing: about 0.7 ns ahead of the global route's (run 12),
# and 2.0 ns ahead of run 40's detailed route, whose worst path carried a 0.68 ns delay cell put here
# under the old margin of 0.75 ns. What it leaves is repaired after the global route.
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_hold_setup_margin
stage_done repair_hold
detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/5_cts.odb
