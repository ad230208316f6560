Run 16: register slice into the coincidence unit (placement trial)
===================================================================

Run 14's global route had its worst paths from ``u_cuts_0.passed_reg`` into the coincidence unit
(-3.355 ns, 273 endpoints) and its largest group from the ingress into the burst counter (1,451
endpoints, -0.815 ns). A change of the RTL for those paths was tried at placement:

* each cuts unit's output is a full register slice, so ``cluster_ready`` comes from a flop and the
  coincidence grant no longer reaches the closer;
* the coincidence unit compares each offered survivor and the ring head against the probe, the count
  limit, the run and the pending time in parallel and only selects the results, and takes N and W
  from registered copies;
* the burst counter registers ``window``, ``bin_width``, ``burst_threshold``, ``stream_time`` and
  ``time_started`` before they fan out.

The bench passes 12 of 12 runs with 99.0% throughput, and the unit tests, model test, case check,
four-state check and coverage (97.8% of lines, 95.9% of branches) pass; mutants were not run.
Synthesized alone without wires, the coincidence unit's worst path went from 6.10 to 5.19 ns after
sizing, the path from the cuts units did not change (4.84 and 4.94 ns), and the unit grew by 2,974
cells (22%).

The change was merged into the main line (``541d539``) after this record and taken out
again (``c210b74``), so that this trial rebuilds from committed files. Run 16 ran synthesis,
floorplan, grid and placement on it with the flow of run 15 (built from ``376a87e``)::

                            run 14/15         run 16
    logic cells             159,269           162,764
    starting utilization    52.8%             53.4%
    repair_timing final     -2.613 ns         -2.911 ns, at u_coincidence.probe_time[52]
    sizing-only repair      -2.308 ns         -2.924 ns
    violating endpoints     2,362             2,461
    total negative slack    -816 ns           -553 ns

The total negative slack fell by a third, but the worst path got 0.6 ns worse and moved to the
coincidence unit's ``probe_time``, and the unit is 22% larger. The change is not kept in the RTL.
The tree and the global route were not run on it.
