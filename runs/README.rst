mtt runs
========

Each row is one run that decided something. Slack is the worst setup slack at the SS corner in
``func`` with ideal clocks, 5% derates and 30 ps of uncertainty, as the placement stage reports it.
Hold, routing and DRC figures appear once the clock tree and routing stages exist. Area is the core
area of the outline. Cells exclude taps and macros. A dash marks a figure that the run did not make.

.. list-table::
   :header-rows: 1
   :widths: 8 18 11 9 9 7 8 6 9 9 6

   * - Run
     - What
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - P1
     - First placement on the full RTL, base
     - placement
     - -104.2
     - -4,236
     - not run
     - 0
     - not run
     - 39,725
     - n/a
     - placement
   * - P2
     - Placement on the RTL that passes the bench, base
     - placement
     - -70.5
     - -1,350
     - not run
     - 0
     - not run
     - 39,725
     - 51,241
     - placement
   * - P3
     - The same RTL, final outline
     - placement
     - -77.6
     - -3,054
     - not run
     - 0
     - not run
     - 35,753
     - 51,064
     - placement
   * - P4
     - CI run from a clean clone, base
     - placement
     - -70.5
     - -1,350
     - not run
     - 0
     - not run
     - 39,725
     - 51,241
     - placement
   * - P5
     - Registered stale check in the sequencer, base
     - placement
     - -49.6
     - -2,054
     - not run
     - 0
     - not run
     - 39,725
     - 50,575
     - placement
   * - P6
     - Dead pairs removed at a wrap, CI run from a clean clone, base
     - placement
     - -80.4
     - -874
     - not run
     - 0
     - not run
     - 39,725
     - 50,911
     - placement
   * - P7
     - The same RTL, final outline
     - placement
     - -75.8
     - -4,044
     - not run
     - 0
     - not run
     - 35,753
     - 50,696
     - placement
   * - P8
     - Registered reservation returns, CI run from a clean clone, base
     - placement
     - -63.2
     - -3,029
     - not run
     - 0
     - not run
     - 39,725
     - 50,919
     - placement
   * - P9
     - The same RTL, final outline
     - placement
     - -77.9
     - -4,827
     - not run
     - 0
     - not run
     - 35,753
     - 50,883
     - placement
   * - S1
     - Synthesis of the RTL of P2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - 37,851
     - placement
   * - B1
     - First bench on the integrated RTL
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - bench
   * - B2
     - Bench after the RTL fixes
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - bench
   * - M1
     - First mutant draw
     - mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants
   * - M2
     - Mutant draw after the bench additions
     - mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants

P1 used the RTL before the pending table lost its redundant link term and before the bench fixes.
P2, P3 and S1 used the RTL of commit e637208 (its rtl/ is unchanged up to commit 586c665), run by
``make all`` at 4 threads. P4 is ``.ci/run`` on a fresh clone of commit b9a14eb at 8 threads, with an
empty build folder. It repeated P2's figures exactly and took 23 minutes: synthesis 94 s, floorplan
36 s, placement 627 s, then the function checks, the early sign-off run and the floorplan check,
which all passed (mutants open at that commit). P5 placed the RTL of commit 3f1d4e3 at 8 threads. P6 is
``.ci/run`` on a clean clone of commit 711fc8c (all five steps passed, mutants included), and P7 the
final outline of the same commit at 6 threads. P8 and P9 are the same pair for commit 38f096f, whose
CI run passed all five steps. Its synthesis gave 37,781 cells (16.3% SLVT) and 10,138 flops.
The bench runs B1 and B2 are described in the record "Bench", and the
mutant draws in the record "Mutants".
