source flow/settings/common.tcl
source flow/eco_settings.tcl
source flow/eco_common.tcl
read_db $::env(ECO_LAYOUT_DB)

# ECO_SPOIL_MACRO moves that macro by 1 um in memory, which gives the macro check its bad input. The
# macros are FIRM, which odb refuses to move, so the spoiled one is made PLACED first.
if {[info exists ::env(ECO_SPOIL_MACRO)]} {
    set inst [[ord::get_db_block] findInst $::env(ECO_SPOIL_MACRO)]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [[ord::get_db_block] getDbUnitsPerMicron]}] $y
}
write_frozen_layout $::env(ECO_LAYOUT_JSON)
