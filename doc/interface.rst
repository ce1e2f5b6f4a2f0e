mtt interface
=============

This document specifies what is seen at the ports and registers of ``mtt``. The design behind them is
described in the document mtt specification. The module has one parameter, ``PENDING_DEPTH``, with a
default of 48 and a legal range of 32 to 64.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 11 9 41

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``lookup_valid``
     - in
     - 1
     - ``clk``
     - west
     - Lookup request valid
   * - ``lookup_ready``
     - out
     - 1
     - ``clk``
     - west
     - Lookup request ready
   * - ``lookup_data``
     - in
     - 128
     - ``clk``
     - west
     - Lookup request word
   * - ``resp_valid``
     - out
     - 1
     - ``clk``
     - east
     - Response valid
   * - ``resp_ready``
     - in
     - 1
     - ``clk``
     - east
     - Response ready
   * - ``resp_data``
     - out
     - 128
     - ``clk``
     - east
     - Response word
   * - ``miss_valid``
     - out
     - 1
     - ``clk``
     - south
     - Miss to the table walker valid
   * - ``miss_ready``
     - in
     - 1
     - ``clk``
     - south
     - Miss ready
   * - ``miss_data``
     - out
     - 96
     - ``clk``
     - south
     - Miss word
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - south
     - Fill from the table walker valid
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - south
     - Fill ready
   * - ``fill_data``
     - in
     - 128
     - ``clk``
     - south
     - Fill word
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - north
     - Host command valid
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - north
     - Host command ready
   * - ``cmd_data``
     - in
     - 256
     - ``clk``
     - north
     - Host command word
   * - ``fence_valid``
     - out
     - 1
     - ``clk``
     - north
     - Fence completion valid
   * - ``fence_ready``
     - in
     - 1
     - ``clk``
     - north
     - Fence completion ready
   * - ``fence_data``
     - out
     - 64
     - ``clk``
     - north
     - Fence completion word
   * - ``apb_clk``
     - in
     - 1
     -
     - south
     - Register-bank clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - south
     - Register-bank reset, active low
   * - ``apb_sel``
     - in
     - 1
     - ``apb_clk``
     - south
     - APB select
   * - ``apb_enable``
     - in
     - 1
     - ``apb_clk``
     - south
     - APB enable
   * - ``apb_write``
     - in
     - 1
     - ``apb_clk``
     - south
     - APB write
   * - ``apb_addr``
     - in
     - 12
     - ``apb_clk``
     - south
     - Byte address
   * - ``apb_wdata``
     - in
     - 32
     - ``apb_clk``
     - south
     - Write data
   * - ``apb_rdata``
     - out
     - 32
     - ``apb_clk``
     - south
     - Read data
   * - ``apb_ready``
     - out
     - 1
     - ``apb_clk``
     - south
     - Access complete
   * - ``apb_slverr``
     - out
     - 1
     - ``apb_clk``
     - south
     - Access error
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - south
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - south
     - Chain outputs, low in the RTL until the chains are stitched

Handshakes
----------

Every valid/ready port transfers on a rising ``clk`` edge at which valid and ready are both high. The
sender may not withdraw valid or change the data before the transfer. A ready output never depends
combinationally on a valid input. Every output of the block is a register output, and the valid and
ready outputs are forced low from the moment the reset of their domain asserts. Data outputs are
undefined while their valid is low. Input data registers load only on a transfer, except the L0 slot
register and the command register. The slot register loads whenever ``lookup_ready`` is high or a
replay starts, and is read only in the cycle after an accepted transfer or replay start. The command
register loads whenever ``cmd_ready`` is high, and is read only while the command that it took is held.

``lookup_ready`` is low during reset and the clear sweep, during a generation-wrap hold, when no
response-queue entry or payload row can be reserved, and in any cycle given to a replay start, a
sequencer read or write, a page fill read or write, or a scan slot. With none of these reasons it is
high, whether or not ``lookup_valid`` is high, so a lookup is accepted at the first edge at which it
is valid. While a lookup is offered in every cycle, one cycle of ``resp_ready`` low leaves
``lookup_ready`` high, and each further cycle low holds it low for one cycle until a cycle without a
lookup lets the response queue drain. ``resp_valid`` is high while the response queue holds a
response.

``miss_valid`` is high while a pending entry has a miss to send. Misses are sent in any order, and no
two outstanding misses share a pending index. ``fill_ready`` is low during reset and the clear sweep,
while an earlier fill waits for its macro slots, and while an earlier region fill waits for the
invalidation engine, which holds one region fill and parks one more that waits for a way of its set. A
region fill that would wait behind two fills that wait for a way is dropped if it is of the held fill's
set or if both ways of its set are protected, and otherwise written from the fill port, as described
under Commands and scans, so this wait never depends on the walker. It is also low while an earlier page
fill that writes its line waits for a protection record, as described under Commands and scans. That
wait cannot end while ``resp_ready`` is low and the response queue is full, and under a sustained stream
of commands to one region set the block puts no bound on it. ``fill_ready`` never waits for
``miss_ready``, so a walker that takes one miss at a time cannot deadlock the block.

``cmd_ready`` is low during reset and the clear sweep, from the acceptance of a command until its
fence word has transferred, while the dead list is full, and during a blocking scan. It is also
high only in the five cycles that follow a cycle with ``cmd_valid`` high and in the first 63 cycles
after the clear sweep, so a command that follows a quiet spell is accepted one cycle after
``cmd_valid`` rises. With none of these reasons it is high. ``fence_valid``
presents exactly one fence word for each command, in command order.

The register bank follows APB3. A setup phase (``apb_sel`` high, ``apb_enable`` low) is followed by an
access phase (both high) that is held until ``apb_ready`` is high. ``apb_ready``, ``apb_slverr`` and
``apb_rdata`` are registered. An access takes several ``apb_clk`` cycles because it is carried to the
core domain, and ``apb_ready`` is high no later than the eighth ``apb_clk`` cycle after the setup
phase, unless ``apb_rst_n`` is asserted during the access.

Latency and rates
-----------------

A hit that is not replayed, with ``resp_ready`` held high since the response queue was last empty,
transfers its response at most 9 ``clk`` cycles after its request (accepted at edge n, transferred at
edge n+9). With hits offered every cycle and no fills, commands or scans, one lookup is accepted and one
response transferred in every cycle. While the background scan runs, lookups are accepted in three
cycles of every four.

Word layouts
------------

Reserved bits of the block's outputs are 0. Reserved bits of its inputs are ignored.

.. list-table:: Lookup request (``lookup_data``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - Key. The region set is ``key[7:0]`` and the key tag is ``key[31:8]``.
   * - 95:32
     - Offset, a 64-bit byte address in the region's address space
   * - 119:96
     - Length in bytes (0 is allowed)
   * - 127:120
     - Tag, echoed in the response

.. list-table:: Response (``resp_data``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 7:0
     - Tag
   * - 10:8
     - Status: 0 OK, 1 BOUNDS, 2 RIGHTS, 3 NOT_PRESENT, 4 PARITY, 5 DISABLED (6 and 7 are unused)
   * - 11
     - Reserved
   * - 20:12
     - Page attributes, from the page data row
   * - 21
     - Reserved
   * - 45:22
     - Bytes valid, the bytes of the request that lie inside the translated page
   * - 63:46
     - Reserved
   * - 127:64
     - Physical address

With a status other than OK, every field except the tag and the status is 0.

.. list-table:: Miss (``miss_data``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 0
     - Kind: 0 region miss, 1 page miss
   * - 6:1
     - Pending index
   * - 15:7
     - Region slot (page miss, 0 for a region miss)
   * - 23:16
     - Generation (page miss, 0 for a region miss)
   * - 55:24
     - Key
   * - 79:56
     - Page number within the region at its page size (page miss, 0 for a region miss)
   * - 95:80
     - Reserved

.. list-table:: Fill (``fill_data``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Kind
     - Field
   * - 0
     - both
     - Kind, equal to the miss's
   * - 6:1
     - both
     - Pending index, echoed from the miss
   * - 15:7
     - both
     - Region slot, echoed from the miss
   * - 23:16
     - both
     - Generation, echoed from the miss
   * - 24
     - both
     - Not present: the walker found no registration (region fill) or no mapping (page fill)
   * - 76:25
     - page
     - Physical page number (PPN), physical address bits 63:12
   * - 85:77
     - page
     - Attributes, 9 bits, opaque to the block
   * - 76:25
     - region
     - Base, bits 63:12 of the region start
   * - 111:77
     - region
     - Region length in 4 KB units (35 bits)
   * - 114:112
     - region
     - Page size code
   * - 118:115
     - region
     - Rights
   * - 127:86
     - page
     - Reserved
   * - 127:119
     - region
     - Reserved

.. list-table:: Host command (``cmd_data``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Opcode
     - Field
   * - 3:0
     - all
     - Opcode: 1 reregister, 2 invalidate. Any other value is rejected.
   * - 15:4
     - all
     - Reserved
   * - 63:16
     - all
     - Command id, 48 bits, echoed in the fence word
   * - 95:64
     - all
     - Key
   * - 147:96
     - reregister
     - Base, bits 63:12 of the region start
   * - 182:148
     - reregister
     - Region length in 4 KB units (35 bits)
   * - 185:183
     - reregister
     - Page size code
   * - 189:186
     - reregister
     - Rights
   * - 255:190
     - all
     - Reserved

.. list-table:: Fence completion (``fence_data``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 47:0
     - Command id
   * - 51:48
     - Opcode, echoed
   * - 53:52
     - Status: 0 done, 1 rejected
   * - 63:54
     - Reserved

The page size code selects a page shift of 12, 13, 14, 16, 18, 21, 24 or 30 for codes 0 to 7. The
rights field has remote write in its bit 0, remote read in bit 1 and remote atomic in bit 2, and bit 3
is reserved. A lookup is an RDMA write, so it needs remote write.

Memory rows
-----------

The rows below are built by the block from the fill and command words. The region slot is ``{set,
way}``, that is set x 2 + way, in 9 bits.

.. list-table:: Region row (``fakeram_256x128``, one per region slot)
   :header-rows: 1
   :widths: 12 28 30 30

   * - Bits
     - Field
     - From a region fill
     - From a reregister
   * - 0
     - Valid
     - 1
     - 1
   * - 1
     - Present
     - Inverse of not present
     - 1
   * - 25:2
     - Key tag
     - ``key[31:8]`` of the pending entry
     - ``key[31:8]`` of the command
   * - 33:26
     - Generation
     - Slot's generation plus 1
     - Slot's generation plus 1
   * - 36:34
     - Page size code
     - Fill bits 114:112
     - Command bits 185:183
   * - 40:37
     - Rights (bit 37 remote write)
     - Fill bits 118:115
     - Command bits 189:186
   * - 92:41
     - Base, bits 63:12 of the region start
     - Fill bits 76:25
     - Command bits 147:96
   * - 127:93
     - Region length in 4 KB units
     - Fill bits 111:77
     - Command bits 182:148

An invalidate of a resident key writes the row with valid 0 and the incremented generation. The other
fields of an invalid row are not used, but its generation stays the slot's generation.

.. list-table:: Page tag row (``fakeram7_256x34``, 8 ways, set = page number bits 7:0)
   :header-rows: 1
   :widths: 12 40 48

   * - Bits
     - Field
     - From a page fill
   * - 0
     - Valid
     - 1
   * - 16:1
     - Page index, page number bits 23:8
     - Pending entry
   * - 24:17
     - Generation
     - Pending entry
   * - 33:25
     - Region slot
     - Pending entry

.. list-table:: Page data row (``fakeram_256x64``, the same way and set as its tag)
   :header-rows: 1
   :widths: 12 40 48

   * - Bits
     - Field
     - From a page fill
   * - 51:0
     - PPN, physical address bits 63:12
     - Fill bits 76:25
   * - 60:52
     - Attributes
     - Fill bits 85:77
   * - 61
     - Present
     - Inverse of not present
   * - 62
     - Reclaimed
     - 0
   * - 63
     - Parity
     - Set so that the XOR of bits 63:0 is 0

The scans write the reclaim pattern into a data row, with bits 62 and 63 set and every other bit 0.
The clear sweep writes every row of every region and page macro to 0.

Translation rules
-----------------

A lookup is evaluated in the order below, and the first rule that applies gives its outcome. The
region start is ``base << 12`` and the region end is the region start plus ``length_4k << 12``. Sums
and comparisons use 65-bit arithmetic.

#. If ``CONTROL.lookup_enable`` is 0, the status is DISABLED. No miss is sent.
#. The region row hits when a way of set ``key[7:0]`` is valid and its key tag equals ``key[31:8]``.
   Without a hit, a region miss is sent and the lookup waits.
#. If the region row's present bit is 0, the status is NOT_PRESENT.
#. If the region spans more than 2^24 pages at its page size (``length_4k > 2^(24 + shift - 12)``),
   the status is BOUNDS.
#. If the offset is below the region start, or offset + length is above the region end, or the
   offset is not below the region end, the status is BOUNDS. A lookup of length 0 must therefore still
   address a byte of the region.
#. If the rights lack remote write (region row bit 37), the status is RIGHTS.
#. With ``rel`` = offset - region start, the page number is ``rel >> shift``, which the span and
   bounds rules keep below 2^24. The page line hits when a tag way of set ``page_number[7:0]`` is
   valid, its page index equals ``page_number[23:8]``, its generation and region slot equal those of
   the region row, and the data row of that way is not reclaimed. Without a hit, a page miss is sent
   and the lookup waits.
#. If the data row's present bit is 0, the status is NOT_PRESENT.
#. If ``CONTROL.parity_enable`` is 1 and the XOR of the data row's 64 bits is not 0, the status is
   PARITY.
#. Otherwise the status is OK. The physical address is ``PPN << 12`` with the bits below the page
   shift cleared, ORed with ``rel mod page_size``. Bytes valid is the smaller of the length and
   ``page_size - (rel mod page_size)``. The attributes are those of the data row.

A lookup that waits is replayed once its fill has been written or dropped, or once an entry frees if
it waits on the overflow list, and it is evaluated again from rule 1. A lookup that is marked stale is
replayed whatever its outcome. BOUNDS, RIGHTS, NOT_PRESENT and PARITY each increment their counter
when the response is produced. A stale-marked lookup produces no response, so its outcome is not
counted. DISABLED is not counted.

A fill is accepted when its pending entry is valid, has sent its miss and has no fill yet, and its
kind, slot and generation equal the miss's. Any other fill is dropped and counted in STALE_FILLS. A
fill for a stale entry, or one that a broadcast matches after it was taken and before it is written,
is dropped and counted as well, its waiting lookups are replayed and the entry is freed. A region fill
whose key is already valid in its set is discarded without being counted, and its lookups are
replayed. The fill echo carries no page number, so a second fill for one miss could be taken by a
later miss of the same slot and generation. The walker must send exactly one fill per miss.

Commands and scans
------------------

Commands are executed one at a time in arrival order. A command reads the region set of its key and
acts as the table shows. Every command with opcode 1 or 2 takes a region write slot and broadcasts its
key, whether or not it writes a row, so that a region fill in flight for that key is dropped.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Command
     - Effect
     - Fence status
   * - Reregister, key resident
     - Row rewritten from the command, generation incremented
     - 0 done
   * - Reregister, key not resident
     - No row written
     - 0 done
   * - Reregister of more than 2^24 pages at its page size
     - Executed as an invalidate of the key
     - 1 rejected
   * - Invalidate, key resident
     - Row written invalid, generation incremented
     - 0 done
   * - Invalidate, key not resident
     - No row written
     - 0 done
   * - Any other opcode
     - No effect
     - 1 rejected

A region fill that is taken writes its row with the generation incremented, unless its key is already
valid in the set. It takes an invalid way of the set first. A valid way is protected while a page miss
of its slot waits for its fill in a pending entry, and while the lookups that a region fill of that way
or a page fill under its slot replayed have not all passed L6 without being marked stale. A lookup that
waits on the overflow list protects nothing. That list is replayed only when an entry frees, which needs
a fill, and a page fill can be waiting for a protection record, described below, so a record kept for
such a lookup could wait for a fill that waits for it. While both ways are protected the fill waits, and
its lookups with it, while commands go ahead. It starts once a way has been free of protection in a
cycle of its wait in which no command holds the sequencer and the engine reads its set, and it takes
that way, or the way given by a free-running counter when both were free. It keeps that choice even if a
page miss of the way's key protects the way again before the fill's read of the set returns. After 1,023
cycles of waiting it starts regardless and takes the counter's way. A waiting fill whose entry a command
has marked stale starts as soon as the engine reads the mark, and writes nothing. A fill that waits on
protection moves from the engine's holding register to a parked register, so that region fills of other
sets are taken and written while it waits, and the engine starts whichever of the two may start. A
region fill that arrives while the held fill waits on protection as well is read by the engine in turn
with the two and written from the fill port once a way of its set has been free, with ``fill_ready``
low until its write. A region fill of the parked fill's set is dropped, and so is one that arrives
while both wait on protection if it is of the held fill's set or if its first read finds both ways of
its set protected. The lookups of a dropped fill are replayed, miss the region and walk again. Such a
drop is counted in STALE_FILLS only when a command's broadcast has marked the fill's entry before it.
The outcome is given in section Ordering and collisions.

The replayed lookups are followed by five protection records, each of which holds one region slot. A
region fill or a page fill that writes takes a record, and a record is released when the last lookup
that its fill replayed passes L6 without being marked stale. A lookup that is marked stale keeps the
protection only if it hit the region in that slot. A page fill that writes waits at the fill port, with
``fill_ready`` low, until a record is free, or until two are free while the invalidation engine holds a
region fill, so that the held fill always finds one. While the records are full the fill port is
therefore closed to page fills that write, including those that would end a protection, and to every
fill behind them. A region fill waits in the invalidation engine until a record is free beyond one that
a granted page fill has still to take. Neither wait gives up, and neither depends on the walker,
because records are released only as replayed lookups pass L6.

Replays need a response-queue entry, so a wait for a record cannot end while ``resp_ready`` is low and
the queue is full. It ends once ``resp_ready`` is high and the lookups up to a record's last one have
passed L6. A reregister or invalidate of a key of the region set, or a region fill that writes a row of
it, marks that last lookup stale if it is in L2 to L6 and sends it round the replay list again. A
blocking scan holds every replay for up to 258 cycles. Both extend the wait, and under a sustained
stream of commands to one set nothing in the block bounds it.

Every generation wraps from 255 to 0. The fence word of a command is presented once its write slot
has passed, any blocking scan that its write started has ended, and every response produced before
the write has transferred. A command with another opcode takes no write slot, and its fence word does
not wait for responses. The fence does not wait for the background scan.

The dead list holds up to four (region slot, old generation) pairs, and STATUS shows how many. A command
that changes a generation records its pair, and ``cmd_ready`` is low while the list is full. A region
fill that replaces a valid row records its pair only while two entries are free, or one while the
command in progress records no further pair, and otherwise its pair is skipped. A pair retires after one
full background pass from the set at which it joined.

The background scan runs while the dead list is not empty and ``CONTROL.scan_enable`` is 1. It takes
one page slot in four and visits the 256 sets in order, and a pass takes 1,024 cycles from its first
slot to its last. With ``scan_enable`` at 0 no pair retires, so once the list is full ``cmd_ready``
stays low until ``scan_enable`` is set again. A generation wrap, by a command or by a region fill,
starts a blocking scan of 258 cycles that marks every line of the slot reclaimed. The wrapping write
records no pair and removes every pair of its slot from the dead list, because after the wrap an old
generation of that slot can be reused by a live line. Blocking scans run whatever the value of
``scan_enable``.

Registers
---------

Registers are 32-bit words at 12-bit byte addresses. Unlisted bits read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONTROL
     - rw
     - 0x0000_0007
     - [0] lookup_enable, [1] scan_enable, [2] parity_enable
   * - 0x004
     - STATUS
     - ro
     - 0x0000_0000
     - [0] ready (core out of reset and clear sweep done), [14:8] pending entries in use, [18:16]
       dead list entries
   * - 0x008
     - CONFIG
     - ro
     - 0x000C_4030
     - [7:0] ``PENDING_DEPTH`` (48 shown), [15:8] payload rows (64), [23:16] response queue depth (12)
   * - 0x010
     - BOUNDS_FAULTS
     - rw
     - 0
     - Count of BOUNDS responses. A write of any value clears it.
   * - 0x014
     - RIGHTS_FAULTS
     - rw
     - 0
     - Count of RIGHTS responses, cleared by a write
   * - 0x018
     - NOT_PRESENT_FAULTS
     - rw
     - 0
     - Count of NOT_PRESENT responses, cleared by a write
   * - 0x01C
     - PARITY_FAULTS
     - rw
     - 0
     - Count of PARITY responses, cleared by a write
   * - 0x020
     - STALE_FILLS
     - rw
     - 0
     - Count of dropped fills (stale entry or a broadcast before the write, free entry, echo mismatch,
       fill already taken), cleared by a write. Two fills dropped in one cycle count two.

The counters saturate at 2^32 - 1. A write to STATUS or CONFIG is ignored and completes without error.
An access to any other address, or to an address with bits 1:0 not 0, completes with ``apb_slverr`` =
1 and ``apb_rdata`` = 0, and a write there is ignored. The registers live in the core domain and are
reset by ``rst_n``, and accesses during a core reset are described in section Resets.

Ordering and collisions
-----------------------

Responses may leave out of acceptance order, and the tag identifies them. A lookup leaves out of order
only through a replay, so the responses of lookups that are not replayed leave in acceptance order.

The effect of a command is bounded by two edges. Let command C for key K be accepted at edge Ta, and
let its fence word be first presented (``fence_valid`` rising) at edge Tf. Every response that uses a
registration of K from before C transfers before Tf. A lookup accepted at or after Tf uses C's
registration or a later one, and after an invalidate it finds no registration of K from before C. A
lookup accepted between Ta and Tf may see the old or the new registration, and that order is free.
From the host's update of the walker until Tf, a lookup of K can combine the region row from before C
with page data walked after the update.

The table gives the outcome wherever two requests meet on one key, page, set, pending entry, payload
row or macro slot.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Requests
     - Outcome
   * - Lookup and lookup, one key or page, both hit
     - Responses leave in acceptance order.
   * - Lookup and lookup, one page or one key, both miss
     - They share one pending entry, and one miss is sent. Both are replayed after the fill, and their
       responses leave in either order. There is never more than one valid line for a (slot,
       generation, page) in the page cache, and never two valid rows for one key in a region set.
   * - Lookup and lookup, one set, different keys or pages
     - They do not interact, apart from sharing the set's ways, and their order follows the general
       rule above.
   * - Lookup and command, one key
     - The rule of Ta and Tf above. A lookup that read the region set before the command's write and
       has not passed L6 is marked stale and replayed. A lookup waiting on an entry of K or of K's slot
       is replayed after that entry's fill is dropped.
   * - Lookup and command, one set, other keys
     - Lookups of the set in L2 to L6 are replayed too. Their outcome is the same as without the
       command.
   * - Lookup and page fill, one page
     - A lookup that reads the page set after the fill's write hits. One that read it before and
       misses merges into the entry, which stays matchable until the fill's write slot passes L6, and
       it is replayed. No second entry or line is made.
   * - Lookup and region fill, one set
     - A lookup that read the region set before the fill's write and has not passed L6 is marked stale
       and replayed.
   * - Miss and fill, one entry, same cycle
     - The miss merges and is replayed after the write.
   * - Miss and broadcast, same cycle
     - A miss that meets a broadcast that stale-marks its entry is itself stale and replayed.
   * - Miss and stale entry
     - A stale entry takes no merge. The miss allocates another entry or joins the overflow list.
   * - Fill and command
     - A fill for an entry that is stale-marked in the same cycle is stale. A fill that has been taken
       but not yet written is dropped at the write when a broadcast matches it. A page fill is written
       on the seventh edge after its transfer at the earliest, and later while other slots or a wait for
       a protection record hold it back. A command's broadcast comes at least two cycles before its
       fence word is first presented. A page fill for a miss that names the region slot which a command
       writes, with the generation from before that write, is therefore dropped when it is taken on the
       eighth edge before the command's fence word or later. For one taken earlier either outcome can
       occur, and a line written before the broadcast can no longer hit. A region fill in flight for a
       key that a command names is dropped, whether or not the key is resident. Each such fill is
       counted once in STALE_FILLS and its lookups are replayed. A region fill that was already dropped
       behind a waiting one, as under Commands and scans, before the command's broadcast matched its
       entry is not counted. That drop comes within a few cycles of the fill's transfer, so a command
       taken after the transfer may find the fill counted or not.
   * - Fill and fill, one entry
     - The first fill that meets the acceptance rule is taken. Every later fill for the entry is
       dropped and counted.
   * - Fill and fill, one page set
     - Fills are written in acceptance order. Each fill takes the way that its entry chose when the
       missing lookup read the set, so two entries that missed on one set while it was unchanged take
       the same way, and the later fill evicts the earlier line. The evicted page misses again on its
       next lookup. Translations are not affected.
   * - Region fill for a resident key
     - Discarded without being counted, and its lookups are replayed.
   * - Region fill and page misses, one region set
     - A way is protected while its key has a page miss waiting in a pending entry, or lookups being
       replayed after a region fill of the way or a page fill under its slot that have not yet passed
       L6 unmarked. The fill does not start while both ways have been protected in every cycle of its
       wait, and then takes the way that it saw free, as described under Commands and scans, so keys
       that collide in one set take turns. A key's page misses that start after its way was seen free
       are marked stale by the fill's write. A region fill of the parked fill's set, or of the held
       fill's set while it waits beside the parked one, is dropped and its key walks again. With more
       keys than ways colliding, a lookup can wait for several walks of the other keys. A fill that
       gives up after 1,023 cycles takes the counter's way, protected or not. In every case the page
       misses of the replaced key are marked stale, its lookups miss the region and walk again, and no
       translation is wrong.
   * - Region fills of different sets
     - Written one at a time in the order in which the engine starts them. A fill that waits on
       protection does not hold back a fill of another set. While two fills of two sets wait on
       protection, a third fill is written from the fill port if a way of its set is free at its
       first read, and dropped if both are protected, so its key walks again only while three sets
       are contended at once.
   * - Command and command
     - Executed one at a time in arrival order. Fence words leave in command order.
   * - Command and region fill, one set or slot
     - Both are serialized by the sequencer, one per set at a time. Each takes the generation from the
       last row written, and each write broadcasts.
   * - Scan and fill
     - A fill that writes a way of a set between the scan's read of the set and its reclaim write
       keeps its line. This holds for the background and the blocking scan.
   * - Scan and lookup
     - The background scan takes one page slot in four, in which ``lookup_ready`` is low. It reclaims
       only lines of dead generations, which cannot hit, so no lookup outcome depends on it.
   * - Generation wrap and lookup
     - From the cycle in which the sequencer reads a row of generation 255 until the blocking scan
       ends, no lookup or replay enters the pipeline and ``lookup_ready`` is low. The blocking scan ends
       before the fence word of the command, if any, is presented.
   * - Replay and new lookup
     - The replay goes first, and ``lookup_ready`` is low in its start cycle. A replayed lookup may leave
       after later lookups.
   * - Payload rows exhausted
     - ``lookup_ready`` stays low until a row frees. A row frees when its lookup's response is
       produced.
   * - Response queue exhausted
     - ``lookup_ready`` stays low until an entry can be reserved. Replays take freed entries ahead of
       new lookups.
   * - Pending table exhausted
     - A miss that can neither merge nor allocate joins the overflow list. The whole list is replayed
       when an entry frees, and a lookup may join it again. No lookup is lost.
   * - Macro slot
     - One access per macro per cycle. The order, highest first, is the clear sweep, the blocking scan,
       the background scan slot, the sequencer, page fills, replays and new lookups.
   * - Counter write and increment, same core cycle
     - The counter is left at the count of that cycle, 0 or 1, and 0 to 2 for STALE_FILLS.
   * - Counter read and increment
     - The read returns the value before or after, and that order is free.
   * - CONTROL write and lookups
     - A lookup accepted after the write's ``apb_ready`` sees the new value. A lookup in the pipeline at
       that time may see either value.

Resets
------

Both resets are asynchronous at their pins and active low, and each is released in its own domain
through a synchronizer. No port accepts a transfer while the logic behind it is in reset. Each clock
must run while its reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Minimum
     - Effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - From the moment it asserts, ``lookup_ready``, ``resp_valid``, ``miss_valid``, ``fill_ready``,
       ``cmd_ready`` and ``fence_valid`` are low. Every lookup, miss, response and command in progress is
       lost, and the fence word of a command in progress is never sent. The registers return to their
       reset values. The APB domain keeps working.
   * - ``apb_rst_n`` alone
     - 4 ``apb_clk`` cycles
     - ``apb_ready`` and ``apb_slverr`` are low while it is asserted. An access in progress is abandoned,
       and its write may or may not have taken effect. The core and its registers are unaffected and
       traffic continues.
   * - Both
     - Both minimums
     - Both domains are cleared, and the register handshake starts idle on both sides.

After ``rst_n`` is released, the clear sweep writes every region and page row to zero.
``lookup_ready``, ``cmd_ready`` and ``fill_ready`` rise together when it ends, no later than 264
``clk`` cycles after ``rst_n`` rises, and STATUS.ready reads 1 from then on. The first lookup, fill or
command offered in that cycle is accepted and served normally. ``lookup_ready`` and ``cmd_ready`` then
follow the rules of section Handshakes, and without a command ``cmd_ready`` falls 63 cycles after the
sweep. A fill or response of a request from
before the reset never arrives, because the walker is reset with ``rst_n``.

An access to the register bank while ``rst_n`` is asserted completes with ``apb_slverr`` = 1 and
``apb_rdata`` = 0. An access that is in progress when ``rst_n`` asserts completes either with the value
that the core returned before the reset or with ``apb_slverr`` = 1 and ``apb_rdata`` = 0, and a write
that reached the core before the reset is undone by it. Accesses are served normally once the
bank has seen the release, no later than three ``apb_clk`` cycles after ``rst_n`` rises, so STATUS can
be read during the clear sweep.

After ``apb_rst_n`` is released, an access whose setup phase comes in the first ``apb_clk`` cycle, or
while the bank's synchronizer still holds it in reset, is served normally. ``apb_ready`` stays low
until the bank is out of reset and any handshake left from before the reset has returned to idle.

Integration requirements
------------------------

* The table walker is reset with ``rst_n``.
* The walker answers every miss with exactly one fill, unless ``rst_n`` intervenes.
* The host updates the walker's registrations and mappings before it issues a reregister or
  invalidate command for them, because a walk after the command must return the new state.
* The DMA engine issues the remainder of a write that crosses a page boundary, length - bytes valid
  bytes at offset + bytes valid, as a new lookup.
* The block does not check tags. A DMA engine that matches responses by tag keeps the tags of its
  outstanding lookups distinct.
* ``scan_en`` and ``test_mode`` are 0 in functional operation.
