Run 55: second pass on the survivors of the mutant draw
=======================================================

The sign-off's mutant draw on ``main`` at ``cb1f7cb`` catches 22 of 30, with 26 needed, and leaves
the same survivors as run 48: 3, 20 and 30 in coincidence, 6 in the burst counter, 8 in the output
arbiter, 13 in an accumulator bank, 19 at plane ``u``'s clock gate and 25 in plane ``u``'s entry age
test. No RTL file changes in this run. Only the case generator, the cases, the testbench, one unit
test and this record do.

This time we worked on the sign-off's own mutated netlist. Its mutants check leaves the netlist with
every drawn change behind a select (``+signoff_mutant=N``) and the compiled bench beside it, so a new
stream can be run on exactly the drawn change with ``+test=bin_hold +cases=FOLDER``, with the stream
in place of ``bin_hold``. Hand-made copies of the RTL (outside the repository, with the changed
file's assertions dropped) were used for the unit tests and for the RTL runs of the new case.

Mutant 3
--------

In the netlist the drawn change is the carry term into bit 17 of the upper part (time bit 25) of a
one-below test, with the registered probe time on one side and the corner tick register of plane
``x``'s cuts on the other. It is the window compare of a survivor that enters the ring during a
probe's turn. With the mutant a survivor whose upper part lies one below the probe's, with no carry
into bit 17, is not seen as near.

A survivor cannot enter during the turn of an unforced probe within W of it, because its cuts
register holds its plane's horizon at its corner until it enters. It can during a forced probe's
turn, and the interface still counts it as a partner when it belongs to the word that forces or an
earlier one. The new case ``late_partner`` (coincidence run, after ``pending_publish``) builds this
on the ``full_buffer`` pattern (N = 2, W = 32, G = 32, ``CHARGE_MIN`` 100):

* six survivors on the held plane with corners 1 to 6 ticks above a multiple of 256, held by an
  open cluster on the holder plane, so the two oldest are decided by force,
* a partner on the third plane with its corner 3 ticks below the multiple, whose upper part is even,
  and whose track ends with the six, so the timestamp that forces also closes it,
* 12 to 20 single-hit clusters on the partner's plane with newest ticks just below the partner's,
  which fail the charge cut. The closer takes them first, so the partner reaches coincidence
  while the forced probe's turn runs.

Each of the six orders of the three planes is run with 12, 15, 18 and 20 such clusters. Every
survivor and partner must be kept, and ``FORCED`` is read after each forcing word. We swept the
number of dropped clusters on the sign-off's netlist without a mutant and with mutant 3:

=================== ============================================= ===========================================
Dropped clusters    Netlist without a mutant                      Mutant 3
=================== ============================================= ===========================================
10 to 16            pass in every order                           pass (the partner enters before the turn)
18, 20, 22          pass in every order                           **fail** where the partner is on ``x``
24 to 30            forced survivor dropped in every order        not run
=================== ============================================= ===========================================

From 24 clusters on the partner arrives after the forced turn, and the RTL then drops the forced
survivor that the interface keeps. That is the limit of forced decisions described in the
specification ("Coincidence and burst counter"), so the case stays at 20, four below it. A closer
that gets slower by more than about eight cycles per forced round would reach that limit. With the
case as committed, the drawn mutant fails it on the netlist::

    ERROR: bin_hold: missing cluster record 141285e0 00036b01 00500064 00000000 00001568
    ERROR: bin_hold: missing cluster record 141285e0 0003bb01 00500064 00000000 00001568
    ERROR: bin_hold: missing cluster record 145285e0 0005f901 00500064 00000000 00001568
    ERROR: bin_hold: missing cluster record 145285e0 00064901 00500064 00000000 00001568

Mutant 20
---------

The netlist keeps the ring in one register per field and place. The drawn change takes the reset off
the ``safe`` flag of the ninth place, counted from the place that the wrapping entry is written
into. Its D input is the same flag of the place before, which the core reset clears. The
synchronized core reset stays low for at least one ``core_clk`` edge, so the flag is loaded with
zero at that edge. In addition ``safe`` is read only together with ``valid``, and an insertion writes
the whole entry, so the flag of an empty place is never used. A difference needs ``test_mode`` high,
where the raw reset can pulse between two edges, and the functional bench keeps it low. We take this
mutant as equivalent in functional use. The sign-off's proof of it does not finish within its CPU limit.

Mutant 30
---------

The netlist clears bit 6 of ``pending_time`` in every cycle without a publish, as run 48 read it.
The value is right in the publish cycle, once a turn. The burst counter is not idle while its
horizon checks pass and the ``pending_time`` check fails, so a readback waits for the publish and
sees the bin closed. A falling horizon cannot cut in either, because a hit can pull a horizon below
a reach that every plane has passed only while no plane has an open cluster, and ingress then holds
the hit until the block is idle. A stream with a survivor 2 to 60 ticks past a bin end with bit 6
set, held undecided by an open cluster on another plane whose horizon passes the end plus W, and
readbacks of ``BIN_START`` and ``BURST_SUM`` after it, gives the model's replies on the mutant.
The top-level bench therefore cannot tell it from the RTL.

The specification states that ``pending_time`` is published once a turn and lowered at once by an
arriving survivor. A publish never lowers it, so it falls only to the tick of a survivor taken at
that edge. ``tests/unit/coincidence_full_tb.sv`` now checks this at every edge. It passes on the RTL
(24 falls, each matched) and fails on a copy with the mutant::

    FAIL cycle 4: pending_time fell from 4611686018427387903 to 4611686018427387839 with no survivor at that tick taken

Mutant 19
---------

Plane ``u``'s clock runs while the engine is idle. The ports show no difference, because every flop
of the engine has its own enable and ``entry_ready`` still follows the enable register. The plane
unit test already checks the stated property that the gate closes once the engine is idle, and it
fails on a copy with ``GATE`` tied high::

    FAIL clock gate: 100 gated edges in 100 idle cycles

The sign-off's mutants check runs only the top-level bench, which cannot see a gated clock on a
netlist.

Mutants 6, 8, 13 and 25
-----------------------

* Mutant 6 sets bit 48 of the next bin's reach for the two cycles after a close across a 2^40
  carry. A readback needs eight idle cycles, and since ingress holds a hit until the block is idle
  no falling horizon can decide a readback within those cycles. Only the cycle of a close moves.
* Mutant 8 loads the arbiter's output register only while the FIFO can take a word, so the first
  word after a full or closed FIFO is written one core cycle later. The link side still has the
  whole FIFO to send, so ``link_valid`` does not change, and the specification states no write rate
  for the arbiter. A header that waits behind a closed FIFO has not started either way, so
  ``DROPPED_RECORDS`` does not change.
* Mutant 13 raises the read enable of plane ``v``'s upper accumulator bank during writes, so its
  output shows the written data. Writes fall on odd edges and every read on an even edge, and the
  data register that follows the macro is used only at the odd edge after a read, so the written
  data are never used.
* Mutant 25 holds a word whose time is exactly at the root-age limit for one cycle. That needs an
  open root 8,192 ticks old, which happens only while the closer cannot place its records behind a
  held link, where the interface states no throughput.

We found no stated cycle-level property that these break. 6 and 8 were not simulated in this run,
and 13 and 25 rest on the reasoning above.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``python3 model/make_cases.py --check``
     - the cases folder matches the generator
   * - ``make model-test``
     - pass, and the planted wrong expectation fails
   * - ``tb/run.sh tests``
     - 23 of 23 runs pass, ``late_partner`` in the coincidence run included
   * - ``tb/run.sh coincidence +selftest_case=late_partner``
     - fails on the corrupted expected record, as it must
   * - ``tb/run.sh selftest``
     - all 27 planted faults fail with their messages
   * - Coincidence run on a copy with mutant 3 in all three survivor compares
     - fails, 12 forced survivors missing from ``late_partner``
   * - Sign-off netlist, ``late_partner`` in the ``bin_hold`` slot
     - passes without a mutant, fails with mutant 3
   * - Sign-off netlist, the stream for mutant 30 in the ``bin_hold`` slot
     - passes with and without mutant 30
   * - ``tests/unit/run_coincidence.sh``
     - passes on the RTL, fails on the copy with mutant 30
   * - Plane unit test, copy with ``GATE`` tied high
     - fails on the idle gate check

The sign-off's mutants check on the new cases (``signoff run signoff/lect.toml --only mutants --out
build/signoff_mut``, 580 s)::

    OPEN  mutants      1 of 2 items passed, 580 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)

Mutant 3 is now caught by the coincidence run. The main draw stays three below its bar, and the
control draw keeps its survivors 98 and 100.

Not done
--------

* Mutants 6, 8, 13, 19, 20, 25 and 30 still survive the top-level bench. 13 and 20 are equivalent in
  functional use by the reasoning above, 19 and 30 are caught by unit tests that the sign-off does
  not run, and 6, 8 and 25 only move cycles that the documents leave open.
* Mutants 6, 8, 13 and 25 were not simulated. The equivalence of 13 and 20 was not proved.
* ``late_partner`` was run on this RTL only. Its margin to the forced-decision limit rests on the
  present closer rate.
* The gate-level bench was not run apart from the sign-off's mutants check.
