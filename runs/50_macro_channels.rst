Runs 50 to 54: routing channels through plane v's macro rows
=============================================================

Runs 50 to 53 are synthesis and placement of RTL ``cb1f7cb`` with four floorplans, on four threads
each. Run 54 is a clean build of the chosen floorplan with the ingress change of ``588c680``, on
eight threads. Placements are judged by the global route of ``flow/place_route_check.tcl`` (ideal
clocks, no repair, the global-route stage's layer settings) with 3 congestion iterations, which
shows where the overflow starts, and with the stage's 50. Figures are at the slow corner and
7.518 ns.

Cause
-----

Run 49's placement routed with 3 congestion iterations overflows on 5,519 gcell edges, and 5,229 of
them are vertical edges over plane ``v``'s two macro rows. Summed in squares of 250 um::

    y 1250-1500 (channel-table row, x 623-2231):   48  254  361  459  719  545  163
    y  500- 750 (accumulator row, x 1303-2537):          400  342  681  648  153

The SRAM abstracts block Metal1 to Metal3 and about half of Metal4, and Metal5 runs east-west, so a
net that crosses a row has only part of Metal4 over the macro. Plane ``v``'s logic lies on both
sides of each of its rows (``runs/44_units.png``), and so do the nets between it and the bands above
and below. In run 49 the global route needed 47 of its 50 congestion iterations (39.3 minutes) to
clear this, and the detours left -42.8 ns before the stage's repair.

Fix
---

Each of plane ``v``'s rows is split by a channel between its two macros, which adds Metal2 and all
of Metal4 for the crossing nets. ``flow/outline.tcl`` now leaves the channels and
``flow/settings/floorplan.tcl`` carries the places. The other macros, the outline and the regions
do not move.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Overflow, global placement (3 iterations)
     - Placement's repair ends at
     - Global route of the placement, 3 iterations
     - 50 iterations
   * - 49
     - no channels (RTL ``a7199cc``)
     - 5,056 (4,831 vertical)
     - -0.768 ns
     - 5,519 edges, -2.828 ns, TNS -1,405 ns
     - (the stage itself: 47 iterations, 39.3 min)
   * - 50
     - channels of 144 um in both rows
     - 2,763 (2,132 vertical)
     - -3.303 ns
     - 3,229 edges, -4.383 ns, TNS -1,516 ns
     - stopped after 20 min
   * - 51
     - as 50, with coincidence fenced to 2230-3238 x 740-1424 um
     - 39,198 (26,855 vertical)
     - not run
     - not run
     - not run
   * - 52
     - 240 um in the channel-table row, 192 um in the accumulator row
     - 3,068 (2,211 vertical)
     - -2.665 ns
     - 3,640 edges, -3.651 ns, TNS -1,419 ns
     - 13.8 min, 31 edges left, -10.128 ns, TNS -5,907 ns
   * - 53
     - no channels (RTL ``cb1f7cb``)
     - not run
     - stopped in its repair at -1.094 ns
     - not run
     - not run

The worst path of the placements of runs 50, 52 and 53 is ingress's ``end_far``: the word's kind
selected the timestamp or S for all 62 bits ahead of the subtractor that measures the distance to
the open bin's end, behind buffers of that select's fanout (run 52, 45 stages, -3.651 ns on its
global route). Commit ``588c680`` forms both distances and picks the result afterwards (proven
equal with ``tests/equiv/run_rtl_equiv.sh ingress``). Run 51's fence packs coincidence so tightly
that its own nets overflow, and was stopped after its global placement. Run 52's 50 iterations
leave 29 edges over by one track, at the west end of the channel-table row, and two edges that the
router reports with a usage of 65,535 and no nets, which we take for a counter of the router and
did not follow further. Its worst path after them is plane ``u``'s closer (``spare_valid`` to
``cluster``) with single gates driving 0.2 to 0.35 pF, which the stage's repair buffers.

Run 52's floorplan was taken for run 54, with the accumulators 7.2 um further east, where
``flow/outline.tcl`` puts them, and with the ingress change. Its placement's repair ends at
-0.263 ns (worst ``u_ingress.skid_data[99]``), and the global route of the placement with 3
iterations overflows on 2,547 edges (757 horizontal, 1,790 vertical) and reads -1.952 ns, TNS
-1,223 ns, worst plane ``u``'s ``plane_time`` to ``root_before_decision``. Run 54 was stopped in its
clock-tree stage when the closer's skip over empty ticks (CL-33) was merged, and run 56 builds that
RTL (``f0c824b``) from synthesis with the same flow.

Run 56
------

Run 56 is a clean build of ``f0c824b`` (RTL and flow) on eight threads, with ten route threads.
Synthesis gives 174,229 logic cells and 2,687,334 um2; the closer's skip over empty ticks and the
ingress change add 3,231 cells to run 49. The floorplan check passes, with the starting utilization
of 55.3% as its listed miss.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 49 (no channels)
     - Run 56
   * - Placement's repair ends at
     - -0.768 ns
     - -0.803 ns (ingress ``end_distance``)
   * - Tree stage, setup and hold
     - -0.831 ns, +0.006 ns
     - -1.005 ns, +0.018 ns
   * - Clock insertion delay
     - 1.665 to 2.814 ns
     - 1.572 to 3.131 ns
   * - Global route
     - 47 extra iterations, 39.3 min, 20.99 m
     - 22 extra iterations, 11.6 min, 19.60 m, no overflow
   * - Before the stage's repair
     - -42.844 ns, hold -5.434 ns
     - -10.110 ns, hold -0.288 ns
   * - After the stage's repair
     - not finished
     - -2.078 ns, TNS -909 ns, hold +0.008 ns

Usage of the global route by layer::

    Metal2   65.78%   Metal3   73.50%   Metal4   30.92%   Metal5   46.41%

The worst path before the repair is plane ``u``'s closer (``spare_valid[0]`` to ``cluster[148]``),
whose cells lie on both sides of plane ``v``'s west channel table (y = 1,451 and 1,315 um at x =
1,064 um), far from either channel. Its nets carry 0.31 to 0.67 pF behind single gates, and the
repair buffers them. After the repair, with hold repaired as well, the worst paths are
coincidence's ``probe_time`` (-2.08 ns), ingress's plane FIFO pointers and the core reset's removal
paths into the output FIFO (``runs/56_units.png``, ``runs/56_congestion.png``). Before the hold
repair the stage read -1.542 ns with 2,152 failing endpoints.

Plane ``u`` now spills south of plane ``v``'s west channel table instead of round its end, and
plane ``v`` still lies on both sides of its rows, but the crossings find the channels: the global
route clears its overflow in half the iterations. The detailed route ends with no router violation
after 7 iterations in 48.9 minutes on ten threads (run 40: about 92 minutes)::

    [INFO DRT-0199]   Number of violations = 15755.     (iteration 2)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 7)
    Total wire length = 14948480 um.

Its check finds 14 antenna violations. The first antenna round leaves 1, and the second round
reroutes to no router violation (44.4 minutes for both); the antenna check after the second round
is not printed by the stage and was not run. Timed with the flow's own extraction, the routed
database reads::

    worst slack max -2.305
    worst slack min -0.099

(run 42 on the same extraction: -3.611 ns, hold -0.278 ns). The routed repair stage was running when
this record was written, and no sign-off or ECO round has run on this RTL.
