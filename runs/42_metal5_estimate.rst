Run 42: the global route's Metal5 estimate
==========================================

Run 40 lost 1.48 ns of setup between its global and its detailed route, twice run 28's loss, and
the worst routed paths were ones that the global route had timed as passing. Run 42 is a clean
build of the current RTL (``c16ce2c``, with the burst counter's pass change) whose global-route
stage estimates Metal5 from a fit to run 40's extraction, and whose tree stage keeps hold cells off
paths with less than 1.5 ns of setup slack. Figures are at the slow corner and 7.518 ns unless they
say otherwise, and hold is the fast corner's.

Cause
-----

``flow/estimates.tcl`` takes the platform's correlated layer values. They give Metal5 0.0857 fF/um,
half of what they give Metal2 to Metal4, and the long nets that the repairs buffer run mostly on
Metal5. ``make estimate-check`` times one build's global route at several Metal5 factors and its
extracted detailed route, and compares them endpoint by endpoint. On run 40::

    routed: WNS -2.090 ns, 824 failing endpoints, TNS -419.4 ns
    fit over 1949 nets, routed: fF per guide um Metal1 -0.098 Metal2 0.100 Metal3 0.134 Metal4 0.141 Metal5 0.201
    fit over 1949 nets, estimate at 1.0: fF per guide um Metal1 -0.037 Metal2 0.112 Metal3 0.123 Metal4 0.151 Metal5 0.056
    nets with under 100 um of guides: 1298, routed over estimate at 1.0 0.64
    nets with over 300 um of Metal5 guides: 54, routed over estimate at 1.0 1.87
    factor  WNS      failing  TNS       median offset  worst offset  routed failing seen passing
    1.0      -0.610      119     -13.4          0.260         1.470  748
    2.0      -1.360      928    -286.7          0.120         0.540  203
    2.5      -1.850     1445    -590.5         -0.130        -0.025  5
    2.7      -2.070     1640    -748.4         -0.250        -0.250  0

The fit is a least-squares fit of each net's wire capacitance against its global-route guide length
on each layer, over the nets of the 300 worst routed paths. Metal2 to Metal4 agree within 0.012 fF
per guide um, and Metal5 holds 3.6 times its estimate. The offsets are global-route slack minus
routed slack, as a median over every routed endpoint within 0.3 ns of failing and over the 100
worst. With the platform's value the 100 worst routed endpoints read 1.47 ns better on the global
route, which is the whole loss. Nets with more than 300 um of Metal5 guides held 1.87 times their
estimated capacitance after routing. The factor that matches in timing is lower than the fit's,
because the estimate reads short nets high (0.64 of the estimate after routing, under 100 um of
guides).

Fix
---

The global-route stage, its reports, the routed repair and the ECO rounds take Metal5 at 2.5 times
the platform's capacitance (``flow/route_estimates.tcl``). At 2.5 the worst routed endpoints read
about their routed slack, the median endpoint 0.13 ns worse, and 5 of the 824 routed failing
endpoints pass. Placement and the tree stage keep the plain estimate, since they time without
routes.

The tree stage's hold repair now keeps its delay cells off paths with less than 1.5 ns of setup
slack, against 0.75 ns before. Run 40's worst routed path carried a 0.68 ns delay cell that the
tree stage had put on ingress's FIFO output under the old margin.

Run 42
------

RESULTS

What was not run
----------------

NOT RUN
