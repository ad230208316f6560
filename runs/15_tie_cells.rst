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
