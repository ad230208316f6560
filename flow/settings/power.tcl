# POWER
set power_net VDD
set ground_net VSS
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 12.0              ;# reaches both the VDD! and the VDDARRAY! segment of a 64-row macro
set macro_strap_spacing 4.0
set top1_width 4.0
set top1_pitch 75.0
set top1_spacing 10.0
