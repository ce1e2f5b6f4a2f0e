Second full pass
================

The second pass takes the RTL of commit ce4d274 (the frozen RTL of commit 374073c with the slot and
command register loads of design review row C4) from synthesis to GDS in both outlines, with the flow
changes that the first pass called for. Synthesis gave 37,767 cells.

Changes before the pass
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Payload regfiles moved to the south-west corner (commit 9e72cc8)
     - In R1, 3,475 of the 5,102 overflow were in gcells of horizontal capacity 6 over the two regfiles,
       which sat in the middle of the pending table's band with only M6 over them.
   * - Placement's congestion estimate with the routing stage's layer adjustments
     - P14 read no overflow at 15% usage, where R1 then overflowed by 5,102.
   * - Slot register loads on ``replay_grant | lookup_ready``, command register on ``cmd_ready``
       (commit ce4d274)
     - Review row C4: the ``lookup_valid`` and ``cmd_valid`` pins reached clock gate enables, at -209.2
       and -227.1 ps in C3.
   * - Macro clock pins moved to BUFx12 taps on earlier nets of their branches (commits 035bdf7, 57a8266)
     - Review row C5: the macros were clocked up to 123 ps after their launching registers at SS.
   * - Scan chains reordered by clock leaf net after the tree (commits 9e72cc8, 57a8266)
     - In C3, 2,854 of the 4,461 loads behind hold cells were scan inputs.

Placement, P16 and P17
----------------------

Both outlines met the 50 ps bound with ideal clocks, and the congestion estimate, now with the
routing stage's adjustments, reads no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - P16, base
     - P17, final
   * - Worst setup slack at SS (ps)
     - +5.7
     - +0.6
   * - Cells
     - 40,323
     - n/a
   * - Utilization
     - 48.1%
     - 53.3%
   * - Global routing estimate
     - 19.42% usage, overflow 0
     - 21.95% usage, overflow 0

Clock tree, C5 and C6
---------------------

The tree builder inserted 374 delay buffers to balance the branches. The macro taps moved 18 (base)
and 22 (final) of the 22 macro clock pins, and the scan reordering cut the chain links between
different leaf nets from 7,861 to 2,316 (base) and from 7,773 to 2,348 (final).

.. code-block:: text

   [INFO FLW-0071] 18 macro clock pins moved to tap buffers
   [INFO FLW-0064] scan chains reordered by clock leaf net in 1.15 s: 7861 links across leaf nets before, 2316 after

.. list-table::
   :header-rows: 1

   * - Figure
     - C3, base (first pass)
     - C5, base
     - C4, final (first pass)
     - C6, final
   * - Bare tree, worst setup slack at SS (ps)
     - -315.1
     - -272.3
     - n/a
     - -291.3
   * - Repaired, worst setup slack at SS (ps)
     - -235.6
     - -106.4
     - -275.6
     - -202.2
   * - Total negative slack (ps)
     - -36,285
     - -7,062
     - -41,562
     - -32,693
   * - Failing setup endpoints
     - 527
     - 235
     - 576
     - 792
   * - Worst hold slack at FF (ps)
     - +7.4
     - -150.6 (47 endpoints)
     - +7.0
     - -2.4 (6 endpoints)
   * - Hold cells (HB4)
     - 5,011
     - 3,957
     - 5,486
     - 4,180
   * - Cells
     - 50,553
     - 48,082
     - 51,037
     - 48,039
   * - Utilization
     - 51.6%
     - 51.2%
     - 57.4%
     - 56.8%

On the bare tree the worst paths ran from the ``resp_ready`` pin into the response queue's entry
gates (-272.3 ps in C5), where the entry write enable depends on ``resp_ready`` through the direct
load into the port register (design review row C7). Repair brought those to about -75 ps in C6. After
repair the worst paths of C6 are the pending table's one-cycle loop (``l6_miss_generation`` to the
queue head and its gates, -202.2 ps; the fill state machine to ``entry_taken``, -139.2 ps) and the
write data of the page data macros, which the taps clock early.

The 47 hold misses left in C5 are the scan links of the ``apb_clk`` chain and its scan input, which
carry the domain's 300 ps of hold uncertainty. Hold repair spent 1,196 s on them without clearing
them. In C6 the same links were repaired.

T9: balancing the leaf nets
---------------------------

The leaf nets of C5's tree have tight spreads (at most 15 ps), but their mean register arrivals
range from 701 ps (10th percentile) to 884 ps (90th percentile) at SS. A trial step outside the flow
added buffers above each leaf gate by its latest register and then moved the early registers of
each net behind buffer chains, up to a target percentile of the register arrivals. It was judged on
the bare tree with the constraints read again afterwards, so that the port budgets followed the
moved mean arrival. The figures come from a timing session with the SS corner alone, which reads the
unbalanced tree at -318.3 ps where the stage report, with both corners loaded, reads C5's bare tree
at -272.3 ps, so they compare only with each other.

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers added
     - Register arrivals, p10 / median / p90 (ps)
     - Worst setup slack (ps)
     - Total negative slack (ps)
   * - No balancing (taps only)
     - 0
     - 712 / 816 / 884
     - -318.3
     - -70,116
   * - Target at the 85th percentile
     - 1,367
     - 853 / 867 / 884
     - -274.4
     - -69,281
   * - Target at the 60th percentile
     - 717
     - 813 / 833 / 884
     - -297.4
     - -69,568

The spread fell by about 120 ps, but total negative slack did not move: the failing paths are set by
the pending table's loop, the input pins into gate enables and the macro inputs, not by the spread.
The step was not taken into the flow, since its buffers would cost idle power without a gain.

R3: routing of C6
-----------------

With the regfiles out of the pending table's band, global routing of C6 ended with no overflow at
25.41% usage (R1 had left 5,102 on the base outline), and detailed routing cleared every violation in nine
iterations and 31 minutes, at a peak of 25.2 GB.

.. code-block:: text

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M4         682101   189932     27.85%       0 / 0 / 0
   M6         644088   174522     27.10%       0 / 0 / 0
   Total     4349739  1105102     25.41%       0 / 0 / 0

   [INFO DRT-0199]   Number of violations = 20005.
   [INFO DRT-0199]   Number of violations = 3512.
   [INFO DRT-0199]   Number of violations = 2492.
   [INFO DRT-0199]   Number of violations = 63.
   ...
   [INFO DRT-0199]   Number of violations = 0.

On the global routes C6 read -392.3 ps of setup and -69.3 ps of hold (722 endpoints), against -202.2
and -2.4 ps on the placement estimate. The stage then stopped in filler placement, because the filler
list held only RVT fillers and the placer wants one for each threshold voltage in use:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

The stage had not saved its database yet, so the routed layout was lost. The filler list now holds the
RVT, LVT and SLVT fillers, and the stage saves its database right after detailed routing.

C7 and C8: the clock tree after the review
-------------------------------------------

Design review rows C9 to C11 changed the clock-tree stage (commit 2db6da2): the macro taps are chosen
after setup repair and kept only where every input of the macro still meets setup, the unloaded
buffers of a tapped pin's old branch are removed, and the chains go to the nearest flop with a 20 um
penalty for leaving a leaf net, followed by ``repair_design``. The filler change reran floorplan and
placement, which repeated P16 and P17 exactly. C7 is the base outline and C8 the final outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - C5, base
     - C7, base
     - C6, final
     - C8, final
   * - Bare tree, total negative slack at SS (ps)
     - -66,237
     - -42,119
     - -117,831
     - -43,528
   * - Repaired, worst setup slack at SS (ps)
     - -106.4
     - -106.9
     - -202.2
     - -200.2
   * - Total negative slack (ps)
     - -7,062
     - -6,848
     - -32,693
     - -24,148
   * - Failing setup endpoints
     - 235
     - 235
     - 792
     - 554
   * - Worst hold slack at FF (ps)
     - -150.6 (47)
     - -0.6 (2)
     - -2.4 (6)
     - -2.4 (6)
   * - Hold cells (HB4)
     - 3,957
     - 4,012
     - 4,180
     - 3,398
   * - Scan links (um)
     - 48,786
     - 39,262
     - 45,907
     - 36,885
   * - Macro clock pins on taps
     - 18
     - 6
     - 22
     - 8
   * - Cells
     - 48,082
     - 48,135
     - 48,039
     - 47,228

With the taps held to the macros' setup slack, most page macros keep their tree position, and many
are clocked after their launching registers (page data way 7 in C8: 869.5 ps against its earliest launcher at
601.5 ps at SS), because their inputs have little setup slack to give. The launching registers'
clocks spread too widely for one tap to lead all of them, which is the open part of review row C9.
Hold repair in C7 took 948 s, most of it on the ``apb_clk`` chain's links, and cleared them this time.

R4: routing of C8
-----------------

Global routing of C8 ended with no overflow at 24.86% usage, and detailed routing reached no
violation after seven iterations in 29 minutes (19,705, 3,272, 2,314, 33, 6, 6, 0). On the global
routes the stage reads -344.8 ps of setup and -37.0 ps of hold on 240 endpoints. The utilization of
93.5% in the stage summary counts the fillers, which the utilization check leaves out.

E1: repair round on R4
----------------------

The repair round (``make eco``) extracted R4 in a session of its own and repaired it on those
parasitics: ``repair_design``, hold at both corners with a 5 ps margin (275 delay cells, 21 resized),
then two bounded passes of setup repair (2,021 cells resized, 1,798 of them to a lower threshold
voltage, 11 cloned). The nets of the 5,084 changed cells lost their wires, and detailed routing
reached no violation again after six iterations in 31 minutes, at a peak of about 25 GB.

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - R4, before the round
     - E1, after the round
   * - Worst setup slack at SS (ps)
     - -372.0
     - -302.3
   * - Total negative slack (ps)
     - -116,808
     - -50,711
   * - Failing setup endpoints
     - 1,494
     - 571
   * - Worst hold slack at FF (ps)
     - -34.7 (99 endpoints)
     - -25.1 (17 endpoints)

Extracted timing is about 100 ps worse than the clock-tree stage's placement estimate (C8 -200.2
ps). The worst paths are the pending table's one-cycle loop: from ``l6_miss_slot`` and the fill state
machine through the match and allocate logic into ``entry_taken``, ``entry_stale``, ``entry_valid``
and the table's leaf gate enables.

S2: sign-off of the final outline
---------------------------------

``signoff run signoff/mtt_final.toml -j 6 --record`` on E1 (commit e22bfc5, whose final stage renames
the nets that carried the name of a macro tap cell, since Yosys rejected the netlist in the
equivalence check) took 21 minutes.

.. code-block:: text

   SIGNOFF FAIL mtt_final (not signed off): 23 passed; failed: ir, drc, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Result
   * - passed
     - lock, design, size, structure, bench (16), placement, crossings, coverage, grid, lvs, equiv,
       gatesim (24 runs), power, routing, parasitics, corners, macros, exceptions, constrained, sdc,
       rtl, mutants, goals
   * - slack
     - setup -302.3 ps at SS on 414 of 22,266 endpoints; hold -92.3 ps at SS and -42.5 ps at FF on
       input ports (``fence_ready`` to ``command_started``, ``miss_ready`` to ``miss_valid_q``),
       which the flow's hold repair at FF did not reach
   * - clocks
     - port register skew 159 ps at SS against 50 ps (446 of 860 port registers); clock slew 192 ps
       at TT on 57 register clock pins against 60 ps
   * - electrical
     - slew over 320 ps on 23 pins at SS, worst 408 ps at a page data register input
   * - ir
     - static drop 20.7% (VDD) and 20.1% (VSS) at the payload regfile, and 17% at the worst standard
       cell, against 3%
   * - drc
     - 62 M6.W.2 and 24 V7.M7.EN.1 markers on the power straps at y 28 to 31 um

The project's own checks on E1: the scan shift simulation passed on all 16 chains and the four-state
reset simulation passed on the final netlist. The SLVT share is 14.2% of 47,544 cells (after the
round's threshold-voltage swaps), the utilization 56.7% of the final core, and clock branches are
within 50 ps of the mean at FF. Clock branches miss at SS (up to 91.6 ps) and TT, 17 of 20 macros are
clocked less than 40 ps ahead of their launching registers at FF, and standard-cell idle power is
22.9% of full load (3.61 of 15.77 mW).

The drop of 17 to 21% says that the grid between the cells and the bumps is far too resistive, not
only at the macros. It was not diagnosed further in this pass.

R5: routing of C7
-----------------

The base outline routed as the final one did: no overflow at 22.12% usage, and no router violation
after five iterations (18,663, 3,223, 2,285, 110, 0). On the global routes it reads -311.3 ps of setup
and -30.2 ps of hold on 261 endpoints.

E2: repair round on R5
----------------------

The base outline's repair round (377 delay cells, 1,725 cells resized, 1,481 of them to a lower
threshold voltage, 21 cloned) stopped twice in detailed routing on a pin without an access point,
each time on a net that the round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pending.u_table.entry_match_key\[1220\]_reg/SE does not have access point
   [WARNING FLW-0081] routing attempt 1 stopped at u_pending.u_table.entry_match_key\[1220\]_reg, 409 nets around it cleared
   [WARNING FLW-0081] routing attempt 2 stopped at u_pipe.u_page.g_way\[4\].data_row\[21\]_reg, 183 nets around it cleared

The first run of the round had no retry and failed there. With the retry (commit e22bfc5) the third
attempt ran to its last iteration but stayed at 776 router violations, after 59 minutes of routing.

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - R5, before the round
     - E2, after the round
   * - Worst setup slack at SS (ps)
     - -373.0
     - -277.1
   * - Total negative slack (ps)
     - -120,360
     - -37,101
   * - Failing setup endpoints
     - 1,184
     - 444
   * - Worst hold slack at FF (ps)
     - -32.8 (337 endpoints)
     - -100.4 (583 endpoints)
   * - Router violations
     - 0
     - 776

Setup improved as in E1, but hold got worse, and the routing is no longer clean. The round's setup
repair swapped threshold voltages after its hold repair, and the three routing attempts rerouted
the cleared nets. Which of the two caused the hold misses was not examined.

S3: sign-off of R5 without the repair round
-------------------------------------------

Because E2 might not finish in the session, R5 was also taken through the final stage and GDS by the
stage scripts in a folder of its own (``build/mtt/base_r5``), with the routed database in place of the
repair round's, and ``signoff run signoff/mtt.toml -D outline=base_r5`` ran on it (not recorded in
``runs/signoff.csv``).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Result
   * - passed
     - lock, design, size, structure, crossings, lvs, grid, coverage, bench, placement, parasitics,
       corners, routing, power, equiv, macros, gatesim, exceptions, constrained, sdc, rtl
   * - slack
     - setup -373.0 ps at SS on 886 endpoints; hold -42.7 ps at SS and -32.8 ps at FF
   * - clocks
     - port register skew 141 ps at SS (299 of 855 port registers over 50 ps); clock slew 130 ps at TT
       on 100 pins
   * - electrical
     - slew over 320 ps on 229 pins at SS, worst 459 ps
   * - ir
     - static drop 20.5% (VDD) and 20.0% (VSS) at the same payload regfile as in S2
   * - drc
     - 70 M6.W.2 and 19 V7.M7.EN.1 markers on the power straps, at the same places as in S2

S4: sign-off of the base outline
--------------------------------

``signoff run signoff/mtt.toml -j 6 --record`` on E2 gave the same verdict as S2:

.. code-block:: text

   SIGNOFF FAIL mtt (not signed off): 23 passed; failed: ir, drc, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Its routing check, which runs the router's checker afresh, passed despite the 776 violations that the
repair round's router counted. Setup misses by 277.1 ps at SS (419 endpoints, the pending table's loop
again), hold by 98.6 ps at SS and 50.9 ps at FF (260 endpoints, worst on scan inputs), port register
skew is 190 ps at SS, signal slew is over on 26 pins at SS, the drop is 20.5% and DRC finds the same 89
power-strap markers as in S3. The own checks on E2: SLVT share 13.4% of 48,569 cells, utilization
51.3% of the base core (just over the top of its range), idle power 22.0% of full load (3.42 of 15.57
mW), 19 of 20 macros less than 40 ps ahead of their launching registers at FF, and clock branches up to
102.9 ps from the mean at SS.
The scan shift simulation (16 chains) and the four-state reset simulation passed on the base netlist,
and the pin comparison of the two final layouts passed: west, east and south pins unchanged, north
pins moved down by 17.55 um in order. The final outline's hand-off views (Liberty at FF, TT and SS,
LEF, netlist, SDC, SPEF, GDS and pins) were written by the view script run outside make, since make
would first have repeated that outline's repair round for the retry added in commit e22bfc5. The
base outline's views were not written in this pass.

Not run or not examined in this pass: the cause of the IR drop, the cause of the DRC markers on the
power straps, the cause of E2's hold loss, and the design review rows C7 and C8, which need RTL
changes.
