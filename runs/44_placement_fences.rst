Runs 44 to 47: plane v's band and placement fences
==================================================

Run 44 is a synthesis and placement of RTL ``94517a9`` with flow ``3a46531``, and runs 45 to 47
place the same power database with fences for global placement (``fences`` in
flow/settings/place.tcl, code from ``flow/place.tcl`` as committed after them). Each placement is
judged by ``make place-route-check``: a global route of the placed database with ideal clocks, no
repair and the global-route stage's Metal5 estimate. Figures are at the slow corner and 7.518 ns.

Cause
-----

Run 44 places as runs 35 to 42 did (``runs/44_units.png``): coincidence takes the middle of plane
``v``'s band, plane ``v`` spills into plane ``u``'s band north-east of its own channel-table row,
and plane ``u`` spills south of that row at its west end. Synthesis gives 171,138 logic cells.
The placement's own repair ends at -0.089 ns, but its global route reads::

    worst slack max -10.436
    tns max -2520.838

The worst path is plane ``u``'s ``root_bound[16]`` to ``corner_least``. Three of its nets carry
0.385 to 0.450 pF behind single gates. The first (``_038412_``, two pins) has an HPWL of 255 um and
44 fF in the placement estimate. Its pins lie at y = 1,489 and 1,330 um, either side of plane ``v``'s
channel-table row (y = 1,359 to 1,424 um, x = 623 to 2,212 um). The macros' LEF obstructs Metal1 to
Metal3 whole and about half of Metal4, and the Metal5 straps over them leave no vertical layer, so a
net across the row is routed round its end, as run 42's worst net was. The placer reads such a net
as straight, so neither its timing weights nor the repairs after it see the detour. The route itself
was not traced in this run.

Fences
------

.. list-table::
   :header-rows: 1

   * - Run
     - Fenced units, box (um)
     - Fence density
     - Placement
     - Global route of placement
   * - 44
     - none
     - --
     - -0.089 ns
     - -10.436 ns, TNS -2,521 ns
   * - 45
     - coincidence, burst counter, arbiter, output FIFO, link reset synchronizer; east region
       2527-3238 x 19-2015
     - 43.5%
     - -1.675 ns
     - stopped, GRT-0229
   * - 46
     - coincidence; 2230-3238 x 740-1424
     - 56.7%
     - -0.364 ns
     - -7.365 ns, TNS -3,501 ns
   * - 47
     - coincidence as in 46, and plane ``v``; 613-2230 x 609-1424
     - 56.7%, 69.6%
     - -0.018 ns
     - -25.431 ns, TNS -4,935 ns, routed with overflow

- Run 45: coincidence spreads over a column 711 um wide and 2 mm tall, and its own paths from the
  burst counter's ``count_limit`` to ``pending_time`` run through 15 buffers (-3.449 ns before the
  placement's repair, 476 endpoints failing after it). Its global route stopped with
  ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (129, 198) usage=65535``,
  which was not followed further.
- Run 46: plane ``u`` stays in its band, and none of its endpoints is among the 300 worst of the
  global route (48 in run 44). Plane ``v`` still spills round the west end of its channel-table row
  and south of its accumulator row, ingress is drawn across the middle of the die (106 of the 300
  worst endpoints below -2 ns), and the worst path is plane ``v``'s ``landed_valid`` to
  ``visited``. The worst slack improves by 3.1 ns and the total gets worse by 980 ns.
- Run 47 places every unit in its region of the plan (``runs/47_units.png``) and has the best
  placement timing, but plane ``v`` fills its band at 69.6%. Its global route had not ended after
  50 minutes with 50 congestion iterations and was stopped; routed with overflow after 10, it reads
  -25.4 ns, worst plane ``v``'s accumulator ``read_data`` to ``result``.

Finding
-------

Plane ``v``'s band between its two macro rows holds about 1.11 mm2 of free rows, and plane ``v``
needs about 0.8 mm2 of cells and buffers, so it is routable only when it spills out of the band, and
then its nets cross its own macro rows. The fences bring every unit into the plan but leave plane
``v`` unroutable inside it. The flow sets no fence. A mend needs more room for plane ``v`` between
rows that its nets can cross: the channel-table row split with a routing channel, a taller band, or
plane ``v``'s macros moved off the band's edge (CL-06).

Not run: the clock tree and global-route stages on any of these placements, a trace of the detoured
routes, and fences with the keep-outs kept in place.
