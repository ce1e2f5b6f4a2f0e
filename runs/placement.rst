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
