# FLOORPLAN
set utilization 0.52
set aspect_ratio 1.6
set site CoreSite
set core_margin 20.0
set frozen_die {3293.76 2056.32}       ;# the outline at RTL freeze (run 10); empty derives it from the instance area
set ingress_width 100.0                ;# west column for the input flops and configuration registers
set east_width 480.0                   ;# cuts, coincidence, burst ring and output FIFO
set band_spacing 10.0                  ;# hard blockage between macro backs of neighbouring bands
set macro_halo 10.0
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set min_signal_layer Metal2                 ;# Metal1 carries the rails and cell pins
set max_signal_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set tie_fanout 8                       ;# Liberty's fanout limit
