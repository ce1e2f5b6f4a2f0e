Thirteenth pass: the RTL at head, laid out again
================================================

The layouts E50 and E51 were of the RTL before commit d71d6b7, the region-fill change of design review
row P5. This pass lays out the RTL at head from a clean checkout. The build machine was new, with an
empty build folder.

Build
-----

Two flow changes came first. The SDC views now list the library-cell derates sorted (commit f39b436),
since ``write_sdc`` gives them in no fixed order and a rebuilt view then differed from the committed
one, which had failed ``rebuilt`` in the last clean build. ``make signoff`` now runs the final
outline's layout beside the base's sign-off steps (commit afe3e97), since the final outline needs only
the base's repaired database.

``make signoff THREADS=8`` ran in a clean clone of commit afe3e97 with an empty build folder. Its first
17 minutes ran at commit f39b436 and were stopped in the tree stage to take the new ``make signoff``;
synthesis, floorplan, global placement and placement have the same inputs in both commits and kept
their databases by their content stamps, and the tree stage ran again from its start. Synthesis gave
39,647 cells and 10,591 flops, as the RTL at head gave in CI.

Base outline
------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - This pass
     - E50 and its stages (record "Eleventh pass")
   * - Placement, setup at SS, ideal clocks (P31)
     - +2.4 ps, 48.1% utilization, global routing estimate with no overflow
     - +6.8 ps, the estimate stopped with GRT-0228
   * - Tree stage, setup at SS on global routes (C23)
     - -232.3 ps, 199 endpoints
     - -107.7 ps
   * - Tree stage, hold at FF, estimate (C23)
     - -153.5 ps, 34 endpoints
     - +7.3 ps
   * - Routing, setup at SS after repair on global routes, then extracted (R20)
     - -20.7 ps, then -65.7 ps
     - -19.9 ps, then -70.0 ps
   * - Routing, hold at FF, extracted (R20)
     - -32.8 ps
     - +0.3 ps
   * - First repair round (E52), extracted at the next round's start
     - +2.8 ps setup, -2.4 ps hold at SS, -1.2 ps at FF, 951 nets routed again
     - +4.3 ps setup, +6.1 ps hold at FF
   * - Second repair round (E53), extracted at the next round's start
     - +10.1 ps setup, hold +8.1, +13.7 and +8.1 ps at SS, TT and FF, 63 nets routed again
     - +10.4 ps setup, +8.0 ps hold at FF

The worst setup paths of the tree stage and of routing are the way-select gather into
``u_pipe.translate_data`` (from ``u_pipe.select_compare[4]_reg``), as in every earlier layout. None of
the worst paths starts or ends in the fill port or the sequencer registers that the change of row P5
reaches, except ``u_control.u_sequencer.operation_key[9]_reg`` at -52.6 ps on the tree stage's global
routes, which the routing stage's repair mended.

The tree stage's hold repair did not converge. It stayed at -243.9 ps on the scan link from
``scan_in[15]`` into ``register_address[1]_reg`` for about 2,000 iterations while it added buffers, and
ended with 34 endpoints at FF failing, all scan links of the ``apb_clk`` chain, which hold with 300 ps
of uncertainty. The routing stage's hold repair on global routes mended those links, and the first
two repair rounds the rest. The tree stage's repairs took the cells from 48,060 to 50,969, most of
them hold buffers.

The third round (E54) found nothing to repair and routed no net. The leakage stage then ran on its
extracted database (E55) and changed no wire:

.. code-block:: text

   SLVT cells tried                         3485
   to RVT                                   2069
   to LVT                                   501
   kept SLVT                                915
   cell leakage before (ss)                 0.4815 mW
   cell leakage after (ss)                  0.3150 mW

Sign-off
--------

The clone's ``make signoff`` ran S34 with the lock compared, since the lock lay beside the clone. It
failed ``rebuilt`` and ``record``, which compare the views and figures committed from E50, and
``clocks`` on one port register:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.050358 ns (at most 0.05), fill_data_row[58]_reg/CLK at 0.4894, mean 0.439; 1 of 859 port registers over
   fail wire_length_um: 6.9443e+05, recorded as 6.5721e+05 (within 1.31e+04)
   SIGNOFF FAIL mtt (not signed off): 27 passed; failed: clocks, rebuilt, record; not applicable: frozen, antenna, levels, faults

The same register reads 42.9 ps at TT and 38.3 ps at FF. It is one of the fill port's registers, which
the tree stage leaves on a spread copy of their gate, the case that the final outline's clock-leaf
stage was made for (record "Tenth pass"). The base outline does not run that stage, and on E50 its
port registers read 42.4 ps on the early side. The miss stands in ``signoff/pending``.

The clock-leaf stage's moves (``flow/eco_leaves.tcl`` up to its routing, with its own settings) were
tried on E55's extracted database in a scratch folder, outside the flow. They found 14 port
registers more than 40 ps after the register mean at the slowest corner and would move 13 of them,
but not the one that fails:

.. code-block:: text

   register mean 472.8 ps over 10530 registers, slowest corner; limit +40.0 ps
   fill_data_row[58]_reg                     +52.7 ps, no earlier leaf within 45 um, left
   [INFO FLW-0096] 13 of 14 late port registers moved to earlier clock leaves

That stage alone therefore does not mend the miss. The register needs a leaf of its own gate near
it, which the tree stage's split by spread does not give, or a shorter branch to its present leaf.

S35 ran ``signoff run --record`` in the working checkout on the clone's build, with E55's views in the
working tree and the lock compared, at commit a54d4d5. It started before the row was written into
``signoff/pending`` and failed on the same item alone:

.. code-block:: text

   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mtt (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/mtt.toml --only clocks`` on the same build, after the row was written, read the
miss as open:

.. code-block:: text

   OPEN  clocks       15 of 16 items passed, 632 s
   SIGNOFF PARTIAL mtt (not signed off): 0 passed; open: clocks; not run: lock, design, bench, ...

A full run would therefore end in SIGNOFF OPEN on E55.

Own checks of the same build, inside ``make signoff``: SLVT 2.7% of 51,738 cells, idle standard-cell
power 2.1689 of 15.0730 mW (14.4%), macro input hold at FF 46.6 ps, macro input and output setup at
SS 21.9 and 532.2 ps, trunk and gated branches within 11.1 ps of the register mean at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - E50
     - E55
   * - Setup, extracted, SS
     - +10.4 ps
     - +10.1 ps
   * - Hold, sign-off, SS, TT, FF
     - +8.4, +11.2, +8.0 ps
     - +8.1, +11.4, +7.9 ps
   * - Port register skew at SS
     - 42.4 ps, early side
     - 50.36 ps, late side
   * - Static drop, VDD and VSS
     - 2.33%, 1.88%
     - 1.97%, 1.88%
   * - Wire length
     - 657,209 um
     - 694,431 um
   * - Standard cells
     - 50,553
     - 51,738
   * - Idle standard-cell power
     - 14.4%
     - 14.4%
   * - Protection records, their gates, L0 plan (``make report-paths``)
     - +22.9, +22.7, +206.2 ps
     - +27.1, +22.2, +243.2 ps

The paths that the change of row P5 adds start at the fill port's registers and end in the
sequencer's query and key registers. From the fill port's state registers (``u_pending.u_fill.*``)
into the sequencer's data pins the worst slack is +67.2 ps at SS on the extracted layout
(``u_control.u_sequencer.query_port_reg``). The fill word's own registers were merged by synthesis
into the fill port registers and were not isolated in that report. Every path is in sign-off's
slack check, which passes at +10.1 ps.

Read-back of the base views
---------------------------

The base views of E55 were read back by the commands of ``make read-back`` (both modes), run by hand
on the clone's build. With balanced clocks every figure is positive, and the thinnest is hold out of
the block at FF, 32.2 ps (E50: 2.1 ps). The GDS lies within the abstract. The LEF and the pin table
equal those of E50 byte for byte.

Final outline
-------------

The final outline's layout started beside the base's sign-off steps. Its placement and tree stage
ran, and it was in the routing stage when this pass's results were committed. It then reached its
final database and views within the same ``make signoff``, with setup +10.3 ps at SS and hold +8.2,
+0.8 and -6.2 ps at SS, TT and FF on the final stage's report (3 endpoints at FF). Its signoff run
failed ``slack``, ``rebuilt`` and ``record`` (28 checks passed), and ``make signoff`` ended with 12
steps passed and both signoff runs failed. Its pin comparison of E55 with this final layout passed
(west, east and south pins unchanged, north pins moved down by the strip in order). Its runs are P32 to S36 in the table of runs, and the record
"Fourteenth pass" diagnoses and mends its hold miss.


Not run
-------

The diagnosis of the final outline's hold miss at FF. ``make picture`` and ``make read-back`` were not run through make on the base, since the
final outline's make shared the build; their commands were run by hand with the same settings.

