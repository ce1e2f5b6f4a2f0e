Fourth pass: repair rounds on extracted parasitics
==================================================

The third pass left the base outline at -95.2 ps of setup, -15.9 ps of hold and 8 slew misses after
its repair round (E4, S6), where the round had predicted -9.4 ps of setup and +5.1 ps of hold. This
pass finds why the round misjudged its own changes and rebuilds it as three rounds, which took the
base outline from R7 to sign-off (S8: SIGNOFF PASS).

Why the repair round misjudged
------------------------------

The round loads the routed database with its extracted SPEF at SS, TT and FF, repairs there and routes
the changes. The causes below were found by timing E4, R7 and the rounds of this pass again with the
sign-off parasitics and the flow's own sessions, and by trials of the round's repair steps on R7 in a
scratch session.

The clock trunk had no parasitics in the round
   The trunk's nets are named like the buffers that drive them (``clock_trunk_0`` drives the net
   ``clock_trunk_0``). OpenSTA reads the SPEF name ``clock_trunk_0:24`` as pin 24 of that cell, gives
   up on the net and times it without wires:

   .. code-block:: text

      [WARNING STA-1652] build/mtt/base/eco2.spef line 998577, pin clock_trunk_0:24 not found.
      [WARNING STA-1652] message limit (1000) reached. This message will no longer print.

   The final report renames such nets before it writes the database and extracts it, as sign-off reads
   it, so there the trunk had its wires. On one database (E6, below) the round's session put
   ``check_lookup[33]`` at 182.2 ps of clock latency at FF and the final report at 242.0 ps, and the
   hold slack into ``index_relative[1]`` at +10.2 ps against -15.9 ps. Every repair round so far, the
   third pass's included, judged skew and hold on such a clock. ``flow/eco_extract.tcl`` now renames
   these nets, saves the database and extracts it, and the round starts from that database.
New nets without wires
   A cell that is only resized keeps its routed nets and their extracted parasitics, so the repair
   judges a resize correctly. A buffer that ``repair_design``, the clock split or the hold repair
   inserts makes new nets, which have no parasitics until they are routed and extracted again
   (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``). E4's ``repair_design``
   inserted 53 buffers in 70 nets this way. One of them, ``wire22309`` (BUFx16f_R), drives the enables
   of six unit-gate copies over 60 by 42 um, which the router took over 45 fF of wire, so sign-off
   read 394 ps of slew at ``_63079__copy7/ENA``.
Hold cells where sign-off needs none
   Of E4's 30 hold cells, ``hold25950`` (HB4xp67_R, 153.5 ps at SS) sits on the ``fence_ready`` input
   and made the whole of the worst setup miss (-95.2 ps into ``cmd_ready_q``). With sign-off's
   parasitics and constraints the input's hold slack, with the cell, is at least +195.9 ps at SS,
   +119.7 ps at TT and +81.4 ps at FF in both modes, far more than the cell's delay.
Port budgets read before the parasitics
   A port budget takes the register nearest the mean clock arrival when the constraints are read. The
   round and the final report read them before the SPEF, on clocks without wires, and the final report
   put inputs 32 ps later than sign-off did (``cmd_ready_q`` -127.6 ps against -95.2 ps, with equal
   required times). Both now read the constraints after the parasitics.

Timing on global routes was no substitute: on R7 it read -11.0 ps where extraction read -70.0 ps at
the same endpoint (``translate_data[38]``), with the capture clock 118 ps earlier extracted.

The rounds
----------

Each round (``make eco``, ``eco2``, ``eco3``) starts from the previous stage's routed database, renamed
and extracted in a session of its own, and runs the same script. It resizes clock drivers that leave
far clock pins over 55 ps at the slowest corner (and splits those already at the largest size),
leaving the trunk alone, resizes each signal
driver that leaves a load within 10 ps of the 320 ps slew limit to the next cell of its function and
threshold voltage, and puts a buffer in front of the loads that sizing cannot mend (beside a delay cell
or macro output that drives them, else at the far loads). Setup is then repaired by cell size and
threshold voltage alone, to a 10 ps margin, and hold last, at SS, TT and FF, to an 8 ps margin. The
changed cells are legalized with every other cell held, their nets routed again, and the next round
repairs on the new extraction what this one misjudged.

A scratch trial on R7 (with the trunk still without parasitics) showed the size-only setup repair at
work: 14 cells (2 larger, 12 to a lower threshold voltage) took the worst setup slack from -70.0 to
+10.4 ps in the round's own view.

E5 and E6, before the trunk's parasitics were found
---------------------------------------------------

The first two rounds of this pass (E5 on R7, E6 on E5) ran with the size-first repair and the
constraints after the parasitics, but still with the trunk's nets named like its buffers. E5 resized 52
clock drivers, 39 signal drivers and 14 setup cells, buffered 14 nets for slew and inserted 70 hold
cells. E6 resized 6 clock drivers, 1 signal driver and 15 setup cells and inserted 96 hold cells. Both
routed to no violation in 21 minutes. The final report of E6, with the trunk renamed and extracted,
read -19.0 ps of setup (6 endpoints, ``miss_data[48]``) and -1.3, -3.9 and -15.9 ps of hold at SS, TT
and FF, where the rounds' own sessions had read +10.3 ps and +8.0 ps on the same database. The
hold miss at FF, ``check_lookup[33]`` into ``index_relative[1]``, is the one that S6 reported on E4,
and in both the round's session had set its launch clock 60 ps early. E5 and E6 were not signed off
and are not kept; the renaming went into ``flow/eco_extract.tcl`` and the three rounds ran again from
R7.

E7, the first round with the trunk's parasitics
-----------------------------------------------

With its wires in the round's view, R7 read -86.9 ps of setup on 49 endpoints and -7.1, -3.1 and
-8.1 ps of hold at SS, TT and FF, against -70.0 ps without them. The round (E7) then resized or split
61 clock drivers, among them the trunk's root net, whose far half went to a copy of
``clock_trunk`` (``clock_trunk_split``, 82 ps on its own). Extracted after routing, E7 read -123.1 ps
of setup on 113 endpoints, the worst ``fence_ready`` into ``fence_valid_q`` behind two new HB4xp67
hold cells (165.4 and 126.5 ps at SS), which the round's hold repair had put there while the split
net had no wires and the input's reference register, on the split half, looked early. The second
round then stopped on a clock buffer with a single load, which the split cannot halve
(``can't use empty string as operand of "-"``). The clock loop now leaves every ``clock_trunk``
buffer as ``flow/clock_trunk.tcl`` placed it and splits only drivers with more than one load, and the
three rounds ran again from R7.

E8 to E10, the three rounds from R7
-----------------------------------

The three rounds then ran by make from R7 (commit b67879e's flow, at 8 threads). Each figure below is
the next round's own reading of the extracted layout, which now has the trunk's wires, and the last
column is the final report's.

.. list-table:: Repair rounds on R7, base outline, extracted (ps)
   :header-rows: 1

   * - Figure
     - R7
     - E8
     - E9
     - E10
   * - Worst setup slack at SS
     - -86.9
     - 0.0
     - +12.0
     - +12.0
   * - Failing setup endpoints
     - 49
     - 0
     - 0
     - 0
   * - Worst hold slack at SS, TT, FF
     - -7.1, -3.1, -8.1
     - -3.1, +6.7, -1.3
     - +10.5, +12.8, +8.0
     - +10.5, +12.8, +8.0
   * - Clock drivers resized or split
     - -
     - 52
     - 6
     - 0
   * - Signal drivers resized, nets buffered for slew
     - -
     - 39, 14
     - 1, 0
     - 0, 0
   * - Setup cells resized (larger, lower threshold voltage)
     - -
     - 45 (3, 42)
     - 7 (1, 6)
     - 0
   * - Hold cells inserted
     - -
     - 84
     - 88
     - 0
   * - Nets routed again, detailed routing time
     - -
     - 486, 1,233 s
     - 220, 1,200 s
     - 0, 647 s

Each round ended with no router violation and none stopped at DRT-1231. E8's own session had
predicted +10.8 ps of setup and +8.0 ps of hold, and the extraction read 0.0 ps and -3.1 ps, the
difference being the 14 slew buffers, the split clock nets and the hold cells, whose new nets it timed
without wires. E9's prediction (+12.5 ps and +8.0 ps) was met within 0.5 ps. E10 found nothing to
repair and only rerouted, as a check that the rounds have settled.

Sign-off of E10, S7 and S8
--------------------------

S7 ran ``signoff run signoff/mtt.toml`` on E10 with the views that ``make views`` had just built. Every
figure met its limit, and the run failed only because ``signoff/pending`` still held the rows for
slack and electrical, under which nothing failed any more:

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 281 s
           fail pending/*: nothing fails under the pending row mtt:slack: remove the row

With both rows removed, S8 ran the same command on the same layout:

.. code-block:: text

   SIGNOFF PASS mtt: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Base outline, sign-off before and after (func and shift, worst of the modes)
   :header-rows: 1

   * - Figure
     - S6 on E4
     - S8 on E10
   * - Setup at SS
     - -95.2 ps, 35 endpoints
     - +12.0 ps (``broadcast_key[24]`` into ``count_stale_fill``)
   * - Hold at SS, TT, FF
     - -15.3, -3.9, -15.9 ps
     - +10.5, +13.7, +8.0 ps
   * - Signal slew, worst pin at SS
     - 394 ps, 8 pins over 320 ps
     - 308 ps (``_46626_/C``), none over
   * - Clock slew at TT
     - 47.0 ps
     - 44.9 ps
   * - Port register skew at SS
     - 27.0 ps
     - 27.2 ps
   * - Static IR drop, VDD and VSS
     - 2.09%
     - 2.09% and 1.95%
   * - Checks passed
     - 26
     - 29, SIGNOFF PASS

The project's own checks on E10 (``make own-checks``, ``scan-sim`` and ``four-state-sim``) all pass:
SLVT 6.5% of 48,778 cells, idle power 14.6% of full load (2.205 of 15.125 mW), every macro clock at
least 50.1 ps ahead of its launchers at FF, every branch within 12.0 ps of the mean register arrival,
the shift through all 16 chains and the four-state reset. The base outline's utilization is 51.6%
(reported only). ``make signoff`` from a clean checkout was not run.

Final outline from E4
---------------------

The final outline was started from E4's netlist while the base's rounds were rebuilt, so that its
placement and tree could be judged early. Placement (P19) met with ideal clocks (+12.1 ps) at 53.6%
utilization. The tree stage (C10) read -10.7 ps on the calibrated estimate and -226.1 ps on its own
global routes (426 endpoints), the worst an OAI22x1 in the way select driving 19.5 fF at 384 ps of
slew. The routing stage's repair on global routes (R8) took setup to its 30 ps margin (695 cells
resized, 34 buffers) and hold to -8.1 ps, and its incremental global route then stopped:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 16%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The full global route had kept eight gcells of overflow, each one track over, all at x = 166.4 to
167.0 um in the south band, the column of M5 to M8 via stacks there. The base outline's route keeps one
such gcell at the same column. The full route is told to keep its overflow for detailed routing
(``-allow_congestion``), and the incremental route after the repair was not, and in the final outline
the repaired nets crossed that column. ``flow/route_final.tcl`` passes the same flag to the final
outline's incremental routes and is otherwise ``flow/route.tcl``. The base outline's route stage is
unchanged, since its incremental route met no overflow. A scratch run of the final outline's routing
stage up to detailed routing, at 4 threads, passed the incremental route with the flag and read
-152.6 ps on the new global routes (151 endpoints; the worst an INVx1 driving a gate enable over
16.7 fF at 284 ps of slew), where the repair had ended at +30 ps. A second repair by cell size after it
was tried in the same way, and its own incremental route stopped at GRT-0232 even with the flag, so
it was left out. The final outline was not routed in this pass.

Final outline from E10
----------------------

Once S8 had passed, ``make`` built the final outline from E10's netlist. Placement (P20) met with ideal
clocks (+14.8 ps, no overflow) at 53.6% utilization, and the tree stage (C11) read +10.0 ps on the
calibrated estimate and -143.6 ps (249 endpoints) on its own global routes. The routing stage (R9)
read -135.9 ps on its global routes before its repair and -137.3 ps (108 endpoints, hold -26.5 ps at
FF) after the repair and the incremental route, which ``flow/route_final.tcl`` let keep its overflow.
The repair took setup to its margin on the routes that it judged, and the incremental route then
moved the repaired nets, as in the scratch run on E4's netlist. Detailed routing of R9 ended its first
iteration with 24,472 violations (R7's ended with 19,811) and routed to none in 2,295 s. Extracted,
with the trunk renamed, R9 read -144.1 ps of setup on 168 endpoints (the worst
``u_pending.u_fill.state[1]``, then ``select_bytes_valid``, ``miss_data`` and ``fill_write``) and
-23.6, -26.3 and -28.1 ps of hold at SS, TT and FF. The first repair round on it was stopped at its
start for the end of the session, so the repair rounds, sign-off and views of the final outline follow
in the next pass. The gap between the tree's estimate and its global routes in the final
outline (about 150 ps, against about 70 ps in the base) is the first thing to take up there.
