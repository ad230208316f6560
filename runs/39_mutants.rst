Run 39: tests for the nine survivors of ``ce9bdbd``
===================================================

Runs 29 and 34 left nine survivors in the main draw: 2, 27 and 28 in coincidence, 5 in the burst
counter, 7 in the output arbiter, 13 in an accumulator bank, 19 at the plane ``u`` clock-gate
enable, 25 in the plane engine's entry age test and 29 in a channel table's hit entry bit. The RTL
files are the same on this branch as on ``ce9bdbd``. This branch changes only the model, the case
generator, the cases, the testbench and the documents.

We traced every survivor on the sign-off's mutated netlist of the run 34 function check, built
with this branch's bench. A scratch copy of the bench printed a running hash of the ``tp_ready``
handshakes (every 1,000 core cycles) and of the link transfers with their data (every 1,000 link
cycles), and the twelve sign-off runs were compared with and without each mutant. Mutant 27 was
also rebuilt by hand in a scratch copy of ``coincidence.sv`` to read its ring at the deadlock.

Full survivor buffers
---------------------

The interface says that a plane whose buffer of four survivors is full has its oldest survivor
decided on the survivors known at that moment, counted in ``FORCED`` and flagged. The model had no
such decision, so no case could fill a buffer. The model now takes it from the specification:

* the buffer holds the first four undecided survivors of a plane in the order that their clusters
  closed, and the closer takes due roots in the order of their newest hits;
* while more wait, the oldest survivor in the buffer is decided against the survivors of the other
  planes that closed before, counted and, when kept, flagged;
* a stream is refused (``AmbiguousStream``) when the oldest is not unique, when a partner within W
  closed at the same word, or when the word after the filling word is not a register access.

The last rule follows the RTL, in which the survivor that waits for a place holds its cuts, so a
readback waits for the forced decisions. Four unit tests cover a forced and kept pair with its
readback, a forced survivor whose only partner is still open, and the two refusals. The random
comparison with the plain labelling now runs the model with unbounded buffers, since that stream
fills them. Every earlier case is unchanged (``make cases-check``).

The new case ``full_buffer`` follows the coincidence case in the coincidence run. For each ordered
pair of planes, six tracks on the held plane have corners 10 to 5 ticks below a multiple of 256
and stay open until a hit on the holding plane at the multiple plus 127 is in. That open cluster
holds the holder's horizon at the multiple, within W = 32 of every corner and in the next block of
256 ticks. A timestamp then closes the six, two are forced, each with the third plane's survivor at
the multiple minus 12 as its partner, and a ``FORCED`` readback follows. The case holds 351 words,
42 cluster records (12 with the forced flag) and 12 replies.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the ports
     - Test or reason
   * - 27
     - The horizon relation of a plane ``u`` survivor against plane ``x``'s horizon reads "greater" where the horizon lies in the next 256 ticks, so the survivor enters marked safe. Safe undecided entries block the forced decision, and the block deadlocks with a full buffer.
     - **Caught** by ``full_buffer``: with ``x`` holding ``u``'s survivors, the first ``FORCED`` readback never comes (``tp_ready low for 50001 cycles``).
   * - 2
     - The one-below test against the probe across a 2^25 boundary, for a survivor that enters while a decision runs. A normal decision waits until no such survivor can arrive, so only a forced decision can meet it.
     - No test. The survivor must enter the ring during a forced decision's turn, and whether it counts is cycle timing that the interface leaves open; the model refuses such streams.
   * - 28
     - Bit 6 of ``pending_time`` is cleared in every cycle without a publish, so it reads up to 64 ticks low, and a bin whose end lies in between closes at the next publish, up to 12 cycles on.
     - Timing only. The coincidence run ends 69 cycles later (79,694 against 79,625); bins, candidates and replies match.
   * - 19
     - The plane ``u`` clock runs while the engine is idle, so the engine's two-cycle phase keeps turning and a word after idle can start a cycle earlier or later.
     - Port timing differs in 9 of 12 runs (burst 15,569 cycles against 15,524, coincidence 79,609 against 79,625), but records, replies and every throughput figure are equal. The interface states no cycle of acceptance, so no test.
   * - 7
     - The output register loads only while the FIFO can take a word, so the first word after a full or closed FIFO is written one core cycle later.
     - Link timing differs in the link_reset run from core cycle 21,000, by one cycle (23,070 against 23,069 cycles). The link sees the same whole records.
   * - 29
     - The word of the last hit write stays dirty, so the sweep reads it once more in every pass.
     - Identical port traces in all 12 runs, including ``time_steps`` at the coverage limit. No case was written that makes one more read a pass move a coverage limit.
   * - 25
     - A word exactly at the root-age limit waits one cycle. The limit is reached only while records wait behind a held link.
     - Identical port traces in all 12 runs.
   * - 5
     - The reach loaded at the close across a 2^40 carry is too large for two cycles.
     - Identical port traces in all 12 runs. Whether any run closes a bin across a 2^40 carry was not checked.
   * - 13
     - Write-through data on an accumulator bank's output after a write, which is never used.
     - Identical port traces in all 12 runs; argued equivalent in run 23.

A miss found on the RTL
-----------------------

A draft of ``full_buffer`` put the end of bin 17 (140,616) 72 ticks above the multiple 140,544 in
its section with ``v`` held by ``x``. The block stopped at the first ``FORCED`` readback. A scratch copy of the
RTL printed the burst counter and the ring at the deadlock::

    DBG burst state 3 open_start 132804 open_end 140616 boundary 140616 reach 140648 passed 111
        checks 3 pending_passes 0 probing 0 seq 0 cand 0 idle 0
    DBG coincidence cycle 120000 phase 0 pending_time 140532 run_least 140532 occupied 12 waiting 0
        live 1 4 0 undec 1 4 0 ready 0 0 0 room 101 ... horizon 140677 140677 140544 limit 141640

The holder's hit at 140,671 was on its way while the burst counter checked plane ``x``, whose
horizon was then the hit's tick and passed the bin end plus W. Once the hit opened its cluster, the
horizon fell to 140,544, but the counter keeps a pass until the bin closes. With every plane passed,
the counter is not idle while the partner at 140,532 and the held survivors at 140,536 to 140,539
stay pending below the end, and they wait for plane ``x``'s horizon, which needs the words behind
the readback. The interface's horizon for ``x`` at that point is 140,544, so the bin need not close and the readback must be
answered ("The wait needs no further input, so it cannot deadlock").

The case ``bin_hold`` keeps one section at that base, with ``u`` held by ``v`` (61 words). It stops
the same way on the RTL, at the first readback with 59 words taken. Its bench run ``bin_hold`` is run by
``tb/run.sh all`` after the twelve sign-off runs as a listed miss. It is not in ``design.json``,
because a failing run there would void the mutant check.
The ``full_buffer`` sections keep every bin end at least 400 ticks away. The fix needs an RTL change
in the burst counter or in ingress's idle test and has not been made.

Note added later: the fix was made in the burst counter (``9873e9e``), whose horizon checks now
replace each plane's pass, and ``bin_hold`` passes since (design review row CL-18). The figures below
are those of this run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``model/test_model.py``
     - 20 tests pass; ``--selftest-bad`` fails as planted
   * - ``make cases-check``, ``make docs-check``
     - pass
   * - ``tb/run.sh all``
     - 12 of 12 sign-off runs pass in 16 s, coincidence 3.4 s (2.9 s before); ``bin_hold`` fails (listed miss); figures as before (workload 99.6%, isolated 101.6% and 100.0%, ``labels_full`` 101.6%, ``time_steps`` 101.0%)
   * - ``tb/run.sh selftest``
     - every planted fault fails, with the new corrupted ``full_buffer`` record
   * - Mutated netlist, coincidence run
     - passes with no mutant, 2 and 28; fails with 27

Function checks
---------------

The sign-off's function checks ran on this branch with the new cases::

    signoff run signoff/lect.toml --only lock,design,bench,coverage,mutants -j 3

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 201 s
    OPEN  mutants      1 of 2 items passed, 1290 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)

and from its report, ``control pass 90 % (at least 70), 18 of 20 caught (1 others proved
equivalent)``. The draw is the one of run 34, since no RTL changed. Mutant 27 is caught by the
coincidence run, and the other eight survivors remain, with 98 and 108 in the control draw.

================== ============= ============= ==============
Draw               Run 34        Run 39        Bar
================== ============= ============= ==============
all modules        21 of 30      22 of 30      26
control logic      18 of 20      18 of 20      14
================== ============= ============= ==============

Seven of the eight survivors change no port value in any run, or only the cycle at which a word is
taken or sent, and the interface states no such cycle. Mutant 2 needs a survivor that enters during
a forced decision, whose outcome the interface leaves to timing. The all-module bar of 26 is
therefore out of reach of tests written from the interface on this draw.

Not done
--------

* Mutants 2, 5, 7, 13, 19, 25, 28 and 29 have no new test, for the reasons in the table.
* ``bin_hold`` fails on the RTL and stays in as a listed miss. No RTL change was made.
* The gate-level bench (``gatesim``) was not run with the new cases.
