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
   * - S1
     - Synthesis of the same RTL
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
which all passed (mutants open at that commit). The bench runs B1 and B2 are described in the record "Bench", and the
mutant draws in the record "Mutants".
