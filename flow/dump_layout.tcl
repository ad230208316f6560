source flow/settings/common.tcl
source flow/scan.tcl
set source_db $::env(DUMP_DB)
set target $::env(DUMP_JSON)
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
proc box {rect} { return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]" }
proc quote {text} { return "\"[string map {\\ {} \" {}} $text]\"" }

set out [open $target w]
puts $out "\{"
puts $out "\"database\": [quote $source_db],"
puts $out "\"die\": [box [$block getDieArea]],"
puts $out "\"core\": [box [$block getCoreArea]],"
puts $out "\"manufacturing_grid\": [um [[ord::get_db_tech] getManufacturingGrid]],"

# MACROS AND THEIR SUPPLY PINS
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set box [$inst getBBox]; lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set vias {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set x [$sbox xMin]
            set y [$sbox yMin]
            set over 0
            foreach box $macro_boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set over 1; break }
            }
            if {!$over} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            if {[[$via getBottomLayer] getName] ne "Metal4"} continue
            dict lappend vias [$net getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
}
set items {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set supplies {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        set touching 0
        if {$net_name ne "" && [dict exists $vias $net_name]} {
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                if {[$layer getName] ne "Metal4"} continue
                foreach cut [dict get $vias $net_name] {
                    lassign $cut x0 y0 x1 y1
                    if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} { incr touching }
                }
            }
        }
        lappend supplies "[quote [$mterm getName]]: \{\"net\": [quote $net_name], \"vias\": $touching\}"
    }
    lappend items "\{\"name\": [quote [$inst getName]], \"master\": [quote [[$inst getMaster] getName]], \"orient\": [quote [$inst getOrient]], \"status\": [quote [$inst getPlacementStatus]], \"box\": [box [$inst getBBox]], \"supplies\": \{[join $supplies {, }]\}\}"
}
puts $out "\"macros\": \[\n[join $items ",\n"]\n\],"

# PINS
set items {}
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] { dict set supplies [$bterm getName] [[$shape getTechLayer] getName] 1 }
        }
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            lappend items "\{\"name\": [quote [$bterm getName]], \"layer\": [quote [[$shape getTechLayer] getName]], \"box\": [box $shape]\}"
        }
    }
}
puts $out "\"pins\": \[\n[join $items ",\n"]\n\],"
puts $out "\"supply_pins\": \{[join [lmap {name layers} $supplies { string cat [quote $name] ": \[" [join [lmap layer [dict keys $layers] { quote $layer }] {, }] "\]" }] {, }]\},"

# BLOCKAGES
set items {}
foreach blockage [$block getBlockages] {
    lappend items "\{\"box\": [box [$blockage getBBox]], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}]\}"
}
puts $out "\"blockages\": \[[join $items {, }]\],"

# STANDARD CELLS
set items {}
set clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set entry "\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]], \"status\": [quote [$inst getPlacementStatus]], \"box\": [box [$inst getBBox]]"
    if {[$master isSequential]} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            lappend pins "[quote [[$iterm getMTerm] getName]]: [quote [expr {$net eq "NULL" ? "" : [$net getName]}]]"
        }
        set clock ""
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            set net [$clock_pin getNet]
            if {![dict exists $clocks [$net getName]]} { dict set clocks [$net getName] [clock_source $net] }
            set clock [dict get $clocks [$net getName]]
        }
        append entry ", \"clock\": [quote $clock], \"pins\": \{[join $pins {, }]\}"
    } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        set input [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
        set output [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
        append entry ", \"in\": [quote [expr {$input eq "NULL" ? "" : [$input getName]}]], \"out\": [quote [expr {$output eq "NULL" ? "" : [$output getName]}]]"
    }
    lappend items "\{$entry\}"
}
puts $out "\"cells\": \[\n[join $items ",\n"]\n\],"

# PORT NETS
set items {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    lappend items "[quote [$bterm getName]]: [quote [expr {$net eq "NULL" ? "" : [$net getName]}]]"
}
puts $out "\"port_nets\": \{[join $items {, }]\}"

puts $out "\}"
close $out
puts "wrote $target"
