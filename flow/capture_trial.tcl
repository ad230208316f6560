source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
read_db $build_dir/6_1_groute.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::test_inputs_free 1
read_sdc constraints/lect_func.sdc
set_propagated_clock [all_clocks]
source flow/estimates.tcl
source flow/route_estimates.tcl
if {![grt::have_routes]} { error "6_1_groute.odb holds no global routes" }
set report [open $report_dir/capture_trial.txt w]
estimate_parasitics -global_routing
puts $report "before: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"

# CLOCK DELAY AT FAILING CAPTURE REGISTERS
# Run 38's failing registers had 0.25 to 0.5 ns of hold slack at their inputs and several ns of setup
# slack at their outputs, while the skew and the derate on the tree's separate branches took up to 0.4 ns
# from their inputs. Such a register is clocked later through a delay cell in front of its clock pin,
# the largest of route_capture_delays whose nominal delay leaves hold_margin at every input and
# route_capture_output_slack of setup slack at its output. The routes then check each choice, and a
# cell that misses either is stepped down, to buf_1 at the least, since removing a buffer from a routed
# net crashes the router (see below). Registers on ports keep the tree's clock, for
# the port budgets, and so do the clock-gate enable registers, which the tree stage has delayed. The
# scan input's hold is left to the hold repair below, since the shift path has no setup to lose.
# The cells are made in the database, and the estimator only takes them after a placement estimate;
# without it the hold repair stopped with EST-0104. Inside the global-route stage, after its setup
# repair, the next detailed placement crashed (signal 11 in GlobalRouter::addDirtyNet, run 41), so
# this is a trial on the stage's database that writes no database.
set route_capture_delays {sg13g2_buf_1 0.19 sg13g2_dlygate4sd1_1 0.30 sg13g2_dlygate4sd2_1 0.39 sg13g2_dlygate4sd3_1 0.70}   ;# ns, the largest added clock delay seen in the tree stage's trials
set route_capture_output_slack 1.0     ;# ns, over run 28's global-to-detailed loss (0.70 ns) but not run 40's (1.48 ns)
set route_capture_limit 2000           ;# failing endpoints examined

proc register_margins {cell} {
    set hold 1e9
    set output 1e9
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in {CLK SCD}} continue
        if {[get_property $pin direction] eq "input"} {
            set slack [get_property $pin slack_min]
            if {$slack ne "INF" && $slack < $hold} { set hold $slack }
        } else {
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack < $output} { set output $slack }
        }
    }
    return [list $hold $output]
}

estimate_parasitics -global_routing
set port_registers [dict create]
foreach pin [concat [get_fanout -from [get_ports {tp_valid tp_data* link_ready scan_in*}] -endpoints_only -flat] \
                   [get_fanin -to [get_ports {tp_ready link_valid link_data* scan_out*}] -startpoints_only -flat]] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
set candidates [dict create]
foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count $route_capture_limit -endpoint_path_count 1] {
    set cell [get_cells -of_objects [[$end path] pin]]
    dict set candidates [get_full_name $cell] [list $cell [$end slack]]
}

set delayed [dict create]
set index 0
dict for {name entry} $candidates {
    lassign $entry cell slack
    set register [sta::sta_to_db_inst $cell]
    if {$register eq "NULL" || ![[$register getMaster] isSequential] || [dict exists $port_registers $name]} continue
    set clock_pin [$register findITerm CLK]
    if {$clock_pin eq "NULL" || [string match enable_clock_* [[$clock_pin getNet] getName]]} continue
    lassign [register_margins $cell] hold output
    set room [expr {min($hold - $hold_margin, $output - $route_capture_output_slack)}]
    set chosen ""
    foreach {master delay} $route_capture_delays { if {$delay <= $room} { set chosen $master } }
    if {$chosen eq ""} continue

    set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster $chosen] capture_clock_delay_$index]
    lassign [$register getLocation] x y
    $delay_cell setLocation $x $y
    $delay_cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block capture_clock_$index]
    $net setSigType CLOCK
    [$delay_cell findITerm A] connect [$clock_pin getNet]
    [$delay_cell findITerm X] connect $net
    $clock_pin connect $net
    dict set delayed $name [list $cell $delay_cell $chosen]
    puts [format "%s: setup %.3f ns, hold %.3f ns, output %.3f ns, clocked through %s" $name [expr {$slack * 1e9}] $hold $output $chosen]
    incr index
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
puts "capture registers: [dict size $delayed] of [dict size $candidates] failing registers clocked through a delay cell"

set masters [dict keys $route_capture_delays]
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    set missed {}
    dict for {name entry} $delayed {
        lassign [register_margins [lindex $entry 0]] hold output
        if {$hold < $hold_margin || $output < $route_capture_output_slack} { lappend missed $name $hold $output }
    }
    if {![llength $missed]} break
    set changed 0

    foreach {name hold output} $missed {
        lassign [dict get $delayed $name] cell delay_cell master
        set step [lsearch $masters $master]
        if {$step == 0} { puts [format "%s: hold %.3f ns, output %.3f ns, kept at %s" $name $hold $output $master]; continue }
        set master [lindex $masters [expr {$step - 1}]]
        $delay_cell swapMaster [[ord::get_db] findMaster $master]
        dict set delayed $name [list $cell $delay_cell $master]
        puts [format "%s: hold %.3f ns, output %.3f ns, now %s" $name $hold $output $master]
        incr changed
    }
    if {!$changed} break
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}
estimate_parasitics -placement
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
puts "capture registers: [dict size $delayed] clocked through a delay cell after [expr {$pass + 1}] checks"

# HOLD REPAIR
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts $report "delayed registers: [dict size $delayed] of [dict size $candidates] failing"
dict for {name entry} $delayed { puts $report "  $name [lindex $entry 2]" }
puts $report "after: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
close $report
