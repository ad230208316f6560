# WIRE ESTIMATES ON GLOBAL ROUTES
# flow/estimates.tcl takes the platform's correlated layer values, which give Metal5 0.0857 fF/um, half
# of the other signal layers. On run 40, routed in detail and extracted, that is the one layer the
# global route's estimate misses. Over the 1,859 nets of the 300 worst routed paths, a least-squares fit
# of extracted wire capacitance against each layer's guide length gave 0.201 fF per guide um on Metal5
# against 0.057 from the estimate (Metal2 to Metal4 within 0.012 fF), and nets with more than 300 um of
# Metal5 guides held 1.88 times their estimated capacitance. Scaled in timing, the same global route
# put run 40's 100 worst routed endpoints a median 0.54 ns better than routed at a factor of 2.0, 0.03
# ns worse at 2.5 and 0.25 ns worse at 2.7. At 2.5 the median endpoint reads 0.13 ns worse than routed,
# and 5 of the 824 routed failing endpoints pass, against 203 at 2.0.
set metal5_capacitance_factor 2.5
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $metal5_capacitance_factor}]
