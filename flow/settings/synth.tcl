# SYNTHESIS
set scan_flops {sg13g2_sdfrbpq_1 sg13g2_sdfbbp_1}
set synth_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}
set abc_target 0.6                     ;# of the core period, in ABC's delay model without wires, clock-to-output or setup
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set kept_registers {due_tick due_copy tick_gap_local}  ;# register copies that must not be merged back into one
