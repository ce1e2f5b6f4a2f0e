mtt protocol model
==================

The translation and invalidation protocol of mtt is checked by two Murphi models. The message model in ``model/mtt_messages.m`` holds the agents of the protocol and the
messages between them, with every interleaving allowed. The pipeline model in ``model/mtt_pipeline.m``
steps the lookup pipeline edge by edge, because the pipeline reads the region and page rows in one
cycle and updates the pending table and the rows several cycles later. Both are checked with rumur on
4 threads. ``make model`` generates, compiles and runs them into ``build/model/`` and fails on an
error, a deadlock or a run longer than 300 s. It also runs three copies of the message model that it
generates by changing constants. One has three lookups (see Sizes), and it must pass. The other two
remove a rule of the region-way protection, and each must fail on the progress assertion. It runs
outside CI.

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

A region fill takes an invalid way first and then an unprotected one. When both ways are valid and
neither is protected, or when a waiting fill gives up, it may take either way, which stands for the
free-running victim counter. A way is protected while a page entry of its slot is valid and not stale,
and while a lookup that a fill of the way replayed has not yet passed the translate step unmarked.
These lookups are the waiters of the region fill that wrote the way and of every page fill written
under its slot. While both ways are protected the fill waits, and commands and page fills go ahead. It
stops waiting when another region fill is waiting behind it, or when its bound has passed. The model
has no cycles, so the bound of 1,023 cycles is replaced by what it implies, because it is longer than
a walk, a page fill write and a replay. The fill may give up once every walk sent before it began to
wait has been answered and no page fill or replayed lookup is still pending.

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
300 s. The pipeline model was cut down to one key to finish within 300 s, and its own table below says
what that leaves out.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Message model
     - Message model, three lookups
     - Pipeline model
   * - Keys sharing the region set
     - 3
     - 3
     - 1
   * - Region ways
     - 2
     - 2
     - 1
   * - Page sets and ways per set
     - 1 and 1
     - 1 and 1
     - 2 and 1
   * - Pending entries
     - 2
     - 3
     - 2
   * - Lookups in flight
     - 2
     - 3
     - 2
   * - Generation
     - 2 bits
     - 2 bits
     - 2 bits
   * - Dead-list entries
     - 1
     - 1
     - 1
   * - Commands in flight
     - 1
     - 0
     - 1
   * - Response queue
     - 2
     - 3
     - 2

Idle fields are undefined: free entries, empty lookups and stages, stale entries and stale lookups
(whose match and read data are never used again), a lookup's read data once it is queued or waiting,
and a dead line's generation in the message model.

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
       from every state some path completes every lookup and command.
   * - Progress
     - In the message model, at most six region fills write a row between two lookups that complete
       their translation. A command write starts the count again, because a host that reregisters a
       key over and over can keep its lookups from completing. Six fills are three rounds of the
       shortest livelock, in which two keys take turns. With the protection rule the count never
       passes the number of lookups.

Rumur's liveness property cannot show the livelock of case S6. It asks only that from every state
some path completes every request, and the walker could always answer in an order that lets a lookup
complete. The progress count is a safety property, so the livelock fails it after a few turns.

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
     - 7,152,511
     - 27,444,045
     - no error, 174 s
   * - Message model, three lookups
     - 1,923,106
     - 7,440,339
     - no error, 93 s
   * - Pipeline model
     - 8,907,500
     - 23,287,600
     - no error, 66 s
   * - Message model without region-way protection
     - 897,996
     - 2,922,130
     - progress assertion fails as required, 5 s
   * - Message model without protection after a page fill
     - 4,428,969
     - 15,788,802
     - progress assertion fails as required, 26 s

These figures come from ``make model`` on 4 threads. The whole target, with generation and compilation,
took 6 min 25 s of wall time. The two copies that fail are generated from the message model at its own
size, and their traces are described under Findings. Their state counts change a little from run to
run, because the 4 threads reach the error in a different order. The protection state and the progress count
took the message model from 3,171,911 states to 7,152,511.

Each rule below was checked by a run that removes it from a copy of a model. Every such run except
the last fails, so each remaining rule is needed and each check can fail.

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
     - 19 steps
   * - Region-way protection, so that a fill takes any valid way (message model, design review,
       case S6)
     - region fills without a completed lookup
     - 45 steps
   * - Protection of a slot by the lookups that its page fill replays (message model)
     - region fills without a completed lookup
     - 61 steps
   * - Protection of a slot by its valid page entries, and by the lookups that its page fill replays
       (message model)
     - region fills without a completed lookup
     - 62 steps
   * - A miss on the edge that stale-marks its entry merges and waits
     - no error, 3,313,701 states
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
With the fix removed, the message model fails again after 445,124 states in 2 s.

The second is in the region-way protection of case S6, as the specification first stated it. There a
way was protected only while a page entry of its slot was valid, and by the lookups replayed after
its own region fill. A page entry frees at its fill's write and replays its waiters, which have not
yet read the region row again. A region fill that reaches the sequencer at that moment finds the way
unprotected and may take it, and the replayed lookups then miss the region. In the trace of 61 steps,
key 0 stays in way 1 after its lookup has completed, and keys 1 and 2 take turns in way 0. In each
turn the page fill of the key in way 0 is written, the region fill of the other key takes way 0
before the replay, and the replay misses the region and walks it again. No lookup completes after
step 13, and the seventh region fill fails the progress assertion. At two lookups this needs the
region fill to reach the sequencer just after the page fill is written. In a run of the three-lookup
copy with the fix removed (412,596 states, 4 s, 46 steps) a fill waits with both ways protected, the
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

Without the region-way protection the message model fails after 45 steps. Keys 1 and 2 again take
turns in way 0, and each region fill evicts the other key while its lookup waits to be replayed
after its own region fill. This is the livelock of case S6 at the model's size. With only the
protection by the lookups replayed after a region fill left in place, the trace (62 steps) is the
failing case of the review. Each region fill evicts the key whose page walk is in flight, its entry
is marked stale, its fill is dropped and it misses the region again.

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
without a waiter. In the message model at two lookups a region fill passes over a protected way, but
it never waits. In the three-lookup copy, probes with cover statements reached a fill waiting with
both ways protected (48,750 hits) and a fill that gave up after its bound with both ways still
protected (1,460 hits). A fill that gives way to a region fill behind it needs four lookups and is
not reached.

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
       start does, so a protected invalid way still holds a fill back.
   * - Wait bound
     - The 1,023 cycles are taken as longer than a walk, a page fill write and a replay. A fill gives
       up only once the walks sent before it began to wait are answered and no page fill or replayed
       lookup is pending. When only the walks counted, the model let a fill give up while a page fill
       was still waiting for its write, which the bound does not allow.

What the models leave out
-------------------------

Both models leave out reset and the clear sweep, the register bank, address, bounds, rights and
parity checks (faults travel like hits), the response and fill contents, miss-port back-pressure
(a late miss is the same as a late fill), the payload rows and the response-queue credits. They also
leave out the way choice within a page set and more than one page way.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Left out
   * - Message model
     - Cycle timing: the sequencer's read and write are one step, a page fill is written in the step
       that takes it, and the late-merge window is absent. One page set. A dead-list depth of 1.
       For the region-way protection, the registered protected ways, the cycles between the
       sequencer's start and its read, other region sets, and the RTL's protection records with their
       count of five, the waits for a free record and a lookup that waits in the overflow list.
       Replays leave in any order, and with both ways free of protection the fill may take either.
       The three-lookup copy also leaves out host commands.
   * - Pipeline model
     - More than one key and region way, so evictions and marking by set of other keys' lookups, which
       the message model covers. A run with two keys in one way explored 20.9 million states without
       error and had not finished after 300 s. The dead pair's slot and generation, with the scan masking every dead
       line it reads. Fence-port back-pressure. The liveness property, whose proof ran past 300 s.
       A fixed sequencer order. With one key and one way a region fill always finds its way invalid,
       so the region-way protection does not arise and is not in this model.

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
