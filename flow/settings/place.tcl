# PLACEMENT
set place_density 0.62
set region_density_limit 0.65
set setup_margin 0.1
set repair_slew 0.75                    ;# data slew for repairs before routing, a tenth of the period
set tie_span 100.0                     ;# half perimeter of one tie cell's loads
set repair_passes 10                   ;# bounds the stage while thousands of endpoints fail
set scan_chains 8
set link_chain 7
set fences {}                          ;# name, units and box in um of each fence, none in the flow
