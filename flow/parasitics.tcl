# ROUTED PARASITICS
# extract_parasitics fills OpenRCX's own tables but annotates nothing in the timer: without write_spef and
# read_spef the timer sees pin capacitance only. Run 10's first routed reports were made that way (its
# slack files read +0.610 ns setup and -0.644 ns hold, with a 900 um net loaded by 7 fF). Here the routed
# database is extracted with the kit's OpenRCX rules, written as SPEF and read back for each corner, and
# the stage stops if any routed net is left without parasitics. An empty corner list reads the SPEF into
# a session that defines no corners.

# Sign-off times the slow corner with the kit's extraction capacitance times 1.12 and the fast corner
# with 0.88 (its max and min RC). The same factors give each corner its own SPEF here, so that the
# flow's routed slack and repairs see the loads that sign-off sees; run 12's nominal SPEF read the
# worst setup path 0.74 ns better than sign-off.
set corner_capacitance_factor {slow 1.12 fast 0.88}

proc load_routed_parasitics {spef {corners {slow fast}}} {
    set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    source $platform_dir/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    if {[llength $corners]} {
        set applied 1.0
        foreach corner $corners {
            set factor [dict get $::corner_capacitance_factor $corner]
            adjust_rc -cc_factor [expr {$factor / $applied}] -gndc_factor [expr {$factor / $applied}]
            set applied $factor
            write_spef [corner_spef $spef $corner]
            read_spef -corner $corner [corner_spef $spef $corner]
        }
    } else {
        read_spef $spef
    }
    check_parasitics_annotated
}

proc corner_spef {spef corner} { return [file rootname $spef]_$corner.spef }

# Every routed net with a load must carry parasitics. report_parasitic_annotation lists the drivers
# without them; drivers whose net has no load (dummy clock loads, unread SRAM outputs) are counted
# apart. Both summary lines must be parsed, and any listed driver that drives a load stops the stage.
proc check_parasitics_annotated {} {
    set file [file join $::report_dir parasitic_annotation.txt]
    report_parasitic_annotation -report_unannotated > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set seen 0
    set floating 0
    set missing {}
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line]} {
            incr seen
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
            } elseif {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } else {
                error "routed parasitics: cannot find driver $name listed in $file"
            }
            set loads {}
            if {$net ne "" && $net ne "NULL"} {
                set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net -filter "direction == output"]]
            }
            if {[llength $loads] == 0} { incr floating } else { lappend missing $name }
        } elseif {[string trim $line] ne ""} {
            error "routed parasitics: unparsed line in $file: $line"
        }
    }
    if {$seen != 2} { error "routed parasitics: report_parasitic_annotation gave $seen of 2 summary lines (see $file)" }
    if {[llength $missing]} { error "routed parasitics: [llength $missing] drivers with loads have no parasitics, first [lindex $missing 0] (list in $file)" }
    puts "routed parasitics: every driver with a load annotated; $floating drivers without a load"
}
