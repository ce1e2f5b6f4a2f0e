Tenth pass: the release build on a new machine
==============================================

The ninth pass's build folder did not survive a change of machine, so its clean build of the base
outline (E34) and its routed final outline were lost before the final's repair rounds had run. This
pass repeats the release build from a clean clone of commit a468cca, on a machine of the same size
(15 cores, 47 GB), and runs ``signoff run --release`` on both configurations. Commit a468cca differs
from 0b0c013, the ninth pass's start, only in documents and in the read-back script, none of which
is an input of a stage.

The clean build
---------------

The clone got an empty build folder, and the build ran at 8 threads in three steps:

.. code-block:: text

   make views OUTLINE=base THREADS=8
   make signoff OUTLINES=final THREADS=8   and, beside it,   make signoff OUTLINES=base THREADS=6
   make compare-pins; make compare-pins-fault

The two ``make signoff`` commands together run every step of one ``make signoff``: the final outline
needs only the base's final database and pins, and the two write to separate stage folders. The
base's command started only once the final's had passed the base stages' checksum stamps, since two
makes that check one stamp at the same moment can rewrite it. The base's views were built once, by
the first step, and the base's ``make signoff`` found them up to date. Running the base's sign-off steps
beside the final's layout saves the 30 minutes they take.

Base outline
------------

The base outline (E35) repeated E28 and E34. Every stage wrote the same summary as the eighth pass's
stages to the last digit (tree stage +13.1 ps setup at SS on the estimate, routing -23.2 ps on
global routes after repair and no router violation, the first round 982 nets routed again), the ten
base views equal the committed ones byte for byte, and the signoff run's figures equal those
recorded from E28.

.. list-table::
   :header-rows: 1

   * - Step of the base outline
     - Time
     - Peak memory
   * - synthesis to the tree stage
     - 25 min
     - 3.4 GB
   * - routing
     - 65 min
     - 30.9 GB
   * - three repair rounds
     - 85 min
     - 32.0 GB
   * - final database, GDS and views
     - 8 min
     - 3.6 GB
   * - signoff run (S19), own checks and both simulations
     - 27 min
     -

.. code-block:: text

   S19  SIGNOFF PASS mtt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

S19 is the signoff run inside ``make signoff OUTLINES=base``, in the clone, which has no lock to
compare. Its figures: setup +7.9 ps at SS, hold +9.6, +14.9 and +8.1 ps at SS, TT and FF, port
register skew 45.5 ps, clock slew 49.9 ps at TT, IR drop 2.04%, no DRC violation, 50,541 cells. The
own checks gave SLVT 6.4%, idle power 14.1% (2.2756 of 16.0878 mW), clock branches within 18.9 ps
at SS, macro input hold 49.9 ps at FF, macro input and output setup 23.7 and 543.5 ps at SS, and
passed the scan shift through all 16 chains and the four-state reset simulation. The checks on
their fault inputs failed as they must.

S20 is ``signoff run --release -j 4`` in the working checkout on the same build, with the lock
compared. It compares the figures with those recorded from E28 (S14), which E35 repeats, and took 35
minutes beside the final outline's routing (peak 9.2 GB):

.. code-block:: text

   S20  SIGNOFF PASS mtt: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

Final outline
-------------

The final outline's ``make signoff`` started from E35's final database at 12:02. Its placement (P27)
repeats the ninth pass's placement, not P26: the detailed placer's mirroring step again flipped
``sequencer_write_row[73]`` and ``[74]`` (FS and FN, where P26 has S and N), with the same 13,388
instances mirrored and 459,245.7 um of wire after it. Two builds on two machines now agree, and P26
is the one that differs. The tree stage (C19) wrote the same summary as C18 (setup +11.2 ps at SS and
hold +7.0 ps at FF on the estimate).

The routing stage (R16) did not repeat R15, which the ninth pass had repeated to the last digit from
the same placement. Its first global route ended with no overflow, where R15's kept eight gcells of
overflow for detailed routing to clear, and its timing on global routes differs from there on:

.. list-table::
   :header-rows: 1

   * - Routing stage, SS setup and FF hold
     - R15 (eighth and ninth pass)
     - R16 (this pass)
   * - global routes, before repair
     - -127.0 ps
     - -78.7 ps, 87 endpoints
   * - global routes, after repair and the incremental route
     - -35.2 ps, 19 endpoints; hold -36.2 ps
     - -187.6 ps, 72 endpoints; hold -47.3 ps
   * - extracted, at the start of the first round
     - -86.2 ps, 71 endpoints; hold -40.6 ps
     - -170.2 ps, 111 endpoints; hold -43.8 ps

The worst paths of R16 end at the page tag macros' write data (``wd_in[22]`` of ways 7, 3 and 2),
through a NOR2x1 that drives 17.2 fF with a 300 ps slew after the incremental route:

.. code-block:: text

     3   17.2  300.1  397.9 1188.0 v _45817_/Y (NOR2x1_ASAP7_75t_R)
     2    7.4   47.5  104.2 1292.2 v place9226/Y (BUFx2_ASAP7_75t_L)
                            -187.6   slack (VIOLATED)

The cause of the difference was not isolated. The routing stage's global route, run alone on this
pass's tree database four times (3 threads, twice with address-space randomization and twice
without it), wrote byte-identical guides with 733,333 um of wire and -78.7 ps of setup every time, so
the router repeats on one input and the difference lies in the tree database or before it. The tree
stage's summary on the placement estimate equals C18's, but its timing on global routes does not
(-148.8 ps on 229 endpoints, against C18's -133.3 ps on 154), and its database could not be compared
with the ninth pass's, which was lost with the machine.

The first repair round (E36) took out 8 balance delays, resized or split 27 clock drivers, resized 93
drivers and buffered 52 nets for slew, and its router stopped on a pin without an access point, as
in E29 and in the ninth pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pending.u_table.entry_match_key\[554\]_reg/D does not have access point
   [WARNING FLW-0081] routing stopped at u_pending.u_table.entry_match_key\[554\]_reg, 374 nets around it cleared

It routed again in a new session (31 min, 27.5 GB) with no violation left. Its extracted result, read
by the second round, is -29.0 ps of setup on 5 endpoints (``u_control.u_scan.background_position[5]``)
and +14.5, +1.0 and -13.2 ps of hold at SS, TT and FF, against E29's -9.0 ps and -16.0, +12.4 and
-4.3 ps.

The second round (E37) routed 287 nets again and left, extracted, +8.4 ps of setup at SS and +14.5,
+16.4 and +4.4 ps of hold at SS, TT and FF, with no endpoint failing. The third (E38) routed 13 nets
again. The final database, GDS and views followed, and the pin comparison and the north-pin record
of E35 against E38 passed (324 north pins moved by -18.360 um in order; west, east and south
unchanged). The pin placement, LEF and north-pin record equal the committed ones. The Liberty
models and the ``func`` SDC do not: the models differ in about 2,750 entries a file (for example the
input capacitance of ``apb_clk`` at SS, 4.2786 fF committed against 4.0297 fF, and arcs by up to 87
ps), and the SDC names another register as the clock reference of the port budgets.

Why the final outline does not repeat
-------------------------------------

The tree stage was run again by its script, in a scratch folder, on this pass's placement database
at 8 threads. Its bare tree database came out byte-identical, but its final database did not, and
the only line of the two logs that differs, times aside, is the detailed placer's mirroring step at
the end of the stage:

.. code-block:: text

   [INFO DPL-0022] HPWL after           506068.4 u     (build)
   [INFO DPL-0022] HPWL after           506068.5 u     (second run)

That run's timing on global routes is C18's to the digit (-133.3 ps on 154 endpoints), where the
build's tree stage read -148.8 ps on 229. The mirroring step is therefore what changes the final
outline from run to run, in the placement stage (the two flops of the ninth pass) and in the tree
stage, and every later stage follows it. The base outline's mirroring has repeated in three builds on
two machines.

The placement and tree stages of the final outline were then run twice side by side at 4 threads,
from this pass's global placement, with the mirroring step left out. Both runs wrote byte-identical
placement and tree databases. Their figures differ from P27's and C19's by the thread count too:

.. list-table::
   :header-rows: 1

   * - Final outline
     - with mirroring (P27, C19, 8 threads)
     - without mirroring (both runs, 4 threads)
   * - placement wire length after legalization
     - 459,245.7 um
     - 463,519.6 um
   * - setup at placement, SS, ideal clocks
     - +2.8 ps
     - +0.1 ps
   * - tree stage, setup at SS, estimate
     - +11.2 ps
     - +10.4 ps
   * - tree stage, setup at SS, global routes
     - -148.8 ps, 229 endpoints
     - -115.5 ps, 134 endpoints
   * - tree stage, hold at FF, estimate
     - +7.0 ps
     - +9.2 ps

The flow now leaves the mirroring step out of the final outline's placement and tree stages (the
base outline keeps it). With that change, make ran the base's placement and tree stages again in
the clone, and both wrote byte-identical databases, so no later base stage ran again. The final
outline's placement (P28) and tree stage (C20) without the mirroring step then ran in the clone at 8
threads, and wrote placement and tree databases byte-identical to those of the two runs at 4 threads.

Sign-off of E38
---------------

S21, the signoff run inside ``make signoff OUTLINES=final``, failed on two checks, and passed the
other 28 (frozen logic and pin order against E35 among them):

.. code-block:: text

   FAIL  rebuilt      4 of 11 items passed
   FAIL  clocks       13 of 16 items passed
     port_skew/func/SS/clk  0.057496 ns (at most 0.05), region_fill_fields[85]_reg/CLK at 0.5336, mean 0.4761
   SIGNOFF FAIL mtt_final (not signed off): 28 passed; failed: clocks, rebuilt

The same register is over at TT (53.7 ps) and FF (51.5 ps). Setup is +10.2 ps at SS, hold +14.5,
+16.5 and +3.7 ps at SS, TT and FF, IR drop 2.25% and 2.14%, clock slew 50.4 ps at TT, and the
layout holds 49,900 cells.
The own checks passed: SLVT 6.8%, utilization 56.6%, idle power 14.2% (2.1144 of 14.9299 mW), clock
branches within 31.2 ps at SS, macro input hold 42.1 ps at FF and macro input and output setup 18.6
and 383.5 ps at SS. The port register was not looked at further, since the final outline is to be
laid out again without the mirroring step, and no ``signoff run --release`` was run on E38.

The scan shift simulation through all 16 chains and the four-state reset simulation of E38's netlist
passed. After both outlines, ``make compare-pins`` passed on E35 against E38 and
``make compare-pins-fault`` rejected its moved east pin, as it must.

The final outline without the mirroring step
--------------------------------------------

The stop at the end of the previous session cut the final outline's tree stage. make resumed it in
the same clone, from P28, on commit a9d9297 and later commits that change only records, and ran the
tree stage (C20), the routing stage (R17) and the first repair round (E39) at 8 threads:

.. list-table::
   :header-rows: 1

   * - Final outline, SS setup and FF hold
     - R16 and E36 (with mirroring)
     - R17 and E39 (without)
   * - global routes, after repair and the incremental route
     - -187.6 ps, 72 endpoints; hold -47.3 ps
     - -22.5 ps, 14 endpoints; hold -12.3 ps
   * - extracted, at the start of the first round
     - -170.2 ps, 111 endpoints; hold -43.8 ps
     - -36.4 ps, 62 endpoints; hold -9.4 ps
   * - extracted, after the first round
     - -29.0 ps, 5 endpoints; hold -13.2 ps
     - -4.6 ps, 1 endpoint; hold -9.6 ps
   * - router violations, first round
     - stopped on DRT-1231, none after the retry
     - none, no retry

The routing stage took 57 minutes (28.8 GB) and the first round 36 minutes (30.1 GB), which took out
6 balance delays, resized or split 32 clock drivers, resized 65 drivers and buffered 41 nets for slew,
and routed 922 nets again.

Late port registers
-------------------

The clock-tree check's own report on E39's extracted layout (``scripts/clock_report.tcl``, SS,
``func``) put the port registers up to 66.5 ps after the mean of all core-clock registers, which sign-off
allows 50 ps. The 30 registers over 40 ps all belong to the fill port (``fill_tag_row``,
``fill_slot_entry``, ``fill_data_row``, ``region_fill_fields``) and all hang on one leaf gate,
``_64073_``, which the tree stage had split into five copies by location. A group is split by spread
only while it holds at least twice the minimum of eight registers, so copy 3 kept 19 registers spread
from y 20 to y 102 um, and copy 2 kept 16 under two leaf buffers 32 um apart:

.. code-block:: text

   GATE _64073__copy3 at (136.35 61.29) ICGx1_ASAP7_75t_R out 463.1
      buf clkbuf_0__35918__copy3                 BUFx12 (136.35 61.02) in 463.2 out 510.0 loads 3
        buf clkbuf_1_0__f__35918__copy3_split    BUFx24 (123.17 21.06) in 521.8 out 573.3 loads 4
          reg region_fill_fields\[85\]_reg       (169.40 24.30) 585.5
   GATE _64073__copy1 at (154.33 9.18) ICGx1_ASAP7_75t_R out 462.5
      buf clkbuf_2_3__f__35918__copy1           BUFx12 (162.76 8.37) in 504.2 out 542.5 loads 8

The first round's split of the leaf buffer for clock slew had left ``region_fill_fields[85]``
46 um from its driver. The register that S21 found 57.5 ps late on E38 is a register of the same gate.

A change to the tree stage's splitting would move the base outline too, which is signed off, so
the fix is a scripted stage of the final outline on the routed database, between the first two
rounds (``flow/eco_leaves.tcl``, E40). Each port register more than 40 ps after the register mean
moves to the nearest clock leaf of another copy of its own gate (same enable and test enable, traced
through buffers), within 45 um, whose driver is at least 15 ps earlier and drives fewer than 16
loads. Buffers left without loads are taken out, and the changed clock nets are routed again. The
logic does not change, since the copies of a gate compute one clock. The stage moved all 30
registers, took out 3 buffers and routed 9 nets in 24 minutes (29.5 GB), with no router violation:

.. code-block:: text

   fill_tag_row[18]_reg        +58.1 ps, from clknet_1_0__leaf__35918__copy3_split to clknet_2_1__leaf__35918_ (driver +34.1 ps, 3.8 um, 13 loads)
   region_fill_fields[85]_reg  +66.5 ps, from clknet_1_0__leaf__35918__copy3_split to clknet_2_3__leaf__35918__copy1 (driver +23.5 ps, 22.0 um, 14 loads)

.. list-table::
   :header-rows: 1

   * - Port registers against the register mean, own report, extracted
     - E39
     - E40
   * - latest, SS
     - +66.5 ps
     - +44.7 ps
   * - latest, TT
     - -
     - +37.3 ps
   * - latest, FF
     - -
     - +33.1 ps
   * - earliest, SS
     - -30.3 ps
     - -30.3 ps

The stage left setup and hold as E39 had them (-4.6 ps at SS, -9.6 ps of hold at FF, extracted). A
second round had started on E39 before the stage was written and was stopped.

Rounds, final database and sign-off of E42
------------------------------------------

The second round (E41) routed 112 nets again and left, extracted, +9.8 ps of setup at SS and +10.4,
+15.8 and +8.1 ps of hold at SS, TT and FF. The third (E42) routed 4 nets again. The final database
reads +10.3 ps of setup at SS and +8.1 ps of hold at FF, and holds 50,028 cells. The flow from the
clock-leaf stage to the views took 89 minutes. The small views of E42 were committed (commit e53c377): the
LEF, the pin table, the ``shift`` SDC and the north-pin record equal E31's, and the Liberty models
and the ``func`` SDC are new.

S22 is the signoff run inside ``make signoff OUTLINES=final THREADS=6`` at that commit:

.. code-block:: text

   PASS  frozen       2 of 2 items passed
   PASS  rebuilt      11 of 11 items passed
   PASS  clocks       16 of 16 items passed
     port_skew/func/SS/clk  0.042718 ns (at most 0.05), fill_tag_row[27]_reg/CLK at 0.5251, mean 0.4824; 0 of 870 port registers over
   PASS  record       23 of 23 items passed
   SIGNOFF PASS mtt_final: 30 passed; not applicable: lock, antenna, levels, faults

Its figures: setup +10.3 ps at SS, hold +10.4, +15.7 and +8.1 ps at SS, TT and FF, port registers
42.7, 35.5 and 31.5 ps late of the mean at SS, TT and FF, clock slew 44.8 ps at TT, IR drop 2.24% on
``VDD`` and 2.18% on ``VSS``, no DRC marker, frozen logic and pin order against E35 with no change.
The record check compared the figures with those recorded from E31, within its tolerances. The
equivalence check notes that 2 of its 33,589 compare points (``u_pending.u_fill.data_parity`` and
``u_pipe.translate_data[62]``) rest on 20,000 random cycles rather than a proof, as it does on the
base outline. The own checks passed: SLVT 6.8%, utilization 56.7%, idle power 14.3% (2.1568 of
15.0937 mW), clock branches within 27.4 ps at SS, macro input hold 44.1 ps at FF and macro input and
output setup 13.8 and 462.6 ps at SS.

``make report-paths`` on E42 (run by its commands, beside the sign-off runs) read the protection
records' registers at +25.6 ps, their clock gates at +13.4 ps and the L0 plan registers at +215.4
ps. ``make read-back`` on E42's views (likewise) read the models of both modes and the GDS; the
models meet every balanced-clock check but hold out of the block at FF, which misses by 4.1 ps at
``apb_rdata[26]``, as E31's did by 3.8 ps.

Release runs
------------

At commit e7c8c71, which holds the figures that S24 recorded, ``signoff run --release`` ran on both
configurations in the working checkout on this build, side by side at 7 threads each (about 15
minutes):

.. code-block:: text

   S25  SIGNOFF PASS mtt_final: 31 passed; not applicable: antenna, levels, faults   (--release)
   S26  SIGNOFF PASS mtt: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

``signoff/pending`` is empty.

Clean-checkout build of the final commit
----------------------------------------

One ``make signoff THREADS=8`` was started at 21:17 on a fresh clone of commit 7067634 with an empty
build folder, to serve the release. By 21:42 it had written a synthesized netlist and floorplan,
global placement, placement, bare tree and tree databases of the base outline byte-identical to E35's.
A run from synthesis to both outlines' sign-off takes about six and a half hours here, so it was
still routing the base outline when this record was written, and its result is not part of it.

What stays open
---------------

- The final outline's routing and repair rounds ran once from C20, so their repeatability without
  the mirroring step is not shown; its placement and tree stage repeated in three runs.
- The build ran in several make commands across commits a468cca to e53c377, and the final outline's
  tree stage was resumed after a stop. Every stage's inputs at e53c377 equal those it ran with (the
  two ``make signoff`` commands at that commit found every stage and view up to date), but
  no single ``make signoff`` from a clean checkout of the final commit has run yet, so release 1.0 is
  not declared.
- The tree stage still splits a leaf gate by spread only into groups of at least eight registers.
  The final outline's clock-leaf stage corrects the port registers after the first round; other
  registers of such groups keep their wide trees; the own clock-tree check judges branch means, which
  stay within 27.4 ps of the register mean at SS on E42.
- The base outline's mirroring step has repeated in three builds, but nothing prevents it from
  differing on another machine.
