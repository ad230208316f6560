source flow/settings/common.tcl
source flow/settings/synth.tcl
source flow/settings/floorplan.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $slow_cell_lib
foreach lib $slow_sram_libs { read_liberty $lib }
package require json
set top [dict get [json::json2dict [read [open $design_json]]] top]
read_verilog $build_dir/1_synth.v
link_design $top
set block [ord::get_db_block]

proc microns {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc snap {value pitch} { return [expr {floor($value / $pitch + 1e-6) * $pitch}] }
proc nearest {value pitch} { return [expr {round($value / $pitch) * $pitch}] }
proc size {master} { return [list [microns [$master getWidth]] [microns [$master getHeight]]] }
proc site_x {value} { return [format %.2f [snap $value 0.48]] }
proc site_y {value} { return [format %.2f [snap $value 0.42]] }
proc site_up {value} { return [format %.2f [expr {ceil($value / 0.48 - 1e-6) * 0.48}]] }

# INSTANCE AREA BY UNIT
# Tie cells are counted as floorplan.tcl creates them, one per port and one per tie_fanout pins.
set east_units {u_cuts_0 u_cuts_1 u_cuts_2 u_coincidence u_burst u_arbiter u_output_fifo u_link_reset_sync}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [size $master] width height
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        dict set macro_master [$inst getName] $master
        continue
    }
    set cell_area [expr {$cell_area + $width * $height}]
    set unit [lindex [split [$inst getName] .] 0]
    if {![info exists unit_area($unit)]} { set unit_area($unit) 0.0 }
    set unit_area($unit) [expr {$unit_area($unit) + $width * $height}]
}
foreach tie [list $tie_low $tie_high] {
    lassign $tie master port
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[$inst findITerm $port] getNet]
        set pins [expr {[llength [$net getITerms]] - 1}]
        set needed [expr {[llength [$net getBTerms]] + ($pins + $tie_fanout - 1) / $tie_fanout}]
        lassign [size [$inst getMaster]] width height
        set cell_area [expr {$cell_area + ($needed - 1) * $width * $height}]
    }
}
set instance_area [expr {$cell_area + $macro_area}]
set ingress_area $unit_area(u_ingress)
set east_area 0.0
foreach unit $east_units { set east_area [expr {$east_area + $unit_area($unit)}] }

# OUTLINE
# The core holds cells and macros at the starting utilization, and the die keeps the aspect ratio with
# its margins rounded to sites and rows. A die over the locked area is shrunk in steps until it fits.
set site_width 0.48
set row_height 3.78
set core_target [expr {$instance_area / $utilization}]
while 1 {
    set linear [expr {2.0 * $core_margin * ($aspect_ratio + 1.0)}]
    set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect_ratio * (4.0 * $core_margin * $core_margin - $core_target))) / (2.0 * $aspect_ratio)}]
    set core_width [expr {round(($aspect_ratio * $die_height - 2.0 * $core_margin) / $site_width) * $site_width}]
    set core_height [expr {round(($die_height - 2.0 * $core_margin) / $row_height) * $row_height}]
    set margin_x [expr {round(($aspect_ratio * ($core_height + 2.0 * $core_margin) - $core_width) / 2.0 / $site_width) * $site_width}]
    set margin_y [expr {round($core_margin / $row_height) * $row_height}]
    set die_width [expr {$core_width + 2.0 * $margin_x}]
    set die_height [expr {$core_height + 2.0 * $margin_y}]
    if {$die_width * $die_height <= $die_area_cap} break
    set core_target [expr {$core_target - 1000.0}]
}
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$margin_x + $core_width}]
set y1 [expr {$margin_y + $core_height}]

# REGIONS
# Every region gets the same cell density outside the macros and their halos. The east region takes a
# width in proportion to its cells. The ingress block sits mid-west beside plane v's band, and plane u's
# and x's bands run over it to the west edge, so v's band is the taller one and all three hold the same
# free area.
foreach {name master} {table RM_IHPSG13_1P_64x64_c2_bm_bist record RM_IHPSG13_1P_256x48_c2_bm_bist ring RM_IHPSG13_1P_256x16_c2_bm_bist fifo RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lassign [size [[ord::get_db] findMaster $master]] ${name}_width ${name}_height
}
set halo $macro_halo
set gap [expr {2.0 * $halo}]
set halo_area 0.0
dict for {name master} $macro_master {
    lassign [size $master] width height
    set halo_area [expr {$halo_area + ($width + $gap) * ($height + $gap) - $width * $height}]
}
set density [expr {$cell_area / ($core_width * $core_height - $macro_area - $halo_area)}]

# Plane u's and x's rows run from the west edge. The gap between their channel tables and accumulators
# takes the south pins.
set south_pins 18
set pin_gap [site_up [expr {$south_pins * 9.6 + $gap}]]
set row_end [expr {$x0 + 2.0 * $table_width + 2.0 * $record_width + 2.0 * $gap + $pin_gap + $halo}]
set east_macros [expr {($ring_width + $gap) * ($ring_height + $gap) + ($fifo_width + $gap) * ($fifo_height + $gap)}]
set east_x $x1
for {set pass 0} {$pass < 20} {incr pass} {
    set strips [expr {2.0 * max(0.0, $row_end - $east_x) * ($record_height + $gap)}]
    set east_x [expr {$x1 - ($east_area / $density + $east_macros + $strips) / $core_height}]
}
set east_x [site_x $east_x]

# Ingress is sized at 90% of that density, since its port paths gain the most repair buffers
# (run 22: 18% more cell area after placement, against 10 to 13% for the other units).
set ingress_free [expr {$ingress_area / (0.9 * $density)}]
set band_width [expr {$east_x - $x0}]
set outer_macros [expr {2.0 * ($table_width + $gap) * ($table_height + $gap) + ($band_width - 2.0 * $table_width - 3.0 * $gap - $pin_gap) * ($record_height + $gap)}]
set middle_macros [expr {2.0 * ($table_width + $gap) * ($table_height + $gap) + 2.0 * ($record_width + $gap) * ($record_height + $gap)}]
set middle_height [expr {$core_height / 3.0}]
for {set pass 0} {$pass < 50} {incr pass} {
    set outer_free [expr {$band_width * ($core_height - $middle_height) / 2.0 - $outer_macros}]
    set middle_free [expr {$band_width * $middle_height - $ingress_free - $middle_macros}]
    set middle_height [expr {$middle_height + ($outer_free - $middle_free) / (1.5 * $band_width)}]
}
set ingress_width [expr {$ingress_free / $middle_height}]
set ingress_east [site_x [expr {$x0 + $ingress_width}]]
set north_edge [site_y [expr {$y0 + ($core_height + $middle_height) / 2.0}]]
set south_edge [site_y [expr {$y0 + ($core_height - $middle_height) / 2.0}]]

# MACROS
# Plane u's four macros stand along the north edge with their pins facing south, and plane x's along
# the south edge, mirrored, with pins facing north. Plane v's channel tables stand at the top of its
# band, mirrored with pins facing north, and its accumulators at the bottom facing south, with the
# accumulators' east end at the east region. The placer puts those units' logic outside the rows and
# coincidence between them, so each row faces its own unit. No two bands' macros stand back to back.
# The macros block Metal2 and half of Metal4, so each row is split by a channel for the nets that
# cross it (runs 50 and 52).
set places {}
proc place_row {plane orient y_of x} {
    global places table_width record_width gap pin_gap
    foreach bank {u_channel_table.u_bank_even u_channel_table.u_bank_odd u_accumulator.u_bank_low u_accumulator.u_bank_high} width [list $table_width $table_width $record_width $record_width] {
        lappend places u_plane_$plane.$bank.u_macro [site_x $x] [site_y [dict get $y_of [lindex [split $bank .] 0]]] $orient
        set x [site_up [expr {[site_x $x] + $width + ($bank eq "u_channel_table.u_bank_odd" ? $pin_gap : $gap)}]]
    }
}
place_row 0 R0 [dict create u_channel_table [expr {$y1 - $table_height}] u_accumulator [expr {$y1 - $record_height}]] $x0
place_row 2 MX [dict create u_channel_table $y0 u_accumulator $y0] $x0
set table_y [expr {$north_edge - $table_height}]
set table_x [site_up [expr {$ingress_east + $halo}]]
lappend places u_plane_1.u_channel_table.u_bank_even.u_macro $table_x [site_y $table_y] MX
set table_channel 240.0
set record_channel 192.0
lappend places u_plane_1.u_channel_table.u_bank_odd.u_macro [site_up [expr {$table_x + $table_width + $table_channel}]] [site_y $table_y] MX
set high_x [site_x [expr {$east_x - $halo - $record_width}]]
lappend places u_plane_1.u_accumulator.u_bank_high.u_macro $high_x $south_edge R0
lappend places u_plane_1.u_accumulator.u_bank_low.u_macro [site_x [expr {$high_x - $record_channel - $record_width}]] $south_edge R0

# The burst ring stands against the east edge just below plane u's accumulators with its pins facing
# south, and the output FIFO upright in the south-east corner with its pins facing west. Beside the
# accumulators, the ring would leave a channel too narrow for a TopMetal1 strap (PDN-0179).
lappend places u_burst.u_ring.u_macro [site_x [expr {$x1 - $ring_width}]] [site_y [expr {$y1 - $record_height - 2.0 * $gap - $ring_height}]] R0
lappend places u_output_fifo.u_ram.u_macro [site_x [expr {$x1 - $fifo_height}]] [site_y $y0] R270

# CHECKS
dict for {name master} $macro_master {
    if {[lsearch -exact $places $name] < 0} { error "macro $name has no place" }
}
set boxes {}
foreach {name x y orient} $places {
    lassign [size [dict get $macro_master $name]] width height
    if {$orient in {R90 R270}} { lassign [list $height $width] width height }
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {$x < $x0 - 1e-6 || $y < $y0 - 1e-6 || [lindex $box 2] > $x1 + 1e-6 || [lindex $box 3] > $y1 + 1e-6} { error "macro $name leaves the core" }
    foreach {other other_box} $boxes {
        lassign $other_box a0 b0 a1 b1
        if {$x < $a1 + $gap - 1e-6 && $a0 < [lindex $box 2] + $gap - 1e-6 && $y < $b1 + $gap - 1e-6 && $b0 < [lindex $box 3] + $gap - 1e-6} {
            error "macros $name and $other stand closer than two halos"
        }
    }
    lappend boxes $name $box
}

# REPORT
puts [format "# instances %.0f um2 (cells %.0f, macros %.0f), ingress %.0f, east region %.0f" $instance_area $cell_area $macro_area $ingress_area $east_area]
puts [format "# utilization %.2f%%, cell density outside the halos %.1f%%" [expr {100.0 * $instance_area / ($core_width * $core_height)}] [expr {100.0 * $density}]]
puts [format "set frozen_die {%.2f %.2f}" $die_width $die_height]
puts [format "set core_area {%.2f %.2f %.2f %.2f}" $x0 $y0 $x1 $y1]
puts "set regions {"
puts [format "    ingress {%.2f %.2f %.2f %.2f}" $x0 $south_edge $ingress_east $north_edge]
puts [format "    u {%.2f %.2f %.2f %.2f}" $x0 $north_edge $east_x $y1]
puts [format "    v {%.2f %.2f %.2f %.2f}" $ingress_east $south_edge $east_x $north_edge]
puts [format "    x {%.2f %.2f %.2f %.2f}" $x0 $y0 $east_x $south_edge]
puts [format "    east {%.2f %.2f %.2f %.2f}" $east_x $y0 $x1 $y1]
puts "}"
puts "set macro_places {"
foreach {name x y orient} $places { puts "    $name {$x $y $orient}" }
puts "}"
