# Compares the placement estimate of wire capacitance with a routed SPEF over a sample of signal nets.
# CALIBRATE_DB: routed database; CALIBRATE_SPEF: its SPEF; CALIBRATE_CSV: output, one net a line.
# CALIBRATE_ESTIMATES=lef estimates with the tech LEF's Metal3 values (the flow before run 12),
# anything else with flow/estimates.tcl. flow/calibrate_wires.py summarizes the CSV.
source flow/settings/common.tcl
set_thread_count 2
foreach name {CALIBRATE_DB CALIBRATE_SPEF CALIBRATE_CSV} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
read_liberty $slow_cell_lib
foreach lib $slow_sram_libs { read_liberty $lib }
read_db $::env(CALIBRATE_DB)
set block [ord::get_db_block]
read_sdc constraints/lect_func.sdc
if {[info exists ::env(CALIBRATE_ESTIMATES)] && $::env(CALIBRATE_ESTIMATES) eq "lef"} {
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal5
} else {
    source flow/estimates.tcl
}
estimate_parasitics -placement

# A fixed 3% sample of the signal nets with a load.
expr {srand(7)}
set sample {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    if {rand() < 0.03} { lappend sample $net }
}
set scratch $::env(CALIBRATE_CSV).net
proc wire_cap {name} {
    report_net -digits 6 [get_full_name [get_nets $name]] > $::scratch
    set handle [open $::scratch]
    set text [read $handle]
    close $handle
    if {![regexp {Wire capacitance: (\S+)} $text -> cap]} { error "no wire capacitance for $name" }
    return [lindex [split $cap -] end]
}
set estimate [dict create]
foreach net $sample { dict set estimate [$net getName] [wire_cap [$net getName]] }
read_spef $::env(CALIBRATE_SPEF)
set out [open $::env(CALIBRATE_CSV) w]
puts $out "net,span_um,fanout,estimate_pf,spef_pf"
foreach net $sample {
    set name [$net getName]
    set box [$net getTermBBox]
    puts $out [format "%s,%.2f,%d,%s,%s" $name [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}] \
        [expr {[llength [$net getITerms]] - 1}] [dict get $estimate $name] [wire_cap $name]]
}
close $out
file delete $scratch
puts "calibration: [llength $sample] nets in $::env(CALIBRATE_CSV)"
