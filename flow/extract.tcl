source flow/load.tcl
# Extraction runs in a session of its own, which writes no database: it drops the router's patches from
# the wires it reads, and a detailed route of that database then stops on non-orthogonal wires (DRT-1010).
read_db $::env(EXTRACT_DB)
set ::clock_tree_built 1
set ::test_inputs_free 1
read_sdc constraints/lect_func.sdc
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
load_routed_parasitics $::env(EXTRACT_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
stage_done extract
