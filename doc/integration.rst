mtt integration notes
=====================

``mtt`` is delivered as one hard block in two outlines of the same netlist. The base outline is used
until the host queue manager to the north is signed off with the shared floorplan, and the final
outline after that. The final outline is laid out from the base outline's final netlist, with the same
registers and the same scan chains, in a die that is 10% shorter. The ports, word layouts, registers
and ordering rules are specified in the document mtt interface, and the design in the document mtt
specification.

Figures below that come from a layout name their run in the table of runs. Run E63 is the base
outline's final database and the source of the committed base views. Run E64 is the final
outline's, laid out from the base database ahead of its leakage stage, and the source of the
committed final views. Both are of the present RTL. The driving-cell
figure of the models was measured on E1 of the second pass and has not been measured again.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 16 20 24

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Uncertainty (hold, setup)
     - Relation
   * - Core
     - ``clk``
     - 1.0 GHz
     - 200 MHz
     - 8 ps, 30 ps
     - asynchronous to ``apb_clk``
   * - Register bank
     - ``apb_clk``
     - 100 MHz, at least 60 MHz
     - 200 MHz
     - 300 ps, 300 ps
     - asynchronous to ``clk``

``clk`` enters at x 115.6 um on the south edge and ``apb_clk`` at x 6.3 um, near the south-west
corner. Both trees are inside the block. Their insertion delay is part of the timing models, as the
clock tree path of each clock pin, so a top-level tree is balanced against it.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Outline
     - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``apb_clk`` earliest
     - ``apb_clk`` latest
   * - Base (E63)
     - SS
     - 254 ps
     - 481 ps
     - 125 ps
     - 150 ps
   * - Base (E63)
     - FF
     - 166 ps
     - 296 ps
     - 68 ps
     - 80 ps
   * - Final (E64)
     - SS
     - 267 ps
     - 516 ps
     - 123 ps
     - 150 ps
   * - Final (E64)
     - FF
     - 177 ps
     - 331 ps
     - 67 ps
     - 80 ps

The earliest arrivals are the macro clock pins, which are clocked ahead of the registers that launch
into them. Both figures are rising edges, taken from the ``func`` models.

Resets
------

``rst_n`` and ``apb_rst_n`` are asynchronous at their pins, active low and independent. Each is
synchronized inside the block, and each clock must run while its reset is asserted. The tester holds
both resets high during shift.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - After release
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The clear sweep writes every region and page row. ``lookup_ready``, ``cmd_ready`` and
       ``fill_ready`` rise no later than 264 ``clk`` cycles after ``rst_n`` rises.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - The next access is served normally.

The table walker must be reset with ``rst_n``, so that no fill of a request from before the reset
arrives. After a core reset the register bank ignores requests for 48 ``clk`` cycles, which is long
enough only with an ``apb_clk`` of at least 60 MHz (see Known weaknesses). The behaviour of each reset
alone and of both together is given in the document mtt interface, section Resets.

Port budgets
------------

The budget of an interface is its external input and output delay, for both directions alike. It is
counted from the mean clock arrival at the block's port registers, with a hold delay of 0. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and outputs load 5 fF. In ``shift`` every port has 40% of the 5 ns
period on its own clock.

.. list-table::
   :header-rows: 1
   :widths: 22 10 38 10 10 10

   * - Interface
     - Edge
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - Lookup request
     - west
     - ``lookup_valid``, ``lookup_ready``, ``lookup_data``
     - ``clk``
     - 450 ps
     - 2,000 ps
   * - Response
     - east
     - ``resp_valid``, ``resp_ready``, ``resp_data``
     - ``clk``
     - 400 ps
     - 2,000 ps
   * - Miss and fill
     - south
     - ``miss_*``, ``fill_*``
     - ``clk``
     - 500 ps
     - 2,000 ps
   * - Register bank
     - south
     - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``, ``apb_rdata``,
       ``apb_ready``, ``apb_slverr``
     - ``apb_clk``
     - 4,000 ps
     - 2,000 ps
   * - Host command and fence
     - north
     - ``cmd_*``, ``fence_*``
     - ``clk``
     - 550 ps
     - 2,000 ps
   * - Test, core chains
     - south
     - ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 500 ps
     - 2,000 ps
   * - Test, register-bank chain
     - south
     - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_clk``
     - 500 ps
     - 2,000 ps

``rst_n`` and ``apb_rst_n`` are bounded to one ``clk`` period from the pin to their synchronizers and
have no removal check. The constraints of each mode are handed over as written by the flow (see
Hand-off).

Pins
----

Every pin is 0.2 um long. West and east pins are on M4, south and north pins on M5. The positions are
centres in um from the die's lower-left corner, and each group's pins are evenly spaced from its first
bit to its last.

.. list-table::
   :header-rows: 1
   :widths: 10 38 10 42

   * - Edge
     - Group
     - Pins
     - Along the edge
   * - West
     - ``lookup_valid``, ``lookup_ready``, ``lookup_data[0]`` to ``[127]``
     - 130
     - y 53.916 to 134.412, pitch 0.624
   * - South
     - ``apb_clk``, ``apb_rst_n``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``,
       ``apb_wdata``, ``apb_rdata``, ``apb_ready``, ``apb_slverr``, ``rst_n``
     - 84
     - x 6.252 to 46.092, pitch 0.48
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34
     - x 48.252 to 64.092, pitch 0.48
   * - South
     - ``miss_valid``, ``miss_ready``, ``miss_data``
     - 98
     - x 67.212 to 109.116, pitch 0.432
   * - South
     - ``clk``
     - 1
     - x 115.644
   * - South
     - ``fill_valid``, ``fill_ready``, ``fill_data``
     - 130
     - x 121.308 to 177.036, pitch 0.432
   * - East
     - ``resp_valid``, ``resp_ready``, ``resp_data``
     - 130
     - y 7.596 to 44.748, pitch 0.288
   * - North
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - 258
     - x 18.156 to 166.188, pitch 0.576
   * - North
     - ``fence_valid``, ``fence_ready``, ``fence_data``
     - 66
     - x 174.828 to 218.508, pitch 0.672

Within a group the pins run in the order listed, buses from bit 0 upward. The two outlines differ only
in their height and in the y of the north pins.

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Outline
     - Die
     - North pin centres
     - Run
   * - Base
     - 231.336 x 183.060 um
     - y 182.960
     - E63
   * - Final
     - 231.336 x 164.700 um
     - y 164.600
     - E64

West, east and south pins keep their exact places, and west and east pins lie below the final outline's
north edge. North pins keep their order and x positions and move down with the edge by the 10% strip
rounded to whole rows: 17.55 um between E10 and E14, and 18.36 um between the present outlines (662 and
594 rows). The north-pin record lists every north pin with its name, layer,
x, its y in both outlines and the move, from west to east. It is generated from the two routed layouts
after the pin comparison has passed. The pin placement of each outline is handed over as a table of
every pin's edge, layer, centre and size.

Supply
------

The block has one supply net, ``VDD`` (0.63 V at the slow corner), and one ground net, ``VSS``. Signals
route on M1 to M7, and M8 and M9 carry the power mesh. Supply enters at bump sites on M9, a
checkerboard of 10 ``VDD`` and 10 ``VSS`` pads of 16 um at a pitch of 43.2 um, at the same places in
both outlines. The payload regfiles lie midway between the ``VDD`` pad at (18.5, 11.8) and the ``VSS``
pad at (18.5, 55.0).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Pad row centre
     - ``VDD`` pad centres (x)
     - ``VSS`` pad centres (x)
   * - y 11.8
     - 18.5, 104.9, 191.3
     - 61.7, 148.1
   * - y 55.0
     - 61.7, 148.1
     - 18.5, 104.9, 191.3
   * - y 98.2
     - 18.5, 104.9, 191.3
     - 61.7, 148.1
   * - y 141.4
     - 61.7, 148.1
     - 18.5, 104.9, 191.3

The block takes the whole static drop limit of the specification, 3% of 0.63 V or 18.9 mV per rail at
the slow corner, measured from these bump sites with the macro power figures of the specification.
The drop of the chip's grid and package above the bump sites adds to it, so the chip's budget must set
this share aside for ``mtt`` and give the levels above it their own. With the current grid, sign-off's
drop check read 1.97% on ``VDD`` and 1.88% on ``VSS`` in the base outline (sign-off run S38 on E63),
and 2.27% on ``VDD`` and 2.02% on ``VSS`` in the final outline (sign-off run S39 on E64).

Scan and test mode
------------------

Every flop except the four reset synchronizer flops is a scan flop, 10,587 in all, in 16 chains. Chains
0 to 14 hold the ``clk`` flops, 701 or 702 each, and chain 15 holds the 59 flops of the ``apb_clk``
domain (runs E63 and E64). Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Each scan flop has only an
inverted output, so a chain inverts once per flop, and the chain list of the hand-off views gives
each chain's flops in shift order. The final outline keeps the base outline's chains and order, so that patterns made for one
outline hold for the other.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Use
     - ``scan_en``
     - ``test_mode``
     - Effect
   * - Functional
     - 0
     - 0
     - Every flop takes its functional input, and the clock gates follow their enables.
   * - Shift
     - 1
     - 1
     - Every flop takes its scan input, and every clock gate is open. Both clocks run at 200 MHz.
   * - Capture
     - 0
     - 1
     - Every flop takes its functional input, and every clock gate is open.

``scan_en`` and ``test_mode`` must be 0 in functional operation. Neither is timed for a change close to a
clock edge, so the tester sets both several shift cycles ahead of the next shift or capture edge.

Walker and DMA engine
---------------------

The rules that the neighbours must follow are listed in the document mtt interface, section
Integration requirements. In short, the walker is reset with ``rst_n`` and answers every miss with
exactly one fill. The host updates the walker's registrations and mappings before it sends the command
that changes them. The DMA engine issues the remainder of a write that crosses a page boundary as a
new lookup, and it keeps its outstanding tags distinct if it matches responses by tag. The block's
``fill_ready`` never waits for ``miss_ready``, so a walker that takes one miss at a time is allowed.

Register bank
-------------

A register access is carried from ``apb_clk`` to the core domain and back through two-flop
synchronizers, so it takes about five ``apb_clk`` cycles (about 50 ns) from its setup phase to
``apb_ready``. Its length varies by a cycle with the phase between the clocks. A second access
directly behind the first can wait a further cycle or two while the handshake returns to idle. The
bound that the block guarantees is given in the document mtt interface, section Handshakes. While the
core is in reset, accesses complete with ``apb_slverr``, and STATUS.ready shows when the core can take
traffic.

Hand-off
--------

``make views OUTLINE=base`` and ``make views OUTLINE=final`` build the views of each outline from its
routed database into ``build/mtt/OUTLINE/views``. The small views are committed in ``views/base`` and
``views/final`` by ``make committed-views``, and sign-off holds each committed view to the one just
built.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - View
     - Contents
     - Committed
   * - ``mtt.gds``
     - The full layout. The SRAM cells are empty, since the kit has no layout for them.
     - no
   * - ``mtt.v``
     - The netlist after scan stitching and the last repair, without fillers and taps
     - no
   * - ``mtt.spef``
     - Parasitics extracted from the routed layout
     - no
   * - ``mtt_scan_chains.json``
     - Every chain's ports, clock and flops in shift order
     - no
   * - ``mtt.lef``
     - The abstract: outline, pins, obstructions and supply pins
     - yes
   * - ``mtt_MODE_CORNER.lib``
     - Timing models for ``func`` and ``shift`` at SS, TT and FF
     - yes
   * - ``mtt_MODE.sdc``
     - The constraints of ``func`` and ``shift`` as signed off, for timing the netlist
     - yes
   * - ``mtt_pins.csv``
     - Every pin's edge, layer, centre and size
     - yes
   * - ``mtt_north_pin_record.csv``
     - The north pins' moves, in the final outline's views
     - yes

Each timing model is written in a session that loads one corner, because with several corners loaded
every model takes the slow corner's delays. The clock pins are modelled without the driving cell of
the constraints, which would otherwise add its delay to every arc of the model (88 ps at SS and 32 ps at
FF on the clock-to-output arcs of run E1). The two modes need separate models, since their periods,
port budgets and case analysis differ. OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so the ``shift`` model is written with the scan enable held at each scan flop's
own pin and the gates' test enable left free. Written with ``test_mode`` held, it had setup arcs on
10 inputs instead of 468.

The models and the abstract were read back as the top level reads them (``make read-back``). In a
fresh session the abstract and the three models of a mode were loaded, the block was placed in a die
of its own with a register on every pin, each output was loaded with the specification's 5 fF (the
register's pin included), and each corner was timed. The GDS was read with KLayout and its top cell
held to the abstract's outline. The block's own flat timing, of the netlist with its parasitics, is
that of sign-off runs S38 (base, E63) and S39 (final, E64).

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - ``func`` models, worst slack (ps)
     - Base SS
     - Base TT
     - Base FF
     - Final SS
     - Final TT
     - Final FF
   * - Setup into the block, balanced clocks
     - 556.6
     - 641.2
     - 665.9
     - 534.8
     - 603.1
     - 635.5
   * - Setup out of the block, balanced clocks
     - 479.3
     - 739.7
     - 874.4
     - 626.6
     - 843.8
     - 953.7
   * - Hold into the block, balanced clocks
     - 224.3
     - 267.8
     - 150.2
     - 231.0
     - 276.1
     - 158.1
   * - Hold out of the block, balanced clocks
     - 287.4
     - 140.8
     - 32.2
     - 278.6
     - 136.0
     - 0.7
   * - Hold into the block, registers at the clock root
     - -257.1
     - -204.8
     - -174.5
     - -284.6
     - -230.2
     - -200.2

With balanced clocks the models leave out the block's insertion delay, as a top tree balanced to it
does. With the wrapper's registers at the clock root instead, hold into the block misses by about the
block's insertion delay (section Clocks), which a top tree must supply. The ``shift`` models give the
same hold figures and meet setup by more than 3 ns in both outlines.

The thinnest margin is hold out of the block at FF with balanced clocks: 32.2 ps in the base
outline (E63) and 0.7 ps in the final (E64). The block's own sign-off counts its budgets from the
clock arrival at a reference register of each clock, while the model's clock reference in a
balanced read-back is its earliest clock-tree path, so the two margins differ. A top whose clock
tree reaches the block's pin later than the capturing registers, or whose flat timing reads the
block's hold a few picoseconds worse, must add delay at the outputs with the least margin.

Known weaknesses
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Weakness
     - Effect at the ports
   * - Victim way of the page cache
     - A fill takes an invalid or reclaimed way first, and otherwise the way of a free-running counter.
       Two misses on one page set that fill while the counter and the set are unchanged take the same
       way, so the later fill evicts the earlier line and that page misses again. Translations stay
       correct and only the hit rate suffers.
   * - Register bank after a core reset
     - The bank ignores requests for 48 ``clk`` cycles after a core reset, so that an access which the
       APB side has already failed is not carried out later. This holds only with an ``apb_clk`` of at
       least 60 MHz.
   * - APB read-data hold with balanced clocks
     - Read back from the models of E63 and E64 with 5 fF on each output, hold out of the block at FF
       is met by 32.2 ps (base) and 0.7 ps (final) when the top's clock trees are balanced to the
       block's earliest insertion.
   * - Region miss sent again after its fill
     - A region fill that arrives while another region fill of its set waits for a way, or while two
       sets wait at once and both ways of its own set are protected, is dropped, and the block sends
       the region miss of that key again. The walker must answer it as a new miss. Under sustained
       lookups of more keys than ways in one set, this adds region walks for those keys: in the bench's
       collide_sustained run, five keys of one set need one to about two region walks per lookup. With
       two sets contended at once, each key of another set walked its region once in the two_sets run.
   * - Fill waits for a protection record
     - A page fill that writes its line waits at the fill port (``fill_ready`` low) while the
       protection records are taken, and a record frees only when the lookups replayed after its
       fill have passed the pipeline. The wait cannot end while ``resp_ready`` is low and the
       response queue is full (349 cycles in the bench's stale-fill run), and commands to the same
       region set and blocking scans lengthen it, without a bound inside the block under a sustained
       command stream to one set.

The SRAM macros are abstract models characterized at one typical condition, so every macro timing and
power figure, and the block's figures that depend on them, are estimates.
