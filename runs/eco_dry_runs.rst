ECO round on the global route
=============================

No detailed-routed database of the current main line existed while the ECO scripts were merged onto
the stage-split settings, so we ran round 1 on a copy of the current global route (``6_1_groute.odb``,
outline 3,257.28 x 2,033.64 um). The round script was cut before the fill and the detailed route, and
the SPEF reads were replaced by ``estimate_parasitics -global_routing``. Logs are not kept in the
repository.

Timing at 7.246 ns on the global-route estimates, before any repair:

==================== ==========
Figure               Value
==================== ==========
setup WNS            -2.429 ns
setup TNS            -833.579 ns
failing endpoints    1,799
hold WNS             -0.149 ns
failing hold ends    18
electrical misses    33
==================== ==========

First attempt. ``repair_design`` stopped at once::

    [ERROR EST-0104] inconsistent parasitics state

The parasitics were loaded before ``remove_fillers`` and ``global_route -start_incremental``, and those
edits left the estimator with invalid nets. ``flow/eco_round.tcl`` now removes fill and starts the
incremental global route before it reads the SPEFs.

Second attempt. With that order, ``repair_design`` passed the parasitics check and then stopped in
the incremental global route::

    [ERROR GRT-0183] Net _080324_: heap underflow during 3D maze routing.

``_080324_`` is a plain signal net in plane 1's channel table (seven loads, no non-default rule), and
no net of the database has a non-default rule. The cause is not known yet. With the SPEFs, the
round's own parasitics do not come from the global router, so the real round may not reroute nets
during repair. It still reroutes them at ``global_route -end_incremental``.

Not run: the round on a detailed-routed base, the extraction at 7.246 ns, the cell count of a round,
the detailed route after the round, equivalence and the hand-off views.
