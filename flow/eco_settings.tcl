source flow/settings/floorplan.tcl
source flow/settings/power.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

# ECO
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/lect_eco"}]
set report_dir $eco_dir/reports
file mkdir $report_dir
set eco_period 7.246                   ;# 138 MHz
set eco_antenna_rounds 3
set eco_cell_cap_pct 6.0
set physical_cells [concat $fill_cells $decap_cells]
