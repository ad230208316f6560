Design review
=============

The plan was reviewed against the requirements before design work, and the fixed plan was reviewed
again. Each row is a failing case that the review showed, with its fix and the test or run that
covers it. Testbench runs are named as selected with ``+test=NAME``. The twelve runs of that time pass at
commit ``ab4a545`` (the second RTL freeze), and every unit test under tests/unit passes. Since the
handover change after it the labels run also streams ``labels_full``, and all twelve runs pass. Since the fix of
CL-18 the further run ``bin_hold`` passes as well, since the fix of CL-19 the further run ``queued_hit``,
since CL-21 and CL-22 the further runs ``one_bank`` and ``double_step``, and since CL-20 and CL-26 to CL-30
the further runs ``horizon_lag``, ``read_order_jump``, ``sweep_coverage``, ``top_of_time``, ``reset_drain``,
``bin_close_point`` and ``carry_pair_early``, and since the closer's skip over empty ticks (CL-33)
``rate_one_tick``. ``tb/run.sh tests`` runs all of these in ``make ci``. The runs ``partner_kept``,
``partner_forced``, ``ring_admission``, ``forced_pacing``, ``forced_backpressure``, ``forced_backpressure_n3`` and
``rate_label_pressure`` fail and are listed misses (CL-24 to CL-26, CL-33). The unit tests are run_plane.sh (the
plane engine with isolated hits, a 16-hit track, merges, LABELS + 1 hits, time jumps, a held record
whose corner is the least horizon term and the DR-02 and DR-06 assertions), run_plane_case.sh (case replays per plane), run_ingress.sh (ingress, coincidence
and the burst counter, with the W = 20 bin-end case) and run_output.sh (the output path with resets
at record boundaries, a duty-cycled ``link_ready`` and the Gray count assertions), run_coincidence.sh
(the full ring of CL-25), run_output_reset.sh (the core reset against the link side and the FIFO
macro's write port, CL-31 and CL-32) and run_bin_close.sh (bin-close streams against the model, CL-20).

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 32 14 7

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
     - Status
   * - DR-01
     - high
     - A survivor is decided while a cluster on another plane within the window is still open, so it
       is rejected (gap 4, window 8, ``u`` at 1000, ``v`` at 1006).
     - Each plane reports a horizon. A survivor at T is decided once every other plane's horizon
       exceeds T + W.
     - coincidence run, run_ingress.sh
     - passes
   * - DR-02
     - high
     - The next hit reads the channel table and the accumulator before the previous hit's writes
       land, so it opens a new cluster or loses charge.
     - Reads on even edges, writes on odd edges. The pending channel entry (by word address) and
       record (by root) are forwarded.
     - merges run, run_plane.sh (forwarding assertions)
     - passes
   * - DR-03
     - high
     - A core reset in mid-traffic restarts the running sum while the ring keeps its bins. At power-
       up the ring and channel tables are unknown.
     - Bins not written since reset read as zero. Channel tables are cleared after reset with
       ``tp_ready`` low.
     - core_reset run
     - passes
   * - DR-04
     - high
     - A force-closed root's label is reused while its channel entries still carry it, so a later
       hit joins an unrelated cluster.
     - Entries over the closed root's wire span are cleared before its labels are reused, and the
       hit waits.
     - labels run (a forced close on every plane), run_plane.sh (LABELS + 1 hits)
     - passes
   * - DR-05
     - medium
     - With every label held by due roots not yet read, a normal cluster is force-closed and marked
       truncated.
     - The handover is built (see RV2-4). A new-cluster hit with no free label takes a due root's
       label, and the closer reads that root's record in the hit's own read slot. The oldest root is
       force-closed only when no root is due.
     - labels run, isolated_u and isolated_all cases, run_plane.sh 48 (sustained isolated hits,
       LABELS + 1 hits)
     - passes
   * - DR-06
     - high
     - A sweep write clears an entry that a hit wrote between the sweep's read and write.
     - The sweep write-back takes out of its mask the entry of any hit that wrote the word after the
       sweep read it, so the word needs no second visit.
     - workload and channels runs, run_plane.sh (sweep assertion)
     - passes
   * - DR-07
     - high
     - A survivor near a bin end counts in one bin or the next depending on the pacing of the
       stream.
     - A survivor counts in the bin of its own stream time, and a bin closes only when every horizon
       has passed its end.
     - burst run
     - passes
   * - DR-08
     - high
     - A reset of one domain in mid-record lets the link send a record without its header or with
       words missing.
     - Records are published whole. A link reset drops and counts the record being written. After
       either reset the write side waits for the read side to finish its record.
     - core_reset and link_reset runs (link reset with the FIFO full part-way through a record),
       run_output.sh
     - passes
   * - DR-09
     - medium
     - A configuration write races a due root, so the old or new cut applies by cycle timing.
       Waiting for no open roots deadlocks.
     - The write waits until the block has drained up to the stream time, which needs no further
       input.
     - config run
     - passes
   * - DR-10
     - medium
     - A registered ``link_ready`` leaves the output stage a cycle late, so a word is lost or
       repeated, or the link runs at half rate.
     - ``link_ready`` drives the output register's load enable directly. Under long link
       backpressure the survivors now wait instead of losing their burst counts.
     - backpressure run, run_output.sh (``link_ready`` duty)
     - passes
   * - DR-11
     - high
     - With every flop a scan flop the label table overfills a 150 um gap, and the first core
       estimate was too small.
     - The outline follows the first synthesis with scan, about 3.3 x 2.1 mm, which leaves the label
       tables a full-height gap of about 1,340 um. Plane FIFOs at the west end of their bands.
     - flow/checks/check_floorplan.py
     - passes
   * - DR-12
     - high
     - A base repaired to zero slack at 7.518 ns leaves too many endpoints failing at 7.246 ns for
       the 6% ECO cap.
     - The base repairs setup with a 0.25 ns margin toward 7.246 ns, and ``flow/report.tcl`` counts
       the failing endpoints at 7.246 ns and the cells on their paths. On run 10's tree database that
       is 165 endpoints and 1,671 cells, 0.88% of the standard cells against the cap of 6%.
     - STA of the routed base at 7.246 ns (``make routed-reports``)
     - passes on the tree database, routed base not timed yet
   * - DR-13
     - high
     - The upright FIFO's Metal4 supply pins run parallel to the Metal5 straps and may meet none of
       them.
     - A macro grid lays Metal5 straps along the FIFO's supply pins.
     - power-grid check of the flow (flow/checks/check_floorplan.py, flow/checks/check_flow.py)
     - passes
   * - DR-14
     - medium
     - ``scan_en`` registered on ``core_clk`` drives chain 7 on ``link_clk``, so part of the chain
       shifts and part captures.
     - ``scan_en`` and ``test_mode`` reach their loads through buffers only, and chain 7 holds only
       ``link_clk`` flops. The scan shift simulation traces every scan enable back to ``scan_en``
       through buffers and shifts all chains with ``link_clk`` a quarter period behind ``core_clk``.
       ``signoff`` searches crossings in ``func`` only, since ``shift`` only shifts the chains.
     - tests/scan/run.sh on the placed and the final netlist, signoff crossings
     - passes on the placed netlist of run 10
   * - DR-15
     - medium
     - After a long stall or a timestamp jump the 15-bit newest tick of a root wraps in the closer's
       comparison.
     - A word more than 256 ticks past the last issued time waits until every open root has closed
       with the old time, then the channel table is cleared. No word is issued more than 8,192 ticks
       past the oldest open root, and every root is due once the plane time runs more than 4,096 ticks
       past the last issued time.
     - jump run (jumps of 300, 10,000 and 2^40 ticks), run_plane.sh (time jumps)
     - passes
   * - R2-1
     - high
     - A bin closes before the survivors of its last W ticks are decided, so they miss it.
     - A bin closes when every horizon is at least its end plus W and no survivor below its end is
       undecided or uncounted (``pending_time``).
     - coincidence run, run_ingress.sh (bin-end case)
     - passes
   * - R2-2
     - high
     - The first timestamp after reset makes the ring step through every bin since time zero.
     - The first bin starts at the first time-setting word, and long empty stretches are skipped in
       aligned steps.
     - jump and channels runs
     - passes
   * - R2-3
     - high
     - After a quiet gap of about 512 ticks the sweep keeps expired entries, whose 9-bit ticks then
       look recent.
     - G is at most 255, and a move of more than 256 ticks clears the channel table first. The
       coverage limit holds every word until a sweep pass has cleared entries that could alias.
     - jump run
     - passes
   * - R2-4
     - high
     - Raising the tick gap revives entries of closed clusters that the sweep has not yet cleared.
     - A ``TICK_GAP`` write waits for a full sweep with the old gap, and a hit sees only the newest
       hit of each neighbouring wire.
     - gap_change run
     - passes
   * - R2-5
     - high
     - Clusters open before a long quiet period get the wrong stream time, rebuilt against the new
       plane time.
     - Every open root is closed with the old plane time before the jump is applied.
     - jump run
     - passes
   * - R2-6
     - high
     - The output FIFO's Gray write pointer, published at a record's end, jumps by the record length
       and can be captured half changed.
     - The core side publishes a Gray count of complete records, and the read side takes lengths
       from the headers.
     - run_output.sh (framing assertions), link_reset and core_reset runs
     - passes
   * - RV2-1
     - high
     - Counts held until every horizon passes T + W. N = 1, W = 16, G = 8, isolated ``u`` hits at
       ticks 1000 to 1013: the ring fills with held counts, survivor 1012 waits in the cuts, ``u``'s
       horizon stays below 1017, and ``tp_ready`` stays low.
     - Proposal withdrawn. Counts of the open bin are taken at once. One next-bin counter replaces
       the 128-entry store, since counts reach at most 1,024 ticks past the open bin's end and bins
       are 7,812 to 195,312 ticks. ``BIN_WIDTH`` writes outside that range are ignored.
     - open_bin case (burst run), run_burst.sh (every count against its own bin at 7,812 ticks),
       run_ingress.sh (next-bin and narrow-bin sections)
     - passes
   * - RV2-2
     - medium
     - Quiet until a timestamp at 2^40, then a kept survivor at 2^40 + 50: a skip that waits for an
       empty store closes about 1.4e8 bins with coincidence stalled, and one that ignores the held
       count jumps past it.
     - Far counts stay in the coincidence ring, so the pending time bounds the skip, and the skip also
       waits for an empty next-bin counter.
     - far_survivor case (jump run), run_burst.sh (jump to 2^40 + 50, and its ``skip_held`` mutant)
     - passes
   * - RV2-3
     - high
     - A narrowed compare reads a survivor 2^20 + 3 ticks away as 3 ticks, misses a timestamp jump of
       2^20 + 100 and shuts out a plane that keeps its old horizon across a jump.
     - Proposal withdrawn. Survivors, horizons and the jump test keep their upper-bit terms.
     - coincidence run (times across 2^22 and 2^43), stall case of the backpressure run (2^48)
     - passes
   * - RV2-4
     - medium
     - The closer closes one due root per scan pass while a plane may open a cluster every 2 cycles,
       so a stream of isolated hits at the rule's rate fills the labels and then runs at the closer's
       rate.
     - The handover is built. A new-cluster hit with no free label takes the oldest due root's label,
       and the closer reads that root's record in the hit's own read slot. ``LABELS`` is 48 by the
       sizing rule.
     - isolated_u and isolated_all cases (labels run, 99% of the rule or more), run_plane.sh
       (sustained isolated hits with every label held); labels_full 101.6% with all 48 labels held
       (CL-15)
     - passes

Closure findings
----------------

The routed base of runs 12 to 22 was read against the sign-off, and each finding below is a failing
case with its fix and the test or run that shows it. Rows CL-01 to CL-05 changed the RTL before the
second freeze, and CL-16 to CL-18, CL-21, CL-22 and CL-24 to CL-32 after it. The others change the
flow.

.. list-table::
   :header-rows: 1
   :widths: 7 8 32 32 14 7

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
     - Status
   * - CL-01
     - high
     - A sustained stream of isolated hits at the rule's rate fills the labels at any ``LABELS`` and
       then runs at the closer's rate of one root per scan pass (review RV2-4).
     - The label handover of DR-05 is built (see RV2-4).
     - isolated_u 101.6% and isolated_all 100.0% (labels run, fails under 99%), run_plane.sh 48
       (143 hits in 287 cycles with 93 handovers); labels_full 101.6% (CL-15)
     - passes
   * - CL-02
     - medium
     - ``LABELS`` stayed at 64 because the label-pressure cases were written for 64, while run 05's
       sizing rule sets 48.
     - ``LABELS`` is 48. The cases were generated again by the model at 48, and the label-pressure
       cases (every label held, forced closes, LABELS + 1 hits) use the parameter. The workload reads
       99.6% and the isolated cases above 99%, so 64 is not needed.
     - labels run, run_plane.sh 48, run_plane_case.sh (78 of 78)
     - passes
   * - CL-03
     - high
     - The burst counter's store of 128 pending counts took 20,892 cells and 3,200 flops, its
       popcount was run 22's worst group (186 endpoints at -1.01 ns), and its deadlock freedom was
       shown only on the test streams.
     - One next-bin counter replaces the store. ``BIN_WIDTH`` writes outside 7,812 to 195,312 ticks
       are ignored (RV2-1, RV2-2). The unit maps to 8,192 cells and 1,197 flops.
     - open_bin and far_survivor cases, run_burst.sh and its mutants, run_ingress.sh --selftest
     - passes
   * - CL-04
     - high
     - Run 22's global route missed 7.518 ns in ingress (273 endpoints, -0.66 ns), inside
       coincidence (142, -0.78 ns) and from plane ``x``'s cuts into coincidence (41, -0.85 ns).
     - Compares formed for both words before the select, registered head select, coincidence's
       horizon test registered before the wrap, probe only from the head, arbiter readies without
       the grant (the specification's seventh change).
     - tests/equiv proofs (ingress 3,688 signals, W a cycle late 4,518), testbench 12 of 12; run 23's
       placement, where no endpoint of ingress, coincidence or the cuts fails at 7.518 ns
     - passes at placement
   * - CL-05
     - medium
     - Each plane's clock gate sits about 1.7 ns earlier in the tree than its registers, so its
       enable path was run 21's worst tree endpoint (-0.665 ns).
     - The enable is registered a cycle ahead in a flop beside the gate (no clone).
     - run_plane.sh 48 with the ``gate_covers_work`` assertion, which fails on ``48 badgate``. The
       enable's own input later became run 25's worst path (-1.243 ns at placement, -1.653 ns after
       the tree) through the closer's ``room`` test and the idle test. The idle test's quiet term
       now leaves out the events that already mark the plane busy (``e4c4950``, proven equal), and
       the enable left the worst paths of runs 27 and 28. In run 35's global route it is the worst
       endpoint again (plane ``u``, -1.00 ns from ``issue_valid``), 0.83 ns of it clock skew between
       the enable flop high in the tree and its launch at a leaf. The tree step now puts a delay
       cell in front of each enable register's clock, the largest that keeps its input's hold
       margin and 1 ns of setup slack at its output. On run 35's placement (run 38) the skew falls
       to 0.235 ns and the path to -0.317 ns, the stage to -0.605 ns; a rule aiming at the gated
       registers' mean arrival (run 37) gained only 0.04 ns. The idle and enable logic behind the
       path is still about 23 levels deep (``37_enable_clock.rst``). On run 40's detailed route the
       idle and enable logic holds the worst paths again (-2.09 ns into ``busy_hold``, -1.80 ns into
       the enable), through one ``a22oi_1`` driving 0.1 pF with a 1.3 ns slew and a 0.68 ns hold
       delay cell on ingress's FIFO output (``40_routed.rst``)
     - open
   * - CL-06
     - high
     - Channel-table and accumulator rows of neighbouring bands stood back to back, so no signal
       crossed them north to south. Run 18 lost 1.3 ns from global to detailed route on nets across
       them, and 760 of plane 1's cells sat in the neighbouring bands.
     - Plane ``u``'s macros along the north edge, ``x``'s along the south, ``v``'s tables atop and
       accumulators at the foot of its band, ingress mid-west and an east region sized from its
       cells. No two bands' macros stand back to back.
     - run 23 unit and congestion pictures (runs/23_units.png, runs/23_congestion.png), make
       check-floorplan; runs 23 and 25 route globally without overflow, but plane ``v``'s logic
       still splits round coincidence, and its channel table is run 25's largest failing group
       (142 of the worst 200 endpoints, about -1.6 ns). Fences for the planes in global placement
       (run 26) were tried twice and are not kept. In run 32, 3,899 of plane ``v``'s 4,404
       accumulator cells and 52 of its 96 data flops lie south of its macro row, whose pins face
       north, and the global route's worst path crossed the row three times (the accumulator's
       select now comes last, the specification's sixth change after the second freeze). In run
       42's global route, 5,764 of plane ``v``'s cells lie in plane ``u``'s band: 4,262 of its label
       table between x = 1,750 and 2,500 um, and 1,179 of its channel table north of its own macro
       row. The stage's worst path after repair (-3.52 ns, ingress ``configuration[122]`` to plane
       ``v``'s ``coverage_gap[5]``) leaves a channel-table gate north of the row and loops 1.8 mm round
       the row's west end to a gate 280 um away, where the global route's repair put twelve
       ``buf_2`` in series (``42_metal5_estimate.rst``). Run 61's routed worst path (-3.382 ns at
       sign-off) crossed plane ``v``'s channel-table row three times for the same reason. Since
       run 67 plane ``v``'s channel tables face north and its accumulators face south, toward their
       own units, and ``make check-floorplan`` checks each macro against the side where its unit's
       cells are placed (seen to fail on a layout with the channel-table cells mirrored). The
       global-route stage then ends at -1.701 ns, TNS -448.0 ns, against run 63's -3.880 ns and
       -623.5 ns on the same synthesis (``runs/64_macro_facing.rst``)
     - open
   * - CL-07
     - medium
     - The core margin followed the synthesized area, so the core and the macros moved by a few sites
       between runs, and the outline was at 53.5% against 52%.
     - The outline was derived once more from run 23's synthesis at 52.02% and 1.6:1 (6,624,093 um2),
       and the die, the core, the regions and every macro place are fixed numbers.
     - make check-floorplan (holds the die and the macros to the table)
     - passes
   * - CL-08
     - high
     - Routed insertion reached 4.08 ns against the own 3.0 ns, ``tp_*`` port registers spread over
       0.633 ns, and one flop left on an upper level had a 250.6 ps clock slew.
     - A designed trunk from ``core_clk`` to the core centre, then the tree with every flop at a
       leaf. Two tries on run 23's placement reached 3.23 and 3.31 ns before repair against the stock
       tree's 2.76 ns, because the trunk must pass round plane ``v``'s accumulator row, so the stock
       tree stays until a trunk beats it. Macro clock pins hung on register leaves arrived up to
       0.75 ns after their registers, and hold repair put delay cells on shared setup paths; each
       macro pin now has its own buffer fed up to three levels above the leaf.
     - make check-clock; runs 34 and 35 (runs/34_macro_clocks.rst): the summed hold need at the
       macros falls from -6.93 to -2.97 ns and plane ``v``'s channel-table group leaves the failing
       list; the routed insertion of the new tree is not measured yet
     - open
   * - CL-09
     - high
     - Run 12 had 139 slew and 99 capacitance misses after routing, and its routed repair round made
       the total negative slack worse.
     - Before the global route, slew and capacitance are repaired with a 30% margin and nets over
       1,500 um are buffered. On run 25 this took 95 of the global route's capacitance misses to 70,
       and the rest are detours round plane ``v``'s macro rows. A scripted repair stage works on the
       routed database with incremental global and detailed routing, antenna repair and fill.
     - make route-repair; runs/25_long_nets.rst; run 28's global route with the step (no detailed
       route yet). Repairs before routing also hold data slews to 0.75 ns since run 27, which took
       the single-drive gates off run 25's long nets. The stage ran on run 28's detailed route with a
       full global route first: 673 cells repaired, 1,188 nets rerouted, 35 electrical misses left
       (plane ``v``'s accumulator macro inputs up to 1.98 ns against 0.60 ns in its own report). Its
       incremental detailed route ended clean after one antenna round, and the finished database
       reads -1.091 ns against -2.132 ns before the stage (runs/34_macro_clocks.rst); the base flow
       finishes from it
     - open
   * - CL-10
     - medium
     - The base left no measured margin for the 7.246 ns revision.
     - Setup is repaired toward 7.246 ns where this adds no violation at 7.518 ns, and every routed
       base is timed at 7.246 ns with its failing endpoints and the cells on their paths counted
       against 6% of the standard cells.
     - make eco-margin (routed base), with ECO_MARGIN_STAGE=groute for the global route; run 25's
       global route counts 7,686 cells on 1,391 failing paths, 3.99%
     - open
   * - CL-11
     - high
     - Hold missed by 0.139 ns at the fast corner (46 endpoints), and the core reset's recovery by
       0.79 ns, in run 12's sign-off.
     - Hold margin in every repair, and the reset bound counts clock latency.
     - next full sign-off; run 28's repaired detailed route reads +0.046 ns fast and +0.086 ns
       slow in the flow's own report
     - open
   * - CL-12
     - medium
     - 18 of 30 mutants caught against 26.
     - Each survivor gets a better test, traced to a port or checked against the interface's timing.
       The forced_sweep, time_steps, isolated_v and isolated_x cases catch 20, 22, 94 and 103. The
       nine survivors left change only cycle timing, power or a forced coincidence decision, or are
       equivalent at the ports (runs/29_mutants.rst).
     - signoff mutants: 21 of 30 (bar 26), control 18 of 20 (bar 14)
     - open
   * - CL-15
     - high
     - Isolated hits at the full rate that hold 47 or 48 of the 48 labels in open clusters read 70.3%
       and 53.6% of the throughput rule. With 46 held they read 101.6%. No cluster is truncated and
       the records match the model, so the loss is rate only: the handover of CL-01 keeps the rate
       while two labels stay free.
     - Each new cluster there must take the root that its own tick makes due. The plane time passes
       that tick only once the previous hit is decided and reaches the closer's offer three edges
       later, so the hit waited two read slots at every tick. A handover now also takes the offered
       root when it is due against the tick of the hit in lookup and no join is still on its way to
       the root table, and the due tick may step at a handover on the same test (specification,
       "Label handover"). Two clusters a tick at a gap of 23 hold exactly 48 labels, so this is not
       a capacity limit.
     - labels run (labels_full 101.6%), run_plane.sh 48 and 64 (every label held at two clusters and
       at one cluster a tick, a join at the due tick just before a new cluster)
     - passes
   * - CL-16
     - high
     - After the idle-test change the closers' due ticks were still the global route's worst group
       (plane ``x`` -1.437 ns in run 28, plane ``u`` -1.01 ns). Each path began at a place of the
       records on their way and spent about 2 ns adding seven valid bits for the ``room`` test
       before the pick, the handover and the due tick's step.
     - The room test is a register loaded from the count of the places' next state (``8717586``),
       one flop per closer. For run 32's global route, where the paths ran from the lookup stage
       through the age of the hit in lookup to the step, the ages of the plane time and of the hit in
       lookup are registered for every value that the due tick can load, and the compares with the
       floor one step before the publish step (specification, "Revision and freeze").
     - tests/equiv/run_rtl_equiv.sh closer (3,413 signals) and plane_engine (18,207), the
       ``room_count`` assertion in run_plane.sh 48 (fails when the register's limit is spoiled to
       five), testbench 12 of 12. Run 30's placement read -0.428 ns against run 27's -0.638 ns, with
       the due tick's own buffer tree at the head of the worst path, so four kept copies of the due
       tick followed (``8e68c8f``, ``36c534f``, proven by induction). The handover change of CL-15
       then cost about 0.45 ns on the step (runs 31 to 33, runs/30_closer.rst), and run 32 reads
       -0.709 ns at placement. The registered ages are proven equal at the plane engine's ports
       (``run_rtl_equiv.sh plane_engine``, 18,310 signals), and in the plane engine alone the deepest
       path into the due tick falls from 41 to 22 logic levels. Run 35's placement reads -0.021 ns and
       its global route -1.003 ns after repair (TNS -7 ns), with no due tick among the failing
       groups; not yet routed in detail
     - passes at global route
   * - CL-17
     - high
     - Run 28's detailed route misses by 2.132 ns on plane ``u``'s ``horizon``. The path runs from
       ``plane_time`` through the six compares of the horizon terms and the one-hot choice, 23 logic
       levels in the unit's own synthesis, and the register sits at the cuts behind a 0.514 pF net.
     - Every compare is registered from the terms' next values, so the register is loaded through
       the choice alone (6 levels). The head's corner takes part from its second cycle at the head,
       when the root term still covers the record.
     - tests/equiv/run_rtl_equiv.sh plane_engine with corner_first_edge.py (18,321 signals), the
       ``horizon_exact`` assertion in run_plane.sh, run_plane_case.sh and the testbench, which now
       asks for assertions (12 of 12). In run_plane.sh 48 and 64 the cuts hold one record and the
       head the next with no root open, and the horizon must be the head's corner tick. Both unit
       benches require that the horizon never passes the stream time or the corner of a record still
       to leave (78 case replays pass). A plane engine that chooses the corner without a record fails
       run_plane.sh 48 (in ``make unit-tests``) and 6 of the 12 runs. ``make proof-horizon`` checks
       ``horizon_exact`` on one plane engine from the state after the channel-table clear, with G = 8
       and no sweep, the rules of the plane FIFO and of ingress assumed and the accumulator's record cut
       free. Among the FIFO's rules, ``stored_hit`` is high only behind a valid head, rises only with a
       push behind a valid head and falls only when the last stored hit moves into the head, and a hit
       that reaches the head with no hit stored carries the stream time. The target first proves every
       FIFO rule of the harness on ``plane_fifo`` by induction, with the rules of ingress assumed (depth
       6, 39 seconds). A FIFO whose flag leaves out the pushed hit fails that proof at step 4. On
       ``9b20bf4`` the bounded run finds no failure in the first 25 cycles (yices, 12 minutes on one
       thread, 13 minutes for the whole target), and a copy that never chooses the root term fails at
       cycle 9. A hit is first stored at cycle 1, a record first reaches the head at cycle 15 and its
       corner is first chosen at cycle 24 (``--cover`` on ``6b87413``, 7 minutes), so the bound holds
       only the first few heads. A run with ``HORIZON_DEPTH=30`` was still undecided at cycle 25 when it
       timed out after one hour, so 25 cycles is the deepest bound reached. The copy that chooses the
       corner without a record fails at cycle 24 (32 minutes with ``HORIZON_DEPTH=27``), which is too
       slow for the self-test, so the self-test uses the copy without the root term. Still open:

       * The first cycle at the head is not proven. Induction (``--induction``) fails at depths 4 and 12
         on ``4880056`` within 15 seconds, from states that reset cannot reach (at depth 4 a plane time
         that falls by far more than 2^15 ticks, at depth 12 a root bound above the plane time). Two
         helper invariants, that neither the root bound nor the head's corner lies above the plane time,
         were not inductive at depth 12 either, in a run made before the plane engine took
         ``stored_hit`` and not repeated since.
       * A copy that compares the corner with the plane time of the edge before passes run_plane.sh 48,
         the 12 runs and the bounded run of 25 cycles (on ``6b87413`` as well, 21 minutes). We find no
         input that tells it apart, because the two differ only when the head's corner equals the plane
         time and no root is open. A record closes only after the plane time has passed its newest tick
         or, when forced, while other roots at that tick stay open.
       * The bounded run needs the rule that a word reaching an empty plane FIFO is not older than the
         stream time before it. Without that rule it found the head's first cycle failing at cycle 21
         (on a spoiled copy, in a cycle where the spoil plays no part), with the plane time falling from
         16,512 to 1 and a root bound of 16,385 above it. The FIFO proof covers this rule, but the rules
         of ingress that it rests on are checked only by the assertions of the simulations.

       Run 35's global route has no horizon path among its failing groups
     - open
   * - CL-18
     - high
     - The ``bin_hold`` bench run holds a full survivor buffer below the end of the open bin. While
       the holding plane's hit was still queued, that plane's horizon stood past the bin end plus
       W for a pass, and the burst counter kept such a pass until the bin closed. The pending
       survivors then kept the burst counter from reporting idle. They waited for a horizon that only
       the words behind the ``FORCED`` readback could move, and the block stopped with 59 of 61 words
       taken. By the interface's horizon the bin need not close yet, so the readback must be answered.
     - Each horizon check of the burst counter now replaces its plane's pass instead of only setting
       it (``9873e9e``). Plane ``v``'s pass falls within three cycles of its horizon's drop to
       140,544, the counter reports idle and the readback is answered with the bin open, as the
       model has it. No gate or flop is added in front of ``passed`` or ``idle``
       (specification, "Revision and freeze").
     - ``tb/run.sh bin_hold``, run by ``tb/run.sh all`` beside the sign-off's twelve runs and
       outside ``design.json``, which holds the twelve that the sign-off allows. The falling
       horizon section of run_burst.sh, which fails on the burst counter before the fix
     - passes
   * - CL-19
     - high
     - While a hit is the oldest word not yet applied on its plane, that plane's horizon is the
       hit's tick t (the plane time term). The burst counter sees it fall to t - 127 three cycles
       after the hit's decision. The lead lasts six cycles in a trace of an idle plane, at most seven
       in the bench's steady streams, and as long as the hit waits in the issue stage (up to 79
       cycles in the bench runs). Once the hit is in, the interface's horizon for that plane is at
       most t - 127. A bin therefore closes early when

       * the hit's plane holds no open or due root, and no record in its closer or cuts with a
         corner below the bin end plus W,
       * the bin end plus W lies above t - 127 and at or below t, and the words before the hit did
         not close the bin,
       * the other planes' horizons are at or above it and no pending survivor lies below the end.

       A lead of three cycles or more covers every phase of the check round, so each such hit closes
       the bin. A ``BURST_SUM`` or ``BIN_START`` readback while the hit's cluster is still open then
       reads one bin ahead of the model, and a ``BIN_WIDTH`` write there goes to the bin after the next
       one, which moves every later bin start. The fix of CL-18 does not close the window, because a
       close needs only the last check of each plane to pass, and the lead outlasts a check round.
     - The decision term (the decision register's time minus 127) now stays on while the oldest
       word not yet applied on the plane is a hit, in the FIFO's output register, the issue stage,
       fetch or lookup (``hit_waiting``, ``3178228``). The decision register then holds that hit or
       an earlier hit of the plane, so the term is at most t - 127. It lags t - 127 by the ticks
       between the two hits until the hit is decided, which is large only after a quiet plane or a
       jump. The flag is a few gates from the stages' valid bits beside the term's 62-bit
       subtraction, and it only chooses between the term and NEVER. No flop is added, and the
       ``horizon`` register is still loaded through the choice alone. In the plane engine's own
       synthesis ``horizon`` stays at 6 levels and the deepest compare register at 29
       (specification, "Revision and freeze"). The invariant kept is that a plane's horizon is
       never above the interface's horizon for that plane at the stream point of the words taken
       so far. For a hit on its way this means at or below the larger of the stream time before
       the hit and the hit's tick minus 127.
     - ``tb/run.sh queued_hit`` passes and has left the listed misses (171 replies as the model, 975
       checks inside a queued hit's window, no pass taken in them). Its probe now fails every run
       in which a horizon leads a queued hit for a cycle. The 14 runs of ``tb/run.sh all`` that
       pass read 0 lead cycles, and on the RTL before the change ``workload`` fails the probe with
       26 such cycles and ``queued_hit`` with 3,189
     - passes
   * - CL-20
     - medium
     - ``carry_pair_early``: one timestamp at the third bin's end plus W plus 10 makes two 4 ms bins
       closable at once across 2^40, and a hit on plane ``u`` one tick later follows at once. The
       model closes both bins at the timestamp, where every plane's horizon is the timestamp.
       Plane ``v``'s horizon rises only while its closer sends forty records, and by then the hit
       has lowered ``u``'s horizon below the second bin's reach, so no cycle shows all three at or
       above it. ``BIN_START`` reads 0xFFFFFC18 against 0x00001A9C (late close).
       ``bin_close_point``: x 7 at e + 101, a ``COINCIDENCE`` write of N 1 and W 75, a timestamp at
       e + 101 and v 9 at e + 151, with e the first bin's end. No word leaves every horizon at
       e + 75, but ``v``'s hit waits in its FIFO behind the timestamp, whose time ``v``'s horizon
       follows while ``x``'s already follows the hit's S. ``BIN_START`` reads e against the start
       (early close). In both the burst counter compares horizons of different stream points.
     - The decision term stays on while a hit waits anywhere in the plane FIFO, which counts the
       hits in its store, so a horizon never leads its plane at any word up to the last one pushed.
       Ingress holds a hit while S is at or past the open end plus W and the newest hit of every
       plane lies more than G below S, until the block is idle, so the counter closes every bin
       that the word before the hit allows. Both conditions come from flops (the newest hit's age
       and the distance to the open end, saturating at 256), so ``pop`` gains two small compares
       and no 62-bit path. 28 flops: 19 in ingress, 3 per plane FIFO. The check round stays one
       plane a cycle. Its passes describe one word because a horizon rises across a reach only
       when its plane's closer has closed a cluster, which takes longer than a round, and this is
       not proven. ``carry_pair`` and ``carry_pair_early`` now pass at any delay, so mutant 5,
       which delays a close by two cycles, no longer changes a readback in ``carry_pair``.
     - ``tb/run.sh carry_pair_early`` and ``bin_close_point`` pass (both failed before).
       ``tests/unit/run_bin_close.sh 200`` passes: the ``bin_close_point`` stream with one to four
       timestamps ahead of the hit on ``v``, then 400 random streams around a bin end, against the
       model. Before the fix all four fixed runs fail and 27 of the 200 random ones, every one a
       late close. Without the hold ``carry_pair_early`` and 30 of the 204 runs fail, and without
       the FIFO's hit count the runs with two to four timestamps fail
     - fixed
   * - CL-21
     - medium
     - ``one_bank``: 2,000 isolated hits on plane ``u`` at the rule's rate, each on wire 1 of an
       even-bank word in turn (0.96 ticks a word). Every hit reads and writes the even bank, so that
       bank's sweep never gets a free slot. The coverage limit then stops the hits until the pass
       has run in the stalled slots, ``tp_ready`` stays low for up to 211 cycles, and the stream
       takes 4,562 cycles against 4,002 allowed (87.7% of the rule). The sizing of the sweep
       assumed that hits spread over both banks.
     - A hit that reads its own word while that word is dirty and not yet visited in the pass is
       also the word's visit. Its data is checked as a sweep read, and the write-back goes out with
       the hit's own write to the word. A visited bit per word and bank lets the pass step over
       such words (128 flops a plane). In the case 955 of the 2,000 hits serve as visits
       (specification, "Channel table and sweep").
     - ``tb/run.sh one_bank``, run by ``tb/run.sh all`` beside the sign-off's twelve runs and
       outside ``design.json``; 100.4%, and 89.0% with the hit visits taken out. The selftest
       cuts its allowed cycles by 5% and corrupts one record, and the run fails on each
     - passes
   * - CL-22
     - medium
     - ``double_step``: 600 hits held at tick 100 on plane ``u``, two timestamps of 256 ticks each,
       then hits at 612. Every pass during the hold starts at 100, so the coverage limit is 603. The
       second step waits for the rest of the pass under way and a whole pass after it, 135 cycles,
       and the stream reaches 93.2% of the rule. ``time_steps`` (two steps of 250) passes only
       because its steps sum to 500.
     - A pass that began at the reference of the pass before it starts again from the last issued
       time once that time moves, and a group of eight words with no dirty word left to visit is
       stepped over in one cycle. The run reads 96.2% with the restart alone and 98.4% with the
       group step alone. The pass after a clear is not started again, since its reference lies ahead of
       the last issued time until the held word is applied.

       These changes made the coincidence run fail at a ``BURST_SUM`` readback (0 instead of 2). A
       count that reaches the burst counter in its probe step resets the skip step under a probe of
       two widths, and the probe then neither aborts nor fails, so the counter reported idle with
       the bin open. The probe step now sets the bin again when a count arrives. We have no stream
       that reaches this on the RTL before the change.
     - ``tb/run.sh double_step`` as for CL-21; 99.1%, one tenth of a point above the bar. The
       coincidence run passes again
     - passes
   * - CL-13
     - low
     - One settings file fed every stage, so one changed setting redid the whole flow.
     - Settings are split by stage in flow/settings/, each sourced by the stages that read it.
     - make -n after a changed flow/settings/cts.tcl lists the tree and later stages only
     - passes
   * - CL-14
     - medium
     - The full sign-off needed a swap file made by hand.
     - ``make signoff`` runs two sign-off jobs (``SIGNOFF_JOBS``), since each holds the whole layout
       and run 12 needed swap at six.
     - make signoff on a fresh machine (not yet run)
     - open
   * - CL-23
     - high
     - The global route's wire estimate took Metal5 at the platform's 0.0857 fF/um, half of the other
       layers, and the long nets that the repairs buffer run mostly on Metal5. Run 40's 100 worst
       routed endpoints read a median 1.47 ns better on its global route than after extraction, and
       748 of its 824 routed failing endpoints passed there, so the repairs before detailed routing
       did not act on them.
     - The global route's estimate, its reports, the routed repair and the ECO rounds take Metal5
       at 2.5 times the platform's value (``flow/route_estimates.tcl``), set from timing run 40's
       global route against its extraction. The tree stage's hold repair keeps its delay cells off
       paths with less than 1.5 ns of setup slack.
     - ``make estimate-check`` on run 40 (``42_metal5_estimate.rst``): at 2.5 the worst routed
       endpoints read a median 0.03 ns worse on the global route, 5 routed failing endpoints pass.
       Run 42 is the first build with the estimate; its detailed route checks the factor on a
       second layout
     - open
   * - CL-24
     - high
     - ``partner_kept``: N 2, W 100; u 5 at 1900, then 16 hits on plane ``v`` at ticks 2000 to 2045
       at the full input rate, x 7 at 2500. The 16 ``v`` survivors fill the 12 ring places, and once
       no survivor had entered for 12 cycles a stale entry was overwritten although an undecided
       ``u`` survivor still needed it. ``partner_forced`` (N 2, W 20, G 8; an oversized ``x`` track
       holds ``x``'s horizon 127 ticks behind S, 40 ``v`` hits 5 ticks apart, then cluster A on
       ``x`` with its corner at the first ``v`` hit): with a readback after each word 36 ``v``
       survivors are forced, the marking turn that started after a plane waited 12 cycles for a
       place released the entries that A needs, and A was lost. About 30 forced corners are in use
       at once there, more than the ring holds.
     - Every entry within W of a survivor in its decision turn records that survivor's plane, and
       every decided entry is released at its decision. A corner decided by force goes into one of
       two forced spans of its plane, which a later decision turn reads as partners, and a span is
       freed once every other horizon and the least undecided tick lie beyond it plus W. The
       marking turn and the overwrite after 12 idle cycles are gone (specification, "Coincidence and
       burst counter"). Coincidence grows from 16,219 to 24,236 cells and from 2,703 to 3,661 flops
       (287,000 to 406,000 um2, ``tests/unit/unit_area.sh coincidence``). A forced corner that finds no
       span of its plane, which needs three groups more than 2W + 1 apart, is given up and can be
       missed as a partner.
     - ``tb/run.sh partner_forced`` and ``partner_kept``; the ``coincidence`` sign-off run's
       ``forced_spans`` case (two groups of forced ``v`` corners, a cluster whose only partners
       are forced, a lone survivor between the groups, six rounds); ``tests/unit/run_coincidence.sh``,
       whose draw 7 (W 255) dropped ``v`` 137419 on ``712a203`` although the forced ``u`` 137474
       lay within W
     - open (CL-26)
   * - CL-25
     - high
     - ``ring_admission``: N 2, W 158, single hits on all planes with a timestamp after each, link
       stalls. About 1,650 words in the ring held 7 undecided ``u`` and ``v`` entries and 5 kept
       entries waiting for their count, while an ``x`` survivor below the open bin's end waited
       in the cuts for a place. Plane ``x``'s horizon could not rise, the bin could not close, the
       counts could not be taken, and ``tp_ready`` stayed low for good.
     - Each plane holds at most 4 places with undecided, unsent or uncounted entries, and a plane
       is forced only when 4 of its survivors are undecided, so the plane with the least horizon
       always has a place. The argument is in the specification; it is not model-checked.
     - ``tests/unit/run_coincidence.sh``: the ring filled by ``u`` and ``v`` survivors with ``x``'s
       horizon and the count limit held, nine fills; 8 of 9 hang on ``3a46531`` and all pass now.
       ``tb/run.sh ring_admission`` no longer hangs but fails on forced flags and missing records
       under link stalls (CL-26)
     - open
   * - CL-26
     - high
     - ``forced_pacing``: N 2, W 100; five ``v`` hits at 2000 to 2004 fill ``v``'s buffer, then
       ``x`` at 2050. With a readback after each word ``v`` 2000 is forced and dropped, at the full
       input rate it was kept, since ``x`` 2050 had arrived before the block decided.
       ``horizon_lag``: a plane with a hit in its FIFO held its horizon at its previous hit minus
       127 until the hit was decided, so ``x``'s buffer filled and ``x`` 6915 was forced where the
       stream decides it normally.
     - The decision term now follows the registered plane time, so a waiting hit no longer holds
       the horizon back (``horizon_lag`` passes). The full-buffer check and the forced decision
       still run on the block's own timing, not at the word that filled the buffer. A mend needs
       coincidence to take survivors in order of a close key with each plane's least key still to
       come, about 500 to 600 flops, and decisions up to 128 + G ticks later when other planes are
       quiet (specification, "Coincidence limits"). It has not been built. A second mend, which
       keeps the interface's rule, was built at ``013d751`` and not kept: ingress holds the word
       after any word that could force a plane until the block is idle, and coincidence forces
       only then. The three runs pass on it, but a held word takes about 60 cycles, so the first
       1,500 words of the workload with N of 2 reach 1.7% of the throughput rule, and 7 forced
       flags among 282 records still differ where two planes reach their buffers at one word.
     - ``tb/run.sh horizon_lag`` passes; ``forced_pacing``, ``partner_kept`` and
       ``ring_admission`` fail and are listed misses. ``tb/run.sh forced_backpressure`` (about 2,300
       single hits 4 to 128 ticks apart with a timestamp after each, N 2 and W 65 or N 3 and W 53,
       which the interface never forces) lost 260 of 1,306 and 68 of 138 records at the full
       input rate with twelve forced spans, 460 and 591 forced (470 and 60 before the spans), and
       passes with a readback after each word; it is a listed miss. ``partner_forced`` keeps every
       record at every pacing but reads ``FORCED`` 5 against 36 at the full input rate. Its stalled passes now hold ingress (at least 1,000 cycles
       with the output FIFO turning a word away), except the brief stalls of the first stream at
       48 labels, which fail that check. By the model the workload with N of 2 leaves four undecided survivors on
       a plane after about half of its words, so a hold before every possible forcing word cannot
       meet the throughput rule. The specification ("Coincidence and burst counter") states what an
       exact mend needs. Three seeded streams with the link held and
       released lose 28 to 99 of about 1,300 records to forced drops. The coincidence run's
       ``late_partner`` case passes with 12 to 20 dropped clusters ahead of the partner; with 24 or
       more, the partner reaches coincidence after the forced turn and the forced survivor is
       dropped where the interface keeps it (run 55, not a testbench run)
     - open
   * - CL-27
     - medium
     - ``read_order_jump``: a step of 20,722 ticks with records still queued in plane ``v``'s
       closer. The ``read_order`` assertion compared 15-bit ticks by the sign of their
       difference, valid only within 16,384 ticks, and stopped a legal simulation. The records
       were read in order.
     - The assertion compares full times, placed by the last issued time as a corner is.
     - ``tb/run.sh read_order_jump``, both streams (the second with a link taking one word in 17
       and a step of 24,483 ticks)
     - passes
   * - CL-28
     - high
     - ``sweep_coverage``: G 8; ``u`` 23 at 183308 and five later hits. A pass that began at
       183499 stepped over bank 1's first group of eight words in the edge in which ``u`` 23's
       write, issued before the pass, landed there. The entry reached an age of 520, read as 8 by
       its 9-bit tick, and ``u`` 24 joined the ``u`` 63 cluster.
     - A pass's reference is the time of the oldest hit still to write its entry (in lookup, else
       in fetch, else the last issued time), at its start, its restart and in the test of moved
       time. No flops added.
     - ``tb/run.sh sweep_coverage`` with the ticks 183826 and 183827 as well. The new assertion
       ``entry_age_covered`` fired on 7 of 45 random streams on ``3a46531`` and on none after the
       fix (streams not kept)
     - passes
   * - CL-29
     - high
     - ``top_of_time``: a timestamp of 2^62 - 2^20. The burst counter's skip of empty bins doubled
       its step, the open start plus the step wrapped past 2^62, the open bin moved back to a
       small time and the skip ran for ever, so the next readback was never answered.
     - Bin ends, boundaries and reaches keep their carry out of bit 61, so a sum past the top of
       stream time never passes a check (9 flops). The interface limits S to 2^62 - 32,768.
     - ``tb/run.sh top_of_time``; a top-of-time section in ``tests/unit/run_burst.sh`` (3,418
       mismatches on ``3a46531``)
     - passes
   * - CL-30
     - medium
     - ``reset_drain``: eight ID readbacks held behind a low ``link_ready``, a core reset while
       the second reply was on the link. Words already issued past that record into the skid
       buffer went out after it, and a header issued ahead was finished by the drain, so an old
       reply answered the new request.
     - A 4-bit count of the words still to come of the record on the link. During the drain the
       output register takes only those words, and the rest of the read pipeline is cleared.
     - ``tb/run.sh reset_drain``
     - passes
   * - CL-31
     - high
     - A core reset clears the record count asynchronously. The count reached the issue logic in
       three link edges, the same as ``core_active`` and the drain, so with the reset path into
       ``u_core_active_sync`` 1 ns later a header was issued on the disturbed count and a record of
       unwritten words went out.
     - The count passes two more link flops (five edges), header issue is blocked by
       ``core_active`` directly (two edges, three if its first flop resolves late), and the delay
       stages read zero while draining. The margin assumes both reset paths within one link
       period, which static timing does not check through an asynchronous clear.
     - ``tests/unit/run_output_reset.sh framing``: 54 resets 0.3 and 0.5 ns before link edges
       with 0, 1 and 11 ns of skew; 214 errors on ``3a46531``, none now
     - passes
   * - CL-32
     - high
     - The FIFO macro's write enable, address and data came from flops with an asynchronous core
       reset, so a reset within the macro's setup and hold window moved them between clock
       edges.
     - The flops behind the write port are cleared at a clock edge from the synchronized reset,
       and the data register has no reset. The read port's pins can still move on an
       asynchronous link reset; its read is discarded by that reset.
     - ``tests/unit/run_output_reset.sh macro``: 18 moves between edges on ``3a46531``, none now
     - passes
   * - CL-33
     - medium
     - ``rate_one_tick``: 9,000 isolated hits over the three planes at one tick a word reach 76.4%
       of the throughput rule (76.3% at 0.75 tick). ``rate_label_pressure``: with G 255 about 85
       open clusters a plane against 48 labels, 8.8%. The closer's due tick moves one tick an edge
       and its registered search offers a root an edge later, so a close costs 4 cycles where the
       plane needs one every 3. A forced close waits about 19 cycles for a clean scan pass and 13
       more for its kill, record and wire-span clear.
     - A step of the due tick skips the empty ticks of its block of eight, from occupancy bits
       registered an edge earlier with the test that the plane time lay a block past it. The skip
       selects between register values beside the step of one, so the step decision keeps its
       depth. Cost: 10 flops and about 560 cells a plane (plane engine 43,061 to 43,625 cells in a
       synthesis with the flow's steps). ``rate_one_tick`` reaches 100.0%, and 100.0% at 0.75 tick.
       Forced closes are unchanged, so ``rate_label_pressure`` stays at 8.8%. A close at the cost of
       a handover needs the truncated labels given out again before the sweep has cleared their
       entries, which adds logic to the neighbour lookup in front of the failing decision logic
       (specification, "Channel-table update"). Such an early close was built behind an
       allocation floor per label, with a faster sweep (``runs/69_early_close.patch``, not in the
       design): ``rate_label_pressure`` reaches 99.5% at 48 labels and 100.0% at 64, but the
       plane engine grows by 13%, and with it the flow check puts the frozen outline's ingress
       column and x band over their 65% cell area (``runs/69_early_close.rst``).
     - ``tb/run.sh rate_one_tick`` passes; ``tb/run.sh rate_label_pressure``, listed miss
     - open
