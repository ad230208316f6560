Run 12: correlated wire estimates
=================================

Frozen RTL of ``8d6f278``. Run 12 is the first rebuild whose repairs before routing estimate wires
with the platform's correlated layer values (``flow/estimates.tcl``, commit ``0987577``), and whose
global route gets a repair round of its own. It replaces run 11, which was placed and routed with
the old estimates and whose build folder was lost with the machine before its detailed route ended
(nothing of run 11's routing is recorded).

Why: the estimates before routing
---------------------------------

Until run 11 every stage before routing called ``set_wire_rc -signal -layer Metal3`` and
``set_wire_rc -clock -layer Metal5`` without the platform's ``setRC.tcl``. That takes the tech
LEF's values for the layer (Metal3: 0.103 ohm per square, 1.2e-5 pF/um2 and 4.48e-5 pF/um of edge,
about 0.092 fF/um and 0.52 ohm/um at minimum width). The platform's correlated values are about
twice that: Metal3 0.183 fF/um and 1.54 ohm/um, and for the wire estimate of signal nets 0.173 fF/um
and 2.07 ohm/um (clock nets 0.145 fF/um and 2.49 ohm/um).

Run 10's routed database was extracted with the kit's rules and compared net by net with the
placement estimate of the same netlist and placement (tech LEF values), over a fixed 3% sample of
the signal nets that have a load (5,657 nets). The wire capacitance of the routed SPEF against the
estimate, by span (half perimeter of the net's pins)::

    span um     ratio SPEF/estimate
    0-20        1.88
    20-50       1.88
    50-100      1.85
    100-200     1.85
    200-400     2.14
    400+        2.08
    all         2.00

Per um of span, the SPEF held 0.174 to 0.211 fF over the six classes and the estimate 0.093 to
0.103 fF.

Every class is off by the same factor, so the cause is the layer value, not detours. This first
comparison was made with an earlier form of ``flow/calibrate_wires.tcl`` (the same sample rule);
the committed script and ``flow/calibrate_wires.py`` were started on run 10 again with both
estimates, and those reruns were lost with run 10's build folder before they ended. The table is
therefore not reproduced by a committed script.

Run 12's final database was compared the same way with the committed script and the new estimates
(``flow/calibrate_wires.tcl`` with the platform's values, against run 12's nominal SPEF of
``make routed-reports``; summary by ``flow/calibrate_wires.py``)::

    span um     nets   ratio SPEF/estimate   median   SPEF fF/um   estimate fF/um
    0-20        3511   0.99                  0.97     0.173        0.174
    20-50        998   1.00                  1.00     0.184        0.184
    50-100       663   0.99                  0.98     0.191        0.193
    100-200      441   1.00                  1.00     0.189        0.188
    200-400      252   1.11                  1.02     0.206        0.185
    400+         155   1.16                  1.10     0.214        0.185
    all         6020   1.07

Up to 200 um of span the estimate matches the extraction. Longer nets carry 11 to 16% more wire
than their span gives, which fits routes that detour around the macro rows (see the sign-off
section below).

The consequence showed on run 10's routed timing with the sign-off's SPEF (setup -15.99 ns at
7.518 ns, ``runs/10_first_routed.rst``): unit-size cells in plane 1's label table drove 0.35 to
0.60 pF, loads that every repair before routing had seen at half their size.

Flow changes for run 12
-----------------------

* ``flow/estimates.tcl`` sources the platform's ``setRC.tcl`` in placement, the clock tree, the
  global route's first estimate, the placed reports and the clock report.
* ``flow/route.tcl`` repairs on the global route's own parasitics: ``repair_design``, then setup
  repair (margin 0.1 ns, up to 10 passes) and hold repair, each followed by an incremental global
  route of the moved cells, before the antenna diodes and decap.
* ``flow/parasitics.tcl`` writes the SPEF of an extraction and reads it back for each corner, and
  stops when a net with a load has no parasitics; every routed report goes through it.
* ``flow/droute.tcl`` can resume from its last saved database (``DROUTE_RESUME=1``).

Placement
---------

Synthesis is unchanged from run 11 (156,644 logic cells, 21,994 flops, 2,556,194.9 um2). Placement
with 8 threads::

    STAGE global_placement took 7.9 min   repair_design 1.0   repair_timing 13.2
    repair_timing final: WNS -1.718 ns, 4,218 violating endpoints (RSZ-0062)
    logic_cells 156644   buffers 36920 (run 10: 26,064)   tie_cells 1773   all_cells 195337
    utilization 57.3%

With the correlated estimates, placement ended with 10,856 more buffers than run 10's, and setup
after placement reads -1.7 ns where run 08's placement estimate read +0.034 ns. The placed report
(``make reports``, slack_7p518.txt) read worse than the repair's last line::

    setup_wns_ns -3.023   setup_tns_ns -2780.628
    7.246 ns: failing_endpoints 4112   cells_on_failing_paths 17725 (9.07%)

Its worst path is the arbiter's ``last_grant[1]`` loop through about 75 ``sg13g2_buf_1`` named
``rebuffer*`` in series, each driving one 3 to 9 fF input (0.10 to 0.13 ns each), and the second
worst, plane 1's ``decision_loser`` from the channel table's ``forward_index``, carries 13 of them.
Setup repair strings such chains and then fails on them. Taking out every rebuffer whose only load
is another rebuffer (110 cells) and running ``repair_design`` on the placed database in a scratch
session put that loop at +4.95 ns and the worst slack at -1.790 ns. From commit ``5639e26``,
``route.tcl`` takes the chains out before the global route (``flow/rebuffer_chains.tcl``).

Clock tree
----------

::

    STAGE clock_tree_synthesis took 0.9 min   legalize_tree 1.9   repair_setup 13.7   repair_hold 1.3
    repair_setup final: WNS -2.918 ns, 5,393 violating endpoints; repair_hold final +0.011 ns
    core_clk latency 2.788 to 4.083 ns (reports/cts_latency.txt), slow corner, estimated wires

On the tree database the estimate reads -3.387 ns, with 190 chained rebuffers on the three worst
paths. The tree is deeper than run 10's (2.30 to 2.62 ns): with the correlated clock-wire values
(2.49 ohm/um), the path to a plane 2 accumulator register passes the clock gate and 15 buffers of
0.14 to 0.24 ns, most of them ``sg13g2_buf_8`` with one or two loads placed every 200 um. The
latency exceeds the own 3.0 ns target, and the spread of 1.3 ns goes straight into setup.

Global route
------------

The first global route stage (commit ``d928bea``) removed the chains after the global route and
crashed::

    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     3# odb::dbNet::destroy(odb::dbNet*)
     4# odb::dbNet::mergeNet(odb::dbNet*)
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

Its global route had no overflow (Metal2 63.2%, Metal3 67.8%, 4.2 min) and estimated -3.977 ns
setup and -0.207 ns hold. From ``5639e26`` the chains come out before the global route, and setup
repair on the global route runs without buffering moves. On the tree database the removal of 190
chained rebuffers and ``repair_design`` gave -1.923 ns (placement estimate).

The global route stage of commit ``ea1211f``, which is the one that ran, took 17.5 minutes::

    STAGE rebuffer_chains 1.4 min   global_route 3.4   repair_design_global_route 1.2
    STAGE repair_timing_global_route 10.5   repair_antennas 0.9   decap 0.1
    Metal2 63.20%   Metal3 67.91%   Metal4 28.63%   Metal5 34.14%   overflow 0
    setup (global-route estimate): -3.035 ns before repair, -2.530 ns after, TNS -3,578.7 ns after
    hold: -0.256 ns before repair (channel-table SRAM A_DIN), +0.045 ns after
    rebuffer chains after the repair: 0; antenna violations after the diodes: 0
    slew: 26 SRAM BIST inputs over their 0.38 ns limit (0.46 to 0.60 ns), all tied low

A first try of this stage repaired all 4,961 failing endpoints and had not ended its first pass after
22 minutes; it was stopped, and the repair now takes the worst 5% in two passes. The global-route
estimate reads about 1.1 ns worse than the placement estimate of the same database (-1.923 ns).

The BIST inputs share a tie cell with up to ``tie_fanout`` other pins along the macro's lower edge,
and the tie cell is too weak for that wire. They are static, but the slew limit is the macro's.

Clock spread
------------

The latency of every leaf buffer of the tree database (2,795 leaves, slow corner, late arrival)
was read in a scratch session. The tree itself is balanced, and the reported 1.3 ns of spread comes
from a few sinks::

    leaf arrival  min 3.230  p10 3.266  median 3.327  p90 3.395  max 4.082 ns
    17 leaves over 3.55 ns: three at the west edge beside the tp_* pins (4.03 to 4.08 ns) and
    eight near the die's centre (3.67 to 3.81 ns)
    22 flops on upper tree levels, not on a leaf (earliest 2.787 ns), and 2 behind a
    repair_design buffer (wire98121) on a plane FIFO's clock net

The worst setup paths run between leaves of the main distribution, so the spread explains little of
the setup miss. On the worst path the 5% derate on the 3.3 ns of insertion costs about 0.3 ns before
reconvergence credit. A trial tree on the placed database with ``sg13g2_buf_8`` and
``sg13g2_buf_16`` every 400 um in place of 200 um gave 2.097 to 3.432 ns (0.65 ns less insertion)
with the same spread.

Results
-------

Detailed routing
----------------

Detailed routing (13 threads) started from the global route above and was clean after 46.4 minutes,
about a third of run 10's 145 on an older machine::

    pass        0       1       2       3     4
    violations  32,132  13,161  11,681  251   4, then 0
    minutes     12.5    11.1    10.4    6.8   0.4
    wire 13,358,930 um, 1,541,776 vias, peak 10.9 GB

``check_antennas`` then found 24 nets over the limit (26 pins), although the global route had left
none after its diodes at twice the margin. The first antenna round routed clean after three passes
(631, 90 and 61 violations) and left one net, so a second round followed.

The second round took the last net to zero; both rounds together took 41.6 minutes. Fill, the final
database and the GDS followed (``FINISH_FROM`` = ``6_2_route.odb``, 6.9 minutes for the finish).

Routed timing and own checks
----------------------------

``make routed-reports`` extracts the final database with the kit's rules, reads the SPEF back for
each corner (``flow/parasitics.tcl``) and times it::

    7.518 ns  setup WNS -4.685  TNS -3,490.8   hold WNS +0.018 (slow)  -0.206 (fast)  TNS -8.2
    7.246 ns  setup WNS -4.949  TNS -4,936.6   5,992 failing endpoints, 25,710 cells on their
              paths (12.71% of 202,308, against the 6% cap of 12,138)
    logic_cells 157258  buffers 43277  tie_cells 1773  all_cells 202308  utilization 59.5%

The worst path, plane 1's channel table ``forward_odd`` to ``decision_loser_valid[0]``, launches at
3.624 ns of clock latency and is captured at 2.733 ns, and one ``sg13g2_o21ai_1`` on it drives
0.275 pF with a 4.05 ns slew (3.08 ns of delay)::

     1    0.275    4.052    3.076   10.163 ^ _227124_/Y (sg13g2_o21ai_1)
     1    0.024    0.851    1.445   11.608 v _227127_/Y (sg13g2_nand3_1)

The global route's own estimate had this stage at -2.53 ns. A load of that size on a unit cell is a
capacitance and slew miss that ``repair_design`` should have taken on the global route; why it was
left is not known yet. The 0.9 ns between launch and capture clocks comes from the extracted tree,
where the estimated one read a leaf spread of 0.24 ns.

The own checks on the final database (``make check-clock CLOCK_STAGE=6_final`` and
``make scan-shift``), with extracted parasitics::

    FAIL core_clk insertion delay 4.083 ns, limit 3.000 ns, at u_plane_1.u_label_table.root[163]_reg/CLK
         (earliest 2.874 ns)
    PASS link_clk insertion delay 0.795 ns, limit 3.000 ns
    FAIL tp_ports register skew 0.633 ns, limit 0.150 ns, over 66 registers
    PASS link_ports register skew 0.030 ns, limit 0.150 ns, over 138 registers
    PASS scan trace (seven chains of 3,105 to 3,108 flops on core_clk, one of 241 on link_clk)
    PASS scan shift on 6_final.v (Verilator, 3 s)

The first ``make routed-reports`` of the chain that followed the GDS picked the placed report's
pattern rule (``CORE_PERIOD=routed_7.518``) and stopped; the same targets named one by one ran the
routed rule.

Sign-off
--------

The first ``signoff run signoff/lect.toml -j 10 --record``, started right after the GDS, was killed
by the kernel's out-of-memory killer after 37 minutes (the command's own process held 15 GB and the
DRC decks about 24 GB). A second run with ``-j 6`` and a 24 GB swap file was stopped at the end of
its session while the DRC decks were still running. The third, again ``-j 6`` with swap and on the
same database and commit ``f830a00``, ran to its end in 6,998 s (about 117 minutes, the extra DRC
decks and the routing check on 4 threads a tile were the last to finish) and wrote
``runs/signoff.csv``::

    SIGNOFF OPEN lect (not signed off): 24 passed; open: mutants, size, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

    PASS  lock 2/2, design 14/14, bench 16/16, structure 6/6, placement 3/3, antenna 1/1,
          coverage 3/3, equiv 6/6, gatesim 24/24, crossings 6/6, grid 7/7, parasitics 3/3,
          corners 12/12, exceptions 3/3, constrained 19/19, sdc 23/23, macros 19/19, power 4/4,
          lvs 13/13, ir 2/2 (4,980 s), routing 6/6 (6,082 s), rtl 7/7 (6,536 s), drc 3/3 (6,998 s),
          goals 1/1
    OPEN  size 1/2, electrical 7/19, slack 29/36, clocks 13/16, mutants 1/2
    N/A   record (15 figures written, nothing to compare with yet)

    figures: setup_slack_ns -5.4299  hold_slack_ns -0.13929  power_mw 221.9
             wire_length_um 1.331e7  die_area_um2 6.772e6  core_area_um2 6.57e6
             cell_area_um2 3.0595e6  synth_cells 156,650  timed_endpoints 105,480

Every open check has its row in ``signoff/pending``. The misses::

    slack       setup/func/slow   -5.4299 ns, forward_odd_reg to decision_loser_valid[0]_reg,
                                  5,772 of 45,235 endpoints, TNS -4,790 ns
                setup/func/typ    -0.271 ns, 5 endpoints
                hold/func/fast    -0.139 ns, ingress FIFO storage to a label-table root's SCD,
                                  46 endpoints; hold/func/typ -0.056 ns, 10 endpoints (shift the same)
                recovery/func/slow -0.793 ns, core_rst_n to u_core_reset_sync.stage_2_reg/RESET_B
    electrical  slew/slow 139 pins (worst 4.553 ns, limit 2.507), capacitance/slow 99 drivers
                (worst 452.4 fF, limit 300); typical 7 and 53; fast: BIST_REN and BIST_WEN
                0.505 ns (limit 0.38) and 20 drivers over 300 fF; the shift mode the same
    clocks      port_skew/func/slow core_clk 0.533 ns (limit 0.5), 8 of 80 port registers;
                clock slew/typ 250.6 ps (limit 150) at u_plane_1.u_closer.stage_quad_newest[2]_reg
    mutants     20 of 30 caught (bar 26); the control-logic bar passes
    size        156,644 logic cells (bar 96,000)

Two causes were found in the sign-off's reports after the run:

* The recovery miss comes from our constraint, not from the layout. The reset pins carry a 50%
  input budget taken from the mean clock arrival, and a ``set_max_delay 7.0 -ignore_clock_latency``
  on top left the path 0.15 ns; the flow's own report shows the same path at -0.57 ns with
  3.759 ns of budget plus 3.09 ns of clock arrival before the pin. The bound is removed for the
  next run, so the release is timed as recovery against the budget.
* The sign-off times the slow corner with the kit's extraction capacitance times 1.12 and the fast
  corner with 0.88 ("max and min RC"), while the flow's own routed reports used the nominal SPEF.
  That is the likeliest part of the 0.74 ns between the sign-off's -5.43 ns and the flow's
  -4.685 ns on the same path, whose stages are dominated by wire; it has not been measured
  separately. The flow now writes a SPEF for each corner with those factors.

The worst path's 0.275 pF load on a unit ``o21ai_1`` is a detour. Its two cells stand 185 um apart,
one on each side of the back-to-back channel-table macro rows of planes 1 and 2 (x 119 to 903 um,
y 622 to 760 um). Signals use Metal2 to Metal5 and Metal5 runs east-west, so the route climbs to
Metal5, runs east past the end of the rows to x = 980 um and comes back: about 1.4 mm of wire. In
run 12's final database 760 of plane 1's named cells (flops) stand in the west column outside plane
1's band, and none of planes 0 and 2 (run 13's placement: 402 in plane 0's band and 116 in plane
2's). Every label-table flop of plane 1 stands in the west column, where planes 0 and 2 put 72% and
61% of theirs in the gap between the macro columns.

Not done on run 12: the routed repair round as part of its build (it was tried afterwards on a copy
of the detailed route, see ``runs/14_fetch_stage.rst``) and the hand-off views (``make handoff``).
