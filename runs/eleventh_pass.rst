Eleventh pass: repairs of the region-fill rule, stale fills and the accept stage
================================================================================

Both outlines had been signed off with the RTL of commit 7067634. Driving that RTL at its ports
showed five faults: colliding keys of one region set starved, two kinds of stale fill went
uncounted and one was written, one cycle of ``resp_ready`` low cost an acceptance cycle, a lone hit
took 10 cycles from the request port, and the STALE_FILLS counter ran outside every clock gate. Each
got a directed bench run that fails on that RTL, a repair and a row in the design review table
(P1, W1 to W3, C17, K1). Two reviews of the repairs gave rows P2 to P6. Both outlines are laid out
again from a clean clone.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1

   * - Fault (row)
     - Run
     - RTL of 7067634
     - Repaired RTL
   * - Colliding keys starve (P1)
     - ``collide_sustained``
     - two of five keys answer 0 and 1 lookups in 120,000 cycles, the other three 90 to 92
     - every key answers 58 to 94 lookups, the longest after 3,217 cycles
   * - Stale region fills dropped without a count (W1, W2)
     - ``stale_counts`` A and B
     - STALE_FILLS unchanged
     - one more each
   * - Stale page fills written (W3, K1)
     - ``stale_counts`` C
     - fills taken 4 and 5 edges before the fence word are written, evict one live line each and are
       not counted
     - dropped at the write and counted, no line evicted
   * - One cycle of ``resp_ready`` low stops acceptance
     - ``resp_dip``
     - each one-cycle dip costs one acceptance cycle, each two-cycle dip two
     - none, and one
   * - Lone hit after a quiet spell (C17)
     - ``lone_hits``
     - 17 of 22 hits after gaps of five cycles or more take 10 cycles from their first valid edge
     - every hit takes 9
   * - STALE_FILLS counter outside the gates
     - ``make check-counter-gates``
     - 32 flops on ``clk`` directly
     - the 160 counter flops behind 10 gates

The first repair of P1 (commit e62cd32) let the fill port drop every region fill behind a held fill
that waited on protection. Its review (row P2) showed that a set whose two ways stay protected then
starved the region fills of every other set: in the scratch form of the run ``cross_set``, with four
keys of one set streaming three lookups each, uncontended keys of 24 other sets walked their region up
to 20 times and one lookup took 13,122 cycles, against one walk and at most 1,287 cycles on the RTL of
7067634. The engine now parks a fill that finds both ways protected and lets fills of other sets go
ahead (commit 82d2966). Its first form read the protection of the other fill's set in the cycle in
which the turn passed between the two (35 failures of the protection monitor in ``random_mix`` seeds
1 to 10, fixed in commit 2823267); ``cross_set`` then gives each of the 24 keys one region walk, the
longest lookup 1,274 cycles. The review of the parked register (rows P5 and P6) found a stale waiting
fill held to its 1,023-cycle limit (fixed in commit dd64b25) and left one case open: with two sets
contended at once, the fill port drops the region fills of every other set while the held fill waits
beside the parked one (a scratch run of the review: 16 of 24 uncontended keys walked their region 2
to 7 times, the worst lookup 5,025 cycles).

The message model was changed to the new rule (four keys of one set and a second region fill in
flight in a copy of its own). It finds the old give-up on a fill behind livelocking at four keys and
the port deadlocking without the drop, and passes with the rule (record of the models in
``doc/protocol_model.rst``).

Function sign-off of the repaired RTL
-------------------------------------

CI on commit 6d2e176 (before the last sequencer change) and on 2b8991e passed all its steps: bench 16
of 16 items, coverage 5 of 5, mutants 2 of 2, the 24 directed runs of ``make bench-protect`` with the
protection monitor, the monitor's fault copies, and the flow through placement. Synthesis of commit
dd64b25 gives 39,581 cells, 10,585 flops and 282 clock gates (38,659, 10,436 and 275 on the RTL of
7067634); the parked register and its control are most of the difference.

The mutant draw of the repaired RTL (CI on commit 2b8991e) caught 26 of 30 general mutants (bar 85%)
and 20 of 20 in control logic. Its four survivors change nothing that the ports can show within a
run: the response queue's clock enable stuck at 1 (only power changes), a valid bit of a tag row
forced in the blocking scan's match (an invalid way and a reclaimed way are equally free for a fill),
a compare of the sequencer's state inside its write-slot branch, whose default branch returns the
state to idle in the same cycle, and bit 23 of the BOUNDS_FAULTS incrementer stuck at 0, which only a
count above 8,388,607 would show. Branch coverage is 99.6% (691 of 694). The branches not taken are the
register bank bridge's wait for a late acknowledge (uncovered before as well), the sequencer staying
in its write-slot state, which an assertion rules out since the write slot always follows its grant,
and the held fill's wait count saturating, which needs a held fill to wait 1,023 cycles beside a
parked one (the case of row P5, which no run drives).

Base outline of the repaired RTL
--------------------------------

The clean clone of commit 71db12d built the base outline with ``make views OUTLINE=base THREADS=8``
(P29 to E45) and ran ``make signoff OUTLINES=base THREADS=6`` beside the final outline's layout.
E45 meets setup by 10.4 ps and hold by 8.3, 11.5 and 8.1 ps at SS, TT and FF on its extracted
wires, with no router violation and 50,553 standard cells. The protection records' paths (``make
report-paths`` read from E45 directly) meet setup by 50.8 ps at the records, 22.7 ps at their gates
and 281.8 ps at the L0 plan; the group check was seen to fail on the old name of the L0 offer
register.

.. code-block:: text

   S27  SIGNOFF FAIL mtt (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults
   PASS  SLVT share 7.3% of 50553 standard cells, limit 25%
   FAIL  idle standard-cell power 2.3807 mW is 15.6% of full load 15.2580 mW, limit 15%

``record`` fails because the figures differ from those recorded for E35. Idle power misses by
0.6 points: the L0 slot register, clocked in idle again for the 9-cycle hit latency (row C17), was
estimated at 114 uW; E35 had 2.276 mW. It stands in ``signoff/pending``. The final outline was still
being laid out when this record was written.
