Seventh pass: port skew, idle power and the macro rule on the base outline
==========================================================================

The sixth pass left the base outline (E20, S11) failing sign-off on the port register skew, and the
own checks failing on idle power and the macro clock lead. This pass finds the cause of each on E20,
changes the clock-tree stage and the repair rounds, replaces the macro lead by the rule that it
served, and builds the base outline again from the tree stage. A trial of the final outline's
floorplan runs beside it.

Late port registers
-------------------

S11 named a match key of the pending table (``entry_match_key[1039]``, 55.7 ps late at SS) as the worst
of 4 port registers outside the window. Its branch of the trunk was balanced by the tree stage with
one delay buffer, ``clock_delay_178``, chosen on the placement estimate. Read on E20 with its
parasitics at SS, every one of the 99 registers behind that buffer was late:

.. code-block:: text

   mean clk 439.9 ps (sign-off's mean, midway between early and late, over every core-clock register)
   clock_delay_178      levels 1 regs    99 mean  494.0 (+54.1) min  490.9 max  499.0 delay_in 247.8
   clock_delay_186      levels 1 regs   100 mean  472.0 (+32.0) min  468.4 max  475.0 delay_in 231.7
   clock_delay_177      levels 1 regs    57 mean  445.3 ( +5.3) min  442.5 max  448.3 delay_in 215.3

The buffer's input arrives 248 ps after the clock pin, against 213 to 236 ps at its neighbours, so
its routed input wire is long, and the branch that the estimate made early by a buffer's delay came
out late by as much. Nothing in the repair rounds moved a register's clock for skew. The first two
repair rounds now judge every chain of balance delays on the extracted wires: where the branch's
mean comes out later than the register mean by more than three quarters of the chain's last buffer
delay, that buffer is taken out and its loads join its input net. Run in memory on E20, the step
chose 11 buffers, ``clock_delay_178`` among them. The review of the change (rows C14 and C15) found
that a chain could lose two buffers in one round and that the third round's trim would be timed by
nothing after it, and both were fixed before the run.

Idle power
----------

E20's idle window, read per instance at SS with the idle activity of the workload run, puts the
clock group's 1.783 mW as follows:

.. list-table::
   :header-rows: 1

   * - Clock cells
     - Count
     - Idle (mW)
     - Full load (mW)
   * - tree buffers below the taps
     - 2,778
     - 0.600
     - 6.311
   * - trunk
     - 29
     - 0.456
     - 0.456
   * - balance delays
     - 319
     - 0.371
     - 0.457
   * - tap buffers
     - 133
     - 0.231
     - 0.650
   * - unit gate copies
     - 124
     - 0.054
     - 0.218
   * - leaf gates
     - 710
     - 0.018
     - 0.315
   * - clock slew splits of the repair rounds
     - 22
     - 0.024
     - 0.149

The balance delays ran at 81% of their full-load power in idle: the tree stage put them in front
of each branch's first cell, which for most branches is the copy of the unit's gate, so they
toggled whether the unit was clocked or not. The clock slew splits that the sixth pass suspected
take only 0.024 mW. The tree stage now puts the delays behind the branch's first cell. The review
(row C13) bounds the saving at 0.25 mW, since 68 of the 194 tap-branch delays stand behind the
ungated tap buffers of 25 branches and still run in idle.

Macro clock lead
----------------

After three attempts one macro still led its launching registers by less than 40 ps at FF (row C12). The lead was a means to
the SRAMs' 50 ps input hold and to the way select's time after the access, so the rule now holds
those directly: every macro input meets hold at FF in both modes and setup at SS, and every path
from a macro output meets setup at SS. The clock-tree check reports the three slacks for each
macro; on E20 it passes, with the least input hold 44.7 ps at FF (payload regfile), the least input
setup 14.7 ps at SS (page tag macro of way 6) and the least setup from an output 477.0 ps at SS.

Base outline from the tree stage
--------------------------------

make built the base outline again from P22's placement with the flow of commit a463351. The tree stage
(C14) put 194 delay buffers behind the first cells of tap branches and 99 behind leaf gates, and read
+2.1 ps on its estimate and -77.7 ps on global routes (103 endpoints), where C13 read -19.1 and -98.6
ps. Its hold repair stopped on the register bank's scan chain as before (-154.8 ps at FF), and the
routing stage's repair on global routes fixed it. The routing stage (R12) ended with no router
violation, and the first repair round read -35.1 ps of setup (47 endpoints) and -18.1 ps of hold at FF
on the extracted layout (R11: -68.0 ps).

The first repair round (E21) took out 24 balance delay buffers, more than the 11 that the same step
chose on E20:

.. code-block:: text

   register mean 462.1 ps over 10375 registers, slowest corner
   clock_delay_23         13 registers  +81.4 ps, level  58.8 ps
   clock_delay_196         1 registers  +65.9 ps, level  47.2 ps
   clock_delay_249        18 registers  +63.2 ps, level  35.9 ps
   clock_delay_178        99 registers  +47.4 ps, level  34.1 ps
   ...
   [INFO FLW-0087] 24 balance delay buffers taken out of late branches

Behind a gate, the last buffer of a chain drives the gate's whole clock net, where it drove the gate's
clock pin before, so some chains came out a level or more slower than the tree stage's estimate of 30
ps a step (58.8 ps for ``clock_delay_23``). The round also resized or split 62 clock drivers, resized 76
drivers and buffered 15 nets for slew, added 204 hold cells and routed 1,069 nets again. Its extracted
result read +0.5 ps of setup and +10.9, +10.3 and +5.5 ps of hold at SS, TT and FF.

The second round, as first written, took out three more buffers and then added 11 hold cells, and
the third round's start read -35.0 ps of setup on 4 endpoints. Since a trim in a later round is
repaired by fewer rounds on extracted wires (row C15), that round was stopped, only the first round
now trims, and the second and third rounds ran again from E21 (``make -o build/mtt/base/eco.odb``,
since the change does not touch what the first round does). The second round (E23) then took out no
buffer, resized or split 4 clock drivers, resized 4 drivers and buffered one net for slew, added 8
hold cells, and its extracted result read -42.9 ps of setup on 6 endpoints, with the same two cells at
the worst paths as before. The trims were therefore not the cause:

.. code-block:: text

   miss_data[40]_reg/D       -42.90   place19145 (BUFx16f, x 149.3 y 21.3) to slew_buffer_027050
                                      (BUFx4f, x 206.0 y 28.9): 170.8 ps with its input wire
   cmd_ready_q_reg/D         -30.29   cmd_valid, wire17848 (x 66.3 y 156.3), hold27057 (HB4xp67,
                                      x 112.8 y 73.4): 167.6 ps, into _62694_ at x 111.1 y 139.1

The slew buffer stands beside the one far load of a 20-load net, 57 um from its driver, so the round
added a stage without shortening the wire. The hold cell stands 66 um from its load after the round's
legalization, which moves only new and resized cells (why it landed there was not traced), and its
routed wire then took 167.6 ps where the round had timed it without wires. The third
round repairs setup by cell size only and keeps hold cells, so it cannot take either back.

The third round (E24) resized 10 cells to other threshold voltages and added one hold cell, and the
final database read +11.6 ps of setup and +10.9, +13.4 and +8.0 ps of hold at SS, TT and FF.

Sign-off and own checks of E24
------------------------------

``make views OUTLINE=base`` built the hand-off views from E24, ``make committed-views`` copied them to
``views/base``, and ``signoff run signoff/mtt.toml --record`` (S12, 8 cores, 16 minutes) ended with 28
checks passed and one open:

.. code-block:: text

   OPEN  clocks       15 of 16 items passed, 792 s
         fail port_skew/func/SS/clk: 0.050024 ns (at most 0.05), payload_write_data[115]_reg/CLK
         at 0.376, mean 0.426; 2 of 870 port registers over
   SIGNOFF OPEN mtt (not signed off): 28 passed; open: clocks

Read in OpenROAD on E24 with sign-off's mean (426.0 ps) and the registers that a trace from the
ports finds (855 on ``clk``, where sign-off counts 870), the latest port register now lies 42.4 ps late
(``fill_slot_entry[4]``), and the registers over the window lie on the early side, 0.02 ps outside
it. They are two of the lookup payload's write registers (``payload_write_data``) behind a copy of
their leaf gate whose local tree has two levels. On E20 the same registers read 54.0 ps early, read in OpenROAD with
sign-off's mean, so they were probably among S11's four; sign-off names only the worst register. The
trims moved the register mean from 439.9 to 426.0 ps, which brought them 4 ps closer.

Setup read +11.6 ps at SS and hold +8.0 ps at FF, both modes passing at every corner, the clock slew
45.8 ps at TT, static drop 2.04% on ``VDD`` and 1.88% on ``VSS``, and electrical, DRC, LVS,
equivalence, the 24 gate-level runs, the bench, coverage and mutants passed. ``rebuilt`` compared the
views with copies of themselves, as in S11.

The own checks on E24:

.. list-table::
   :header-rows: 1

   * - Check
     - E24
     - E20
     - Limit
   * - SLVT share
     - 6.4% of 50,440 cells
     - 6.5% of 50,515 cells
     - 25%
   * - Clock branches, worst distance of a branch mean from the register mean
     - 38.9 ps at SS, 21.7 at TT, 17.6 at FF
     - 44.4 ps at SS
     - 50 ps
   * - Macros, least slack at FF hold in, SS setup in, SS setup out
     - 43.6, 13.1, 549.2 ps
     - 44.7, 14.7, 477.0 ps
     - 0
   * - Idle standard-cell power
     - 14.3% (2.282 of 15.986 mW)
     - 15.6% (2.519 of 16.178 mW)
     - 15%
   * - Scan shift, 16 chains, 10,432 flops
     - pass
     - pass
     -
   * - Four-state reset
     - pass
     - pass
     -

In idle the balance delays now take 0.139 mW (269 cells) against 0.371 mW on E20, a saving of 0.23 mW
within the 0.25 mW that review row C13 gave as the bound, and the clock group 1.563 mW against 1.783.
The macros lead their launching registers by 22.1 ps at least at FF (page data of way 2), which the
settlement rule reports without a limit; the least input hold at that corner is 43.6 ps.

The views of E24 were read back with the commands of ``make read-back`` (``scripts/read_back_views.tcl``
for each mode and ``scripts/read_back_gds.py``) on a copy of the views folder: with balanced clocks every
path meets, hold out of the block by 3.2 ps at FF, and with the wrapper's registers at the clock root
hold into the block misses by 257.0 ps at SS on 446 paths. The GDS lies within the abstract. The
clock insertion table of the integration notes was not measured again.

Final outline: the macros rise
------------------------------

The sixth pass's trial of the final outline read -260.7 ps on global routes after the tree stage, on
paths from the page cluster through the way select to L6. The placements show why. In the base
outline the response queue (``u_pipe.u_queue``, 1,267 cells with its logic around them) sits in the
north band above the east half of the cluster (x 158 to 227 um, y 113 to 156 um). In the final
outline that band is 18.36 um lower, and the queue went into the east column and the channel of the
last page pair (x 196 to 228 um, y 63 to 138 um), where the way select's AND-OR and its wires run:

.. code-block:: text

   final, unraised: u_pipe.u_queue*  1267 cells x 196.1..227.7 y 63.5..137.7
   _45768_ (OAI22x1, way select of pair 3) at x 195.6 driving _45770_ at x 158.0: 17.4 fF, 312.6 ps

The final outline now raises the region and page macros by 12.96 um (``macro_rise(final)`` in the
layout settings), so that its south band is 62.6 um high and its north band 12.5 um. make ran the
final outline to its tree stage in a scratch clone of the repository, with E18's database standing in
for the base's final database, as in the sixth pass (P23 and C15, 4 threads):

.. list-table::
   :header-rows: 1

   * - Final outline, trial
     - Macros as in the base
     - Raised by 12.96 um
   * - Placement, ideal clocks
     - +14.8 ps
     - +11.5 ps
   * - Placement, global routes
     - -35.6 ps, 20 endpoints, overflow 1
     - -13.2 ps, 12 endpoints, overflow 0
   * - Tree stage, estimate
     - -1.2 ps
     - +10.9 ps
   * - Tree stage, global routes
     - -260.7 ps, 392 endpoints
     - -134.4 ps, 182 endpoints
   * - Response queue
     - x 196 to 228, y 63 to 138 um
     - x 166 to 228, y 40 to 81 um

The queue now sits in the south band under the response pins. The worst paths after the tree still
run through the way select into ``u_pipe.translate_data``, now from a page data register whose
SDFHx1 output drives 20 fF at 319 ps of slew into a string of OR4x1 gates: cells that the tree
stage's repair sized on the placement estimate and that the routing stage's repair on global routes
resizes. The base outline read -98.6 ps at the same point (C13) and routed to +10.4 ps. A review of
the change (rows N1 to N3) found no fault in the layout: the north band holds the command and fence
registers (977 cells at 6% of its area), every north port budget meets on global routes, and no tap
or trunk buffer lands in a macro or in the north band. It found that the floorplan check could not
fail on the final outline's north band (N1) and set the north strip 2.16 um too high (N2). The final
outline has not been routed in this pass.

Early port registers, a first try
---------------------------------

To close the early side as well, the first repair round was given a step that puts one delay buffer
behind a leaf gate or stand-in buffer with a register more than 40 ps ahead of the register mean. Run
in memory on E24 it chose 8 gates, ``_64326__copy4`` among them (the gate in front of
``payload_write_data``). Run by make from R12 (E25, with E21's 24 trims), it added 15 buffers, but its
detailed routing then stayed at 14 violations from the 26th iteration and still held 12 at the 36th:

.. code-block:: text

   [INFO FLW-0087] 24 balance delay buffers taken out of late branches, 15 added behind early leaf gates
   [INFO DRT-0195] Start 28th stubborn tiles iteration.
       Completing 100% with 14 violations.
   [INFO DRT-0195] Start 35th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 12.

The run was stopped there, so that this pass could land, and the step is not in the flow. The new
buffers are created at their gates' locations and legalized by the round. Where the violations lay
was not read, and E25's database was not saved, so the cause is not known.

What stays open
---------------

- The base outline is not signed off: S12 leaves two port registers 0.02 ps early of the window. The
  repair rounds take delay out of late branches but add none to early ones; the one try at adding
  them (E25) did not route clean and was stopped.
- The final outline has not been routed on the present RTL. Its raised macros were judged at the tree
  stage only, where it still reads -134.4 ps on global routes.
- The clean-checkout ``make signoff`` of either outline has not run on this flow.
- The stopped round E22 and the rerun E23 show that a repair round can make timing worse: a slew buffer
  placed beside one far load and a hold cell placed 66 um from its load, both timed without wires. The
  third round recovered E23's -42.9 ps by threshold voltage alone. Nothing in the rounds bounds how far
  a new cell may land from its net, and this was not changed in this pass.
