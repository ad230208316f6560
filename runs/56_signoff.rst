Run 56: routed repair, finish and sign-off of the base
======================================================

Run 56 is a clean build of ``f0c824b`` (the RTL and flow of ``2bb8aed``), placed with plane ``v``'s
macro rows split by routing channels (``runs/50_macro_channels.rst``). Its detailed route ended with
no router violation after two antenna rounds at -2.305 ns and hold -0.099 ns on the flow's
extraction. This record covers the routed repair stage, the finish, the GDS and the first full
``signoff run signoff/lect.toml`` on the current RTL.

``runs/56_routed.png`` is the finished layout (``make routed-reports``, ``flow/layout_image.py``).

Routed repair
-------------

The stage repairs design rules, then setup over 5% of the failing endpoints in two passes, then hold,
and routes the changed nets again (23 minutes). Its own estimate ends at::

    final |  0 | 468 | 0 | 0 | 245 | +0.1% | -1.217 | -298.5 | -412.1 | 1282 | u_plane_1.corner_least_reg/D
    worst slack max -1.217
    worst slack min 0.050

Extracted after the finish (``make routed-reports``), the base reads -2.146 ns and TNS -919 ns at
7.518 ns, 1,370 failing endpoints, hold +0.041 ns (fast corner). At 7.246 ns 2,234 endpoints fail,
and the cells on their worst paths are 4.96% of the standard cells (10,868 of 219,308), inside the
ECO's 6%. The failing endpoints fall into four groups:

===================== ========== ========== ==========================================================
Group                 Endpoints  Worst (ns) Cause read from the paths
===================== ========== ========== ==========================================================
coincidence           272        -2.146     ``probe_time`` through one 0.52 pF net (below)
ingress               317        -1.738     TICK_GAP register through a buffer tree across the die
plane ``u`` closer    181        -1.426     the same TICK_GAP tree, and ``spare_valid`` to ``cluster``
burst counter         111        -0.542     ``pending_time`` from coincidence into the bin logic
===================== ========== ========== ==========================================================

The worst path runs from ``probe_time[16]`` through a ``nor2_2`` whose net (``_019175_``, four loads)
carries 0.51 pF in the SPEF, 515 lines of segments for pins 220 um apart. Its loads lie at x = 1,890
um, west of plane ``v``'s upper accumulator macro (x from 1,920 um), and its driver lies above that
macro's row, so the route goes round the macro. Coincidence has spilled into the middle band, as in
runs 44 to 47. Neither the global route's repair nor the routed repair buffered the net, and it
stays the worst electrical item of the sign-off below. The TICK_GAP paths start at
``u_ingress.configuration[119]``, tick_gap bit 1, whose register drives ingress and all three plane
engines. Six buffer stages bring it to a ``buf_1`` leaf (0.24 pF, 1.5 ns slew) at 6.1 ns. Each plane
engine now keeps its own registered copy of TICK_GAP (``7e6667f``), so each bit of the register drives six to eight
pins instead of 52 to 79.

Wider setup repair (run 56b)
----------------------------

The same detailed route was repaired again with setup repair over half of the failing endpoints in
four passes (``95e3158``), on a copy of the build folder:

============================ ============ ============ ============ ===========================
Routed repair                WNS (ns)     TNS (ns)     Endpoints    Reroute after the repair
============================ ============ ============ ============ ===========================
5% of endpoints, 2 passes    -2.146       -919         1,370        23 minutes in all
50% of endpoints, 4 passes   -2.132       -677         1,139        29 minutes more
============================ ============ ============ ============ ===========================

The wider repair takes a quarter off TNS. The worst path does not move, because it is the unbuffered
net above. The flow now repairs over half of the endpoints.

Sign-off
--------

``signoff run signoff/lect.toml -j 2`` on run 56's final database (``6_final.odb``, GDS streamed by
``flow/stream_gds.py``) passed lock, design, structure, placement, crossings, antenna, equiv, grid,
lvs, power, bench, parasitics, corners, coverage, ir, constrained, exceptions, sdc, macros, routing,
gatesim and rtl. It left these open:

* slack: setup at the slow corner -1.990 ns, 957 of 44,029 endpoints, TNS -741 ns, worst
  ``probe_time[16]`` to ``probe_time[53]``; recovery -0.096 ns, 16 of 14,396 endpoints, from the core
  reset synchronizer to plane ``v``'s label table; hold passes at every corner.
* electrical: 10 pins over the slew limit and 11 over the capacitance limit at the slow corner,
  worst the coincidence net above (522 fF against 300 fF, 3.636 ns of slew against 2.507 ns).
* clocks: one clock pin at 156.69 ps of slew against 150 ps at the typical corner
  (``u_plane_0.u_accumulator.close_record[7]``).
* size: 174,230 cells against 48,000.
* mutants: 23 of 30 caught against a bar of 26, the same draw and survivors as CI's function run.

The drc check runs the kit's maximal deck on the whole GDS. It had run for more than three hours,
with 20 GB of memory, when this record was written, and the sign-off had not printed its verdict.
So this run has no DRC result and no verdict, and the checks above are all that it showed.
