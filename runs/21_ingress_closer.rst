Run 21: ingress, closer and horizon compares
============================================

Run 21 combines run 20's closer and horizon compares with run 19's ingress change (cherry-picked as
``b0ee32b``, the same ``rtl/ingress.sv``), on top of run 18's RTL. It rebuilds from synthesis with
the flow of run 18 and was merged into the main line at ``b0a202b``. Each changed unit was proven
equal to the one before at its ports with ``tests/equiv/run_rtl_equiv.sh`` against ``a892e42``
(closer 1,869 signals, plane engine 16,543, ingress 3,485, all proven), and the testbench (12 of 12
runs) and the unit tests pass on the merge.

Results
-------

================================================ ===================== =====================
Figure                                           Run 18                Run 21
================================================ ===================== =====================
Logic cells after synthesis                      162,577               164,569
Starting utilization on the frozen outline       53.2%                 53.5%
Placement, sizing-only repair after chains       -0.865 ns, 1,457 ep.  -0.190 ns, 872 ep.
Placement, endpoint TNS                          -163 ns               -6 ns
Tree, repair after chain removal                 -1.072 ns, 3,892 ep.  -0.665 ns, 2,485 ep.
Tree, endpoint TNS                               -616 ns               -202 ns
Tree, hold after repair                          +0.050 ns             +0.028 ns
Global route, overflow                           0                     0
Global route, before any repair                  -3.120 ns             -1.227 ns
Global route, after its repair                   -1.462 ns             -1.069 ns
Global route, TNS after repair                   -1,298 ns             -1,316 ns
Global route, hold after repair                  +0.049 ns             +0.050 ns
================================================ ===================== =====================

The tree's worst endpoint is the enable of plane 0's clock gate (``u_plane_0.u_clock_gate.u_cell/GATE``),
whose clock pin sits about 1.7 ns earlier in the tree than the registers' pins. One macro input stays
over its slew limit after the global route's repair (``u_plane_2.u_channel_table.u_bank_even.u_macro/A_DIN[13]``,
0.62 ns against 0.60 ns).

Failing endpoints by group, timed from the saved global-route databases (``estimate_parasitics
-global_routing``; run 21 reads -1.111 ns and TNS -1,318 ns there)::

    group                                run 18: count  worst    TNS    run 21: count  worst    TNS
    u_ingress -> u_ingress                        320   -1.46  -296.6           258   -0.48   -47.8
    u_burst -> u_burst                           1709   -1.15  -557.5            85   -0.97   -22.1
    u_coincidence -> u_burst                      264   -1.06   -78.9          2026   -1.11 -1113.3
    u_cuts_0 -> u_coincidence                     173   -0.84   -70.3            99   -0.36   -17.2
    u_plane_1.u_closer (within)                   127   -0.71   -48.3            39   -0.23    -5.1
    u_plane_2.u_accumulator (within)               72   -0.70   -20.6            69   -0.68   -18.2
    u_arbiter -> u_coincidence                      8   -0.15    -0.6            36   -0.62    -6.1

The ingress unit's own paths went from -1.46 to -0.48 ns and the closers' to -0.42 ns at worst. The
burst counter's ahead store now carries 85% of the total negative slack, this time from the count
hand-off (``u_coincidence.count_time`` through ``ahead_push`` to the store's enables) rather than from
``open_end``: the same decision enables about 2,000 flops, and whichever input arrives last makes the
group fail. Run 22 takes the push off those enables.

Not run: the detailed route and the later stages.
