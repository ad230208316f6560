# REBUFFER CHAINS
# Setup repair can string dozens of rebuffer cells in series on one path and then fail on it (run 12's
# placement: about 75 sg13g2_buf_1 on the arbiter's last_grant loop, -3.02 ns). A rebuffer whose only
# load is another rebuffer is taken out, and repair_design then buffers the net again for slew and
# length. The list is never empty when remove_buffers runs, since without names it strips every buffer.
proc chained_rebuffers {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
            lappend chained [$inst getName]
        }
    }
    return $chained
}

proc remove_rebuffer_chains {min_count} {
    set chained [chained_rebuffers]
    if {[llength $chained] >= $min_count} {
        remove_buffers {*}$chained
        puts "rebuffer chains: [llength $chained] chained rebuffers removed"
        return $chained
    }
    puts "rebuffer chains: [llength $chained] chained rebuffers, none removed"
    return {}
}
