Runs 23 and 24: second freeze and the new floorplan
===================================================

Run 23 builds the second RTL freeze (``ab4a545``) on the outline derived from its own synthesis
(commit ``63bbc25``), through the global route. Run 24 builds the same floorplan with the closer
change of ``e717542`` through placement, and its tree and global route were started at 15:30 and had
not ended when these figures were written.

Synthesis
---------

155,497 logic cells and 20,621 flops (run 22: 163,936 logic cells). The outline at 52% and 1.6:1 is
3,257.28 x 2,033.64 um (6,624,093 um2, under the locked 6,773,100 um2), and the die, core, regions
and macro places are now fixed numbers in flow/settings/floorplan.tcl.

Placement
---------

Every failing endpoint of run 23's placement was a closer's due tick::

    final |  0 |  51 | 215 | 0 | 100 | +0.0% | -0.675 | -33.4 | -18.6 | 65 | u_plane_0.u_closer.due_tick[7]_reg/D
    failing_endpoints 42   cells_on_failing_paths 430 (0.23% of 187,487)   (report at 7.518 ns)

The path ran from ``consumed_label`` through the search over all 48 labels at the due tick, the
step, the increment and the compare with the floor, about 40 gates with short wires (7.625 ns of
arrival). The closer now compares both candidate ticks with the floor before the step is known
(``e717542``, proven equal in all 3,399 signals). In run 24 the closer's worst path reads -0.52 ns
from ``cluster_valid``, and the worst endpoint moved to plane ``v``'s clock-gate enable flop
(``u_plane_1.gate_enable_reg``, -1.24 ns at the report, 52 failing endpoints, 402 cells on their
paths). Placement alone moves such groups by a few tenths, so the next fix waits for run 24's global
route.

The unit picture (``23_units.png``) shows the bands' logic contiguous for planes ``u`` and ``x``,
which no macro row now cuts off. Plane ``v``'s logic fills its band and also the east half of the
``u`` band under ``u``'s accumulators, beside its own channel tables, and a strip south of its
accumulators. Coincidence sits in the centre of the ``v`` band between the three cuts, and the burst
counter and the output path keep to the east region. The regions are not fences, and every region
stays under the 65% density limit (run 24: 49.4% to 55.0%, ``make check-floorplan``).

Clock tree and global route (run 23)
------------------------------------

With the stock tree, the placement estimate puts the register clock latency at 1.998 to 2.763 ns;
the tree's repair ended at -0.769 ns (with its 0.25 ns margin) and hold at +0.050 ns after 1,581
hold buffers. A designed trunk from ``core_clk`` (two tries on a copy of this placement) reached
3.23 and 3.31 ns at the latest register before repair, later than the stock tree, because the trunk
must detour round plane ``v``'s accumulator row (1,476 um against 1,000 um straight) and the plane
gates sit 960 to 1,139 um from the centre. It is not used. The stock figure counts the pin's first
wire by straight distance, so it is expected to grow once routed.

The global route has no overflow (Metal2 63%, Metal3 70% used). Its repair ended at::

    final | 0 | 397 | 0 | 0 | 131 | +0.0% | -1.865 | -146.7 | -198.8 | 612 | u_plane_1.u_channel_table.queue_tick[21]_reg/D
    hold: final | 0 | 8 | 0 | +0.4% | -0.143 | -0.315 | u_plane_1.u_channel_table.dirty[35]_reg/SCD

The worst group moved from the closers to plane ``v``'s channel table (``queue_tick``), which
read -3.94 ns before the repair, so the estimate there grew by more than a nanosecond from the tree
to the global route. The congestion picture (``23_congestion.png``) shows Metal5 loaded between
``v``'s channel tables and accumulators, where ``v``'s logic crosses its band north to south and
``u``'s and ``x``'s bands pass east-west, and 9,772 Metal2 gcells over the derated tracks (run 22:
9,940). No path report was written at the global route, so the cause of the ``queue_tick`` loss is
not yet read. Setup is 1.9 ns from the target, so run 23 was not taken to detailed routing.

============================= ============= ============= =============
Figure                        Run 22        Run 23        Run 24
============================= ============= ============= =============
logic cells                   163,936       155,497       155,497
starting utilization          53.5%         52.02%        51.99%
placement setup, 7.518 ns     not read      -0.675 ns     -1.184 ns
failing endpoints, placement  not read      42            52
global route setup            -1.008 ns     -1.865 ns     not finished
global route TNS              -250 ns       -146.7 ns     not finished
global route overflow         0             0             not finished
============================= ============= ============= =============

Not run: detailed route, routed repair and sign-off of either run; the 7.246 ns count at the global
route.
