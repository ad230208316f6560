Runs 64 to 67: the clock-net reroute routed, and plane v's macro rows turned to face their units
================================================================================================

All four runs use run 60's synthesis of RTL ``2698058`` (the current RTL). Run 64 takes run 63's
global-route database, built with the clock-net reroute of ``runs/63_clock_reroute.patch``, through
detailed routing, the routed repair and finish. Runs 65 to 67 are floorplan trials built from the
synthesis to the end of the global-route stage, with the reroute in the flow. Figures are the flow's
own, at the slow corner and 7.518 ns, unless a row says otherwise. The machine ran two or three flows
and a routed-repair study side by side (load 13 to 15 on 15 cores).

Run 64: the reroute through detailed routing
---------------------------------------------

Run 64 is ``c660ad2`` with ``runs/63_clock_reroute.patch`` applied. ``50d890e`` commits the same
commands with a shorter comment. The detailed route (9 threads, 65 minutes) ended with no violation
and the antenna rounds with none left. Against run 61, which had the same tree without the reroute:

========================================= ==================== ====================
Figure                                    Run 61               Run 64
========================================= ==================== ====================
global-route stage, setup / TNS / hold    -3.017 / -1,278 /    -3.880 / -624 /
(ns)                                      -0.717               -0.496
detailed route on the flow's extraction,  -3.505 / -0.596      -4.151 / -0.285
setup / hold (ns)
finished, 7.518 ns: setup / TNS / hold    -3.525 / -598.4 /    -3.262 / -655.5 /
(ns)                                      +0.020               +0.027
finished, failing endpoints at 7.518 ns   1,307                1,135
finished, 7.246 ns: setup, endpoints,     -3.789, 2,176,       -3.526, 1,833,
cells on failing paths                    4.99%                4.25%
========================================= ==================== ====================

The sign-off's timing, placement, grid, macro and antenna checks were run on the finished database
(``signoff run signoff/lect.toml --only parasitics,corners,slack,clocks,electrical,sdc,constrained,
exceptions,placement,antenna,macros,grid``):

====================================== ==================== ====================
Sign-off item                          Run 61               Run 64
====================================== ==================== ====================
setup, slow corner                     -3.382 ns, 924 of    -3.124 ns, 817 of
                                       44,107 endpoints,    44,107 endpoints,
                                       TNS -408.5 ns        TNS -505 ns
recovery                               -0.268 ns            +0.535 ns
hold, every corner                     -0.24 ns (scan_in)   met
clock slew, typical corner             3 pins, 544.53 ps    4 pins, 224.54 ps
port registers' spread                 0.800 ns (fails)     passes
slew / capacitance, slow corner        9 / 11 pins          10 / 10 pins
antenna, placement, grid, macros,      pass                 pass
parasitics, corners, sdc, constrained,
exceptions
====================================== ==================== ====================

The setup misses after the worst path are ``u_plane_1.time_from_lookup`` into ``corner_least``
(-2.030 ns) and the cuts of plane ``u`` into coincidence's ``pending_time`` (-1.972 ns). The slew
misses are a coincidence net with an antenna diode (2.825 ns against 2.507 ns) and the capacitance
misses plane ``v``'s channel-table ``A_DOUT`` pins (80.63 fF against 64 fF). The reroute mends
recovery, hold and the port registers' spread, which all came from the detoured clock nets.

The routed repair resized 552 cells, swapped pins on 331, inserted 271 hold buffers and still no
setup buffer (1,001 RSZ-0075 warnings, ``runs/58_routed.rst``). The worst path is again
``u_plane_1.decided`` into ``A_DIN[3]`` of plane ``v``'s odd channel-table macro (-3.26 ns), whose
net from a gate north of the macro row to the gate at the pin, 95 um away, was routed round the
row's east end and buffered along it by 27 ``buf_2`` cells.

Why plane v's rows faced away from their logic
----------------------------------------------

Plane ``v``'s channel tables stood at the top of its band facing south and its accumulators at the
bottom facing north, toward the band's middle. The placer does not fill that middle with plane ``v``:
coincidence takes it (``runs/56_units.png``). Counted on run 61's placement, 6,820 of the 7,343 cells
of ``u_plane_1.u_channel_table`` lie north of the channel-table row and 300 south of it, and 5,621 of
the 6,338 cells of ``u_plane_1.u_accumulator`` lie south of the accumulator row and 209 north of it.
Every one of the macros' signal pins is on the edge away from those cells, and the macros block
Metal2 to Metal4, so each connection goes round a row end or through a channel. The worst path of
runs 61 and 64 is such a net.

The rows were therefore turned to face their units: the channel tables mirrored (MX, pins north) and
the accumulators upright (R0, pins south), at the same places. Run 65 turns the channel tables only,
run 67 both rows, and run 66 adds routability-driven placement (``runs/62_routability.patch``) to
run 65.

====================================== ============== ============== ============== ==============
Figure                                 Run 63         Run 65         Run 66         Run 67
====================================== ============== ============== ============== ==============
placement, setup / TNS (ns), endpoints -0.791 / -47.5 -0.474 / -29.3 -0.344 / -16.8 -0.903 / -58.8
                                       292            269            282            297
placement HPWL (um)                    12,473,148     12,484,147     12,625,717     12,426,615
nets across plane ``v``'s rows         927            866            --             734
clock tree, setup / TNS (ns)           -0.926 / -64.7 -0.771 / -65.9 -0.428 / -27.5 -1.099 / -83.5
first global route (um)                20,331,230     19,673,460     19,900,958     19,246,399
first global route, setup / hold (ns)  -11.784 /      -5.948 /       -10.092 /      -5.734 /
                                       -0.347         -0.262         -0.523         -0.071
setup misses before the stage's repair --             2,170          --             1,876
hold buffers of the stage              0              139            --             85
end of stage, setup / TNS / hold (ns)  -3.880 / -624  -1.610 / -570  stopped        -1.701 / -448
                                       / -0.496       / +0.031                      / +0.051
====================================== ============== ============== ============== ==============

Run 63's placement and tree are run 61's. The crossing count and the cell counts above come from
``runs/64_row_crossings.tcl`` on each run's ``4_place.odb``: a net of up to 200 pins counts for a
macro when it has pins above and below it and one within its x range. Run 66 was stopped after its
first global route, which was far worse than run 65's.

Run 67 ends the stage 2.18 ns better in setup than run 63, with TNS 28% lower and hold met. Its
paths now start at ingress's
``stream_time`` and end in ingress's ``end_distance`` and plane ``v``'s FIFO counters (-1.70 ns,
about 50 gates); coincidence's ``pending_time`` from the cuts follows. No pin is over the slew or
capacitance limit at the end of the stage. Run 65 has the better worst path (-1.610 ns, cuts into
``pending_time``), run 67 the better total, fewer failing endpoints and 2.2% less wire, and only run
67 has every macro facing its own unit, so the flow takes run 67's floorplan.

Run 67 was then routed in detail (11 threads, 60 minutes, no violation; one antenna round, 18 nets,
none left). On the flow's extraction it reads -1.693 ns with 774 failing endpoints and hold
-0.023 ns, against -4.151 ns and -0.285 ns for run 64 and -3.505 ns (2,088 endpoints) for run 61.
The detailed route lost nothing against the global-route stage. The routed repair's own figures
after its setup and hold repair are -1.086 ns, TNS -110.3 ns, 456 endpoints and hold +0.050 ns; the
stage was still routing its changes when this record was written, so run 67 has no finished
database yet.

``make check-floorplan`` now checks each of a plane's macros against the side of its row where its
own unit's cells are placed, instead of against the middle of the band. On run 61's placement it
fails all four of plane ``v``'s macros, and on run 67's it passes; the self-test adds a layout with
the channel-table cells mirrored through their row, which it rejects.

Setup buffering in the routed repair (trial on run 61)
------------------------------------------------------

The routed repair has never inserted a setup buffer (``runs/58_routed.rst``). Two causes were found
on a copy of run 61's detailed route. ``read_spef`` sets no parasitics source for the resizer, so
every buffering try fails (RSZ-0075). With a global-route source instead, the router takes the guides
stored in the database as the routes of the routed nets, and 24,315 of 756,442 pins of run 61's
routed database lie outside their own net's guides, which gives GRT-0304 and EST-0026 and, in the
ECO round, RSZ-0074. ``runs/64_routed_buffering.patch`` (not in the flow) takes a placement estimate
as the source before the SPEFs are read, keeps it while ``repair_timing`` runs (the tool otherwise
switches to the guide-based source once every net has wires), takes the wires off every net on a
changed cell and routes those nets with a full global route against the wires of the others. The
same change is made to the ECO round.

===================================== ==================== ====================
Routed repair on run 61's route       Run 61 (flow)        Trial
===================================== ==================== ====================
setup WNS / TNS (ns), own estimate    -3.071 / -580.9      -2.546 / -458.2
failing endpoints                     1,012                691
setup buffers inserted / removed      0 / 0                227 / 155
hold buffers, cells resized           428, 878             45, 635
RSZ-0075 warnings                     1,001                0
nets routed again                     1,978                4,457
===================================== ==================== ====================

The global route of the changed nets took 1.6 minutes without overflow and the detailed route ended
with no violation, but at two threads it took 116 minutes, and the trial was stopped in its second
antenna round (2 nets left of 33), so it has no finished database and no extracted timing. Its own
figures time changed nets on length estimates, which are optimistic for detoured nets. The worst
endpoint is unchanged.

Not run
-------

Run 65's detailed route was stopped in its third pass when run 67 was chosen. Run 67's routed
repair, finish and sign-off had not ended. Neither run 64 nor run 67 has been through drc, lvs,
gatesim, power, ir or the function checks of the sign-off.
