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

Synthesis gives 165,646 logic cells (run 40: 165,609). Synthesis to the global route took 108
minutes at eight threads, against about 62 for run 40: the tree stage's setup repair took 16
minutes (run 40: 6.5), and the global-route stage's repairs 32 (run 40: 15), since they now see more
failing endpoints. The tree stage's hold repair put in 1,132 delay cells under the 1.5 ns guard
(run 40: 1,099 under 0.75 ns), and the global-route stage 937 (run 40: 38).

With the new estimate, the global route read -14.78 ns before its repair, on plane ``v``'s channel
table: ``landed_tick[5]_reg`` drives 0.40 pF with a 2.5 ns slew, and three more gates on the path
each drive over 0.3 pF. Its ``repair_design`` took 381 slew and 57 capacitance misses with 820
buffers in 410 nets, and its setup and hold repair left::

    setup_wns_ns -3.515     setup_tns_ns -560.474    failing_endpoints 1224
    hold_wns_ns -0.264      hold_wns_slow_ns -0.200
    cells_on_failing_paths 6854 of 206754 standard cells (3.32%)

The route has no overflow (Metal2 64%, Metal3 70%, Metal4 26%, Metal5 40%). The worst endpoints::

    u_ingress.configuration[122]_reg/Q  u_plane_1.u_channel_table.coverage_gap[5]_reg/D   -3.51
    u_ingress.configuration[122]_reg/Q  u_plane_1.u_channel_table.coverage_gap[4]_reg/D   -2.21
    u_ingress.g_plane[0].u_fifo.entry_valid_reg/Q  u_plane_0.idle_reg/D                   -2.16
    u_plane_1.u_channel_table.bank_data[18]_reg/Q  u_plane_1.u_channel_table.dirty[24]_reg/D  -2.06

The worst path runs from a channel-table gate at (1,081, 1,444) um, north of plane ``v``'s channel-table
row (y = 1,359 to 1,424 um), to a gate at (1,013, 1,232) um south of it. Its route loops 1.8 mm round
the row's west end at x = 400 um, and the repair buffered the loop with twelve ``buf_2`` in series
(``wire85128`` to ``wire85139``, 2.7 ns). In this placement 5,764 of plane ``v``'s cells lie in plane
``u``'s band, 1,179 of them channel-table cells north of the row and 4,262 label-table cells between
x = 1,750 and 2,500 um. The estimate shows the detours that run 40's global route hid; the cure is
in the floorplan (CL-06), not in the repair.

``42_units.png`` and ``42_congestion.png`` (``flow/layout_map.tcl`` on the global route's database,
and ``42_routed_units.png`` on the detailed route)
show plane ``v`` in three parts: north-east of its channel-table row in plane ``u``'s band, in its
own band round coincidence, and south of its accumulator row in plane ``x``'s band. Metal5 is
crowded where those parts meet across the two macro rows, the only layer that crosses them.

At -3.5 ns the global route is far from met, and we routed it in detail anyway, to check the factor on a
second layout and to have a routed database of the current RTL.

The detailed route (ten threads, beside other jobs) reached 0 router violations in about 92
minutes, with 13,609,128 um of wire and 1,618,650 vias, and left 30 antenna nets for its antenna
rounds. One round took them to none, and the routed database (``6_2_route.odb``, 13,609,530 um,
1,618,817 vias) reads -3.611 ns and -0.278 ns hold on the flow's extraction. The database before
that round (``6_2_detail.odb``), extracted by ``flow/extract.tcl``,
reads -3.610 ns (681 failing endpoints, TNS -356.5 ns) and hold -0.276 ns (59 endpoints), against
-3.515 ns, TNS -560 ns and -0.264 ns on the global route. The worst endpoints are the same as on
the global route (``coverage_gap[5]`` -3.61 ns, ``coverage_gap[4]`` -2.25 ns, plane ``u``'s
``stable_cycles`` and ``quiet_passes`` -2.17 ns, plane ``v``'s ``dirty[24]`` -2.16 ns).

``make estimate-check`` on this layout (``BUILD_DIR`` pointing at the detailed route before its
antenna rounds)::

    routed: WNS -3.610 ns, 681 failing endpoints, TNS -356.5 ns
    fit over 2319 nets, routed: fF per guide um Metal1 -0.157 Metal2 0.116 Metal3 0.140 Metal4 0.147 Metal5 0.202
    fit over 2319 nets, estimate at 1.0: fF per guide um Metal1 -0.075 Metal2 0.124 Metal3 0.123 Metal4 0.151 Metal5 0.060
    nets with under 100 um of guides: 1452, routed over estimate at 1.0 0.66
    nets with over 300 um of Metal5 guides: 68, routed over estimate at 1.0 1.81
    factor  WNS      failing  TNS       median offset  worst offset  routed failing seen passing
    1.0      -2.300      532    -230.0          0.120         0.860  245
    2.0      -3.120      793    -388.9         -0.030         0.395  114
    2.5      -3.510     1217    -560.6         -0.260         0.140  31
    2.7      -3.670     1393    -665.1         -0.320         0.025  15

At 2.5 the global route read the worst routed endpoint within 0.10 ns and the 100 worst a median
0.14 ns better than routed, so the loss from the global to the detailed route falls from run 40's
1.48 ns to about 0.1 ns. The median endpoint reads 0.26 ns worse, which makes the global-route stage
repair more endpoints than it needs to. The factor stays at 2.5, since the worst endpoints decide
whether a global route is worth routing in detail.

The routed repair stage (``flow/route_repair.tcl``) then read the per-corner SPEFs of the routed
database (789 failing endpoints, TNS -356.9 ns at its start), put 23 buffers into 20 nets for 17
fanout and 3 capacitance misses, resized 308 cells and swapped pins on 140 over the worst 5% of
the failing endpoints, and inserted 210 hold buffers. On its own timing before its incremental
route it reads -2.535 ns and hold +0.050 ns (run 40's stage: -1.249 ns). Its incremental detailed
route took 31 minutes to 0 violations, one antenna round took 7 nets to none, and the stage's
database (``6_3_repair.odb``), extracted by ``flow/extract.tcl`` in a session of its own, reads
-2.462 ns and hold +0.035 ns.

Against run 40, run 42 has fewer failing endpoints (681 against 824) and less TNS (-356 against
-419 ns) after routing, and a worse WNS, all of it on the two ``coverage_gap`` endpoints behind the
loop round plane ``v``'s channel-table row.

ECO round 1 on run 40's detailed route
---------------------------------------

Round 1 (``eco/round_1.tcl``, flow ``23cd096``, which took Metal5 at 3.4 times the platform's value
for the round's own estimates) ran on a copy of run 40's detailed route with its per-corner SPEFs,
the first routed base since the round keeps nets within 1.2 ns of failing from ``repair_design``.
Figures are at 7.246 ns, worst of both corners, on the round's own timing before its reroute::

    eco round 1 before: setup_wns_ns -2.350 setup_tns_ns -724.557 setup_failing 1518 hold_wns_ns -0.093
    eco round 1: 51214 nets on paths within 1.2 ns of failing kept from repair_design
    repair_design: 25 buffers in 44 nets (21 slew, 18 fanout, 5 capacitance misses)
    repair_timing -setup: 546 resized, 147 pin swaps, WNS -1.542 ns, 604 endpoints left
    repair_timing -hold: 317 hold buffers, hold +0.050 ns
    worst slack max -1.513, min +0.050 (after the hold repair)

The kept nets were held from ``repair_design`` by ``dont_touch``; whether any of them changed was not
checked on this run. The worst slack improved by 0.84 ns, where round 1 on run 28 had lost 0.70 ns. The round touched 888 cells (546 resized, 342 added), 0.43% of run 40's 206,510
standard cells. Its incremental detailed route of 3,202 nets had 7,210 violations after its first
pass and was stopped in the second, at three threads beside run 42's detailed route, so the round
has no routed or extracted result.

What was not run
----------------

- The routed repair stage's database was timed only for its worst setup and hold slack (no TNS,
  endpoint count or 7.246 ns count).
- Finish, GDS, the routed reports and the sign-off on run 42. Run 42 holds neither the waiting-hit
  change nor the channel-table change, which came after its synthesis.
- ``make estimate-check`` ran on run 42's detailed route before its antenna round, through a folder
  whose ``6_2_route.odb`` named that database; the figures after the round differ by 0.001 ns in WNS.
- The tree stage's 1.5 ns hold guard was not compared with the old 0.75 ns on the same placement.
