Run 14: fetch stage in the plane engines
========================================

Run 12's sign-off missed setup by 5.43 ns on the plane engines' root-table decision (channel table
``forward_odd`` to ``decision_loser_valid[0]``), a path that already missed by about 1.9 ns after
placement. Run 14 rebuilds from synthesis on the RTL that splits that path, with the flow of run 13
and the fixes below. It was started from commit ``84bec46`` (RTL of ``1787597``, merged into the
main line at ``e8d9110``).

Changes
-------

RTL, for which the sign-off's setup report on run 12 is the reason:

* Each plane engine registers a hit's three neighbour entries in a fetch stage at the read edge after
  the channel data lands, so the 64:1 root lookup starts from flops and the winner choice has a
  cycle of its own. A hit now decides four edges after its read instead of two. The entry of the
  hit decided just before is folded in after the lookup, and held labels that have died are emptied
  while a hit waits in fetch. Throughput on the bench workload stays at 99.0%.
* The channel table keeps a copy of its ``clearing`` and ``force_busy`` flags for each bank (350
  loads of ``clearing`` split into 85, 96 and 93), and the closer has its own copy of the read phase.
  Each copy is fed back from itself, since Yosys merged copies with a ``keep`` attribute into one
  flop.

Synthesized alone with the flow's Yosys and ABC settings (slow corner, no wires), the plane engine's
decision path went from 35 gate levels (4.62 ns with buffered fan-out) to at most 20 per stage
(2.64 ns); the block gained 2,625 logic cells and 519 flops.

Flow:

* The reset pins lose their ``set_max_delay 7.0 -ignore_clock_latency``, which on top of their 50%
  budget left the release 0.15 ns (sign-off recovery -0.79 ns on run 12). Run 14's stages were
  built so. The CI's early sign-off on run 14's placement then failed ``constrained`` (``port_hold``:
  an asynchronous input whose hold is cut needs a bound), so the bound came back without
  ``-ignore_clock_latency`` and only to the registers' asynchronous pins: on run 14's tree database
  the releases have 1.815 ns (core) and 1.142 ns (link) of slack, and the early sign-off passes. Bound
  from the pins to every endpoint, the test-mode bypass multiplexer's blocked input kept 0.100 ns.
* Synthesis keeps each mapped cell's instance path in its name (``u_plane_1.u_closer._90524_``).
* The routed database is extracted in a session of its own (``flow/extract.tcl``), and each corner
  gets its own SPEF with the sign-off's capacitance factors (1.12 slow, 0.88 fast).

Synthesis and placement
-----------------------

::

    synthesis   159,269 logic cells (run 12: 156,644), 22,513 flops, cell area 2,610,298 um2
    outline     die 3293.76 x 2056.32 um (the frozen outline), utilization 52.8%
    placement   global placement 8.6 min; repair_timing final -2.613 ns; 75 chained rebuffers removed;
                sizing-only repair -2.308 ns, 2,362 violating endpoints, at u_coincidence.pending_time[42]
    tree        core_clk latency 2.129 to 2.999 ns (run 12: 2.788 to 4.083 ns)

The floorplan check (``flow/checks/check_floorplan.py`` on dumps of this placement) then failed::

    MISS starting utilization is 52.8%, the plan needs 52%, on the outline frozen at 3293.76 x 2056.32 um
    FAIL 1 scan flops are on no chain, first u_plane_2.u_accumulator.close_record[30]_reg

Timing-driven global placement had kept an upsizing of that flop to ``sg13g2_sdfrbpq_2``, and the
stitching took only the drive strengths named in ``scan_flops``. Its SCD pin was left open. Stitching
now takes every drive strength of those cells (commit ``5bed293``), and run 14 was stopped in its
tree stage and restarted from placement. The figures above are those of the first placement.

The utilization is a consequence of the freeze. The outline was derived at 52% from run 10's
synthesis and frozen, and the fetch stage added 54,124 um2 of cells at the floorplan (3,472,046
against run 13's 3,417,922 um2). On the frozen outline the check now holds the die to that outline
exactly and reports the utilization as a miss.

The decision path is no longer among the worst after placement. The worst is now the coincidence
unit's ``pending_time`` registers; coincidence paths from the ring head to ``probe_time`` were at
-1.71 ns in run 12's placement. The ring head's path was left unchanged, since registering any part
of it changes which ring entry the coincidence state machine judges in each cycle.

Tree and global route
---------------------

After the restart from placement (same figures as above, chain 6 now 3,180 flops)::

    tree          repair_setup final -2.688 ns; sizing-only repair after chain removal -2.697 ns,
                  3,558 violating endpoints; repair_hold +0.050 ns (1,884 buffers)
    global route  3.8 min, overflow 0, Metal2 63.63%, Metal3 66.30%, Metal4 27.64%, Metal5 32.62%
                  -3.369 ns before repair, -3.355 ns after (TNS -1,883 ns), hold +0.051 ns
    run 12 there  -3.035 ns before repair, -2.530 ns after (TNS -3,579 ns)

Failing endpoints on the global route after its repair, by the unit of the start and end points
(``find_timing_paths``, one path an endpoint, slow corner)::

    u_cuts_0 -> u_coincidence           273   worst -3.355 ns
    u_ingress -> u_burst              1,451   worst -0.815 ns
    u_ingress -> u_ingress              339   worst -1.298 ns
    u_burst -> u_burst                  300   worst -1.048 ns
    u_arbiter -> u_coincidence          199   worst -0.914 ns
    u_ingress -> u_coincidence           16   worst -1.928 ns
    plane closers, each plane          50 to 100, worst -0.66 to -1.14 ns
    u_plane_1 -> u_plane_1               24   worst -0.775 ns (the decision path)

The fetch stage took the decision path from the worst paths to -0.78 ns, and the total negative
slack on the global route is about half of run 12's. The worst slack is now the path from
``u_cuts_0.passed_reg`` into the coincidence unit (``pending_time``, ``near_planes``): about 1.2 ns of
buffered wire from the cuts unit and some 35 gates in the coincidence unit.

The global route also left 47 slew misses, all on the BIST inputs of plane 1's odd channel-table
macro (up to 1.11 ns against 0.38 ns at the fast corner). Their tie cells stand at x = 97 to 107 um,
y = 680 to 688 um, west of the macro, while the pins lie on its north edge at x = 240 to 663 um. The
likely cause is that plane 1's band of the west column, which holds its whole label table, had no
free site near the pins when the tie cells were legalised; this has not been checked.

Detailed routing was started and stopped after two minutes. With setup 3.4 ns from the target on
the global route, a detailed route would not decide anything that the global route has not shown,
and the causes above need changes before placement.

Correlation with the sign-off
-----------------------------

Run 12's final database, timed by ``flow/report.tcl`` with the new per-corner SPEFs::

    setup WNS -5.559 ns, TNS -5,821 ns   (sign-off -5.430 ns; nominal SPEF -4.685 ns)
    hold WNS -0.171 ns fast              (sign-off -0.139 ns; nominal SPEF -0.206 ns)

The flow's routed slack now lies within 0.13 ns of the sign-off's on the same database.

Side trials on run 12's database
--------------------------------

Routed repair round. ``flow/route_repair.tcl`` was run on a copy of run 12's detailed route with 6
threads. Its first try extracted the database in the repair session; the incremental detailed
route then stopped on non-orthogonal wires of untouched nets (DRT-1010). With the extraction moved
to ``flow/extract.tcl``::

    repair_design   26 slew, 45 fanout and 64 capacitance violations found; 67 buffers in 135 nets
    repair_timing   worst 5% of 4,858 endpoints, 2 passes: 419 cells resized, 380 pin swaps,
                    -4.685 to -4.383 ns (nominal SPEF, estimates for changed nets)
    repair_hold     384 buffers, -0.206 to +0.050 ns
    reroute         832 cells added or resized, 1,290 nets taken up
    detailed route  7,128, 1,029, 857, 8, then 0 violations in 33.0 min; 26 antenna nets after it

The slew report after the repair still lists the worst pins (``_234570_/Y`` 4.02 ns,
``_227124_/Y`` 4.00 ns), so ``repair_design`` did not take the detour nets. The repaired database was
finished (fill, 6.5 min) and timed with the per-corner SPEFs, against run 12's final
database timed the same way::

                      run 12 final      after the repair round
    setup WNS         -5.559 ns         -5.376 ns
    setup TNS         -5,821 ns         -6,268 ns
    hold WNS (fast)   -0.171 ns         +0.006 ns
    cells             202,308           202,814

The round mends hold and takes 0.18 ns off the worst path, but the total negative slack grows by
8%. Its repairs ran on the nominal SPEF, before the per-corner factors existed, and 1,290 nets were
routed again. Electrical checks were not rerun on the repaired database.

Placer regions. A region per plane over its band of the west column, holding that plane's
channel-table cells, was given to global placement. The placer counted 1,021,643 um2 of fixed
instances in each of the three regions of about 0.40 mm2, set their target density to -0.21, and
their overflow stayed at 1.65 through 70 iterations. The trial was stopped.

Band move. After global placement, plane cells standing in another band's part of the west or
east column were moved back into their own band (4,686 cells, commit ``44076e7``), on the frozen
RTL. Placement then read -2.794 ns against run 13's -1.934 ns, and the tree stage -8.865 ns on a
45-cell path in plane 1's closer with 16 ns of data path. The move was taken out again
(``a7d676a``).

Not run
-------

Run 14's detailed route, final database, own checks after placement and sign-off; the routed
repair round as a stage of the base.
