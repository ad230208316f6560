Partner map trial (no layout)
=============================

``partner_forced`` shows that a survivor decided by force is lost as a partner once the marking turn
that starts after a plane waited 12 cycles for a place releases it (CL-24). In that stream about 30
forced ``v`` corners are still needed at once while an oversized ``x`` track holds ``x``'s horizon
127 ticks behind S, so no fixed number of ring places can hold them, and making the ring wait for
them would stop ingress, which is in order, before the track can move.

The trial gives coincidence one bit per tick and plane over a window of 2,048 ticks, set when a
survivor enters the ring and read over [T - W, T + W] during each decision turn, one 64-bit word a
cycle. Every decided entry is then released at its decision, and the marking turn goes away. A
survivor enters only while its corner lies less than 1,728 ticks above the window's base, which
follows the least undecided corner and the least horizon less 256 ticks. The plane with the least
horizon always fits, since its waiting survivor lies within G + W + 446 ticks of the base.

Results of this first version (``runs/59_partner_map.patch`` on the RTL of ``2bb8aed``):

* a throwaway copy of ``partner_forced``'s stream with a readback after each word keeps cluster A
  (227 records match), which the RTL without the map loses;
* ``tb/run.sh tests`` passes, ``ring_admission`` passes, and ``partner_kept`` and
  ``forced_pacing`` still fail on the forced timing (CL-26);
* ``tests/unit/run_ingress.sh`` fails 10 checks of ``coincidence_burst_tb``: the admission test lets
  a plane enter one survivor every two cycles, and one case holds the horizons thousands of ticks
  below the survivors it offers, which the map refuses;
* coincidence grows from 16,266 to 53,909 cells and from 2,703 to 9,327 flops
  (``tests/unit/unit_area.sh coincidence``), about 670,000 um2 or a quarter of the logic area.

The area rules the first version out. A second version (``runs/59_partner_map_1024.patch``) keeps
1,024 ticks a plane with a valid bit a word, lets survivors enter freely, sets the bit of every
decided entry (a survivor decided normally can still be the partner of an undecided one that waits
for another plane, so forced corners alone are not enough) and lets a decision wait until its
corner lies less than 1,024 ticks above the base. The part of a query above the window reads as
zero, which is exact, because nothing there can have been decided yet. By the argument written with
it, the least undecided corner always fits with 68 ticks to spare. It gives:

* coincidence at 37,650 cells and 6,078 flops, about 359,000 um2 more than without a map;
* ``tb/run.sh tests`` passes and the throwaway stream keeps A, as with the first version;
* ``ring_admission`` fails on 3 forced flags (2bb8aed: 44 flags and 44 missing records), and
  ``partner_kept`` and ``forced_pacing`` fail as before;
* ``coincidence_burst_tb`` fails 3 checks of its full-buffer case, whose horizons stand 1,000 ticks
  below the survivors it offers, so the forced survivor never fits the window there, and the
  self-test of ``run_ingress.sh`` fails with it.

Neither version is part of the design. Not run on either: timing, scan, mutants and the flow.
