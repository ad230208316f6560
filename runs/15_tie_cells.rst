Run 15: tie cells at their pins
===============================

Run 14's global route left 47 slew misses on the BIST inputs of plane 1's odd channel-table macro
(up to 1.11 ns against 0.38 ns at the fast corner). Their tie cells had been placed at the average
of their loads' instance origins, and a macro's origin is its far corner, so the cells stood 400 um
from the pins. From commit ``219724a`` a tie cell starts at its loads' pins, and one that serves a
macro starts just outside the macro's halo on the pin side. The reset bound of commit ``df60356``
(to the synchronizers' reset pins, counting clock latency) is in this run too.

Run 15 reuses run 14's synthesis, floorplan and grid (same inputs, hashes copied) and runs from
placement to the global route at commit ``219724a``.

::

    placement   sizing-only repair -2.308 ns, 2,362 violating endpoints (run 14: the same)
    BIST ties   sg13g2_tielo_94, _27 and _41 at y = 771.12 um, 11 um above the macro's north edge and
                8 to 20 um from their pins in x (run 14: x = 97 to 107 um, y = 680 to 688 um)
    tree        sizing-only repair after chain removal -2.690 ns, 3,554 violating endpoints
    global route  2.7 min, overflow 0, Metal2 63.79%, Metal3 66.04%, Metal4 26.85%, Metal5 31.10%
                  -3.160 ns before repair, -2.973 ns after (TNS -1,829 ns), hold +0.050 ns
                  report_check_types -max_slew -max_capacitance -violators after the repair:
                  empty, no violator listed
                  (run 14: 47 BIST pins, up to 1.11 ns against 0.38 ns)

The tie cells now stand beside their pins, and the global route's slew misses on the BIST inputs
are gone. Setup on the global route is 0.38 ns better than run 14's (-2.973 against -3.355 ns),
still on the coincidence unit's ``near_planes``; the two runs differ also in the reset bound, and
the cause of the gain was not separated.

Not run: the detailed route and every later stage, for the same reason as in run 14.
