source flow/settings/common.tcl
set_thread_count $threads
set started [clock milliseconds]

foreach name {CLOCK_DB CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set database $::env(CLOCK_DB)
set report $::env(CLOCK_REPORT)
if {![file readable $database]} { error "no database at $database" }
file delete -force $report

# SLOW CORNER ONLY
read_liberty $slow_cell_lib
foreach lib $slow_sram_libs { read_liberty $lib }
read_db $database
set block [ord::get_db_block]

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc constraints/lect_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database is extracted as in the routed reports, and an unrouted one is estimated from placement.
set clock_net [[$block findBTerm core_clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
    source flow/parasitics.tcl
    set report_dir [file dirname $report]
    load_routed_parasitics [file rootname $report].spef {}
    set parasitics extracted
} else {
    source flow/estimates.tcl
    estimate_parasitics -placement
    set parasitics placement
}
set load_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# CLOCK SINKS
# Registers and SRAM ports, but no clock gates.
set sink_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set sink_pins [get_full_name $pin] $pin }

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        if {![dict exists $sink_pins $pin_name]} { error "macro clock pin $pin_name is not a clock sink" }
    }
}

# TREE PRESENT
# Without a tree the sinks hang on the port net, and the figures below would mean nothing.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        foreach iterm [[[$block findBTerm [get_full_name $source]] getNet] getITerms] {
            set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $sink_pins $pin_name]} { error "[get_name $clock] has no tree: $pin_name hangs on the port net" }
        }
    }
}

# SINK ARRIVALS
# Every register in the kit and every SRAM port clocks on the rising edge, so the late rise arrival is the insertion delay. At an inverted sink the fall would arrive first, and this measure would be wrong there.
set sinks [dict create]
set sinks_of_instance [dict create]
dict for {pin_name pin} $sink_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { error "$pin_name is reached by [llength $clocks] clocks" }
    set clock [lindex $clocks 0]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$fall <= $rise} { error "$pin_name receives [get_name $clock] inverted (rise $rise, fall $fall)" }
    dict set sinks $pin_name [list [get_name $clock] [expr {$rise - $edge}]]
    dict lappend sinks_of_instance [get_full_name [get_cells -of_objects $pin]] $pin_name
}

# INSERTION DELAY
set lines [list "database [file normalize $database]" "corner slow" "liberty [file tail $slow_cell_lib]" "arrival late_rise" "parasitics $parasitics"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set arrivals [dict filter $sinks script {pin entry} { expr {[lindex $entry 0] eq $clock} }]
    if {![dict size $arrivals]} { error "$clock reaches no register or macro" }
    set ranked [lsort -real -index 1 [lmap {pin entry} $arrivals { list $pin [lindex $entry 1] }]]
    lassign [lindex $ranked 0] min_pin min_arrival
    lassign [lindex $ranked end] max_pin max_arrival
    lappend lines "${clock}_sinks [llength $ranked]"
    lappend lines [format "%s_insertion_max_ns %.3f" $clock $max_arrival]
    lappend lines "${clock}_insertion_max_pin $max_pin"
    lappend lines [format "%s_insertion_min_ns %.3f" $clock $min_arrival]
    lappend lines "${clock}_insertion_min_pin $min_pin"
}

# PORT REGISTERS
# A point that is no register or macro (a port, a clock gate) is listed apart and left out of the spread.
proc port_group {group points} {
    set members [dict create]
    set others {}
    foreach point $points {
        set instance [expr {[get_property $point is_port] ? "" : [get_full_name [get_cells -of_objects $point]]}]
        if {![dict exists $::sinks_of_instance $instance]} {
            lappend others [get_full_name $point]
            continue
        }
        foreach pin [dict get $::sinks_of_instance $instance] { dict set members $pin [dict get $::sinks $pin] }
    }
    if {![dict size $members]} { error "no register launches or captures a $group port path" }

    set clocks [lsort -unique [lmap {pin entry} $members { lindex $entry 0 }]]
    if {[llength $clocks] != 1} { error "$group port registers sit on several clocks: $clocks" }
    set ranked [lsort -real -index 1 [lmap {pin entry} $members { list $pin [lindex $entry 1] }]]
    lassign [lindex $ranked 0] min_pin min_arrival
    lassign [lindex $ranked end] max_pin max_arrival
    set lines [list "${group}_clock [lindex $clocks 0]" "${group}_registers [llength $ranked]"]
    lappend lines [format "%s_arrival_min_ns %.3f" $group $min_arrival] "${group}_arrival_min_pin $min_pin"
    lappend lines [format "%s_arrival_max_ns %.3f" $group $max_arrival] "${group}_arrival_max_pin $max_pin"
    lappend lines [format "%s_spread_ns %.3f" $group [expr {$max_arrival - $min_arrival}]]
    lappend lines "${group}_others [llength $others]"
    foreach entry [lsort -index 0 $ranked] { lappend lines [format "%s_register %s %.3f" $group {*}$entry] }
    foreach other [lsort $others] { lappend lines "${group}_other $other" }
    return $lines
}

set tp_points [concat \
    [get_fanout -from [get_ports {tp_valid tp_data*}] -endpoints_only -flat] \
    [get_fanin -to [get_ports tp_ready] -startpoints_only -flat]]
lappend lines {*}[port_group tp_ports $tp_points]

set link_points [concat \
    [get_fanout -from [get_ports link_ready] -endpoints_only -flat] \
    [get_fanin -to [get_ports {link_valid link_data*}] -startpoints_only -flat]]
lappend lines {*}[port_group link_ports $link_points]

# REPORT
lappend lines [format "load_s %.0f" $load_seconds]
lappend lines [format "total_s %.0f" [expr {([clock milliseconds] - $started) / 1000.0}]]
file mkdir [file dirname $report]
set handle [open $report.partial w]
puts $handle [join $lines \n]
close $handle
file rename -force $report.partial $report
puts [join [lsearch -all -inline -not -regexp $lines {_(register|other) }] \n]
