# ROUND 1
# Slew and capacitance first, then the worst 5% of the setup TNS in two passes, then hold. A full
# setup repair of the thousands of failing endpoints of a base that is not closed does not end a
# pass in reasonable time, and would spend the cap on paths that the base must close itself.
set round_repair_design 1
set round_design_slack 1.2             ;# ns at 7.246 ns; three buffers in series cost 1.1 ns in the first trial
set round_setup_margin 0.0
set round_repair_tns 5
set round_max_passes 2
set round_hold 1
