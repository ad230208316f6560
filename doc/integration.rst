Integration notes
=================

``lect_top`` is one flat hard block in IHP SG13G2 that finds low-energy clusters in the trigger
primitives of one 1,536-wire readout unit and counts them for a supernova-burst trigger. It takes
primitives from the hit finder on its west edge and sends records to the DAQ link on its east edge.
It holds its own 14 SRAM macros, its clock gates and its reset synchronizers, and it needs from the
chip only the two clocks, the two resets, the test controls and power. The port behaviour is
specified in the interface document. These notes give what the chip team needs to place, connect,
time and test the block.

The block is delivered in two revisions. Neither is signed off yet.

=========== ============ ============ ===================== ==========================
Revision    ``core_clk`` Sign-off     Database              Use
=========== ============ ============ ===================== ==========================
base        7.518 ns     ``lect``     ``build/lect/``       pilot run
ECO         7.246 ns     ``lect_eco`` ``build/lect_eco/``   after the hit finder's rate
=========== ============ ============ ===================== ==========================

The ECO revision is made from the routed base by timing ECO rounds, so it has the same outline, pins,
SRAM places, power grid and logic function, and only the cells in between differ. A chip can take
either revision without any change to its floorplan, wiring or power grid over the block. Only the
``core_clk`` period and the budgets that follow from it differ.

Ports and budgets
-----------------

The budget is the share of the clock period that the chip side takes, as input delay before our
input flops or as output delay after our output pins. The block keeps the rest. Delays are at the slow
corner, and each port is timed with an ``sg13g2_buf_4`` driver and a 10 fF load. Budgets count from
the mean clock arrival at the block's registers, which the hand-off SDC writes as a reference pin.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 12 8 9 33

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Chip side (ns)
   * - ``tp_valid``, ``tp_data``
     - in
     - 1, 64
     - ``core_clk``
     - west
     - 65%
     - 4.887 at 133 MHz, 4.710 at 138 MHz
   * - ``tp_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - 65%
     - 4.887 at 133 MHz, 4.710 at 138 MHz
   * - ``link_valid``, ``link_data``
     - out
     - 1, 32
     - ``link_clk``
     - east
     - 45%
     - 4.5
   * - ``link_ready``
     - in
     - 1
     - ``link_clk``
     - east
     - 45%
     - 4.5
   * - ``core_clk``
     - in
     - 1
     -
     - south
     -
     - period 7.518 (133 MHz), 7.246 (138 MHz), 50 in shift
   * - ``link_clk``
     - in
     - 1
     -
     - east
     -
     - period 10.0, 50 in shift
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - south
     - 50%
     - 3.759 at 133 MHz, 3.623 at 138 MHz
   * - ``link_rst_n``
     - in
     - 1
     - ``link_clk``
     - south
     - 50%
     - 5.0
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - ``core_clk``
     - south
     - 50%
     - 3.759 in ``func``, 25.0 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - bit 7 on ``link_clk``, others ``core_clk``
     - south
     - 50%
     - 3.759 (bit 7 5.0) in ``func``, 25.0 in ``shift``

``tp_valid`` and ``tp_data`` land in flops at the west pins, and ``tp_ready``, ``link_valid`` and
``link_data`` come straight from flops. ``link_ready`` is the one input with logic behind it, since it
drives the load enable of the output register, and a word counts as taken at the edge where valid and
ready are both high. The hit finder launches from flops beyond the chip's SRAM field and pops its
sorter on ``tp_ready``, which is why the chip side takes 65% of the period there.

Clocks and resets
-----------------

``core_clk`` and ``link_clk`` are asynchronous to each other, and the block makes no assumption on
their phase. ``link_clk`` runs at 10 ns, and other periods are not specified. It may start after
``core_clk`` while ``link_rst_n`` is held low. Inside, data crosses only in the output FIFO through Gray-coded counts and two-flop
synchronizers. The block generates no clock of its own apart from three gated copies of
``core_clk``, one per plane engine, made by ``sg13g2_slgcp_1`` cells.

Both resets are active low. Each is asserted asynchronously and released inside through a two-flop
synchronizer in its own domain, so the chip may release it at any time. The resets are independent,
and either may be asserted alone, at any time and in any order. A core reset clears all core state and
keeps ``tp_ready`` low while it is asserted and for at least 64 cycles after its release. A link reset
keeps ``link_valid`` low and empties the output FIFO. No port accepts a transfer while the logic behind
it is in reset, and the link never sees a partial record after either reset. What each reset does to
records in flight is given in the interface document.

In functional use ``test_mode`` and ``scan_en`` must be held at 0.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with the macros' ``VDD!`` and ``VDDARRAY!`` both on
``VDD``. Its supply pins are vertical TopMetal1 straps across the whole block, and the chip grid
connects to them with its own TopMetal2 straps crossing over. Signals inside use Metal1 to Metal5 and
the grid uses Metal5 and TopMetal1, so chip wiring over the block must stay on TopMetal2.

We judge IR drop with the chip grid's TopMetal2 straps as the feed, taken as a 150 um pitch over the
block, and the block's drop from that feed to its cells must stay within 3% per rail. The chip grid's
drop up to those straps adds to ours, so the 3% per rail is split between the chip level and the
block.

The last sign-off run that measured the drop (run 12, base revision, 222 mW on the testbench
workload) gives the block's share:

====== =============== ================= ===========================
Rail   Limit           Inside the block  Left to the chip grid
====== =============== ================= ===========================
VDD    3% (36 mV)      0.22% (2.68 mV)   2.78% (33.3 mV)
VSS    3% (36 mV)      0.11% (1.27 mV)   2.89% (34.7 mV)
====== =============== ================= ===========================

The figure is static, with ideal supplies at the feed points, and has not been measured on the
current RTL or on the ECO revision. The ECO revision has the same grid and cells of about the same
power at a 4% higher clock. A TopMetal2 pitch wider than 150 um over the block, or a weaker
chip grid, invalidates our figure.

Scan and test
-------------

The block has full mux-D scan in 8 chains. Chains 0 to 6 hold the ``core_clk`` flops and chain 7 the
``link_clk`` flops, so no chain crosses a clock domain. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The chain lengths come from scan stitching by location and are recorded in runs/.

To shift, hold ``test_mode`` and ``scan_en`` at 1 and run both clocks at 20 MHz (50 ns). With
``test_mode`` at 1 the reset pins bypass their synchronizers, so the tester controls the resets
directly. ``scan_en`` also opens the three clock gates. For capture, ``scan_en`` goes to 0 with
``test_mode`` still at 1. Both test controls reach their loads through buffers only, so they can be
driven from any chip-level source that meets the 50% budget in ``shift``.

The SRAM macros are not scanned and their BIST ports are tied off inside the block. Their arrays get
no test access of their own from this block, and their outputs are observed only through the data
flops at their pins.

Hand-off views
--------------

``make handoff`` builds the views of both revisions from a clean checkout and the installed tools,
under ``build/lect/`` and ``build/lect_eco/`` (the GDS) and their ``handoff/`` folders (the rest).
None is committed to the repository. Each timing model is written in an OpenROAD session of its own
with one corner loaded, because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the chip level. The SPEFs carry the sign-off's capacitance
factors (1.12 at the slow corner, 1.0 typical, 0.88 fast).

====================================== ================================================================
View                                   Content
====================================== ================================================================
``6_final.gds``                        routed layout with the SRAM macros merged in
``lect_top.lef``                       abstract: signal pins, TopMetal1 supply pins, obstructions
``lect_top_{slow,typical,fast}.lib``   timing model of the ports at 1.08 V 125 C, 1.2 V 25 C, 1.32 V -40 C
``lect_top.v``                         netlist with scan, macros and clock gates as instances, no fill
``lect_top_{slow,typical,fast}.spef``  parasitics extracted from the routed database, one per corner
``lect_top_{func,shift}.sdc``          constraints of each mode at the slow corner, with the budgets above
====================================== ================================================================

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``, so every layer that the
block uses (Metal1 to Metal5 and TopMetal1) is one obstruction over the whole block apart from the
pins. The chip may route over the block on TopMetal2 only. The signal pins are on Metal2 (south
edge) and Metal3 (east and west edges). The Liberty models are for the ``func`` mode, whose
``scan_en`` and ``test_mode`` are held at 0.

The hand-off sessions read the constraints with no driving cell on ``core_clk`` and ``link_clk``,
because ``write_timing_model`` would add that driver's delay to every arc of the model, and at the
chip level the chip's own clock tree drives these pins. The data ports keep their ``sg13g2_buf_4``
drivers, so the models' setup and hold values match the budgets above. The hand-off SDCs are written
from the same sessions and also leave the clock ports without a driver.

Status
------

The block is not signed off. The RTL is frozen, apart from the changes that the specification lists
after the freeze. The die is fixed at 3,257.28 x 2,033.64 um, with the core from (19.68, 18.90) to
(3,237.60, 2,014.74) um. Run 28 is the first base of this outline routed in detail, with no router
violations. After the routed repair stage its setup at 7.518 ns reads -1.091 ns (TNS -166 ns) with
the flow's own extraction, and hold +0.046 ns at the fast corner. The current RTL reaches -0.605 ns
at its global route (run 38) and has not been routed in detail. The base still needs closure work
before the ECO rounds can reach 138 MHz. Round 1 on run 28's routed repair touched 0.171% of the
standard cells and left -2.055 ns at 7.246 ns, worse than the base's -1.355 ns, since its fanout repair put a chain of weak buffers on a failing path (see runs/). Until the sign-off runs
pass, these notes describe the intended block and not a verified one.
