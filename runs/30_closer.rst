Runs 30 to 32: the closer's room test, the handover and the due tick's copies
=============================================================================

Runs 27 and 28 left the closers' due ticks as the worst group at the global route (plane ``x``
-1.437 ns in run 28). Each path started at a place of the records on their way and spent about 2 ns
on the count of seven valid bits for the ``room`` test, before the pick, the handover and the due
tick's step::

    2.938 ^ u_plane_2.u_closer.cluster_valid_reg/Q (sg13g2_sdfrbpq_2)
    3.192 ^ u_plane_2.u_closer._51399_/Y (sg13g2_xnor2_1)
    ...
    4.957 v u_plane_2.u_closer._56784_/X (sg13g2_and3_2)      room
    ...
   10.812 v u_plane_2.u_closer.due_tick[0]_reg/D             -1.437 ns

Runs 30 to 32 each build one RTL step from synthesis with 6 or 7 threads. Each was started from a
worktree at its commit with the flow of the main line. Run 28's global route was routed in detail
at the same time (below).

Run 30: the room test as a register
-----------------------------------

The room test is loaded from the count of the places' next state (``8717586``, review row CL-16).
The closer is proven equal at its ports and in all 3,413 paired signals, and the plane engine in
18,207. The ``room_count`` assertion compares the register with the present count in every
simulation and fails when the register's limit is spoiled to five. Synthesis gave 156,072 logic
cells and 20,624 flops (run 27: 155,314). The placement read -0.428 ns at 7.518 ns (TNS -10.3 ns, 38
endpoints, run 27 -0.638 ns), and every failing endpoint was again a due tick, now from the due tick
itself::

    0.445 ^ u_plane_2.u_closer.due_tick[11]_reg/Q (sg13g2_sdfrbpq_2)
    0.723 ^ rebuffer85873/X (sg13g2_buf_2)
    0.913 ^ place74062/X (sg13g2_buf_16)       8 loads, 0.169 pF
    1.315 ^ place74058/X (sg13g2_buf_4)
    1.560 ^ place74056/X (sg13g2_buf_2)
    ...                                        search over 48 labels, step
    7.359 ^ u_plane_2.u_closer.due_tick[11]_reg/D      -0.428 ns

Each due tick bit feeds the compare with every label's newest tick and the tick's own arithmetic,
about sixty loads, and the buffer tree took 1.1 ns before the search began. The run was stopped in
its clock tree step once the next step was ready.

Run 31: the handover change and four copies of the due tick
-----------------------------------------------------------

Two steps went in together. The label handover may take a root that is due against the tick of the
hit in lookup, and the due tick may step at such a handover (review row CL-15), which brings
``labels_full`` from 53.6% to 101.6% of the rule. The search compares each quarter of the labels with
its own copy of the due tick (``8e68c8f``). Yosys merged the copies back into one register until
their cells were given ``keep`` (``kept_registers`` in the synthesis settings), and the unit area
script then counts 838 flops in the closer against 778. The copies are proven equal to the due tick
by induction (``tests/equiv/prove_due_copies.sh``, which fails on a spoiled copy).

Synthesis gave 156,198 logic cells and 20,807 flops. The placement missed by more, -0.896 ns (TNS
-145 ns, 233 endpoints), now from the pick to the copies::

    0.366 v u_plane_2.sequence_count[1]_reg/Q          op_valid, slot_free
    ...                                                pick, consume, step
    4.540 ^ place60704/X (sg13g2_buf_2)
    4.739 ^ place60703/X (sg13g2_buf_4)                8 loads
    ...
    7.818 v u_plane_2.u_closer.due_copy[38]_reg/D      -0.896 ns

Each copy had its own load enable, so the step drove 75 enable multiplexers where it had driven 15.
The run was stopped in its clock tree step.

Run 32: one shared next value
-----------------------------

The due tick and its copies now load one next value at every edge, formed once (``36c534f``). The
closer is proven equal to that of run 31 in all 3,486 paired signals, and the copies are proven by
induction again. The unit area script counts 8,758 cells for the closer against 8,969 with the
enables.

Synthesis gave 156,154 logic cells and 20,807 flops. The placement read -0.709 ns (TNS -117 ns, 242
endpoints), still on the due tick's copies, now from the plane engine's ``force_state`` and
``lookup_valid`` through the handover decision and the step. After the tree the repair ended at
-1.019 ns (574 endpoints, plane ``v``'s copies), with hold at +0.050 ns and 1,749 hold buffers, against
run 27's -0.814 ns. The global route (no overflow, 17.78 m of wire) read -5.309 ns before its repair
and -1.732 ns after the setup repair (456 endpoints), and the stage's last report, after hold repair,
was -1.994 ns with hold at -0.221 ns. Of the 200 worst endpoints after the repair, 69 are plane
``v``'s closer from ``lookup_valid``, 54 plane ``x``'s from ``lookup_match[1]``, 33 plane ``u``'s from
``fetch_time[1]`` (the hit in lookup, through the handover's tests) and 32 inside plane ``v``'s
accumulator (``stage_1_from_written`` to ``stage_2_tick_charge``, -1.99 ns). Run 28 read -1.437 ns at
the same point. The stage's antenna and decap steps and its 7.246 ns count were still running when
this record was written.

Run 33: the handover change without the copies
----------------------------------------------

To tell the two steps of run 31 apart, run 33 built the RTL of ``250c79e`` (the room register and the
handover change, no copies) through placement with the flow of ``b04edc5``. Synthesis
gave 155,456 logic cells and 20,627 flops. The placement read -0.885 ns (TNS -23 ns, 49 endpoints)::

    u_plane_0.lookup_valid_reg/Q   u_plane_0.u_closer.due_tick[3]_reg/D   -0.88

================================= ============ ============ ============
Placement at 7.518 ns             Run 30       Run 33       Run 32
================================= ============ ============ ============
room register                     yes          yes          yes
handover change                   no           yes          yes
copies of the due tick            no           no           yes
worst slack                       -0.428 ns    -0.885 ns    -0.709 ns
failing endpoints                 38           49           242
================================= ============ ============ ============

The handover change costs about 0.45 ns on the due tick's step. Its handover now also enables the
step (``step_due``), so the path runs from the lookup stage through the plane engine's decision to
the step, where the pick alone did before. The copies take about 0.18 ns back but spread the miss
over five registers a closer. The main line keeps both changes. The step at a handover must be
taken off that path, for example by judging the lookup hit against the due tick and the next tick
one edge ahead, before the next build.

Function checks
---------------

The sign-off's function checks ran on ``8e68c8f`` (``signoff run signoff/lect.toml --only
lock,design,bench,coverage,mutants -j 2``), with ``labels_full`` still a thirteenth bench run::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  design       13 of 14 items passed, 4 s
            fail bench/runs: 13 runs (at most 12)
    PASS  bench        17 of 17 items passed, 320 s
    PASS  coverage     3 of 3 items passed, 327 s
    OPEN  mutants      1 of 2 items passed, 1988 s
            fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 1 set aside)

The design check takes at most twelve bench runs, so ``labels_full`` moved into the labels run as
its last stream (``99514c7``), where it reads the same 101.6%, and the bench's self-test plants a
wrong record and a short cycle count in it, both of which fail. The check has not been run again on
that commit. The new RTL gives a new draw of mutants: the survivors are 2, 27 and 28 in coincidence,
5 in the burst counter, 7 in the output arbiter, 13 in an accumulator bank, 19 at a clock-gate
enable, 25 in the plane engine's entry age test and 29 in a channel table's hit entry. In the
control draw 96 (an accumulator stage flag never reset) and 106 (``slot_free`` with every operation
counted) survive, 18 of 20. None of the new survivors has been traced yet.

Run 28's detailed route
-----------------------

Run 28's global route (RTL ``e4c4950``, flow ``6c0156c``, -1.437 ns after its repair) was routed in
detail with 8 threads, although its setup was far from the 0.1 ns that detailed routing should wait
for. It is the first detailed route of the second freeze's floorplan, and it was needed to measure
the loss from global to detailed route, the routed hold and the cells within reach of the ECO. The
router's passes went::

    pass        0       1       2       3     4    5    6    7
    violations  34,856  14,175  12,621  279   4    1    1    0

The first pass took about an hour after pin access, passes 1 to 3 about 42 minutes each, on a machine
that also ran runs 30 to 32, and the router held up to 11.3 GB. The route holds 13.39 m of wire.
The first antenna round found 27 nets and 30 pins, put in diodes and routed again (696, then 88,
then 0 violations), and left one net, so a second round followed, after which ``check_antennas``
found no net and no pin over the rule. The stage took 4 hours 56 minutes in all.

The database after the first antenna round (``6_2_antenna_1.odb``, before fill) was extracted and
timed by ``flow/report.tcl`` with ``REPORT_STAGE=routed``::

    period_ns 7.518   setup_wns_ns -2.132   setup_tns_ns -547.434   hold_wns_fast_ns -0.110
    failing endpoints 842, 4,406 cells on their paths
    period_ns 7.246   setup_wns_ns -2.396   setup_tns_ns -884.969
    failing endpoints 1,768, 8,604 cells on their paths (4.38% of 196,416)

``flow/checks/check_eco_margin.py`` passes the 7.246 ns count against 6% (11,784 cells). Setup lost
0.70 ns from the global route's estimate. The worst paths are no longer the closers' but plane
``u``'s horizon (from ``plane_time[25]``, -2.13 ns) and plane ``v``'s channel table (``bank_data`` to
``dirty``, about -1.7 ns). The horizon path ends in a buffer driving 0.514 pF, whose routed net has a
1.07 ns slew and 0.55 ns of wire delay at the flop, and it loses 0.38 ns to clock skew (launch at
3.246 ns, capture at 2.862 ns), with the launch above the own 3.0 ns insertion target::

     3.798 ^ u_plane_0.plane_time[25]_reg/Q (sg13g2_sdfrbpq_2)
     6.007 v u_plane_0._96780_/Y (sg13g2_nand3_1)       0.601 ns slew
     6.459 v wire88864/X (sg13g2_buf_2)
     ...
    11.359 v place57820/X (sg13g2_buf_8)                0.514 pF
    11.913 v u_plane_0.horizon[23]_reg/D                -2.132 ns

Hold misses at the fast corner by 0.110 ns (TNS -0.95 ns). Fill, the finish stage, the GDS and the
full sign-off of this database were still running when this record was written.
