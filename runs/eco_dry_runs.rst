ECO round on the global route
=============================

Until the base of the current outline (3,257.28 x 2,033.64 um) is routed in detail, we try round 1
on a copy of the latest global route (``6_1_groute.odb``). The round script is cut before the fill and
the detailed route, and the SPEF reads are replaced by ``estimate_parasitics -global_routing``, so
every figure here is a global-route estimate at 7.246 ns, worst of the slow and fast corners. Logs
are not kept in the repository.

Run 23's global route
---------------------

Timing before any repair read -2.429 ns WNS, -833.579 ns TNS, 1,799 failing endpoints, -0.149 ns
hold (18 ends) and 33 electrical misses. The first attempt stopped at once in ``repair_design``::

    [ERROR EST-0104] inconsistent parasitics state

The parasitics were loaded before ``remove_fillers`` and ``global_route -start_incremental``, and
those edits left the estimator with invalid nets. ``flow/eco_round.tcl`` now removes fill and starts
the incremental global route before it reads the SPEFs. The second attempt passed the parasitics
check and then stopped in the incremental global route::

    [ERROR GRT-0183] Net _080324_: heap underflow during 3D maze routing.

Run 25's global route
---------------------

We repeated the dry run on a copy of run 25's global route (192,459 standard cells, 20,638 flops),
with ``FLOW_THREADS=4``, first with the round as it stood and then with the fix below. It stopped
again, this time in the first iteration of the setup repair::

    [INFO RSZ-0099] Repairing 76 out of 1525 (5.00%) violating endpoints...
    [ERROR GRT-0183] Net net81761: heap underflow during 3D maze routing.

Cause
~~~~~

A non-default rule is not the cause here. The tree is built with ``-apply_ndr none``, the technology
and the block define no rule, and none of the 192,690 nets of run 25's global route (nor of its
clock-tree database) carries one.

The router's sources give the cause. GRT-0183 is raised when the 3D maze search for one edge of a net
runs out of grid cells to expand, and it expands only over layer edges whose usage is below their
capacity, inside the edge's own box. A session that reads a database starts the router with an empty
grid. The first parasitics estimate then loads the database's guides as 3D usage only, with no route
tree for any net and no 2D usage. When repair changes a net, the router releases the usage of that
net's tree, which is empty, so the usage of its old guides stays and its new route adds more. Around
nets that are repaired again and again the 3D edges fill up while the 2D view still shows room, until
one edge has no path left. ``flow/route.tcl`` runs the same repair in the session that made the
global route, where every net has its tree, and there it passes.

Fix
~~~

``flow/eco_round.tcl`` now routes the whole block with the base's settings before
``global_route -start_incremental``, so that every net has a route tree that repair can release. The
full route took 12.3 minutes on 4 threads. With it the dry run repaired to the end, with no GRT-0183:

===================== ============ ============= ================ ===================
Figure                As it stood  With the fix  After repair     After the reroute
===================== ============ ============= ================ ===================
setup WNS             -2.874 ns    -2.977 ns     -2.155 ns        -2.423 ns
setup TNS             -559.919 ns  -576.220 ns   -191.799 ns      -328.086 ns
failing endpoints     1,391        1,449         853              1,002
hold WNS              -0.471 ns    -0.310 ns     +0.050 ns        +0.045 ns
failing hold ends     34           36            0                0
electrical misses     24           49            4                4
===================== ============ ============= ================ ===================

The first two columns are the figures before repair, on the base's guides and on the session's own
route. The last column is timed after ``detailed_placement`` and ``global_route -end_incremental``,
whose routes of the changed nets are longer than the repair's estimates.

``repair_design`` inserted 33 buffers. The setup repair took the worst 5% of the failing endpoints
(74 of 1,481) in two passes and resized 333 cells, inserted 32 buffers, removed 4 and swapped pins on
74, in 16.9 minutes. The hold repair inserted 102 buffers. Against the start:

======= ===== ===== ======= ======= ========================= ================
Resized Added Moved Removed Rewired Touched of 192,459 cells  Flops
======= ===== ===== ======= ======= ========================= ================
312     167   0     4       353     483 (0.251%)              20,638, unchanged
======= ===== ===== ======= ======= ========================= ================

The fix is shown on a global-route copy only. On a base routed in detail the router is set up again
at ``-start_incremental``, so the full route there costs its time and its effect is not yet seen.

Equivalence
~~~~~~~~~~~

The netlist of the repaired copy was compared with run 25's synthesized netlist (``equiv``) and with
the frozen RTL (``rtl``) by the sign-off's own checks, where ``RUN25`` holds the copies of run 25's
files and ``DRY/B`` the repaired copy::

    signoff run signoff/lect_eco.toml --only equiv,rtl -D synth=RUN25/1_synth.v \
        -D eco=DRY/B -D base=RUN25/6_1_groute.odb --out SCRATCH/signoff

``equiv`` passed 6 of 6 items in 76 s and ``rtl`` 7 of 7 items in 1,160 s, both with ``scan_en`` held
at 0 and the scan outputs not compared. In ``rtl``, 144 of 65,626 compare points (bits of the label
tables' root entries) rest on 20,000 random cycles rather than a proof.

Not run
~~~~~~~

The round on a detailed route, the extraction at 7.246 ns, the fill, the detailed route after the
round and the antenna rounds, the own checks of cells touched and frozen macros, and the hand-off
views. ``make -n handoff`` lists, for each revision, one OpenROAD session for each of the slow,
typical and fast corners and one for the shift mode's constraints, and the GDS stream, but neither
revision has a final database yet.
