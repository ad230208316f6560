source flow/load.tcl
source flow/settings/synth.tcl
source flow/settings/floorplan.tcl
source flow/settings/power.tcl
source flow/settings/place.tcl
source flow/scan.tcl
read_db $build_dir/3_power.odb
set block [ord::get_db_block]
set ::test_inputs_free 1
read_sdc constraints/lect_func.sdc

# PARASITIC ESTIMATES
source flow/estimates.tcl
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_signal_layer}-${max_signal_layer}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# GLOBAL PLACEMENT
# Placement is timing-driven before the chains exist, so that its repairs never see the scan paths.
# The constant nets are kept from its buffering, since their cells are shared out by location afterwards.
foreach tie [list $tie_low $tie_high] {
    lassign $tie master port
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[$inst findITerm $port] getNet]
        if {$net ne "NULL"} { $net setDoNotTouch 1 }
    }
}
# The scan enable's net is kept from it too and gets a tree of its own after stitching. Placement's repair had
# strung its 22,516 pins on chains of sg13g2_buf_1, each driving seven pins and the next buffer, 87 deep in run 15.
[port_net scan_en] setDoNotTouch 1
# FENCES
# Units named in the settings' fences are held to their boxes during global placement only, and the
# core's keep-outs are lifted meanwhile, since the placer counts each of them against every fence.
# The flow sets none; runs 45 to 47 tried them (runs/44_placement_fences.rst).
set fence_groups {}
foreach {fence_name fence_units fence_box} $fences {
    set fence [odb::dbRegion_create $block $fence_name]
    lassign $fence_box fence_x0 fence_y0 fence_x1 fence_y1
    odb::dbBox_create $fence [dbu $fence_x0] [dbu $fence_y0] [dbu $fence_x1] [dbu $fence_y1]
    set fence_group [odb::dbGroup_create $fence $fence_name]
    set fenced 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[lindex [split [$inst getName] .] 0] in $fence_units} {
            $fence_group addInst $inst
            incr fenced
        }
    }
    lappend fence_groups $fence_group $fence
    puts "fence $fence_name: $fenced cells"
}
set keep_outs {}
if {[llength $fence_groups]} {
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
    }
}

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

foreach {fence_group fence} $fence_groups {
    foreach inst [$fence_group getInsts] { $fence_group removeInst $inst }
    odb::dbGroup_destroy $fence_group
    odb::dbRegion_destroy $fence
}
foreach box $keep_outs { odb::dbBlockage_create $block {*}$box }
stage_done global_placement

# REPAIR SLEW
# Run 25's global route failed on plane v's channel table through single-drive gates on 50 to 90 fF of wire
# (0.8 to 1.2 ns slews, 0.8 to 1.0 ns a stage), which the library's slew limit lets pass. Repairs before routing
# hold data slews to a tenth of the period, from here on and in the tree and global-route stages. Set before
# global placement, the limit kept the placer's own repair busy for over half an hour on the unspread cells.
# The SDC and the sign-off keep the library's limits.
set_max_transition $repair_slew [current_design]
write_db $build_dir/4_1_global.odb

# TIE CELLS
# Every port gets its own cell, since scan stitching replaces it by the chain's last flop. The other pins are split by halves along the longer side until each group fits one cell's fanout and span.
proc tie_groups {points fanout span} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $points]
    if {$count <= $fanout && $width + $height <= $span} { return [list [lmap point $points { lindex $point 2 }]] }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {$count <= $fanout ? $count / 2 : $fanout * ((($count + $fanout - 1) / $fanout + 1) / 2)}]
    return [concat [tie_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] [tie_groups [lrange $sorted $half end] $fanout $span]]
}

proc share_tie_cells {master port fanout span} {
    set block [ord::get_db_block]
    set cells [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
    set points {}
    set ports {}
    foreach cell $cells {
        set output [$cell findITerm $port]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            # A macro's pins spread along its edge, so they are placed by the pin, not by the instance.
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            lappend points [list $x $y $iterm]
        }
        lappend ports {*}[$net getBTerms]
        foreach iterm [$net getITerms] { $iterm disconnect }
        foreach bterm [$net getBTerms] { $bterm disconnect }
        odb::dbNet_destroy $net
    }
    set groups [lmap bterm $ports { list $bterm }]
    if {[llength $points]} { lappend groups {*}[tie_groups $points $fanout $span] }

    set master_cell [[ord::get_db] findMaster $master]
    for {set index [llength $cells]} {$index < [llength $groups]} {incr index} {
        lappend cells [odb::dbInst_create $block $master_cell ${master}_$index]
    }
    foreach cell [lrange $cells [llength $groups] end] { odb::dbInst_destroy $cell }
    foreach cell $cells group $groups {
        if {$group eq ""} break
        set first [lindex $group 0]
        set name [expr {[string match *dbBTerm* $first] ? [$first getName] : "[$cell getName]_net"}]
        set net [odb::dbNet_create $block $name]
        [$cell findITerm $port] connect $net
        set x 0
        set y 0
        set macro ""
        foreach load $group {
            $load connect $net
            if {[string match *dbBTerm* $load]} {
                set box [$load getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
                continue
            }
            # The cell goes to its loads' pins, not to their instances' origins: a macro's origin lies
            # at its far corner (run 14: BIST tie cells 400 um from their pins, 1.11 ns of slew).
            lassign [$load getAvgXY] found load_x load_y
            if {!$found} { lassign [[$load getInst] getLocation] load_x load_y }
            if {[[[$load getInst] getMaster] isBlock]} { set macro [$load getInst] }
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        # A macro's pins lie on its edge, inside its halo, so the cell starts just outside the halo on that side.
        if {$macro ne ""} {
            set box [$macro getBBox]
            set clear [dbu [expr {$::macro_halo + 1.0}]]
            set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
            switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
                0 { set x [expr {[$box xMin] - $clear}] }
                1 { set x [expr {[$box xMax] + $clear}] }
                2 { set y [expr {[$box yMin] - $clear}] }
                3 { set y [expr {[$box yMax] + $clear}] }
            }
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    puts "$master: [llength $points] pins and [llength $ports] ports share [llength $groups] cells"
}
share_tie_cells {*}$tie_low $tie_fanout [dbu $tie_span]
share_tie_cells {*}$tie_high $tie_fanout [dbu $tie_span]

# SCAN CHAINS
stitch_scan_chains $scan_flops $scan_chains $link_chain [dbu 30.0]

# SCAN ENABLE TREE
# The loads are split by location into groups of one fanout, each behind a buffer at its pins' centre, and the
# buffers' inputs are grouped again until the port drives one fanout. Only leaf groups are held to a span.
# The levels above get the stronger buffer, and repair_design adds repeaters on long trunks.
proc build_fanout_tree {port fanout leaf_span leaf_master trunk_master} {
    set block [ord::get_db_block]
    set root [port_net $port]
    $root setDoNotTouch 0
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} { error "$port is driven by [[$iterm getInst] getName] before its tree" }
        lappend loads $iterm
    }
    set level 0
    set buffers 0
    while {[llength $loads] > $fanout} {
        set points {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            lappend points [list $x $y $iterm]
        }
        set span [expr {$level == 0 ? $leaf_span : 1 << 40}]
        set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_master : $trunk_master}]]
        set next {}
        set index 0
        foreach group [tie_groups $points $fanout $span] {
            set name ${port}_tree_${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $net
            set x 0
            set y 0
            foreach load $group {
                lassign [$load getAvgXY] found load_x load_y
                if {!$found} { lassign [[$load getInst] getLocation] load_x load_y }
                set x [expr {$x + $load_x}]
                set y [expr {$y + $load_y}]
                $load disconnect
                $load connect $net
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $root
            lappend next [$buffer findITerm A]
            incr index
        }
        puts "$port tree level $level: [llength $loads] loads behind $index [$master getName]"
        incr buffers $index
        set loads $next
        incr level
    }
    puts "$port tree: $buffers buffers on $level levels"
}
build_fanout_tree scan_en $tie_fanout [dbu $tie_span] sg13g2_buf_2 sg13g2_buf_8

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs

repair_design
stage_done repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $repair_passes
stage_done repair_timing

# REBUFFER CHAINS
source flow/rebuffer_chains.tcl
remove_rebuffer_chains 4
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 2 -skip_buffering
stage_done rebuffer_chains
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $build_dir/4_place.odb
