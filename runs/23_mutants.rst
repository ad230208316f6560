Run 23: mutants after the Revision 2 RTL
========================================

``signoff run signoff/lect.toml --only lock,design,bench,coverage,mutants -j 4`` on commit
``010ea8e`` (LABELS 48, label handover, next-bin burst counter, clock-gate enable a cycle ahead).
Bench 122 s, coverage 172 s, mutants 1,166 s::

    PASS  bench        16 of 16 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 172 s
    fail all: 63.333 % (at least 85), 19 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 15 of 20 caught (bar 14)

The draw differs from the one in run 07 because the RTL text changed. We simulated each survivor
with the sign-off's mutated netlist and our own bench, and where the netlist hid the cause, with a
patched copy of the RTL. No bench change has been made yet, so there is no second run, and the
figures above are the only ones measured.

Survivors
---------

Four survivors have a port-visible effect that a test derived from the interface can show. The
other eleven are equivalent at the ports, change only cycle timing for which the interface states
no bound, or act only in a forced coincidence decision.

========================================== ============================================== ==========================================
Mutant                                     Effect                                         Test or reason
========================================== ============================================== ==========================================
22 ``channel_table.sv:463``, plane x:      the clear of a forced close stops after one    planned: forced close on each plane, then
``force_busy`` held for one cycle only     cycle, and the bank flags stay set, so the     plane time run on by more than 512 ticks
                                           sweep never finishes another pass (seen in a   in steps of at most 256, a readback at the
                                           patched copy). Nothing follows the forced      end, records against the model
                                           close in the ``labels`` case long enough to
                                           show it
20 ``channel_table.sv:445``, plane u:      the coverage limit (pass start + 511 - G)      planned: a throughput case inside the
bit 4 of ``coverage_gap`` stuck at 1       is 16 ticks lower for gaps below 16, so a      rule's domain, a long hold at one tick
                                           word that moves time near the limit waits a    and two steps of 250 ticks close together,
                                           sweep pass                                     which must reach 99% of the rule
94 ``plane_engine.sv:659``, plane v:       a new-cluster hit with no free label waits     planned: ``isolated_v``, isolated hits on
handover only in ``FORCE_WAIT``            for the next closer pass before the handover   plane v at one every two cycles; today
                                                                                          only plane u is measured at the plane's
                                                                                          full rate
105 ``plane_engine.sv:662``, plane v:      a new-cluster operation takes the closer's     planned: ``isolated_v`` as above
``slot_free`` false for every operation    read slot, which the handover needs
28 ``coincidence.sv:335``, survivor on u   the safe flag of an entering survivor is set   none yet: the flag only decides whether a
against another plane's horizon one block  while that horizon is still at or below        forced decision is flagged and counted. A
above                                      T + W                                          stream that stops with five survivors on u
                                                                                          and the other horizons held by an open
                                                                                          cluster forces decisions in any timing,
                                                                                          but the model has no forced decisions
2 ``coincidence.sv:335``, one-below test   a survivor entering within W below the probe   none: such a survivor arrives only during
of an entering survivor at time bit 24     across a 256-tick boundary is not counted      a forced decision, whose partners the
                                           as a partner                                   interface leaves to timing
29 ``coincidence.sv:834``, bit 6 of the    ``pending_time`` is lower for one turn, so a   none: timing only, bins and candidates
published pending tick cleared             bin closes up to one ring turn later           are unchanged
5 ``burst_counter.sv:201``, bit 48 of the  the reach loaded at a close is too large for   none: timing only, the check repeats
next reach across a 2^40 carry             the two cycles before it is rebuilt
7 ``output_arbiter.sv:119``, output        the output register loads only while the FIFO  none: timing only, the link still sees
register free only with ``write_ready``    has room, one core cycle later after a full    whole records at its own pace
                                           FIFO or a closed write side
26 ``plane_engine.sv:284``, bit 0 of the   a word at the root-age limit waits one cycle,  none: timing only, and the limit is
entry age check of plane u                 then the issue stage checks it again           reached only while the link is held
30 ``channel_table.sv:309``, plane v:      a swept word that a hit wrote in the same      none: extra sweep visits only
hit entry bit stuck at 1                   word stays marked dirty
19 ``clock_gate.sv:9``, plane u gate held  the clock runs while the engine is idle        none: power only. The phase keeps turning,
open                                                                                      so a word after idle can only be taken a
                                                                                          cycle earlier
13 ``accumulator_bank.sv:15``, read        write-through data on DOUT after a write       equivalent: the data flop is taken every
enable held during writes                                                                 edge and used only in the cycle after a
                                                                                          read, which never follows a write edge
96 ``accumulator.sv:353``, plane u         ``stage_2_valid`` keeps its value into reset   equivalent: the gate enable flop sets
``stage_2_valid`` without reset                                                           during reset, so the plane clock runs and
                                                                                          clears it from stage 1 at the first edge
103 ``channel_table.sv:471``, plane u:     the clear's next word gains bit 4 at the edge  equivalent: that bank stops visiting at
bit 4 of ``force_next`` set at the end     that marks the bank done                       the same edge, and the next forced close
                                                                                          reloads the value
========================================== ============================================== ==========================================

If every planned test and a forced-decision case caught its mutant, the all-module draw would reach
22 of 30, below the bar of 26, and the control draw 17 of 20. The other survivors can only be caught by pinning this revision's exact cycle counts,
which the interface does not state.

The proofs ran with a limit of 20 s of CPU each (``prlimit --cpu=20`` in the proof commands at
``patience = 4``). Their logs for 13, 96 and 103 are empty and the three are listed as survivors.
A larger ``patience`` was not tried.

Not done
--------

The four planned tests are not written, so nothing here has been seen to fail on a mutant yet, and
the mutant check was not run again.
