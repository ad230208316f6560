# ROUTING
set max_wire_length 1500               ;# um, over the resizer's least-delay length for its buffers (1,483 um)
set long_net_margin 30                 ;# percent of the slew and capacitance limits, before the global route
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 13}] ;# ROUTE_THREADS likewise
set adjust_metal2 0.65
set adjust_metal3 0.45                ;# run 60's tree overflowed 133 gcells at 0.5 and 0.15; trial 60b routed it
set adjust_upper 0.1                  ;# without overflow at 0.45 and 0.1 (runs/60_timing_changes.rst)
set clock_detour_ratio 1.5            ;# a clock net routed longer than this times its pin span
set clock_detour_margin 100           ;# um, plus this, is routed again after the congestion iterations
set antenna_margin 20
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
