Runs 25 to 28: the global route of the second freeze, unit fences and the idle test
===================================================================================

Run 25 rebuilds the current base (RTL ``e717542``, flow ``d67be3e``) on a fresh machine through the
global route, with 8 threads, and writes the global route's worst paths before and after its repair.
Run 26 tries fences for the plane engines in global placement on run 25's power database. Run 27
builds the change to the plane's idle test and a slew limit for the repairs before routing, and run
28 takes run 27's tree through the global-route stage of the current main, which adds the long-net
step (``25_long_nets.rst``).

Run 25
------

Synthesis, floorplan and placement repeat run 24 exactly (155,497 logic cells; placement -1.184 ns,
54 endpoints, worst ``u_plane_1.gate_enable_reg/D``). The path report at placement::

    u_plane_1.u_closer.cluster_valid_reg/Q  u_plane_1.gate_enable_reg/D  -1.24
    u_plane_1.u_closer.cluster_valid_reg/Q  u_plane_1.busy_hold_reg/D    -1.21
    u_plane_1.u_closer.cluster_valid_reg/Q  u_plane_1.settle_cycles[0]_reg/D  -1.09

The path has 35 stages: the closer's count of committed records, its ``room`` test, ``pick``, the
plane's ``time_changed``, the quiet test, ``busy_next`` and the gate's next enable. About 2.5 ns of
it is four long nets (one ``sg13g2_nand3_1`` on 94 fF takes 1.35 ns).

After the tree the repair ended at -1.653 ns (301 endpoints, the same enable flop) and hold at
+0.050 ns with 1,543 hold buffers. The global route has no overflow (Metal2 62.9%, Metal3 69.1%,
Metal4 25.7%, Metal5 38.6% used; 17,285,371 um of wire). Before its repair the worst path read
-12.671 ns, from ``u_plane_1.u_channel_table.landed_tick[2]_reg`` to the write queue. After it::

    final | 0 | 403 | 0 | 0 | 124 | +0.1% | -2.612 | -392.4 | -289.5 | 747 | u_plane_0.horizon[22]_reg/D
    hold: final | 0 | 10 | 0 | +0.2% | -0.073 | -0.073 | u_coincidence.horizon_seen[80]_reg/SCD

Of the worst 200 endpoints after the repair, 142 are in plane ``v``'s channel table (about
-1.6 ns) and 37 are plane ``u``'s horizon (-2.61 ns). Both paths are made slow by single-drive
gates on long wires, which the library's slew limit of about 2.5 ns lets pass::

    0.260 pF  0.824 ns slew  0.820 ns  u_plane_1.u_channel_table.bank_data[1]_reg/Q (sg13g2_sdfrbpq_2)
    0.065     0.998          0.823     u_plane_1.u_channel_table._73885_/Y (sg13g2_o21ai_1)
    0.087     1.184          1.030     u_plane_1.u_channel_table._73936_/Y (sg13g2_nand3_1)
    0.156     2.101          1.704     u_plane_0._96061_/Y (sg13g2_nand3_1)
    0.175     2.372          1.890     u_plane_0._95534_/Y (sg13g2_nand3_1)

The horizon path also loses 0.37 ns to clock skew (launch at 3.159 ns, capture at 2.501 ns, 0.286 ns
of common path), and its launch latency is above the own 3.0 ns target. The congestion picture
(``25_congestion.png``) repeats run 23's: Metal5 loaded between plane ``v``'s channel tables and
accumulators, and 9,895 Metal2 gcells over the derated tracks. The unit picture (``25_units.png``)
shows plane ``v``'s logic split round coincidence as in run 23. At 7.246 ns the global route counts
1,391 failing endpoints and 7,686 cells on their paths, 3.99% of the standard cells
(``25_long_nets.rst``).

Read back for the margin count, the global-route database fails hold by -0.471 ns at the fast corner
on 34 endpoints, where the stage printed -0.073 ns before its antenna and decap steps. The worst is a
scan path from plane ``v``'s accumulator to ``u_coincidence.ring[1414]_reg/SCD`` with no wire delay and
0.66 ns of clock skew. Its cause is not yet found.

Run 25 was not routed in detail, since its setup is 2.6 ns short.

Run 26: fences for the plane engines
------------------------------------

Each plane and the ingress were fenced into their regions for global placement only, and the fences
were taken off before legalisation. Two tries were made on run 25's power database, with 6 threads,
from working-tree changes to the placement script that are not kept.

- Timing-driven placement first stopped with GPL-0301 (183.6% in plane ``u``'s fence), because the
  placer counts every keep-out of the core against each fence. With the keep-outs lifted during
  placement and each fence holding its own macros, the fences read 57% to 67%, and the placement
  density had to rise from 0.62 to 0.68. The placer's timing repair then put all its buffers, which
  join no group, into the unfenced east region (new target density 1.18), and the wire length grew
  to 25.7 m against run 25's 10.5 m at the same overflow. The try was stopped.
- Placement by wire length only, with the fences, reached 8.4 m of wire, but the repair after it
  started at -13.0 ns (21,191 endpoints) and ended at -7.293 ns (18,646 endpoints).

Neither try is kept. Fences of this kind cannot be combined with the placer's timing repair here,
and without it the placement misses by far more than the free placement does.

Runs 27 and 28: the idle test and a slew limit for the repairs
--------------------------------------------------------------

Two changes from run 25's reports:

- Every event of ``time_changed`` except ``commit`` (pick, handover, promote, the release and the
  mark) also clears ``structural_idle`` or sets ``candidate_valid`` in the same cycle, so the quiet
  term of the idle test leaves them out (``e4c4950``). This takes the closer's ``room`` test off the
  path to the gate enable, the busy flag and the settle counter. The equivalence check
  (``tests/equiv/run_rtl_equiv.sh plane_engine main``) proved all 18,209 paired signals equal, the
  testbench passes its 12 runs and ``tests/unit/run_plane.sh 48`` passes with its gate assertions.
- The repairs before routing hold data slews to 0.75 ns, a tenth of the period, from the end of
  global placement on (``repair_slew`` in flow/settings/place.tcl). Set before global placement, the
  placer's own repair had not ended after 35 minutes, and that try was stopped. The SDC and the
  sign-off keep the library's limits.

Run 27 (flow ``c9abfad``, before the long-net step was merged; 6 threads to the tree, 8 for the global route) and
run 28 (run 27's tree database through the global-route stage of ``6c0156c``, 6 threads) read:

============================== ============ ============ ============
Figure                         Run 25       Run 27       Run 28
============================== ============ ============ ============
placement setup, 7.518 ns      -1.184 ns    -0.638 ns    as run 27
failing endpoints, placement   54           94           as run 27
tree setup after repair        -1.653 ns    -0.814 ns    as run 27
hold buffers after the tree    1,543        1,721        as run 27
long-net step                  no           no           yes
global route before repair     -12.671 ns   -5.241 ns    -3.307 ns
global route after repair      -2.612 ns    -1.070 ns    -1.437 ns
TNS after repair               -307 ns      -91.8 ns     -69.5 ns
failing endpoints              747          428          420
hold after repair              -0.073 ns    -0.100 ns    -0.025 ns
overflow                       0            0            0
Metal2 / Metal3 used           62.9 / 69.1  63.2 / 69.8  63.4 / 70.1
============================== ============ ============ ============

The idle-test change took the gate enable out of the worst paths, and the slew limit took most of
the single-drive stages off the long nets: the global route's estimate before repair rose from
-12.7 ns to -5.2 ns. The long-net step of run 28 raised it again to -3.3 ns and improved TNS and
hold, but its repair ended 0.37 ns worse than run 27's. One pair of runs cannot tell whether that
difference comes from the step.

The worst group of both runs is now the closers' due ticks (plane ``x``'s, from ``cluster_valid``),
the path that the closer change of ``e717542`` shortened: the count of committed records, the
``room`` test and the pick still come before the compare. Run 28's 200 worst endpoints below zero
are in plane ``v``'s channel table (49), plane ``x``'s closer (40), plane ``v``'s accumulator (27),
plane ``u``'s closer (22), plane ``v``'s closer (21) and plane ``x``'s label table (19).

The unit picture of run 28 (``28_units.png``) shows the same split of plane ``v``'s logic as run 25,
and its congestion picture (``28_congestion.png``) the same Metal5 load between plane ``v``'s macro
rows. Since this record the unit pictures leave out decap and fill, which the global-route database
holds; ``25_units.png`` was drawn again that way from run 25's database.

Neither run was routed in detail: setup is still 1.1 to 1.4 ns short at the global route, and the
session had no time left for the detailed route and the sign-off. Run 28's global-route database,
read back and timed at 7.246 ns (``REPORT_STAGE=groute``), counts 1,207 failing endpoints and 7,307
cells on their paths, 3.72% of 196,370 standard cells (WNS -1.701 ns, hold -0.024 ns at the fast
corner). Not run: the 7.246 ns count on run 27, the routed repair stage, the detailed route and any
sign-off check.
