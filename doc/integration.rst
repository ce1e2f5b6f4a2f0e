mtt integration notes
=====================

``mtt`` is delivered as one hard block in two outlines of the same netlist. The base outline is used
until the host queue manager to the north is signed off with the shared floorplan, and the final
outline after that. The ports, word layouts, registers and ordering rules are specified in the
document mtt interface, and the design in the document mtt specification.

Clocks and resets
-----------------

The block takes the core clock ``clk`` (1.0 GHz) at the centre of its south edge and the register-bank
clock ``apb_clk`` (100 MHz, asynchronous to ``clk``) at its south-west corner. Port budgets are
counted from the mean clock arrival at the port registers, and the block's own insertion delay is part
of its timing models.

``rst_n`` and ``apb_rst_n`` are asynchronous, active low and independent. Each is synchronized inside
the block, and each clock must run while its reset is asserted. Their minimum lengths and the
behaviour of each reset alone are given in the document mtt interface, section Resets. The table
walker must be reset with ``rst_n``. In functional operation ``scan_en`` and ``test_mode`` are tied to
0. In scan shift both are 1, both clocks run at 200 MHz and the 16 chains use ``scan_in`` and
``scan_out``. The chain on ``apb_clk`` and the order of every chain are given by the stitched netlist.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Pins
     - Interfaces and placement
   * - West
     - 130
     - Lookup request, facing the region cache in the middle of the edge
   * - East
     - 130
     - Response, low on the edge beside the response queue
   * - South
     - 347
     - Miss and fill under the pending table, the register bank and ``apb_clk`` at the west corner,
       ``clk`` and ``rst_n`` at the centre, the test ports
   * - North
     - 324
     - Host command and fence completion

West, east and south pins keep their exact locations in both outlines, and west and east pins lie in
the lower 90% of the base height. North pins keep their order and x positions and move down with the
edge by 10% of the base height. Pin shapes and layers are in the LEF abstract of each outline.

The block uses every layer from M1 to M9. Signals route on M1 to M7, and M8 and M9 carry the power
mesh. Supply connects at bump sites on M9. The static drop limit of 3% per rail is measured from those
sites, so the chip's grid above them needs its own share of the drop.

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

The Makefile builds the hand-off views from the routed database of each outline.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - The full layout of the block
   * - Netlist
     - The Verilog netlist after scan stitching and the last ECO
   * - LEF
     - The abstract with the outline, pin placement, obstructions and supply pins
   * - Liberty
     - The timing model of the block at the slow and the fast corner
   * - SPEF
     - The parasitics extracted from the routed layout
   * - SDC
     - The block's constraints for the modes ``func`` and ``shift``

The north-edge pin move record lists every north pin with its name, layer, x position and its y
position in the base and in the final outline. Every x position is the same in both, and every y
position differs by the height removed from the north edge. West, east and south pins are not in the
record, because they are compared between the two LEF abstracts and must be identical.

The outlines are first estimated at 227 x 175 um (base) and 227 x 157.5 um (final), and both are fixed
from the measured area at RTL freeze. The SRAM macros are abstract models characterized at one typical
condition, so every macro timing and power figure, and the block's figures that depend on them, are
estimates.
