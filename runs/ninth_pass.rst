Ninth pass: the release build from a clean checkout
====================================================

The eighth pass signed off both outlines, but from builds made at two commits: the base by ``make
signoff OUTLINES=base`` at commit b19ad10, and the final outline afterwards by ``make views
OUTLINE=final`` at commit 258bb2e, whose change to the repair rounds' script the base's rounds had not
reached. This pass builds both outlines with one ``make signoff`` from a clean checkout, checks what it
reproduces of E28 and E31, and runs ``signoff run --release`` on both configurations. The base
outline's part finished and passed. The build was stopped in the final outline's first repair round.

The clean build
---------------

``make signoff THREADS=8`` ran on a fresh clone of commit 0b0c013 with an empty build folder. That
commit changed only a comment in the flow's library since 258bb2e, so every stage ran again from
synthesis. The commits after it change documents and the read-back script, none of which is an
input of a stage or of ``make signoff``.

Every base-outline database matched the eighth pass's build of E28, read by checksum: the floorplan,
global placement, placement, bare tree and tree stage databases byte for byte, and the DEF of the
routing stage, of each repair round and of the final database byte for byte. The final netlist is
identical, the SPEF differs only in its date line, and the GDS only in the dates of its library and
structure records. The ten committed base views equal the new ones byte for byte. A CI run at 4 threads
shared the machine during the first 23 minutes.

.. list-table::
   :header-rows: 1

   * - Step of the base outline
     - Time
     - Peak memory
   * - synthesis to the tree stage
     - 27 min
     - 3.4 GB
   * - routing
     - 64 min
     - 31.1 GB
   * - three repair rounds
     - 99 min
     - 32.3 GB
   * - final database, GDS and views
     - 10 min
     - 3.6 GB
   * - signoff run (S17)
     - 22 min
     -
   * - own checks and both simulations
     - 7 min
     -

Final outline
-------------

The same command went on to the final outline from E34 at 8 threads. Its floorplan and global
placement databases equal those of the eighth pass byte for byte. The placement stage did not: its
legalization moved the same cells by the same amounts, and the detailed placer's mirroring step then
flipped two flops differently from P26, on an identical input database and at the same thread count:

.. code-block:: text

   [INFO DPL-0020] Mirrored 13388 instances
   [INFO DPL-0022] HPWL after           459245.7 u     (P26: 459246.0 u)

   sequencer_write_row\[73\]_reg   ( 72630 125010 ) FS    (P26: S)
   sequencer_write_row\[74\]_reg   ( 72306 126360 ) FN    (P26: N)

Every later stage of the final outline therefore starts from a slightly different placement, and
will not repeat E31 exactly. The cause inside the mirroring step was not read in the tool's source.
OpenROAD's change history holds a fix of June 2026 titled "dpl: make optimize_mirroring deterministic"; whether
the installed version (26Q2) contains it was not checked. The base outline's
placement, from the same script, repeated exactly in this pass and in the eighth.

The tree stage and the routing stage still wrote the same summaries as C18 and R15 to the last
digit (setup -35.2 ps at SS and hold -36.2 ps at FF in the routing stage's summary, no router
violation). The routed DEF differs from R15's in 36 wire segments, and the tree stage's
DEF only in the two flops' orientations. In the first repair round the router stopped on a pin without an access point, as in
E29, and the round took the path of commit 258bb2e:

.. code-block:: text

   [WARNING FLW-0081] routing stopped at u_pending.u_table.entry_match_key\[704\]_reg, 427 nets around it cleared

The build was stopped while that round routed again, so the final outline's repair rounds, its final database and views, its signoff run inside
``make signoff``, its own checks, the pin comparison and ``signoff run --release`` on
``signoff/mtt_final.toml`` have not run on this build.

Sign-off of the base outline
----------------------------

S17 is the signoff run inside ``make signoff``, in the clone, which has no lock to compare. S18 is
``signoff run --release`` in the working checkout on the same build, with the lock compared. A
release run cannot record (``--release --record`` stops with SIGNOFF ERROR), so S18 compared the
figures with those recorded from E28 (S14), which E34 repeats to the last digit: setup +7.9 ps at
SS, hold +9.6, +14.9 and +8.1 ps at SS, TT and FF, port register skew 45.5 ps, clock slew 49.9 ps at
TT, IR drop 2.04% and 1.88%, no DRC violation, 50,541 cells.

.. code-block:: text

   S17  SIGNOFF PASS mtt: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   S18  SIGNOFF PASS mtt: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

The own checks of ``make signoff`` on E34 gave the figures of E28: SLVT 6.4%, utilization 51.1%
(reported only), idle power 14.1% (2.2756 of 16.0878 mW), clock branches within 18.9 ps at SS,
macro input hold 49.9 ps at FF, macro input and output setup 23.7 and 543.5 ps at SS, the scan shift
through all 16 chains and the four-state reset simulation.

Read-back of the views
----------------------

The read-back script loaded each output of the block with the wrapper register's pin alone, about
0.6 fF, where the specification's ports load 5 fF. The lighter load makes the block's output arcs
faster, so hold out of the block read short. It now puts 5 fF on every output, the register's pin
included, and names each failing endpoint. Both modes of both outlines were read back on E28's and
E31's views (equal to the rebuilt ones):

.. list-table::
   :header-rows: 1

   * - Hold out of the block at FF, balanced clocks
     - 0.6 fF (eighth pass)
     - 5 fF
   * - base (E28)
     - +4.3 ps
     - +27.5 ps
   * - final (E31)
     - -20.8 ps, 2 outputs
     - -3.8 ps at ``apb_rdata[26]``

The miss that is left is on ``apb_clk``, whose hold uncertainty is 300 ps. With balanced clocks the
model's reference is its earliest clock-tree path, 66.9 ps at FF, where sign-off counts the budgets
from the mean arrival at the registers, 76.6 ps at the reference register. S16 meets hold at that
output. The ``shift`` models give the same hold figures as the ``func`` models and meet setup
by more than 3 ns. The GDS part of ``make read-back`` was not run again.

Protection records' paths
-------------------------

``make report-paths`` had measured the protection records' paths only on E20. On E28 and E31 (the
same databases), extracted at SS:

.. code-block:: text

   group                                  pins   E28 worst ps   E31 worst ps
   protection record registers              90          102.3           39.6
   clock gates of the protection records    12           40.0           58.3
   L0 plan registers and lookup_ready        8          212.1          225.1

What stays open
---------------

- The repair rounds still put hold cells where the resizer chooses (E26, E23); nothing bounds it.
- A clock gate that the repair swaps to SLVT is listed by the clock-tree check but not prevented (row
  C16). On E28 it lists ``_64336_``, whose 31 registers lie 25.2 ps early of the mean at SS.
- In idle, 25 delay chains behind ungated tap buffers still clock (row C13).
- Review rows H1 and K1: a region fill that starts with a way free can still take a way that becomes
  protected before its choice, which loses walks but gives no wrong result.
- The final outline's output hold read back with balanced clocks misses by 3.8 ps at FF at
  ``apb_rdata[26]``, as above.
- Release 1.0: the final outline's part of the release build, ``signoff run --release`` on the final
  outline and the pin comparison of the two rebuilt layouts have not finished. Running the same
  command again in the same clone rebuilds only the stages that are missing.
- The final outline's placement is not exactly repeatable (the mirroring step above).
