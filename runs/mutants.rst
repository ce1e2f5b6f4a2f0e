Mutants
=======

M1 (commit 8d928a3) caught 22 of 30 mutants in the general draw, below the bar of 26, and passed the
control draw. The survivors that change what the ports show were a stuck bit of the fence's command
id, a stuck address bit at the second region macro, a stuck payload bit (length bit 17) of a replayed
lookup, and changes to the victim-way choice, the dead-list entry selection and the background
scan's position.

The bench now gives every command a random 48-bit id, looks up 512 keys spread over all region sets
and both ways with random regions, lengths and offsets (the first lookup of each key is replayed after
its misses and checked in full), and counts misses exactly around a background pass that must leave
the dead ways to the next fills.

M2 (commit 586c665) caught 26 of 30 in the general draw and 18 of 20 in the control draw. The
survivors have no effect at the ports.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Why no port shows it
   * - Response-queue, pending-table and pipe clock enables stuck at 1
     - The registers behind each gate load on their own conditions, so only power changes.
   * - Blocking scan treats way 6 as valid
     - It reclaims invalid lines, and an invalid way and a reclaimed way are equally free for a fill.
   * - Sequencer write-slot case item never matches
     - The default branch returns the state to idle in the same cycle, and the write enable is reloaded
       at the next write grant before it is used.
   * - Parity counter counts without a response
     - A PARITY status needs a data row that fails parity, which the block never writes.

While writing the exact miss counts, the bench showed that two entries which miss on one unchanged
page set take the same victim way, so the later fill evicts the earlier line. Translations stay
correct. The interface document now states this rule, and the weakness is listed in the README.
