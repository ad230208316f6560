Run 22: free slots of the ahead store
=====================================

Run 21's global route had 85% of its total negative slack in the burst counter's ahead store: 2,026
endpoints from ``u_coincidence.count_time`` and 85 from ``u_burst.open_end``, all through
``ahead_push``, which enabled the load of the lowest free slot's 11-bit tick and its below-end flag.
The push decision comes late (a 62-bit compare of the open end with the count's time, the close
decision) and then fans out to 1,536 flops.

From commit ``fb469ab`` every free slot loads ``count_time`` and its flag in each cycle, and the push
only marks the lowest free slot valid. A free slot's tick and flag are never read, since every use
goes through ``ahead_below``, which masks them with ``ahead_valid``. ``tests/equiv/run_rtl_equiv.sh
burst_counter`` (with a 2,700 s limit) proved the unit's outputs and every other register, 2,686 of
4,222 paired signals; the 1,536 free-slot bits are unproven by design, and the other proofs take
them as equal, which holds for the valid slots that are read. The testbench, the unit tests and the
four-state check pass. Synthesized alone, the worst path into ``ahead_tick`` went from 4.58 to
0.97 ns and the unit from 20,973 to 20,894 cells.

Run 22 rebuilds from synthesis on run 21's RTL with this change (commit ``f337ab6``, merged into
the main line at ``bc9af2b``) and the flow of run 18.

Results
-------

================================================ ===================== =====================
Figure                                           Run 21                Run 22
================================================ ===================== =====================
Logic cells after synthesis                      164,569               163,936
Starting utilization on the frozen outline       53.5%                 53.5%
Placement, sizing-only repair after chains       -0.190 ns, 872 ep.    -0.310 ns, 201 ep.
Placement, endpoint TNS                          -6 ns                 -3 ns
Tree, repair after chain removal                 -0.665 ns, 2,485 ep.  -0.696 ns, 671 ep.
Tree, endpoint TNS                               -202 ns               -59 ns
Global route, overflow                           0                     0
Global route, before any repair                  -1.227 ns             -1.743 ns
Global route, after its repair                   -1.069 ns             -1.008 ns
Global route, TNS after repair                   -1,316 ns             -250 ns
Global route, hold after repair                  +0.050 ns             +0.035 ns
================================================ ===================== =====================

Failing endpoints by group, timed from the saved global-route databases (run 22 reads -1.008 ns
and TNS -281 ns there)::

    group                                run 21: count  worst     TNS    run 22: count  worst    TNS
    u_coincidence -> u_burst                     2026   -1.11  -1113.3              0     --     --
    u_burst -> u_burst                             85   -0.97    -22.1            186   -1.01  -42.0
    u_ingress -> u_ingress                        258   -0.48    -47.8            273   -0.66 -118.5
    u_cuts_2 -> u_coincidence                      14   -0.42     -3.3             41   -0.85  -26.8
    u_coincidence -> u_coincidence                  5   -0.29     -0.6            142   -0.78  -56.3

The total negative slack on the global route fell to a fifth, and the count hand-off into the store
no longer fails. The worst endpoints now are the burst
counter's count of maturing ticks (``below_count_seen``, a popcount of the 128 flags) on the global
route and plane 0's clock-gate enable on the tree. One macro input stays over its slew limit after
the global route's repair (``u_plane_1.u_accumulator.u_bank_high.u_macro/A_DIN[29]``, 0.68 ns against
0.60 ns). Global routing used 64.7% of Metal2 and 68.1% of Metal3.

Not run: the detailed route and the later stages. Run 18's detailed route lost 1.3 ns against its
global route on nets across the west macro rows and in the east region
(``runs/18_coincidence_compares.rst``), and that loss is expected here too.
