Run 20: closer and plane horizon compares (placement trial)
===========================================================

Run 15's tree database had 90 failing endpoints from each closer's ``cluster_valid`` into its plane's
``horizon`` and about 30 from ``group`` into ``stage_quad_newest`` in each closer (worst -0.92 ns in
plane 1, -0.66 to -1.14 ns on the global route). Three changes, each keeping the function:

* the closer compares each upper slot of a quad with each lower slot while the pairs are decided,
  so that the pair choices select one of four one-bit results (``2637756``);
* its bound and corner time take the upper time plus one, minus one and minus two from
  ``last_time`` in parallel and pick one by the short tick differences (``1a296c5``);
* the plane engine makes all six compares of the four registered horizon terms at once, and
  ``cluster_valid`` only gates the corner's choice (``d6d5423``).

``tests/equiv/run_rtl_equiv.sh`` proved the closer (1,869 signals) and the plane engine (16,543
signals, with the clock-gate cell as a black box) equal to the units before. Synthesized alone,
``group`` to ``stage_quad_newest`` went from 4.70 to 3.46 ns and the plane's ``horizon`` from 4.71 to
2.55 ns; the three planes gain about 2,400 cells.

Run 20 ran synthesis, floorplan, grid and placement on run 18's RTL with these changes (commit
``ce38bbb``) and the flow of run 18::

                                 run 18           run 20
    logic cells                  162,577          164,894
    starting utilization         53.2%            53.6%
    sizing-only repair           -0.865 ns        -2.001 ns, at u_ingress.g_plane[2].u_fifo.write_pointer[2]
    violating endpoints          1,457            319
    endpoint TNS                 -163 ns          -425 ns

The closers and horizons left the worst groups, and the failing endpoints fell to 319, but the
ingress unit's own paths from ``skid_count`` to the plane FIFOs read -2.0 ns, against -0.86 ns in run
18 and -0.46 ns in run 19, which carried the ingress change. The same RTL with the ingress change
is run 21. The tree and the global route were not run on run 20.
