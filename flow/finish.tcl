source flow/load.tcl
# The routed repair round can be left out, for a first pass that needs the layout early.
set start_db [expr {[info exists ::env(FINISH_DB)] ? $::env(FINISH_DB) : "$build_dir/6_3_repair.odb"}]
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
