# WIRE ESTIMATES ON GLOBAL ROUTES
# flow/estimates.tcl takes the platform's correlated layer values, which give Metal5 0.0857 fF/um, half
# of the other signal layers. On run 40 that is the one layer where the global route's estimate falls
# short of the extracted detailed route. Over the 1,949 nets of the 300 worst routed paths, a
# least-squares fit of wire capacitance against each layer's guide length gives 0.201 fF per guide um
# on Metal5 after routing against 0.056 in the estimate, and Metal2 to Metal4 agree within 0.012 fF.
# In timing (make estimate-check), the 100 worst routed endpoints read a median 1.47 ns better on the
# global route than routed with the platform's value, 0.54 ns better at twice it, 0.03 ns worse at 2.5
# times and 0.25 ns worse at 2.7 times. At 2.5 the median endpoint reads 0.13 ns worse than routed, and
# 5 of the 824 routed failing endpoints pass (748 with the platform's value).
set metal5_capacitance_factor 2.5
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $metal5_capacitance_factor}]
