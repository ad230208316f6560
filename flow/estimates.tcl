# WIRE ESTIMATES BEFORE ROUTING
# The platform's layer values, correlated with extraction (setRC.tcl: Metal3 0.183 fF/um, signal wires
# 0.173 fF/um and 2.07 ohm/um, clock wires 0.145 fF/um and 2.49 ohm/um). Until run 11 the flow called
# set_wire_rc -layer without them, which takes the tech LEF's values (Metal3 0.092 fF/um and
# 0.52 ohm/um). Over a sample of 5,657 nets of run 10, the routed SPEF held 1.85 to 2.14 times the wire
# capacitance of that estimate in every class of net span (0.17 to 0.21 fF per um of span), so every
# repair before routing saw half the load (runs/12_wire_estimates.rst).
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
source $platform_dir/setRC.tcl

