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
therefore not reproduced by a committed script yet; run 12's routed database is to be compared the
same way with the new estimates (``CALIBRATE_ESTIMATES=platform``), where the ratio should come
near 1.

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

Results
-------

Not yet run to the end. Stages and figures are added here as they finish.
