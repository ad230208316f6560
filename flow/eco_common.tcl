# STANDARD CELLS
# Fill and decap are left out, since every round takes them out and places them again.
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $::physical_cells} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
        }
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [$master getName] $x $y [$inst getOrient] $pins]
    }
    return $cells
}

proc flop_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential]} { incr count }
    }
    return $count
}

# A rewired cell keeps its master and place but changed a connection, by a pin swap or a removed
# buffer on one of its nets. Its nets are routed again, and it is not counted as touched.
proc cell_changes {before after} {
    set changes [dict create resized {} added {} moved {} removed {} rewired {} moving {} rerouted {}]
    dict for {name now} $after {
        if {![dict exists $before $name]} {
            set kind added
        } else {
            lassign [dict get $before $name] master x y orient pins
            lassign $now master_now x_now y_now orient_now pins_now
            if {$master ne $master_now} {
                set kind resized
            } elseif {$x != $x_now || $y != $y_now || $orient ne $orient_now} {
                set kind moved
            } elseif {$pins ne $pins_now} {
                set kind rewired
            } else {
                continue
            }
        }
        dict set changes $kind $name 1
        dict set changes rerouted $name 1
        if {$kind in {added resized}} { dict set changes moving $name 1 }
    }
    dict for {name was} $before {
        if {![dict exists $after $name]} { dict set changes removed $name 1 }
    }
    return $changes
}

# TIMING FIGURES
# The timer's own commands return seconds.
proc nanoseconds {seconds} { return [format %.3f [expr {$seconds * 1e9}]] }

proc timing_figures {} {
    return [dict create \
        setup_wns_ns [nanoseconds [sta::worst_slack_cmd max]] \
        setup_tns_ns [nanoseconds [sta::total_negative_slack_cmd max]] \
        setup_failing [sta::endpoint_violation_count max] \
        hold_wns_ns [nanoseconds [sta::worst_slack_cmd min]] \
        hold_tns_ns [nanoseconds [sta::total_negative_slack_cmd min]] \
        hold_failing [sta::endpoint_violation_count min] \
        electrical_violations [electrical_count]]
}

# Nets on the worst path to every endpoint with less setup slack than the given margin.
proc near_failing_nets {margin} {
    set pins {}
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] { dict set pins [get_full_name $pin] $pin }
    }
    if {![dict size $pins]} { return {} }
    return [lsearch -all -inline -not -exact [get_nets -of_objects [dict values $pins]] NULL]
}

# Pins over their slew, capacitance or fanout limit, one line each in the end format.
proc electrical_count {} {
    set file $::report_dir/electrical_[pid].txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end > $file
    set handle [open $file]
    set count 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\S+\s.*\(VIOLATED\)$} $line]} { incr count }
    }
    close $handle
    return $count
}

proc drc_count {file} {
    if {![file exists $file]} { return -1 }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# JSON
proc json_string {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

proc json_list {items} { return "\[[join [lmap item $items { json_string $item }] {, }]\]" }

proc json_object {figures} {
    set fields {}
    dict for {key value} $figures { lappend fields "\"$key\": $value" }
    return "\{[join $fields {, }]\}"
}

# FROZEN LAYOUT
# Macro places and orientations and the supply nets' Metal5 shapes, which the ECO must leave as they are.
proc write_frozen_layout {file} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        lappend macros "\{\"name\": [json_string [$inst getName]], \"master\": \"[[$inst getMaster] getName]\", \"x\": $x, \"y\": $y, \"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\"\}"
    }
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal5"} continue
                lappend straps "\[\"[$net getName]\", [$sbox xMin], [$sbox yMin], [$sbox xMax], [$sbox yMax]\]"
            }
        }
    }
    set die [$block getDieArea]
    set out [open $file w]
    puts $out "\{"
    puts $out "  \"database_units\": [$block getDbUnitsPerMicron],"
    puts $out "  \"die\": \[[$die xMin], [$die yMin], [$die xMax], [$die yMax]\],"
    puts $out "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
    puts $out "  \"metal5_straps\": \[\n    [join [lsort $straps] ",\n    "]\n  \]"
    puts $out "\}"
    close $out
    puts "frozen layout: [llength $macros] macros, [llength $straps] Metal5 supply shapes in $file"
}
