# Counts for runs/64_macro_facing.rst: nets across plane v's macro rows and the side of each row
# where its unit's cells lie. DB=<4_place.odb> openroad -no_init -exit runs/64_row_crossings.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# NETS ACROSS EACH MACRO
# A net counts when it has pins above and below the macro and one pin within its x range.
set macros {u_plane_1.u_channel_table.u_bank_even.u_macro u_plane_1.u_channel_table.u_bank_odd.u_macro
            u_plane_1.u_accumulator.u_bank_low.u_macro u_plane_1.u_accumulator.u_bank_high.u_macro}
set total 0
foreach name $macros {
    set box [[$block findInst $name] getBBox]
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] < 2 || [llength $iterms] > 200} continue
        set above 0
        set below 0
        set within 0
        foreach iterm $iterms {
            set cell [[$iterm getInst] getBBox]
            set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
            if {$y > [$box yMax]} { incr above }
            if {$y < [$box yMin]} { incr below }
            if {$x > [$box xMin] && $x < [$box xMax]} { incr within }
        }
        if {$above && $below && $within} { incr crossing }
    }
    puts "crossing $name $crossing"
    incr total $crossing
}
puts "crossing total $total"

# UNIT CELLS BY SIDE
foreach name {u_plane_1.u_channel_table.u_bank_even.u_macro u_plane_1.u_accumulator.u_bank_low.u_macro} {
    set box [[$block findInst $name] getBBox]
    set unit [join [lrange [split $name .] 0 1] .].
    set above 0
    set below 0
    set beside 0
    foreach inst [$block getInsts] {
        if {![string match $unit* [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set y [[$inst getBBox] yMin]
        if {$y >= [$box yMax]} { incr above } elseif {$y < [$box yMin]} { incr below } else { incr beside }
    }
    puts "cells [string trimright $unit .] above $above below $below beside $beside"
}
