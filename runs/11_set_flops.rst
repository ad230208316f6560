Run 11: set flops and whole port vectors
========================================

Frozen RTL of ``8d6f278`` with the flow of commit ``4f3abf6``, and ``route.tcl`` and ``droute.tcl``
of ``3106f12`` (global-route diodes at twice the margin, and a database saved after detailed
routing and after each antenna round). It is the first rebuild since run 10 found two faults of
synthesis that the sign-off checks on run 10's tree database showed:

* ``gatesim`` could not bind the bench, because synthesis split the port vectors into single bits.
  Synthesis keeps the vectors since ``54de3ff``.
* ``rtl`` found 481 flops without a partner. They were the registers that reset to 1, built as
  clear flops between two inverters that ABC then folded into the logic. From ``4f3abf6`` on they
  are ``sg13g2_sdfbbp_1`` set flops with ``RESET_B`` tied high, and synthesis stops if any flop is
  left without its register name.

Synthesis
---------

::

    logic_cells 156644   flops 21994 (21,160 sg13g2_sdfrbpq_1, 834 sg13g2_sdfbbp_1)
    cell_area_um2 2556194.9   (run 10: 157,231 logic cells, 2,557,498.6 um2)

``dfflegalize`` left 834 flops with an asynchronous set (358 with enable, 476 without) as set flops,
and the count of inverters did not change, so no set flop was wrapped in inverters. These 834 are
the flops that run 10's record counted with only a private output net.

The synthesized netlist was loaded unplaced into a database of its own and checked with a
configuration pointed at it (``--only rtl,gatesim,equiv,structure``, not a sign-off)::

    PASS  rtl        22095 of 22295 registers' next states proved equal to the RTL,
                     22042 of 22042 resets and sets, 0 differences in 64 random runs of 20000 cycles
                     (200 compare points rest on random cycles: the three root tables and 8 bits of
                     u_burst.below_count_seen), 3,440 s
    PASS  equiv      21997 of 21997 next states, 21994 of 21994 resets and sets
    PASS  gatesim    24 of 24, every bench run on both netlists from three random starts and all ones
    FAIL  structure  8 constant scan_out, 8 unread scan_in, 21,994 undriven SCD pins

The ``structure`` failure belongs to a netlist before stitching. A synthesis with the same cells,
made before the register names were fixed, was placed with 2 threads. There ``structure`` passed 6
of 6, and the scan shift simulation passed on all 8 chains (3,236 shift cycles). The figures above
are from the synthesis with the names fixed.

Placement, tree and global route
--------------------------------

::

    STAGE global_placement took 22.6 min   repair_design 2.1   repair_timing 5.6
    STAGE clock_tree_synthesis took 1.7 min   legalize_tree 4.4   repair_setup 21.5   repair_hold 1.5
    core_clk latency 2.052 to 2.686 ns after the tree (cts_latency.txt)
    global route 10.6 min, overflow 0: Metal2 62.24%, Metal3 66.57%, Metal4 27.63%, Metal5 32.92%
    antenna repair at twice the margin: no violation left, 9.4 min

The global route's parasitic estimate gives -2.314 ns of setup (run 10: -4.443 ns) and -0.118 ns of
hold at the fast corner. Both are estimates before extraction.

Detailed routing started at about the time run 10's last antenna round did, at a lower priority
than run 10's finish and sign-off. Its results are not in this record.
