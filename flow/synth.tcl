source flow/settings/common.tcl
source flow/settings/synth.tcl
package require json
yosys -import
file mkdir $build_dir $report_dir

set design [json::json2dict [read [open $design_json]]]
set top [dict get $design top]
set include_args [lmap dir [dict get $design inc] { string cat -I $dir }]

# READ
read_liberty -lib $slow_cell_lib
foreach lib $slow_sram_libs { read_liberty -lib $lib }
read_slang {*}[dict get $design files] {*}$include_args --top $top --keep-hierarchy
hierarchy -check -top $top

# GENERIC SYNTHESIS
# The hierarchy is kept until ABC has mapped each module on its own. ABC relaxes every path of one run to that run's slowest path, and a single flat run turned the wide adders and comparators of every unit into slow carry chains.
synth -top $top -run :coarse

# REGISTER COPIES
# The closer compares each quarter of its labels with its own copy of the due tick, and each plane
# engine tests the tick gap against its own copy. Equal registers are merged by opt_merge unless their
# cells carry keep, and the RTL's attribute stays on the wire.
foreach name $kept_registers { setattr -set keep 1 "c:\$driver\$$name*" }
synth -top $top -run coarse:fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast
opt_clean -purge

# FLOPS
# Every flop becomes a scan flop with an asynchronous clear or set, and flops without reset get a tied one. A set register must stay a set flop, because a clear flop between two inverters loses its name and polarity once ABC folds the inverters into the logic.
dfflegalize -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
yosys rename -wire -suffix _reg {t:$_DFF_PN0_} {t:$_DFF_PN1_}
select -assert-none {t:$_DFF_PN0_} {t:$_DFF_PN1_} %u {n:$*} %i
techmap -map flow/scan_map.v
opt_clean

# LOGIC
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.010"
close $handle
# Yosys fills in the delay target ({D}) only in an inline script, so the script file is passed as one command line.
set target_ps [expr {int($abc_target * [dict get [lindex [dict get $design clocks] 0] target_ns] * 1000)}]
set script [string map {" " ,} [join [lmap line [split [string trim [read [open flow/abc_speed.script]]] \n] { string trim $line }] {;}]]
abc -script +$script -liberty $slow_cell_lib -constr $constraints -D $target_ps \
    {*}[concat {*}[lmap cell $synth_dont_use { list -dont_use $cell }]]
opt_clean -purge
flatten
opt_clean -purge

# CELL NAMES
# Mapped cells keep their instance path (u_plane_1.u_label_table._12_), so that placement can keep each
# plane's logic inside its band. Without it write_verilog names them _N_ and the hierarchy is lost.
yosys cd $top
tee -q -o $build_dir/flat_cells.txt select -list {c:$flatten*}
yosys cd ..
set handle [open $build_dir/flat_cells.txt]
set flat_cells [split [string trim [read $handle]] "\n"]
close $handle
yosys cd $top
set serial 0
foreach line $flat_cells {
    set name [string range $line [expr {[string length $top] + 1}] end]
    set body [string range $name [string length "\$flatten\\"] end]
    set cut [string first {.$} $body]
    if {[string first "\$flatten\\" $name] != 0 || $cut <= 0} { error "unexpected flattened cell name $name" }
    set path [lmap part [split [string range $body 0 [expr {$cut - 1}]] .] { string trimleft $part \\ }]
    yosys tee -q rename $name "[join $path .]._[incr serial]_"
}
yosys cd ..
puts "cell names: $serial mapped cells renamed with their instance path"

# SCAN ENABLE
yosys cd $top
tee -q -o $build_dir/scan_flops.txt select -list {*}[lmap flop $scan_flops { string cat t:$flop }]
set handle [open $build_dir/scan_flops.txt]
foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    connect -port [lindex [split $line /] end] SCE scan_en
}
close $handle
yosys cd ..

# TIES AND CLEAN-UP
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
splitnets
opt_clean -purge
check -assert

# REPORTS
tee -q -o $report_dir/synth_stat.txt stat -liberty $slow_cell_lib
tee -q -o $build_dir/synth_stat.json stat -json -liberty $slow_cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# CELL COUNT
set stat [dict get [json::json2dict [read [open $build_dir/synth_stat.json]]] design]
set all_cells 0
set logic_cells 0
set flops 0
set macros 0
dict for {type count} [dict get $stat num_cells_by_type] {
    if {[string match RM_IHPSG13_* $type]} { incr macros $count; continue }
    incr all_cells $count
    if {[string match sg13g2_buf_* $type] || $type in {sg13g2_tiehi sg13g2_tielo}} continue
    incr logic_cells $count
    if {[string match sg13g2_*df* $type]} { incr flops $count }
}
set handle [open $report_dir/synth_cells.txt w]
puts $handle "logic_cells $logic_cells"
puts $handle "all_cells $all_cells"
puts $handle "flops $flops"
puts $handle "macros $macros"
puts $handle "cell_area_um2 [format %.1f [dict get $stat area]]"
close $handle
puts [read [open $report_dir/synth_cells.txt]]
