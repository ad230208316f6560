Run 17: scan enable tree
========================

The CI run on commit ``e50e1cc`` failed in the scan shift check on its placed netlist::

    ERROR u_burst.ahead_below_seen[10]_reg has its scan enable from a path longer than 64 cells,
          not through buffers from scan_en
    ERROR and 4522 more
    FAIL scan trace: 4562 errors

The same check on run 15's placement, which the CI flow reproduces, gave the same 4,562 errors.
Timing-driven global placement keeps the buffers of its own ``repair_design``, and that repair had
buffered the scan enable for the Liberty fanout limit of 8 as chains of ``sg13g2_buf_1``, each driving
seven pins and the next buffer. The deepest scan-enable pin sat behind 87 buffers. The later stages
rebuild part of that net, so run 12's final netlist had at most 12, and no earlier check saw it.

From commit ``b6590de`` the scan enable's net is kept from the placer's repair like the constant
nets, and after stitching it gets a tree of its own in ``flow/place.tcl``. Its pins are split by
location into groups of eight (leaf groups within 100 um of half perimeter), each behind a buffer at
its pins' centre, and the buffers are grouped the same way until the port drives eight. Run 17
reuses run 15's synthesis, floorplan and grid (same inputs) and runs from placement to the global
route. The first build named each tree net like its buffer, which Verilator rejects in the scan
shift simulation, so the nets carry a ``_net`` suffix and the CI flow was repeated on that version
in a build of its own (run 17b, same placement inputs otherwise).

::

    scan_en tree level 0: 22516 loads behind 3173 sg13g2_buf_2
    scan_en tree level 1: 3173 loads behind 397 sg13g2_buf_8
    scan_en tree level 2: 397 loads behind 50 sg13g2_buf_8
    scan_en tree level 3: 50 loads behind 7 sg13g2_buf_8
    scan_en tree: 3627 buffers on 4 levels

Results
-------

=============================================== ===================== =====================
Figure                                          Run 15                Run 17
=============================================== ===================== =====================
Scan-enable depth on the placed netlist         up to 87 cells        4 to 6 cells
Buffers kept from global placement's repair     24,542                20,485
Placement, sizing-only repair after chains      -2.308 ns, 2,362 ep.  -1.652 ns, 2,888 ep.
Placement, endpoint TNS                         -816 ns               -2,315 ns
Tree, repair after chain removal                -2.690 ns, 3,554 ep.  -1.974 ns, 4,433 ep.
Tree, hold after repair                         +0.050 ns             +0.001 ns
Global route, overflow                          0                     0
Global route, before and after repair           -3.160 / -2.973 ns    -2.552 / -2.105 ns
Global route, TNS after repair                  -1,829 ns             -3,670 ns
Global route, hold after repair                 +0.050 ns             +0.051 ns
=============================================== ===================== =====================

The scan enable now reaches every pin through at most six cells. The worst setup path improved by
0.87 ns on the global route, but the total negative slack doubled. The failing endpoints by group on
the tree database (placement parasitics) show where::

    group                          run 15: count  worst   TNS     run 17: count  worst   TNS
    u_cuts_N -> u_coincidence              222   -2.69   -520.2           202   -2.01  -357.7
    u_coincidence -> u_burst              1491   -0.68   -342.3          1758   -1.83 -2199.4
    u_ingress -> u_ingress                 302   -0.77   -136.7           347   -0.97  -151.6

The hand-off of a count from ``u_coincidence.count_time`` into the burst counter's 128 store slots
(``ahead_tick``, ``ahead_valid``, ``ahead_below_seen``) carries most of the new total. The scan enable
is on a false path in the ``func`` mode, so the change can reach these paths only through a
different placement. The two placements differ by the 4,057 buffers that global placement no
longer keeps. We read this as placement spread on a group that fans out from one register to a few
thousand flops, not as a cost of the tree, and it was not separated further.

Not run: the detailed route and the later stages.
