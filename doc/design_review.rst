mtt design review
=================

The plan was reviewed before design work by reviewers who had no part in it and who had only the
requirements and the plan. They worked concrete cases through it step by step, recomputed its budgets
and reported only the faults that they could show with a failing case. A second review of the plan
worked further cases through the invalidation and page paths in the same way. Every fault was fixed in
the plan, and the fixes are part of the mtt specification. The table gives each failing case, its
severity, its fix and the test or run that covers it. Rows F1 and F2 are faults that the protocol model
found in the rules after the reviews, and row C1 one that the first clock tree showed in the clock structure.
The change made for C1 was reviewed in the same way, which gave rows C2 to C6. Row C7 comes from the
clock tree of the second pass, and the changes made for the second pass were reviewed in the same way,
which gave rows C8 to C11. The same review worked the move of the payload regfiles to the south-west
corner through fit, taps, pins, orientation, the final outline and the replay and payload write paths,
and found no fault in it. Row S6 is a case of the second review that the first full pass left open,
and row D1 comes from the timing of the pending-table loop after the base outline's clock tree. The
changes made for D1, S6, C7 and C8, the synthesis of gated registers with a synchronous reset and the
clock trunk were reviewed in the same way, which gave rows G1 to G3. The same review worked the
response queue, the readies, the table's staging cycle by cycle, the reset of gated registers, the
test enable of every gate and the protection rule with commands, wraps and fences without a fault.
Row F2 was then fixed in the RTL with protection records. That change was reviewed in the same way,
which gave rows F3 and H1 to H7, and its second form, which also covers region fills, gave rows K1 to
K7. That review found no cycle in which a slot that the rule protects was left unprotected in its
runs, and no take of a record when none was free. Row C12 comes from the clock-tree check on the
routed layouts. The move of the clock-tree stage's balance delays behind the unit gates and their
trim in the repair rounds were reviewed in the same way, which gave rows C13 to C15. That review found
no fault in the gates' enable timing, the macro clocks or the netlist edits. The final outline's
raised macros were reviewed in the same way, which gave rows N1 to N3, and that review found no fault in
the layout itself. The hold on the clock tree's buffers through timing repair was reviewed in the same
way, which gave row C16. That review found that the resizer honours the hold for resizing, threshold
voltage swaps, buffer removal and buffering, that no held flag reaches a saved database, and that the
repair adds no cell on a clock net; it did not run the routing stage or the repair rounds, which the
base outline's E28 then ran with the hold. Rows P1, W1 to W3 and C17 are faults found at the ports,
in the region-fill rule, in the rule for stale fills and in their count, and in the lookup port's wake
rule, and the change made for W3 also fixes row K1. Those changes were reviewed in the same way, which
gave rows P2 to P4. That review found no deadlock between the fill port, the engine, the records and
the walker, no double count and no over-reservation of the response queue, and it timed no path. The
parked register of row P2 was reviewed in the same way, which gave rows P5 and P6 and found no lost,
doubled or misplaced fill, no wrong register cleared at a fill's end, and no fill that waits for ever.
The change made for P5 was reviewed in the same way, which gave row P7, a case that no run tested. Rows
C18 and C19 come from the layouts of the repaired RTL. The stage that mends them was reviewed in the
same way. That review timed the base outline before and after the stage in both modes at SS, TT and
FF and found no new violation of setup, hold, slew, capacitance or fanout and no swapped cell on a
clock path. It found the first form of the capacitance buffer of row C19 and flops moved to LVT, both
changed, and it did not run DRC, LVS or the idle-power check.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lookup reads generation 17, an invalidate writes 18 while the lookup is in L3, and the lookup
       still hits the old line and delivers after the fence.
     - serious
     - Every stale-marked lookup is replayed, whatever its outcome, and the fence counts it as done.
     - fence_offsets (command write in each cycle from L2 to L6, ``resp_ready`` high and low), pipeline
       model
   * - R2
     - Nine cycles from acceptance to response is exactly the limit, so a bubble or replay start after
       acceptance, or a port register behind the queue, makes a hit take ten.
     - serious
     - The port register is the queue head and is written directly when the queue is empty. Bubbles
       and replay starts are scheduled a cycle ahead with ``lookup_ready`` low.
     - workload (``hit_latency_cycles``), random_mix (latency checked on every hit)
   * - R3
     - The scan reads a set and finds a way dead, a fill writes that way, and the later reclaim write
       replaces the new row, so the live tag returns the reclaim pattern.
     - serious
     - A fill between the scan's read and write clears its way from the reclaim mask, and a reclaimed
       data row is a miss.
     - reclaim_fill, pipeline model
   * - R4
     - With the walker holding ``miss_ready`` low, the 49th distinct miss is admitted and finds no free
       pending entry.
     - serious
     - A miss that can neither merge nor allocate joins an overflow list through its payload row and
       is replayed when an entry frees.
     - miss_storm, backpressure
   * - R5
     - During a reset the first edge closes the clock gates, so the logic behind them keeps unknown or
       old state.
     - serious
     - The synchronized reset is ORed into every gate enable, and the minimum reset length covers the
       synchronizer, the enable register and the deepest pipeline.
     - reset_core, reset_apb, reset_both, four-state reset simulation
   * - R6
     - A fill from before a core reset matches a reused entry with the restarted generation and
       installs a wrong frame.
     - serious
     - The walker is reset with ``rst_n``. The fill echoes index, slot and generation, and a fill for a
       free entry or with another echo is dropped and counted.
     - reset_core (late fill after the reset)
   * - R7
     - A region fill passes its stale check, an invalidate of the key follows, and the fill is written
       after it, so the fence completes with the old registration installed.
     - serious
     - The stale decision is made again at the macro write, and the broadcast also matches fills in
       transit.
     - fence_offsets (command in each cycle of the fill's path), pipeline model
   * - R8
     - A refill and a reregister of one set interleave and write one generation for two keys, and 256
       refills wrap a generation with no blocking scan.
     - serious
     - One sequencer for every region read-modify-write, one per set at a time, with the generation
       from the last row written. Any wrap runs the blocking scan.
     - message model, wrap (wrap by refills alone)
   * - R9
     - With about 100 ps of clock to output, 33 ps of setup and 30 ps of uncertainty, a stage of 850 ps
       cannot close at the slow corner.
     - serious
     - Stage budget of about 740 ps with RVT flops. The pending table is one compact block with its
       next free entry chosen a cycle ahead and may use LVT and SLVT.
     - placement at SS (worst paths of L2, L5 and L6)
   * - R10
     - Neither page-cluster shape fitted the zones, one being wider than the centre zone and the other
       too tall for the final height.
     - serious
     - Four pairs two macros high with an 8 um gap for the select point, and a 47 um south band. The
       three-high cluster is kept as the alternative.
     - placement at SS in both outlines
   * - R11
     - About 960 port and L0 flops stay clocked in idle, which puts idle power near 18 to 27% of full
       load.
     - serious
     - Port data registers and L0 load only on a transfer, unit gates close the stages, the base is RVT
       and SLVT is held near 10%.
     - workload (full-load and idle windows), first full pass (idle power at SS)
   * - R12
     - Hold cells were not budgeted, and an APB-domain endpoint at the fast corner needs about 255 ps
       more delay.
     - serious
     - The enables and counters move to the core domain, delay cells are allowed, and 4,000 hold cells
       are budgeted.
     - first full pass (hold at FF in both modes, cell count)
   * - m1
     - A lookup transfers on the first edge after ``rst_n`` falls and is then cleared.
     - minor
     - The synchronized reset asserts at once and forces every valid and ready output low.
     - reset_core, reset_apb, reset_both (reset in each phase of a transfer)
   * - m2
     - An early macro clock of 50 ps at the slow corner shrinks to about 28 ps at the fast corner, and
       faster launch flops then miss the SRAMs' hold.
     - minor
     - At least 40 ps of offset at the fast corner, and RVT flops launch into the macros. Row C12
       replaced the 40 ps figure with hold and setup at the macro pins.
     - first full pass (hold at FF on every macro pin)
   * - m3
     - A lookup for a reregistered key merges into the stale region entry and waits two walker round
       trips.
     - minor
     - Stale entries take no new merges.
     - fence_offsets
   * - S1
     - An invalidate of a key that is not resident leaves a region fill for that key in flight, so the
       old region is cached after the fence.
     - serious
     - Every command takes a region write slot and broadcasts its key to pending entries, to lookups in
       L2 to L6 and to fills in transit, even when no row matches.
     - fence_offsets, message model
   * - S2
     - A miss reaches L6 just after its page's fill, makes a second copy of the line, and way select
       ORs two different addresses.
     - serious
     - An entry stays matchable until its fill's slot passes L6, late merges are replayed for region
       and page fills, and a region fill for a resident key is discarded.
     - stale_fill, pipeline model
   * - S3
     - A region of more than 2^24 pages aliases in the page cache.
     - serious
     - A region spans at most 2^24 pages at its page size. Reregister commands beyond it are executed as
       an invalidate with fence status rejected, and every lookup checks it (BOUNDS).
     - random_mix (generated cases), fence_offsets
   * - S4
     - A write that crosses a page boundary gets one physical address for its whole length.
     - serious
     - Each response carries bytes valid, and the DMA engine issues the remainder as a new lookup.
     - random_mix (generated cases)
   * - S5
     - Lookups just behind a generation wrap hit lines from 256 generations earlier.
     - serious
     - Lookups and replays are held from the sequencer's read of generation 255 until the blocking scan
       ends.
     - wrap, pipeline model
   * - S6
     - Found by the second review, and answered after the base outline's first full pass. Five keys in
       one region set with 2 ways, walks of about 600 cycles and region rows written 240
       cycles apart in alternate ways. Each region fill evicts the key whose page walk is in flight,
       its page entry is marked stale and its fill dropped, and it misses the region again, so no
       lookup of these keys completes. Fences are not held, since they wait only for responses already
       produced.
     - serious
     - A valid way is protected while a page entry of its slot waits or the lookups replayed after its
       own region fill have not passed L6. A region fill takes an invalid way, then an unprotected one,
       and waits while both are protected, until 1,023 cycles have passed. The give-up on a region fill
       waiting behind it, which this fix first had, was replaced by row P1.
     - case6 directed test
   * - F1
     - Found by the message model. A refill records the dead pair of slot 0 at generation 1, and three
       more refills wrap the slot to 0 before a background pass retires the pair. A fourth refill brings
       the slot back to generation 1, a fill writes a live line under it, and the background scan
       reclaims that line.
     - minor
     - The wrapping write records no pair and removes every pair of its slot from the dead list. The
       blocking scan already clears the slot.
     - message model (fails again without the fix), wrap (a slot back at a listed generation after a
       refill wrap keeps its new lines through a background pass)
   * - C1
     - Found by the first clock tree. With the leaf gates behind the unit gates, the deepest branch
       (root, unit gate, unit tree, leaf gate, leaf tree) had 12 levels and the page macros' branch 8
       more levels of wire, and the tree builder delayed every other branch to match, to about 850 ps
       at the slow corner. A unit gate, clocked near the root, then saw its enable from registers
       clocked 670 ps later (-383 ps on the pending table's gate), and the port registers' leaf gates
       lost their whole input budget (-685 ps from ``lookup_valid``).
     - serious
     - The unit gate enables are single registers that take the reset themselves. Leaf gates behind a
       unit gate move onto the unit gate's input clock with the unit enable ANDed in, and wide leaf
       gates are copied by location. The L0 slot register loads on ``lookup_valid``, which takes the
       ready term out of its gate enable. The insertion delay stays near 800 ps, which the runs record
       as open.
     - clock-tree stage records in runs/, bench (reset runs at the minimum length with the registered
       gate enables)
   * - C2
     - Found by the review of C1. The leaf gates moved onto the unit gates' input clock put their clock
       pins on the free-running tree: on the bare tree of the base outline, 162 trunk buffers that
       feed only moved gates take 1.06 mW in the idle window and the 516 moved gates and copies 0.14
       mW, more than the planned idle budget of 0.9 mW (idle 25.1% of full load, about 15.8% without
       them).
     - serious
     - Each leaf gate stays behind a unit gate, and the unit gates are copied by location, each copy
       with the same registered enable. In the flow after trial T8, not yet routed.
     - idle-power check on C3 (27.0%); trial T8 of the fix, 16.8%
   * - C3
     - Found by the review of C1. A moved leaf gate is clocked about 310 ps before the registers that
       drive its enable: in C3 ``l6_miss_page[12]_reg`` (clock at 800.6 ps) reaches the
       ``queue_tail`` gate (clock at 491.1 ps) through the match compare and the added AND, at
       -235.6 ps, where a gate clocked with the launching register would pass by about 74 ps.
     - serious
     - The fix of C2, which puts each leaf gate one gate level above its registers. Not yet routed.
     - C3 worst path; trial T8 of the fix, where no moved-gate enable is among the worst paths
   * - C4
     - Found by the review of C1. Loading the L0 slot register on ``lookup_valid`` alone leaves its
       gate enable 150.8 ps from the pin, and the wire to its eight copies alone takes 179 ps
       (-209.2 ps in C3). The command port's gate has the same shape (-227.1 ps from ``cmd_valid``).
     - serious
     - The slot register loads on ``replay_grant | lookup_ready`` and the command register on
       ``cmd_ready``, all registers. The 134 slot flops and 184 command flops then clock in idle
       while ready is high (about 200 uW at SS by the plan's figure of 0.65 uW a flop), which the
       idle-power check counts.
     - Bench, coverage and mutants on the changed RTL; paths from ``lookup_valid`` and ``cmd_valid``
       in the next pass
   * - C5
     - Found by the review of C1. With the leaf gates moved, the macros are the only sinks left behind
       a unit gate's own tree and are clocked after their launching registers (page data way 4 122.8
       ps late at SS), so the macros' 50 ps input hold rests on delay cells (5,011 in C3).
     - minor
     - The clock-tree stage moves each macro clock pin to a tap buffer on an earlier net of its branch,
       never above its gate (see row C9 for how the taps are chosen).
     - clock-tree check; hold at FF on every macro pin in the signoff run
   * - C6
     - Found by the review of C1. The specification said that the synchronized reset is ORed into the
       enable of every clock gate, and the interface that input data registers load only on a
       transfer, which commits ebd2945 and 374073c changed.
     - minor
     - Both documents now describe the registered unit gate enables and the slot register's loads.
     - review of the documents
   * - C7
     - Found on the bare tree of the second pass (C5). The response queue writes an entry only when a
       response cannot go straight to the port register, and that choice reads ``resp_ready``
       (400 ps budget), so the pin reaches the enables of the 11 entry gates, which sit about 260 ps
       ahead of the mean register clock (-272.3 ps in C5, about -75 ps after repair in C6).
     - serious
     - Every response is written into the queue entry at the write pointer, and only a response that
       stays in the queue advances the pointer. This is safe because a direct load into the port
       register happens only with the queue empty, so that entry is free. The entry enables then come
       from registers. The port register's own enable keeps the ``resp_ready`` term, and its data
       select comes from the queue count.
     - Bench on the changed RTL; trace of the synthesized netlist and OpenSTA on it, in which
       ``resp_ready`` reaches only the port register's gate enable, against 11 entry gates and that
       one before; paths from ``resp_ready`` in the next pass
   * - C8
     - Found by the review of the second pass's changes. With the slot and command registers loading
       on ready (row C4), both gates stay open in idle: 113.8 uW and 117.2 uW at SS with their gates and
       leaf buffers, which takes the idle share measured in T8 from 16.8% to about 18.3%.
     - serious
     - ``lookup_ready`` and ``cmd_ready`` are raised only while their port is awake, in the five cycles
       that follow a cycle with valid high and in the first 63 cycles after the clear sweep, so the
       slot and command registers stop in idle. A lookup or command after a longer gap is accepted one
       cycle later. The hit latency from acceptance and the full-rate throughput are unchanged. A
       fill's dead-list reservation follows the command port's room and not ``cmd_ready``. Row C17
       later took the rule off ``lookup_ready``, because the hit latency counts from the port.
     - workload (``hit_latency_cycles`` 9, ``hit_throughput_pct`` 100, ``scan_lookup_pct`` 75, as
       before the change), reset runs (the readies rise together after the sweep), idle window of the
       workload on the synthesized netlist (no gated clock toggles, and 424 flops clocked against 722
       before); idle-power check in the next pass
   * - C9
     - Found by the same review. The macro taps were chosen on the bare tree against the earliest of
       each macro's launching registers, whose clocks spread from 610.8 to 850.2 ps at SS for page data
       way 0, so that pin led its worst launcher by about 396 ps and its write data missed setup by
       116.6 ps after repair in C6. Legalization and repair then moved the taps and the root buffer, and
       11 of 20 macros led by less than 40 ps at FF.
     - serious
     - The taps are chosen after setup repair, stand outside the macro halo, and stay only where the pin
       comes out earlier and every input of the macro still meets setup (commit 2db6da2). The 40 ps at
       FF was judged by the clock-tree check on the final layout until row C12 replaced it.
     - clock-tree check; tap report of the clock-tree stage
   * - C10
     - Found by the same review. The first chain reordering took the scan wire of the final outline
       from 17,767 to 45,907 um, with links up to 114.4 um left unbuffered and scan-input slews up to
       438 ps against the 320 ps limit, and the routing stage runs no repair.
     - serious
     - Each step goes to the nearest flop left, a step to another leaf net counting 20 um longer, and
       ``repair_design`` follows the reordering (commit 2db6da2). The repair round on the routed
       database also starts with ``repair_design``.
     - chain report of the clock-tree stage; signoff electrical check
   * - C11
     - Found by the same review. A macro pin moved to a tap left its old branch driving nothing: 39
       BUFx12 on gated clock nets in C6, about 140 uW at full load.
     - minor
     - The tap step removes the buffers of the old branch that are left without loads (commit 2db6da2).
     - tap report of the clock-tree stage
   * - D1
     - After the clock tree and extraction the pending-table loop fails setup by 277 to 302 ps at SS,
       from the L6 miss key and the fill state machine through the 41-bit match, a 48-way OR chain,
       allocate and stale-mark into ``entry_valid``, ``entry_stale``, ``entry_taken`` and the enables
       of the table's leaf clock gates. A gate enable closes earlier than a data input by the gate's
       setup and its lead, and hold buffers of 120 to 150 ps sit on the loop. Placed with ideal
       clocks the loop endpoints met by only 10 to 29 ps.
     - serious
     - The match drives a staging register and a one-hot merge record, and the entries, free entry,
       queue, overflow list and row links take the miss one edge later, with the staging register
       standing in for the new entry meanwhile. Loop state is plain flops behind the unit gate, left out
       of leaf gating in synthesis. Region misses compare one key without a select, the free index
       moves on every miss, the fill check reads through its own select flop and sets taken an edge
       later, and the table has its own reset register. Placed with ideal clocks, ``entry_valid``,
       ``entry_stale`` and ``entry_taken`` now meet by 227 to 319 ps, the table's leaf gate enables by
       176 ps and the flops that take the match result by 108 to 160 ps. The fill check's read of an
       entry still meets by only 20 to 40 ps, about as before.
     - placement timing of the loop endpoints; the table's one-cycle assertions in every bench run
   * - G1
     - The protection of the last two written slots outlives its purpose. ``settle`` in
       ``mtt_pending`` is reloaded by any replay in the block, so under sustained page-miss traffic the
       two slots stay protected long after their own lookups have completed. Keys A and B of set 0x6C
       are region-filled 12 cycles apart (ways 0 and 1) while key D of set 0x20 misses a new page every
       6 cycles (walker round trip 40), which keeps all 48 entries in use. Key C of set 0x6C misses
       700 cycles after A, when A and B have no lookup outstanding and no page entry. Its region fill
       starts only after the full 1,023 cycles, with ``page_protected`` 00 and ``written_protected``
       11, and C is answered 1,901 cycles after acceptance against 143 without the background
       traffic. If A is invalidated 500 cycles after its lookup, so that way 0 is invalid, C still
       waits 1,023 cycles, although the interface says that a region fill takes an invalid way
       first. The specification's bound, that each wait ends within one page walk of the protecting
       entries plus the replay of their lookups, does not hold.
     - minor
     - Fixed with row F3, as proposed: the list of the last two slots written and its settle count
       are gone, and the record of each write ends when the last lookup that the write replays has
       passed L6, without reloading from unrelated replays. A command's write takes no record.
     - the protection monitor's per-cycle checks in ``make bench-protect``; the scratch test
       ``rev_protect`` that showed the case was not made a bench run
   * - G2
     - ``flow/sync_reset_map.v`` puts the port handshake pins back into leaf clock gate enables.
       Tracing every gate enable of the synthesized netlist back to its input ports (synthesis of
       387d034 and again of 1f8f7c1, 388 leaf gates each) gives 70 gates whose enable depends on
       ``resp_ready``, 65 on ``lookup_valid``, 3 on ``fence_ready``, 2 on ``cmd_valid`` and 2 on
       ``miss_ready``. The same RTL synthesized without the map gives 1 gate on ``resp_ready`` (the
       port register) and none on ``lookup_valid``, ``cmd_valid`` or ``fence_ready``. The new gates clock
       ``u_rows.free_rows`` (64 gates of one register each, on ``lookup_valid`` and ``resp_ready``),
       ``row_candidate``, the response queue's ``read_pointer``, ``write_pointer`` and
       ``queue_count``, ``responses_ahead``, the fence ``count``, ``fence_valid``, ``miss_valid``,
       ``command_started`` and ``command_written``. The specification says that among the gate
       enables only the port register's depends on ``resp_ready``, and rows C4 and C7 removed exactly
       these pin-to-gate-enable paths because they failed setup (-227.1 ps from ``cmd_valid`` in C3,
       -272.3 ps from ``resp_ready`` in C5). The row free list belongs to L0, which the floorplan
       puts in the west zone, so ``resp_ready`` now has to reach 64 gate enables from the east
       edge. Their timing on the new trunk was not measured. The map also makes 88 gates that each
       drive a single register, and it raises the leaf gates on the free-running clock from 9 to 99.
     - serious
     - The map is applied only to the fault counters and the fence word, whose reset and enable come
       from registers. A trace of every gate enable of the new synthesized netlist to the input ports
       finds only the port data registers' gates (``resp_data``, ``miss_data``, the fill and register
       bank data), 266 leaf gates in all.
     - A netlist check in the synthesis stage that traces each gate enable to the input ports
       and fails on any port pin but the designated port data registers' (scratch script
       ``gate_enable_cone.py``); setup from the pins in the next placed run
   * - G3
     - The walker's check "region miss for a key filled with no region write to its set since"
       takes a command as relevant only if it was accepted later than 16 cycles before the miss. A
       command's broadcast can come later than that: in the scratch test ``rev_storm`` (six keys in
       two sets, 8 pages each, walker round trip 1 to 6, a command every 20 to 60 cycles), seed 1
       accepts a reregister of key 61000361 at cycle 1,647, a region fill runs first, the command
       starts at 1,657 and broadcasts at 1,666, after a lookup of that key allocated a region entry
       at 1,663. The broadcast marks the entry stale, its fill is dropped and the key misses again,
       as the interface requires for a command on a key that is not resident, and the walker reports
       an error. The scoreboard agrees with every response. It fires in 5 of seeds 1 to 6 and 2 of
       seeds 7 to 14 on 387d034, and in 0 of seeds 1 to 6 and 2 of seeds 7 to 14 on d571cce, so it
       predates this round.
     - minor
     - The interface bounds a command's region write only by its fence, so the walker takes a command
       as active on its set from its acceptance until its fence word is first presented. A pending
       entry is taken to exist from the acceptance of the oldest lookup of its key that is still
       waiting when its miss is sent, because the walker can hold the miss past the fence. The
       duplicate-miss check, both refill checks and the STALE_FILLS bounds use these spans.
     - fence_offsets (a command accepted while a region fill of its set runs, with a region miss of
       its key made before the broadcast and sent at once or held past the fence, 96 trials that must
       reach the case), random_mix (a command every 20 to 60 cycles on six keys of two region sets)
   * - F2
     - Found by the message model once the protection rule of S6 was added to it. A page entry stops
       protecting its region way when its fill is written and its waiting lookups are sent to replay,
       before they read the region row again. Three keys share a region set and key 0 stays in way 1.
       The page fill of key 1 in way 0 is written, the region fill of key 2 reaches the sequencer
       before key 1's replay and takes way 0, key 1's replay misses the region and walks again, and
       the same follows with the two keys swapped. No lookup of keys 1 and 2 completes (61 steps). The
       protection of the last two slots written lapses 15 cycles after a write when no replay runs, so
       with walks of hundreds of cycles it does not cover the window.
     - serious
     - Fixed. Protection records in ``mtt_pending`` hold the slot of each page fill that writes its
       line, from the fill's L3 cycle until the last lookup that it replays (the record's tail) has
       passed L6 unmarked; a stale-marked lookup of the slot goes round the list again and becomes the
       tail. A writing page fill waits at the fill port for a free record. The message model keeps the
       same rule.
     - the message model's copy without that protection, which ``make model`` requires to fail on the
       progress assertion; the bench run ``case7`` (``make bench-case7``), which failed on the RTL of
       S6 in its trial with ``resp_ready`` held low and passes now; the protection monitor bound into
       the design in every run of ``make bench-protect``
   * - F3
     - Found by the review of the first form of the F2 fix. The lookups replayed after a region fill
       were protected only through the last two slots that the sequencer wrote. A third region write
       anywhere in the block pushed a slot out of that list while its lookups still waited to be
       replayed, and a region fill of another key of the set could then take the way. In random_mix
       seed 1 at cycle 36,814 the replays after the region fills of both ways of set 0x70 had not
       passed L6, the list held slots 0x0E2 and 0x0E1, and a fill took way 0 without giving up.
     - serious
     - Fixed. A region fill that writes takes a protection record at its broadcast, loads the tail
       from its completion and frees it like a page fill's record. The list of the last two slots
       written and its settle count are removed. The records number five, so that a page fill and a
       region fill can each have one open; a held region fill starts only when a record is free
       beyond one that a granted page fill will take.
     - the protection monitor in ``make bench-protect`` (random_mix seeds 1 to 5 failed on the first
       form of the fix and pass now); ``make bench-protect-fault``
   * - H1
     - A region fill judges protection at its start and chooses its way five or six cycles later. A
       way that becomes protected in between (a new page entry) leaves both ways protected at the
       choice, and the fill then takes the way opposite the victim counter, evicting a protected way
       without giving up. Random_mix seeds 1 to 5 gave 4, 0, 4, 1 and 1 such choices.
     - minor
     - Fixed with row P1: the fill registers its way at the start, from the ways that it saw free of
       protection during its wait, and only an invalid way found at the read changes it. A page entry
       that the way's key allocates after the way was seen free is marked stale by the write, which
       the rule now allows. The message model leaves the cycles between start and choice out.
     - the protection monitor, which judges each choice against the ways seen free
   * - H2
     - A replayed lookup that misses its page again while all 48 entries are in use joins the overflow
       list, and if it is its record's tail the record ends at that pass, leaving the slot unprotected
       until an entry frees and the list is replayed.
     - minor
     - Kept, and the text corrected: a lookup protects through the entry that it allocates or merges
       into, and not while it waits in the overflow list, since holding a record for the overflow
       list would make records wait on fills, which wait on records.
     - not driven by any run (no run reached a tail into the overflow list)
   * - H3
     - A writing page fill waits at the fill port while all records are taken, and a stale-marked
       lookup of any key of the set became a record's new tail, so writes to the set could extend
       the wait; the interface did not describe the wait.
     - minor
     - Fixed in part: a record's tail moves only with a stale-marked lookup of its own slot. The
       interface states that ``fill_ready`` stays low while a writing page fill waits for a record,
       that the wait ends once the replays pass with ``resp_ready`` high, and that writes to the slot
       and blocking scans extend it without a bound inside the block.
     - ``make bench-protect`` (stale_fill, miss_storm); the longest measured waits are in the
       specification
   * - H4
     - Documents still described the protection of row S6 and row F2 as open after the change.
     - minor
     - Fixed: specification, interface, protocol model notes, integration notes, bench notes and
       README.
     - reading of the documents
   * - H5
     - No bench run failed when the stale-marked lookup no longer moved its record's tail; only a
       scratch checker saw the window.
     - minor
     - Fixed: the protection monitor, bound into the design by ``scripts/bench_case.sh`` (the sign-off
       bench may not reach inside the design), and the directed run ``case8``.
     - ``make bench-protect-fault``, which requires the monitor to fail case8 on a copy of the RTL
       without the tail move
   * - H6
     - The records' assertion checked bookkeeping only, and not that one slot has at most one record.
     - minor
     - Fixed: ``$onehot0`` over the records that match the slot at a take, a free record found at
       every take, and no two takes on one free record.
     - the assertions fire on copies of the RTL without the record claims or the open flags
       (scratch runs of the review)
   * - H7
     - The records' tail registers sit on leaf clock gates whose enables carry the L6 stale decision
       and the broadcast-set compare from the sequencer, and a gate enable settles earlier than a
       data input.
     - minor
     - Measured, no change: all inputs are registers and none is a result of the table's loop. On the
       routed base outline (E20, extracted, SS) the 12 clock gates in front of the records meet setup
       by 61.4 ps at least and the records' registers by 118.4 ps. The final outline is not yet
       measured.
     - ``make report-paths`` on E20 (row K6)
   * - K1
     - A page fill whose entry was marked stale after the fill port's check still writes and takes a
       record, so its way can become protected between a region fill's start and its choice. In
       random_mix seed 3, set 0x71, such a record appeared at cycle 35,341, the held region fill
       started at 35,342 on the protected ways of the cycle before, and at its choice at 35,348 both
       ways were protected, so it evicted way 0 and marked three page entries stale.
     - minor
     - Fixed with row W3, which drops the write of a page fill whose slot is broadcast between its
       check and its L3 cycle. A page fill now writes and takes a record only while its entry is open,
       so its record continues the entry's protection and never starts one. A broadcast in the fill's
       L4 or L5 cycle still leaves a record beyond the rule, and that record too starts no protection.
     - ``make bench-protect``: in random_mix seeds 1 to 5 the monitor's count of choices beside a way
       held beyond the rule went from 1 (seed 3) to 0; stale_counts (sub-case C)
   * - K2
     - The protection monitor judged only the outcome of each way choice, counted a way protected
       only after 16 cycles, and started a region fill's protection at its L6 pass. A copy of the RTL
       that hid a region record from the protected ways until its tail loaded passed every run.
     - minor
     - Fixed: the monitor checks in every cycle that the rule's protection of the presented set
       shows in the protected ways a cycle later and that every protected slot is held by a record
       or an open page entry, with a region fill's protection from the cycle after its broadcast.
     - ``make bench-protect-fault``, with a copy of the RTL whose region records release at the first
       lookup that passes L6
   * - K3
     - No directed run covered a region fill's record: case7 and case8 passed on copies of the RTL
       with no region records.
     - minor
     - Fixed: the directed run ``case9`` (a region fill of key A with its replays held back, two
       region fills of other sets, then key B's region fill of A's set), with ``resp_ready`` held low
       and pulsing.
     - ``make bench-case9``, part of ``make bench-protect``
   * - K4
     - The interface said that with ``resp_ready`` low the wait for a record lasts until the response
       queue drains, and that the fill port stays open for page fills while a region fill waits; it
       left out commands and blocking scans.
     - minor
     - Fixed in the interface and the specification (row H3).
     - reading of the documents
   * - K5
     - Documents cited row F3 before it existed and still called F2 open.
     - minor
     - Fixed with row H4.
     - reading of the documents
   * - K6
     - ``fill_slot_request`` now passes through the record count on its way to the L0 plan, which
       decides ``lookup_ready`` and the reservations, and the records' tail gates carry the stale
       decision (row H7). Neither path has been timed.
     - minor
     - Measured, no change: on the routed base outline (E20, extracted, SS) ``lookup_ready`` and the
       L0 plan registers meet setup by 222.1 ps at least, and the records' gates by 61.4 ps. The final
       outline is not yet measured.
     - ``make report-paths`` on E20
   * - K7
     - Nothing ran the protection monitor automatically.
     - minor
     - Fixed: continuous integration runs ``make bench-protect`` and ``make bench-protect-fault``.
     - the CI run
   * - C12
     - Found by the clock-tree check on the routed layouts. Three attempts left macro clocks less
       than 40 ps ahead of their launching registers at FF. Taps chosen on the bare tree, which
       legalization and repair then moved, left 11 of 20 macros short (row C9). Taps chosen after
       setup repair still gave 34.4 ps for the macros of way 4 on the final outline (E14). Raising
       the clock-tree stage's lead target from 80 to 125 ps at SS gained no tap, and the base
       outline (E20) gave 39.4 ps for the data macro of way 2.
     - minor
     - Each macro is settled by the timing on both sides of it, which replaces the 40 ps figure of
       row m2. Every macro input meets hold at FF in ``func`` and ``shift`` and setup at SS in
       ``func``, every path launched from a macro output meets setup at SS in ``func``, and hold
       cells are added where needed. The lead is reported but not held to a figure.
     - clock-tree check on the final layout
   * - C13
     - The balance delays' move behind the gates saves less idle power than the 0.37 mW that the delay
       buffers took in E20's idle window. 126 of E20's 194 tap-branch delay buffers (0.252 mW) fed
       unit-gate copies. The other 68 (0.119 mW, 25 chains) fed the tap buffers of ungated registers
       and free leaf gates, and still run in idle behind them.
     - minor
     - None in this pass. The saving is bounded by 0.25 mW, and the chains behind ungated tap buffers
       could go behind each leaf gate, for more buffers.
     - idle-power check on the routed base layout (record "Seventh pass")
   * - C14
     - The trim took more than one level from a chain in a round. The database lists the later buffer
       of a chain first in most links, so after the last buffer was taken out its driver was judged
       again on arrivals timed without wires. On E20 four chains lost a second buffer this way.
     - minor
     - Fixed: the round chooses its buffers on the extracted arrivals first and takes them out
       afterwards, so a chain loses at most one buffer per round.
     - trim report of each repair round (``*_trimmed_delays.rpt``), in-memory trim of E20
   * - C15
     - The third repair round trimmed, and no later round timed the result. A trim takes hold margin
       from paths launched from the branch (about -8.6 ps predicted at FF from the branch behind
       ``clock_delay_178`` to a scan input), which only that round's own hold repair would mend, on
       clock pins timed without wires.
     - minor
     - Fixed: only the first round trims, and the second and third repair the routed and extracted
       result.
     - summaries of the second and third rounds (no buffer taken out), hold at FF in sign-off S12
   * - N1
     - The floorplan check could not fail on the final outline's north band. Its north strip item
       compared macro tops with the top of the final die, and nothing limited the rise of the macros:
       with the 18 region and page macros raised another 12.54 um to the core's top edge, every item
       still passed.
     - minor
     - Fixed: the layout settings give a north band minimum for each outline (11.5 um from the
       highest macro halo to the core top), and the check fails a macro that comes closer.
     - check-floorplan in CI, check-floorplan-fault with a final-outline macro raised into the band
   * - N2
     - The check's north strip started 2.16 um too high, at the top of the final die instead of the
       top of the final core, for macros and for west and east pins alike. A base macro whose top lay
       at 164.04 um, inside the strip, passed.
     - minor
     - Fixed: the strip starts at the core offset plus the final core height (162.54 um).
     - check-floorplan-fault with a base-outline macro and pin in the gap
   * - N3
     - The trial that decided the raised macros had no run record, and the unraised trial's databases
       were overwritten by it.
     - minor
     - Fixed: runs P23 and C15 in the record "Seventh pass", with the figures of both trials.
     - table of runs
   * - C16
     - The clock gates stay free of the hold on the tree's buffers, and a gate that the repair changes
       was reported nowhere, although the comment on the hold says that it shows in the branch report:
       the branch reports are written before the repair and list only branches with delay buffers. In
       the tree stage's trial from P22's placement the setup repair swapped the leaf gate ``_64336_``
       from ``ICGx1_ASAP7_75t_R`` to ``ICGx1_ASAP7_75t_SL`` although its enable had 402.4 ps of slack
       on the bare tree, and its 31 registers moved from +3.8 to -14.1 ps of the register mean at SS.
       On E24's extracted wires the same swap at the gate of ``payload_write_data[112,113,115]`` would
       take those registers from -5.7 to -22.8 ps.
     - minor
     - Reported: the own clock-tree check lists every clock gate with an SLVT cell, which the flow
       never chooses, with its register count and its registers' mean offset, at every corner and
       mode. A swap moves a branch by 5 to 18 ps and every path is timed with it, so the gates stay
       free. The comment on the hold now names that check (changed before the clean two-outline
       build, since the file that holds it is an input of every stage). Size changes of a gate are not
       reported.
     - clock-tree check on the tree stage of the trial (``_64336_``, 31 registers, -14.1 ps at SS) and
       on E28 (the same gate, -25.2 ps at SS); sign-off port skew (S14: 45.5 ps). From C16's bare tree
       to E28 no clock buffer changed its threshold voltage: 37 were upsized in RVT, as the repair
       rounds' clock slew step does, and one other gate went from ICGx1 to ICGx2
   * - C17
     - A lone hit after a quiet spell took 10 cycles from the request port to the response port.
       ``lookup_ready`` rose only in the five cycles after a cycle with ``lookup_valid`` high (row
       C8), so a lookup that followed five or more cycles without one was accepted one edge after it
       was first valid. The requirements count the hit latency from the request port, not from
       acceptance.
     - serious
     - ``lookup_ready`` follows the planned lookup slot whether or not a lookup is offered, and the
       wake count of the lookup port is removed. The slot register still loads on ``lookup_ready``, so
       its gate enable comes from registers (row C4), and it is clocked in idle again, about 114 uW at
       SS (row C8). With the gating of the STALE_FILLS counter, which saves about 21 uW, this takes
       about 93 of the 107 uW that E42 left under the final outline's idle limit (2.157 of
       2.264 mW). The command port keeps the rule of row C8.
     - lone_hits (a directed bench run, hits offered after quiet spells, each counted from the first
       edge at which it is valid); workload (``hit_latency_cycles`` 9, ``hit_throughput_pct`` 100);
       idle-power check (row C18)
   * - C18
     - The layouts of the repaired RTL missed the idle limit: 15.6% of full load on the base outline
       (2.381 of 15.258 mW) and 15.3% on the final (2.272 of 14.808 mW). Of the base's 2.381 mW, 0.598
       mW was leakage, most of it from 3,686 SLVT cells that timing repair had chosen before routing.
     - serious
     - A last stage on the routed database gives each SLVT cell off the clock tree RVT, or LVT where RVT
       costs too much, when every path through the cell and through the drivers of its inputs keeps 20
       ps of setup slack and hold keeps its margin, flops RVT only. The cells keep their footprints,
       so their wires stay as routed. The slot register stays clocked in idle.
     - idle-power check on both outlines' final databases; sign-off slack and slew
   * - C19
     - The final outline's sign-off failed on one driver over its capacitance limit, an AOI21x1 at
       24.3 fF against 23.04 fF on the worst setup path. The repair rounds mend slew by size and by
       buffers but never read the capacitance limit, and the largest AOI21 cannot be sized up.
     - minor
     - The leakage stage keeps the load with the least setup slack on the driver, with the loads
       nearer to it than to the driver, moves the others behind a BUFx4f beside the driver, and routes
       those nets again. Its first form put a BUFx2 at the centre of the moved loads, which left the
       long wire on the driver and read -12.4 ps at SS on the moved loads with no wire on the new net.
     - sign-off ``electrical`` on the final outline
   * - P1
     - Five keys of one region set, a walker answering every miss in 600 cycles, each key with one
       lookup in flight at all times: in 120,000 cycles two keys answered nothing. A held region fill
       gave up whenever another region fill waited behind it, which with three keys walking their
       region is nearly always, and replaced a way whose key had a page walk out. A fill that started
       in the one cycle in which a key's record had been released, just before that key's next page
       miss, found both ways protected at its read and replaced the way opposite the victim counter.
       The same keys were cut short in every round.
     - serious
     - Fixed: the fill waits until a way has been free of protection in some cycle of its wait, and
       takes that way even if a later walk of its key protects it again. It no longer gives up on a
       fill behind it. While it waits on protection, the fill port drops a region fill taken behind it
       (not counted, its lookups walk again), so the fill port never waits for the engine while the
       engine waits for a page fill. The give-up after 1,023 cycles stays. Row P2 narrowed the drop to
       fills of the waiting fill's set.
     - bench run ``collide_sustained``; the message model with the new rule
   * - W1
     - Keys A and B are resident in one region set and each has a page walk outstanding, so both ways
       are protected. The region fill of key C of the set is taken and held in the invalidation
       engine, an invalidate of C is taken, and the walks of A and B end afterwards. The engine drops
       the held fill once it runs, as the interface requires, but STALE_FILLS does not change,
       because its only event was the fill port's check, which the fill had passed before the
       broadcast.
     - minor
     - Fixed: the sequencer registers a pulse at the write grant of a fill that a broadcast matched
       after the check, and STALE_FILLS adds it to the fill port's count. The counter takes both
       events of a cycle and adds two when both drop a fill.
     - stale_counts (sub-case A)
   * - W2
     - Key K is not resident and a way of its set is invalid. K's region fill is taken one cycle before
       a reregister of K is taken. The command's broadcast marks the entry after the fill port's check,
       and the engine drops the fill without a count, as in row W1.
     - minor
     - Fixed with row W1.
     - stale_counts (sub-case B)
   * - W3
     - Key A is resident and its page P lies in a page set that holds eight valid lines of another key.
       P's page miss is sent and the walker holds the fill. An invalidate of A is taken, and the page
       fill is taken four or five edges before the command's fence word. The fill port decided the
       write at its check, one cycle after the transfer, and nothing revisited it, so the fill was
       written after the broadcast, evicted one of the eight lines, took a protection record and was
       not counted. Translations stayed right, because the line carried the retired generation.
     - serious
     - Fixed: the fill port clears ``fill_write`` and counts the fill when a region write of the fill's
       slot is in L0 in any cycle from the check to the cycle before the fill slot's L3 cycle, which
       covers every broadcast before the page macros latch the fill. The decision reads registers
       only, the L0 slot kind and the sequencer's set, way and write enable, and the macro write
       enable, the record take and the record claims still read the ``fill_write`` flop. A dropped
       page fill writes no line, takes no record and frees its entry at L6, which replays its lookups.
     - stale_counts (sub-case C, the fill taken in each cycle from 7 to 13 after the command's
       acceptance)
   * - P2
     - Found by the review of row P1. Four keys of one region set each keep three lookups of new pages
       in flight with a 600-cycle walker, so their two ways stay protected, and 24 keys of 24 other sets
       are each looked up once, 3,000 cycles apart. The held fill of the busy set waited on protection
       in 66,045 of 84,000 cycles, and the fill port dropped the region fills of every other set behind
       it: an uncontended key took up to 20 region walks and 13,122 cycles.
     - serious
     - Fixed: a held fill that finds both ways of its set protected moves to a parked register, and
       the sequencer presents the held and the parked fill's sets in turn and starts whichever may
       start. The fill port drops only a region fill of the parked fill's set, or any region fill while
       the held one waits on protection as well. Each of the 24 keys then walks its region once, the
       longest lookup taking 2,266 cycles.
     - bench run ``cross_set``
   * - P3
     - Found by the review of row P1. The drop decision is a register, so a region fill behind a
       waiting one was dropped in the cycle in which the waiting fill started or a command took the
       sequencer (three drops in random_mix seed 7), although the documents said such a fill waits.
     - minor
     - Documented: a drop can follow its condition by one cycle. It costs that key one region walk. A
       drop decided on the same cycle's start would put the pending table's protection and the
       sequencer's start into the fill port's next state. The review of row P2 found the drop of
       every set's fills lasting up to five cycles into the parked fill's run; it now ends at the start
       of either fill.
     - the protection monitor, which notes such drops
   * - P4
     - Found by the review of row P1. A region fill taken one cycle before an invalidate of its key,
       behind a waiting fill, was dropped before the command's broadcast and not counted in
       STALE_FILLS.
     - minor
     - Documented: a region fill dropped behind a waiting one is counted only when a broadcast has
       marked its entry by the drop, which comes within a few cycles of the fill's transfer.
     - ``stale_counts`` (sub-cases D1 and D2)
   * - P5
     - Found by the review of row P2. Two region sets contended at once, each by four keys with three
       lookups in flight and a 600-cycle walker, and 24 keys of other sets looked up once each: 16 of
       the 24 walked their region 2 to 7 times and the worst took 5,025 cycles. While the held fill
       waits on protection beside a parked fill of the other contended set, the fill port drops region
       fills of every set, for up to 1,023 cycles.
     - serious
     - Fixed: while the held fill waits on protection beside the parked one, the region fill at the
       fill port takes a third turn of the engine's reads and is written from the fill port's own
       register once a way of its set has been free, so no third holding register is needed. The
       engine refuses it, and the port drops it, only when it is of the held fill's set or its first
       read finds both ways protected, which needs a third set contended at once. A fill of the
       parked fill's set is dropped as before. With the second set 0, 60, 120 or 200 cycles behind
       the first, each of the 24 keys walks its region once and waits at most 1,292 cycles, and no
       contended lookup waits more than 5,449.
     - bench run ``two_sets`` (one walk each within 4 walker latencies), the last trial of
       ``case6``, and the protection monitor, which fails a drop behind a waiting held fill unless the
       first read of the fill's own set found both ways protected (fault copies
       ``protect_refuse_free_set`` and ``protect_refuse_later_read``)
   * - P6
     - Found by the review of row P2. A parked fill whose key a command named kept waiting on
       protection until its 1,023-cycle limit, 943 cycles after the command's fence, and the fill port
       dropped the region fills of its set 35 times meanwhile.
     - minor
     - Fixed: while the sequencer is idle the stale query reads the queried fill's entry, and a fill
       found stale starts at once, needing neither a free way nor a record, since it writes nothing.
     - the protection monitor; stale_counts
   * - P7
     - Found by the review of row P5. While two region fills wait on protection, the fill of a key of a
       free set is written from the fill port, and a command on that key is taken up to six cycles
       after the fill's transfer. A block whose sequencer reads the stale mark of the held fill's entry
       in place of that of the fill at the port writes the fill that the command made stale, answers
       the key from the old registration after the fence and does not count the fill in STALE_FILLS.
       No run failed on it.
     - minor
     - Fixed in the bench: the ``stale_counts`` cases for a fill written from the fill port take the
       command from 2 cycles before to 28 cycles after the transfer and hold the key's walks until the
       fence, and the last ``case6`` trial takes a reregister one cycle after that fill. A page fill
       held past the fence under the row that the fill wrote is counted as well.
     - ``stale_counts`` and ``case6``, both of which fail on that block
