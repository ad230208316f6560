source flow/load.tcl
source flow/settings/synth.tcl
source flow/settings/floorplan.tcl
package require json

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
set top [dict get [json::json2dict [read [open $design_json]]] top]
read_verilog $build_dir/1_synth.v
link_design $top
set block [ord::get_db_block]

# TIE CELLS
# Synthesis leaves one net per constant. Its cells are created here so that the starting utilization counts them, one for each port and one for every tie_fanout pins, and they take their loads after global placement.
foreach tie [list $tie_low $tie_high] {
    lassign $tie master port
    set cells [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
    if {![llength $cells]} continue
    if {[llength $cells] > 1} { error "expected one $master from synthesis, found [llength $cells]" }
    set net [[[lindex $cells 0] findITerm $port] getNet]
    set pins [expr {[llength [$net getITerms]] - 1}]
    set needed [expr {[llength [$net getBTerms]] + ($pins + $tie_fanout - 1) / $tie_fanout}]
    for {set index 1} {$index < $needed} {incr index} {
        odb::dbInst_create $block [[ord::get_db] findMaster $master] ${master}_$index
    }
    puts "$master: $pins pins and [llength [$net getBTerms]] ports on [$net getName], $needed cells"
}

# OUTLINE
# The die, the core and the macro places are fixed numbers from flow/outline.tcl.
lassign $frozen_die die_width die_height
lassign $core_area core_x0 core_y0 core_x1 core_y1
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_area
set instance_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set instance_area [expr {$instance_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, instances %.0f um2, utilization %.1f%%" \
    $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $instance_area \
    [expr {100.0 * $instance_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# TRACKS
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Plane u's macros stand along the north edge facing south and plane x's along the south edge facing
# north. Plane v's channel tables face north from the top of its band and its accumulators face south
# from the bottom, toward the cells of their own units, and no two bands stand back to back.
set placed {}
foreach {name place} $macro_places {
    lassign $place x y orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { error "no macro $name" }
    $inst setOrient $orientation
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {[dbu $x] - [$box xMin]}] [expr {[dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
    lappend placed $inst
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} { error "macro [$inst getName] has no place" }
}
proc box_of {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# PINS
proc snap {value pitch} { return [expr {round($value / $pitch) * $pitch}] }
proc pin_row {names layer side start step} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set position $start
    foreach name $names {
        switch $side {
            west  { set location [list [microns [$die xMin]] $position] }
            east  { set location [list [microns [$die xMax]] $position] }
            south { set location [list $position [microns [$die yMin]]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size {0.3 1.0} -force_to_die_boundary -placed_status
        set position [expr {$position + $step}]
    }
}
proc bus {name width} { return [lmap bit [lsearch -all [lrepeat $width x] x] { string cat $name \[ $bit \] }] }

set ingress_pins [concat tp_ready tp_valid [bus tp_data 64]]
set pin_step 4.2
pin_row $ingress_pins $pin_layer_horizontal west [snap [expr {($core_y0 + $core_y1) / 2.0 - [llength $ingress_pins] * $pin_step / 2.0}] 0.42] $pin_step

# The link pins stand on the east edge above the output FIFO.
set link_pins [concat link_clk link_ready link_valid [bus link_data 32]]
set pin_step 8.4
set fifo_top [lindex [box_of u_output_fifo.u_ram.u_macro] 3]
pin_row $link_pins $pin_layer_horizontal east [snap [expr {$fifo_top + 2.0 * $macro_halo + 20.0}] 0.42] $pin_step

# The south edge is lined with plane x's macros. The core's clock, reset, test and scan pins sit in the
# gap between its channel tables and accumulators, near the core centre, and the link domain's pins in
# the gap between its accumulators and the output FIFO.
set core_south_pins [concat core_rst_n test_mode scan_en [lrange [bus scan_in 8] 0 6] [lrange [bus scan_out 8] 0 6]]
set pin_step 9.6
set table_east [lindex [box_of u_plane_2.u_channel_table.u_bank_odd.u_macro] 2]
set record_west [lindex [box_of u_plane_2.u_accumulator.u_bank_low.u_macro] 0]
set middle [snap [expr {($table_east + $record_west) / 2.0}] 0.48]
pin_row core_clk $pin_layer_vertical south $middle 0
pin_row [lrange $core_south_pins 0 7] $pin_layer_vertical south [expr {$middle - 8 * $pin_step}] $pin_step
pin_row [lrange $core_south_pins 8 end] $pin_layer_vertical south [expr {$middle + $pin_step}] $pin_step

set record_east [lindex [box_of u_plane_2.u_accumulator.u_bank_high.u_macro] 2]
set fifo_west [lindex [box_of u_output_fifo.u_ram.u_macro] 0]
set start [snap [expr {($record_east + $fifo_west) / 2.0 - $pin_step}] 0.48]
pin_row {link_rst_n scan_in[7] scan_out[7]} $pin_layer_vertical south $start $pin_step

# CHECKS
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pin [$bterm getName] is not placed" }
}
write_db $build_dir/2_floorplan.odb
