# WIRE ESTIMATES ON GLOBAL ROUTES
# flow/estimates.tcl takes the platform's correlated layer values, which give Metal5 0.0857 fF/um, half
# of the other signal layers. Run 40 routed in detail showed that this is the one layer the estimate
# misses: over the 1,859 nets of the 300 worst routed paths, a least-squares fit of the extracted wire
# capacitance against each layer's global-route guide length gave 0.201 fF per guide um on Metal5,
# against 0.057 from the global route's own estimate (Metal2 to Metal4 within 0.02 fF of the
# estimate), and nets with more than 100, 300 or 600 um of Metal5 guides held 1.68, 1.88 and 1.84
# times their estimated capacitance after routing. Scaling the estimate's Metal5 part to match took a
# factor of 3.35, 3.50 and 3.39 in those three classes. Long nets mostly take Metal5, so the global
# route's repair saw about half the load on the nets that lost most of the 1.48 ns between run 40's
# global and detailed route. Sourced after flow/estimates.tcl wherever global routes are timed.
set metal5_capacitance_factor 3.4
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $metal5_capacitance_factor}]
