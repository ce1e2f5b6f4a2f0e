mtt specification
=================

mtt is the receive-side memory translation cache of the storage-target RDMA adapter. It turns each
incoming RDMA write, given as key, offset, length and tag, into a physical translation or a fault, and
it sustains one translation per cycle of the 1.0 GHz core clock on hits. Host reregister and
invalidate commands change the cached registrations, and each command returns a fence completion once
no older lookup can still deliver the old translation.

The block is one flat level named ``mtt`` in ASAP7, with 20 SRAM macros and about 50,000 standard
cells. It is not partitioned, because every candidate boundary would cut either the one-cycle
pending-table loop or the way-select gather, which are its two hardest paths. Ports, word layouts,
registers and the ordering rules seen at the ports are specified in the document mtt interface.

Function
--------

A lookup reads the region cache (2 ways by 256 sets) at set ``key[7:0]`` and checks the key tag, the
span, the bounds and the rights. It then forms the page number within the region, reads the page cache
(8 ways by 256 sets) and returns the physical address, the page attributes and the number of bytes
that fall inside the page. A lookup that misses in either cache sends a miss to the table walker,
waits in the pending table and is replayed through the pipeline once its fill has been written. Faults
travel through the pipeline like hits.

Each region slot (set and way) owns an 8-bit generation, kept in its region row. The generation
increments whenever the row is written by a command or by a region fill. A page line hits only when
its region slot and generation equal those of the region row that the lookup read, so a generation
increment retires every page line of the old region at once. The background scan later reclaims the
space of those lines, and a blocking scan clears the whole slot before a generation is reused after a
wrap from 255 to 0.

Lookup pipeline
---------------

A slot enters L0 at edge n. The table gives the work of each stage and the edge that ends it.

.. list-table::
   :header-rows: 1
   :widths: 8 14 50 28

   * - Stage
     - Name
     - Work
     - Ends at
   * - L0
     - accept
     - Lookup register (the port register), replay and slot arbitration, reservation of a
       response-queue entry and a payload row, write of the lookup into its payload row
     - Region macros and payload regfiles latch at n+1
   * - L1
     - region read
     - Both region macros read at set ``key[7:0]``
     - Region rows registered at n+2
   * - L2
     - region check
     - Way compare on valid and key tag, span, bounds, rights
     - Check result registered at n+3
   * - L3
     - page index
     - Page number by page size, page set and page index, set address buffered out to the 16 page
       macros
     - Page macros latch at n+4
   * - L4
     - page read
     - Eight tag and eight data macros read
     - Rows registered beside each macro at n+5
   * - L5
     - way select
     - Per-way tag compare in each channel, per-channel AND-OR of the data rows, final OR at the
       select point
     - Way-select result registered at n+6
   * - L6
     - translate
     - Parity, physical address, bytes valid, status, and the pending-table match, merge or
       allocate of a miss
     - Translate result and pending-table update at n+7
   * - L7
     - respond
     - Write of the response-queue head, which is the response port register
     - Response port register at n+8

``lookup_ready`` is high whenever L0 can take a lookup at the next edge, whether or not one is
offered, so a lookup that meets no bubble enters L0 at the first edge at which it is valid at the
port. The response transfers at edge n+9 when ``resp_ready`` is high, so the hit latency from the
request port to the response port is nine cycles, which is the limit. No cycle can be added anywhere
between the request port and the response port. The
port register is therefore the head of the response queue, and L7 writes it directly when the queue is
empty. The pipeline never stalls after acceptance, and an accepted lookup never waits in L0. Bubbles
for fills, commands, scans and replay starts are scheduled one cycle ahead by holding ``lookup_ready``
low. If a stage cannot close in placement, its cycle is found by feeding the macro outputs straight
into the next stage's logic (the region rows into L2), never by adding a tenth cycle.

L0 admits a lookup only when a response-queue entry and a payload row are reserved for it. A
reservation lives from acceptance to the response transfer, nine cycles, and ``lookup_ready`` is
decided a cycle ahead, so full rate needs ten queue entries. A returned reservation reaches the count
through a register, and the decision subtracts the returns held in that register, so an entry can be
reserved again in the cycle after its transfer. One more entry covers the response that may not
transfer in the cycle being decided, and the twelfth is spare. The queue therefore absorbs one cycle
of ``resp_ready`` low without stopping acceptance, and while lookups arrive in every cycle each
further cycle low holds ``lookup_ready`` low for one cycle. The responses of lookups accepted after
such a dip leave ten cycles after acceptance until a cycle without a lookup lets the queue drain,
because the port transfers at most one response per cycle. A lookup that misses gives back its queue
entry at L6 and keeps its payload row. A replay reads its payload row on the edge before it enters L0,
and it is given priority over new lookups.

L7 writes every response into the queue entry at the write pointer, and the pointer advances only
when the response stays in the queue. A response goes straight to the port register only when the
queue is empty, so the entry that it also writes is free. The clock gates of the entries then open
on registered signals alone. Among the gate enables, only the port register's depends on
``resp_ready``, whose 400 ps budget leaves no time for the clock tree below a gate, and the port
register takes its data select from the queue count so that the pin reaches nothing else in it.

Every macro access is a single-port slot of one cycle, latched at the L1 edge for the region macros
and at the L4 edge for the page macros. Region reads and writes of the sequencer take the L1 slot.
Page fill reads and writes, scan slots and the clear sweep take the L4 slot. Their order is given in
the document mtt interface, section Ordering and collisions.

Memories
--------

Each macro sits behind a wrapper module of the project. The macros have no write mask, so a write
replaces the whole row. No replacement state is kept in flops. A fill takes an invalid way first, then
for the page cache a reclaimed way, and otherwise the way given by a free-running counter. A region
fill passes over a protected way, as described under Region fills below.

.. list-table::
   :header-rows: 1
   :widths: 26 22 8 16 12 16

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Power (mW)
   * - Region cache, 2 ways x 256 sets
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84
     - 2,809
     - 7.0
   * - Page tags, 8 ways x 256 sets
     - ``fakeram7_256x34``
     - 8
     - 8.93 x 42
     - 3,000
     - 9.6
   * - Page data, 8 ways x 256 sets
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42
     - 5,618
     - 16.0
   * - Pending payload, two halves of a 128-bit lookup
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28
     - 468
     - 2.0
   * - Total
     -
     - 20
     -
     - 11,896
     - 34.6

The region row, page tag row and page data row are laid out as in the document mtt interface, section
Memory rows. The payload regfiles have separate read and write ports, and both ``rclk`` and ``wclk``
are on ``clk``. The power column is the count times the estimated figure of one macro (3.5, 1.2, 2.0
and 1.0 mW). The kit's SRAM models are abstract and characterized at one typical condition, so every
macro timing and power figure in this document is an estimate.

Pending table
-------------

The pending table holds ``PENDING_DEPTH`` entries in flops, 48 by default. Each entry holds valid,
kind (region or page miss), stale, its state (miss queued, miss sent, fill taken), the 41-bit match
key, and the head and tail of its list of waiting lookups. The match key of a page miss is the region
slot (9 bits), the generation (8 bits) and the page number (24 bits), and that of a region miss is the
32-bit key. The 64 payload rows are linked by next pointers held in flops. A miss that can neither
merge nor allocate joins an overflow list through its payload row, and the whole list is replayed when
an entry frees.

In one cycle (L6) the table matches a new miss against every entry, merges it or allocates a free
entry, takes a fill, and applies an invalidation broadcast, all together. The next free entry is
chosen a cycle ahead, so allocation is only a decode. Stale entries take no new merges. An entry stays
matchable until the write slot of its fill has passed L6, so that every lookup that read the macros
before the write either hits after its replay or merges into this entry. The entry is then freed and
its waiting lookups are replayed. A fill whose entry is stale, or that a broadcast matches on its way
to the macros, is dropped, and its waiting lookups are replayed. The stale decision is made again at
the macro write for this reason. The outcome of every collision is stated in the document mtt
interface, section Ordering and collisions.

The fill port checks a fill against its entry in the cycle after the transfer, and a broadcast of that
cycle counts as a stale mark. A region fill that passes the check is judged again by the sequencer,
which reads the entry's stale bit from its start to its write grant. A page fill that passes is written
at the L4 edge of its fill slot, which is the seventh edge after the transfer at the earliest. A
broadcast comes in the cycle after its region write is in L0 and marks the entry stale one edge later,
so the fill port drops the page fill when a region write of the fill's slot is in L0 in any cycle from
the check to the cycle before the fill slot's L3 cycle. That covers every broadcast up to the one in
the L3 cycle itself. The decision is kept in the ``fill_write`` register, which feeds the macro write
enable, the record take and the record claims, and it is computed from registers alone: the L0 slot
kind and the sequencer's ``sequencer_set``, ``sequencer_write_way`` and ``sequencer_write_enable``. The
broadcast compare therefore stays off the write enable and out of the table's loop. A dropped page fill
still takes its fill slot, which frees the entry at L6 and replays its lookups, but it writes no line
and takes no record. A broadcast in the fill slot's L4 cycle or later finds the line written, and the
line cannot hit, because the region write behind that broadcast has retired its generation.

Each dropped fill is counted once in STALE_FILLS. The fill port counts a fill that it drops at the
check and a page fill that it drops after the check, and the sequencer counts a region fill that it
drops at its write grant because a broadcast matched it after the check. The sequencer's count is a
register of its own, and the counter adds both counts of one cycle.

The match result drives only a few flops in its own cycle: the allocate and overflow flags of a
staging register that copies the miss, and a one-hot record of the entry that the miss merged into.
Everything else takes the miss on the next edge from the staging register. An allocated entry then
takes its valid bit, kind, match key, key tag, victim way and list head, an entry that took a merge
takes its new list tail, the miss queue and the overflow list take the new entry or row, and the
payload row of a merged or overflowing miss is linked behind the old tail. The entries' valid, stale,
sent and taken bits and the table's list pointers are flops with a select on their data input behind
the table's unit clock gate, and synthesis leaves them out of leaf gating, because a gate enable
closes earlier than a data input by the gate's setup and by its lead on its registers. The leaf gates
of the wide fields open on registered enables. In the cycle between, the next miss compares against
the staging register in place of the entry, the broadcast marks it through the same copy, the miss
port reads it from there, and the free entry, the queue and the overflow list are read through it, so
match, allocate and stale-mark still take one cycle as seen from the next miss and at the ports.

The free index moves to another free entry on every miss, whether or not the miss allocates, so only
an allocation of the last free entry has to be seen, and it is seen through the staging register. The
miss queue's head takes the free index whenever the queue is or becomes empty, so it needs no
allocate term. A fill check reads its entry through a select held in a flop of its own, and it sets
the entry's taken bit one edge after it accepts the fill, which no later fill can observe because the
fill port takes one fill at a time. A region miss carries its key in the generation and page fields
of the L6 register, so that both kinds compare one 41-bit key without a select in the loop. The table
takes the synchronized reset through a register of its own, which keeps the block's reset tree off
the loop flops, and it leaves reset one cycle after the rest of the block, which the margin of the
minimum reset covers.

The depth is the sizing parameter, with a legal range of 32 to 64, and it is fixed from the area of
trial synthesis. Each entry costs about 350 cells, so 16 entries move the total by about 5,600 cells, or
about 850 um2 of cells and 1,550 um2 of core at 55% utilization. That is about 4% of the final outline.
The depth is also the largest number of walks in flight, so the miss rate that the block can sustain is
at most the depth divided by the walker's round trip, and at most the fill port's rate of about one page
fill in eight cycles, because ``fill_ready`` is low while a fill waits for and passes its macro slot.
For round trips below about eight times the depth the fill port sets the rate. The payload rows and the
response queue do not change with the depth.

Region fills
------------

A region fill replaces a row of its set, bumps that slot's generation and broadcasts the slot, which
marks the page entries of the evicted key stale. Without a rule for the victim, keys that collide in
one set can evict each other for ever. With five keys in one set, walks of about 600 cycles and region
rows written 240 cycles apart in alternate ways, each way is rewritten within 480 cycles, so the page
entry that a key makes after its region fill is always marked stale before its page fill returns. The
fill is dropped, the lookup misses the region again and no lookup of those keys ever completes.

A valid way is therefore protected while a page entry of its slot is valid and not stale, and while
the lookups that a fill of the slot replays have not all passed L6 without a stale mark. Such a fill
is a region fill that wrote the way or a page fill written under its slot. The second condition covers
the cycles after a fill in which its lookups wait in no entry, until they read the region row again.
The table reports the protected ways of the set that the sequencer presents, from a register whose
inputs are all flops.

The lookups that fills replay are followed by five records, each of which holds a region slot and the
payload row of the last lookup that its fill replays. A page fill that writes its line takes a record
when its slot is in L3, as the page macros latch its write. A region fill that writes its row takes a
record at its broadcast, one edge after the write. A fill reopens the record of its slot if one is
valid. Otherwise a page fill takes the lowest free record and a region fill the highest, so that both
can take one in the same cycle, and when both take the same slot in that cycle they share one record.
One edge after the fill's slot has passed L6 and freed the entry, the record takes the last row of the
entry's list of waiting lookups as its tail. The replay list is a queue and replayed lookups reach L6
in its order, so every lookup of that list has passed L6 once the tail has. A lookup that is stale at
L6 rejoins the list at its end and is replayed again, and if it hit the region in the record's slot it
becomes the record's tail. A stale lookup that no longer hits the slot, because its key was
invalidated or its way was replaced, gains nothing from the slot and leaves the tail as it is. A record
is released when its tail passes L6 without a stale mark, whether the lookup hits, faults or misses.

A replayed lookup that misses the page again is protected from the next edge on by the entry that it
allocates or merges into, through the table's staging register. When every entry is in use it joins the
overflow list instead, and it protects nothing while it waits there, so a region fill of another key of
the set can take the way and the lookup then walks the region again. Keeping the record until such a
lookup passes L6 again would make the release wait for a fill, because the overflow list is replayed
only when an entry completes, while a page fill that finds no record free waits at the fill port, so
records and fills could wait on each other.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Register, per record
     - Bits
     - Contents
   * - ``guard_valid``
     - 1
     - The record protects ``guard_slot``
   * - ``guard_page_open``
     - 1
     - A page fill has taken the record and its tail is not yet known. Set at the take in L3 and
       cleared one edge after the fill's slot has freed the entry in L6.
   * - ``guard_region_open``
     - 1
     - A region fill has taken the record and its tail is not yet known. Set at the broadcast and
       cleared one edge after the write slot has freed the entry in L6.
   * - ``guard_slot``
     - 9
     - Region slot of the fill
   * - ``guard_tail``
     - 6
     - Payload row of the last lookup that the fill replays. Loaded with the open flag's clearing, and
       moved to every lookup of the slot that is stale at L6.

The entry protects the slot up to the cycle in which the page fill's slot passes L6, and the record
from the cycle after that slot leaves L3, so the slot stays protected from the write until the last
replayed lookup has read the region row again. A region fill's record is valid from the cycle after its
broadcast, and the protected ways that a later region fill starts on are read at least two cycles after
that. A record is released only by its own tail at L6, so the protection holds while ``resp_ready``
holds the replays back and while other lists are replayed. It does not hold a waiting region fill back
for ever, because the fill gives up after 1,023 cycles, as described below, and then replaces a way
whether it is protected or not.

A page fill that writes asks for its fill slot only while a record is free, or two while a region fill
is held in the invalidation engine, from its hand-over to the engine until its write slot. The sequencer
starts a waiting region fill only while a record is free beyond one that a granted page fill has still
to take. Both decisions read registers that lag by one cycle. A page fill that is granted in the cycle
before the start asked for its slot two cycles before it, when the fill may not yet have been held, and
it is kept out of the start's count by the ``page_granted`` term of ``record_room``, which holds back
the record of a page fill from its grant until it takes the record in L3. A page fill that asks in the
cycle before the start or later is granted at the start at the earliest, and it has seen the fill held,
because a held fill waits at least two cycles before it can start, so it has asked only while two
records were free. A record is therefore free for every take. At most one record is open for a page
fill, because the fill port takes one fill at a time and a fill reaches L3 only after the one before it
has left L7, and at most one for a region fill, because the sequencer runs one operation at a time and a
region fill's broadcast comes more than six cycles after the one before. A page fill that finds no
record waits at the fill port, and a region fill that finds none waits in the holding register. The
release that either waits for depends only on replays and responses, never on a fill or on the
sequencer, so neither wait can deadlock. A wait ends at the next release. A replay needs a
response-queue reservation, so with ``resp_ready`` low the replays stop once the queue is full, and from
then on no record is released until ``resp_ready`` is high again, since the queue cannot drain before.
With ``resp_ready`` high the release comes once the replay list has reached a tail, which is within the
replay of the 64 payload rows. A reregister or invalidate of a key of the set, or a region fill that
writes a row of it, marks a tail that is in L2 to L6 stale and adds a further pass of the list, and a
blocking scan holds every replay for up to 258 cycles. Under a sustained stream of commands to one set
the wait therefore has no bound inside the block. While a page fill that writes waits for a record,
``fill_ready`` is low, so the fill port does not stay open for page fills while the records are full.
The records are flops behind the pending table's unit clock gate, which stays open while a record is
valid and while a region fill is held, because its entry is valid, so the protected ways and both
decisions follow the block's state. Once every replayed lookup has passed L6 no record is valid and the
gate closes.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Register
     - Bits
     - Contents
   * - ``region_held``
     - 1
     - A region fill was held in the invalidation engine in the cycle before
   * - ``record_room``
     - 1
     - In the cycle before, a record was free beyond one that a granted page fill had still to take

The ``guard_tail`` fields have load enables, so synthesis puts them on leaf clock gates, unlike the
loop flops of the table. The enables of those gates carry the L6 stale decision, which includes the
compare of the lookup's set with the broadcast set that comes from the sequencer in the north band, and
the compare of the lookup's slot with the record's. A gate enable closes earlier than a data input by
the gate's setup and its lead on its registers. The slot request of a page fill passes through the free
count of the five records, ``region_held`` and ``fill_write`` before it reaches the L0 slot plan, which
decides ``lookup_ready``, so the record count lengthens that path from the pending table in the south
band to L0. On the routed base outline (run E20) the gates in front of the records meet setup at SS
by 61.4 ps and the L0 plan registers by 222.1 ps (design review, row K6), so ``guard_tail`` stays
behind its leaf gate.

A region fill takes an invalid way first and otherwise the way that it chose at its start. While both
ways of its set are protected, the fill waits and is not started, and commands go ahead of it. The
invalidation engine has two registers for region fills. A fill enters the holding register, and if it
finds both ways of its set protected it moves to the parked register, so that fills of other sets go
ahead of it. While both registers are occupied, the sequencer presents their two sets to the pending
table in turn and starts whichever fill may start. While the held fill also waits on protection, a
region fill at the fill port takes a third turn, as described below. The engine remembers each way
that it sees free of protection in a cycle in which it reads the fill's set. It reads it in every cycle
of the wait in which no command holds the sequencer, in about one cycle of eight while both registers
wait and in one of twelve while a fill at the port takes its turn as well, so a shorter lapse can then
be missed. The fill starts on such a
way and chooses it, or chooses the victim counter's way when both were free. It takes the chosen way
even if a page miss of that way's key protects it again before the fill's read of the set returns. The
replaced key's page entries are marked stale by the write's broadcast, and its lookups miss the region
and walk again. A key whose lookups keep a walk in flight therefore holds its way against a waiting fill
only until the first cycle in which its protection lapses, which is when its last walk's replays have
passed L6. After 1,023 cycles of waiting the fill starts regardless and takes the victim counter's way.
It waits for a free record as well, and never gives that wait up. A waiting fill whose entry a
command's broadcast has marked stale starts as soon as the engine reads that mark, needing neither a
free way nor a record, because it writes nothing.

The fill port is free while the engine holds the region fill, but the held fill keeps one record for
itself, so a page fill that writes, including one that would end the protection, waits at the fill port
while fewer than two records are free. That wait ends at the next release of a record, which needs only
replays. A region fill that arrives while the held fill waits only for a record, a command or its write
waits at the fill port, with ``fill_ready`` low, because none of those waits depends on the walker. A
region fill that the fill port takes for the parked fill's set is dropped and its entry is freed through
a fill slot that writes nothing, so its lookups are replayed, miss the region and walk again. It is
counted in STALE_FILLS only if a command's broadcast has marked its entry by then.

A region fill that arrives while the held fill waits on protection beside a parked one can enter neither
register. The sequencer then presents its set in a turn of its own after the parked fill's, remembers
the ways that it sees free as for the other two, and runs the fill from the fill port's register, which
keeps the key, entry and fields until the end of the fill's write slot. The fill starts under the rules
of a waiting fill, except that it has no wait limit and no early start on a stale mark, and
``fill_ready`` stays low until its write. The engine refuses a fill of the held fill's set at once,
without a turn, and any other fill when its first read finds both ways of its set protected, and the
fill port then drops it as above. The port therefore waits for the engine only on reads, records,
commands and a write, never on a walk. A region fill of a waiting fill's set cannot end the wait,
because only page fills and replays end a protection, so dropping it costs that key one region walk and
cuts no walk short.

The refusal is a register, and the fill port drops the fill in the cycle after it. A fill of the parked
fill's set is dropped until the end of the parked fill's write slot, so also while that fill runs. A
region fill is therefore dropped only when it is of the parked fill's set, when it is of the held
fill's set while that fill waits on protection beside the parked one, or when both ways of its own set
are protected at its first read in that case. The last needs a third set contended at the same time,
whose keys then walk their region again while the first two wait. A fill of any other set is written.
In the bench run ``two_sets`` (two sets contended at once, design review row P5) each of the 24 keys of
other sets walks its region once, and the longest of their lookups takes 1,277 cycles.

Keys that collide in one set therefore take turns. Each installed key keeps its way until its protection
first lapses, and each waiting fill takes the first way whose protection lapses, so a key that gets a
way completes the lookups that its region fill replays before it can lose it, unless a fill gives up
after 1,023 cycles. No bound on the number of walks is proved in the block. In the bench run
``collide_sustained`` (five keys of one set, each with one lookup in flight at all times, a walker
answering in 600 cycles) every key keeps completing lookups and the longest wait stays within the run's
bound of 12 walker round trips.

A record can protect a slot for longer than the rule requires in two cases. A stale lookup of the slot
that the fill did not replay, such as a new lookup of the same key, can become its tail. A page fill
that a broadcast matches while its slot is in L4 or L5 has already written its line and keeps its
record, although the stale mark of its entry ends the rule's protection. Both end once the record's
tail has passed L6 unmarked. Neither can hold a region fill back beyond its bound, since the fill gives
up after 1,023 cycles, whatever protects the ways.

A region fill starts on the protected ways registered in the cycle before its start and on the ways
that it remembers free, and it registers its way at the start. Its rows reach L2 some cycles later, and
only an invalid way found there changes the choice. A walk that the chosen way's key starts after the
way was seen free is cut short by the fill's write, which marks its page entry stale. No lookup returns
a wrong translation, because the write increments the slot's generation and broadcasts the slot like
every region write. The fill never replaces the way whose protection held throughout its wait, unless
it has given up after 1,023 cycles (design review, rows H1, K1 and P1).

A protection by the page entries alone leaves a window open (design review, row F2). A page entry is
freed when the slot of its fill passes L6, before the lookups that the fill replays read the region
row again. A region fill of another key of the set that reached the sequencer in that window would
take the way, those lookups would miss the region and walk again, and with three keys in one set two of
them could take turns in one way in this manner and never complete. A protection of the lookups
replayed after a region fill by the last two slots that the sequencer wrote leaves a like window
(design review, row F3), because a third region write anywhere in the block pushes a slot out while its
lookups still wait. The records close both windows with the rule of the protocol model, in which the
lookups that a region fill of the way or a page fill under its slot replays protect the slot until
they pass L6 unmarked.

Invalidation engine and fences
------------------------------

Commands are taken one at a time, in arrival order. Region fills and commands are both
read-modify-writes of a region row, and they pass through one sequencer. The sequencer allows one
operation per set at a time, takes the generation from the last row it wrote, and writes the row back
with the generation incremented. The effect of each command and fill on the row is given in the
document mtt interface, section Commands and scans.

In the cycle of each write, and in the write slot of a command that writes nothing, the engine
broadcasts the region slot, the key and the set. Pending entries match on the key (region misses) or
on the slot (page misses) and are marked stale. Fills in transit to the macros match in the same way.
Lookups in L2 to L6, which have read the region set before the write and not yet passed the translate
stage, are marked stale by set, so over-marking costs a replay and never a wrong translation. A stale
lookup is replayed whether it hits, misses or faults, and it never delivers.

The fence word of a command is presented once the write slot has passed, any blocking scan that the
write started has ended, and every response that was in L7 or in the response queue at the write has
transferred. Lookups that were in L0 to L6 at the write either read the region after it or were marked
stale, and lookups waiting in the pending table are replayed and read the region again. The fence does
not wait for the background scan.

Scans
-----

The engine keeps a dead list of (region slot, old generation) pairs, whose rules are given in the
document mtt interface, section Commands and scans. A refill may skip its pair, because lines of a
dead generation can never hit, and the scan only reclaims their space.

The background scan takes one page-macro slot in four, so lookups keep three cycles in four. In each
slot it reads the eight tag rows of set s and writes the reclaim pattern into the data rows of the
dead ways of set s-1, which were found from the registered tag rows of the previous slot. A pass
visits the 256 sets in order and takes 257 slots, so its last slot comes 1,024 cycles after its first.
A fill that writes a way of the set between the scan's read and its reclaim write clears that way from
the reclaim mask.

When a generation wraps from 255 to 0, a blocking scan marks every line of that region slot reclaimed,
whatever its generation, while lookups are held. It uses consecutive page slots and writes the reclaim
mask of set s-2 while it reads set s, because the mask is computed from registered tag rows, so it
takes 256 + 2 = 258 cycles. One wrap comes with every 256 generation increments on average, so the
blocking scan costs about one lookup cycle per increment.

After ``rst_n`` is released, a clear sweep of 256 cycles writes every region and page row to zero,
which makes every row invalid with generation 0.

Register bank and clock-domain crossings
----------------------------------------

The APB bank runs on ``apb_clk`` and holds only its state machine, its read data and the
synchronizers, because every hold path in that domain needs about 300 ps of delay. The enables and the
fault counters live in the core domain and are reset by ``rst_n``. An access is carried to the core by
a four-phase request and acknowledge handshake with held address, write data and read data. The
registers are listed in the document mtt interface, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Crossing
     - From
     - To
     - Method
   * - Request
     - ``apb_clk``
     - ``clk``
     - Two-flop synchronizer
   * - Address, write flag, write data
     - ``apb_clk``
     - ``clk``
     - Held from the request until the acknowledge
   * - Acknowledge
     - ``clk``
     - ``apb_clk``
     - Two-flop synchronizer
   * - Read data and error flag
     - ``clk``
     - ``apb_clk``
     - Held from the acknowledge until the request falls
   * - Core reset
     - ``clk``
     - ``apb_clk``
     - Two-flop synchronizer of the core's synchronized reset

Each crossing path is bounded by ``set_max_delay`` of one core period. The held values are stable for
at least two core cycles before the synchronized request or acknowledge is seen, so the bound leaves a
full cycle of margin. The APB side completes an access with ``apb_slverr`` while its copy of the core
reset is asserted, and it drops its request on the same edge. The core's synchronized reset stays
high for at least 18 ns at the minimum reset length, so the APB side samples it at least once. Because
a short core reset can end before the APB side sees it, the bank ignores requests for 48 core cycles
after its reset, so that an access which the APB side has already failed is not carried out later.
This requires an ``apb_clk`` of at least 60 MHz.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 16 36

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Uncertainty (hold, setup)
   * - Core
     - ``clk``
     - 1.0 ns
     - 5.0 ns
     - 8 ps, 30 ps
   * - Register bank
     - ``apb_clk``
     - 10.0 ns
     - 5.0 ns
     - 300 ps, 300 ps

In ``func`` both ``scan_en`` and ``test_mode`` are 0, and in ``shift`` both are 1. The two clocks are
asynchronous to each other in both modes. In ``shift`` no chain crosses between them, and in ``func``
every crossing is one of those listed above.

The core tree is built from ``clk`` at the centre of the south edge, and the APB tree from ``apb_clk``
at the south-west corner. Port registers are clocked within 50 ps of the mean clock arrival. The macro
clock pins are clocked early because the SRAM inputs need 50 ps of hold, but that lead is only a means
and is not held to a figure. Instead every macro input meets hold at the fast corner in both modes and
setup at the slow corner in ``func``, every path launched from a macro output meets setup at the slow
corner in ``func``, and hold cells are added where they are needed.

Resets
------

Both resets are asynchronous at their pins and active low. Each passes through a reset synchronizer in
its own domain, whose output asserts at once and releases on a clock edge. The logic is then cleared
synchronously, because the kit's scan flops have no asynchronous reset. The synchronized reset reaches
the enable of every clock gate, so that gated logic is cleared too. The unit gates take it through
their enable registers and open from the edge after it reaches them, and the leaf gates take it through
the load enables of their registers. The synchronized reset also forces every valid and ready output
of its domain low from the moment it asserts.

A reset of the core alone clears the pending table, the queues, the lists, the registers, the dead
list and any command in progress, whose fence word is never sent. The clear sweep follows its release.
The APB domain keeps working, and it answers every access with ``apb_slverr`` until it has seen the
release. A reset of the APB domain alone clears the bank's state machine and its side of the
handshake, abandons an access in progress and leaves the core running. A reset of both clears both
domains, and the handshake starts idle on both sides. The behaviour at the ports is given in the
document mtt interface, section Resets.

The minimum core reset covers the two synchronizer flops, the gate enable register, which opens the
clock gates one cycle after the reset reaches it, and the nine cycles of the deepest pipeline, from
acceptance to the response transfer, so that the clear has passed through every stage. With four
cycles of margin that is 2 + 1 + 9 + 4 = 16 clk cycles. The same 16 ns is longer than one ``apb_clk``
period, so the bank has dropped the request of an access in flight before the core leaves reset. The
minimum APB reset covers the two synchronizer flops, the gate enable register and one cycle to clear
the state machine and the request flop, which is 4 ``apb_clk`` cycles. Each clock must run while its
reset is asserted.

Clock gating and idle power
---------------------------

Clock gates sit at two levels. Unit gates near the root, one for each of the lookup stages L1 to L7
with their macros, one for the pending table with its regfiles, one for the response queue and one for
the invalidation engine, open on registered enables one cycle ahead of use. Leaf gates from synthesis
cover each register group that has a load enable, the port data registers and L0 included. The port
data registers load only on a transfer, so they are idle with their interface. The L0 slot register
and the command register are the exceptions. They load whenever their port's ready is high, so that
their gate enables come from registers and not from the ``lookup_valid`` and ``cmd_valid`` pins.
``lookup_ready`` does not wait for a lookup, because the hit latency is counted from the first edge at
which the lookup is valid at the port and the nine cycles leave none for the port to wake. The slot
register is therefore clocked in idle. ``cmd_ready`` is raised only while the command port is awake,
which is in the five cycles that follow a cycle with ``cmd_valid`` high and in the first 63 cycles
after the clear sweep, and the command register stops in idle. A small free-running counter keeps the
count. It has no load enable, so that no gate enable is taken from a pin. A command that follows a
quiet spell is accepted one cycle later. Every gate is an integrated clock gate behind a wrapper, with
``scan_en | test_mode`` on its test enable.

The core clock is distributed by a trunk placed by the flow: an H-tree of LVT buffers from a root
beside the ``clk`` pin, which halves the core four times across its longer side and ends in 16 taps.
Each tap has its own copy of every unit gate with registers near it, each macro has its own copy of
its unit gate beside its clock pin, and ungated leaf gates and registers hang on a buffer in place of a
unit gate, so every register sits two gate levels below its tap. Leaf gates with 16 or more registers
spread over more than 40 um are copied by location. The tree builder builds only the nets below the
taps, and branches and leaf gates whose registers come out early get delay buffers. Cascaded trees
built by the tree builder alone reached about 800 ps of insertion delay at the slow corner with leaf
nets spread over 180 ps. The trunk gives about 450 ps, with the gated branches within 15 ps of the mean
register arrival at every corner. A macro is clocked from its unit-gate copy, one gate level above its
launching registers, which gives it its lead.

The idle limit is 15% of full-load standard-cell power. Full load is estimated at 6 to 8 mW, so the
limit lies between 0.9 and 1.2 mW, and the design is planned against 0.9 mW. In idle only the trunk to
the unit gates, about 50 free-running valid, ready and credit flops, the L0 slot register, the APB
domain and leakage remain. The slot register with its gate and leaf buffers takes about 114 uW at the
slow corner (design review, row C8). At about 0.65 uW each the free-running flops take about 33 uW,
and the leakage of 10,500 RVT flops at about 3.7 nW each is about 39 uW at the slow corner. Most of the
budget is therefore left for the trunk and for combinational leakage, which is why SLVT cells are kept
few. Leaf gating alone would leave about 960 port and L0 flops clocked, about 0.62 mW, so the unit gates
are needed. Idle power is measured in the idle window of the workload run and compared with its
full-load window.

Design for test
---------------

Every flop except those of the reset synchronizers is a scan flop (``SDFHx*``, whose output is
inverted). About 10,500 flops form 16 chains, none of which mixes clocks. One chain holds the flops of
the ``apb_clk`` domain and the other 15 share the core flops evenly. The chains are stitched after
placement, in placement order. Until then ``scan_out`` is tied low in the RTL. The tester holds
``rst_n`` and ``apb_rst_n`` high during shift. In ``shift`` both clocks
run at 200 MHz and the scan ports have 40% of the shift period as their budget.

Floorplan
---------

The outline is a wide rectangle of about 1.3:1. The final outline keeps the width of the base and is
10% shorter. It is sized for 55% utilization, counted as standard cells with taps and macros over the
core area. With 11,896 um2 of macros and about 7,700 um2 of cells after layout, the final core needs
(11,896 + 7,700) / 0.55 = 35,630 um2. A base of height H and width 1.3 H gives a final area of 1.3 H x
0.9 H = 35,630 um2, so H is 174.5 um and the width is 226.9 um. The first estimates are therefore 227
x 175 um for the base and 227 x 157.5 um for the final outline, at 49.3% and 54.8% utilization. Both
outlines are fixed from the measured area at RTL freeze.

The measured area settled the heights. The final outline's routed layout E14 held 20,450 um2 of cells,
taps and macros, and the protection records add about 90 um2 of cells, so 55% would need about 37,300
um2 of core. With the 2.16 um margin on every side, the largest final core inside the die limit of
38,200 um2 is 227 x 160.8 um. The final core is therefore 594 rows high (160.38 um) and the base core
662 rows (178.74 um), for dies of 38,101 and 42,348 um2 (231.336 um wide on the placement grid), the
final 10.0% shorter than the base. Utilization in the final outline then comes to about 56%.

Data flows from west to east, with misses and fills to the south and commands to the north. The zones
below are given for the base outline. In the final outline the region and page macros stand 12.96 um
higher, so that the south band gains the rows that the north band loses (see below).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Zone
     - Place
     - Contents
   * - West
     - x 0 to 50 um, y 50 to 134 um
     - Lookup pins, L0 to L3, both region macros facing one shared channel
   * - Centre
     - x 50 to 213 um, y 50 to 134 um
     - Page cluster, with 14 um of cells to its east
   * - South band
     - y 0 to 47 um
     - L6, L7, the response queue and the response pins (low on the east edge), the pending table
       under the miss and fill pins, the payload regfiles, the APB bank and reset synchronizers at
       the south-west corner, the clock pin at the centre
   * - North band
     - y 134 um to the top
     - Invalidation engine, command and fence registers under the north pins
   * - North strip
     - Top 10% of the base height, y 160.38 to 178.74 um
     - Standard cells only, never a macro

The page cluster is four column pairs, each two macros high (2 x 42 = 84 um). Each pair is a data
column in MY with its pins east and a tag column in R0 with its pins west, facing a channel of about
12 um that holds the pair's address copy, output registers, tag compare and AND-OR. A pair is
therefore 16.72 + 12 + 8.93 = 37.65 um wide. Back-to-back pairs leave 2 um, except an 8 um gap between
pairs 2 and 3 that holds the select point, so the cluster is 4 x 37.65 + 2 + 8 + 2 = 162.6 um wide,
about 163 x 84 um. The farthest channel is then about 59 um from the select point. The two region
macros (16.72 x 84 um) face a shared channel of about 12 um, 45.4 um in all, which fits the 50 um west
zone. The west zone leaves about 1,390 um2 beside the region macros for the 1,070 um2 of L0 to L3
cells, so that zone is the densest and its logic may spread into the bands above and below it.

The payload regfiles face each other across a 10 um channel in the south-west corner, below the
region macros and next to L0, which writes a lookup into its row and reads the row back for a replay.
In the middle of the band, where the pending table sits, they left the table's horizontal wires only
M6 over their 28 um height, and global routing overflowed there by about 5,000 (run R1).

The heights add up in the base outline as 49.7 um of south band with its clearance, 85.2 um of cluster
(two rows of macros 1.2 um apart) and 43.9 um of north band, which is 178.74 um. In the base the
placement puts the response queue in the north band above the east half of the cluster, close to the
response pins. With the cluster at the same height in the final outline, the north band keeps 25.5 um,
and a trial placement (record "Sixth pass") put the queue in the east column and the last pair's channel
instead, where it crowded the way select: the clock-tree stage then read -260.7 ps on global routes from
the page data registers through the way select to L6. The final outline therefore raises the region and
page macros by 12.96 um (six rows of macro grid) to y 62.6 to 147.8 um. Its south band is then 62.6 um
high and holds the queue beside L6 and L7, under the response pins, and the north band keeps 12.5 um for
the command and fence registers and the invalidation engine, which mostly places in the cluster's
channels. The trial of the raised macros (runs P23 and C15, record "Seventh pass") read -13.2 ps on
global routes at placement and -134.4 ps after the tree, against -35.6 and -260.7 ps with the macros
unraised. If placement shows the gather or the south band congested, the alternative is three pairs
three macros high, about 117 x 126 um, with the pending table, L6, L7 and the response queue in a column
of about 60 um east of the cluster.

Macros stay in orientations R0 and MY, with their pins (on M4, on one vertical side) facing logic and
never the core edge. The pins per edge are 130 west, 130 east, 347 south and 324 north, so even the
south edge has about 0.65 um of edge per pin. West, east and south pins keep their exact places in
both outlines, so west and east pins lie in the lower 90% of the base height. North pins keep their
order and x positions and move down 18.36 um with the edge. The north strip carries only cells, which
are placed again for the final outline from the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - Unit
     - Flops
     - Cells
   * - L0 to L3 and region check
     - 900
     - 7,000
   * - L4 to L7 and way select
     - 1,500
     - 8,000
   * - Pending table (48)
     - 4,300
     - 17,000
   * - Response queue (12 entries)
     - 1,600
     - 4,000
   * - Invalidation engine, scans, fence
     - 1,000
     - 5,000
   * - Miss and fill interfaces
     - 700
     - 2,500
   * - Register bank, counters, crossings
     - 500
     - 2,500
   * - Clock gates, resets, scan ports
     -
     - 500
   * - Hold buffers (scan, macro inputs, APB domain)
     -
     - 4,000
   * - Total
     - 10,500
     - 50,500

Power grid and IR drop
----------------------

Signals route on M1 to M7, and M8 and M9 carry power. The grid has rails on M1 and M2, thin straps
on M5 at a pitch of 10.8 um that leave over 90% of the M5 tracks to signals, and the main mesh of
1.6 um straps on M8 and M9 at a pair pitch of 5.2 um. The M5 straps climb to every M8 strap that
crosses them through via stacks of at most eight rows of cuts, so M6 and M7 carry only the stack pads.
The macro supply pins on M4 are joined by M5 straps at a pitch of 2.88 um over each macro, and each of
those straps climbs to every M8 strap above it. Supply enters at a checkerboard of 16 um VDD and VSS
bump pads at a pitch of 43.2 um on M9, each modelled as source points on the straps of its net under the
pad, and placed so that the payload regfiles lie midway between a VDD and a VSS pad.

The static drop limit is 3% of 0.63 V, or 18.9 mV on each rail, at the slow corner. The drop analysis
adds each macro's figure from the requirements to its own Liberty power, so the macros draw 87.4 mW
and the cells 12.8 mW, or 159 mA on each rail. A payload regfile draws 8.9 mA from 8.36 x 28 um, the
highest current density of the block. The limit is measured from the M9 source points, so the drop of
the chip's grid above them adds to it. The drop is calculated layer by layer in the run record of the
grid.

Timing budget
-------------

All setup targets hold at the slow corner (SS, 0.63 V, 100 C) with 5% derates, and hold targets at the
fast corner as well. An SDFHx1 takes about 100 ps from clock to output and needs 33 ps of setup at the
slow corner. Of the 1,000 ps period, 30 ps of uncertainty and 33 ps of setup leave 937 ps for the
arrival at the capturing flop. The launch path is derated by 5%, so 1.05 x (100 ps + logic and wire)
must fit in 937 ps, which leaves 792 ps. About 50 ps more is kept for the derate on the unshared clock
branches and for the skew that appear only once the tree is built, so a stage holds about 740 ps of
logic and wire with RVT flops. At placement, with scan flops, clock gates, derates and uncertainty in,
the worst setup slack must be within 50 ps of zero.

The early macro clock takes about 75 ps from the stages that drive macro inputs (L0, L3 and the
sequencer, fill and scan address paths) and gives it to the stages that read macro outputs. L4 holds
the estimated 218 ps access and a short wire to the registers beside each macro. L5 holds the tag
compare, the AND-OR in each channel and about 59 um of wire to the select point. The pending-table
loop in L6 is the tightest stage. It is placed as one compact block, and its compare, OR and allocate
logic may use LVT and SLVT cells.

The port budget is the external delay of both directions of an interface, counted from the mean clock
arrival at the registers. Ports are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 5 fF. The time
left inside the block is the period less the budget, the uncertainty and the setup (inputs) or clock
to output (outputs), before derates. Every port is registered next to its pin, so this time only has
to cover the pin-to-register wire.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 16 16

   * - Interface
     - Edge
     - Budget
     - Inside, inputs
     - Inside, outputs
   * - Lookup request
     - west
     - 450 ps
     - 487 ps
     - 420 ps
   * - Response
     - east
     - 400 ps
     - 537 ps
     - 470 ps
   * - Miss, fill
     - south
     - 500 ps
     - 437 ps
     - 370 ps
   * - Host command, fence
     - north
     - 550 ps
     - 387 ps
     - 320 ps
   * - Register bank
     - south
     - 4 ns
     - 5.67 ns
     - 5.60 ns
   * - Other ports in ``func``
     - south
     - 500 ps
     - 437 ps
     - 370 ps
   * - Every port in ``shift``
     -
     - 2.0 ns (40%)
     -
     -

Hold uses 8 ps of uncertainty on ``clk`` and 300 ps on ``apb_clk`` in both modes. The kit's delay
cells (``HB*``) are allowed for hold repair, and 4,000 hold cells are in the cell budget. The
registers that launch into macros are RVT, so that the early macro clock still covers the SRAMs' 50 ps
of hold at the fast corner.

Threshold-voltage mix
---------------------

The base is RVT, and every flop is RVT. LVT and SLVT cells are used in the pending-table compare, OR
and allocate logic and wherever placed timing needs them. SLVT is held near 10% of cells against the
limit of 25%, because at the slow corner one SLVT flop leaks about 160 nW, as much as 40 RVT flops,
and leakage is the largest idle term that the flow controls. Timing repair chooses SLVT by the slack
of its moment, and many of those cells lie on paths that have slack once routed. A last stage on the
routed database therefore gives each SLVT cell off the clock tree RVT, or LVT where RVT costs too
much, when every path through the cell and through the drivers of its inputs keeps 20 ps of setup
slack at SS and hold keeps its margin. Flops take RVT only. The cells keep their footprints and pins,
so their wires stay as routed. The same stage relieves a driver over its capacitance limit with a
buffer beside it, and only those nets are routed again.

Protocol model findings
-----------------------

The protocol models and their results are described in the document Protocol model.
