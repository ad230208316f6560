# Compares the global route's wire estimate with the extracted detailed route of the same build.
# ESTIMATE_CHECK=routed times 6_2_route.odb on its per-corner SPEFs and lists the nets of the worst
# paths; ESTIMATE_CHECK=groute times 6_1_groute.odb with Metal5 scaled by ESTIMATE_FACTOR.
# flow/route_estimate_check.py compares the lists.
source flow/load.tcl
set mode $::env(ESTIMATE_CHECK)
set out_dir $report_dir/estimate_check
file mkdir $out_dir
if {$mode eq "routed"} {
    read_db $build_dir/6_2_route.odb
    set tag routed
} else {
    read_db $build_dir/6_1_groute.odb
    set tag groute_$::env(ESTIMATE_FACTOR)
}
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::test_inputs_free 1
read_sdc constraints/lect_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {$mode eq "routed"} {
    read_spef -corner slow $build_dir/6_2_route_slow.spef
    read_spef -corner fast $build_dir/6_2_route_fast.spef
} else {
    source flow/estimates.tcl
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $::env(ESTIMATE_FACTOR)}]
    if {![grt::have_routes]} { error "6_1_groute.odb holds no global routes" }
    estimate_parasitics -global_routing
}

# ENDPOINTS
report_checks -path_delay max -scenes slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.3 -format end > $out_dir/setup_$tag.txt
report_checks -path_delay min -scenes fast -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0 -format end > $out_dir/hold_$tag.txt

# NETS OF THE WORST ROUTED PATHS
if {$mode eq "routed"} {
    report_checks -path_delay max -scenes slow -group_path_count 300 -endpoint_path_count 1 -fields {net} > $out_dir/worst_paths_nets.txt
    set nets {}
    set handle [open $out_dir/worst_paths_nets.txt]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s+(\S+) \(net\)} $line -> name]} { lappend nets $name }
    }
    close $handle
    set handle [open $out_dir/nets.txt w]
    puts $handle [join [lsort -unique $nets] "\n"]
    close $handle
}
if {![file exists $out_dir/nets.txt]} { error "run ESTIMATE_CHECK=routed first" }
set handle [open $out_dir/nets.txt]
set nets [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $nets] == 0} { error "no nets in $out_dir/nets.txt" }

# WIRE CAPACITANCE AND GUIDES
set scene [sta::find_scene slow]
set out [open $out_dir/nets_$tag.txt w]
foreach name $nets {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq ""} { set net [get_nets -quiet $name] }
    if {$net eq ""} { error "net $name is missing" }
    set db_net [sta::sta_to_db_net $net]
    set guides [dict create Metal1 0 Metal2 0 Metal3 0 Metal4 0 Metal5 0]
    foreach guide [$db_net getGuides] {
        set box [$guide getBox]
        dict incr guides [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    puts $out [format "%s %.6f %s" $name [expr {[sta::Net_wire_capacitance $net $scene max] * 1e12}] \
        [join [lmap layer {Metal1 Metal2 Metal3 Metal4 Metal5} { microns [dict get $guides $layer] }]]]
}
close $out
puts "estimate check $tag: [llength $nets] nets"
