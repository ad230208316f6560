source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
read_db $::env(MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(MAP_TEXT) w]

proc um {value} { return [format %.2f [expr {double($value) / $::dbu}]] }
proc box {rect} { return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]" }

puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

# MACROS
# The pin side is the edge nearest the mean of the signal pins.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set rect [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set gaps [list [expr {$x - [$rect xMin]}] [expr {[$rect xMax] - $x}] [expr {$y - [$rect yMin]}] [expr {[$rect yMax] - $y}]]
    set side [lindex {west east south north} [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]]
    puts $out "macro [$inst getName] [$inst getOrient] $side [box $rect]"
}

# CELLS BY UNIT
# A cell that the flow added after synthesis has no hierarchy in its name, so it takes the unit of a cell on one of its nets.
proc unit_of {name} {
    set first [lindex [split $name .] 0]
    if {$first eq $name} { return "" }
    return $first
}
set pending {}
# Decap and fill belong to no unit and would cover the picture once placed.
proc is_filler {inst} {
    return [regexp {^sg13g2_(decap|fill)_} [[$inst getMaster] getName]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_filler $inst]} continue
    set unit [unit_of [$inst getName]]
    if {$unit eq ""} { lappend pending $inst; continue }
    dict set units $inst $unit
}
for {set pass 0} {$pass < 8 && [llength $pending]} {incr pass} {
    set left {}
    foreach inst $pending {
        set found ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $units $neighbour]} { set found [dict get $units $neighbour]; break }
            }
            if {$found ne ""} break
        }
        if {$found eq ""} { lappend left $inst } else { dict set units $inst $found }
    }
    set pending $left
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_filler $inst]} continue
    set unit [expr {[dict exists $units $inst] ? [dict get $units $inst] : "other"}]
    puts $out "cell $unit [box [$inst getBBox]]"
}

# GLOBAL ROUTE GUIDES
# A guide along its layer's direction uses one track on each gcell edge that it crosses, as the router counts it.
# Capacity is the tracks across a gcell, less the router's adjustment.
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    puts $out "grid_x [lmap x $xs { um $x }]"
    puts $out "grid_y [lmap y $ys { um $y }]"
    set vertical {}
    foreach layer {Metal2 Metal3 Metal4 Metal5} direction {vertical horizontal vertical horizontal} \
        pitch [list $track_pitch_x $track_pitch_y $track_pitch_x $track_pitch_y] \
        adjust [list $adjust_metal2 $adjust_metal3 $adjust_upper $adjust_upper] {
        puts $out "layer $layer $direction $pitch $adjust"
        dict set vertical $layer [expr {$direction eq "vertical"}]
    }
    set guides 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {![dict exists $vertical $layer]} continue
            set rect [$guide getBox]
            set column0 [lsearch -sorted -integer -bisect $xs [$rect xMin]]
            set column1 [lsearch -sorted -integer -bisect $xs [expr {[$rect xMax] - 1}]]
            set row0 [lsearch -sorted -integer -bisect $ys [$rect yMin]]
            set row1 [lsearch -sorted -integer -bisect $ys [expr {[$rect yMax] - 1}]]
            if {[dict get $vertical $layer]} {
                for {set column $column0} {$column <= $column1} {incr column} {
                    for {set row $row0} {$row < $row1} {incr row} { incr usage($layer,$column,$row) }
                }
            } else {
                for {set row $row0} {$row <= $row1} {incr row} {
                    for {set column $column0} {$column < $column1} {incr column} { incr usage($layer,$column,$row) }
                }
            }
            incr guides
        }
    }
    foreach key [array names usage] {
        puts $out "usage [string map {, { }} $key] $usage($key)"
    }
    puts "guides $guides on [array size usage] gcell edges"
}
close $out
puts "wrote $::env(MAP_TEXT)"
