Run 48: tests for the survivors of the integrated RTL
=====================================================

The sign-off's mutant draw on the integrated RTL (``db7b552``) catches 22 of 30, with 26 needed.
The survivors are 3, 20 and 30 in coincidence, 6 in the burst counter, 8 in the output arbiter, 13
in an accumulator bank, 19 at the plane ``u`` clock gate and 25 in plane ``u``'s entry age test.
No RTL file changes in this run. Only the case generator, the cases and the testbench do.

We made each change by hand in a scratch copy of the RTL outside the repository and built the
testbench on it with ``TB_RTL`` and ``TB_BUILD``. The sign-off simulates mutated netlists without
the RTL's assertions, so each copy also drops the assertions of the file it changes.

Mutant 3
--------

The mutant drops the carry term of one bit of the one-above test (``high_next``) inside a
``near_of`` window compare. A pair of corners within W that lies across a multiple of 256 then
fails that compare, but only when the larger of the two upper parts (bits 61:8) has fewer trailing
zeros than the mutated bit. Every straddling pair in the earlier cases lies at a multiple of 2^14 or
more, which hides the mutant for most bits.

The new case ``straddle_pairs`` (coincidence run, after ``full_buffer``) sets N = 2 and W = 16 and
puts one pair for every ordered pair of planes 5 ticks apart across a multiple of 256 whose upper
part is odd, followed by a jump. Each survivor is the probe once, so both the one-above and the
one-below test meet a carry into every upper bit. A last pair 17 ticks apart must be dropped.

The report does not say which of the four compares (one for each survivor input and one for the
head) was drawn. Our scratch copy breaks the test in all four, at bit 5. With it the coincidence
run fails::

    ERROR: straddle_pairs: missing cluster record 14008000 0007d0fd 00c800f0 00000000 00000000

The case decides every pair from the head, because a normal decision starts only once no survivor
within W can still arrive. The sign-off's mutated netlist shows that the drawn change is the carry
term into bit 17 of a one-below test, with the registered probe time as ``a`` and, as ``b``, a
62-bit field of an unreset register that we take to be a survivor input's corner.
``straddle_pairs`` matches on it, which fits a compare that the head does not use. A survivor
input's compare is reached only by a forced decision with a survivor entering during its turn,
which is timing that the interface leaves open (run 39, mutant 2). Mutant 3 stays a survivor, and
``straddle_pairs`` stays in for the head's compare.

Mutant 30
---------

Bit 6 of ``pending_time`` is cleared in every cycle without a publish, so the least pending tick
reads up to 64 ticks low until the next publish, at most 12 cycles later. This is the mutant that
run 39 calls 28, drawn again at a new line.

On the RTL of run 39 a bin whose end lay in those 64 ticks closed at the next publish, later by up
to 12 cycles, and a later hit could then lower a horizon before the close. We swept a stream of
twelve rounds (``BIN_START`` after each), each with a survivor at a bin end with bit 6 set on plane
``u``, a timestamp at the end plus W, 0 to 62 words of a dropped channel and then a hit on plane
``v`` one tick later, which lowers ``v``'s horizon 127 ticks below its time. Before each survivor, 0
to 11 timestamps move its place in the ring's turn. The RTL and the mutant give the model's replies
at every delay, so the mutant moves only the cycle of a close. Timing only, no test.

While we built this copy, a first draft cleared bit 6 at the publish instead, which the report's
wording does not describe. The case ``pending_publish`` (coincidence run, after ``straddle_pairs``)
came from it and stays in: a survivor at a bin end with bit 6 set waits undecided over a readback,
and the timestamp after it can close the bin only on the published least pending tick. The draft
already stops the coincidence run in its existing section with survivors at bin ends. Run alone in
the ``bin_hold`` slot of the bench (``TB_CASES`` pointing at a copy), ``pending_publish`` stops it
too, at its first round, and passes on the RTL::

    ERROR: tp_ready low for 50001 cycles with a word offered, 10 words accepted

Mutant 20
---------

The report says that ``u_coincidence.ring`` is never reset. The sign-off's mutated netlist takes the
reset off one flop only, a single bit of one ring place (``_24175_``, which feeds the next place's
``_24189_``), and the coincidence run passes on it, the reset inside the coincidence case included.
Our scratch copy took the reset off the whole ring, which is a larger change. It fails the existing
coincidence run after the reset inside it::

    ERROR: coincidence after a reset inside it: readback reply 31 is 31000017 00000004, expected 31000017 00000002

We did not find which field of the entry that flop holds, so the drawn mutant has no new test and
stays a survivor. Taking the whole ring's reset away is caught by the existing case.

Mutant 8
--------

The arbiter's output register loads only while the FIFO can take a word, so the first word after a
full or closed FIFO is written one core cycle later. This is run 39's mutant 7 at a new line. The
records, their order and the ``DROPPED_RECORDS`` rule stay the same, because a header that waits in
the arbiter has not begun to enter the FIFO either way. Timing only, no test.

Mutant 6
--------

At a close across a 2^40 carry the reach of the next bin is too large for two cycles. This is run
43's mutant 5 at a new line. ``carry_pair`` killed it there because the RTL's close then depended on
when a later hit lowered a horizon, and its delay of 231 dropped words no longer does. We swept the
delay on this RTL from 0 to 260 words, and on the mutant at 0 to 6, 8, 10, 20 and 231. Both pass at
every delay. ``carry_pair_early`` (delay 0) now passes on the RTL too, so the close no longer
depends on that timing, and two cycles of a late reach only move its cycle. Timing only, no test.

Mutants 13, 19 and 25
---------------------

These are the same changes as in runs 39 and 43, and their reasons stand. Mutant 13 is write-through
data on an accumulator bank's output that is never read. Mutant 19 lets plane ``u``'s clock run
while the engine is idle, which moves port timing by a few cycles only. Mutant 25 holds a word
exactly at the root-age limit for one cycle, which is reached only behind a held link. We ran none
of them.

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
     - 23 of 23 runs pass, ``straddle_pairs`` and ``pending_publish`` included
   * - ``tb/run.sh selftest``
     - all 27 planted faults fail with their messages
   * - Scratch copies of 3 (all four compares), 20 (whole ring), 30 (publish draft)
     - coincidence run fails (3 on ``straddle_pairs``, 20 after the reset inside ``coincidence``,
       30 in ``coincidence`` and, run alone, in ``pending_publish``)
   * - Scratch copies of 6 and 30 (as drawn)
     - pass at every swept delay, as does the RTL

The sign-off's mutants check ran once on the new cases (``signoff run signoff/lect.toml --only
mutants --out build/signoff_mut``, 436 s)::

    OPEN  mutants      1 of 2 items passed, 436 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors are unchanged (3, 6, 8, 13, 19, 20, 25 and 30), and the control draw keeps its
survivors 98 and 100. The main draw stays four below its bar.

Not done
--------

* Mutants 3, 6, 8, 13, 19, 20, 25 and 30 have no test that kills the drawn change, for the reasons
  above. No RTL file was changed.
* The ring flop of mutant 20 was not traced to its field, and no forced-decision stream was tried
  for mutant 3.
* Mutants 8, 13, 19 and 25 were not simulated in this run.
* The gate-level bench was not run with the new cases.
