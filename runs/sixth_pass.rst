Sixth pass: both outlines on the RTL with protection records
============================================================

The fifth pass left no layout of the present RTL, whose protection records (review rows F2 and F3)
came after its runs, and a clean build that did not repeat the committed base layout. This pass finds
why builds differed, sets the outline heights from the measured area, and builds the base outline on
the present RTL.

Builds that did not repeat
--------------------------

The kept build and the clean clone of the fifth pass had identical floorplan databases and identical
``global_place.def`` files, but different ``global_place.odb`` files, and their placements then
differed in the order of two nets' pins. Two placements from the kept build's ``global_place.odb``
(8 threads each, side by side) wrote the same ``place.odb`` and ``place.def`` as the kept build, so the
difference was in the database that global placement hands on, not in placement.

Scan stitching removes the tie cells that drove the scan inputs. It visited their nets in the order
of ``lsort -unique`` over the nets' Tcl handles, whose text holds a memory address, so the order of
destruction followed the heap. The database reuses freed ids for new objects, which decides the order
in which the placement's repair meets nets and pins. The nets are now visited in name order
(commit 42aaa85). Two global placements from one floorplan database, then placement and the
clock-tree stage of each, run side by side at 8 threads, wrote byte-identical ``global_place.odb``,
``place.odb`` and ``cts.odb`` files, and so did a clean clone (below), whose routing and first repair
round then wrote the same DEFs as R11 and E18. The later rounds have not yet been compared.

Outline heights
---------------

The fifth pass measured the final outline at 57.2% on E14 and showed that 55% would need a die over
the locked goal. The final core is now as tall as the goal allows on whole rows: 594 rows (160.38 um)
and a die of 231.32 x 164.70 um = 38,098 um2. The base core is 662 rows (178.74 um), a die of 42,345
um2, so the final die is 10.0% shorter. The north strip is 18.36 um high, and north pins move down by
that much.

Macro clock lead
----------------

The clean clone's E17 failed the own check on the macro clock lead: the macros of way 4 led their
launching registers by 99 ps at SS and 31.5 ps at FF, where the clock-tree stage had estimated 130
ps at SS. The lead that the clock-tree stage asks for was raised from 80 to 125 ps at SS. On C13 no
macro gained a tap from it: every macro's candidate taps either came out less than 5 ps earlier or
broke setup at the macro's inputs, so the macros stayed on their unit-gate copies with 107 to 133 ps
of estimated lead at SS. The change cost 400 s of the stage and changed no cell.

Base outline on the present RTL
-------------------------------

P22 placed the base outline from the RTL of commit 35d5044 (38,679 cells synthesized) in the 662-row
core: +7.0 ps of setup with ideal clocks, 0 overflow on its global routing estimate, 42,019 cells and
47.7% utilization. C13's tree stage read -19.1 ps on its estimate and -98.6 ps on global routes, at
the enable of a clock gate behind a 17-gate chain of the register bank's fault-count increment
(``u_registers.parity_faults[0]_reg`` to ``_64334_/ENA``), as in the earlier passes, and the
records' paths read +78.1 ps at their registers and +7.9 ps at the clock gates in front of them
(``make report-paths`` on C13's estimate). Its hold repair stopped on the register bank's scan chain,
where each link on ``apb_clk`` needs about 320 ps of delay at FF to cover the clock's 300 ps of hold
uncertainty:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst hold slack (ff)            -154.8 ps    register_address[1]_reg/SI, behind three HB4xp67

The earlier passes' trees stopped on the same endpoint for a while and then passed it. The routing
stage's hold repair on global routes fixed it (+10.0 ps), and R11 routed to no violation in 2,266 s.
Its extracted reading at the start of the first repair round was -68.0 ps of setup on 43 endpoints
and -20.1 ps of hold at FF. The first round (E18) resized 95 cells, added 86 hold cells and 11 slew
buffers and routed 707 nets again; its extracted result read +0.6 ps of setup and +10.6, +13.7 and
+5.1 ps of hold at SS, TT and FF.

The second round then stopped before repairing, with ``invalid command name "NULL"``. The first
round had split 58 clock buffers over the slew limit in two, each copy named after its buffer with
``_split``, and the second round, finding one of those buffers over the limit again, asked for a copy
of the same name, which the database refused. A first fix (commit a7bded8) took the buffer's database
instance instead of looking it up by its timing name, on the wrong guess that the name lookup had
failed, and the round stopped again at the same place. A copy now takes the next free name (commit
2b767db), and a copy is never split itself. Since that code does nothing in a first
round, E18 was taken as built (``make -o build/mtt/base/eco.odb``) and the second and third rounds
ran with the fix.

The second round (E19) then resized 17 cells, split or resized 2 clock drivers, added one hold cell
and one slew buffer, and routed 54 nets again; its extracted result read +10.4 ps of setup and +10.6,
+13.7 and +8.1 ps of hold at SS, TT and FF.

Final outline, a trial at the clock-tree stage
----------------------------------------------

To see the final outline before the base was finished, make ran the final outline up to its
clock-tree stage in a scratch clone of the repository, with E18's database standing in for the
base's final database (``make -o build/mtt/base/6_final.odb cts OUTLINE=final`` at 6 threads). It is
not a layout of this pass. Placement read +14.8 ps with ideal clocks and -35.6 ps on its global routes
at 53.0% utilization; the tree stage read -1.2 ps on its estimate and -260.7 ps on global routes
(392 endpoints), at 56.4% utilization and 49,204 cells, where the base's C13 read -98.6 ps and the
fifth pass's C11 -143.6 ps. The worst paths run from the page cluster's compare registers
(``u_pipe.select_compare``) through the way select to ``u_pipe.translate_data``, with a register
output driving 43.7 fF at 232 ps of slew and an OAI22x1 driving 17.4 fF in 312 ps: wires that the
placement estimate prices at a third of their global routes. The same class of net limited the
fifth pass's final outline (record "Fifth pass"), and the taller core did not remove it. The
routing stage repairs on global routes, but a gap of this size wants the floorplan of the page
cluster changed before the final outline is routed.

The third round (E20) resized two clock drivers and routed two nets again, and the final database
read +10.4 ps of setup and +10.6, +13.7 and +8.1 ps of hold at SS, TT and FF.

Sign-off and own checks of E20
------------------------------

``make views OUTLINE=base`` built the hand-off views from E20, ``make committed-views`` copied them
to ``views/base``, and ``signoff run signoff/mtt.toml --record`` (S11, at 4 cores) then ended in
SIGNOFF FAIL with 28 checks passed and one failed:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1029 s
         fail port_skew/func/SS/clk: 0.055653 ns (at most 0.05), u_pending.u_table.entry_match_key[1039]_reg/CLK
         at 0.4956, mean 0.4399; 4 of 870 port registers over
   SIGNOFF FAIL mtt (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Setup read +10.4 ps at SS and hold +8.0 ps at FF, signal slew at most 309 ps, clock slew 46.5 ps at
TT, static drop 2.04% on ``VDD`` and 1.88% on ``VSS``, and DRC, LVS, equivalence and the 24 gate-level
runs passed. ``rebuilt`` passed, but it compared the views with copies of themselves, since they were
committed from the same build; only a clean build shows whether they repeat. The late port registers
are match-key flops of the pending table (``u_pending.u_table.entry_match_key``), which sign-off
counts as port registers; E10's worst port register lay 27.2 ps from the mean, and the clock branches now spread further at SS
(below). Nothing in the repair rounds moves a register's clock for skew, so this class has no fix in
the flow yet. Read on E20 with its parasitics at SS, the late registers' clock comes from the trunk
through the delay buffer ``clock_delay_178``, which the trunk script put in front of the branch to
balance it on the estimate and which takes 85.9 ps with its input wire, then a copy of the pending
unit's gate (``u_icg_copy24``), the leaf gate ``_64278__copy2`` and two buffers, and reaches the
register at 534 ps. The branch's balance delays were chosen on the estimate, before routing; how
much of the lateness the routed wire in front of ``clock_delay_178`` adds was not split out. A fix
would judge those delays on the routed layout, in a repair round.

The own checks on E20 (``make own-checks``, ``make scan-sim`` and ``make four-state-sim``):

.. list-table::
   :header-rows: 1

   * - Check
     - E20
     - E10 (older RTL)
     - Limit
   * - SLVT share
     - 6.5% of 50,515 cells
     - 6.5% of 48,778 cells
     - 25%
   * - Clock branches, worst distance of a branch mean from the register mean
     - 44.4 ps at SS, 25.3 at TT, 14.9 at FF
     - 12.0 ps
     - 50 ps
   * - Macro clock lead at FF
     - 39.4 ps (data macro of way 2, against ``u_pipe.index_page_ok``)
     - 50.1 ps
     - 40 ps
   * - Idle standard-cell power
     - 15.6% (2.519 of 16.178 mW)
     - 14.6% (2.205 of 15.125 mW)
     - 15%
   * - Scan shift, 16 chains, 10,432 flops
     - pass
     - pass
     -
   * - Four-state reset
     - pass
     - pass
     -

In idle the clock group takes 1.783 mW, sequential cells 0.274 mW and combinational cells 0.462 mW
(leakage 0.595 mW of the total). The repair rounds split 58 clock buffers in two for clock slew, 13
of them on the trunk taps' own nets, which run in idle, where E10's rounds split 31; the share of the
idle power that these copies take was not measured. The base outline is therefore not signed off on
the present RTL, and the three misses are in ``signoff/pending``.

``make read-back OUTLINE=base`` read the new LEF and the three ``func`` and ``shift`` models in a fresh
session, placed the block in a wrapper with a register on every pin and timed it at each corner: with
balanced clocks every path meets, hold out of the block by 5.4 ps at FF, and with the wrapper's
registers at the clock root hold into the block misses by 254.5 ps at SS on 446 paths, the block's
insertion delay. The GDS was read with KLayout and lies within the abstract.

A clean clone of the repository runs ``make signoff OUTLINES=base``. It was cloned at commit 4f8c188,
built its synthesis, floorplan, global placement, placement and tree stage there (all byte-identical
to the kept build's databases), and was moved to commit 2b767db before its routing and to 8523ab0
(views, records and pending rows only) before its sign-off step. Its routing stage counted the same
router violations in every iteration as R11, wrote a byte-identical ``route.def`` and the same stage
summary; its ``route.odb`` differs from R11's in some bytes, whose cause was not traced, and its
extracted SPEF differs only in the date line. Its first repair round, run with the flow of commit
2b767db, wrote a DEF byte-identical to E18's, which the kept build had made with the flow before the
two fixes of the clock buffer split, and the same round summary; this bears out taking E18 as built.
The run was stopped at the start of its second round, so that this pass could land within its
time; make removed the unfinished round's database, and its second and third rounds and sign-off
have not run.
