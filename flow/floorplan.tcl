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
# The core holds cells and macros at the starting utilization, and the die keeps the aspect ratio.
set instance_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set instance_area [expr {$instance_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_target [expr {$instance_area / $utilization}]
set die_height [expr {(2.0 * $core_margin * ($aspect_ratio + 1.0) + sqrt(pow(2.0 * $core_margin * ($aspect_ratio + 1.0), 2) - 4.0 * $aspect_ratio * (4.0 * $core_margin * $core_margin - $core_target))) / (2.0 * $aspect_ratio)}]
set site_width 0.48
set row_height 3.78
set core_width [expr {round(($aspect_ratio * $die_height - 2.0 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $core_margin) / $row_height) * $row_height}]
set margin_x [expr {round(($aspect_ratio * ($core_height + 2.0 * $core_margin) - $core_width) / 2.0 / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

# After RTL freeze the outline stays as it was, whatever the synthesized area: the set flops of a later
# synthesis made the derived die one site narrower.
if {[llength $frozen_die]} {
    lassign $frozen_die die_width die_height
    set core_width [expr {$die_width - 2.0 * $margin_x}]
    set core_height [expr {$die_height - 2.0 * $margin_y}]
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, instances %.0f um2, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $instance_area [expr {100.0 * $instance_area / ($core_width * $core_height)}]]

# TRACKS
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
proc snap {value pitch} { return [expr {round($value / $pitch) * $pitch}] }
proc place {inst x y orientation} {
    set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
    set y [expr {floor($y / 0.42 + 1e-6) * 0.42}]
    $inst setOrient $orientation
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {[dbu $x] - [$box xMin]}] [expr {[dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
}
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set band_height [expr {($core_y1 - $core_y0) / 3.0}]
set east_x [expr {$core_x1 - $east_width}]
set channel_x [expr {$core_x0 + $ingress_width}]

# Bands run u, v, x from north to south, and each band's two macro rows face their pins into the band's channel.
foreach plane {0 1 2} {
    set top_y [expr {$core_y1 - $plane * $band_height}]
    set bottom_y [expr {$top_y - $band_height}]
    set north_y [expr {$top_y - ($plane > 0 ? $band_spacing / 2.0 : 0.0)}]
    set south_y [expr {$bottom_y + ($plane < 2 ? $band_spacing / 2.0 : 0.0)}]
    set even [one_macro RM_IHPSG13_1P_64x64_c2_bm_bist "*u_plane_${plane}?u_channel_table?u_bank_even?u_macro"]
    set odd [one_macro RM_IHPSG13_1P_64x64_c2_bm_bist "*u_plane_${plane}?u_channel_table?u_bank_odd?u_macro"]
    set low [one_macro RM_IHPSG13_1P_256x48_c2_bm_bist "*u_plane_${plane}?u_accumulator?u_bank_low?u_macro"]
    set high [one_macro RM_IHPSG13_1P_256x48_c2_bm_bist "*u_plane_${plane}?u_accumulator?u_bank_high?u_macro"]
    set table_width [microns [[$even getMaster] getWidth]]
    set table_height [microns [[$even getMaster] getHeight]]
    set record_width [microns [[$low getMaster] getWidth]]
    set record_height [microns [[$low getMaster] getHeight]]
    set record_x [expr {$east_x - $record_width}]
    place $even $channel_x [expr {$north_y - $table_height}] R0
    place $low $record_x [expr {$north_y - $record_height}] R0
    place $odd $channel_x $south_y MX
    place $high $record_x $south_y MX
}

# The burst ring sits in the north of the east region, and the output FIFO stands against the east edge with its pins facing west.
set ring [one_macro RM_IHPSG13_1P_256x16_c2_bm_bist "*u_burst?u_ring?u_macro"]
set ring_width [microns [[$ring getMaster] getWidth]]
set ring_height [microns [[$ring getMaster] getHeight]]
place $ring [expr {$core_x1 - $ring_width - 40.0}] [expr {$core_y1 - $ring_height}] R0
set fifo [one_macro RM_IHPSG13_2P_256x32_c2_bm_bist "*u_output_fifo?u_ram?u_macro"]
set fifo_width [microns [[$fifo getMaster] getHeight]]
set fifo_height [microns [[$fifo getMaster] getWidth]]
place $fifo [expr {$core_x1 - $fifo_width}] $core_y0 R270

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Macro backs of neighbouring bands meet over the Metal5 straps, so no cell goes between them.
foreach boundary {1 2} {
    set y [expr {$core_y1 - $boundary * $band_height}]
    foreach {x0 x1} [list $channel_x [expr {$channel_x + $table_width}] [expr {$east_x - $record_width}] $east_x] {
        odb::dbBlockage_create $block [dbu [expr {$x0 - $macro_halo}]] [dbu [expr {$y - $band_spacing / 2.0}]] \
            [dbu [expr {$x1 + $macro_halo}]] [dbu [expr {$y + $band_spacing / 2.0}]]
    }
}

# PINS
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

set link_pins [concat link_clk link_ready link_valid [bus link_data 32]]
set pin_step 8.4
pin_row $link_pins $pin_layer_horizontal east [snap [expr {$core_y0 + $fifo_height + 2.0 * $macro_halo + 20.0}] 0.42] $pin_step

set gap_x0 [expr {$channel_x + $table_width + $macro_halo}]
set gap_x1 [expr {$east_x - $record_width - $macro_halo}]
set core_south_pins [concat core_rst_n test_mode scan_en [lrange [bus scan_in 8] 0 6] [lrange [bus scan_out 8] 0 6]]
set pin_step 9.6
set start [snap [expr {($gap_x0 + $gap_x1) / 2.0 - ([llength $core_south_pins] + 2) * $pin_step / 2.0}] 0.48]
pin_row core_clk $pin_layer_vertical south [snap [expr {($gap_x0 + $gap_x1) / 2.0}] 0.48] 0
pin_row [lrange $core_south_pins 0 8] $pin_layer_vertical south $start $pin_step
pin_row [lrange $core_south_pins 9 end] $pin_layer_vertical south [expr {$start + 11 * $pin_step}] $pin_step
pin_row {link_rst_n scan_in[7] scan_out[7]} $pin_layer_vertical south [snap [expr {$east_x + 40.0}] 0.48] $pin_step

# CHECKS
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pin [$bterm getName] is not placed" }
}
write_db $build_dir/2_floorplan.odb
