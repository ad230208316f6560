Run 43: tests for mutants 5, 25 and 29
======================================

Run 39 left eight survivors in the main draw. This run answers three of them: 5 in the burst
counter, 25 in plane ``u``'s entry age test and 29 in plane ``v``'s channel table. The RTL is that
of ``main`` at ``c16ce2c`` (burst counter of ``c8af561``). Only the case generator, the cases, the
testbench and the documents change.

The sign-off's mutants check on ``c16ce2c`` gives the same draw and the same survivors as run 39,
and its report names each one::

    survivor 5 (all): rtl/burst_counter.sv:203: bit 8 of 'end_top + 1'b1' stuck at 1, in the logic
        of u_burst.next_reach (Yosys's $add, pin Y, bit 8 of 22)
    survivor 25 (all): rtl/plane_engine.sv:285: bit 0 of 'a & ~b' stuck at 1 in
        'equal[i + span] && greater[i]', in the logic of u_plane_0.entry_age_ok
    survivor 29 (all): rtl/channel_table.sv:309: u_plane_1.u_channel_table.hit_entry_bit[3] stuck
        at 1 (Yosys's $mux, pin Y, bit 3 of 4)

We made each change by hand in a scratch copy of the RTL, outside the repository, and built the
testbench on it with ``TB_RTL`` and ``TB_BUILD``. The copy for mutant 5 also drops the burst
counter's assertions, because the sign-off simulates the mutated RTL without them, and one of them
compares the reach with the boundary plus W, which is exactly what the mutant changes. The copy for
mutant 29 changes plane ``v`` only.

Mutant 5
--------

At a bin close the reach of the next bin (its end plus W) is loaded from the next-end adder, and is
rebuilt from the new boundary two cycles later. Where the open end has bits 39:18 all ones and the
next end is one width away, the mutant sets bit 48 of that reach. The horizon checks of those two
cycles then fail, so the next bin closes two cycles later than on the RTL. Nothing else changes, so
a test must make those two cycles decide whether a bin is closed at a readback.

A readback waits for eight quiet cycles, so the mutant's two idle cycles alone never answer it
early. A horizon that falls does decide it. The new case ``carry_pair`` (burst run, after
``open_bin``) does this:

* bins of 7,812 ticks start at 2^40 - 16,624, so the second bin ends at 2^40 - 1,000 with bits 39:18
  all ones, and the third ends at 2^40 + 6,812;
* forty single hits on plane ``v`` just below the second end stay open until one timestamp at the
  third end plus W plus 10, which makes both ends closable at once;
* 225 words of channel 1600 (dropped) follow, then a hit on plane ``u`` one tick after the
  timestamp, which lowers ``u``'s horizon to 127 ticks below its time and so below the third end
  plus W, then a ``BIN_START`` readback, a flush and another readback.

The model closes both bins at the timestamp, so the first readback after it gives the third bin's
start (``0x00001A9C``). Plane ``v``'s horizon rises last, while the closer sends its forty records,
and the two closes follow it four cycles apart. The dropped words set how long after the timestamp
the hit on ``u`` is taken. We swept their number on the RTL and, near the edge, on the mutant:

==================================== ============================ ==============================
Dropped words                        RTL                          Mutant 5
==================================== ============================ ==============================
0, 50, 100, 150, 200, 202 to 222     fails, reply ``0xFFFFFC18``  not run
220 to 223                           fails, reply ``0xFFFFFC18``  fails, reply ``0xFFFFFC18``
224 to 226                           passes                       **fails**, reply ``0xFFFFFC18``
227 to 232                           passes                       passes
234 to 250, 300, 350, 400            passes                       not run
==================================== ============================ ==============================

The case uses 225, one word from either edge of that window. With the mutant the burst run fails::

    ERROR: carry_pair: readback reply 1 is 31000018 fffffc18, expected 31000018 00001a9c

The margin is one word on each side, so any change of the RTL's timing between the timestamp and the
two closes can move the window. If ``carry_pair`` then fails on the RTL, its delay must be swept
again as above before the mutant check is run, since a failing sign-off run voids it.

A miss found on the RTL
~~~~~~~~~~~~~~~~~~~~~~~

The rows up to 223 are a miss of the RTL, which is kept as the case ``carry_pair_early`` (the same
stream with no dropped words). A scratch copy of the burst counter printed its horizons::

    DBG 12540 horizons 1099511626736 1099511626609 1099511626736 reach 1099511626792
    DBG 12600 horizons 1099511634614 1099511626609 1099511634614 reach 1099511626792
    DBG 12679 horizons 1099511634488 1099511626610 1099511634615 reach 1099511626792
    DBG 12827 horizons 1099511634488 1099511634614 1099511634615 reach 1099511626792
    DBG 12830 close open_end 1099511626776 reach 1099511626792

Planes ``u`` and ``x`` reach the timestamp at cycle 12600, while ``v`` still holds its due roots.
The hit on ``u`` opens its cluster at 12679 and lowers ``u``'s horizon to 1,099,511,634,488, below
the third bin's reach (1,099,511,634,604). When ``v`` rises at 12827, only the second bin closes,
and the readback gives its successor's start, ``0xFFFFFC18``. The interface closes a bin once every
horizon has reached its end plus W and says that bins depend on the stream alone, so the third bin
should have closed. The RTL compares each plane's horizon as it stands when it is checked, and the
planes then stand at different words of the stream. ``carry_pair_early`` is a further bench run that
``tb/run.sh all`` runs after the twelve sign-off runs as a listed miss. It is not in
``design.json``.

Mutant 29
---------

With the mutant, plane ``v``'s even-bank word at the address of the last hit write never loses its
dirty bit, so the sweep reads it in every pass instead of stepping over it. The read changes no
entry and writes nothing. It needs a slot that no hit uses, where a step needs none, and its data
must land before the pass can end. While hits leave the even bank free slots, that costs the pass at
most the two cycles of the landing, when the word is the last of its bank.

The only port figure that a pass end moves is the cycle at which a word past the coverage limit is
taken, which the throughput rule judges to 1% of a measured stream. We ran three plane ``v`` streams
on the RTL and on the mutant:

====================================================== ============== ==============
Stream on plane ``v``                                  RTL            Mutant 29
====================================================== ============== ==============
``time_steps`` pattern, two steps of 250               1,590 cycles   1,590 cycles
the same with a second step of 254 (waits for a pass)  1,724 cycles   1,724 cycles
1,200 odd-bank hits, half at one word address          2,618 cycles   2,618 cycles
====================================================== ============== ==============

The third stream starts with one hit in the even-bank word at that address, chosen so that the
mutant keeps it dirty while the odd-bank hits go on. Every cycle count is the same. A coverage wait
costs the RTL a whole pass (about 65 cycles or more), against one more read for the mutant. Only a
stream that starves the even bank makes that read costly, and such a stream already holds the RTL
below the rule (``one_bank`` below). We found no stream inside the rule's domain in which the rule's
1% tells them apart while the RTL meets it. No test was added, and 29 stays a survivor.

Mutant 25
---------

A word whose time equals the root-age limit, or is one below it with the same upper bits, is held at
the issue stage's entry for one cycle, and the issue stage's own check lets it go at the next. The
limit is 8,192 ticks past the oldest root that is open or not yet sent. A step above 256 ticks is a
jump and waits anyway, so the limit binds only when a root stays unsent while time advances by
almost 8,192 ticks in steps of at most 256. With the link keeping up, the closer sends due roots
long before that, so only a held link reaches it, and the interface states no cycle of acceptance
for that. We found no port value that one cycle there can change and ran no simulation of it. 25
stays a survivor.

Sweep rate
----------

While we looked at mutant 29 the plain RTL missed the throughput rule in two streams inside its
domain. Both are kept as cases and further bench runs with their figures:

* ``one_bank``: 2,000 isolated hits on plane ``u``, each on wire 1 of an even-bank word, 20 hits
  every 19 ticks at one hit every two cycles (0.96 ticks a word). Every hit reads and writes the
  even bank, so its sweep gets no free slot until the coverage limit stops the hits. The RTL gives
  **87.7%** of the rule (4,562 cycles against 4,002 allowed), with ``tp_ready`` low for up to 211
  cycles. In a scratch run the same pattern spread over the wires of both banks gave 100.4%. The
  specification's sizing of the sweep assumes about three free slots in eight cycles on each bank,
  which holds only while the hits spread over both banks.
* ``double_step``: the ``time_steps`` stream with two steps of 256 ticks in place of 250. The second
  step lands 512 ticks past the held tick, beyond the coverage limit of 503, and waits 135 cycles
  for a pass that starts after the first step. The RTL gives **93.2%**. ``time_steps`` passes only
  because its steps sum to 500.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make model-test``, ``make cases-check``
     - pass (the planted wrong expectation and changed case fail)
   * - ``make unit-tests``
     - pass (every planted fault fails)
   * - ``tb/run.sh all``
     - 16 runs in 10.9 s: the twelve sign-off runs and ``bin_hold`` pass (burst 0.5 s), figures as
       before; ``one_bank`` (87.7%), ``double_step`` (93.2%) and ``carry_pair_early`` fail as listed
       misses
   * - ``make bench-selftest``
     - all 20 planted faults fail, the new corrupted ``carry_pair`` record included
   * - Scratch RTL with mutant 5
     - burst run fails on ``carry_pair``; passes without it
   * - Scratch RTL with mutant 29
     - the three streams above give the RTL's cycle counts

Function checks
---------------

The sign-off's function checks ran once on ``ce48eaa``, which holds the new cases and the bench
entries (the later commits change documents only)::

    signoff run signoff/lect.toml --only lock,design,bench,coverage,mutants -j 4

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 120 s
    OPEN  mutants      1 of 2 items passed, 926 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)

Its report gives ``control pass 90 % (at least 70), 18 of 20 caught (1 others proved
equivalent)``, and mutant 5 fails the burst run on the mutated netlist with the same readback error
as on the scratch RTL. The draw is the one of runs 34 and 39, since no RTL changed.

================== ============= ============= ==============
Figure             Run 39        Run 43        Bar
================== ============= ============= ==============
all modules        22 of 30      23 of 30      26
control logic      18 of 20      18 of 20      14
line coverage      98.872%       98.872%       90%
branch coverage    97.580%       97.580%       90%
================== ============= ============= ==============

The survivors are now 2, 7, 13, 19, 25, 28 and 29 in the main draw and 98 and 108 in the control
draw.

Not done
--------

* Mutants 25 and 29 have no new test, for the reasons above, and the main draw stays three below its
  bar.
* ``carry_pair_early``, ``one_bank`` and ``double_step`` fail on the RTL and stay in as listed
  misses. No RTL change was made.
* The gate-level bench (``gatesim``) was not run with the new cases. ``carry_pair`` depends on the
  cycle of two closes and has not been run on a netlist.
