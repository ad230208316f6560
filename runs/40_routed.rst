Runs 40 and 41: the current RTL routed in detail, and clock delay at failing capture registers
==============================================================================================

Run 40 is a clean build of RTL ``ce9bdbd`` with flow ``78637d1`` (run 38's rules for the clock-gate
enable registers), on a machine without any earlier build. It is the first detailed route of the
second freeze's RTL. It does not hold the CL-18 fix, which came later (``9873e9e``). Run 41 is run
40's tree database with a clock delay step for failing capture registers added to the global-route
stage. Figures are at the slow corner and 7.518 ns unless they say otherwise, and hold is the fast
corner's.

Run 40
------

Synthesis took 2.5 minutes, and placement, the tree and the global route 59 minutes at eight
threads. The global route repeats run 38 to the digit (-0.605 ns, TNS -13.286 ns, hold -0.126 ns, 0
overflow), so the flow is repeatable at a pinned thread count. It has 123 failing endpoints and
1,022 cells on their paths (0.49% of 206,510, ``eco_reach_groute_7p518.txt``).

The detailed route ran at ten threads. It reached 0 router violations in 83 minutes (66,175 after
the first pass), and two antenna rounds took 27 nets to none in 54 minutes. Wire length is
13,582,833 um with 1,614,362 vias.

Timed with the flow's extraction of the detailed route, the block misses by 2.086 ns (TNS -419 ns,
835 endpoints), against -0.605 ns on the global route. That loss of 1.48 ns is twice run 28's 0.70
ns. The two worst paths, both into plane ``u``'s idle and enable logic, share one weak cell on a long
net::

    ingress g_plane[0] u_fifo entry[76]_reg/Q                   3.295
    hold83113/X (sg13g2_dlygate4sd3_1)              +0.681      3.975
    u_plane_0._103025_/Y (sg13g2_a22oi_1)  0.100 pF  slew 1.308  +1.273   7.674
    u_plane_0.busy_hold_reg/D                                  12.002
    slack                                                      -2.086

The path also carries a hold delay cell of 0.68 ns that the tree stage put on the FIFO output
(present in ``5_cts.odb``), where that stage's hold repair still saw more than its 0.75 ns setup
guard. The ``a22oi_1`` is the same cell in the global route's database, which timed the endpoint at
-0.28 ns, so the detailed route's wire on that net is what the global route did not see. The next groups are plane ``u``'s ``decision_time`` to ``root_before_decision`` (-1.78 ns),
plane ``u``'s horizon into ``u_cuts_0`` (-1.46 ns), and plane ``v``'s channel table from
``bank_data[73]`` (-1.40 ns, run 28's worst group as well).

The picture (``40_routed_units.png``, by ``flow/layout_map.tcl``) shows the same unit arrangement as
run 28, with plane ``v``'s logic on both sides of coincidence.

The routed repair stage, started from that database, took setup to -1.249 ns and hold to +0.050 ns
on its own estimate, before its incremental detailed route (worst endpoint then
``u_plane_0.root_before_decision_reg``). Run 28's stage ended at -1.091 ns. It leaves 39 slew and
capacitance misses, the same class as run 28's: plane ``v``'s accumulator macro inputs (``A_DIN[45]``
at 1.63 ns against 0.60 ns, CL-09).

============================== ============== ============== ==============
Figure                         Run 28         Run 38         Run 40
============================== ============== ============== ==============
Global route after repair      -1.437 ns      -0.605 ns      -0.605 ns
Detailed route, extraction     -2.132 ns      not routed     -2.086 ns
Global-to-detailed loss        0.70 ns        --             1.48 ns
After the routed repair        -1.091 ns      --             -1.249 ns
Hold after the routed repair   +0.046 ns      --             +0.050 ns
Router violations              0              --             0
============================== ============== ============== ==============

Run 41 and the clock delay trial
--------------------------------

On run 40's global route, the failing registers had 0.25 to 0.5 ns of hold slack at their data inputs
and several ns of setup slack at their outputs. On the worst path the capture clock arrives 0.14 ns
ahead of the launch once the derate on the tree's separate branches and the pessimism removal are
counted, 0.05 ns of it skew at the late corner, with an insertion delay near 3 ns. We therefore clock such a register
later through a delay cell in front of its clock pin (``sg13g2_buf_1`` or ``dlygate4sd1_1`` to
``sd3_1``), the largest whose nominal delay leaves the hold margin of 0.05 ns at its inputs and 1 ns
of setup slack at its outputs, then check each choice on the routes and step it down where either
is missed. Registers on ports and the clock-gate enable registers keep their clocks. The scan
input's hold is left to the hold repair.

Run 41 put this step into the global-route stage after the setup repair. Before that repair it had
delayed 452 of 593 failing registers, and after moving it behind the repair the stage crashed in
the next detailed placement (signal 11 in ``GlobalRouter::addDirtyNet``). A first form made the cells
through the database and stopped the following hold repair with ``EST-0104 inconsistent parasitics
state``, and ``insert_buffer`` on a clock net stopped with a floating point exception. None of
this is in the flow.

``make capture-trial`` (``flow/capture_trial.tcl``) runs the step on the global route's database,
then the hold repair and an incremental route, and writes only ``capture_trial.txt``. On run 40's
database it delays 77 of the 123 failing registers (46 lack the room):

======================================== ============ ============
Run 40 global route                      Before       With delays
======================================== ============ ============
WNS                                      -0.605 ns    -0.320 ns
TNS                                      -13.3 ns     -7.6 ns
Hold                                     -0.126 ns    -0.126 ns
======================================== ============ ============

The hold figure is the scan input of ``u_plane_0.horizon[4]_reg``, as before the step. The trial
does not show what a detailed route keeps of the gain. Run 40 lost 1.48 ns between the global and
the detailed route, more than the 1 ns of output slack that the rule keeps.

What was not run
----------------

- The sign-off on run 40. Finish, GDS and the routed reports were not run in this session.
- The routed repair stage rerouted 1,056 nets in detail in 36 minutes with 0 router violations and
  left 15 antenna nets. Its antenna rounds had not ended when this record was written, so its
  database was never extracted or timed.
- A detailed route with the clock delay step. Run 41's stage script is not kept: it was
  ``flow/route.tcl`` with the step of ``flow/capture_trial.tcl`` inserted after the setup repair.
