Fifth pass: final outline's repair rounds, and the base from a clean checkout
==============================================================================

The fourth pass signed off the base outline (S8 on E10) and routed the final outline from E10's
netlist (R9, -144.1 ps of setup extracted). This pass runs the final outline's repair rounds, runs the
base outline's half of ``make signoff`` on a clean clone, and answers review row F2 in the RTL on a
branch of its own, which the layouts of this pass do not contain.

Router stopped inside a repair round
------------------------------------

The final outline's first repair round (E11, flow of commit 80fcc47) repaired R9 to +1.1 ps on its own
timing (412 cells resized, 175 hold buffers, 1,913 nets to route again). Its detailed routing then
stopped in the first iteration on a cell that the round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pending.u_table.staged_kind_reg/SE does not have access point
   [WARNING FLW-0081] routing attempt 1 stopped at u_pending.u_table.staged_kind_reg, 336 nets around it cleared

The round then took up the wires of the 336 nets around that cell and called the router again in the
same session, as it was written to do. That second run started from 25,008 violations, came down to
8,141 in five iterations and stayed there for the other 59, each of which took no time. The markers
lay on every layer from M2 to M7 at x = 23.9, 27.9, 31.9, 35.9 and 39.9 um and on across the block,
mostly shorts between nets that the round had not touched. The first run had counted the same 8,141
at 60% of its first iteration when it stopped. The router keeps its own copy of the design between
calls, and the second call routed against the stopped run's wires, which it still held. The round
saved E11 with those violations, and it was not used.

``flow/eco_route.tcl`` (commit 1d5693f) now holds the routing and the end of a round. When the router
stops on a pin without an access point, it takes up the wires around the cell, saves the database and
leaves with status 3, and make runs the routing again in a new session on that database, twice at
most. The same round on R9 (E12) repaired exactly as E11 had, stopped at the same pin, and routed in a
new session from 16,867 violations in its first iteration to 1,392 in the second.
It routed to none in 1,884 s (27.9 GB). The retry has run once, on the final outline, and has not
yet been seen to stop a second time.

Final outline's repair rounds
-----------------------------

The rounds ran by make on R9 with the base outline's E10 taken as built, since their scripts changed
after E10 was made (``make -o build/mtt/base/6_final.odb``). Each round reads the previous one's
extracted layout, so its starting figures are the extracted result of the round before.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Hold at SS, TT, FF
     - What the round did
   * - R9
     - -144.1 ps, 168 endpoints
     - -23.6, -26.3, -28.1 ps
     -
   * - E12
     - -26.7 ps, 4 endpoints
     - -1.5, -22.4, -35.4 ps
     - 93 clock drivers and 125 slew drivers resized, 40 nets buffered, 412 cells resized for
       setup, 175 hold buffers, 1,913 nets routed again
   * - E13
     - -29.2 ps, 2 endpoints
     - +7.6, +15.0, +3.5 ps
     - 58 cells resized, 59 hold buffers, 311 nets routed again
   * - E14
     - -29.8 ps, 2 endpoints
     - +9.3, +13.1, -4.6 ps (14 endpoints)
     - 11 cells resized, 3 nets buffered for slew, 74 nets routed again

Each round judged its result at its margins (+10 ps of setup, +8 ps of hold) on its own timing, and
the extracted result missed that by about 40 ps of setup on one or two endpoints. In E13 the worst
was ``u_pending.u_table.staged_overflow`` on the pending table's loop (-29.2 ps), which the third
round took to -0.8 ps. In E14 it is ``u_pipe.select_bytes_valid[23]`` (-29.8 ps), whose path from
``u_pipe.u_index.fetch_relative[8]`` runs through three HB4xp67 hold cells that the rounds added
(149, 108 and 117 ps at SS). Hold repair may not break setup, but it judges setup on the new cells'
nets before they are routed, which is how the round misjudged this path. The final outline ends the
pass at -29.8 ps of setup on 2 endpoints and -4.6 ps of hold at FF on 14 endpoints.

S9 (``signoff run signoff/mtt_final.toml --record``) on E14 passes 23 checks, among them frozen
(logic and pin order held against the base's netlist), electrical, IR drop, DRC, LVS, equivalence,
the 24 gate-level runs and the macros, and leaves two open: slack as above, and clocks, where one of
869 port registers (``u_pending.u_table.entry_match_key[1641]``) is 52.0 ps from the mean at SS against
50. It failed ``rebuilt`` on three Liberty files of the second pass left in the build folder under old
names, which a clean checkout does not have; with them moved out, ``--only rebuilt`` passes 11 of 11.
It also failed frozen, electrical, IR and DRC only on their pending rows, which nothing failed under
any more, and the rows are removed. The own checks on E14: SLVT 7.6%, idle power 14.7% of full load
(2.24 of 15.25 mW), clock branches within 37.4 ps of the mean at every corner, scan shift through 16
chains and the four-state reset pass; utilization (57.2%) and the macro clock lead fail, the macros of
way 4 leading ``u_pipe.index_relative[21]`` by 34.4 ps at FF against 40. The pin comparison passes.

The tree stage's estimate against the routed final outline
----------------------------------------------------------

In the final outline the tree stage (C11) read +10.0 ps on its estimate and the extracted route (R9)
-144.1 ps. ``flow/correlate.tcl`` on R9's extracted database and parasitics (the database that the
first round saves, ``build/correlate/final_r9.tsv``) gives, over the worst 100 paths:

.. code-block:: text

   extracted minus estimate over the paths, ps: mean, median, 10th and 90th percentile
     slack      -50.9    12.0  -205.9    23.3
     nets        28.4     1.0    -1.7   118.6
     cells       15.3   -13.2   -24.0    98.6

   net delays on the paths by the layer that carries most of each net
     layer    nets        um  extracted ps  estimated ps  ratio
     M3       1689   25831.9        8109.6        3824.4   2.12
     M5        180    9269.8        2050.5        1243.1   1.65
     M7         45   12287.1        4372.2        1023.2   4.27

The median path agrees within 13 ps, and the loss sits in a tenth of the paths, each behind one or two
nets. On the worst path, ``_26157_`` joins an AND5x2 at x = 167.1 um to an AOI21x1 at x = 110.9 um
(58.4 um apart) and takes 78.4 ps where the estimate gave 15.4 ps. Extracted, it has 28.9 fF and
5.2 kohm, which is about 150 um of wire: the route runs at 2.6 times the distance between the pins.
The other nets with the largest gain in capacitance share its shape. They run east and west between
the channel at x = 109 to 120 um and the one at x = 154 to 166 um, at y = 60 to 105 um, across the
tag and data macros of ways 2 to 5 (for example ``net8419``, ``net8414``, ``_21185_``, ``_21194_``,
with 1.8 to 2.6 times their estimated capacitance). Over a macro the only layer for east-west signal
wires is M6 (the macros block M1 to M4, and M8 carries power), and M6 there also holds the pads of the
macro grid's via stacks at every crossing of an M5 and an M8 strap. The rest go round the end of the
macro columns, and in the final outline the band north of the columns is 22.5 um high where the base
outline's is 40 um. The gap is a floorplan matter and was not changed in this pass: the next floorplan
of both outlines should keep these nets out of the macro rows (the logic at the two channels belongs
to the way select and index paths) or give them more M6 over the cluster.

Utilization of the final outline
--------------------------------

The own check measures the final outline on its routed layouts at 57.1% (R9) and 57.2% (E12) of the
core in cells, taps and macros, against 55% with a tolerance of 2 points: 8,339 um2 of standard cells,
211 um2 of taps and 11,896 um2 of macros in a core of 35,735 um2. The outline was sized from the
second pass's cells. At 55% the core would need 37,170 um2, and with the margins around it the die
would be about 38,850 um2, over the locked goal of 38,200 um2. Within that goal, a final core about
2.7 um taller (and the base core the same 2.7 / 0.9 um taller, since the final is 10% shorter) would
bring it to about 56%. This changes the floorplan of both outlines and waits for their next build.

Base outline from a clean clone
-------------------------------

``make signoff OUTLINES=base`` ran on a clean clone of the repository, started at commit 80fcc47 and
moved to commit 10df4ec before its repair rounds (the stages before them have the same inputs in
both, and make kept them). Its detailed-routing stages waited on the final outline's rounds for
memory, and its third round was killed once by the kernel for memory when the final outline's views
and sign-off ran beside it; it was run again by make.

The clone did not repeat E10. Its placement log equals the kept build's line for line, at 8 threads
in both, but its ``place.def`` orders the pins of two nets (``net22060`` and ``net22181``, made by the
placement's repair) differently, and from the clock-tree stage on the figures part: C12 read +10.9 ps
on its estimate and -98.2 ps on global routes where the kept build's tree read +9.6 and -60.6 ps, and
R10 read -54.5 ps extracted where R7 read -86.9 ps. The repair rounds then closed it: E15 -7.5 ps,
E16 +10.0 ps, E17 +10.0 ps of setup with +8.7, +13.7 and +8.0 ps of hold at SS, TT and FF.

S10, the sign-off run inside ``make signoff``, passed 28 checks (setup +10.0 ps, hold +8.0 ps, port
register skew 41.0 ps, clock slew 49.8 ps at TT, insertion 449 ps, IR drop 2.07%, 48,570 cells, DRC,
LVS, equivalence, gate-level runs, mutants, and ``record``, whose main figures lie within 2% of
S8's) and failed one: ``rebuilt``, since the views built from E17 differ from the committed views of
E10 by more than the 1% that it allows (2,722 to 2,796 Liberty entries per file, pin capacitances
and arcs). The verdict is therefore SIGNOFF FAIL, and the base outline is not signed off from a clean
checkout: a clean build makes a layout as good as E10 but not E10. Until placement repeats exactly,
or the committed views are those of the layout that the checkout rebuilds, ``rebuilt`` cannot pass on
a clean checkout. The source of the difference was not found in this pass; the placement's repair is
where the two builds first differ.
The own checks of ``make signoff`` on E17: SLVT 6.8%, idle power 14.7% of full load (2.24 of
15.23 mW), clock branches within 11.8 ps of the mean, the scan shift through 16 chains and the
four-state reset pass, and the macro clock lead fails: the macros of way 4 lead their earliest
launching registers by 31.5 ps (data) and 32.3 ps (tag) at FF against 40, where E10 gave at least
50.1 ps. ``make signoff OUTLINES=base`` ended with 5 steps passed and 2 failed (the sign-off run and
the own checks).

Region-way protection in the RTL (review rows F2 and F3)
--------------------------------------------------------

Review row F2 was fixed on a branch of its own while the layout runs of this pass went on, and merged
after them, so that no layout of this pass contains it. A first form held the protection per payload
row (three registers for each of 48 rows) and passed ``case7``, the bench list and the protocol models,
but added 14% of cells and 11% of synthesized area (38,033 to 43,374 cells, 6,801.8 to 7,566.8 um2),
which the final outline cannot take (above). It was not used. The second form holds it per fill in
four protection records (slot and the payload row of the last lookup that the fill replays) and passed
the same runs at +402 cells. Its review found that the RTL's older protection of the lookups replayed
after a region fill, by the last two slots that the sequencer wrote, loses a slot after two more
writes (row F3, serious), and seven minor points. The third form gives region fills records too,
removes the two-slot list (which also ends review row G1), counts five records, and moves a record's
tail only with a stale-marked lookup of its own slot. Its review found no serious fault and seven
minor points (rows K1 to K7), among them that the bench's protection monitor could pass a faulty
region record, which the monitor's per-cycle checks and the directed run ``case9`` then closed.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - Area (um2)
     - Over the base
   * - base (S8's netlist)
     - 38,033
     - 10,364
     - 6,801.8
     -
   * - records, page fills only
     - 38,435
     - 10,435
     - 6,875.7
     - +1.09%
   * - records, page and region fills
     - 38,679
     - 10,436
     - 6,888.7
     - +1.28%

The figures are from ``make synth`` at 4 threads on each form. On the third form the sign-off
function checks pass (design 14 of 14, bench 16 of 16, coverage 100% of lines and 99.5% of branches,
mutants 27 of 30 and 20 of 20 control), and ``make bench-protect`` passes the twelve sign-off runs,
random_mix seeds 2 to 5 and the directed runs ``case7``, ``case8`` and ``case9`` with the protection
monitor bound into the design, which the sign-off bench may not do. ``make bench-protect-fault`` sees
the monitor fail on three copies of the RTL (no stale tail move; region records released at the first
lookup that passes L6; region records hidden from the protected ways until their tail loads). The
monitor failed ``case7`` and ``case8`` on the RTL of S8 and random_mix seeds 3 and 5 on the second
form. The protocol models were run on the second form and the third (``make model``: no error; the
copies without the protection and without the release fail as required); they do not model the
records. Placement and timing of the new logic have not been run (rows H7 and K6).
