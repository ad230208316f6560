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
