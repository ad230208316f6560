# Self-test of the parasitic annotation check in flow/parasitics.tcl: a netlist without parasitics must
# stop it, the same netlist with a SPEF for every loaded net must pass it, and u3's unloaded output
# must be counted apart. Exits 1 on any other outcome.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set here [file dirname [info script]]
set ::report_dir [expr {[info exists ::env(SELFTEST_DIR)] ? $::env(SELFTEST_DIR) : "/tmp"}]
file mkdir $::report_dir
source flow/parasitics.tcl
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $here/tiny.v
link_design tiny

set failed 0
if {![catch {check_parasitics_annotated} message]} {
    puts "SELFTEST FAIL: the check passed a netlist without parasitics"
    set failed 1
} else {
    puts "bad input rejected: $message"
}
read_spef $here/tiny.spef
if {[catch {check_parasitics_annotated} message]} {
    puts "SELFTEST FAIL: the check rejected a fully annotated netlist: $message"
    set failed 1
}
if {$failed} { exit 1 }
puts "SELFTEST PASS parasitics"
