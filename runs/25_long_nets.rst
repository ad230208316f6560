Run 25: long nets before the global route, and the 7.246 ns count
==================================================================

Run 12's detailed route had 139 slew and 99 capacitance misses at the slow corner that the global
route's repair had not seen. We tried buffering long nets before the global route on copies of run
25's placement and tree databases (RTL ``e717542``), and counted the ECO margin of its global route at
7.246 ns. Every trial ran on a copy with 4 threads. Logs are not kept in the repository.

Length limit of the weakest driver
----------------------------------

The derivation in the specification (Routing) gives 350 um for ``sg13g2_nor4_1`` at the sign-off's
routed load. The resizer's own least-delay length for its buffers is 1,483 um
(``rsz::find_max_wire_length``), and ``repair_design -max_wire_length 350`` says so::

    [WARNING RSZ-0065] max wire length less than 1483u increases wire delays.
    [INFO RSZ-0037] Found 5241 long wires.
    [INFO RSZ-0038] Inserted 8308 buffers in 5246 nets.

The tree database holds 13,145 signal nets with a span over 200 um, 5,880 over 350 um, 565 over
1,000 um and 52 over 1,483 um. A flat limit treats every one of them as driven by the weakest cell,
and the buffers it adds on nets with strong drivers cost setup. After it the worst endpoints of the
tree database were plane ``v``'s clock-gate enable flop and the ingress configuration registers. The trials of ``repair_design`` alone, each after the flow's own
rebuffer step and followed by ``detailed_placement``, read as follows on the placement estimate at
7.518 ns:

=============================== ========== ========== ========== ======== ============
Database, step                  Buffers    WNS (ns)   TNS (ns)   Failing  Slew misses
=============================== ========== ========== ========== ======== ============
placement, none                 --         -1.243     -23.3      52       5
placement, 350 um               8,301      -2.446     -976.3     1,050    2
placement, 700 um               1,709      -1.440     -74.7      327      5
placement, 1,483 um             44         -1.243     -23.3      52       5
placement, 30% margins          212        -1.243     -23.3      52       0
tree, none                      --         -1.653     -38.5      114      5
tree, 350 um                    8,308      -2.585     -960.2     1,039    2
tree, 30% margins and 1,500 um  213        -1.653     -38.451    114      0
=============================== ========== ========== ========== ======== ============

Failing endpoints count both corners. No run had a capacitance miss on the placement estimate.

The step now in ``flow/route.tcl`` repairs slew and capacitance against 70% of Liberty's limits and
buffers nets over 1,500 um. The margins act on each net's own driver, so the weak ones are buffered
at their own length and the strong ones are left alone. The last row is ``flow/route.tcl`` itself, cut
before the global route::

    [INFO RSZ-0034] Found 52 slew violations.
    [INFO RSZ-0036] Found 133 capacitance violations.
    [INFO RSZ-0037] Found 39 long wires.
    [INFO RSZ-0038] Inserted 213 buffers in 219 nets.
    long nets: slew violators 0, capacitance violators 0

It costs no setup. It does cost hold, because faster buffers landed on nets that the tree's hold
repair had slowed: 16 endpoints fail hold at the slow corner, the worst -0.110 ns at plane ``x``'s
even channel-table ``A_DIN[39]`` (new ``sg13g2_buf_8`` ``wire85745``), against +0.051 ns before. The
hold repair on the global route runs after this step and is expected to take them, which the trial
did not reach.

Global route with the step
--------------------------

The trial database was taken through the global route and its ``repair_design`` (not its timing
repair), and set beside run 25's own global route without the step:

=================================================== ================ ================
Figure                                              Run 25           With the step
=================================================== ================ ================
setup WNS after the global route, before repair     -12.671 ns       -11.183 ns
hold WNS after the global route, before repair      -0.422 ns        -0.386 ns
slew violations found by its ``repair_design``      54               49
capacitance violations found                        95               70
buffers inserted, nets                              260 in 144       203 in 116
setup WNS after ``repair_design``                   -3.980 ns        -4.174 ns
setup TNS after ``repair_design``                   -783.3 ns        -755.1 ns
=================================================== ================ ================

Run 25's figures after ``repair_design`` are the first line of its timing repair. The step takes a
quarter of the capacitance misses off the global route. One pair of global routes on different
placements cannot tell whether the 0.19 ns of WNS and 28 ns of TNS between them come from the step.
The misses that remain are not long nets. Of the 84 slew pins before the repair, 72 lie in plane
``v``'s channel table (30) and accumulator (42), and the 22 worst in its channel table, with slews up
to the table's 5.0 ns::

    u_plane_1.u_channel_table._75520_/A2    2.51    5.00   -2.50 (VIOLATED)
    u_plane_1.u_channel_table._73937_/B     2.51    4.19   -1.68 (VIOLATED)
    u_plane_1.u_accumulator.u_bank_high.u_macro/A_DIN[32]    0.60    1.30   -0.70 (VIOLATED)

These are the detours round plane ``v``'s macro rows that run 23 showed in its congestion picture.
Their placed spans are short, so no length limit before routing can see them.

Margin at 7.246 ns
------------------

``make eco-margin ECO_MARGIN_STAGE=groute`` on a copy of run 25's global route (without the step)::

    PASS groute base at 7.246 ns: 1391 failing endpoints, 7686 standard cells on their paths
         (3.99% of 192459), limit 11547 (6%), setup WNS -2.874 ns

On the tree database the count is 372 endpoints and 2,755 cells (1.44% of 191,505) at -1.917 ns,
and 368 and 2,736 cells with the step. ``make eco-margin-selftest`` rejects all eight spoiled copies
of both reports and accepts each real one at a cap of its own share.

At 7.518 ns the same copy reads -2.610 ns and TNS -306.9 ns, as the route stage printed, with 558
failing endpoints and 3,443 cells (1.79%). Its hold does not agree with the stage, though. Read back,
the database fails hold by -0.471 ns at the fast corner on 34 endpoints, the worst a scan path from
plane ``v``'s accumulator (``read_data[32]_reg``) to ``u_coincidence.ring[1414]_reg/SCD`` with no wire
delay and 0.66 ns of clock skew, where the route stage printed -0.073 ns before its antenna and decap
steps. We have not found why.

Not run
-------

* Detailed routing of either database, so the step's effect on the routed slew and capacitance
  misses, which is what it is for, is not measured.
* The timing and hold repair of the global route on the trial database.
* The margin count of a routed base. Run 12 read -2.53 ns on its global route and -4.685 ns routed,
  so the 3.99% of the global route is expected to grow.
