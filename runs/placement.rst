Placement
=========

P1 was the first placement of the full RTL in the base outline (227 x 175 um core). It reached zero
global-routing overflow and a worst setup slack of -104.2 ps at SS, led by ``cmd_ready``, whose
reset gate sits at the reset synchronizer in the south-west corner while the pin is on the north edge.

P2 and P3 placed the RTL that passes the bench, in the base and final outlines (``make all`` at 4
threads). Both routed globally with zero overflow (usage 14.3% and 16.1%) and missed the plan's
placement target of a worst slack within 50 ps of zero.

.. code-block:: text

   outline                          base
   worst setup slack (ss)           -70.5 ps
   total negative slack             -1350.1 ps
   failing setup endpoints          75
   utilization                      49.4%
   global routing usage             14.26%, overflow 0

   u_control.u_sequencer.decided_dead_reg/D (SDFHx1_ASAP7_75t_R)  948.17 1018.65  -70.48 (VIOLATED)
   u_control.u_sequencer.decided_write_reg/D (SDFHx1_ASAP7_75t_R)  948.55 1015.11  -66.56 (VIOLATED)
   scan_request_reg/D (SDFHx1_ASAP7_75t_R)  921.07  987.50  -66.43 (VIOLATED)
   hold_lookups_reg/D (SDFHx1_ASAP7_75t_R)  926.30  978.44  -52.14 (VIOLATED)
   u_pipe.u_accept.reserved[3]_reg/D (SDFHx1_ASAP7_75t_R)  928.50  973.28  -44.78 (VIOLATED)
   resp_valid (output)                   570.00  609.30  -39.30 (VIOLATED)
   u_pending.u_table.free_index[3]_reg/D (SDFHx1_ASAP7_75t_R)  928.71  949.04  -20.32 (VIOLATED)
   cmd_ready (output)                    420.00  436.80  -16.80 (VIOLATED)

The paths read as follows.

* The worst path runs from ``broadcast_set`` through the pending table's stale query (a 32-bit key
  compare in each of 48 entries and a 48-to-1 select) into the sequencer's write decision, about 20
  levels. The sequencer's flops were placed in the channel of page pair 1 rather than in the north
  band.
* ``scan_request`` and ``hold_lookups`` depend on the generation-255 compare of the region rows read
  in the same cycle.
* ``resp_valid`` and ``cmd_ready`` pass through the reset gate, whose synchronized reset comes from
  the south-west corner.
* The pending-table loop (``free_index``, ``entry_taken``, ``entry_stale``) is spread over the south
  band instead of being placed as one compact block, and its decode also drives leaf clock-gate
  enables, which need about 58 ps of setup against 21 to 42 ps for a flop.

Congestion is not the cause: M2 is at 21% and M3 at 24% of their capacity. Placement does not yet run
``repair_timing``.

The fixes planned for the next run are a registered stale decision in the sequencer, the wrap compare
moved one cycle earlier, a copy of the reset gate's flop next to each port group, a placement region
for the pending table near the miss and fill pins, timing repair after placement, and LVT for the
pending-table compare. Whether ``PENDING_DEPTH`` stays at 48 depends on that loop: the placed count of
51,241 cells includes about 10,200 tie cells on scan inputs, which stitching removes, so the design
without them is near 41,000 cells, and 64 entries would add about 5,600.

P5 took the first of these fixes. The sequencer's stale query now reads the registered stale bits of
the entries, which is safe because the sequencer is the only source of broadcasts and its own last
broadcast has reached the entries before its next operation reads them. The worst path moved to the
pending unit's miss queue and the table's entry state, and the worst slack came within the target.

.. code-block:: text

   worst setup slack (ss)           -49.6 ps
   total negative slack             -2053.5 ps
   failing setup endpoints          159
   utilization                      49.2%

   u_pending.queue_head[3]_reg/D (SDFHx1_ASAP7_75t_R)  947.01  996.64  -49.63 (VIOLATED)
   u_pending.u_table.link_row_a[5]_reg/D (SDFHx1_ASAP7_75t_R)  928.85  969.26  -40.41 (VIOLATED)
   _61975_/ENA (ICGx1_ASAP7_75t_R)       917.20  954.68  -37.48 (VIOLATED)
   u_pending.u_table.entry_valid[35]_reg/D (SDFHx1_ASAP7_75t_R)  928.02  952.27  -24.25 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P5
   * - Worst setup slack (ps)
     - -70.5
     - -49.6
   * - Total negative slack (ps)
     - -1,350
     - -2,054
   * - Failing endpoints
     - 75
     - 159
   * - Cells
     - 51,241
     - 50,575

The margin is 0.4 ps, and the total negative slack grew, so the pending-table loop and the miss queue
are the next work.

P6 and P7 placed the next commit, whose only logic change removes a wrapped slot's pairs from the dead
list. That small change moved the placement enough to bring back a worse path, the response
reservation counter in L0 (base -80.4 ps, final -75.8 ps). The counter added the ``resp_ready`` and
``lookup_valid`` pins, whose budgets leave 600 and 550 ps, and the stage-6 release in one cycle.

.. code-block:: text

   u_pipe.u_accept.reserved[3]_reg/D (SDFHx1_ASAP7_75t_R)  929.70 1010.11  -80.41 (VIOLATED)
   u_pipe.u_accept.reserved[2]_reg/D (SDFHx1_ASAP7_75t_R)  929.62 1000.29  -70.66 (VIOLATED)
   fill_ready (output)                   470.00  490.11  -20.11 (VIOLATED)
   resp_data[14]_reg/D (SDFHx1_ASAP7_75t_R)  928.30  945.84  -17.53 (VIOLATED)

The spread between P5 and P6 shows that the placement moves the worst slack by about 30 ps for a
small netlist change, so a single run at the target is not closure. The returns into the counter are
now registered (commit 38f096f), which holds a reservation one cycle longer and leaves 11 of the 12
covering a hit from its plan to its transfer; the bench still measures 100% throughput.

P8 and P9 placed commit 38f096f. The reservation counter left the list, and the pending table leads
in both outlines.

.. code-block:: text

   base  worst setup slack (ss) -63.2 ps, total negative slack -3028.8 ps, 68 failing endpoints
   u_pending.u_table.entry_taken[9]_reg/D (SDFHx1_ASAP7_75t_R)  928.54  991.79  -63.25 (VIOLATED)
   final worst setup slack (ss) -77.9 ps, total negative slack -4827.3 ps, 145 failing endpoints
   u_pending.queue_head[3]_reg/D (SDFHx1_ASAP7_75t_R)  946.62 1024.57  -77.95 (VIOLATED)
   u_pending.u_table.entry_stale[7]_reg/D (SDFHx1_ASAP7_75t_R)  947.60 1016.37  -68.77 (VIOLATED)

The next run should take the remaining fixes together: a placement region for the pending table next
to the miss and fill pins, the miss-queue head and the fill-taken decode out of the stage-6 cycle,
LVT for the table's compare, a local copy of the reset gate at each port group, the wrap compare one
cycle earlier, and timing repair after placement.
