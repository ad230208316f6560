read_db $::env(SCAN_DB)

# Fill, decap and antenna cells carry no logic
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST) without [join $physical { }]"
