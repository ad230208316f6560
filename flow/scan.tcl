proc clock_source {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set next ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

proc flop_pin {inst name} { return [$inst findITerm $name] }

proc port_net {name} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string map {\\ ""} [$bterm getName]] eq $name} { return [$bterm getNet] }
    }
    error "port $name not found"
}

# A flop whose D comes from a port, a tie or the other clock's flop is a synchronizer's first stage.
proc first_stage {inst clocks} {
    set net [[flop_pin $inst D] getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { return 1 }
        if {[dict exists $clocks [$driver getName]] && [dict get $clocks [$driver getName]] ne [dict get $clocks [$inst getName]]} { return 1 }
    }
    return 0
}

proc stitch_scan_chains {flop_masters chains link_chain strip} {
    set block [ord::get_db_block]
    set clocks {}
    set core_flops {}
    set link_flops {}
    set sources {}
    # Timing-driven global placement keeps some of its resizing, so a scan flop can come to the chains
    # in another drive strength (run 14: one sg13g2_sdfrbpq_2 was left off every chain).
    set families [lmap master $flop_masters { regsub {_[0-9]+$} $master "" }]
    foreach inst [$block getInsts] {
        if {[regsub {_[0-9]+$} [[$inst getMaster] getName] ""] ni $families} continue
        set net [[flop_pin $inst CLK] getNet]
        if {![dict exists $sources [$net getName]]} { dict set sources [$net getName] [clock_source $net] }
        set source [dict get $sources [$net getName]]
        dict set clocks [$inst getName] $source
        switch $source {
            core_clk { lappend core_flops $inst }
            link_clk { lappend link_flops $inst }
            default  { error "scan flop [$inst getName] has no clock from a port" }
        }
    }

    # Serpentine order over horizontal strips, from the south edge up.
    set keyed {}
    foreach inst [concat $core_flops $link_flops] {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $strip)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lappend ordered [lindex $item 2] }
    set core_order {}
    set link_order {}
    foreach inst $ordered {
        if {[dict get $clocks [$inst getName]] eq "core_clk"} { lappend core_order $inst } else { lappend link_order $inst }
    }

    set core_chains [expr {$chains - 1}]
    set length [expr {int(ceil(double([llength $core_order]) / $core_chains))}]
    set members {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        dict set members $chain [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    }
    dict set members $link_chain $link_order

    set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
    dict for {chain flops} $members {
        if {![llength $flops]} { error "scan chain $chain is empty" }

        # Never end a chain on a synchronizer's first stage.
        set last [expr {[llength $flops] - 1}]
        while {$last > 0 && [first_stage [lindex $flops $last] $clocks]} { incr last -1 }
        set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

        set input [port_net "scan_in\[$chain\]"]
        set output [port_net "scan_out\[$chain\]"]
        foreach iterm [$output getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                if {![string match sg13g2_tie* [[$inst getMaster] getName]]} { error "scan_out\[$chain\] is driven by [$inst getName], not by a tie" }
                odb::dbInst_destroy $inst
            }
        }

        set previous $input
        foreach inst $flops {
            [flop_pin $inst SCD] connect $previous
            set previous [[flop_pin $inst Q] getNet]
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $output
        lassign [[lindex $flops end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "scan chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    }
}
