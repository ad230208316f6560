# CLOCK TREE AND REPAIR
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_buffer_distance 400
set cts_setup_margin 0.25              ;# toward the 7.246 ns period of the later revision
set hold_margin 0.05
set cts_hold_setup_margin 1.5             ;# run 40 lost 1.48 ns from the global to the detailed route, and its worst routed path held a 0.68 ns hold cell from this stage
set cts_macro_buffer sg13g2_buf_8
set cts_macro_levels 3                 ;# at most this many tree levels above the nearest register leaf
set cts_enable_delays {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}   ;# in rising delay, in front of a clock-gate enable register
set cts_enable_output_slack 1.0
