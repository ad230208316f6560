source flow/load.tcl
source flow/settings/power.tcl
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# The block's supply pins are its TopMetal1 straps. Metal5 straps stay over the macros, since over the rows they cut the rails off from TopMetal1 (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -spacing $top1_spacing -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRIDS
# The straps cross the VDD! and VDDARRAY! segments of every upright Metal4 supply pin whichever way the row faces.
set row_masters {}
set upright_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] in {R0 MX MY R180}} { lappend row_masters [[$inst getMaster] getName] } else { lappend upright_macros $inst }
}
define_pdn_grid -name macro_rows -macro -cells [lsort -unique $row_masters] -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid macro_rows -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -spacing $macro_strap_spacing -offset 3.0
add_pdn_connect -grid macro_rows -layers {Metal4 Metal5}
add_pdn_connect -grid macro_rows -layers {Metal5 TopMetal1}

# The upright FIFO's supply pins run east-west, so its straps are laid along each regular group of pins.
foreach inst $upright_macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set groups {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {VDD! VSS!}} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "Metal4"} continue
            set y0 [microns [$rect yMin]]
            set y1 [microns [$rect yMax]]
            if {$y1 - $y0 < 4.0} continue
            dict lappend groups $pin [list [expr {$y0 - [microns [$box yMin]]}] [expr {$y1 - $y0}]]
        }
    }
    define_pdn_grid -name upright_$name -macro -cells [[$inst getMaster] getName] -orient [$inst getOrient] -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
    foreach pin {VDD! VSS!} net [list $power_net $ground_net] {
        set strips [lsort -real -index 0 [dict get $groups $pin]]
        set first [lindex $strips 0]
        set pitch [expr {[lindex $strips 1 0] - [lindex $first 0]}]
        set run {}
        foreach strip $strips {
            if {[llength $run] && abs([lindex $strip 0] - [lindex $run end 0] - $pitch) > 0.01} {
                add_pdn_stripe -grid upright_$name -layer Metal5 -nets $net -width [lindex $run 0 1] -pitch $pitch \
                    -offset [lindex $run 0 0] -number_of_straps [llength $run]
                set run {}
            }
            lappend run $strip
        }
        add_pdn_stripe -grid upright_$name -layer Metal5 -nets $net -width [lindex $run 0 1] -pitch $pitch \
            -offset [lindex $run 0 0] -number_of_straps [llength $run]
    }
    add_pdn_connect -grid upright_$name -layers {Metal4 Metal5}
    add_pdn_connect -grid upright_$name -layers {Metal5 TopMetal1}
}

pdngen

# CHECKS
# Standard cells are not placed yet, so only the straps, the macros and the pins are judged here.
check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning
write_db $build_dir/3_power.odb
