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
