Twelfth pass: final outline of the repaired RTL, leakage recovery
=================================================================

The final outline of the repaired RTL was laid out from the base outline's E45 in the clean clone of
the eleventh pass. Its sign-off S28 failed on one driver over its capacitance limit, and the own
checks put idle power over the limit on both outlines (15.6% on the base in S27, 15.3% on the
final). A last stage on the routed database now recovers leakage by threshold voltage and relieves
drivers over their capacitance limit (design review rows C18 and C19).

Final outline of the repaired RTL
---------------------------------

``make views OUTLINE=final THREADS=8`` built P30 to E49 from E45's database. The start netlist and
scan chains were those of the base's repaired database. E49 meets setup by 10.2 ps and hold by 8.1
ps at FF on its extracted wires, with no router violation and 50,013 standard cells.

.. code-block:: text

   S28  SIGNOFF FAIL mtt_final (not signed off): 27 passed; failed: electrical, rebuilt, record
        fail capacitance/func/SS: 1 pins over; worst _39938_/Y 24.33 fF (at most 23.04)
   PASS  SLVT share 7.5% of 50013 standard cells, limit 25%
   FAIL  idle standard-cell power 2.2721 mW is 15.3% of full load 14.8081 mW, limit 15%

``rebuilt`` compares the views committed from E42 and ``record`` the figures recorded for E42, so
both were expected. The driver ``_39938_`` (AOI21x1, the largest AOI21) sits on the worst setup path
and drives three loads over about 100 um of wire. The repair rounds mend slew by size and by buffers
but do not read the capacitance limit.

Cause of the idle-power miss
----------------------------

The idle window of the base's own check, with the activity of its workload run, split as follows
(SS, standard cells):

.. list-table::
   :header-rows: 1

   * - Group
     - Idle (mW)
   * - Sequential
     - 0.356
   * - Combinational
     - 0.486
   * - Clock
     - 1.538
   * - Leakage of the three
     - 0.598

Combinational power in idle is leakage alone. Swapping every SLVT cell off the clock tree to RVT in a
trial session took the idle leakage down by 352 uW and setup to -412.7 ps, so SLVT cells hold most
of the leakage, and most of them lie on paths with slack to spare. The slot register of row C17
stays clocked in idle, since gating it from ``lookup_valid`` does not fit the input budget (row C4).

Leakage stage
-------------

``flow/eco_leakage.tcl`` runs after the third repair round on that round's extracted database. Each
SLVT cell off the clock tree takes RVT, or LVT where RVT costs too much (flops RVT only), when every
path through the cell and through the drivers of its inputs keeps 20 ps of setup slack, hold keeps
8 ps or its slack before, and the slew at its loads stays within the limit. The cells keep their
footprints, so no wire changes. A driver over its capacitance limit then keeps its most critical
load and the loads near it, and the others move behind a BUFx4f beside the driver, whose nets alone
are routed again.

The final outline starts from the base's database ahead of the recovery. Its start netlist and scan
chains came out byte-identical to those built from the base's old final database, so its floorplan
and later stages kept their stamps and only the new stage ran.

Base outline
------------

The stage ran on E45 by ``make views OUTLINE=base THREADS=6`` in the clean clone at commit 5f7d8f9
(E50). No driver was over its capacitance limit, so no wire changed and the extracted parasitics
stood. An earlier form of the stage that also moved flops to LVT gave 2,063 and 465 cells and 14.4%
as well.

.. code-block:: text

   SLVT cells tried                         3104
   to RVT                                   2064
   to LVT                                   422
   kept SLVT                                618
   cell leakage before (ss)                 0.4398 mW
   cell leakage after (ss)                  0.2784 mW

.. list-table::
   :header-rows: 1

   * - Figure
     - E45
     - E50
   * - Setup, extracted, SS
     - +10.4 ps
     - +10.4 ps
   * - Hold, extracted, SS, TT, FF
     - +8.3, +11.5, +8.1 ps
     - +8.4, +11.2, +8.0 ps
   * - SLVT share
     - 7.3%
     - 2.4%
   * - Idle standard-cell power
     - 2.381 of 15.258 mW, 15.6%
     - 2.148 of 14.932 mW, 14.4%
   * - Protection records, their gates, L0 plan (``make report-paths``)
     - +50.8, +22.7, +281.8 ps
     - +22.9, +22.7, +206.2 ps

S29 (``make signoff OUTLINES=base THREADS=6``) failed only on ``record``, and every own check passed.
S30 ran ``signoff run --record`` in the working checkout on the same build with the lock compared:
``SIGNOFF PASS mtt: 29 passed``. The base outline's views were copied from that build into
``views/base``. The leakage stage changed once more after E50, at commit 3e50c49, in the capacitance
step alone, which the base does not enter.

Final outline
-------------

The stage ran on E49 by ``make views OUTLINE=final THREADS=8`` at commit 3e50c49 (E51). The base's
start database was taken as built (``-o``). Its first run at commit b75a630, outside make, put a
BUFx2 at the centre of the moved loads before the incremental global route had started: the router
got no guides for the new net and the report stopped on EST-0005. A check of that database timed the
moved loads at -12.4 ps at SS with no wire on the new net. At commit 5f7d8f9 the stage stopped at its
recovery report, because the capacitance step reused the name of a count. Both were changed before
E51.

.. code-block:: text

   SLVT cells tried                         3424
   to RVT                                   2345
   to LVT                                   397
   kept SLVT                                682
   cell leakage before (ss)                 0.4298 mW
   cell leakage after (ss)                  0.2474 mW
   _39938_/Y                                1 of 3 loads behind cap_buffer15524

The one load moved is the far one, 45 um west of the driver. The router finished both nets with no
violation in 26 minutes, most of it spent passing over the whole layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - E49 (S28)
     - E51 (S31)
   * - Setup, extracted, SS
     - +10.2 ps
     - +10.2 ps
   * - Hold, extracted, sign-off
     - +8.0 ps (worst of every corner)
     - +8.0 ps at SS, +13.6 at TT, +8.1 at FF
   * - Capacitance over the limit
     - ``_39938_/Y`` at 24.33 of 23.04 fF
     - none
   * - SLVT share
     - 7.5%
     - 2.0%
   * - Idle standard-cell power
     - 2.272 of 14.808 mW, 15.3%
     - 2.015 of 14.432 mW, 14.0%
   * - Protection records, their gates, L0 plan (``make report-paths``)
     - not run
     - +72.3, +20.8, +248.9 ps

S31 ran ``signoff run --record`` in the working checkout with E51's views in the working tree and
the lock compared: ``SIGNOFF PASS mtt_final: 30 passed``, with frozen logic and pin order against E50
(0 changes). Beside it, ``make own-checks``, ``scan-sim``, ``four-state-sim``, ``compare-pins`` and
``compare-pins-fault`` passed on the same build (utilization 56.7%, scan shift through 16 chains and
10,581 flops, the pin comparison with west, east and south unchanged and north pins moved in order).

S32 and S33 ran ``signoff run --release`` on both outlines at commit 56e944c, with the lock
compared: ``SIGNOFF PASS mtt: 30 passed`` and ``SIGNOFF PASS mtt_final: 31 passed``.

Read-back of the views
----------------------

The views of E50 and E51 were read back by the commands of ``make read-back`` on the build of the clean
clone, both modes of both outlines, with 5 fF on each output. The GDS of each outline lies within its
abstract. Every figure with balanced clocks is positive, and the thinnest is hold out of the block at
FF, at ``apb_rdata[21]`` in both outlines.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ``func`` models, hold out of the block, balanced clocks (ps)
     - SS
     - TT
     - FF
   * - Base, E28
     - 297.6
     - 145.1
     - 27.5
   * - Base, E50
     - 287.0
     - 139.6
     - 2.1
   * - Final, E42
     - 294.3
     - 144.8
     - -4.1
   * - Final, E51
     - 289.4
     - 142.8
     - 21.0

.. code-block:: text

   ideal ff hold out the block                       2.1 ps worst,  297 paths,    0 negative
   ideal ff hold out the block                      21.0 ps worst,  297 paths,    0 negative

Two contended region sets
-------------------------

Design review row P5 had only a scratch run. The bench run ``two_sets`` now covers it: the workload of
``cross_set`` with a second region set (0x48) contended in the same way, its first lookups 120 cycles
behind those of set 0x5C, and every lookup held to the bench's liveness bound of 12 walker latencies
(7,200 cycles). It fails on the RTL of this pass:

.. code-block:: text

   BENCH FAIL two_sets at 36535000 ns (cycle 36535): two_sets: lookup of key 71700017 (set 17) accepted at cycle 29333 has no response after 7201 cycles, the bound of 12 walker latencies (12 region misses so far)
   BENCH FAIL two_sets at 39535000 ns (cycle 39535): two_sets: lookup of key 71800018 (set 18) accepted at cycle 32333 has no response after 7201 cycles, the bound of 12 walker latencies (11 region misses so far)

13 of the 24 keys of other sets walked their region more than once, up to 14 times, and the two above
waited 7,504 and 9,376 cycles. The protection monitor counted 184 region fills dropped at the fill
port, 88 of them behind a held fill that waited on protection. With both sets started together the run
reproduces the scratch run's figures (worst wait 5,025 cycles) and passes, and with the second set 60
cycles behind two keys pass the bound, so the phase of the two sets decides the outcome. The offset of
120 cycles was chosen before any result was seen. A copy of the RTL in which a dropped region fill frees
no entry fails the run with 35 lookups unanswered.

The run stood in ``signoff/pending`` at commit 106afe5, run by ``make bench-pending`` in CI, which
fails once a listed run passes (seen with ``lone_hits`` listed as the fault input).

Repair of row P5, not laid out
------------------------------

Commit d71d6b7 repairs the fault in the RTL. While the held fill waits on protection beside the parked
one, the region fill at the fill port takes a third turn of the sequencer's protection reads and is
written from the fill port's own registers once a way of its set has been free. It is refused, and
dropped by the port, only when it is of the held fill's set or when its first read finds both ways
protected, which needs a third set contended at once. A fill of the parked fill's set is dropped as
before. ``two_sets`` moved to ``make bench-protect``, held to the checks of ``cross_set`` (one region
walk for each of the 24 keys, answered within 4 walker latencies), and ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Second set behind the first (cycles)
     - RTL of E50 and E51: keys walking again, most walks, longest wait of the 24
     - Repaired RTL: longest wait of the 24 (one walk each), longest contended wait
   * - 0
     - 16, 7, 5,025
     - 1,281, 4,185
   * - 60
     - 18, 12, 8,124
     - 1,284, 4,192
   * - 120 (the run)
     - 13, 14, 9,376
     - 1,277, 5,449
   * - 200
     - 13, 7, 5,009
     - 1,292, 4,213

A review of the change found no fault in the RTL and one gap in the tests (row P7): a copy whose port
fill asked the stale query for the held fill's entry passed every run, and wrote a stale fill after the
command's fence. ``stale_counts`` now puts an invalidate or reregister of the port fill's key at -2 to
+13, 16, 20, 24 and 28 cycles from the fill's transfer, and the last trial of ``case6`` a reregister one
cycle after it. That copy fails both (17 and 1 errors). The protection monitor fails a drop of a port
fill unless its first read found both ways protected, and two new fault copies
(``protect_refuse_free_set`` with ``two_sets``, ``protect_refuse_later_read`` with ``random_mix`` seed 4)
are rejected by ``make bench-protect-fault``.

The function sign-off of CI (``--only lock,design,bench,mutants,coverage``) on the repaired RTL passed
with 27 of 30 general and 20 of 20 control mutants and 100% of lines and 99.58% of branches, before the
tests of row P7 were added. Synthesis gives 39,647 cells and 10,591 flops, against 39,581 and 10,585.
The change is not laid out or timed. A review estimate on E51's extracted layout, with ideal clocks,
found at least 136 ps of slack on the sequencer registers that its new paths reach. The protocol models
leave out the parked register and the port's turn, and ``make model`` was not run again.

Not run
-------

A layout of the repaired RTL. One ``make signoff`` from a clean clone of commit 106afe5, the RTL and
flow of E50 and E51, wrote E50's DEFs at every base stage and E51's through the final outline's first
repair round, with equal Liberty, LEF and pin views. Its base sign-off failed only on ``rebuilt``: the
SDC views give the two timing derates of ``fakeram_256x128`` in another order than the committed ones.
It had not finished the final outline at the end of the pass. The leakage
stage's capacitance buffer is timed by the final stage's extraction and by sign-off, not within the
stage.
