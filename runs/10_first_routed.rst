Run 10: first routed base
=========================

RTL of commit ``8d6f278``, the frozen RTL. Synthesis, floorplan and grid of that commit; placement
and clock tree with the constraints of ``cf1235f`` (``scan_en`` free and on a false path, ``test_mode``
held at 0); global routing, antenna repair and decap of ``route.tcl`` and detailed routing of
``droute.tcl`` as committed in ``a9f69ec``; 8 threads up to the tree and 14 for routing.

Placement and tree
------------------

::

    logic_cells 157231   buffers 26064 after placement, 31613 after the tree   all cells 190607
    die 3293.76 x 2056.32 um (6,773,025 um2), utilization 55.3% placed, 57.2% after the tree
    STAGE global_placement took 19.8 min   repair_design 2.3   repair_timing 3.0
    STAGE clock_tree_synthesis took 1.6 min   legalize_tree 2.7   repair_setup 15.4   repair_hold 1.3
    scan chains 0 to 5: 3108 flops, chain 6: 3105, chain 7 (link_clk): 241

At the slow corner on the tree database (``reports/clock_5_cts.txt``)::

    PASS core_clk insertion delay 2.623 ns, limit 3.000 ns
    PASS link_clk insertion delay 0.647 ns, limit 3.000 ns
    PASS tp_ports register skew 0.039 ns, limit 0.150 ns, over 66 registers
    PASS link_ports register skew 0.005 ns, limit 0.150 ns, over 138 registers

``tests/scan/run.sh`` on the placed netlist: all 8 chains pass, 3,236 shift cycles with
``link_clk`` a quarter period behind ``core_clk``.

Timing after the tree, placement parasitics (``reports/slack_tree_*.txt``)::

    7.518 ns  setup WNS -0.184  TNS -1.0   hold WNS +0.050 (fast), +0.109 (slow)
    7.246 ns  setup WNS -0.448  TNS -6.5   165 failing endpoints, 1,671 cells on their paths (0.88%)

The worst path at both periods runs through a chain of about 50 ``rebuffer`` cells in series that
setup repair strung on the output arbiter's source select. The routed repair round
(``flow/route_repair.tcl``) takes such chains out before it repairs again.

Routing
-------

Global routing took 9.8 minutes with 14 overflow iterations and ended without overflow::

    Metal2  62.21%   Metal3  66.87%   Metal4  27.78%   Metal5  32.86%   overflow 0
    288 antenna violations before repair, none after 4 iterations (51 nets with jumpers)

Its parasitic estimate put setup at -4.443 ns on plane 1's label table, where a ``sg13g2_mux2_1``
drove 0.255 pF at 1.6 ns slew. The routed repair round therefore runs ``repair_design`` before
``repair_timing``.

Detailed routing started from this global route. A first attempt with 14 threads was stopped by
the end of a working session in its fourth pass (10,888 violations after the third). It was started
again from the same global route with 13 threads and a violation report after every pass, and ended
clean after seven passes in 145 minutes (about 10.3 GB)::

    pass        0       1       2      3     4     5     6
    violations  57,627  12,434  10,888  206   1     1     0
    minutes     26      25      28     17    1.1   0     0.6
    wire 12,987,484 um, 1,483,342 vias

``flow/drc_map.py`` on the report after the first pass shows the violations spread evenly over the
core, not gathered at the macros or the label tables. Nine tenths are on Metal2 (5,522 spacing and
3,077 shorts between signal shapes, 2,647 against the supply). The supply ones sit under the
TopMetal1 straps, where the stacked vias from the rails block Metal2. Pass 3 cut the count from
10,888 to 206 in 17 minutes, and the last three passes took under two minutes together.

Antenna rounds
--------------

``check_antennas`` on the clean route found 32 nets over the limit, although the global route had
left none. Each round puts diodes on the failing nets and routes again, and the router then repeats
its pin access (about 11 minutes), its track assignment and two full passes over the whole block,
whatever the number of nets::

    round  nets  passes: violations                 minutes
    1      32    1,764  129  71  0                  56
    2      7     374  43  8  0                      46
    3      1     45  5  2  0                        45
    check_antennas after round 3: 0 net violations
    STAGE antenna_rounds_3 took 157.1 min

None of this was saved between rounds, so the first clean database was not kept. ``droute.tcl`` now
writes ``6_2_detail.odb`` after the first clean route and a database after each round, and
``route.tcl`` inserts the global-route diodes at twice the margin (40% in place of 20%), so that
fewer nets need a round after detailed routing.

Routed timing and own checks
----------------------------

.. note::

   **The routed timing figures in this section are void.** ``flow/report.tcl`` ran
   ``extract_parasitics`` and timed without ``write_spef`` and ``read_spef``, and OpenROAD's
   extraction annotates nothing in the timer by itself, so these figures were taken with pin
   capacitance only: the 900 um net ``_116180_`` of the worst hold path read 7 fF. The same
   holds for the clock insertion and spread figures below. The correction, and what the run really
   shows, is under "Routed timing with parasitics" at the end of this record.


Extracted with the platform's rules on the routed database before fill (``flow/report.tcl`` with
``REPORT_STAGE=routed``, the same netlist and wires as ``6_final.odb``)::

    7.518 ns  setup WNS +0.610  TNS 0   hold WNS -0.644 (slow)  -0.272 (fast)  TNS -176.140
    7.246 ns  setup WNS +0.346  TNS 0   failing_endpoints 0   cells_on_failing_paths 0 of 191,133
    core_clk insertion 1.710 to 1.921 ns, link_clk 0.419 to 0.420 ns (slow, extracted)
    tp_ports_spread_ns 0.005 over 66 registers, link_ports_spread_ns 0.000 over 138
    logic_cells 157950  buffers 31613  tie_cells 1570  all_cells 191133  utilization 57.3%

Setup came out 0.79 ns better than the tree database's placement estimate, and the 7.246 ns target
of the later revision is met without an ECO at this point. Hold is not. The worst hold paths run
from registers into the channel-table SRAMs' data inputs::

    u_plane_2.u_channel_table.clear_data[4]_reg/CLK   1.601  clock network delay
    u_plane_2.u_channel_table.u_bank_odd.u_macro/A_DIN[4]   2.105  data arrival
    u_macro/A_CLK  1.829 clock network delay, -0.133 reconvergence, 1.003 library hold time
    -0.644  slack (VIOLATED)

The SRAM's slow-corner Liberty asks 1.003 ns of hold on ``A_DIN``, and the macro clock pin, hung on
a register leaf, arrives 0.23 ns after the launching flop's. The hold repair after the tree saw
these paths met (+0.109 ns slow) with estimated wires. The routed repair round
(``flow/route_repair.tcl``) repairs hold on the extracted routed database, and it was left out of
this first pass.

On the final netlist, ``tests/scan/run.sh`` traced all 8 chains (3,108 flops each on chains 0 to 5,
3,105 on chain 6, 241 on link_clk) and shifted them (``PASS scan shift``). The GDS was streamed
from the final DEF in under a minute (232 MB). The full ``signoff run signoff/lect.toml -j 10
--record`` started on it at 10:32 had not ended when this record was written. Its first verdicts::

    PASS  design 14 of 14, bench 16 of 16, structure 6 of 6, coverage 3 of 3, placement 3 of 3
    PASS  equiv 6 of 6, grid 7 of 7, antenna 1 of 1
    OPEN  size     1.5723e+05 cells (at most 96000)
    OPEN  mutants  20 of 30 caught (2 others proved equivalent)
    ERROR gatesim  the synth netlist lacks the RTL's ports tp_data, link_data, scan_in, scan_out
    ERROR power, ir  the final netlist lacks the RTL's ports tp_data, link_data, scan_in, scan_out

The three errors come from the split port vectors of this synthesis, which run 11 does not have.
The run sits in a working copy outside the repository's usual place, so its ``lock`` check printed
N/A. ``rtl``, ``routing``, ``drc``, ``lvs``, the timing group and ``record`` were still running.

Sign-off checks run on the tree database with a configuration pointed at it
(``--only gatesim,equiv,rtl,structure,crossings,size``, not a sign-off)::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    FAIL  size         1.5723e+05 cells (at most 96000), buffers and ties aside
    ERROR gatesim      the synth netlist lacks the RTL's ports tp_data, link_data, scan_in, scan_out

    FAIL  rtl          4 of 6 items passed, 5092 s
            fail registers: 15197 of 21539 registers' next states differ from the RTL
            fail macros: 79 of 3374 macro inputs differ from the RTL
            note: 545 registers of the RTL have no partner: u_plane_0.u_channel_table.clear_reference[6],
                  u_plane_0.u_accumulator.stage_0_kind[0], u_arbiter.source[1], ...
            note: 481 registers of the final netlist have no partner: _134352_, _152177_, ...

Synthesis split the port vectors into single bits, so the gate simulation could not bind the
bench to either netlist. Synthesis keeps the vectors from commit ``54de3ff`` on, which takes effect
at the next full rebuild. A synthesis of that commit through placement stitched all 8 chains with
the same lengths.

The ``rtl`` proof fails because 481 flops of the netlist lost their register names in synthesis
(``_134352_`` drives the arbiter's source select), so 545 RTL registers have no partner and the
registers they feed cannot be matched either. ``equiv`` passes, since both netlists carry the same
names. The unnamed flops are the registers that reset to 1. Synthesis legalizes them as clear flops
between two inverters, ABC then folds the inverters into the logic around them, and the flop keeps
only a private output net (``_134352_`` drives ``_000002_``, the inverted ``u_arbiter.source[1]``).
834 flops of the synthesized netlist have only a private output net, and not every one was traced. Mapping those registers to the kit's scan flop
with set and clear (``sg13g2_sdfbbp_1``) would keep their names and polarity; that change is for the
next rebuild.

Routed timing with parasitics
-----------------------------

Run 10's final database was timed again with the SPEF that the sign-off's ``parasitics`` step had
written for it at the slow corner (its OpenRCX extraction with the kit's rules, read for both
corners; an OpenSTA session of our own, not the sign-off's timing check, which had not ended)::

    worst slack max -15.992   worst slack min -0.464   tns max -20628.238
    u_plane_1.force_valid_reg -> u_plane_1.u_label_table.used_vector[50]_reg   -15.99 (slow)
    core_rst_n -> u_core_reset_sync.stage_2_reg/RESET_B   -0.53 (slow, removal)
    u_plane_1.u_channel_table.queue_mask[9]_reg -> u_bank_odd.u_macro/A_BM[31]   -0.44 (slow, hold)

The worst path crosses plane 1's label table through unit-size cells that drive routed nets of
0.35 to 0.60 pF: a ``sg13g2_mux2_1`` with 0.597 pF (slew 3.7 ns, 2.7 ns of delay), an
``sg13g2_inv_1`` with 0.491 pF (4.4 ns), a ``sg13g2_nand4_1`` with 0.359 pF and an
``sg13g2_o21ai_1`` with 0.351 pF on a single load 227 um away (5.1 and 6.7 ns). That last net has
1,587 ohm and 0.311 pF in the SPEF (0.188 pF of it coupling), several times what its placement
distance gives at the platform's layer values: in the label tables the routed wires detour and
couple far more than the estimates assume, and repair before routing never saw these loads. The
clock network delay on that path is 3.14 ns at launch and 3.32 ns at capture, above the own target
of 3.0 ns. Hold at the SRAM data inputs, which the void report put at -0.644 ns, is met there once
the wires count; the worst hold is now -0.46 ns on an SRAM bit-mask pin and the reset removal
checks of the core reset synchronizer's fan-out.

``flow/parasitics.tcl`` now extracts, writes the SPEF and reads it back for each corner in every
routed report, the routed repair round, the clock check and the hand-off views, and stops the stage
if any driver with a load is left without parasitics. It was seen to fail on run 10's database with
the first version of the test, which also counted 572 drivers without a load (dummy clock loads and
unread SRAM outputs); those are now counted apart.
