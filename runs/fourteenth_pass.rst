Fourteenth pass: a last ECO stage for port-register skew and hold
=================================================================

The thirteenth pass laid out the RTL at head in both outlines and left two misses. The base outline
(E55) clocked the fill port register ``fill_data_row[58]_reg`` 50.36 ps after the port-register
mean at SS, against the limit of 50 ps (S35). The final outline (E60) missed hold at FF by 6.2 ps on
three fill port registers. This pass adds one ECO stage after the leakage stage in both outlines,
``flow/eco_fix.tcl``, and runs it on the thirteenth pass's databases.

The final outline of the thirteenth pass
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Stage
     - Final outline, RTL at head
   * - Placement, setup at SS, ideal clocks (P32)
     - +10.8 ps, global routing estimate with no overflow
   * - Tree stage (C24)
     - +7.6 ps setup at SS, +9.2 ps hold at FF
   * - Routing, extracted at the first round's start (R21)
     - -72.0 ps setup, -9.7 ps hold at FF
   * - First round (E56), clock-leaf stage (E57), second round (E58), extracted at the next start
     - -80.2 ps setup and -6.2 ps hold at FF after the first round and after the clock-leaf stage,
       +7.7 ps setup and -6.2 ps hold at FF after the second
   * - Third round (E59) and leakage stage (E60), final database
     - +10.3 ps setup, hold +8.2, +0.8 and -6.2 ps at SS, TT and FF, 3 endpoints at FF

The three misses at FF are paths from the fill data inputs into the fill port registers
``fill_data_row[23]_reg`` (-6.2 ps), ``fill_data_row[10]_reg`` (-1.2 ps) and
``fill_data_row[41]_reg`` (-0.4 ps). Their capture clock arrives 52.5 ps after the port budget's
reference register at FF, and the data path is the input buffer and one placement buffer, 50.5 ps.
Each path has 245.9 ps, 229.9 ps and 230.0 ps of setup slack at SS. The third round's hold repair
did not touch them::

    [INFO RSZ-0046] Found 19 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -6.176 |  -7.750 | fill_data_row[23]_reg/D
    final |       0 |       3 |            0 |    +0.0% |  -6.176 |  -7.750 | fill_data_row[23]_reg/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The same repair, run by hand on E60 with the round's margins, inserted nothing. With
``-allow_setup_violations`` it put an HB4xp67 between the port ``fill_data[48]`` and its input buffer
and met hold there by +38.2 ps. The repair's reason for leaving the path with its setup margin was
not found.

The new stage
-------------

The stage starts, as the repair rounds do, from the database and extracted parasitics of the stage
before it. It has two steps.

- Port registers of ``clk`` more than 45 ps after their mean at the slowest corner (5 ps inside the
  sign-off window) have the clock gate above them and the one buffer that gate drives resized one
  step. Resized cells keep their routed wires, so the arrivals after the change are timed on the
  extracted parasitics.
- The repair rounds' hold repair runs again, and every endpoint that it leaves under the hold margin
  of 8 ps gets a hold cell (HB1xp67) in front of its data pin, up to three passes, where the pin
  has at least 40 ps of setup slack.

Changed nets are routed again as in a repair round, and the final stage reads the stage's database.

Trials on the base outline
--------------------------

Every register below the fill port's gate copy ``_65721__copy3`` (an ICGx1) was late: 41 to 46 ps
after the mean at SS in sign-off's reading, and the clock-leaf stage of the final outline had no
earlier leaf of the same gate within 45 um of ``fill_data_row[58]_reg`` (record "Thirteenth
pass"). The first two versions of the stage gave late port registers clock leaves of their own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Version, base outline, final stage's report
     - Setup at SS
     - Hold at FF
   * - E55, no stage
     - +10.1 ps
     - +7.9 ps
   * - E61: a copy of the leaf buffer beside each of 4 late registers
     - -13.3 ps, 20 endpoints
     - -0.7 ps, 2 endpoints
   * - E62: a BUFx4 beside the driver above the leaf, for each of 9 late registers
     - -8.6 ps, 6 endpoints
     - +8.1 ps

The copies loaded the net of ``clkbuf_0__36753__copy3`` with their inputs and the wires to them,
which put every register of the gate about 10 ps later. The worst setup path starts at
``fill_slot_entry[5]_reg``, a register of that gate, and ends in the miss port registers. The small
buffers kept that net light but drove the long wires themselves, which put
``fill_slot_entry[5]_reg`` 15 ps later. The second version also chose 9 registers where the first
chose 4, because each move dropped the extracted parasitics of the nets that it changed and the
registers judged after it read later.

Before a third routed trial, the arrivals of eight registers of the gate were compared on the
placement estimate before and after each change (in one session each, outside the flow), and the
change was added to the arrivals on extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change, estimated
     - Arrival at the gate's registers
   * - A BUFx4 beside ``fill_data_row[58]_reg`` alone, from the net above its leaf
     - -7.1 ps at that register, +7.0 to +11.0 ps at the others
   * - ``clkbuf_0__36753__copy3`` to BUFx16f
     - +3.9 ps at every register
   * - ``clkbuf_0__36753__copy3`` taken out
     - +53 ps at every register
   * - ``_65721__copy3`` to ICGx2
     - -4.7 ps at every register
   * - ``_65721__copy3`` to ICGx2 and ``clkbuf_0__36753__copy3`` to BUFx16f
     - -6.9 ps at every register

The stage resizes the gate and its buffer. On E55's extracted parasitics it moved the 11 late
registers by 7.9 ps, ``fill_data_row[58]_reg`` from +55.6 to +47.7 ps on the stage's reading, which
reads about 7% above sign-off's figures (525.6 ps against sign-off's 489.4 ps at that register on E55).

Results
-------

E63 is the stage on E55 (the 11 late registers of the gate, 2 cells resized, 5 nets routed again)
and E64 the stage on E60 (20 hold cells, 3 of them for the misses and 17 for endpoints under the
margin). The final stage's reports on the extracted layouts:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base, E55
     - Base, E63
     - Final, E60
     - Final, E64
   * - Setup at SS
     - +10.1 ps
     - +10.2 ps
     - +10.3 ps
     - +10.5 ps
   * - Hold at SS, TT and FF
     - +8.1, +11.4, +7.9 ps
     - +8.1, +13.7, +8.1 ps
     - +8.2, +0.8, -6.2 ps
     - +8.6, +12.8, +7.1 ps

Both outlines then passed sign-off with the lock compared, ``signoff run --record`` in the working
checkout with the new views in the working tree:

- S38, base (E63): SIGNOFF PASS, 29 checks. Port registers within 40.5 ps of their mean at SS
  (``fill_data_row[58]_reg``, late side), 36.6 ps at TT and 34.2 ps at FF. Static drop 1.97% and
  1.88%.
- S39, final (E64): SIGNOFF PASS, 30 checks. Port registers within 33.2 ps at SS (``fence_data[1]_reg``,
  early side). Static drop 2.27% and 2.02%.

Every own check passed on both (SLVT 2.7% and 2.5% of cells, idle power 14.4% in both, final
utilization 57.0%), as did the scan shift simulation through every chain, the four-state reset
simulation, the pin comparison of E63 with E64 and the fault inputs of the own checks. The stage was
run twice on E60, under the stage's second version and under the committed one, which differ only in
the port-register step where the final outline has no late register. The two runs gave the same DEF,
Liberty, SDC, LEF and pin table byte for byte.

The read-back of the views (``make read-back``) met every figure with balanced clocks. Hold out of
the block at FF is the thinnest, 32.2 ps in the base outline and 0.7 ps in the final (E51: 21.0 ps).

Not run
-------

No ``make signoff`` of a clean checkout of this commit has run. The databases up to the leakage
stage are those of the thirteenth pass's ``make signoff`` of commit afe3e97, whose stages have the same
inputs as this commit's by their content stamps. The new stage, the final databases, the views and
the checks above ran by ``make`` in the working checkout on that build. The cause of the repair's
refusal to mend the three hold misses was not found. The endpoint of the final outline's 0.7 ps hold
margin in the read-back was not looked up.
