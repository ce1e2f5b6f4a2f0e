mtt protocol model
==================

The translation and invalidation protocol of mtt is checked by two Murphi models. The message model in ``model/mtt_messages.m`` holds the agents of the protocol and the
messages between them, with every interleaving allowed. The pipeline model in ``model/mtt_pipeline.m``
steps the lookup pipeline edge by edge, because the pipeline reads the region and page rows in one
cycle and updates the pending table and the rows several cycles later. Both are checked with rumur on
4 threads. ``make model`` generates, compiles and runs them into ``build/model/`` and fails on an
error, a deadlock, a cover property not reached or a run longer than 300 s. It also runs five copies
of the message model that it generates by changing constants. Two have more lookups or keys (see
Sizes), and they must pass. The other three each remove or change a rule of the region-way protection,
and each must fail on the progress assertion. It runs outside CI.

Message model
-------------

The message model contains the lookups, the region set, the page cache, the pending table with its
overflow list, the walker, the host, the invalidation engine with its fence counter, the sequencer,
the dead list and both scans. A lookup is accepted and reads the region set in one step, because it
does so in its first cycle, and it reads the page cache and translates in a second step. A miss
merges into a matching entry, allocates a free one or joins the overflow list. The walker answers
each miss with one fill, in any order and after any delay, and it reads the host tables when it takes
the miss, which gives the oldest data it could return. Region fills and commands pass through the
sequencer, which does one read-modify-write at a time. Each write increments the slot's generation,
broadcasts, stale-marks lookups and entries, records a dead pair and, on a wrap, starts the blocking
scan with lookups held off. The background scan reads a set in one step and writes its reclaim mask
in its next step, and a fill between the two clears its way from the mask.

The fill port takes one fill at a time. A page fill holds the port until it is written. A region fill
goes to the invalidation engine's holding register if that is empty, and otherwise waits at the port,
which then takes no other fill. The engine takes the waiting region fill at the end of the held
fill's write.

A way is protected while a page entry of its slot is valid and not stale, and while a lookup that a
fill of the way replayed has not yet passed the translate step unmarked. These lookups are the waiters
of the region fill that wrote the way and of every page fill written under its slot. A held region
fill waits while both ways of its set are protected, and commands and page fills go ahead of it. The
engine remembers each way that it sees free of protection during the wait. The model records such a
way after every step that can end a protection, so every state of the model is taken to last at least
one cycle. Once a way has been remembered the fill may start, in that step or any later one, even if a
page miss has protected the way again in between. It takes an invalid way first and then the
remembered way. When both ways were remembered it may take either, which stands for the free-running
victim counter. The model has no cycles, so the bound of 1,023 cycles is replaced by what it implies,
because it is longer than a walk, a page fill write and a replay. The bound may pass once every walk
sent before the wait began has been answered and no page fill or replayed lookup is still pending,
and the fill may then start on either way. While the held fill waits on protection, with no way
remembered, a region fill at the port may be dropped. Its entry is freed without a write and its
lookups are replayed, so they miss the region and walk again. The model has one region set and no parked
register, so every fill at the port is of the held fill's set. The parked register, which lets fills of
other sets go ahead, and the fill of another set that the block writes from the fill port while two
fills wait are left out.

Every message is received by a ``switch`` on the receiver's state, and a state that does not expect
the message reaches an ``error``. This covers a fill for an entry that is not waiting for one, a miss
for an entry that the walker already serves, a replay for a lookup that is not waiting, a response
for a lookup that is not responding, a region write or blocking-scan end for a command that is not in
the matching state, a second command before the fence, and a fence for no command.

Pipeline model
--------------

The pipeline model has one rule, a rising edge of ``clk``, whose parameters are the inputs of that
edge (a lookup and its page, a command, a fill for one entry, ``resp_ready``). Lookups move through
L0 to L7 one stage per edge and never stall. The model contains the pending table with late merges,
the sequencer, the background scan with its lagged reclaim write, the blocking scan, the replay list,
the response queue and the fence counter. Only the stalls and bypasses of the specification are
modelled. What enters L0 is chosen one edge ahead, with ``lookup_ready`` low for a bubble. The order is
the hold-off, the background scan slot, a sequencer or page-fill bubble, a replay and then a new
lookup, and one bubble can carry a region operation and a page operation.

The table gives each event's edge. A lookup entering L0 at edge n, the sequencer's read at edge R, a
page fill whose bubble enters L0 at edge n and a wrapping write at edge W are the references.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Edge
   * - Lookup region read, page read
     - n+1, n+4
   * - Lookup translate and pending-table update
     - n+7
   * - Response port register, first transfer
     - n+8, n+9
   * - Sequencer read bubble in L0, read, write bubble in L0, write
     - R-1, R, R+1, R+2
   * - Hold-off, first L0 slot refused after a read of the last generation
     - R+2
   * - Page fill write, entry matchable until
     - n+4, n+7 (released and waiters replayed)
   * - Background scan slot
     - every fourth L0 slot, acting at its page slot
   * - Blocking scan reads, reclaim writes, end of hold-off
     - W+4 and W+5, W+6 and W+7, W+7

Sizes
-----

Each model has the smallest size at which its requests collide. The message model has three keys so
that a refill can evict another key, which two keys in two ways cannot do. This is also the smallest
size at which region fills can evict each other for ever (design review, case S6). Two keys take turns
in one way while the third stays in the other, so two lookups are enough. At two lookups, however, a
fill never finds both ways protected, because its own lookup is one of the two. The copy with three
lookups and three entries reaches the wait. It leaves out host commands. A run of it with commands and
without the background scan had explored 27.5 million states without error when it was stopped at
300 s.

A region fill can wait at the fill port behind a held one that waits on protection only if a second
key of the set is not resident while both ways are protected. With three keys and both ways valid
only one key is not resident, so the drop needs a fourth key. It also needs four lookups, one for each
protected way and one for each of the two region fills. The copy with four keys has four lookups, an
entry for each and a 1-bit generation, allows one lookup per key and leaves out host commands. At a
2-bit generation it took 7,107,102 states and 684 s, most of that time in the liveness proof. Without the
limit of one lookup per key it had explored 40.5 million states without error when it was stopped at
900 s. With two entries instead of four it fails, as described under Findings.

The pipeline model was cut down to one key to finish within 300 s, and its own table below says what
that leaves out.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - Message model
     - Message model, three lookups
     - Message model, four keys
     - Pipeline model
   * - Keys sharing the region set
     - 3
     - 3
     - 4
     - 1
   * - Region ways
     - 2
     - 2
     - 2
     - 1
   * - Page sets and ways per set
     - 1 and 1
     - 1 and 1
     - 1 and 1
     - 2 and 1
   * - Pending entries
     - 2
     - 3
     - 4
     - 2
   * - Lookups in flight
     - 2
     - 3
     - 4, one per key
     - 2
   * - Generation
     - 2 bits
     - 2 bits
     - 1 bit
     - 2 bits
   * - Dead-list entries
     - 1
     - 1
     - 1
     - 1
   * - Commands in flight
     - 1
     - 0
     - 0
     - 1
   * - Response queue
     - 2
     - 3
     - 4
     - 2

Idle fields are undefined: free entries, empty lookups and stages, stale entries and stale lookups
(whose match and read data are never used again), a lookup's read data once it is queued or waiting,
a dead line's generation and, while no region fill is held, the remembered ways in the message model.

Properties
----------

Ghost state gives each copy of a registration an age. A region row, a region fill in flight and the
data that a lookup has read are current when they hold the key's registration. They become replaced
when a command for the key is accepted, because the host changes its tables before it sends the
command. A page line is never older than the row it was filled under, so the row's age stands for
both. A ghost bit marks a page line live until its slot is written again.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Ownership
     - One way per key. One non-stale entry per miss. No second live line for one page, asserted at
       each page write. The walker serves exactly the entries that sent a miss. A waiting lookup names
       a busy entry. A live line carries its slot's generation. No scan reclaims a live line. No line
       of a wrapped slot is left when its blocking scan ends. The pipeline model also checks that no
       lookup shares a region or page macro slot with a bubble's operation.
   * - Data
     - No response that transfers at or after the edge where its command's fence rises carries the
       replaced registration. The message model ages replaced copies to fenced when the fence is
       presented and checks each response. The pipeline model asserts, on the edge where the fence
       rises, that no row, non-stale region fill or lookup still holds the replaced registration.
       A non-stale lookup that hit a wrapped slot must not read the page macros before the slot's
       blocking scan ends.
   * - Order
     - Fence words follow their commands one at a time, and a fence for no command is an error. In
       the pipeline model a response of a lookup that was never replayed must not leave ahead of an
       older such response.
   * - Deadlock
     - Rumur's deadlock check on both models. The message model also has the liveness property that
       from every state some path completes every lookup and command. In the four-key copy these
       cover the fill port, which a region fill behind a held one can block.
   * - Progress
     - In the message model, at most six region fills write a row between two lookups that complete
       their translation. A command write starts the count again, because a host that reregisters a
       key over and over can keep its lookups from completing. Six fills are three rounds of the
       shortest livelock, in which two keys take turns. With the protection rule the count reaches
       2, 3 and 3 in the message model and its copies with three lookups and four keys, measured by
       cover probes, so it never passes the number of lookups.
   * - Reach
     - The three-lookup copy must reach a state in which a held fill, with both ways protected, may
       start on a way that it saw free. The four-key copy must reach that state and one in which a
       region fill waits at the fill port behind a held fill that waits on protection. Rumur counts
       a cover property that is never reached as an error.

Rumur's liveness property cannot show the livelock of case S6. It asks only that from every state
some path completes every request, and the walker could always answer in an order that lets a lookup
complete. The progress count is a safety property, so the livelock fails it after a few turns.

A dropped region fill is not counted, because it writes no row. Drops repeat only while the held fill
waits on protection, which walks and replays end, and the model lets the walker take as long as it
likes. Counting drops would therefore fail on a slow walker rather than on a livelock. A key whose
fill is dropped walks again, and its next fill can meet another held fill that waits. The model has
no cycles and does not bound that wait.

The model shows why a held fill must not give up when a region fill waits behind it (see Findings),
but it cannot show why the engine remembers a way that it saw free. Without the memory, a held fill
starts only in a step in which a way is free. A fill that lets such a step pass, which the model
allows because it has no cycles, only waits longer, and it writes no row while it waits. The progress
count, which counts rows written, and the liveness property, which asks only that some path completes,
cannot tell that wait from any other. Copies of the three-lookup and four-key models without the
memory pass, with 1,903,296 and 176,416 states. The memory matters in the design because the fill
starts some cycles after the way is free, once a record is free, and reads its set some cycles after
the start. A key whose lookups keep a walk in flight can protect the way again in between.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Model
     - States
     - Rules fired
     - Result and checker time
   * - Message model
     - 6,691,014
     - 25,305,156
     - no error, 194 s
   * - Message model, three lookups
     - 3,874,297
     - 14,747,347
     - no error, cover reached 25,472 times, 200 s
   * - Message model, four keys
     - 469,874
     - 2,024,268
     - no error, covers reached 3,974 and 15,503 times, 38 s
   * - Pipeline model
     - 8,907,500
     - 23,287,600
     - no error, 75 s
   * - Message model without region-way protection
     - 799,388
     - 2,569,119
     - progress assertion fails as required, 4 s
   * - Message model without protection after a page fill
     - 3,458,193
     - 12,009,036
     - progress assertion fails as required, 24 s
   * - Message model, four keys, held fill gives up when a region fill waits behind it
     - 61,960
     - 198,613
     - progress assertion fails as required, 1 s

These figures come from ``make model`` on 4 threads. The whole target, with generation and compilation,
took 10 min 23 s of wall time. The three copies that fail are generated from the message model, the
first two at its own size and the third at the size of the four-key copy, and their traces are
described under Findings. Their state counts and trace lengths change from run to run, because the 4
threads reach the error in a different order. In the message model and its two passing copies most of
the time goes to the liveness proof. The three-lookup copy is the longest, at two thirds of the
300 s limit.

Each rule below was checked by a run that removes it from a copy of a model. Every run that fails shows
that its rule is needed and that the check can fail. The last two runs pass. The first of them is
explained in the row, and the second under Properties.

.. list-table::
   :header-rows: 1
   :widths: 38 42 20

   * - Rule removed (pipeline model unless marked)
     - First check that fails
     - Trace length
   * - Stale marking of the lookups in L3 to L7 after the write edge instead of L2 to L6
     - replaced translation still deliverable at its fence
     - 20 edges
   * - Stale marking without L6
     - replaced translation still deliverable at its fence
     - 27 edges
   * - Fence counter without the response in L7
     - replaced translation still deliverable at its fence
     - 43 edges
   * - Fence raised on the edge of the last counted transfer
     - translation delivered after the fence
     - 40 edges
   * - Page entry freed at its fill's write, without late merges
     - second line for one page
     - 57 edges
   * - No stale check at the page fill write
     - live lines carry their slot's generation
     - 40 edges
   * - No stale check at the region fill write (design review, case R7)
     - replaced data only while its command is in flight
     - 20 edges
   * - Hold-off from the write instead of the read
     - page read of a wrapped slot before its blocking scan ended
     - 45 edges
   * - A fill leaves the scan's reclaim mask as it was (design review, case R3)
     - reclaim of a live page line
     - 50 edges
   * - No write slot and broadcast for a key that is not resident
     - replaced registration still to be filled at its fence
     - 13 edges
   * - Fence counter set to zero at the write (message model)
     - translation delivered after the fence
     - 20 steps
   * - Region-way protection, so that a fill takes any valid way (message model, design review,
       case S6)
     - region fills without a completed lookup
     - 43 steps
   * - Protection of a slot by the lookups that its page fill replays (message model)
     - region fills without a completed lookup
     - 65 steps
   * - Protection of a slot by its valid page entries, and by the lookups that its page fill replays
       (message model)
     - region fills without a completed lookup
     - 61 steps
   * - Drop of a region fill behind a held fill that waits on protection, so that it waits at the
       fill port (four-key copy)
     - deadlock
     - 18 steps
   * - Wait of a held fill while a region fill waits behind it, with the way chosen by the
       protection at the start and no remembered way (four-key copy)
     - region fills without a completed lookup
     - 36 to 41 steps
   * - A miss on the edge that stale-marks its entry merges and waits
     - no error, 3,313,701 states
     -
   * - Remembered way, so that a held fill starts only in a step in which a way is free
       (three-lookup and four-key copies)
     - no error, 1,903,296 and 176,416 states
     -

Findings
--------

The message model found two faults in the rules. The first is with the dead list and a generation
wrap. Pair (slot 0, generation 1) is recorded when a refill evicts the key in slot 0. Three more
evicting refills take the slot to generation 2, 3 and, by a wrap, 0. The wrap's blocking scan reclaims
every line of the slot, but the pair stays in the list, because it has not yet seen a full background
pass. A fourth refill brings the slot back to generation 1, and a page fill writes a live line under
(slot 0, generation 1). The next background scan slot masks that line by the old pair and reclaims it.
No wrong translation follows, since a reclaimed line misses, but a live line is lost and the scan no
longer reclaims only dead lines. Refills are not held back by a full dead list. With 8-bit generations
it needs 256 increments of one slot within one pass of 1,024 cycles, which refills of three or more
keys thrashing one set can reach. The fix, applied in both models, is that a wrap removes every dead
pair of its slot and records none for the wrapping write. The blocking scan already reclaims every
line of the slot, and within one epoch a listed generation is always behind the slot's current one.
With the fix removed, the message model fails again after 1,652,558 states in 11 s, in a trace of 51
steps.

The second is in the region-way protection of case S6, as the specification first stated it. There a
way was protected only while a page entry of its slot was valid, and by the lookups replayed after
its own region fill. A page entry frees at its fill's write and replays its waiters, which have not
yet read the region row again. A region fill that reaches the sequencer at that moment finds the way
unprotected and may take it, and the replayed lookups then miss the region. In the trace of 65 steps,
one key stays in way 1 after its lookup has completed, and the other two take turns in way 0. In each
turn the page fill of the key in way 0 is written, the held region fill of the other key sees way 0
free and takes it before the replay, and the replay misses the region and walks it again. No lookup
completes after step 17, and the seventh region fill fails the progress assertion. At two lookups
this needs the region fill to be held when the page fill is written. In a run of the three-lookup
copy with the fix removed (399,518 states, 4 s, 46 steps) a fill waits with both ways protected, the
write of one protecting page fill ends the wait, and the fill takes that way before its lookups
replay. There the timing comes by itself. The fix, applied in the message model, is that the lookups
a page fill replays also protect its slot until they pass the translate step unmarked. The RTL
first followed the first rule, protecting the lookups replayed after a region fill by the last two
slots that the sequencer wrote, for 15 cycles after a write when no replay ran. The bench run
``case7`` drove the case into that RTL and failed when the replay was held back by ``resp_ready``.
The RTL now keeps the rule of the model with protection records (specification, Region fills): a
record holds the slot of each written page or region fill until the last lookup that the fill
replays has passed L6 unmarked. ``case7`` and ``case8`` pass on it, with the bench's protection
monitor checking the rule in every run (``make bench-protect``).

Without the region-way protection the message model fails after 43 steps. Two keys again take turns
in one way, and each region fill evicts the other key while its lookup waits to be replayed after its
own region fill. This is the livelock of case S6 at the model's size. With only the protection by the
lookups replayed after a region fill left in place, the trace (61 steps) is the failing case of the
review. Each region fill evicts the key whose page walk is in flight, its entry is marked stale, its
fill is dropped and it misses the region again.

The four-key copy shows why a held fill must not give up when a region fill waits behind it. In the
copy that gives up there (traces of 36 and 41 steps in two runs), one key stays in way 0, and its own
lookup protects the way throughout, by a page walk in flight or by a replay that has not yet passed
the translate step. The other three keys take turns in way 1. Each held fill finds both ways protected
and gives up because the next region fill has reached the fill port behind it. It takes way 1 while
the lookups of the key there have been replayed after their own region fill and have not yet read the
row. They miss the region and walk again, no lookup completes in the trace, and the seventh region
fill fails the progress assertion. Under the rule of the specification the held fill waits there, and
the fill behind it is dropped.

With the drop removed, so that the region fill waits at the fill port, the four-key copy deadlocks
after 18 steps. Two keys hold both ways with page walks in flight, a third key's region fill is held
and waits on protection, and the fourth key's region fill waits at the port. The page fills that would
end the protection cannot pass the port.

The four-key copy with two entries instead of four fails the progress assertion after 42 steps
(3,180,596 states, 34 s). A replayed lookup that misses the page while every entry is in use joins the
overflow list, and it protects nothing there (specification, Region fills). The held fill of another
key sees the way free and takes it, and the lookup then misses the region. Three keys take turns in
the two ways, each replay finds the table full, and no lookup completes in the trace. This does not
depend on the wait of the held fill or on the drop, and it lasts only while misses keep every entry in
use. The four-key copy gives each lookup its own entry and so leaves it out.

Three early counterexamples came from the models themselves, and each fixed a rule:

* The blocking scan reclaimed a line that the background scan had already masked, and the background
  scan's lagged write then met an invalid row. Writing the reclaim pattern to a row that is already
  reclaimed changes nothing, so neither scan needs to know the other's mask.
* A lookup in L3 read the page macros while the blocking scan was already running. Its first page
  slot comes 4 edges after the wrapping write, because the bubbles of the hold-off reach the page
  macros 4 edges after they enter L0, and the lookups already in L1 to L3 finish their page reads
  first. Those lookups are stale.
* A lookup replayed after a region fill was marked stale by the write of the other way, and it lost
  its protection at the translate step. A third key's fill then took its way before the lookup read
  the row again. A stale lookup now keeps its protection until it translates unmarked.

Reachability probes showed that a region fill for a key that is already resident never occurs. A key
becomes resident only through its one non-stale region entry or through a reregister, which
stale-marks that entry. The discard stays as a safeguard. In the message model every busy entry keeps
a waiter until it frees, so the overflow list cannot be reached with two lookups. The pipeline model
reaches it through the same-edge rule, which replays a merged miss at once and can leave an entry
without a waiter. In the message model at two lookups a region fill can wait at the fill port behind
a held one (18,522 hits of a cover probe), but a held fill never waits on protection. In the
three-lookup copy, probes with cover statements reached a held fill waiting on protection (94,125
hits), one that may start on a way that it saw free and that is protected again (25,472 hits) and
one whose bound may pass with both ways protected and none remembered (730 hits). In the four-key copy
they reached a region fill at the port behind a held fill that waits on protection (3,974 hits), one
at the port behind a held fill that does not wait on protection (5,901 hits) and a start on a way
protected again (15,503 hits).

Decisions
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Subject
     - Decision
   * - Stale window
     - The lookups marked are those in L2 to L6 after the write edge, which read the set before the
       write and translate after it. The lookup that translates on the write edge is in L7 and counted.
   * - Fence counter
     - Loaded at the write edge with the responses in L7 and in the response queue after that edge.
       ``fence_valid`` rises only on an edge where the counter was already zero.
   * - Sequencer timing
     - Write two edges after the read. The hold-off starts from the registered read data, so the first
       slot refused is the one entering on the write edge.
   * - Sequencer order
     - A waiting region fill goes before a queued command, because lookups wait on the fill.
   * - Generation increments
     - Every region write increments the generation, including a refill of an invalid row. A pair is
       recorded only when the old row was valid. A command whose key is not resident takes a write
       slot, writes nothing and changes no generation. A reregister does not install a key that is not
       resident.
   * - Dead list
     - A refill records its pair only while an entry is free beyond one kept for an accepted command,
       so an accepted command's pair always finds room (asserted).
   * - Entry release
     - A page entry frees, and replays its waiters, on the edge its fill's bubble leaves L6. A region
       entry frees at its row write, because every lookup that read the set before the write is
       stale.
   * - Stale lookups
     - A stale lookup at L6 goes to the replay list without touching the pending table.
   * - Scans and fills
     - During a blocking scan the background scan keeps its phase and plans no slot, and page fills
       wait for page slots. When the background scan goes idle it restarts at set 0, and a pass runs
       from where its pair joined.
   * - Replay order
     - The replay list is first in, first out.
   * - Region-way protection
     - A way is protected by a page entry of its slot that is valid and not stale, and by the
       lookups that a region fill of the way or a page fill under its slot replayed, until each
       passes the translate step unmarked. The wait looks at protection alone, as the sequencer's
       start does, so a protected invalid way still holds a fill back. A lookup that passes the
       translate step and allocates a page entry of the slot does both in one step, because the
       entry protects the slot from the edge on which the record is released.
   * - Remembered way
     - The engine checks the held fill's set after every step that can end a protection and keeps
       each way that it finds free until the fill starts. The start and the read are one step, so a
       page miss that protects the way between them is a page miss after the way was seen free and
       before the step.
   * - Wait bound
     - The 1,023 cycles are taken as longer than a walk, a page fill write and a replay. A fill gives
       up only once the walks sent before it began to wait are answered and no page fill or replayed
       lookup is pending. When only the walks counted, the model let a fill give up while a page fill
       was still waiting for its write, which the bound does not allow.
   * - Fill port
     - The port takes one fill at a time and holds a page fill until its write. A region fill waiting
       at the port goes to the holding register at the end of the held fill's write.
   * - Drop
     - A region fill at the port may be dropped in any step in which the held fill has no remembered
       way, since the model cannot tell whether the bound has passed. A dropped fill does not count
       towards the progress assertion.

What the models leave out
-------------------------

Both models leave out reset and the clear sweep, the register bank, address, bounds, rights and
parity checks (faults travel like hits), the response and fill contents, miss-port back-pressure
(a late miss is the same as a late fill), the payload rows and the response-queue credits. They also
leave out the way choice within a page set and more than one page way. Both have one region set, so
they leave out the engine's parked register, which lets region fills of other sets go ahead of a fill
that waits on protection, and the drop of such fills while two sets wait at once.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Left out
   * - Message model
     - Cycle timing: the sequencer's read and write are one step, a page fill's write and the release
       of its entry are one step, and the late-merge window is absent. One page set. A dead-list depth of 1.
       For the region-way protection, the registered protected ways, the cycles between the
       sequencer's start and its read, and the RTL's protection records with their count of five, the
       waits for a free record and the wait of a page fill for two free records while a region fill
       is held. Other region sets, so also the drop of another set's region fill behind a held fill
       that waits on protection. Replays leave in any order, and with both ways remembered the fill
       may take either. The three-lookup copy also leaves out host commands. The four-key copy leaves
       out host commands, more than one lookup per key, generations beyond one bit and a pending
       table with fewer entries than lookups, so the overflow list.
   * - Pipeline model
     - More than one key and region way, so evictions and marking by set of other keys' lookups, which
       the message model covers. A run with two keys in one way explored 20.9 million states without
       error and had not finished after 300 s. The dead pair's slot and generation, with the scan masking every dead
       line it reads. Fence-port back-pressure. The liveness property, whose proof ran past 300 s.
       A fixed sequencer order. With one key and one way a region fill always finds its way invalid,
       so the region-way protection, the wait of a held fill, its way choice and the drop of a region
       fill behind it do not arise and are not in this model.

Bench tests from counterexamples
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Counterexample
     - Bench run
   * - Dead pair kept across a wrap reclaims a live line of the new epoch
     - wrap
   * - Hold-off from the write instead of the read
     - wrap
   * - Blocking scan and lookups already in L1 to L3
     - wrap
   * - Stale marking shifted to L3 to L7, or without L6
     - fence_offsets
   * - Fence counter without the response in L7
     - fence_offsets
   * - Fence raised on the edge of the last counted transfer
     - backpressure
   * - Fence counter ignoring queued responses
     - backpressure
   * - Page entry freed at its fill's write
     - miss_storm
   * - No stale check at the page or region fill write
     - stale_fill
   * - No write slot and broadcast for a key that is not resident
     - stale_fill
   * - Fill into a way between the scan's read and its reclaim write
     - reclaim_fill
   * - Background and blocking scan on one way
     - reclaim_fill
   * - Region fill for a resident key never occurs (a coverage point that must stay empty)
     - random_mix
   * - Held fill gives up when a region fill waits behind it and evicts a key whose replays have not
       read the row, while one key of the set keeps the other way protected by its own lookup
     - collide_sustained
   * - Region fill at the fill port behind a held fill that waits on protection, with the page fills
       that end the protection behind it (deadlock without the drop)
     - stale_counts (sub-case D1)
   * - Replayed lookup that finds every pending entry in use protects nothing, and a held fill takes
       its way
     - none
