mtt protocol model
==================

The translation and invalidation protocol of mtt is checked by two Murphi models. The message model in ``model/mtt_messages.m`` holds the agents of the protocol and the
messages between them, with every interleaving allowed. The pipeline model in ``model/mtt_pipeline.m``
steps the lookup pipeline edge by edge, because the pipeline reads the region and page rows in one
cycle and updates the pending table and the rows several cycles later. Both are checked with rumur on
4 threads. ``make model`` generates, compiles and runs them into ``build/model/`` and fails on an
error, a deadlock or a run longer than 300 s. It runs outside CI.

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
that a refill can evict another key, which two keys in two ways cannot do. The pipeline model was cut
down to one key to finish within 300 s, and its own table below says what that leaves out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Message model
     - Pipeline model
   * - Keys sharing the region set
     - 3
     - 1
   * - Region ways
     - 2
     - 1
   * - Page sets and ways per set
     - 1 and 1
     - 2 and 1
   * - Pending entries
     - 2
     - 2
   * - Lookups in flight
     - 2
     - 2
   * - Generation
     - 2 bits
     - 2 bits
   * - Dead-list entries
     - 1
     - 1
   * - Commands in flight
     - 1
     - 1
   * - Response queue
     - 2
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
     - 3,171,911
     - 12,673,770
     - no error, 75 s
   * - Pipeline model
     - 8,907,500
     - 23,287,600
     - no error, 76 s

These figures come from ``make model`` on 4 threads. The whole target, with generation and compilation,
took 2 min 51 s of wall time.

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
   * - A miss on the edge that stale-marks its entry merges and waits
     - no error, 3,313,701 states
     -

Findings
--------

The message model found one fault in the rules, with the dead list and a generation wrap. Pair
(slot 0, generation 1) is recorded when a refill evicts the key in slot 0. Three more evicting refills
take the slot to generation 2, 3 and, by a wrap, 0. The wrap's blocking scan reclaims every line of
the slot, but the pair stays in the list, because it has not yet seen a full background pass. A fourth
refill brings the slot back to generation 1, and a page fill writes a live line under (slot 0,
generation 1). The next background scan slot masks that line by the old pair and reclaims it. No wrong
translation follows, since a reclaimed line misses, but a live line is lost and the scan no longer
reclaims only dead lines. Refills are not held back by a full dead list. With 8-bit generations it
needs 256 increments of one slot within one pass of 1,024 cycles, which refills of three or more keys
thrashing one set can reach. The fix, applied in both models, is that a wrap removes every dead pair
of its slot and records none for the wrapping write. The blocking scan already reclaims every line of
the slot, and within one epoch a listed generation is always behind the slot's current one. With the
fix removed, the message model fails again after 445,124 states in 2 s.

Two early counterexamples came from the models themselves, and each fixed a rule:

* The blocking scan reclaimed a line that the background scan had already masked, and the background
  scan's lagged write then met an invalid row. Writing the reclaim pattern to a row that is already
  reclaimed changes nothing, so neither scan needs to know the other's mask.
* A lookup in L3 read the page macros while the blocking scan was already running. Its first page
  slot comes 4 edges after the wrapping write, because the bubbles of the hold-off reach the page
  macros 4 edges after they enter L0, and the lookups already in L1 to L3 finish their page reads
  first. Those lookups are stale.

Reachability probes showed that a region fill for a key that is already resident never occurs. A key
becomes resident only through its one non-stale region entry or through a reregister, which
stale-marks that entry. The discard stays as a safeguard. In the message model every busy entry keeps
a waiter until it frees, so the overflow list cannot be reached with two lookups. The pipeline model
reaches it through the same-edge rule, which replays a merged miss at once and can leave an entry
without a waiter.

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
   * - Pipeline model
     - More than one key and region way, so evictions and marking by set of other keys' lookups, which
       the message model covers. A run with two keys in one way explored 20.9 million states without
       error and had not finished after 300 s. The dead pair's slot and generation, with the scan masking every dead
       line it reads. Fence-port back-pressure. The liveness property, whose proof ran past 300 s.
       A fixed sequencer order.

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
