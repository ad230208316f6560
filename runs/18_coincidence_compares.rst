Run 18: coincidence compares for every candidate
================================================

Runs 14, 15 and 17 had their worst setup paths from the cuts units and the output arbiter into the
coincidence unit. On run 15's tree database (placement parasitics)::

    u_cuts_0.passed_reg -> u_coincidence.near_planes[2]_reg      -2.458 ns, about 35 gates
    u_arbiter.last_grant[1]_reg -> u_coincidence.pending_time[2]_reg  -1.287 ns

The survivor valid bits and the arbiter's ready decide which entry is inserted, and that choice
steered the 62-bit operands of the window test, the horizon test and the limit, run and
pending-time compares. Run 16 had tried parallel compares together with a register slice in front
of the unit and made the worst path worse.

The change keeps the unit's behaviour exactly (commits ``b69ccc0`` to ``f326b3e``, merged at
``1782bbf``):

* every compare is made for each survivor and for the head at once, and the choice only selects
  one-bit results;
* the wrapping entry is settled twice, as the old head and as the entering survivor, and the
  arbiter's ready picks one of the two at the end;
* the horizon test adds W to the low byte only and compares the upper bits, and the window test
  against the probe uses equality, one-above and one-below tests of the upper bits and an 8-bit
  difference, in place of 62-bit sums.

``tests/equiv/run_rtl_equiv.sh coincidence`` proved the unit equal to the frozen one at its ports
(3,197 paired signals, all proven), and the testbench, the coincidence unit test and the four-state
check pass. Synthesized alone (no wires, survivor inputs arriving at 1.5 ns), the unit's worst
arrival went from 6.31 to 5.18 ns and it grew from 13,505 to 15,970 cells.

Run 18 rebuilds from synthesis with the flow of commit ``b6590de`` (run 17's scan-enable tree).

Results
-------

================================================ ===================== =====================
Figure                                           Run 17                Run 18
================================================ ===================== =====================
Logic cells after synthesis                      159,269               162,577
Starting utilization on the frozen outline       52.8%                 53.2%
Placement, sizing-only repair after chains       -1.652 ns, 2,888 ep.  -0.865 ns, 1,457 ep.
Placement, endpoint TNS                          -2,315 ns             -163 ns
Tree, repair after chain removal                 -1.974 ns, 4,433 ep.  -1.072 ns, 3,892 ep.
Tree, endpoint TNS                               -3,177 ns             -616 ns
Global route, overflow                           0                     0
Global route, before any repair                  -2.552 ns             -3.120 ns
Global route, after its repair                   -2.105 ns             -1.462 ns
Global route, TNS after repair                   -3,670 ns             -1,298 ns
Global route, hold after repair                  +0.051 ns             +0.049 ns
================================================ ===================== =====================

The global route's first estimate (-3.120 ns) carried slew misses that its ``repair_design``
mended, after which setup read -1.605 ns before the setup repair. One pin stays over its slew limit
after the repair (``u_plane_1.u_channel_table.u_bank_even.u_macro/A_DIN[57]``, 0.62 ns against
0.60 ns). Global routing used 64.6% of Metal2 and 68.3% of Metal3.

Failing endpoints by group, timed from the saved global-route database with its own routes
(``estimate_parasitics -global_routing``, -1.462 ns, TNS -1,378 ns)::

    group                                         count   worst    TNS
    u_ingress -> u_ingress                          320   -1.46   -296.6
    u_burst -> u_burst                             1709   -1.15   -557.5
    u_coincidence -> u_burst                        264   -1.06    -78.9
    u_arbiter -> u_cuts_0                           118   -0.85    -21.6
    u_cuts_0 -> u_coincidence                       173   -0.84    -70.3
    u_plane_1.u_accumulator (within)                 75   -0.80    -21.1
    u_plane_1.u_closer (within)                     127   -0.71    -48.3

The paths into the coincidence unit went from the worst group (-2.97 ns in run 15) to -0.84 ns. The
ingress unit's own paths (``skid_count`` to the plane FIFOs' counts) are now the worst, and the
largest group is the burst counter's ahead store, where one decision (``ahead_push``) enables about
2,000 flops. That group had 18 failing endpoints at run 18's placement and 1,709 on its global
route.

Detailed route
--------------

Run 18's detailed route was then made as a measurement of the gap between the global route's
estimate and the routed design, while runs 20 to 22 took the RTL further. The routing ended with 0
violations after 5 passes (61.5 minutes, 13 threads on a shared machine) and one antenna round (27
nets, then 0). Extracted with the kit's rules and the sign-off's capacitance factors for each corner
(``make .../6_2_route.spef``), with no routed repair::

    worst slack max -2.795 ns (global route after repair: -1.462 ns)
    worst slack min -0.176 ns
    tns max -4105 ns (global route: -1,378 ns)
    216 pins over their slew or capacitance limit (global route: 1)

The groups that lose most are those whose nets cross the west macro rows or run through the crowded
east region::

    group                                  global route: count  worst      routed: count  worst     TNS
    u_cuts_0 -> u_coincidence                       173   -0.84               100   -2.80   -119.8
    u_burst -> u_coincidence                         17   -0.24               179   -2.63   -298.4
    u_plane_1 -> u_plane_1.u_label_table              6   -0.23               263   -2.34   -169.9
    u_coincidence -> u_burst                        264   -1.06              2079   -1.75  -2474.6
    u_plane_1 -> u_plane_1.u_channel_table           38   -0.50               145   -1.71   -120.8

Three of the worst slew pins, read from the routed database:

* ``u_plane_1.u_channel_table._89696_`` (``sg13g2_nor3_1``) at (710, 1448) um drives
  ``forward_even_reg`` at (693, 1176) um, 3.85 ns of slew against 2.51 ns. The driver stands in plane
  0's band (north) and the flop in plane 1's, with the back-to-back channel-table rows between them
  (y 1,295 to 1,434 um over x 119 to 904 um).
* ``u_plane_1.u_label_table._84263_`` (``sg13g2_nand4_1``) at (652, 537) um, in plane 2's band
  (south), drives a buffer at (647, 971) um across the other row pair, 3.69 ns.
* ``u_coincidence._18690_`` (``sg13g2_nand2_1``) at (2133, 650) um drives a gate 344 um away in the
  east region, 3.21 ns, with 78 route guides.

The layout picture of this detailed route (before fill) is ``runs/routed_18.png``, written by
``flow/layout_image.py`` from the database's DEF. The global route's repair had seen none of these. The walls of macro rows and the spread of plane
1's cells into the neighbouring bands (see the README) are again the largest single loss after
routing, as in run 12. The routed repair round was not run on this database.
