Specification
=============

The block finds low-energy charge clusters in the trigger primitives of a liquid-argon TPC and counts
them for a supernova-burst trigger. It sits in a data-selection ASIC, one of about 250 on a detector
module, and each chip reads one readout unit of 1,536 wires in three planes of 512 wires (the
induction planes ``u`` and ``v`` and the collection plane ``x``). Primitives come from the hit finder
on the west edge. Cluster records, burst candidates and readback replies go to the DAQ link on the
east edge. The block is one flat partition ``lect_top`` in IHP SG13G2 with 14 SRAM macros, closed at
133 MHz and brought to 138 MHz by timing ECO. The plan sized it at about 32,000 standard cells, and
the first full-size synthesis gave about 149,000 (see "Size as built"). The clustering follows
"FPGA Co-processor for the ALICE High Level Trigger", sections "The Cluster Finder Algorithm" and
"Algorithm adaptions for VHDL". We keep its corner-relative moments, its closing rule and its noise
cuts, and replace its pad-by-pad list walk with streaming connected-component labelling over wire and
tick. What is seen at the ports is specified in the interface document and is not repeated here.

Data flow and units
-------------------

::

   tp_* -> ingress -> plane FIFO (x3) -> plane_engine (x3) -> cluster_cuts (x3) -> coincidence
              |                                                                         |
              +-- readback ----+      +---------------- kept survivors -----------------+---+
                               v      v                                                     v
   link_* <- output_fifo <- output_arbiter <-------------- candidates --------------- burst_counter

Words flow west to east. Ingress takes one word a cycle and hands hits to the FIFO of their plane.
Each plane engine labels its hits, keeps a charge record per open cluster and closes a cluster once no
later hit can join it. Closed clusters pass the cuts, coincidence keeps the ones seen on enough planes
and the burst counter bins those in stream time. The output arbiter frames records, candidates and
readback replies into the output FIFO, which crosses to ``link_clk``.

* ``ingress`` registers ``tp_valid`` and ``tp_data`` without logic in front and holds a two-entry skid
  buffer behind them. It decodes the kind, drops channels 1536 to 2047, extends start ticks to the
  62-bit stream time and pushes hits into their plane FIFO and timestamps into all three, in stream
  order. It holds the configuration registers and counters. Configuration writes and readback
  requests wait as described under ``ingress`` below.
* The plane FIFOs (``plane_fifo``, 8 entries each, in flops) store 41-bit entries: the kind flag,
  bits 14:0 of the time, the wire and the charge. The head entry is handed on with its full 62-bit
  time, rebuilt as the latest time not above the stream time S that has those 15 bits. Ingress holds
  a hit or timestamp that would put S 2^15 ticks or more ahead of the head of any non-empty plane
  FIFO, so the rebuilt time is exact.
* ``plane_engine`` (one per plane) contains ``channel_table``, ``label_table``, ``accumulator``,
  ``closer`` and the plane's clock gate. A new hit enters every two cycles, and a hit that merges
  clusters takes two more cycles for each merge.
* ``channel_table`` keeps, for each wire, the label of its open cluster and the start tick of its
  newest hit in 16 bits (label in 15:9, tick mod 512 in 8:0). Two ``RM_IHPSG13_1P_64x64`` macros hold
  the even and odd words, four wires a word, so the words for wires w-1, w and w+1 are read in one
  cycle. Writes use the bit mask to change one 16-bit entry. An empty entry carries label 127, which
  is never given out, so ``LABELS`` of 128 gives 127 usable labels.
* ``label_table`` is the flop root table. For each label it holds the root, a used, a live and a root
  flag and the 15-bit start tick of the root's newest hit. A merge relabels every entry whose root is
  the loser, and a registered search finds the lowest free label.
* ``accumulator`` keeps a 96-bit record per root in two ``RM_IHPSG13_1P_256x48`` macros side by side,
  addressed by the root label. Addresses at and above ``LABELS`` are unused, since 256x48 is the
  smallest macro of that width in the kit.
* ``closer`` closes due roots in the order of their newest ticks, each either in an accumulator
  read slot that no hit uses or by handing its label to a new cluster. It rebuilds the
  record's 62-bit corner tick, frees the root's other labels and publishes the bound for the horizon.
* ``cluster_cuts`` passes a closed cluster that is not oversized and whose charge, hit count, wire span
  and tick span lie within the programmed windows.
* ``coincidence`` keeps up to 4 survivors per plane in a 12-place ring and keeps a survivor once
  enough planes have a survivor within the window, as the interface states. With N of 1 or less a
  survivor passes straight through to the arbiter.
* ``burst_counter`` counts kept survivors in bins of stream time, in a ring of 256 bins held in one
  ``RM_IHPSG13_1P_256x16``, and emits a candidate when the running sum rises through the threshold.
  Counts for the bin after the open one are held in a single next-bin counter.
* ``output_arbiter`` and ``output_fifo`` frame and carry the output records, the FIFO on one
  ``RM_IHPSG13_2P_256x32`` with port A on ``core_clk`` and port B on ``link_clk``.

The 14 macros are 6 channel-table, 6 accumulator, 1 burst ring and 1 output FIFO. Each macro, clock
gate and synchronizer stands behind a wrapper module (``channel_bank``, ``accumulator_bank``,
``ring_ram``, ``fifo_ram``, ``clock_gate``, ``reset_synchronizer``, ``synchronizer``). The macros' BIST
ports are tied off and ``A_DLY`` and ``B_DLY`` are tied to 1.

Plane time and long gaps
~~~~~~~~~~~~~~~~~~~~~~~~

Each engine keeps L, the time of the last word it has issued (a hit read from the channel table or
a timestamp applied). The plane time P is defined under ``plane_engine`` below. The label table and
the channel table store short ticks (15 and 9 bits), so the engine bounds how far L can move at once
and how old an open root can get. The rules are:

* The tick gap G is 8 bits, so G is at most 255.
* When the word in the engine's issue register lies more than 256 ticks past L, the engine holds it.
  P then stays at the word's time, so every open root becomes due and is closed with L as the
  reference. Once every label is free and every closed record on its way has reached the closer's
  head with its corner tick, the engine clears its channel table as after reset (64 cycles, both
  banks) and only then applies the word. Since G is at most 255, every one of those roots
  is already due at the new time, so the jump changes no record.
* The closer publishes a root bound, the newest time of the oldest open root or record on its way to
  the closer's head, once per scan pass. The engine issues no word whose time lies more than 8,192
  ticks past that bound, so L - newest stays within 8,192 ticks for every open root and for every
  record whose corner is still to be rebuilt.
* A root is due when (P - newest) mod 32,768, read as a signed 15-bit number, exceeds G, with P taken
  at the start of the closer's scan pass. When bits 61:12 of P lie two or more above those of L,
  which happens once P runs more than 4,096 ticks past L and always from 8,192, every root is due
  instead. Otherwise P - L is below 8,192, so P - newest stays below 16,384 and the 15-bit difference
  does not wrap.
* The closer rebuilds the newest time as L - ((L - newest) mod 32,768) and the corner tick T as that
  time minus the record's tick span. This is exact because a cluster that leaves the block spans at
  most 127 ticks.

The jump stalls the plane for at least the 64-cycle clear. The throughput rule of the interface does
not count this stall, so a workload that measures throughput must keep each plane's gaps at or below
256 ticks.

Channel table and sweep
~~~~~~~~~~~~~~~~~~~~~~~

Word k holds wires 4k to 4k + 3 and lies in bank k mod 2 at address k / 2. A hit on wire w joins the
cluster of a neighbour entry (wires w-1, w, w+1) when the entry's label is live and (t - tick) mod
512 is at most G. Empty entries carry label 127, which is never live.

The 9-bit tick aliases after 512 ticks, so an entry must be cleared before it can be mistaken for a
live one. Each bank runs its own background sweep over its 64 words, in the slots that hits leave free
on that bank: a read edge whose hit reads only the other bank, a write edge whose hit writes the other
bank, and every edge without hit work. The sweep works as follows:

* Every word has a dirty bit, set by each hit write to it. A clean word holds only empty entries and
  is stepped over without a read.
* A dirty word is read with L as the reference. In the next cycle every entry whose age (L - tick) mod
  512 exceeds G, or whose label is no longer live, is marked stale.
* If any entry is stale, the word is queued (two places per bank) and written back with those entries
  empty in a later free slot of its bank. A hit write to a queued word takes its own entry out of the
  write mask, so the write-back never clears a new entry and the word needs no second visit.
* The dirty bit is cleared when a visit leaves the word with only empty entries.
* A hit that reads its own word, while that word is dirty and not yet visited in the bank's pass,
  is also the word's visit. Its data is checked as above, and the write-back goes out with the
  hit's own write to the same word three cycles later, with the hit's entry taken from the hit.
  Each bank keeps a visited bit per word for the pass, and the pass steps over visited words. A
  bank that hits read and write in every slot is swept by these visits alone.
* When no word from the pointer to the end of its group of eight is dirty and not yet visited, the
  pass steps over the group in one cycle.

A pass ends when both banks have stepped over every word and their write-backs have landed. It keeps
its reference R and the largest G seen during the pass. R is the time of the oldest hit that has been
read but has not yet written its entry when the pass begins, or L when there is none. A hit writes
its entry five edges after its read, and later while it waits in lookup, so its write can land behind
the pointer of a pass that began after the read. With L as the reference such an entry could be up
to 256 ticks older than R and stay unvisited. Every entry that the pass leaves is at most the gap
older than R, and every entry written after the pass begins is at least as new as R. The coverage
limit is therefore R + 511 minus the largest gap of the last completed pass. The engine issues no hit
and applies no timestamp whose time exceeds the coverage limit, so no entry's age reaches 512 when it
is read. The assertion ``entry_age_covered`` of the plane engine checks this on every entry that a
hit takes into lookup, against the full time of the write that stored it.

A pass that began with the same reference as the pass before it cannot raise the coverage. Such a
pass starts again from the present reference as soon as it moves, so a step after a held time waits
for one pass instead of the rest of that pass and another. The pass that follows a clear is never
started again, because its reference is the plane time, which lies ahead of L until the held word
is applied.

A ``TICK_GAP`` write waits at ingress for ``sweep_done`` from every engine, which is set after two
passes have completed since ``sweep_request`` rose. One of those passes began after the request, so
every entry of a closed cluster has been cleared with the old gap before a larger gap could revive it.

Because the one register drove a buffer tree across the die, each engine tests the gap against its
own copy of ``TICK_GAP`` (``tick_gap_local``), which it loads at every edge of the ungated core clock.
Only ingress uses the register itself. The copy follows a write one edge late, and this is not seen
at the ports:

* Let the write land at edge E. The next word is popped at E + 1 at the earliest, the edge that also
  loads the new stream time and the plane FIFO's output register. The engine takes
  the word into its issue register at E + 2 and applies it at E + 3 at the earliest. The copy holds
  the new gap from E + 1, so every word after the write, and every plane time that such a word sets,
  meets the new gap.
* From E to E + 1 no input of the engine changes except ``sweep_request``, which only clears
  ``sweep_done``. The block has drained with the old gap, and no word is in the engine. The closer's
  step of D and its pass test for a due oldest root, the sweep's stale test and the idle test see the
  old gap for one more cycle, at the same P and L. That cycle behaves like one more cycle before the
  write. It can close or clear only what the old gap allows at that P, and the interface already
  counts every cluster more than the old G below S as closed. With a smaller new gap, the closer and
  the sweep start on the newly due roots and stale entries one cycle later at the same plane time.
* The sweep takes its stale test and the largest gap of the pass from the same copy, so the coverage
  limit matches the gap that each visit used.
* The tests on a hit in fetch or lookup (the neighbour age tests and the closer's due tests against
  the hit's own tick) concern only words after the write.
* The idle test compares the copy with the gap of the last pass start, so a write that changes G
  lowers ``idle`` at E + 2 instead of E + 1. Ingress waits for eight quiet cycles after the write
  before it applies another register word, so the later fall is covered.
* The hit hold at ingress must see the new gap in the cycle after the write, since a hit can pop in
  that cycle, so it reads the register.

The ``gap_copy_current`` assertion of the plane engine checks that the copy equals the register at
every edge at which the engine applies a word.

After a core reset, and after a jump, each engine writes every word of both banks empty in 64 cycles
before it takes a hit, and the coverage restarts from the time of the clear with a gap of zero. After
a reset ``tables_ready`` stays low until the three engines are done.

Labels
~~~~~~

A hit looks up the labels of its up to three neighbour entries and their roots. With no matching entry
it starts a new cluster. With one root it joins it. With several roots, the root of the first
matching neighbour in wire order (w-1, w, w+1) wins and the others merge into it, one merge at a time.
A merged cluster keeps every label it has been given until it closes, because its channel entries
still carry them, so the number of open clusters that ``LABELS`` allows is lower when clusters have
merged.

A new cluster takes the lowest free label, which a registered search finds in groups of eight labels
and then over the groups. Label 127 is never given out. With no free label it takes the label of the
oldest due root, which the closer offers (see "Label handover" below). With neither, the hit waits in
lookup. Only when a whole scan pass that began after the hit stopped finds no due root, and no pick
or handover took place during that pass, does the engine force-close the oldest root and mark it
truncated. That root's labels stop being live at once, but stay in use until the sweep has cleared its
channel entries over its wire span (the word addresses from its corner wire to its end wire in both
banks, or the whole table if it is oversized). The labels are then freed and the hit goes on. No
handover is made from the forced pick until the freed labels are back.

Label handover
~~~~~~~~~~~~~~

A plane may open a cluster every two cycles, so once the labels are full the closer must close one
root for every new cluster. A new cluster needs no accumulator read, so its read slot carries the
record read of the root whose label it takes. The handover of hit A, decided at edge 4 of the pipeline
table below, runs as follows:

* Edge 4. A is in lookup with no matching neighbour and no free label, and the closer offers a due
  root R at its due tick with room in its output queue. A's decision takes label R, and the closer marks R as
  taken, so that neither a pick nor a second handover can use it.
* Edge 5. The root table allocates R to A's new cluster (root, used and live set, newest = A's tick)
  and, at the same edge, releases every other label whose root is R. The allocation takes precedence
  for R itself. A's channel entry is written with label R.
* Edge 6. A's accumulator slot is a new-cluster operation without a read. The closer reads R's old
  record at address R in this slot, forwarded from the working or written record if its last write is
  still pending, exactly as for a pick.
* Edge 11. A's new record is written at address R, after the read.

R may be handed over when it is due against the plane time, as for a pick, or when its newest tick
lies more than G below A's own tick and no join or merge was still on its way to the root table when
the offer was read. The second test matters once every label is held. With two clusters a tick and a
gap G of ``LABELS`` / 2 - 1, the root that A takes is made due by A's own tick. The plane time reaches
A's tick only once A's predecessor is decided, and the offer three edges later, so against the plane
time alone A would wait two read slots at every tick. No earlier hit can still add to R, since every
join has reached the table that the offer was read from, and A and every later word lie more than G
after R's newest tick.

The record of R then takes the same way as a picked one: it reaches the closer's output queue at edge
9, gets its corner tick from its newest tick as for any close, and leaves with the same fields and
flags (truncated is clear). Only its timing differs: it is closed five edges after the decision instead
of in a slot left free by the hits, and the cluster that took its label exists before R's record has
left.

R's old channel entries still carry label R, which is live again for A's cluster, and its released
labels can be given out at the next free-label search. None of these entries can join a new cluster.
R was due against a plane time P0 that is never later than A or any later hit, so R's newest time, and
every entry tick of R, lies more than G before each of them. The coverage limit of the sweep keeps
every entry's age below 512 when it is read, so the 9-bit age test sees the true age, which exceeds G,
and the entry does not match. The sweep clears such entries by age, not by the live flag, which stays
set for R. A forced close has no such margin, which is why it clears its wire span first and allows no
handover until then. A ``TICK_GAP`` write waits for two full sweeps and for an idle plane, so no entry
of a closed root survives to meet a larger gap.

The release at edge 5 is the one root table update other than A's own allocation that lands at an odd
edge, where the next hit B enters lookup. B read the roots and live flags of its entries before the
edge. An entry of R's released labels may therefore still show as live with root R in B's lookup, but
its age test fails as above, so B's match and root are unaffected.

Closer and horizon
~~~~~~~~~~~~~~~~~~

The closer closes roots in the order of their newest ticks, one a read slot, through a due tick D.
No open root has a newest tick below D. Every cycle all roots are compared with D for equality, and a
registered search offers the lowest label whose newest tick equals D. D steps on by one once it holds
no root and lies more than G below the plane time of the cycle before the table was read. At the end
of each scan pass D moves up to the pass's oldest root (or to P at the pass start if a root was started
during the pass and is older), and a pass that saw no root and started none sets D to P at its start.
A new root's newest tick is at least P, which lies above D whenever D steps, so no root falls below D.
The offered root is due when D is, against the same plane time, or when that plane time has jumped
(see "Plane time and long gaps"). A handover may also take it against the tick of its own hit (see
"Label handover"). After a jump D moves only at pass ends. Ages are 15-bit differences,
and the newest ticks of open roots, D and P lie within 16,384 of each other outside a jump, so the sign
of the difference orders them.

The closer closes the offered due root in the next read slot that no join or merge uses (a pick), or
hands its label to a new cluster (a handover). A due root can neither gain a hit nor merge, so the offer
stays exact while it waits. The root taken at a read edge is left out of the search over the next two
edges (a handover's label is reallocated one edge later), which is in time for the next read edge, so
the pick and the handover stay off the search path. D steps on at the edge that takes the last root
at it. At a handover that step may also take D as due against the tick of the handover's own hit, so
that with one cluster a tick the next tick's root is offered in time. With two clusters a tick at the
full rate, D holds the two roots of a tick, which leave at two read slots, so one root closes every two
cycles. Records leave each plane in the
order of their newest ticks, and roots of equal newest tick in the order of their labels.

A step of D may skip empty ticks. For the block of eight ticks that holds D (the ticks that share
bits 14:3 with it) the closer forms one occupancy bit per tick, set when a root's newest tick is that
tick, from the upper 12 bits of the compare with D. The bits are registered together with the test that
the plane time of the cycle before lay at least eight ticks past D. At the next edge a step from D
goes straight to the first occupied tick above D in the block, or to the start of the next block if
there is none, provided D is still in the registered block and the edge does not enter the publish
step of the scan pass. A root that enters the table after the registered read is never older than that
plane time, so none can take a skipped tick, and a root that has left the table since only makes D
stop on an empty tick. The skip selects between register values beside the step of one, so the step
decision keeps its depth. After a skip the registered ages of the plane time and of the hit in lookup
are taken against the end of the block, up to seven ticks low, so an offer can come an edge late but
never early. With one root every three ticks, the next root is offered at the edge after the one
before it is taken whenever both lie in one block, so most closes take two cycles, and one that
enters a new block takes four. The ``skip_reach`` assertion checks at every skip that D moves at most
eight ticks, not past the plane time of the cycle before, and over no root of the present table.

A pick frees every label whose root is the picked root at the pick edge, and the accumulator reads
the record in the same slot. Picks, handovers and forced closes all pass the same places: a reserve
(handover only, until its read), two flight places from the read edge to the record's arrival, the
head register that the cuts read, and three spares. A new pick or handover is allowed only while fewer
than four records are committed in these places, counting the head as full until the cuts have taken
it, so an arriving record always finds a place and the ready of the cuts reaches no data select. A
handover's record reaches the head five edges after its decision and leaves at the next edge when the
cuts take it, so four places sustain a close every two cycles.

The scan pass reads 8 labels a cycle: a tree of pairs finds the oldest root of each group of eight
(the lower label wins a tie), and a running compare keeps the oldest root of the pass. A pass takes
LABELS / 8 + 3 cycles, 9 at the 48 labels of this revision (11 at 64), samples P as it reads its
first group and is not restarted by a pick. Its oldest root bounds the open roots, moves D up and names
the force target, and whether that root is due feeds the idle detection. A pass in which a pick or
handover took place names no force target.

The horizon is the least of:

* P,
* the plane time of the cycle before minus 127 (the decision term), while a hit waits anywhere in
  the plane FIFO or ahead of lookup and for two cycles after a decision, until the decided hit's root
  reaches the bound,
* the root bound minus 127, where a new root on a plane without a bound takes P as the bound,
* the corner tick of the record in the closer's head register, from the second cycle that the record
  spends there.

The root bound is the oldest of the pass's oldest root, P at the pass start if a root was started
during the pass, and the newest tick of the first record in the spares, the flight places or the
reserve, taken one step before the bound is published. Records are read in the order of their newest
ticks, so the first one is the oldest. The ``read_order`` assertion checks this on full times, placed
by L as a corner is, because the last root read before a jump can lie more than 16,384 ticks
before the first one read after it. A record that has left the table is no longer
seen by the pass, and its corner lies at most 127 ticks below its newest tick, so these terms cover it
until it reaches the head, where its own corner tick takes over, and then the cuts. The horizon lags
by up to a pass and a few registers, but never leads, since new roots are never older than existing
ones.

A hit on its way to the decision register holds P at its own tick t, while the interface's horizon
falls to t - 127 or below as soon as the hit is in the stream. The decision term therefore stays on
while a hit waits in the plane FIFO (its output register or the store behind it), the issue stage,
fetch or lookup, also when a timestamp lies ahead of it. The plane time of the cycle before is then
the time of that hit or of an earlier word, so the term is at most t - 127. The FIFO counts the hits
in its store in three bits (the store holds at most seven entries) and passes ``stored_hit``, so a
hit pushed at one edge turns the term on at the same edge as the stream time that it sets reaches
the plane time. In the cycle of a decision
and the one after it, the plane time of the cycle before is the decided hit's own time. The term
must not be taken from the decision register, because that register holds the previous hit until
the waiting one reaches lookup, and the horizon would then stay 127 below the previous hit while the
stream has moved on. The flag is formed from the stages' valid bits and ``stored_hit`` in a few gates, beside the
term's 62-bit subtraction, and only chooses between the term and NEVER (all ones). Each compare with
the term is made with the subtraction's result and with NEVER side by side, and the flag chooses
between the two results. The ``horizon`` register is still loaded through the choice alone.

Every compare between the terms is made one edge early, from the next values of their registers, so
the ``horizon`` register is loaded through the one-hot choice alone. The corner is compared in the
head register's first cycle and takes part in the choice from its second. In that first cycle the
root bound in use was published before the record reached the head and was prepared while it was on
its way, so the root term still covers it and the corner is not below the least of the other terms.
The choice is therefore the least of all four terms in every cycle. This rests on the closer's bound
and is not proven. The ``horizon_exact`` assertion checks it in every simulation, and the plane unit
test holds a record at the head with no root open, so that its corner is the least term. A bounded
formal run (``make proof-horizon``) checks the assertion on one plane engine for a fixed number of
cycles from the state after the channel-table clear. The run assumes the plane FIFO's rules for its
head and for ``stored_hit``, and the same target proves those rules on the FIFO by induction. Its
harness and its limits are described in the design review (row CL-17).

Coincidence and burst counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Coincidence keeps its survivors in a ring of 12 places that rotates by one place every cycle without
a load enable. All work is done on the entry that passes the wrap point, through one shared compare
path: T + W against each plane's horizon, and the distance from T to the probe. Each entry is
therefore seen once every 12 cycles. The horizon test of the head is made one place earlier and
registered, from the horizons and W at the unit's inputs, which are the values registered with the
head. W is used one cycle after the configuration register, and a W write lands only while the
block is idle. A plane may hold at most 4 places with an entry that is undecided, or kept and not
yet sent or counted. We call these entries held.

With N of 1 or less a survivor enters only when the arbiter can take it, is kept at once and leaves
for the arbiter in the same cycle. With N of 2 or more a survivor at T on one plane becomes the probe
once every other plane's horizon exceeds T + W. Only the head can become the probe, so a survivor
that enters already clear is probed when it wraps again, one turn later. During the next turn of the
ring the planes of the entries within W of T are collected, and the survivor is decided when it wraps
again.

Survivors that were already decided, kept or not, still count as partners for survivors of other
planes decided later. During a probe's turn every entry of another plane within W of T records the
probe's plane in its partner flags, and a probe starts its own turn with its flags as the planes
already found. Every entry is released at its decision, and a survivor may overwrite the entry at
the wrap point when that entry is stale (not kept, or sent and counted) and released.

* A survivor decided with every other horizon past T + W is needed by no survivor that enters later,
  because none within W of it can still arrive.
* A survivor decided by force can be needed by a survivor of another plane that arrives later within
  W, so its corner goes into a forced span. Six spans, two for each plane, circulate as the ring
  does, and each holds a least and a greatest corner. A forced corner widens the first span of its
  plane that it lies within 2W + 1 of (255 at most), or else takes a free span of its plane. Corners
  that close leave no gap between their reaches, so the ticks within W of a span are exactly the
  ticks within W of the corners in it. A probe's turn reads the spans at two places, and every span
  of another plane within W of T adds that plane to the probe's partners. A span is freed once every
  other horizon and ``undecided_time``, the least T of an undecided entry, lie beyond its greatest
  corner plus W, since no survivor that could still count it is then left or to come. A decision
  does not start while a corner waits for its span, which takes at most 6 cycles.

``undecided_time`` is found over each turn as ``pending_time`` is, and an entering survivor lowers it
at once. A forced corner that finds neither a span to widen nor a free one of its plane within a
round is given up, so a survivor that arrives later within W of it and of no other partner is
dropped. This happens only when the live forced corners of one plane fall into more than two groups
more than 2W + 1 apart. By the model, the testbench
workload with N of 2 and W of 8 needs four groups a plane at its peak, and two with W of 16 or 64.

A plane is forced when four of its survivors are undecided, none of them is clear and a fifth has
waited in its cuts for a whole turn. The survivor with the least T among the four is then decided
on the survivors in the ring, flagged and counted. No plane is forced while a survivor of any plane
waits behind kept entries of its own plane, because its corner then holds that plane's horizon below
the stream's and the force would follow the link's pacing.

The ring cannot deadlock while ingress holds the stream. Since no plane holds more than four
places, a plane with room always finds a place that is empty or stale within a turn, and every stale
entry is released. A survivor in the cuts of plane p therefore
waits only for p's own held entries, and each of them leaves without further input:

* Undecided entries are decided once the other horizons pass T + W, or by force when there are four
  and no survivor waits behind kept entries. Such a wait ends by the next two points alone.
* A kept entry that is not yet sent waits only for the arbiter.
* A kept entry that waits for its count has T at or above ``count_limit``, which is the open end
  plus 1,024 whenever the burst counter checks a boundary outside a skip of empty bins. The
  survivor behind it closed later, so its corner lies above T - 127 and so above the open end plus
  W. The stream time has passed T, so every open cluster of every plane has a newest tick above
  T - 255, and every plane's horizon reaches the open end plus W once its records have entered.
  The bin then closes and the count leaves.

The plane with the least horizon can therefore always deliver, so the bins and the waiting counts
move on. This argument is written for the RTL and is not model-checked. It leans on the burst
counter reaching a boundary check with the far limit between skips.

Forced decisions are not taken by stream point, and this is the main limit of the unit. The
planes deliver survivors and horizons at their own times, so when a buffer is found full, later words
may already have raised horizons or delivered partners, and under link backpressure survivors that
wait in the cuts hold their planes' horizons down. A plane whose four places hold kept entries that
wait for the link or for their counts takes no survivor until one leaves and is not forced meanwhile.
The kept set can therefore differ from the interface in either direction. Five v survivors closed by
one timestamp and followed by a partner on x are kept at the full input rate and forced with a
readback after each word. Random streams of single hits on all planes (N of 2, W of 158, the link
held and then released) lose 28 to 99 of about 1,300 records to forced decisions that the interface
does not make. The testbench run ``forced_backpressure`` (single hits 4 to 128 ticks apart, a
timestamp after each, N of 2 and W of 65, or N of 3 and W of 53), which the interface never forces,
lost 260 of 1,306 and 68 of 138 records at the full input rate with twelve forced spans, with 460
and 591 forced decisions, and 81 of the N of 2 records that left carried a forced flag.

A mend that keeps the interface's rule was tried at ``013d751``: ingress holds the word after any
word that could force a plane (five hits of that plane within G + 127 + W of S) until the block is
idle, and coincidence forces only then. It gives the model's forced flags in the three testbench
runs that test them, but a held word takes about 60 cycles, so dense streams with N of 2 fall to
1.7% of the throughput rule, and two planes that reach their buffers at one word can still differ
(7 forced flags among 282 records). It is not part of the design.

We keep this design for now. An exact one must decide, at the word that fills a buffer, on the
state that the stream has there, whatever the pacing. What that takes:

* A stream position for every survivor. A cluster closed as due arrives at the first word whose time
  passes its newest tick plus G, which is often a word of another plane. The close key (newest tick
  plus G) orders it against the words, so a log of the stream times of the words, kept by ingress
  for coincidence, places every due survivor. A truncated cluster arrives at the hit that truncated
  it, so its record must carry that hit's position.
* Each plane's horizon at every word. A horizon falls only when a plane without an open cluster
  takes a hit. The least horizon of the other planes of p can only fall there when the third plane
  has no open cluster either, and the value before the fall is then S before the hit, which ingress
  knows. Between falls every horizon only rises, so a forced check needs the horizons at its own word
  and the last such peak. A plane with open clusters has the least newest tick of those clusters at
  that word, minus 127, as its horizon. Its engine has moved on by the time coincidence looks, so
  coincidence would keep a copy of each plane's root newest ticks, updated from the engine's hits in
  stream order (48 entries a plane and a filtered least of them).
* Storage for every survivor of one word. A forced decision counts the survivors of its own word on
  the other planes, and a decision at that word counts every survivor within W, so all survivors
  that one word closes must be held before any of them is decided. One timestamp can close every open
  cluster of every plane.

Holding ingress instead, until the block has caught up with every word that could force, was tried at
``013d751`` (above). The hold has to cover every word after which a plane could hold five undecided
survivors. By the model, the testbench workload with N of 2 leaves four undecided survivors on a
plane after about half of its 10,616 words and forces 469 times, so such a hold stops nearly every
word, whatever test decides it.

A kept survivor's count goes to the burst counter only when T is below ``count_limit``. Until then
the survivor stays in the ring. ``pending_time`` is the least T of a survivor that is undecided, or
kept and not yet counted. It is published once a turn, and an arriving survivor with a lower T lowers
it at once.

A bin [start, end) closes when every horizon is at least end + W and ``pending_time`` is at least end.
The horizons are checked one plane a cycle, and each check replaces that plane's pass. A horizon can
fall back: when a hit reaches its plane's queue, the decision term pulls that plane's horizon down to
at most the hit's tick minus 127. A pass kept until the close would then
hold ``idle`` low while survivors below the end wait for the words behind a register word.

The interface closes a bin at the first word after which every plane's horizon is at least its end
plus W. The planes apply words at their own pace, so the three horizons that the counter compares
need not describe the same word. Two rules keep the close at the interface's word.

* No early close. Each plane's horizon is at most the interface's horizon of that plane at every
  word from the one it has applied up to the last one pushed into its FIFO, because a hit anywhere
  in the FIFO turns on the decision term. A plane's horizon falls only at its own hits. It rises
  across a reach that S has passed only when one of its clusters closes, and that takes the closer
  a pick and the record's way through its head register and the cuts, longer than the three
  cycles of a check round. So the passes of one round describe one common word. This rests on
  those latencies and is not proven. ``bin_close_point``, its variants with up to four timestamps
  ahead of the hit and the random streams of ``tests/unit/run_bin_close.sh`` check it.
* No late close. A hit can pull its plane's horizon below a reach that every horizon reaches at the
  word before it, and a faster plane may then show the hit before a slower plane has risen. That is
  only possible when S at that word is at or past the reach and below it plus 127. Then every plane
  has no open cluster, since an open cluster's newest hit minus 127 would lie below the reach. Ingress
  therefore holds a hit while S is at or past the open end plus W and the newest hit of every plane
  lies more than G below S, until the block has been idle for 8 cycles, as for a register word. The
  horizons are then those of the word before the hit, and the counter closes every bin that they
  allow. After the hold S lies below the new open end plus W, so a bin costs at most one hold.

The hold is taken from flops, so ``pop`` gains only two small compares beside the span check.
Ingress keeps the age of the newest hit (S minus its tick, 9 bits, saturating at 256) and the
distance from the open end to S (a flag for S at or past the end, a flag for 256 ticks or more, and
the low 8 bits). The age is loaded at the edge that moves S. The distance comes from one 62-bit prefix
subtraction, whose operand is the timestamp at the head or else S, and it stands still while a
timestamp waits. After a hit the distance is one cycle late, but the hit's own age of zero rules out
a hold in that cycle. An open end moved by a close is also seen one cycle late, which can only hold
a hit that did not need it. The burst counter passes its open end (``bin_end``, with bit 62) and
``bin_open``. This adds 28 flops: 19 in ingress and three per plane FIFO for the hit count. One age serves all planes, because every plane lies more than G
behind S exactly when the newest hit of any plane does. The full time of each plane's last hit
would cost 186 flops and put 62-bit compares into ``pop``.

The first bin starts at the stream time set by the first hit or timestamp after reset, and a new bin
width takes effect at the next bin start. A close reads the oldest bin from the ring, writes the
closed bin and then updates the running sum, since the ring output goes straight to flops. A 9-bit
count of closes since reset tells which ring addresses have been written, and unwritten bins read as
zero.

The horizons of the other planes can lag behind a survivor, so its bin may not be open yet.
``count_limit`` is the open end plus 1,024, or the open end while empty bins are skipped, and a count
is handed over only below it. A count at or past the open end is added to the next-bin counter. At
a close the next-bin count, with a count that arrives in the same cycle, becomes the count of the new
open bin. Both counts saturate at 65,535. Survivors past the count limit stay in the coincidence
ring and keep ``pending_time`` down.

A single next-bin counter is exact because ``BIN_WIDTH`` only takes 7,812 to 195,312 ticks, the
requirements' 4 to 100 ms at 512 ns a tick, rounded down to whole ticks. Take the open bin as
[S, E):

* No count arrives below S. The bin before it closed, or a jump reached S, only once every
  horizon had reached S + W and ``pending_time`` had reached S. Every survivor below S had then
  been counted, and none below S can be kept later. The first bin starts at the first time-setting
  word, which no survivor precedes. A count that arrives in the cycle of a close is counted in the
  closing bin.
* Every count arrives below E + 1,024. ``count_limit`` is formed from an earlier open end, and the
  open end only moves up.
* A count in [E, E + 1,024) therefore belongs to the bin [E, E + B), where B is the width when the
  open bin closes and is at least 7,812. At the narrowest width that bin reaches 6,788 ticks past
  the last tick that a count can reach. No count can belong to the bin after it.
* After a close the old limit is at most the new start plus 1,024, which lies inside the new open
  bin. Late counts of the old limit are therefore counted in the new open bin, never held.
* A ``BIN_WIDTH`` write while counts are held changes only the end of their bin, not its start, and
  the new width is also above 1,024, so the held counts stay in their own bin.
* The skip never passes a count. It needs a zero next-bin count and no count on its way, and while
  it probes ``count_limit`` stays at the open end. A count that arrives during a probe ends the
  skip, and the bin is closed in the normal way. A jump only reaches a boundary at or below
  ``pending_time``, so every survivor that is not yet counted lies at or past the new start.

The argument needs only widths above 1,024 ticks. Narrower bins would let counts reach two or more
bins ahead, and the accepted range keeps well clear of that.

After 256 consecutive empty closes the ring is all zero. While the next-bin count is zero and no
count is on its way, the counter then moves the bin start forward in steps of the bin width times a
power of two, doubled after each step that the horizons and ``pending_time`` allow and halved after
each that they do not. Bin starts stay aligned to the first bin and no divider is needed. Without
this, a first timestamp far from zero or a long quiet period would make the ring step through every
bin in between, about 1.4e8 bins of 7,812 ticks up to 2^40. A survivor after such a quiet period
lies far past the count limit, so it waits in coincidence and ``pending_time`` bounds the steps. In
the unit test a stream quiet up to 2^40 with a kept survivor at 2^40 + 50 reaches the survivor's bin
after 256 closes and 37 jumps, in 1,576 cycles, and in 1,176 cycles when the skip is already under
way as the survivor arrives.

Bin ends, boundaries and reaches are kept with the carry out of bit 61, because a stream time near
2^62 puts them past the top of the 62-bit time. One that lies past the top never passes a check,
since no horizon or ``pending_time`` can reach it. A probe there fails and its step is halved, and
a bin that ends there stays open for good. ``count_limit`` is all ones while its sum lies past the
top, so every count is still taken and a count at or past the open end still goes to the next-bin
counter. The unit test runs the skip from 2^61 + 12,345 up to 2^62 - 2^20 and up to 2^62 - 1, and
starts a bin 100 ticks below the top, which never closes.

Under long link backpressure survivors past the count limit wait in the coincidence ring and then
in the cuts, so the backpressure reaches ``tp_ready`` and no count is lost.

Output FIFO
~~~~~~~~~~~

The core side writes words at its 9-bit word pointer and publishes a Gray-coded count of complete
records through a two-flop synchronizer. A word pointer published only at a record's last word would
jump by the record length and could be captured half changed, while the count steps by one. Every
record has at least two words, so at most 128 records are in the FIFO and an 8-bit count is enough.
The read side starts a record only when the published count exceeds the records it has started, and
takes the record's length from bits 27:24 of its header. It may issue the first body word before the
header has returned from the macro.

The read side returns its 9-bit word read pointer in Gray code, from which the write side computes
its free space. The read side issues up to four words ahead of the link into a three-word skid buffer
behind the macro's data flop, so ``link_ready`` can drive the output register's load enable directly.
The output register counts the words of the record it is sending from each header's length.

The macro's write port (``A_MEN``, ``A_WEN``, ``A_ADDR`` and ``A_DIN``) is driven by flops that the
core reset clears at a ``core_clk`` edge, never between edges, since a reset inside the macro's
setup and hold window could write any address. These are ``write_valid`` and ``write_data`` in the
arbiter and ``write_ready``, ``write_open`` and ``write_pointer`` in the FIFO. A reset that arrives
inside one of their setup windows can only lower ``write_ready`` and ``write_open``. The write pointer
has no reset term of its own and is cleared one edge after ``write_open``, so a write that the
reset does not stop lands at a free address with its pointer intact. The data register has no reset.

The two resets are handed over with a flag in each direction:

* A link reset closes the write side. Its pointer and count return to zero, and a record it was
  writing is dropped (``drop_record``). The write side reports that it has closed with a clean flag
  that only a link reset clears.
* A core reset, seen on the link side through its own synchronizer, and a link reset both make the
  read side drain. Header issue stops at the edge after the synchronized ``core_active`` falls. The
  record whose header the output register holds or has sent is finished, and every word behind its
  last word is dropped from the skid buffer and the read pipeline. Once the core is out
  of reset, the link has taken that last word and the write side's clean flag is seen, the read side
  clears its pointer, count and pipeline and raises its drained flag. A core reset clears the drained
  flag at once.
* The write side reopens once the link is out of reset, the drained flag is seen and the returned
  read pointer is zero. Neither side ever acts on a report from before the other side's reset.

A core reset clears the record count at once, which is not a Gray step, so the link side may capture
any value for one edge. The count therefore passes two more link flops after its synchronizer and
reaches the issue logic in five edges, while ``core_active`` falls in two, or three when its first
stage resolves late. Both paths start at the same reset net. Static timing does not follow a reset
through a flop's asynchronous clear, so the margin rests on the two paths differing by less than one
link period. Then even when they fall on either side of a link edge, the disturbed count arrives at
least one edge after header issue has stopped. The count stages read zero while the read side
drains, so no count from before the reset is left when the drain ends.

The same timing bounds how late a record can still start. When the reset reaches ``core_active``'s
synchronizer within one link period of ``core_rst_n``, ``core_active`` falls at or before the fourth
link edge, so a header can enter the output register at one of the first four edges and at none
later.

Unit connections
----------------

Each unit is one module in rtl/. Types come from ``lect_pkg``. Every stream between units is
valid/ready with the same rule as the ports. All units but the output FIFO's read side run on
``core_clk`` and take the synchronized core reset ``core_reset_n`` (asynchronous assert, active low).

``ingress``

==================================== ======= ================================================================
Signal                               Dir     Function
==================================== ======= ================================================================
``tp_valid``, ``tp_data``,           port    primitive stream, with a two-entry skid buffer behind flops
``tp_ready``
``tables_ready``                     in      AND of the three plane engines' ``tables_ready``
``plane_valid[2:0]``,                out     one 8-entry FIFO of 41-bit entries per plane, head as
``plane_entry[3]``,                          ``plane_entry_t`` with its 62-bit time
``plane_ready[2:0]``
``stream_time``                      out     S, the stream time after the last accepted word
``time_started``                     out     a hit or timestamp has set S since reset
``configuration``                    out     ``config_t``, the register values in use
``units_idle``                       in      AND of the ``idle`` outputs of the plane engines, cuts,
                                             coincidence and burst counter
``sweep_request``                    out     a ``TICK_GAP`` write waits for a full sweep
``sweep_done[2:0]``                  in      each plane has swept its table with the old gap
``truncated_event[2:0]``,            in      one-cycle pulses counted in the registers
``oversized_event[2:0]``,
``forced_event``,
``dropped_record_event``
``burst_sum``, ``bin_start``         in      values for readback
``bin_end``, ``bin_open``            in      open bin's end for the hit hold (see "Coincidence and burst
                                             counter")
``plane_stored_hit[2:0]``            out     a hit waits in the plane FIFO's store
``reply_valid``,                     out     readback reply: address and 32-bit value
``reply_address``,
``reply_value``, ``reply_ready``
==================================== ======= ================================================================

A configuration write or readback request is applied once ``units_idle`` and the plane FIFOs'
emptiness have held for 8 consecutive cycles, for a ``TICK_GAP`` write once every ``sweep_done`` is
high as well, and for a readback request once the previous reply has left. This covers a status that
is one cycle late on its way between units.

``plane_engine`` (parameter ``PLANE``)

==================================== ======= ================================================================
Signal                               Dir     Function
==================================== ======= ================================================================
``entry_valid``, ``entry``,          in      its plane FIFO; the head entry is visible while valid
``entry_ready``
``stored_hit``                       in      a hit waits in the FIFO behind its head
``stream_time``                      in      S, the plane time when no word waits in the FIFO or the engine
``tick_gap``                         in      G, copied into the engine at the next edge
``sweep_request``, ``sweep_done``    in/out  full sweep before a new gap
``tables_ready``                     out     channel table cleared after reset
``cluster_valid``, ``cluster``,      out     closed clusters, ``cluster_t``
``cluster_ready``
``horizon``                          out     62 bits, see below
``truncated_event``                  out     pulse per forced close
``idle``                             out     no word, merge, record or clear in the engine, and no due
                                             root found over three scan passes at an unchanged P and G
``scan_en``                          in      test enable of the clock gate
==================================== ======= ================================================================

The plane time P is the time of the oldest word not yet applied (decided, in lookup, in fetch, in the
issue register or at the FIFO head), else ``stream_time``. The horizon is the least of the terms given
under "Closer and horizon". It may lag but never lead. The engine contains ``label_table``,
``channel_table``, ``accumulator``, ``closer`` and its clock gate.

``cluster_cuts`` (one per plane)

==================================== ======= ================================================================
Signal                               Dir     Function
==================================== ======= ================================================================
``cluster_valid``, ``cluster``,      in      from its plane engine
``cluster_ready``
``horizon_in``                       in      the plane's horizon
``configuration``                    in      cut windows
``survivor_valid``,                  out     surviving clusters, ``cluster_t``
``survivor``, ``survivor_ready``
``horizon_out``                      out     least of ``horizon_in`` and the corner tick of a held record
``oversized_event``                  out     pulse per oversized cluster
``idle``                             out     no record held
==================================== ======= ================================================================

``coincidence``

==================================== ======= ================================================================
Signal                               Dir     Function
==================================== ======= ================================================================
``survivor_valid[2:0]``,             in      from the three cuts
``survivor[3]``,
``survivor_ready[2:0]``
``horizon[3]``                       in      from the three cuts
``planes_required``, ``window``      in      N and W
``kept_valid``, ``kept``,            out     kept survivor to the output arbiter, with its plane and the
``kept_plane``, ``kept_forced``,             forced flag
``kept_ready``
``count_valid``, ``count_time``,     out     corner tick of each kept survivor to the burst counter
``count_ready``
``count_limit``                      in      counts are handed over only for corner ticks below this
``pending_time``                     out     least corner tick of a survivor not yet decided or not yet
                                             counted, all ones if none
``forced_event``                     out     pulse per forced decision
``idle``                             out     a whole turn of the ring has passed with nothing that the
                                             horizons, ``count_limit``, N and W allow to move
==================================== ======= ================================================================

A kept survivor is handed to both outputs, its count only once T is below ``count_limit``. Its plane
and corner tick stay visible to the other planes, kept or not, until no survivor within W of it can
still be undecided.

``burst_counter``

==================================== ======= ================================================================
Signal                               Dir     Function
==================================== ======= ================================================================
``count_valid``, ``count_time``,     in      from coincidence, always ready
``count_ready``
``pending_time``                     in      from coincidence
``horizon[3]``                       in      from the three cuts
``window``, ``bin_width``,           in      configuration
``burst_threshold``
``stream_time``, ``time_started``    in      first bin start
``candidate_valid``,                 out     bin start (bits 31:0) and the sum after the close
``candidate_start``,
``candidate_sum``,
``candidate_ready``
``burst_sum``, ``bin_start``         out     for readback
``bin_end``, ``bin_open``            out     open end with its carry bit, and a bin is open (to ingress)
``count_limit``                      out     open end plus 1,024, or the open end while empty bins are
                                             skipped
``idle``                             out     no bin that may close remains open
==================================== ======= ================================================================

A bin [start, end) closes when every horizon is at least end + W and ``pending_time`` is at least
end. Its count enters the ring of 256 bins in one ``RM_IHPSG13_1P_256x16`` macro, and the
next-bin count becomes the count of the new open bin. After 256 consecutive empty closes the ring
is all zero, so the counter may step over further empty bins quickly, as long as bin starts stay
aligned to the first bin.

``output_arbiter``

==================================== ======= ================================================================
Signal                               Dir     Function
==================================== ======= ================================================================
``kept_*``                           in      cluster records from coincidence
``candidate_*``                      in      from the burst counter
``reply_*``                          in      from ingress
``write_valid``, ``write_data``,     out     32-bit words to the output FIFO, ``write_last`` on a record's
``write_last``, ``write_ready``              last word
``drop_record``                      in      the output FIFO asks to drop the record being written
``dropped_record_event``             out     pulse per dropped record
==================================== ======= ================================================================

``output_fifo``

==================================== ======= ================================================================
Signal                               Dir     Function
==================================== ======= ================================================================
``write_*``, ``drop_record``         core    from the arbiter
``link_valid``, ``link_data``,       link    the link port
``link_ready``
``core_reset_n``, ``link_reset_n``   in      both synchronized resets
``test_mode``                        in      bypass of the FIFO's own reset synchronizers in ``shift``
==================================== ======= ================================================================

The FIFO is one ``RM_IHPSG13_2P_256x32`` with port A written on ``core_clk`` and port B read on
``link_clk``. The core side publishes a Gray-coded count of complete records through a two-flop
synchronizer, so the count steps by one per record. The read side takes each record's length from
its header. The link side returns its word read pointer the same way, and a drained flag, not a
record count.

Plane engine pipeline
---------------------

A hit's work spans twelve edges while a new hit enters every two cycles. Every hit read of a macro falls
on an even edge and every hit write on an odd edge, so the single-port macros never see both for hits
in one cycle, and the sweep and the closer use the slots that hits leave free. The table follows hit
A and the next hit B, which enters two cycles later. P holds at a hit's time until its decision has
updated the root table, and from then on the root's newest tick covers it.

==== ====== ======================================================= ==============================================
Edge Parity Hit A                                                   Hit B
==== ====== ======================================================= ==============================================
0    even   channel-table read of the banks it needs
1    odd    channel data flops
2    even   neighbour entries registered (fetch stage)              channel-table read of the banks it needs
3    odd    roots and join tests registered (lookup stage)          channel data flops
4    even   winner choice registered (decision)                     neighbour entries registered (fetch stage)
5    odd    root table update, channel-table write                  roots and join tests registered (lookup stage)
6    even   accumulator read at the root                            winner choice registered (decision)
7    odd    accumulator data flops                                  root table update, channel-table write
8    even   combined record registered                              accumulator read at the root
9    odd    corner moves added into the working record              accumulator data flops
10   even                                                           combined record registered
11   odd    accumulator write                                       corner moves added into the working record
13   odd                                                            accumulator write
==== ====== ======================================================= ==============================================

The address flops of each read are loaded on the odd edge before it. A merge adds two cycles for each
loser, whose record is read at the next even edge, and the corner moves of the moments are multiplied
in the cycle before the working record. The next hit then enters two cycles later than shown. A merge
holds the next hit in the fetch stage for its extra cycles, as does a lookup that waits for a free
label, and a hit read while the fetch stage is held is dropped and read again.

B reads both tables before the writes of A and of the hit before A (Z) have landed. The cases are:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Case
     - Detected by
     - Handling
   * - Z's channel entry, written at edge 3, B's read at edge 2
     - Z's write word address against B's two read word addresses, compared and registered at edge 3
     - Z's 16-bit entry replaces the matching entry in B's data word before B's entries are registered
   * - A's channel entry, written at edge 5
     - A's wire against B's three neighbour wires and A's tick against B's gap, registered with A's
       decision at edge 4
     - A's label and tick replace B's registered entry in B's lookup cycle, and in every later cycle
       that B waits
   * - A's root table update at edge 5
     - none
     - B reads the roots before edge 5. No merge, relabel or pick release lands at an edge where a
       hit enters lookup, so the update changes only A's own label, whose entry is replaced as above.
       A handover also releases the other labels of the due root there, whose entries fail B's age
       test (see "Label handover")
   * - A's handover, the due root's old record at A's address
     - the closer's reserve, set with A's decision at edge 4
     - the closer reads the old record in A's slot at edge 6, forwarded if its last write is
       pending, and no pick uses that slot. A's new record is written at edge 11
   * - a label that dies while B waits in the fetch stage
     - the live flag of each registered entry, every cycle
     - the entry is emptied, because the label can only come back for a new cluster
   * - A's record, B's read at edge 8
     - A's target root against B's read root, registered at edge 9
     - A's working record, or the record written at the last write edge, replaces B's data
   * - sweep write-back after a hit write to the same word
     - hit write address against every visit read, landed or queued
     - the hit's entry is taken out of the write-back mask
   * - closer read of a root whose last record is not yet written
     - the same root compare as for a hit read
     - the record is forwarded as for B

Only the two hits ahead of B can have a channel write pending, so one forwarding register and the
replacement in the fetch stage are enough there.
Timestamps pass through the same slots without reads or writes.

Accumulator record
------------------

====================================== ==== ===================================================
Field                                  Bits Note
====================================== ==== ===================================================
charge sum Q                           17   saturates and sets oversized
wire moment, sum of q (w - w0)         21   wire span at most 15
tick moment, sum of q (t - t0)         24   tick span at most 127
corner wire w0                         9
newest tick                            8    newest hit tick mod 256
wire span                              4
tick span                              7    newest hit tick minus t0
hit count                              5    at most 31
oversized                              1
====================================== ==== ===================================================

The record is 96 bits, bits 95:48 in the first macro and 47:0 in the second. Both macros are written
whole, so their bit masks are tied high. The corner tick t0 is not stored. The closer rebuilds it as
the newest time minus the tick span. A joining hit is the newest hit of its cluster and lies at most
G after the record's newest tick, so its age over that tick fits in 8 bits. It sets the newest tick,
its tick span is its age plus the old span, and its tick moment is its charge times that span. A
joining hit on wire w0 - 1 moves the wire corner by one, and the wire moment then gains Q. A merge
can move the corner by up to 15 wires and 127 ticks, and the moments are shifted by Q times the move,
a multiply by at most 4 or 7 bits. The truncated flag is not stored, since only a forced close sets
it.

Clocking, reset and test
------------------------

=========== ============================================ ============== ===========================
Clock       Functional period                            Shift period   Domain
=========== ============================================ ============== ===========================
core_clk    7.518 ns (133 MHz), 7.246 ns after the ECO   50 ns          every unit but the FIFO's
                                                                              read side
link_clk    10 ns (100 MHz)                              50 ns          output FIFO read side
=========== ============================================ ============== ===========================

The two clocks are asynchronous. Data crosses only in the output FIFO, as Gray-coded counts and
pointers through two-flop synchronizers, and the resets cross through their own synchronizers.

Three clock gates, one per plane engine, gate the engine's flops and its four macros. They are
``sg13g2_slgcp_1`` cells in the ``clock_gate`` wrapper, with the test enable on ``scan_en``. The
engine is busy until it is idle with every label free, its tables cleared and its last sweep pass no
more than 128 ticks behind L. Synthesis inserts no other gating, and the integrated gate cells are on
its don't-use list.

The gate's ``GATE`` pin is driven by a flop on the ungated ``core_clk`` and nothing else. The gate hangs
near the root of the tree, about 1.7 ns ahead of the registers it drives, so an enable formed in logic
behind a register at the leaves missed its setup at the gate (run 21's worst tree endpoint, -0.665 ns).
Of the two fixes in the plan, registering the enable a cycle ahead or cloning the gate near its leaves,
we register the enable. Clones would add gates to every plane and leave their enables behind the same
logic, while the flop costs one register a plane. It sets during reset and is loaded every cycle with
the OR of:

* the busy flag and its next value, both known a cycle ahead from the engine's own registers, so the
  clock runs through every cycle of work and one cycle beyond it,
* a word at the FIFO head, a sweep request, a sweep report still high and a stream time that differs
  from the one last seen, which come from outside.

Work from outside therefore opens the gate one cycle later than before. No work is lost: the engine's
``entry_ready`` is the AND of the enable flop and its own ready, so no word is taken at an edge that the
gate holds back, and a sweep request, a stream time and a configuration value are levels that the
engine samples once the clock runs. The plane unit test asserts at every ``core_clk`` edge that the
gate is open whenever a word or operation is anywhere in the pipeline, a record or due root is in the
closer, a clear or forced close runs, a label is open, a sweep report is high or the engine is busy,
that it opens at the edge after a word, request or new stream time arrives, and that ``entry_ready``
is low while it is closed. Its gate self-test holds the gate closed for three cycles with hits in the
engine, and the assertion reports it.

Each reset is asserted asynchronously and released by a two-flop ``reset_synchronizer`` in its own
domain. The output FIFO also needs each reset in the other domain, so there are four synchronizers,
two in ``lect_top`` and two in ``output_fifo``.

======================== ========== ===================================================
Synchronized reset       Clock      Used by
======================== ========== ===================================================
core reset, core side    core_clk   every core unit (``core_reset_n``)
link reset, link side    link_clk   output FIFO read side
core reset, link side    link_clk   output FIFO read side, to drop the rest of its record
link reset, core side    core_clk   output FIFO write side and output arbiter
======================== ========== ===================================================

What a reset of one domain alone does is stated in the interface. No port accepts a transfer while
the logic behind it is in reset. ``tp_ready`` is a flop cleared by the core reset and stays low until
the channel tables are clear, and ``link_valid`` is a flop cleared by the link reset.

The block has full mux-D scan. Every flop is ``sg13g2_sdfrbpq_1``, including the synchronizer flops,
except the registers that reset to 1. Those are ``sg13g2_sdfbbp_1`` with the reset on ``SET_B`` and
``RESET_B`` tied high, so they keep their names and polarity in the netlist. Flops without a reset
get a tied-off clear. There are 8 chains. Chains 0 to 6 hold the
``core_clk`` flops, gated ones included, and chain 7 holds the ``link_clk`` flops, so no chain crosses
a domain. Chains are stitched by location after global placement, so the RTL ties ``scan_out`` low,
and no chain ends on a synchronizer's first stage. In ``shift``, ``test_mode`` is 1 and routes each
raw reset pin around its synchronizer, ``scan_en`` is 1 and opens the clock gates, and both clocks
run at 20 MHz. ``scan_en`` and ``test_mode`` reach their loads through buffers only, never through a
flop, so they belong to no clock domain. The macros are not scanned, and their outputs are observed through the data flops at their
pins.


Floorplan
---------

The core holds three plane bands, an ingress block on the west and an east region. Data flows west
to east within each band. The die, the core, the regions and every macro place are fixed numbers in
the settings file flow/settings/floorplan.tcl, so a new synthesis moves nothing until they are derived
again. ``flow/outline.tcl`` derives and prints them from a synthesis (see "Outline and regions"). The
figure is drawn to the numbers from run 23's synthesis, in um from the die's lower-left corner.

::

     x (um) 20         804 824        1609   1802        2399 2419        3015  3238
     y (um)  +------------+--------------+------+-----------+-----------------+-----+
      2015   | u 64x64 R0 | u 64x64 R0   |      | u 256x48 R0 | u 256x48 R0   |     |
             |                   plane u logic                               | ring|
      1424   +-------+   | v 64x64 MX   | v 64x64 MX |        east region         |
             | in-   |                   plane v logic          cuts u, v, x      |
             | gress |                                          coincidence link_*|
             | block |          | v 256x48 R0 | v 256x48 R0 |   burst counter     |
       609   +-------+                                          output path +-----+
             |                   plane x logic                              |FIFO |
        19   | x 64x64 MX | x 64x64 MX   | pins | x 256x48 MX | x 256x48 MX   |R270 |
             +------------+--------------+------+-------------+---------------+-----+
              west: tp_* (mid-west)    south: core_clk, resets, test and scan pins

* Planes ``u`` and ``x`` hold the north and south bands, 591 um tall, from the west edge to the east
  region. Plane ``v`` holds the middle band, 814 um tall, east of the ingress block. The heights give
  the three bands the same free area outside the macros and halos.
* Plane ``u``'s four macros stand along the north edge in R0 with their pins facing south, and plane
  ``x``'s along the south edge mirrored (MX) with their pins facing north. The channel tables are
  west of the accumulators, and the gap between them holds the south pins.
* Plane ``v``'s channel tables stand at the top of its band, mirrored (MX) with their pins facing
  north, and its accumulators at the bottom in R0 with their pins facing south, ending at the east
  region. The placer puts plane ``v``'s channel-table and label-table logic north of the upper row
  and its accumulator logic south of the lower row, while coincidence takes the middle of the band
  (runs 44 to 67). Each row therefore faces its own unit's cells, and each DOUT bus faces its data
  flops. Facing the band instead, as in the runs up to 64, put the pins on the far side of the
  logic, and nets from that logic to the macros went round the row (run 61's worst path).
* No two bands' macros stand back to back. The boundary between ``u`` and ``v`` is open over the
  ingress block and east of ``v``'s channel tables, and the boundary between ``v`` and ``x`` is open
  west of ``v``'s accumulators, so nets between bands cross there and in the east region. A net can
  cross a macro only on Metal5, which runs east-west.
* The ingress block, mid-west beside the ``tp_*`` pins, holds the input register, the skid buffer,
  the configuration registers and the three plane FIFOs. It touches the west end of every band.
* The east region holds the three cuts beside the east ends of their bands, coincidence between
  them, the burst counter with its ring macro against the east edge below plane ``u``'s
  accumulators (pins facing south), and the output path with the two-port FIFO macro upright in the
  south-east corner (R270, pins facing west). The link pins sit on the east edge above it.
* Pins are placed by query on their edge. ``tp_*`` sit mid-west. ``core_clk`` sits on the south edge
  in the gap between plane ``x``'s channel tables and accumulators, near the core centre, between
  the core resets, ``test_mode``, ``scan_en`` and scan chains 0 to 6. ``link_rst_n`` and chain 7 sit
  between plane ``x``'s accumulators and the FIFO.
* Every macro has a 10 um halo. After global placement each region's cell area must stay at or
  below 65% of its free area.

Outline and regions
~~~~~~~~~~~~~~~~~~~

``flow/outline.tcl`` reads a synthesized netlist and prints the FLOORPLAN table. It is run once per
synthesis that changes the outline (``BUILD_DIR=... openroad -exit flow/outline.tcl``), and its lines
replace the table. It works as follows:

* The instance area counts every cell and macro of the netlist, plus the tie cells that the floorplan
  stage adds (one per port and one per 8 loads).
* The core is sized at 52% starting utilization and the die at 1.6:1, with margins of about 20 um
  rounded to whole sites (0.48 um) and rows (3.78 um). A die over the locked area of 6,773,100 um2 is
  shrunk until it fits.
* Every region gets the core's average cell density outside the macros and halos. The east region
  gets a width in proportion to its cell area, which also covers its two macros and the parts of the
  ``u`` and ``x`` rows that reach into it.
* The ingress block is sized at 90% of that density, because its port paths gain the most repair
  buffers (run 22: 18% more cell area after placement, against 10 to 13% for the other units). It is
  as tall as plane ``v``'s band, and that height is chosen so that the three bands have equal free
  area.
* The macros are placed by the rules above, each on the site grid and at least two halos from its
  neighbours.

============= ======================================== =================================
Figure        Run 23's synthesis                       Note
============= ======================================== =================================
instances     3,340,709 um2                            cells 2,488,281, macros 852,428
die           3,257.28 x 2,033.64 um                   6,624,093 um2, under the cap
core          x 19.68 to 3,237.60, y 18.90 to 2,014.74 utilization 52.02%
ingress block x 19.68 to 612.96, y 609.42 to 1,423.80  202,130 um2 of cells at synthesis
plane bands   x 19.68 (v: 612.96) to 2,526.72          edges at y 609.42 and 1,423.80
east region   x 2,526.72 to 3,237.60                   525,681 um2 of cells at synthesis
============= ======================================== =================================

Power
~~~~~

The grid has Metal1 rails, vertical TopMetal1 straps and horizontal Metal5 straps over the macros.
The TopMetal1 straps are the block's supply pins. Over the standard-cell rows the rails connect
straight up to TopMetal1, because Metal5 straps there would cut the rails off from it. Signals use
Metal1 to Metal5 only, and the macros use up to Metal4.

Every macro has vertical Metal4 supply stripes across its width, and each stripe is one of three
segments. ``VSS!`` runs the full height, ``VDD!`` covers about the 39 um next to the pin edge and
``VDDARRAY!`` the rest, from about 45 um (53 um on the two-port macro) to the back edge. A strap
pitch like that of the TopMetal1 straps would cross only one of these on a 64 um tall channel-table
macro, so each macro gets its own grid of Metal5 straps at a pitch of about 12 um, which crosses the
``VDD!``, ``VDDARRAY!`` and ``VSS!`` segments alike. The upright output FIFO has its stripes running
east-west, parallel to Metal5, so its macro grid lays Metal5 straps along them.

IR drop is judged with the chip grid's TopMetal2 straps as the feed, taken as a 150 um pitch over the
block, against 3% per rail. The chip grid's own drop adds to ours, so that limit is split between the
chip level and the block.

Clock tree
~~~~~~~~~~

``core_clk`` has one tree for the ungated registers and one below each plane's clock gate, and
``link_clk`` has its own small tree in the east region. The gates hang near the root of ``core_clk``,
and the tree builder delays the ungated branch so that both kinds of register see about the same
arrival. Leaf clusters hold at most 8 sinks, because Liberty's fanout limit of 8 binds clock nets too.

The tree builder would give the macros a tree of their own, which arrives apart from the registers
that feed and read them. Their clock pins are therefore taken off before the tree is built and each
is hung on the nearest register leaf with room left, in the same gated or ungated branch. The
``B_CLK`` pin of the output FIFO goes on a ``link_clk`` leaf.

We hold the tree to two targets of our own at the slow corner:

* Insertion delay at most 3.0 ns. Paths between branches that share no buffer below the root, such
  as plane to coincidence, lose the 5% derates on the unshared part, and at 3 ns that is already
  0.3 ns, more than the ECO can buy back on one path.
* Spread of the clock arrival among the registers of one port group (``tp_*`` or ``link_*``) at most
  0.15 ns, which is 2% of the core period. The port budgets count from the mean arrival of all
  registers, and the ``tp_*`` budget leaves about 2.4 ns inside the block, so the port registers must
  also agree among themselves.

The setup check of each clock gate's enable pays for the depth of the gated tree, since the enable is
launched by an ungated register at the full insertion delay and captured at the gate, near the root.
The enable flop drives the ``GATE`` pin directly, so that path is a clock-to-Q and a wire.

Routing
~~~~~~~

Signals route on Metal2 to Metal5, and Metal1 carries only the rails and cell pins. Global routing
reserves 65% of Metal2, 45% of Metal3 and 10% above, because Metal2 carries most pin access.

The congestion iterations of the global route rip up only nets that cross an overflowed edge, so a
clock net pushed round a crowded region in an early iteration keeps its detour once the region has
cleared. On run 61 the tree's nets were routed with 832,277 um against 459,442 um of pin span, and
the clock arrived up to 1.75 ns later than the tree stage had built it for. After the congestion
iterations, every clock net routed longer than 1.5 times its pin span plus 100 um is therefore
routed again on the settled usage. On run 61's tree this cut the hold misses of the first global
route from 2,065 to 130 endpoints (run 63).

Before the global route, slew and capacitance are repaired against 70% of Liberty's limits and every
net longer than 1,500 um is buffered (``repair_design -slew_margin 30 -cap_margin 30
-max_wire_length 1500``). The global route's own repair sees only its estimate, and run 12's
detailed route still had 139 slew and 99 capacitance misses, so the margin is taken here.

The weakest driver that the flow leaves in use, ``sg13g2_nor4_1``, reaches Liberty's 2.507 ns slew
limit at the slow corner at 96 fF (about 25 kohm when rising). Routed nets of run 12 carried up to
0.21 fF per um of span in the nominal extraction, and sign-off scales the slow corner's capacitance
by 1.12, which gives 0.235 fF/um against the flow's estimate of 0.173 fF/um. Four unit loads at
2.8 fF leave 85 fF of wire for that driver, which is 362 um. The wire's own resistance (2.07 ohm/um,
0.75 kohm over that length) adds about 3% to the driver's, so a flat limit fit for every driver
would be 350 um.

A flat limit treats every driver as the weakest. It lies far below the resizer's least-delay length
for its buffers (1,483 um), and on run 25's tree database it inserted 8,308 buffers and took setup
from -1.653 to -2.585 ns. The margins act on each net's own driver and load instead. The estimate's
0.173 fF/um is 26% below the sign-off's 0.235 fF/um, so a net held to 70% of the limits in the
estimate stays within them at that routed load. The length limit sits just above the least-delay
length, so it buffers only nets where a buffer also saves delay. Detours round the macro rows are
longer than any span class and are left to the repair on the global route.

Antenna diodes (``sg13g2_antennanp``) are inserted after global routing. Decap cells fill the gaps
before detailed routing and plain fill cells the rest afterwards, since decap placed after routing
breaks Metal1 spacing to the routed pins.

Sizes and margins
-----------------

SRAM read
~~~~~~~~~

We take the clock-to-DOUT delay from the slow Liberty (1.08 V, 125 C) at a clock slew of 0.19 ns and
a DOUT load of 10 fF (one flop input and a short wire). The setup of ``sg13g2_sdfrbpq_1`` at that
clock slew and a data slew of 0.08 ns is 0.31 ns.

==================================== =============== =============== ================ ================
Figure (ns)                          64x64, 133 MHz  64x64, 138 MHz  256x48, 133 MHz  256x48, 138 MHz
==================================== =============== =============== ================ ================
period                               7.518           7.246           7.518            7.246
clock to DOUT, rising (Liberty)      5.242           5.242           5.348            5.348
with the 5% derate                   5.504           5.504           5.615            5.615
flop setup                           0.31            0.31            0.31             0.31
uncertainty, 3% of the period        0.226           0.217           0.226            0.217
left for wire and logic              1.48            1.21            1.37             1.10
==================================== =============== =============== ================ ================

Over the whole Liberty table the rising delay runs from 5.15 to 5.46 ns (64x64) and 5.26 to 5.57 ns
(256x48). At a slower clock edge or a heavier load under 1 ns is left at 138 MHz, and 0.87 ns at the
table's far corner. The DOUT pins of a channel-table macro spread over 784 um, so that margin holds
the wire to a flop and nothing more. Every DOUT bus therefore goes straight into flops placed at its
pins, and a read takes two cycles from address flop to data flop. The inputs are easy by comparison,
since address and data setup are negative in the Liberty.

Hold at the macro inputs is the other side of it. The slow Liberty asks for about 1.0 ns of hold on
``A_DIN`` and ``A_BM`` and about 0.8 ns on ``A_ADDR`` (0.4 and 0.3 ns at the fast corner), against
a flop clock-to-Q of about 0.45 ns. About 1,250 macro inputs are driven from flops (822 on the
channel tables, 354 on the accumulators, 27 on the ring, 52 on the FIFO), and each will need roughly
one ``sg13g2_dlygate4sd3_1`` (0.6 ns at the slow corner, 16.3 um2). That is about 20,000 um2, which
the cell estimate below has to absorb, and worth watching in the first hold repair.

Port budgets
~~~~~~~~~~~~

The chip side takes the stated share of the period, and the rest is ours. I/O delays scale with the
period, so the 138 MHz figures hold after the ECO.

============================== ======= ======== ========= ============ ===================
Ports                          Budget  Period   Outside   Inside       Inside less
                               outside (ns)     (ns)      (ns)         uncertainty (ns)
============================== ======= ======== ========= ============ ===================
``tp_*``, 133 MHz              65%     7.518    4.887     2.631        2.406
``tp_*``, 138 MHz              65%     7.246    4.710     2.536        2.319
``link_*``                     45%     10.0     4.5       5.5          5.2
resets, scan, test, core_clk   50%     7.518    3.759     3.759        3.533
resets, scan, test, link_clk   50%     10.0     5.0       5.0          4.7
everything in ``shift``        50%     50.0     25.0      25.0         23.5
============================== ======= ======== ========= ============ ===================

Inside the ``tp_*`` budget of about 2.4 ns at 133 MHz and 2.3 ns at 138 MHz there is room for a pin
buffer, a short wire and a flop, but not for the ready logic. ``tp_ready`` would depend on the plane
FIFOs, the configuration wait and the reset, which lie deep in the block. It therefore comes from a
flop, and the clock latency to that flop counts against its output budget, so the ingress flops sit
at the west pins. A registered ready reacts one cycle late. When ingress stalls, the word already in
the input register and the word transferred at the next edge both still arrive, so the skid buffer
behind the input register has two entries. ``tp_ready`` is set for the next edge only while the
input register and the skid buffer together hold at most one word. Words pass through an empty skid
buffer, so the port runs at one word a cycle.

``link_ready`` arrives 4.5 ns after the edge, which leaves 5.2 ns after the uncertainty. It drives
the output register's load enable and the skid buffer's advance directly, a buffer tree and a 2:1 mux
per bit. Registering it at the
port would leave the output stage one cycle late to know whether its word was taken, so it would
lose or repeat a word or run at half rate.

Outline
~~~~~~~

The plan's first sizing counts every flop as a scan flop. The macro areas come from the LEF sizes.

================================ ====== ============================ ================
Item                             Count  Size                         Area (um2)
================================ ====== ============================ ================
scan flops                       7,500  63.5 um2                     476,250
other cells                      24,500 about 11 um2                 269,500
``RM_IHPSG13_1P_64x64``          6      784.48 x 64.36 um            302,935
``RM_IHPSG13_1P_256x48``         6      596.48 x 118.78 um           425,099
``RM_IHPSG13_1P_256x16``         1      236.8 x 118.78 um            28,127
``RM_IHPSG13_2P_256x32``         1      702.83 x 136.97 um           96,267
total                                                                1,598,178
================================ ====== ============================ ================

At 52% utilization (cells and macros over the core) the core would be 1,598,178 / 0.52 = 3.07 mm2,
and at 1.6:1 about 2,218 x 1,386 um. The band row adds up to 100 + 784.5 + 250 + 596.5 + 480 =
2,211 um, so the width was set by the macro row about as much as by the area. Synthesis has replaced
this estimate.

Size as built
~~~~~~~~~~~~~

The first full-size synthesis with scan flops (run 01 in runs/) is far above the plan's sizing.

==================================== ================ ================
Figure                               Plan             Run 01
==================================== ================ ================
logic cells                          about 32,000     148,909
flops                                about 7,500      20,315
core outline                         2.2 x 1.4 mm     about 3.3 x 2.1 mm
==================================== ================ ================

The causes are:

* the 62-bit stream time, carried and compared in several datapaths (ingress, the time checks and
  horizon of each plane engine, coincidence and the burst counter),
* three label tables of 1,671 flops each, with update and release logic for every label,
* enabled flops, which map to three cells each in the kit's library under the delay-oriented mapping,
* the coincidence ring and the burst counter's store of pending counts.

The size bar of the sign-off limits is 96,000 logic cells, 1.5 times the ``cells`` setting of 64,000
in signoff/lect.limits.toml. Run 01 misses it. The outline therefore follows synthesis. The floorplan
stage sizes the core from the instance area at 52% starting utilization and 1.6:1, which gives about
3.3 x 2.1 mm instead of the plan's 2.2 x 1.4 mm.

Label-table loop
~~~~~~~~~~~~~~~~

The neighbour entries, the lookup and the winner choice each take one cycle, and the root table
update the next. The loop from one decision to the next hit's lookup is cut by the decision register
and the root table, so it still serves the next hit two cycles later. The estimate below uses
slow-corner gate delays of 0.2 to 0.45 ns at light load and 64 labels.

=============================================================== ============
Cycle and step                                                  Delay (ns)
=============================================================== ============
*Fetch: data flops to neighbour entries*
clock to Q of the channel data flop                             0.45
wire from the far end of the 784 um macro, with repeaters       0.5
channel forwarding, 2:1 mux with registered select              0.25
entry select, 4:1 mux by wire position                          0.35
flop setup                                                      0.31
total                                                           1.86
*Lookup: neighbour entries to roots and join tests*
clock to Q                                                      0.45
fan-out of three labels to 64 entries of 8 bits                 0.6
64:1 label lookup, three levels of 4:1 mux                      1.05
replacement by the decided hit's entry, 2:1 mux                 0.25
join test (the 9-bit tick test runs alongside the lookup)       0.3
flop setup                                                      0.31
total                                                           2.96
*Decision: roots to winner and losers*
clock to Q                                                      0.45
winner choice, first match in wire order, root pairs compared   1.1
alongside
flop setup                                                      0.31
total                                                           1.86
=============================================================== ============

With the 5% derate the lookup cycle needs 3.11 ns of the 7.03 ns that 7.246 ns leaves after the 3%
uncertainty. Until the fetch stage was added the three cycles were one, 4.91 ns by this estimate,
and the routed base missed 7.518 ns on it by 5.43 ns. Synthesized alone with the flow's settings and
timed at the slow corner without wires, after buffering every net to a fan-out of 16, the old cycle
took 4.62 ns through 35 cells and the longest of the three now takes 2.64 ns through 18 cells.

The relabel broadcast sends the winner and loser to 64 entries (0.6 ns), compares each root with the
loser in 7 bits (0.7 ns) and muxes the winner in (0.3 ns), about 2.7 ns with clock to Q, wire and
setup. The lowest free label is searched in groups of eight from registered state and registered
itself, and the closer compares 8 labels a cycle, so neither is in series with the lookup. At 128
labels the lookup gains a mux level and more fan-out, about 0.5 ns. Before placement, at 7.246 ns
with the 5% derate, the plane engine showed +0.50 ns of slack once its 62-bit time checks were split
over two edges, and the closer paths +0.64 ns with the eight-label scan.

Channel-table update
~~~~~~~~~~~~~~~~~~~~

A hit's channel-table write lands at the odd edge after its decision (edge 5 for hit A), while the
next hit read the table three edges earlier (edge 2). The update is still visible to that hit two
cycles later because A's wire is compared with B's neighbour wires while A is in lookup, and the
result is registered with A's decision at edge 4. A's entry then replaces B's in B's lookup cycle
through one 2:1 mux, costed in the table above. The write of the hit before A lands at edge 3 with
B's data and is forwarded into B's data word. In the same way A's write, which lands with the data of
hit C at edge 5, is forwarded into C's data word.

A hit at the full rate that spreads over both banks leaves each bank on average about three free
slots in eight cycles. A dirty word needs a read slot and, if anything in it is stale, a write slot,
while clean groups are stepped over a cycle each. With every word dirty and stale a pass would take
about 340 cycles, and in practice far fewer, because only the words near recent hits are dirty. Hits
that all read and write one bank leave it no free slot, and its pass then rests on the hits' own
visits. A hit serves as a visit only while at most one earlier visit of its bank is on its way. In
the ``one_bank`` case 955 of the 2,000 hits serve as visits, and plane ``u`` completes 17 passes. The coverage limit lets L run up to
511 - G ticks past the reference of the last completed pass, which is at most two passes old, so in
that worst case at G = 8 the engine would stall once time advances by more than about 0.7 ticks a
cycle. That worst case lies inside the interface's throughput rule and has not been shown to meet
it. In the measured streams at one tick a word the coverage holds no word.

A plane that takes one hit in three words, with its roots three ticks apart, opens a cluster every
three cycles, so its closer must close one every three cycles. The skip of the due tick (see "Closer
and horizon") lets it do so. ``rate_one_tick`` reaches 100.0% of the rule at one tick a word and
100.0% at 0.75 ticks a word. Two streams of the same kind outside the bench also reach 100.0%, and
in neither does the coverage limit hold a word: merging triples (w, w + 2, w + 1) on all planes at
one tick a word, and 12,000 isolated hits on wires 8j + 1 and 8j + 2 below 256 (the even bank
alone) at one tick a word.

Forced closes keep this revision below the rule and stand as a miss. Under label pressure
(``rate_label_pressure``, G of 255 and about 85 open clusters wanted against 48 labels) nearly every
new cluster forces a close. A probe build counted 2,952 forced closes on each plane, which take about
32 cycles each: 10.8 waiting for the next scan pass to begin, 8.0 for that pass, 4.9 for the kill and
the record, 7.0 for the clear of the wire span and 1.0 to free the labels. The run reaches 8.8%.
The rule needs a forced close at the cost of a handover, which takes three changes.

* The closer offers the oldest root at once. D would step over empty ticks that are not yet due, so
  that it always rests on the oldest root, and the force would take the offered root when it is not
  due against the hit in lookup, instead of waiting for a clean scan pass.
* The new cluster's slot reads the truncated record, as for a handover, with the truncated flag on
  its way to the head.
* The truncated root's labels are given out again before the sweep has cleared their entries. This
  needs a way to tell those entries from the new cluster's. One way is the tick at which each label
  was last given out (9 flops a label, 432 a plane) with a 9-bit multiplexer and compare for each of
  the three neighbours. A cheaper one is a generation bit per label, carried in the top bit of the
  entry's label, which is unused while ``LABELS`` is below 64. It takes 48 flops, 48 more to hold a
  label until the sweep has cleared its old entries, and a compare behind the live-flag multiplexer
  of every neighbour and of the sweep's stale test.

Both ways add logic to the neighbour lookup, which feeds the plane's decision logic, one of the paths
that fail timing on the layout, so neither is built in this revision.

ECO margin
~~~~~~~~~~

At 7.246 ns every path loses 0.272 ns against the base period. A base repaired to zero slack at
7.518 ns would leave every near-critical endpoint failing, and at 5 to 8 resized cells a path about
1,100 to 1,800 endpoints would use the whole cap. The cap is 6% of the standard cells, about 8,900 of
the 148,909 of run 01. The base flow therefore repairs setup toward 7.246 ns, and the routed base is
timed at 7.246 ns before freeze, with the failing endpoints and the cells on their paths counted
against that cap. The floorplan keeps the room for the resized and added cells. Run 01 fails setup by
5.60 ns at 7.518 ns, so the base is still far from that point.

The count takes the worst path of every endpoint that fails at 7.246 ns at the slow corner and
collects the distinct standard cells on those paths (macros are left out, since no round can size or
move them). ``make eco-margin`` fails when they exceed 6% of the base's standard cells, or when the
report is missing, unparsable or timed at another period. It reads the routed base by default, and
``ECO_MARGIN_STAGE=groute`` counts the global route with its own routes' parasitics. The count
measures reach and does not predict a round. One resized cell can mend many paths, and one path can
need several changes.

Testbench
---------

The top-level testbench (``tb/lect_tb.sv``) drives the ports with the streams in tests/cases/ and
compares what the link delivers with the files that the reference model writes through
``model/make_cases.py``. Cluster records are compared as a multiset, and candidates and readback
replies in order. A link monitor checks the framing of every record. The cases are generated with
``LABELS`` of 48, and every bin width that they write lies in 7,812 to 195,312 ticks.
``make cases-check`` regenerates them and fails on any difference.

The model gives the records, candidates and replies of a stream and the cycles that the throughput
rule allows it. It closes a cluster early only where the interface requires it, when every label is
held by a cluster that is still open. How long a hit waits for a due root's label is cycle timing,
which the model leaves to the testbench's throughput figures.

Each run is selected with ``+test=NAME``. Runs with more than one case reset the core between them.

================ ============================== ===================================================
Run              Cases                          Checks beyond the record comparison
================ ============================== ===================================================
``workload``     workload                       throughput of the sustained workload
``merges``       merges                         again with a core reset inside the stream
``labels``       labels, isolated_u,            forced closes at the 49th open cluster, and the
                 isolated_all, rate_one_tick    isolated hits at 99% of the rule or more, also
                                                at one tick a word
``core_reset``   reset_pre, reset_post,         reset in mid-record and a short reset, ``tp_ready``
                 ring_hold                      release
``link_reset``   link, link_post, link_drop,    link resets in mid-record and at a full FIFO,
                 link_count                     ``DROPPED_RECORDS``
``backpressure`` workload, stall                link held until ``tp_ready`` falls, then two ready
                                                cycles in three
``config``       config                         at full rate and at one word in seven
``burst``        burst, open_bin, carry_pair    burst at full rate and at one word in seven
``jump``         jump, far_survivor,            bounded by the watchdog
                 far_bin_end
``channels``     channels                       register access and ``BIN_WIDTH`` range
``coincidence``  coincidence, full_buffer       again with a core reset inside the stream, then
                                                full survivor buffers and ``FORCED``
``gap_change``   gap_change                     again with a core reset inside the stream
================ ============================== ===================================================

The cases for Revision 2 are these:

* isolated_u and isolated_all hold single-hit clusters at the rule's rate, 500 hits two a tick on
  plane ``u`` (one every two cycles) and 900 hits over the three planes at one word a cycle. A
  closer that frees one label per scan pass falls behind, so the due roots fill the labels and the
  plane then runs at the closer's rate. Every eighth hit passes the charge cut, which keeps the
  link ahead. The run
  prints ``FIGURE isolated_u_throughput_pct`` and ``FIGURE isolated_all_throughput_pct`` and fails
  below 99.0%.
* open_bin has fourteen single hits on ``u`` at ticks 1000 to 1013 with N = 1, W = 16 and G = 8.
  Readbacks of ``BURST_SUM`` and ``BIN_START`` follow the hits and two later timestamps, so
  ``tp_ready`` must come back while the counts wait for their bin.
* far_survivor counts a survivor at 1000, stays quiet until a timestamp at 2^40 and then sends a
  survivor at 2^40 + 50, and does the same with two planes required at 2^41 + 30 and 2^41 + 35. The
  empty bins in between must be stepped over within the watchdog (200,000 cycles and 8 a word),
  and each survivor must count in its own bin.
* The bin-end cases of coincidence (survivors 5 and 2 ticks before the end of the first bin, and
  twelve survivors at ends with bit 6 set that wait undecided) use bins of 7,812 ticks.
* channels writes 0, 1, 7,811, 7,812, 195,312, 195,313, 262,143 and values with bits above 17 set
  to ``BIN_WIDTH`` and reads each back, and burst writes 5,000 and shows that its bins keep their
  width.
* The survivors at odd multiples of 2^22, at 2^43 and the hits across 2^48 stay as they were.
* full_buffer fills the survivor buffer of each plane in turn, with N = 2, W = 32 and G = 32. Six
  survivors lie 10 to 5 ticks below a multiple of 256, and an open cluster on a second plane holds
  that plane's horizon at the multiple, so the two oldest are decided by force, each with a known
  partner on the third plane. A ``FORCED`` readback follows the word that fills the buffer.
* bin_hold is the first full_buffer section with the end of the open bin 72 ticks above the
  multiple. The readback must be answered with that bin open. ``tb/run.sh all`` runs it after the
  twelve sign-off runs, outside ``design.json``.
* queued_hit sends one hit to a plane with no open cluster at the end of the open bin plus W plus
  0, 1, 64 or 126 ticks, on each plane and behind 0 to 2 timestamps at the stream time, with N = 1,
  W = 16 and G = 8. ``BIN_START`` and ``BURST_SUM`` are read back while the hit's cluster is open,
  and the bin must still be open. Sections with the hit 1 tick below the end plus W and 127 above it
  hold the edges, and a last section writes ``BIN_WIDTH`` behind such a hit. ``tb/run.sh all`` runs
  it after the twelve sign-off runs, outside ``design.json`` (review row CL-19). A probe that
  ``tb/run.sh`` builds into the bench counts the burst counter's passes taken while such a hit is on
  its way, and the run fails when no check of the burst counter falls inside that window. In every
  run the probe also counts the cycles in which a plane's horizon lies above both the stream time
  before a queued hit and its tick minus 127, and any such cycle fails the run.
* carry_pair lets one timestamp close two 4 ms bins, the first ending at 2^40 - 1,000, so the second
  takes its reach across the 2^40 carry. Forty clusters on plane ``v`` hold its horizon while their
  records leave, and a hit on plane ``u`` 231 words later lowers ``u``'s horizon below the second end
  plus W. A ``BIN_START`` readback must show both bins closed.
* carry_pair_early is the same stream with the hit at once. Ingress holds the hit until the block is
  idle, so both bins close before it. ``tb/run.sh all`` runs it after the sign-off runs, outside
  ``design.json``.
* one_bank has 2,000 isolated hits on plane ``u`` at the rule's rate that all read and write the
  even channel-table bank (wire 1 of every even-bank word in turn, 0.96 ticks a word), and
  double_step is time_steps with two steps of 256 ticks, the second landing 512 ticks past the held
  tick. Both must reach 99% of the rule. ``tb/run.sh all`` runs them after the sign-off runs,
  outside ``design.json``.
* The labels run ends with rate_one_tick (9,000 isolated hits over the three planes at one tick a
  word) after a core reset, so the sign-off runs also measure the closer's skip over empty ticks. A
  next-block step that loses its carry leaves the skip inside its block of eight, and the stream
  then reaches 67.6% of the rule. ``tb/run.sh rate_one_tick`` runs the same case from the first
  reset and adds rate_three_quarter_tick at 0.75 ticks a word.

The throughput figure is 100 times the allowed cycles over the cycles from the first word after the
leading configuration writes to the last accepted word. The rule counts neither those writes nor
their wait at ingress, so a measured stream is offered 32 cycles per leading write after them.
Offered at once, the words behind the write wait with it, which cost isolated_all 11 cycles (98.8%)
on the handover RTL. ``tb/run.sh selftest`` plants one fault for each check and requires the run to
fail with that check's error: a corrupted expected record of each new case, allowed cycles cut by 5%
for the isolated hits, a core reset held while words are offered and a link held low for good.

Results with the cases of this revision on two RTL revisions with ``LABELS`` of 64 and without the
handover, the first also with the store of pending counts, and on the handover (``c9b71cd``, with
``LABELS`` of 48) and the coincidence and ingress timing changes (``23c844d``) merged onto
``90b6033``:

================================ ================= ================= =================
Figure or run                    ``c8b9ada``       ``90b6033``       merged
================================ ================= ================= =================
workload throughput              99.6%             99.6%             99.6%
isolated_u throughput            19.5%, fails      19.5%, fails      101.6%
isolated_all throughput          32.8%, fails      32.8%, fails      100.0%
labels, gap_change               fail              fail              pass
burst, channels                  fail              pass              pass
open_bin, far_survivor           pass              pass              pass
other runs                       pass              pass              pass
================================ ================= ================= =================

The labels and gap_change runs fail on the first two because the forced closes come at the 65th
cluster, and the labels run also on the throughput of the isolated hits. Burst and channels fail on
``c8b9ada`` because out-of-range widths are still taken. On the merged RTL all twelve runs pass and
every planted fault of the selftest fails its run.

Revision and freeze
-------------------

The RTL is frozen at commit ``8d6f278``. Its last changes recoded three constructs that Icarus
Verilog could not elaborate, each proven equal to the code before. From here an RTL change needs a
reason from a report, a review or a failing test. The outline frozen with it was 3,293.76 x 2,056.32 um
(6,773,025 um2 of die), and that area joined the limits of the base revision as the goal on
``die_area_um2``. The second freeze below derived a smaller outline under the same goal.

One change has been made after the freeze. The sign-off of run 12 missed setup by 5.43 ns on the
plane engines' root-table decision (``forward_odd`` to ``decision_loser_valid[0]``), so each plane
engine now registers a hit's neighbour entries in a fetch stage (see the plane engine pipeline
above), and the channel table keeps a copy of its clearing and force flags for each bank. The
change added 2,625 logic cells and 519 flops and raised the starting utilization on the frozen
outline from 52.0% to 52.8%.

A second change leaves the function as it was. Run 15's setup report had its worst paths from the
cuts units and the output arbiter into the coincidence unit, where the late insertion choice
steered 62-bit operands. The coincidence unit now makes its probe, limit, run and pending-time
compares for every survivor and for the head at once, settles the wrapping entry both as the old
head and as the entering survivor, and lets the choice select one-bit results. The window and
horizon tests compare the upper 54 bits and add W to the low byte only. The unit was proven
equivalent to the frozen one at its ports (``tests/equiv/run_rtl_equiv.sh coincidence``, 3,197
signals), and it grew by 2,465 cells when synthesized alone.

A third change, for the same report, also leaves the function as it was. The closer compares each
upper slot of a quad with each lower slot while the pairs are decided, and forms its bound and
corner time from the last issued time moved by at most two in the upper bits. The plane engine
chooses its horizon from all six compares of the registered terms. The ingress unit checks the
queue span with three tick compares side by side and forms each FIFO push from the pop. Each unit
was proven equivalent to the one before at its ports (closer 1,869 signals, plane engine 16,543,
ingress 3,485).

A fourth change, for run 21's global-route report, alters only what a free slot of the burst
counter's ahead store holds. Every free slot loads ``count_time`` and its below-end flag in each
cycle, and the push only marks the lowest free slot valid, so the push decision no longer enables
the 1,408 tick and 128 flag flops. A free slot's tick and flag are never read, since every use goes
through ``ahead_below``, which masks them with ``ahead_valid``. The equivalence script pairs
registers by name, so it proves the unit's outputs and every other register but leaves those 1,536
free-slot bits unproven. That proof assumes the paired tick and flag bits equal, which holds for
the valid slots that are read, and the testbench and the unit tests pass on the change.

A fifth change answers run 22's global-route report, whose worst group was the popcount of the
burst counter's 128 store flags (186 endpoints at -1.01 ns), together with review findings RV2-1 and
RV2-2. One next-bin counter replaces the store of pending counts, and ``count_limit`` loses its cap
at the least horizon plus 256, which only kept the store from filling. ``BIN_WIDTH`` now takes only
7,812 to 195,312 ticks, checked in the register decode of ingress, and "Coincidence and burst
counter" above shows why one counter is exact over that range. Synthesized alone with the flow's
steps (``tests/unit/unit_area.sh burst_counter``), the unit went from 20,892 to 8,192 cells and from
3,200 to 1,197 flops. It is not equivalent to the frozen unit, since narrower widths are refused and
the count limit differs. ``tests/equiv/run_burst_compare.sh`` compares it bin by bin with the frozen
unit on random survivors at widths from 7,812 to 195,312 ticks (571 bins with a count and 18
candidates equal), and ``tests/unit/run_burst.sh`` checks every count against its own bin at 7,812
ticks. Against the frozen revision the port-level equivalence script leaves 79 of 1,726 paired
signals of the burst counter unproven, all of them in ``count_limit``, ``open_count`` and the skip
condition, and 18 of 3,553 in ingress, the bits of the ``BIN_WIDTH`` register. The bench cases that write widths outside the range (workload, reset, burst, jump, channels
and coincidence) fail on this change until they are moved into it.

A sixth change carries Revision 2 of the architecture into the plane engines. ``LABELS`` is 48,
the label handover of review RV2-4 is built (see "Label handover"), the closer closes due roots in the
order of their newest ticks through a due tick and an output queue of four places, and each plane's
clock-gate enable comes from a flop a cycle ahead (run 21's worst tree endpoint). The handover and the
gate change cycle timing, so no equivalence is claimed for them. The records are checked instead:

==================================================== ==================================================
Run                                                  Result
==================================================== ==================================================
``tests/unit/run_plane.sh 48`` and ``64``            pass; the sustained run takes 143 hits after the
                                                     first in 287 cycles with 93 handovers (48), 191
                                                     in 383 with 125 (64), the full rate
``run_plane.sh 48 bad``, ``48 badgate``              fail as they must
``tests/unit/run_plane_case.sh``, every case and     78 of 78 pass, with the closer, gate, fetch and
plane, 48 labels on cases made by the model at 48,   forwarding assertions on
64 labels on tests/cases
``tb/run.sh all`` at ``LABELS`` 64                   12 of 12 pass
``tb/run.sh all`` at 48 on tests/cases, which were   7 of 12 pass; merges, labels, backpressure, jump
made for 64 labels                                   and gap_change differ from the 64-label
                                                     expectations in truncated records, as they did
                                                     before the handover
``tests/xcheck/run.sh``                              pass
==================================================== ==================================================

With ``tests/unit/unit_area.sh`` a plane engine maps to 38,107 cells and 4,650 flops at 48 labels,
against 33,779 and 4,217 at 48 labels without these changes and 36,993 and 4,617 at 64 labels before
them. The closer grows from 4,541 to 8,712 cells. No placed timing of the change has been run.
A seventh change is for run 22's global route, which misses 7.518 ns in the ingress unit (273
endpoints, -0.66 ns), inside coincidence (142, -0.78 ns) and from the cuts of plane ``x`` into
coincidence (41, -0.85 ns). Its paths ran through a select or a wide compare first and ended at the
load enables of 62 or more flops, and the block must later reach 7.246 ns with no new flops.

* Ingress. The skid count selected the 64-bit head before the span, wrap and timestamp compares, and
  the pop then enabled the skid buffer, the stream time and the FIFO counts. The compares and the
  upper stream time minus one are now formed for the skid word and the port word side by side, the
  head select is kept in two registers of its own, and each plane FIFO forms its pushed and held
  counts before the push chooses one.
* Coincidence. The head's horizon test (T + W against each horizon) and its compare with the least
  of the run are registered from the entry one place before the wrap, so W is used one cycle after
  its register. A survivor becomes the probe only as the head, so one that enters already clear is
  probed a turn later, and the cuts' survivor registers no longer reach the probe start. The
  occupancy counts are formed before the settled entry chooses one.
* Output arbiter. Its readies are formed from the active record alone, without the round-robin
  grant, which started run 22's paths from the arbiter into coincidence and the cuts.

================================== ========================================================================
Step                               Proof
================================== ========================================================================
ingress and plane FIFO             equal at the ports (``tests/equiv/run_rtl_equiv.sh ingress``, 3,688
                                   signals, ``plane_fifo`` 494)
coincidence: W a cycle late        equal to the unit before with its W input through one register
                                   (``EQUIV_GOLD_EDIT=tests/equiv/window_register.py``, 4,518 signals);
                                   21 signals differ without that register
coincidence: probe from the head   not cycle-equal; the testbench's 12 runs pass with equal records, and
                                   on a copy of the RTL before, 64 of their 285 probes started at entry
coincidence: other steps           equal at the ports, each against the step before (3,914 to 4,510
                                   signals; 4,328 for the final unit against the one before it)
output arbiter                     equal at the ports (96 signals)
================================== ========================================================================

Each unit was synthesized alone with the flow's mapping and timed at the slow corner at 7.246 ns
without wires. The slack is that of the worst register-to-register path, and for the arbiter the
latest arrival at a ready output.

================================== ============ ============ ================ ================
Unit                               Cells before Cells after  Slack before     Slack after
================================== ============ ============ ================ ================
ingress (with its plane FIFOs)     10,939       11,791       +1.14 ns         +1.87 ns
coincidence                        15,970       17,290       +2.95 ns         +3.37 ns
output arbiter, ready arrival      482          410          2.78 ns          1.11 ns
================================== ============ ============ ================ ================

Without wires these figures miss most of what run 22 lost, because both units spread over more
than a millimetre. Each unit was therefore also placed alone on a 1.3 to 1.5 mm square at cell
densities of 0.25, 0.3 and 0.35, with the flow's wire estimates and ``repair_design`` but no timing
repair. Coincidence's worst slack went from -1.87 to -2.21 ns (always at the probe) to between
-0.91 and -2.64 ns, the worst of them behind one unbuffered net with a 2.3 ns slew. Ingress went
from between -0.90 and -1.19 ns to between -0.82 and -1.45 ns, which shows no gain within the spread
of these placements. The gain on the block is known only from its next global route.

The RTL is frozen a second time at commit ``ab4a545``, after the fifth to seventh changes. On that
commit all twelve testbench runs pass (workload 99.6% of the rule's rate, isolated hits 101.6% on
one plane and 100.0% on all three), as do the unit tests, the four-state check and the model and
case checks. Its synthesis (run 23) has 155,497 logic cells and 20,621 flops, against 163,936 logic
cells in run 22, and the outline was derived once more from it at 52.02% and 1.6:1: a die of
3,257.28 x 2,033.64 um (6,624,093 um2), under the locked 6,773,100 um2. The die, the core, the
regions and every macro place are fixed numbers from then on, and this is the outline that the
ECO keeps. As after the first freeze, an RTL change needs a reason from a report, a review or a
failing test.

One change has been made after the second freeze, for run 23's placement, whose only failing
endpoints (42 at 7.518 ns, worst -0.70 ns) were the closers' due ticks. The path ran from the label
taken at the last read edge through the search of every label at the due tick, the step, the
increment and the compare with the floor, about 40 gates. The closer now compares both the due tick
and the next tick with the floor before the step is known, so the step only selects. It is equal at
the ports and in every register (``tests/equiv/run_rtl_equiv.sh closer``, 3,399 signals), and the
twelve testbench runs and ``tests/unit/run_plane.sh 48`` pass on it.

A second change was made for run 25's placement and tree reports, whose worst endpoint was plane
``v``'s clock-gate enable flop (-1.243 ns at placement, -1.653 ns after the tree). The path ran from
the closer's count of committed records through its ``room`` test, ``pick``, the plane's
``time_changed``, the quiet term of the idle test and ``busy_next``, 35 gates in all. Every event of
``time_changed`` except ``commit`` also clears ``structural_idle`` or sets ``candidate_valid`` in the
same cycle, so the quiet term of the idle test now leaves them out, while the scan's stability
counters still see them all. Every register of the plane engine is proven equal
(``tests/equiv/run_rtl_equiv.sh plane_engine``, 18,209 signals), and the twelve testbench runs and
``tests/unit/run_plane.sh 48`` pass on it. Run 27's placement, which also holds the repairs' data slews to
0.75 ns, reads -0.638 ns against run 25's
-1.184 ns, and the enable flop has left the worst paths.

A third change answers runs 27 and 28, whose worst group after the global route's repair was the
closers' due ticks again (plane ``x``, -1.07 and -1.44 ns). Their paths started at the places of the
records on their way (``cluster_valid`` and the spares), added the seven valid bits, compared the
count with four for the ``room`` test and only then reached ``pick``, the handover and the due tick's
step. The room test is now a register, loaded from the same count over the places' next state, so a
pick starts from one flop. Each closer gains one flop. The closer is proven equal at its ports and
in every paired register (``tests/equiv/run_rtl_equiv.sh closer``, 3,413 signals, and
``plane_engine``, 18,207), an assertion (``room_count``) compares the register with the count of the
present places in every simulation, and the twelve testbench runs and ``tests/unit/run_plane.sh 48``
pass on it.

A fourth change answers the ``labels_full`` run (review row CL-15). Isolated hits on plane ``v`` at
one every two cycles with a gap of 23 hold all 48 labels, and each new cluster must take the root that
its own tick makes due. The handover waited until that root was due against the plane time, which
reaches the offer three edges after the previous hit is decided, so every tick lost two read slots and
the run read 53.6% of the rule. The closer now also offers a root for a handover when it is due against
the tick of the hit in lookup and no join is still on its way to the root table (see "Label
handover"). With one cluster a tick the due tick holds a single root, so the due tick may also step at
a handover when it is due against the handover's hit (see "Closer and horizon"). The offer is one
flop, so ``handover_ready`` is still a flop and ``room``. Cycle timing changes, so no equivalence is
claimed, and the records are checked instead:

==================================================== ==================================================
Run                                                  Result
==================================================== ==================================================
``tb/run.sh all``                                    13 of 13 pass; ``labels_full`` 101.6% (53.6%
                                                     before), the other figures as before
``tests/unit/run_plane.sh 48`` and ``64``            pass; the sustained run now holds every label
                                                     (gap 23 at 48, 31 at 64) and takes 143 hits after
                                                     the first in 287 cycles (48), 191 in 383 (64); the
                                                     48-label run took 477 cycles before the change
The sustained run at one cluster a tick in           passes, 287 cycles at 48 labels and gap 47, 383
``run_plane.sh``                                     at 64 and gap 63; 661 cycles before the change
                                                     and 379 with the handover change alone
The join at the due tick in ``run_plane.sh``         passes; a closer that ignores the pending join
                                                     fails it by ``due_is_root``, and without that
                                                     assertion by a record at corner tick 159,977
                                                     instead of 160,000
``tests/unit/run_plane_case.sh``, every case with    72 of 72 pass
expected records, on every plane
``tb/run.sh selftest``                               every planted fault fails its run
``tests/unit/lint_plane.sh 48`` and ``64``           clean
==================================================== ==================================================

With ``tests/unit/unit_area.sh`` a plane engine maps to 38,079 cells and 4,652 flops at 48 labels,
against 37,917 and 4,651 before, and the closer to 8,539 cells and 778 flops against 8,546 and 777. The
new compare of the lookup tick with the due tick feeds the due tick's step beside the search over every
label. Since the sign-off's bench takes at most twelve runs, ``labels_full`` was then moved into the
labels run as its last stream, where it reads the same 101.6%. Run 31 is the first placement of this
change.

A fifth change is for run 30's placement, which built the third change. Its only failing endpoints
(38 at 7.518 ns, worst -0.43 ns) were the closers' due ticks, now from the due tick itself: each bit
drives the compare of every label's newest tick and the tick's own arithmetic, about sixty loads, and
the buffer tree for them took 1.1 ns ahead of the search. The compare now reads four copies of the due
tick, each for a quarter of the labels, which the flow keeps apart in synthesis (``kept_registers`` in
the synthesis settings). Each closer gains 60 flops. The due tick and its copies load one shared next
value at every edge. Run 31's placement, where each copy had its own load enable, missed by 0.90 ns
from the pick through the step to the copies' enables, 75 loads. The copies load exactly what the due tick loads,
and ``tests/equiv/prove_due_copies.sh`` proves by induction that each equals it in every state (it
fails with one copy spoiled). With the copies replaced by the due tick the closer is the one before
the change. The ``due_copies`` assertion checks the same in every simulation, and the testbench runs
and ``tests/unit/run_plane.sh 48`` pass on it.

A sixth change is for run 32's global route, whose worst group was plane ``v``'s accumulator, from
``stage_1_from_written`` to ``stage_2_tick_charge`` (17 endpoints, worst -1.99 ns) and to
``stage_2_tick_factor`` and the combined record (-1.53 and -1.51 ns). Stage 1 selected the record from
the working register, the written register or the data flops before it formed the tick age, the
offsets, the merge compare and the subtracts, so the select and its fan-out to every bit of the record
led about 25 gates. In that placement most of the accumulator's cells lie south of its own macro row,
whose pins face north, and the path crossed the row three times. The select went south to its driver
and back north to the record multiplexer at the data flops, and the offset's upper bits went south
again to the merge compare. Stage 1 now combines each of the three records with the hit or the loser
record side by side, and the forwarding select only chooses the result ahead of the stage 2
registers. The accumulator is proven equal at its ports and in
every paired register (``tests/equiv/run_rtl_equiv.sh accumulator``, 1,909 signals), and the twelve
testbench runs and the unit tests pass on it. The unit was synthesized alone with the flow's mapping
and timed at the slow corner at 7.518 ns without wires, after buffering its high-fanout nets:

=========================================== ================= =================
Accumulator alone                           Before            After
=========================================== ================= =================
Cells (flops)                               4,427 (651)       6,328 (651)
Select to stage 2, gates and arrival        29, 4.45 ns       8, 1.31 ns
Worst path into stage 2, gates and arrival  29, 4.45 ns       35, 4.37 ns
=========================================== ================= =================

Every stage 1 path still maps to about 4.4 ns, since the mapping stops at its delay target. The gain
is the select's own nets, which left the arithmetic. The path from the data flops still crosses the
macro row once in a placement like run 32's.

A seventh change is for run 28's detailed route, whose worst path (-2.132 ns) ran from plane ``u``'s
``plane_time`` through the six compares of the horizon terms and the one-hot choice into the
``horizon`` register, which sits at the cuts behind a 0.514 pF net. Every compare between the terms
is now registered from the terms' next values, so the register is loaded through the choice alone,
and the head's corner takes part from its second cycle at the head (see "Closer and horizon"). Each
plane engine gains four flops. In the unit's own synthesis (``tests/unit/unit_area.sh plane_engine
48``) the longest logic path into ``horizon`` goes from 23 to 6 levels. The new compare registers are
reached through 26 and 29 levels, against 41 for the unit's longest path, and no placement of the
change has been run.

=================================================================== ===================================================
Run                                                                 Result
=================================================================== ===================================================
``tests/equiv/run_rtl_equiv.sh plane_engine`` against               18,320 of 18,321 signals proven; ``take_corner``
the commit before                                                   differs in the head's first cycle
The same with ``EQUIV_GOLD_EDIT=tests/equiv/corner_first_edge.py``, equal, 18,321 signals
which leaves the corner out of the old choice in
that cycle
``horizon_exact`` assertion (the horizon register                   holds in ``run_plane.sh 48`` and ``64`` and in 72
loads the least of the four terms)                                  case replays; fails in ``run_plane.sh 48`` when the
                                                                    closer's bound leaves out the records on their way,
                                                                    and in 6 of the 12 runs below with ``--assert``
                                                                    when the corner is chosen without a record
``tb/run.sh all``                                                   12 of 12 pass, figures as before
The same runs built with Verilator's ``--assert``                   12 of 12 pass
The same runs with counters on the exact choice                     13,172 first cycles at the head, none with the
before the corner's delay                                           corner below the root term; the corner is chosen
                                                                    in 400 cycles
``tests/unit/unit_area.sh plane_engine 48``                         38,262 cells and 4,716 flops, against 38,057 and
                                                                    4,712
=================================================================== ===================================================

An eighth change answers run 32's global route, where the closers' due ticks and their copies were the
second-worst group after the stage's repair: plane ``v`` from ``lookup_valid`` (-1.19 ns, 69 of the
200 worst endpoints), plane ``x`` from ``lookup_match[1]`` (-1.13 ns) and plane ``u`` from
``fetch_time[1]`` (-1.05 ns). Each path chose the lookup tick, subtracted the due tick and compared the
age with G before the handover could enable the step. Behind the step it met a 15-bit compare with the
floor again, because synthesis had merged the two compares of the first change after the second
freeze back into one behind the step's multiplexer. The closer now prepares the step in registers:

* The ages of the plane time and of the hit in lookup against the due tick (``reference_age``,
  ``lookup_age``) are formed one edge ahead for every value that the due tick can load, and the step
  and the restart choose one, so the step at a handover waits only for the compare of a register with
  G. A hit that decides at a read edge was the hit of ``lookup_tick`` in the cycle before, so its age
  is exact at every handover.
* The due tick and the next tick are compared with both floors in the step before the publish step,
  since neither floor moves there.
* The choices between these values are written as gates, and the next tick is formed from a copy of
  the due tick, so that synthesis can neither merge the compares behind a choice again nor fold the
  step into the increment's carry chain.

Each closer gains 19 flops, since the age of the plane time replaces the registered plane time. The
plane engine was synthesized alone with the steps of ``tests/unit/unit_area.sh`` and its logic levels
counted in the mapped netlist. These counts follow how ABC restructures the closer, so they are
estimates of the gain, and no placement of the change has been run yet.

================================================ ============== =============
Path into the due tick and its copies            Levels before  Levels after
================================================ ============== =============
deepest                                          41             22
from ``lookup_valid``                            41             19
from ``lookup_match``                            36             21
from ``fetch_time``                              41             none
from the due tick itself                         40             15
================================================ ============== =============

The path from ``fetch_time`` now ends at ``lookup_age`` after 25 levels, and the deepest path into the
due tick runs from the label taken at the last read edge through the search to the step. The change
was checked as follows:

================================================ ===================================================
Check                                            Result
================================================ ===================================================
``run_rtl_equiv.sh plane_engine`` against the    equal, 18,310 paired signals at its default of
revision before                                  64 labels, and 16,902 at 48 with the same Yosys
                                                 steps; not proven with one floor compare spoiled
                                                 (``due_restart``) or with the handover's age
                                                 taken against the wrong tick (``step_due``)
``run_rtl_equiv.sh closer``                      3,484 of 3,485; ``step_due`` differs at the
                                                 closer's own ports, which carry no relation
                                                 between ``lookup_tick`` and the handover
``prove_due_copies.sh``                          passes, and fails with one copy spoiled
Assertions ``reference_age_exact``,              pass in ``run_plane.sh 48``; each fails when its
``handover_age`` and ``floor_compares``          register is formed against the wrong tick
``run_plane.sh 48``                              passes; one cluster a tick takes 143 hits after
                                                 the first in 287 cycles with 93 handovers
``run_plane_case.sh``, every case with expected  72 of 72 pass
records, on every plane
``tb/run.sh all``                                12 of 12 pass; ``labels_full`` 101.6%, workload
                                                 99.6%, the other figures as before
``tb/run.sh selftest``, ``tests/xcheck/run.sh``  every planted fault fails its run; pass
``make unit-tests``, ``lint_plane.sh`` 48 and 64 pass (64 labels: 191 hits in 383 cycles with 125
                                                 handovers); lint clean
================================================ ===================================================

With ``tests/unit/unit_area.sh`` the closer maps to 9,610 cells and 857 flops against 8,758 and 838,
and the plane engine to 39,197 cells and 4,731 flops against 38,057 and 4,712, about 3,400 cells more
over the three planes. Most of the growth is the 15-bit differences behind the two ages.

A ninth change answers the ``bin_hold`` run (review row CL-18), which stopped at its first ``FORCED``
readback with 59 of 61 words taken. The burst counter set a plane's pass once that plane's horizon
reached the boundary plus W and kept it until the bin closed. Plane ``v``'s hit at 140,671 held its
plane time, and so its horizon, at 140,671 while it was queued, past the reach of 140,648 (the bin end
140,616 plus W). Once the hit opened its cluster the horizon fell to 140,544, but the pass stayed. With
all three planes passed, ``idle`` stayed low while the partner at 140,532 and the held survivors kept
``pending_time`` below the end, and only the words behind the readback could move plane ``v``'s
horizon. Each check now writes its plane's pass (``9873e9e``, ``c8af561``), so a pass falls within
three cycles of its horizon's drop, the counter reports idle and the readback is answered with the bin open.
A bin can therefore close later than before, while a horizon that has passed falls back, but never
earlier. A check against a reach that is still settling after a W write now clears the pass, where
the unit before kept the passes made against the old W. No flop is added.

================================================ ===================================================
Run                                              Result
================================================ ===================================================
``tb/run.sh all``                                13 of 13 pass, ``bin_hold`` included (it fails on
                                                 the unit before); workload 99.6%, the other
                                                 figures as before
The same runs built with ``--assert``            13 of 13 pass
``tests/unit/run_burst.sh``                      passes with a new section in which plane ``v``'s
                                                 horizon falls back below the end while a survivor
                                                 waits; on the unit before it fails there alone
                                                 (``idle`` stays low)
``tests/equiv/run_burst_compare.sh 45708c5``     equal bins and candidates (571 bins with a count,
                                                 18 candidates); its horizons only rise, so it does
                                                 not reach the change
``make unit-tests``, ``bench-selftest``,         pass; every planted fault fails its run
``xcheck``, ``proofs``, ``model-test``,
``cases-check``
Sign-off function checks                         bench 16 of 16 items; coverage 98.87% of lines
                                                 (2,629 of 2,659, before 2,630 of 2,660) and
                                                 97.58% of branches (887 of 909, before 889 of
                                                 911, the two removed ones covered); mutants 22
                                                 of 30 (bar 26) and control 18 of 20, the draw
                                                 and the survivors of run 39
================================================ ===================================================

The unit was synthesized alone with ``tests/unit/unit_area.sh burst_counter`` and its logic levels
counted in the mapped netlist:

=========================================== ================= =================
Burst counter alone                         Before            After
=========================================== ================= =================
Cells (flops)                               8,192 (1,197)     8,058 (1,197)
Levels into ``passed``                      22                20
Levels into ``idle``                        5                 5
Deepest path of the unit                    26                26
=========================================== ================= =================

ABC moves unchanged endpoints of the unit by up to two levels between these runs, so the table shows
no loss rather than a gain. No placement of the change has been run, and the routed base of run 28
and ECO round 1 were built from the RTL before it.

A tenth change answers the ``queued_hit`` run (review row CL-19), in which 37 bins closed early and
74 of 171 replies differed from the model. While a hit was the oldest word not yet applied on its
plane, the plane term held the horizon at the hit's tick t, and the horizon fell to t - 127 only
when the decision term took over, three cycles after the decision. The burst counter passed all
three planes inside that lead. The decision term now stays on while the oldest word not yet applied
is a hit (``3178228``, see "Closer and horizon"), so the horizon is at most the decision register's
time minus 127, which is never above t - 127. No flop is added, and the flag only chooses
between the term and NEVER.

================================================ ===================================================
Run                                              Result
================================================ ===================================================
``tb/run.sh all``                                14 of 14 pass, ``queued_hit`` included (171 replies
                                                 as the model, 74 wrong before); workload 99.6%,
                                                 the other figures as before; ``one_bank``,
                                                 ``double_step`` and ``carry_pair_early`` fail as
                                                 listed misses
Queued hit probe of ``tb/run.sh``                0 lead cycles in every run, against 26 in
                                                 ``workload`` and 3,189 in ``queued_hit`` before;
                                                 975 checks inside a queued hit's window, no pass
                                                 taken in them; a lead cycle now fails the run
``carry_pair`` in the burst run                  passes with 231 dropped words. The RTL fails at
                                                 every count tried up to 229 (review row CL-20)
                                                 and passes at every count tried from 230 to 400.
                                                 Mutant 5 (a scratch copy) fails at every
                                                 count from 225 to 232 and passes from 233 to 240
``make unit-tests``, ``model-test``,             pass; every planted fault fails its run
``cases-check``, ``bench-selftest``,
``xcheck``, ``proofs``
``tests/unit/run_plane_case.sh``, every case     93 of 93 pass
with expected records, on every plane
``tests/unit/lint_plane.sh`` 48 and 64           clean
``make proof-horizon``                           on ``9b20bf4``, with ``stored_hit`` driven under
                                                 the plane FIFO's rules, ``horizon_exact`` holds
                                                 for 25 cycles after the channel-table clear (12
                                                 minutes, the same bound as before), and the copy
                                                 without the root term fails at cycle 9. The same
                                                 target proves the FIFO rules by induction. It
                                                 checks the choice of the least term, not the new
                                                 bound
Sign-off function checks                         bench 16 of 16 items; coverage 98.87% of lines
                                                 (2,629 of 2,659) and 97.58% of branches (887 of
                                                 909), as before; mutants 23 of 30 (bar 26) and
                                                 control 18 of 20, the draw and the survivors of
                                                 run 43, with mutant 5 still caught by
                                                 ``carry_pair`` in the burst run
================================================ ===================================================

The plane engine was synthesized alone with the steps of ``tests/unit/unit_area.sh`` at 48 labels and
its logic levels counted in the mapped netlist:

=========================================== ================= =================
Plane engine alone                          Before            After
=========================================== ================= =================
Cells (flops)                               41,388 (4,735)    41,576 (4,735)
Levels into ``horizon``                     6                 6
Levels into the compare registers           26 to 29          27 to 29
Levels into ``decision_horizon``            15                14
Deepest path of the unit                    35                35
=========================================== ================= =================

Of the compare registers, ``corner_least`` goes from 28 to 29 levels and ``root_before_plane``, which
does not read the decision term, from 26 to 29, so ABC moves these endpoints by up to three levels
between runs and the table shows no loss at the deepest compare rather than a gain. No placement of
the change has been run.

No revision has been signed off yet. The base revision at 133 MHz is the sign-off level ``lect``. Once the base is frozen, its
RTL, SRAM placement, pins, outline and power grid stay as they are, so that make rebuilds the same
database. The 138 MHz revision ``lect_eco`` is made by timing ECO rounds on the routed base database.
The rounds add no flops, touch at most 6% of the standard cells and are each recorded with their
figures in runs/. The delays in this document come from Liberty and LEF data and are estimates until
placement and routing give real figures. The cell and flop counts come from run 01.

An eleventh change answers the ``one_bank`` and ``double_step`` runs (review rows CL-21 and CL-22). In
the channel table a hit that reads its own dirty word, not yet visited in the pass, is also that
word's sweep visit, and the write-back goes out with the hit's own write. A visited bit per word and
bank lets the pass step over those words, a group of eight words with nothing left to visit is passed
in one cycle, and a pass that began at the reference of the pass before it starts again once the
last issued time moves (see "Channel table and sweep"). The coincidence run then showed a fault of
the burst counter, which now sets the bin again when a count arrives in its probe step (review row
CL-22). Cycle timing changes, so no equivalence is claimed, and the records are checked instead. The
table gives the runs on ``8bd0154``, before the tenth change was merged with it:

==================================================== ==================================================
Run                                                  Result
==================================================== ==================================================
``tb/run.sh all``                                    15 of 17 pass, ``queued_hit`` and
                                                     ``carry_pair_early`` fail as listed misses;
                                                     ``one_bank`` 100.4% (87.7% before),
                                                     ``double_step`` 99.1% (93.2%), workload 99.6%,
                                                     time_steps 101.0%, the other figures as before
The same with one part of the change taken out       ``one_bank`` 89.0% without the hit visits;
                                                     ``double_step`` 96.2% without the group step and
                                                     98.4% without the restart
``tb/run.sh selftest``                               24 planted faults, each fails its run, among
                                                     them a 5% cut of the allowed cycles and a
                                                     corrupted record of each new run
``make unit-tests``                                  pass; ``run_plane.sh 48`` takes 143 hits after the
                                                     first in 287 cycles, the track in 31
``tests/unit/run_plane_case.sh``, every case with    93 of 93 pass
expected records, on every plane
``make xcheck``, ``xcheck-selftest``, ``proofs``,    pass; every planted fault of the self-tests
``model-test``, ``cases-check``, ``docs-check``      fails as it must
Sign-off function checks                             bench 16 of 16 items; coverage 98.887% of lines
                                                     (2,666 of 2,696) and 97.616% of branches (901 of
                                                     923); mutants 23 of 30 (bar 26) and control 18
                                                     of 20 on a new draw, survivors 2, 7, 13, 19, 24,
                                                     29 and 30, and 98 and 109
==================================================== ==================================================

The two-loser section of ``run_plane.sh`` changed the gap from 2 to 8 directly at the engine, after
hits that read the words of its clusters with entries more than 2 ticks old. Those reads now sweep
the words and empty the entries, so the section failed. Its hits at 4304 now come at 4302, the hit at
4305 on wire 436 follows the gap change, and the gap changes eight cycles after the hit at 4303 is
sent. On
both the RTL before and after the change the decision at 4305 still has two losers, and the section
passes.

Each unit was synthesized alone with the steps of ``tests/unit/unit_area.sh`` (the channel table
with ``LABELS`` of 48), and its logic levels were counted in the mapped netlist from any register,
macro output or input:

=========================================== ================= =================
Channel table alone                         Before            After
=========================================== ================= =================
Cells (flops)                               5,628 (690)       7,353 (820)
Deepest path from the macro data flops      23                23
Deepest path of the unit                    23                24
Levels into the sweep pointer               16                21
Levels into the macro data and mask inputs  6                 13
Levels into the macro enable                12                16
=========================================== ================= =================

=========================================== ================= =================
Burst counter alone                         Before            After
=========================================== ================= =================
Cells (flops)                               8,058 (1,197)     8,185 (1,197)
Deepest path of the unit                    26                26
Levels into the boundary                    24                24
=========================================== ================= =================

Over the three planes and the burst counter the change adds 390 flops and about 5,300 cells. The data and mask inputs of
the channel-table macros now pass the write-back merge, a compare of the queued word address with
the hit's word. No placement or timing run of the change has been made, and the gate-level bench has
not been run with it.

A twelfth change is for run 56's routed layout, where 1,370 endpoints fail 7.518 ns. About 400 of
them start at ingress's ``TICK_GAP`` register (``configuration[119]``, bit 1 of G, and its
neighbours). The one register fed the gap tests of ingress and of all three plane engines (the
closer, the channel table and the fetch and fold age tests), so placement built a buffer tree across
the die and the local loads sat at its leaves. Two of those paths at the slow corner:

::

   configuration[119]_reg/Q -> 6 buf_16/buf_8 stages -> fanout95109/X (buf_1, 0.24 pF, 1.5 ns slew)
     at 6.09 ns -> ingress logic -> u_ingress.stream_high_less[34]_reg/D   slack -1.738 ns
   configuration[119]_reg/Q -> same tree -> u_plane_0.u_closer ... -> due_copy[32]_reg/D  -1.426 ns

Each plane engine now loads its own copy of the gap at every core clock edge and uses only that copy,
and ingress keeps the register for its hit hold. The register then drives ingress's own logic and
three flops. The copy lags a write by one edge, which is not seen at the ports (see "Channel table
and sweep"). Cycle timing changes in the cycle after a gap write, so no equivalence is claimed.

==================================================== ==================================================
Check                                                Result
==================================================== ==================================================
Synthesis (``flow/synth.tcl``)                       174,190 logic cells and 21,416 flops, against
                                                     174,229 and 21,392, with three copies of 8 flops
                                                     (``u_plane_0`` to ``u_plane_2``). The eight gap
                                                     bits of the register drive 5 to 7 pins each,
                                                     against 51 to 78.
The flow's steps up to ``coarse``, then ``flatten``  three copies with ``kept_registers``, one without
and ``opt_merge``
``tb/run.sh tests``                                  24 of 24 pass, figures as before
``tb/run.sh selftest``                               28 planted faults, each fails its run
``gap_copy_current`` assertion                       holds in every simulation of this table, and
                                                     fails in ``run_plane.sh 48`` and in the
                                                     ``gap_change`` run when the copy loads only while
                                                     ``sweep_request`` is high
``make unit-tests`` plane runs (``run_plane.sh``     pass, and the bad, gate and spoiled runs fail as
48 and 64, ``bad``, ``badgate``, ``spoil``)          they must
``tests/unit/run_plane_case.sh``, every case with    156 of 156 pass
expected records, on every plane
``make proofs``, ``tests/xcheck/run.sh`` and         pass, and the planted faults of the self-tests
``--selftest``                                       fail as they must
``tests/formal/prove_horizon.sh``, bounded over      passes with G held at 8, the copy's reset
25 cycles after the clear                            value (its self-test was not run)
==================================================== ==================================================

The flow as it stands runs no ``opt_merge`` after ``flatten``, so the copies also survive without
``kept_registers``, which guards them against a later change of the script. No placement or timing
run of the change has been made.

A thirteenth change is for run 58's global route, where plane ``v`` leads the failing paths after
the stage's repair. From ``lookup_valid`` (-3.18 ns) the path chose ``plane_time_now`` among its six
sources and drove it over a 0.74 pF net to the idle test's compare with ``plane_time``
(``quiet_passes``, ``stable_cycles``, ``settle_cycles``, ``idle``, ``busy_hold`` and
``gate_enable``) and to the compares of the horizon terms. From the FIFO head's ``is_time``
(-2.85 ns) it crossed a 0.96 pF net into ``hit_waiting`` and the decision term's compares, and from
the head's time (-2.27 ns) it ran through the 27-bit increment of the issue reach. In run 58's
placement, plane ``u`` also failed from the closer's first spare into the head's corner tick
(-1.14 ns). The change keeps every port and every paired register as it was:

* The idle test compares each source of the plane time with ``plane_time`` on its own, and the
  source flags choose one result.
* The choice of ``plane_time_now`` is made by four flags (``time_from_lookup``, ``time_from_fetch``,
  ``time_from_issue``, ``time_from_port``), registered one-hot from the stages' next valid bits. The
  ``time_source_current`` assertion compares them with the valid bits.
* The compares with the decision term are made with the plane floor and with NEVER side by side (see
  "Closer and horizon").
* The issue reach is added in three parts (bits 21:8, 34:22 and 61:35), with a flag for middle bits
  that are all one. The ``reach_current`` assertion checks it against the issue time plus 256.
* The closer places the corners of the first spare and of the arriving record in parallel, and the
  spare's valid bit chooses one.

Each plane engine gains five flops. The plane engine was synthesized alone with the steps of
``tests/unit/unit_area.sh`` and ABC's buffering to a fanout of 16, and timed by OpenSTA at the slow
corner without wires or clock tree. The table gives the cells on the slowest path from each start:

====================================================== ============== =============
Path                                                   Cells before   Cells after
====================================================== ============== =============
``lookup_valid`` to ``quiet_passes``                   20             17
``lookup_valid`` to ``settle_cycles``                  24             16
``lookup_valid`` to ``idle`` and ``gate_enable``       22 and 23      14 and 15
``lookup_valid`` to ``root_before_plane``              28             none
``lookup_valid`` to ``corner_least``                   26             13
FIFO head ``is_time`` to ``corner_least``              23             9
FIFO head ``is_time`` to ``root_before_decision``      22             6
FIFO head time bit 10 to the issue reach               28             20
Closer ``spare_valid[0]`` to the head's corner         31             12
Cells of the plane engine                              52,788         53,807
====================================================== ============== =============

The path from the root bound to ``corner_least`` goes from 26 to 33 cells, at about the same delay
(3.49 against 3.64 ns), and in run 58 most of its delay was hold buffers on the root bound. The
deepest path into the head register now starts at ``last_time`` (28 cells before and after).

==================================================== ==================================================
Check                                                Result
==================================================== ==================================================
``tests/equiv/run_rtl_equiv.sh plane_engine``        19,720 signals, all proven; the old reach bits and
against ``bd3a509``                                  the closer's chosen newest tick are no longer
                                                     paired, while ``issue_reach``, ``last_reach``,
                                                     ``time_jump`` and ``plane_time`` are
``tests/equiv/run_rtl_equiv.sh closer``              3,973 signals, all proven
The same for ``plane_engine`` with                   63 signals unproven
``time_from_fetch`` blind to ``lookup_valid``
``tb/run.sh tests``                                  24 of 24 pass, figures as before
``make unit-tests`` plane runs (``run_plane.sh``     pass, and the bad, gate and spoiled runs fail as
48 and 64, ``bad``, ``badgate``, ``spoil``)          they must
``time_source_current`` and ``reach_current``        fail in ``run_plane.sh 48`` with the fetch flag
                                                     blind to ``lookup_valid`` and with the bottom
                                                     part adding two. A fault in the middle carry
                                                     passes it, since its times stay below 2^22
``tests/unit/run_plane_case.sh``, every case with    192 of 192 pass
expected records, on every plane
``tests/unit/lint_plane.sh`` 48 and 64               clean
``tests/formal/prove_horizon.sh`` and ``--selftest`` passes over 25 cycles after the clear; the copy
                                                     without the root term fails at step 9
==================================================== ==================================================

A fourteenth change takes the remaining groups of run 58's global route outside the plane engines,
again without changing a register's function. Each item moves a late term to the last select of its
cone:

* Ingress enables the configuration registers, the reply and the quiet count with ``register_go``
  for a register word, in place of ``pop``. A register word pops exactly when ``register_go`` is high,
  and ``pop`` carried the hit hold and the span checks (418 endpoints from ``end_distance``, -2.22 ns).
* The burst counter prepares each bin register's next value with and without a close or jump, and
  the compare of the boundary with ``pending_time`` picks one in the last select (196 endpoints from
  ``pending_time`` and ``boundary``, -1.28 ns). The counter grows from 8,049 to 8,791 cells with the
  same 1,204 flops.
* Coincidence settles its send, count and take flags for each candidate survivor, picks them by the
  round-robin grant, and applies the insertion (which waits for the arbiter) last. The decide, force
  and mark starts are formed without the insertion offer. These are the paths from the cuts' held
  survivor into ``pending_time``, ``run_least`` and ``count_time`` (-2.64 ns).
* The cuts compare a survivor's corner with the plane's horizon as a prefix tree.

==================================================== ==================================================
Check                                                Result
==================================================== ==================================================
``tests/equiv/run_rtl_equiv.sh`` against             ingress 3,945 signals, burst counter 1,897,
``bd3a509`` (ingress against ``dce5441``)            coincidence 4,387, cluster cuts 221, all proven;
                                                     the self-test copies of the burst counter,
                                                     coincidence and cuts are found unequal
``tests/unit/run_burst.sh``, ``run_bin_close.sh``,   pass
``tests/equiv/run_burst_compare.sh``,
``run_coincidence.sh``, ``run_ingress.sh``
``tb/run.sh tests`` on each unit's own branch        24 of 24 pass, figures as before
==================================================== ==================================================

Run 60 (``2698058``) is the first layout of the thirteenth and fourteenth changes. It places at
-0.791 ns and builds its tree at -0.926 ns, against -1.152 and -1.402 ns in run 58, but its global
route stopped with 133 overflows after 50 iterations. The flow now derates Metal3 by 0.45 and Metal4
and Metal5 by 0.1, with which the same tree routes without overflow, and repairs slew and capacitance
once more after the global-route stage's last incremental route. Run 61 ends that stage at
-3.017 ns and routes in detail with no violations, at -3.505 ns on the flow's extraction, and after the routed repair the sign-off's timing checks
read -3.382 ns at 924 endpoints. Its failing paths are set by the clock tree's
nets, which the global route detours to several times their span: the skew they add makes the
stage's hold repair put delay cells on 890 of the 2,093 failing setup paths.

ECO to 138 MHz
--------------

The 138 MHz revision is made from the routed base database by timing ECO rounds. The RTL, the SRAM
places, the pins, the outline and the power grid stay as in the base, and no flop is added. The
rounds may resize, add or move at most 6% of the base's standard cells. Everything that the rounds
write goes to ``build/lect_eco/``. ``make eco`` copies the base's ``6_final.odb`` there as
``eco_0.odb`` and works on the copy, so ``make`` still rebuilds the base from its own scripts.

The constraints are the functional ones with ``CORE_PERIOD`` at 7.246 ns. The setup uncertainty
follows the period (0.218 ns), and the port budgets are shares of the period, so they scale with it
(``tp_*`` 4.710 ns outside, core reset and test inputs 3.623 ns). The link side keeps its 10 ns.

Rounds
~~~~~~

Each round is one OpenROAD session (``flow/eco_round.tcl``) with its own settings in
``eco/round_N.tcl`` and its own checkpoint ``eco_N.odb``. Round N reads ``eco_(N-1).odb`` and the
slow and fast SPEFs of that database, one per corner, so that repair sees the loads that sign-off
sees. The base's SPEFs are extracted by the flow with the sign-off's capacitance factors, or taken
from a sign-off run (``ECO_BASE_SPEF``). A round then runs:

* removal of fill and decap, and the start of an incremental global route;
* ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` at the slow and fast corners
  together, with the round's margin, share of the TNS and number of passes;
* a stop if the flop count has changed;
* ``detailed_placement`` with every unchanged cell ``LOCKED``, so that only new and resized cells
  move;
* ``dbWire_destroy`` on every net of a new, resized, moved or rewired cell, the end of the
  incremental global route, decap, and a detailed route of those nets;
* up to three rounds of antenna repair and detailed route, then fill and the power grid check;
* the database, DEF and netlist, and a count of the cells touched.

Extraction runs in a session of its own (``flow/eco_extract.tcl``), because a database extracted in
the routing session stops the next detailed route (DRT-1010). It writes the SPEFs of the next round
and times the database at 7.246 ns.

A timing ECO changes no function, so ``eco/`` holds only the rounds' settings. A functional change
would come as a patch in ``eco/`` that make applies to a copy of the RTL and the testbench. That
copy would be synthesized again, and the sign-off's ``files.synth`` would then name the new netlist.

Cells touched
~~~~~~~~~~~~~

The base's standard cells are its instances other than macros, fill and decap (tie cells and antenna
diodes count). For each round we count the cells resized (new master), added, moved (same master,
new place or orientation) and removed, each against the base's standard cells. Rewired cells keep
their master and place and only have a new connection, from a pin swap or from a removed buffer on
one of their nets. Their nets are routed again, but they are not counted. The shares of all rounds
are added, so a cell touched in two rounds counts twice. ``make eco-cells``
(``flow/checks/check_eco_cells.py``) prints the counts, writes the table ``runs/eco_rounds.rst``
and fails above 6% in all or on a changed flop count.

Frozen layout
~~~~~~~~~~~~~

Up to 6% of the cells may move, so the sign-off's ``[frozen]`` placement item cannot be used. The
``lect_eco`` configuration keeps ports, logic, pins, outline and the clock tree, and holds the
TopMetal1 grid and its vias to Metal5 through its layers item. Metal5 also carries signals, so its
straps can't be held that way. ``make eco-macros`` (``flow/checks/check_eco_macros.py``) compares
every round with the base instead: each SRAM's master, place and orientation, the die, and every
Metal5 shape of ``VDD`` and ``VSS``. ``make eco-selftest`` shows both own checks failing on spoiled
copies of their inputs, and ``make eco-macros-database-selftest`` shows the macro check failing on a
copy of the base database with one SRAM moved by 1 um.

Equivalence
~~~~~~~~~~~

The ECO netlist is proved against the frozen design by the sign-off's ``equiv`` and ``rtl`` checks
at the ``lect_eco`` level. Both run in every full run and the configuration does not exclude them.
``equiv`` compares the final netlist with the base's synthesized netlist (``files.synth`` is
``build/lect/1_synth.v``), register by register, and fails on any undecided point. ``rtl`` compares it
with the frozen RTL of ``design.json``. The scan ports and chains that the RTL lacks are compared with
``scan_en`` held at 0, as at the base level (``[[inserted]]``). Repair keeps register names, and its
moves (sizing, buffers, pin swaps and cloned gates) are those that the ``[frozen]`` logic item
allows, so we expect both proofs to need no new setting. Neither has run on an ECO database yet.
The ``frozen`` check also counts the cells
added, removed, resized and moved against the base, and the configuration's goal
``eco_touched_pct`` holds their sum to 6% of the synthesized logic cells. That count is below the
routed base's standard cells, so the goal reads high against our own count.
