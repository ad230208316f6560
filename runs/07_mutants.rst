Run 07: mutants
===============

``signoff run signoff/lect.toml --only lock,design,bench,mutants`` on the RTL of the working tree of
about 20:45 (commit ``e465dd6`` with the testbench and cases of ``856d05d``), 680 s. The first mutant
run, at ``e09399b`` before the new tests, caught 15 of 30 and 11 of 20.

::

    fail all: 53.333 % (at least 85), 16 of 30 caught (2 others proved equivalent)
    fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The new tests (merge chains that force relabels, a jump past queued plane FIFO entries, core resets
in the middle of each case, an exact count of cycles from reset release to ``tp_ready``) caught the
relabel mutants on two labels and the reset synchronizer's first stage left without reset. The draw
comes from the RTL text, and the RTL changed between the two runs, so the two sets of 30 are not the
same.

Survivors, each of which needs a better test:

* ``coincidence.sv:159`` ring never reset; ``accumulator.sv:353`` ``stage_2_valid`` never reset. The
  plane clock runs during reset, so the second is cleared from the stage before it at the next edge,
  and no port may ever show it.
* ``accumulator_bank.sv:15`` and ``channel_bank.sv:16`` read enable held during writes (write-through
  data on DOUT).
* ``reset_synchronizer.sv:23`` test mode inverted in the output FIFO's core-reset synchronizer.
* ``output_arbiter.sv:121`` one lost cycle while the FIFO is full, which the link's pace hides.
* ``clock_gate.sv:9`` plane 0's gate enable stuck at 1 (a power mutant: only power shows it).
* ``burst_counter.sv:205``, ``coincidence.sv:117`` and ``plane_engine.sv:243``: single bits of wide
  time arithmetic (bits 8 to 49), which the streams' times do not exercise.
* ``channel_table.sv:438`` and ``:464`` (coverage gap and forced-clear range),
  ``plane_engine.sv:529`` (closer read slot) and ``:941`` (idle settling).
* ``label_table.sv:67`` the whole relabel condition inverted on one label of plane 1, which a copy of
  the mutant on all three planes did catch locally.

The mutant check stays pending with these figures; it runs in CI from this landing on.

After the bench additions
-------------------------

The bench of commit ``6f92652`` adds a forced close on every plane, 64 clusters opened at once on
each plane, coincidence insertions near the window edge for each pair of planes, a long link stall
over the root-age limit and a link reset with the FIFO full part-way through a record.
``signoff run signoff/lect.toml --only mutants -j 4`` (about 20 minutes)::

    19 of 30 caught (bar 26), 13 of 20 in control logic (bar 14)
    coverage 98.07% of lines (2,183 of 2,226), 96.03% of branches (775 of 807)

Each remaining survivor was simulated on its own with patched copies of the RTL. They fall in two
groups, and neither can be caught by a test written from the interface:

* Equivalent at the ports: a ring entry's data without reset behind a valid flag that is reset, the
  two read enables held during writes (write-through data that no flop takes), the link side seeing
  the core reset end two cycles early (long before ``tp_ready`` returns), a rewrite of the same
  newest tick, a flop cleared by the running plane clock during reset, an idle RAM address, and a
  relabel one cycle late whose next lookup is always repeated.
* Cycle timing only: a reach too large for two cycles, three plane clock gates held open, a coverage
  limit 16 ticks lower, extra sweep visits, the closer waiting longer for a free slot, and at most one
  word past the root-age limit. None changes a record, a count or a reply, and catching them would
  mean pinning this revision's exact cycle counts.

The mutant check stays pending with these figures.

Tests at the ports for two more survivors
-----------------------------------------

Two survivors above were caught by new tests at the ports. The mutant draw is unchanged, with the
same place and change for every mutant. ``signoff run signoff/lect.toml --only mutants -j 2`` on the
testbench and cases of the commit that adds them::

    20 of 30 caught (bar 26), 14 of 20 in control logic (bar 14)

* ``reset_synchronizer.sv:23`` (test mode inverted in the output FIFO's core-reset synchronizer) is
  caught by a 0.7 ns core reset pulse placed between two link edges in the ``core_reset`` run. The
  output FIFO must still see the reset through its own synchronizer, drain and reopen, after which
  ``reset_post`` must match exactly. With the mutant, the link shows bad headers and ``tp_ready``
  stays low.
* ``label_table.sv:67`` (relabel condition inverted on label 57 of plane 1) is caught by a new
  section of ``merges``. A hit joins one cluster while its wire still holds an entry of another open
  cluster, one tick older than the gap, and a later hit must still join the older cluster. Four
  rounds with combs of 0, 16, 32 and 48 labels take the older cluster through every label on all
  three planes.

A new ``ring_hold`` case leaves undecided survivors in the coincidence ring at a core reset. It
fails on a copy of the RTL whose whole ring has no reset, but not on the drawn mutant, which takes
the reset from one ring place's payload behind a valid flag that is still reset.

The remaining survivors are the ones listed above. A hierarchical reference from the bench into the
design, tried on a scratch copy, fails the ``design`` check (``bench/inside``), and the bench must
also bind to the flat netlists in gate simulation, so assertions inside the design are not used. The
read enables held during writes, the clock gate held open and the ``busy_hold`` flag stuck on are
only visible inside the design, so the all-module bar of 26 stays out of reach with tests at the
ports.

After the coincidence compares were merged
------------------------------------------

The merged window and horizon compares of the coincidence unit compare the upper bits of stream time
and let a low-byte difference decide within them. The new draw put survivors on single bits of those
compares and of the plane engine's root-age check. A bit of a prefix compare is only reached by two
times whose first difference lies in that bit, and the cases kept times small, so the new stimulus
places times just across 2^22, 2^43 and 2^48. ``signoff run signoff/lect.toml --only
bench,coverage,mutants -j 4`` before (the RTL and cases of ``69e6631``) and after::

    before: fail all: 60 % (at least 85), 18 of 30 caught (2 others proved equivalent, 1 set aside)
    before: fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    after:  fail all: 63.333 % (at least 85), 19 of 30 caught (2 others proved equivalent, 1 set aside)
    after:  pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

========================================== ===================================================== ============
Mutant                                     Stimulus                                              Caught by
========================================== ===================================================== ============
``coincidence.sv:106``, bit 22 of the      survivor just past an odd multiple of 2^22 while the  coincidence
equal term in the survivor horizon test    other plane's horizon lies just below it, all six
                                           plane pairs, with a readback between pairs
``coincidence.sv:105``, bit 22 of the      kept pair at 13 * 2^22 - 1, counted through the       coincidence
greater term of the head's count limit     head once the count limit has passed it
``coincidence.sv:330``, one-above test of  three dropped survivors on u at 2^43 left in the       coincidence
the head stuck true at time bit 43         ring, then a survivor on v 2^43 - 6 ticks later
``plane_engine.sv:260``, bit 48 of the     sixty roots on v at one tick held by the link, the     backpressure
entry age check of plane v                 age limit two ticks below 2^48, and two tracks that
                                           issue hits back to back across it
========================================== ===================================================== ============

The age check of the plane engine is made again for a word that waits in the issue stage, so only a
hit that follows its predecessor without a pause uses the entry check. The two tracks lie on wires
of different banks to leave the sweep its slots, and sixty roots with one newest tick fix the limit
whatever number of records the held link has taken. With the mutant the hits run 34,000 ticks past
the waiting roots, whose corner ticks then come out 2^15 too late.

The coincidence run also gains survivors 2^25 apart that enter the ring during decisions, and
survivors at bin ends read back while they wait undecided. Its simulated time grows from 146 us to
581 us, and the twelve runs take 7.0 s in the sign-off's bench check.

Four new survivors are not reachable from the ports:

* ``coincidence.sv:330`` stuck at 0 breaks the one-below test against an entering survivor. Such a
  survivor comes from a plane whose horizon has already passed the probe's T + W, so it is never
  within W below the probe. Only a forced decision, whose outcome the interface leaves open, could
  show it.
* ``coincidence.sv:740`` clears bit 6 of the held ``pending_time`` in every cycle but the one after a
  publish, which only lowers it. A bin that it holds back closes in that cycle, at most a turn late.
  A copy with the bit cleared at the publish itself fails the coincidence run.
* ``burst_counter.sv:205`` raises the reach loaded at a close, for the two cycles before it is rebuilt
  from the boundary, so the close after it waits at most two checks. The burst case closes bins
  across 2^40 already.
* ``plane_engine.sv:260``, bit 0 of the greater term, also holds a word whose time lies within a
  tick of the age limit. The issue stage checks it again in the next cycle, so the word only waits.

The other survivors are the ones listed above.

After the ingress, closer and horizon compares were merged (``b0a202b``, with the cases above),
``make function`` gave::

    fail all: 60 % (at least 85), 18 of 30 caught (2 others proved equivalent)
    pass control: 15 of 20 caught (1 others proved equivalent)

The draw moved again with the changed text. Among the survivors, ``ingress.sv:55`` (bit 8 of the
greater term in ``time_wraps``) is new and has no stimulus yet. The all-module bar of 26 is still
missed.
