source flow/settings/common.tcl
set_thread_count $threads
set stage_start [clock milliseconds]

proc stage_done {name} {
    puts [format "STAGE %s took %.1f min" $name [expr {([clock milliseconds] - $::stage_start) / 60000.0}]]
    set ::stage_start [clock milliseconds]
}

define_corners slow fast
read_liberty -corner slow $slow_cell_lib
foreach lib $slow_sram_libs { read_liberty -corner slow $lib }
read_liberty -corner fast $fast_cell_lib
foreach lib $fast_sram_libs { read_liberty -corner fast $lib }

proc macros_matching {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc one_macro {master pattern} {
    set found [macros_matching $master $pattern]
    if {[llength $found] != 1} { error "expected one $master matching $pattern, found [llength $found]" }
    return [lindex $found 0]
}

proc microns {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {microns} { return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}] }
