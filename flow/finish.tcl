source flow/load.tcl
source flow/settings/power.tcl
source flow/settings/route.tcl
# FINISH_DB names the routed database to finish (the Makefile's FINISH_FROM): the detailed route for
# the base level, or the routed repair round.
set start_db [expr {[info exists ::env(FINISH_DB)] ? $::env(FINISH_DB) : "$build_dir/6_2_route.odb"}]
read_db $start_db
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

# FINAL VIEWS
# The database and the DEF are written ahead of any extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $build_dir/6_final.v
stage_done finish
