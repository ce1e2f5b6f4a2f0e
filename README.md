# provins-mtt

`mtt` is the receive-side memory translation cache of a storage-target RDMA adapter. It translates
each incoming RDMA write (key, offset, length, tag) into a physical address or a fault at one
translation per cycle of a 1.0 GHz core clock, and applies host reregister and invalidate commands
with a fence that completes once no older lookup can still deliver the old translation. It is one
flat ASAP7 block with 20 SRAM macros: a region cache of 2 ways by 256 sets, a page cache of 8 ways by
256 sets, and a pending table of 48 misses with its payload in two register files. The design is
described in the [mtt specification](doc/specification.rst), its ports and registers in the
[mtt interface](doc/interface.rst) document.

![Routed base and final outlines, 227 x 178.74 and 227 x 160.38 um cores](doc/images/mtt_outlines.png)

The picture shows the routed base outline (run E63, left) and the final outline (run E64, right),
both of the RTL at head (record "Fourteenth pass"), drawn by `make picture` with placement density under the wiring and joined
by `make readme-picture`. The region macros lie on the west, the page cluster of four column pairs
in the centre, the two payload register files in the south-west corner and the pending table in the
south band. The north strip of the base holds no macro. The final outline is 18.36 um shorter, with
the region and page macros raised by 12.96 um and the response queue in the south-east.

**Status: both outlines of the RTL at head are laid out (runs E63 and E64) and pass sign-off with
the lock compared (SIGNOFF PASS in S38 and S39), with every own check, the scan shift and
four-state simulations and the pin comparison. Their views are committed under `views/base` and
`views/final`. No `make signoff` of a clean checkout of this commit has run yet, so release 1.0 is
not declared.**

## Targets and results

Figures come from the sign-off runs S38 (base, E63) and S39 (final, E64), `signoff run --record`
in the working checkout at commit dc1f73e with the new views in the working tree, lock compared, and
from the own checks run on the same build (record "Fourteenth pass"). Placement figures are those of
P31 and P32.

| Target | Limit | Base outline (E63, S38) | Final outline (E64, S39) |
|---|---|---|---|
| Hit latency | at most 9 cycles | 9 | 9 |
| Hit throughput | 100% | 100 | 100 |
| Background scan | at most 1,024 cycles | 1,024 | 1,024 |
| Lookups during a scan | at least 75% | 75 | 75 |
| Bench runs | all pass | 16 of 16 items | 16 of 16 items |
| Directed runs with the protection monitor (`make bench-protect`) | pass | pass (RTL, in CI) | pass (same RTL) |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | 100% lines, 99.6% branches |
| Mutants | 85% general, 70% control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| Setup at placement, SS, ideal clocks | within 50 ps of zero | +2.4 ps (P31) | +10.8 ps (P32) |
| Setup, extracted, SS, both modes | no negative slack | +10.2 ps | +10.5 ps |
| Hold, extracted, every corner, both modes | no negative slack | +8.1 ps at SS, +11.6 at TT, +8.1 at FF | +8.6 ps at SS, +12.8 at TT, +7.1 at FF |
| Port register skew | within 50 ps of the mean | 40.5 ps at SS (late side), 36.6 at TT, 34.2 at FF | 33.2 ps at SS (early side), 26.1 at TT, 23.1 at FF |
| Clock slew at TT | at most 60 ps | 46.9 ps | 45.9 ps |
| Signal slew, capacitance | at most 320 ps, Liberty limits | pass | pass |
| Clock insertion at SS | about 400 ps | 439 ps (mean over registers) | 466 ps (mean over registers) |
| Equivalence, gate-level runs | pass | pass (24 gate-level runs) | pass (24 gate-level runs) |
| LVS, routing, grid, placement, macros | pass | pass | pass |
| DRC | no class beyond a stock block's | pass | pass |
| Static IR drop | at most 3% per rail | 1.97% (VDD), 1.88% (VSS) | 2.27% (VDD), 2.02% (VSS) |
| Scan | 16 chains, one on apb_clk, shift through every chain | pass | pass |
| Four-state reset | no control output unknown | pass | pass |
| SLVT share | at most 25% of cells | 2.7% | 2.5% |
| Utilization | 55% in the final outline | 51.5% (reported only) | 57.0%, inside the check's 53 to 57% |
| Die area | at most 42,450 um2 base, 38,200 um2 final | 42,348 um2 | 38,101 um2 |
| Standard-cell idle power | at most 15% of full load | 14.4% (2.169 of 15.073 mW) | 14.4% (2.069 of 14.377 mW) |
| Macros settled: input hold at FF, input and output setup at SS | no negative slack | 46.6, 21.9 and 532.2 ps | 42.9, 16.5 and 490.1 ps |
| Clock branches | within 50 ps of the mean | within 11.1 ps at every corner | within 29.6 ps at every corner |
| Protection records' paths, extracted, SS (`make report-paths`) | no negative slack | gates +22.4 ps, registers +27.2 ps, L0 plan +243.2 ps | gates +24.2 ps, registers +20.5 ps, L0 plan +246.3 ps |
| Logic and pin order held against the base (`[frozen]`) | pass | - | pass (against the base, no change) |
| Pin comparison of the outlines | kept edges unchanged, north pins in order | - | pass (E63 with E64) |
| Cells | about 50,000 | 51,738 (39,627 synthesized, 10,591 flops) | 50,798 |

Run names refer to the [table of runs](runs/README.rst), which holds the records of the runs that
decided something. The sign-off figures of each run are in `runs/signoff.csv`.

## RTL freeze

The RTL was frozen at commit 374073c. The changes made since then, each under its design review row
in `doc/design_review.rst`:

| Rows | Change |
|---|---|
| C4 | the response queue writes every response at its write pointer |
| C7, C8 | `cmd_ready` rises only near a valid, and the pending table's loop state is plain flops behind its unit gate with the match result staged for one edge |
| D1, S6 | a region fill does not evict a way whose page walks or replays are in flight |
| F2, F3 | protection records keep a region way until the lookups replayed after its fill have passed L6 unmarked, and a writing fill waits for a free record |
| P1, P2, P5, P6 | a region fill that waits on protection parks, so that fills of other sets go ahead, and a third fill is written from the fill port once a way of its set is free |
| W1 to W3 | a page fill whose slot is rewritten before its write is dropped, and every stale drop is counted |
| C17 | `lookup_ready` follows the planned lookup slot, so a lone hit is answered in 9 cycles, and the STALE_FILLS counter lies behind a clock gate |

The RTL synthesizes to 39,647 cells and 10,591 flops.

## Outline

The cores are 227 x 178.74 um (base, 662 rows) and 227 x 160.38 um (final, 594 rows), for dies of
42,348 and 38,101 um2 (the final by its outline settings) inside the locked die-area goals, the final die 10.0% shorter. The final
outline holds 57.0% of its core on E64; 55% would need a die over the locked goal, so the final
core is as tall as that goal allows on whole rows (records "Fifth pass", "Sixth pass" and "Eighth
pass"). The final outline is built from the base outline's final netlist (`[frozen]` logic
and pin order), with the base's scan order and its west, south and east pins in place.

## Closed

- Both outlines of the RTL at head: S38 (base, E63) and S39 (final, E64) end in SIGNOFF PASS with
  the lock compared, the own checks, the scan shift and four-state simulations, the fault inputs of
  the own checks and the pin comparison pass, and the views are committed under `views/base` and
  `views/final` (record "Fourteenth pass").
- Idle power within the limit after the leakage stage (review rows C18 and C19), with the clock
  tree's balance delays behind the unit gates.
- Port registers and clock tree: tree buffers are held through every timing repair (row C16), the
  first repair round takes the last delay out of a late branch (rows C13 to C15), and the final
  outline's clock-leaf stage moves late port registers to an earlier leaf of their own gate, and the
  last ECO stage of both outlines resizes the clock gate above port registers that are still late. Macro
  clocking is held to hold at FF and setup at SS on both sides of every macro (row C12).
- Builds repeat at a fixed thread count: the base outline rebuilt with identical DEFs at every stage
  (record "Ninth pass"), and the final outline's placement and tree stage repeated in three runs
  (record "Tenth pass").
- Each fault found at the ports has a directed run that fails on the RTL before its repair:
  `collide_sustained` (row P1), `cross_set` (P2), `two_sets` (P5), `stale_counts` (P6, W1 to W3,
  K1, and the faulty copy of row P7), `resp_dip`, `lone_hits` (C17) and `make check-counter-gates`. Region-way protection (rows F2,
  F3, G1) is checked by a monitor bound into the design (`make bench-protect`, and its fault copies).
- Specification, interface, design review table and integration notes in `doc/`; reference model,
  protocol models and the self-checking bench; the flow from synthesis to GDS and hand-off views,
  driven by make; the estimate calibrated against extraction (record "Estimate against extraction").
- Power grid: static drop within 3% per rail, and no DRC marker beyond the classes that a stock block
  breaks too (records "Power grid" and "Sixth pass").

## Open

- Release 1.0 is not declared. It needs one `make signoff` of a clean checkout of this commit to end
  in SIGNOFF PASS with every own check. The layouts of S38 and S39 reuse the databases up to the
  leakage stage of the `make signoff` of commit afe3e97 by their content stamps, and the last ECO
  stage, final databases, views and checks ran by `make` in the working checkout on that build.
- The models of E63 and E64 (both modes), read back by `make read-back` with 5 fF on each output and
  the top's clocks balanced to the block's earliest insertion, meet hold out of the block at FF by
  32.2 ps (base) and 0.7 ps (final, endpoint not looked up). The integration notes ask a top with a
  later clock or a worse flat reading to add delay there.
- A repair round can make timing worse: nothing in the rounds bounds where a new cell lands, so a slew
  buffer beside one far load or a hold cell far from its load can cost tens of picoseconds once
  routed, which the next round then takes back.
- A clock gate that the repair swaps to SLVT moves its branch early. The clock-tree check lists each
  (row C16) but nothing prevents it, as the comment on the buffer hold in `flow/lib.tcl` says.
- The final outline's routing and repair rounds have not been run twice from one tree database, so
  their repeatability without the mirroring step is not shown. Its placement and tree stage repeated.
- The tree stage splits a leaf gate by spread only into groups of at least eight registers, so a
  gate with few, scattered registers keeps a wide tree. The final outline moves late port registers
  after the first round, and the last ECO stage resizes the gate above those still late, which in the
  base outline gave the fill port's gate copy 7.9 ps and left its registers 40.5 ps after the mean.
- The repair rounds' hold repair left three fill port registers of the final outline 6.2 ps short at
  FF with over 229 ps of setup slack (RSZ-0064), for a reason not found. The last ECO stage puts hold
  cells in front of such pins, with 20 cells in E64.
- Sign-off's comparison of the synthesized netlist with the RTL leaves 4 of its 34,054 compare points (`count_parity`,
  `u_pending.u_fill.data_parity`, `u_pipe.respond_address[0]` and one more)
  undecided, which rest on 64 random runs of 20,000 cycles without a difference rather than on a
  proof. Its comparison of the final netlists with the synthesized one proves every output, register,
  clock, reset and macro input. Both compare only with `scan_en` and `test_mode` at 0.
- No bound on the walks of keys that collide in one set is proved. `collide_sustained` measures every
  key completing, the longest lookup 3,217 cycles with a 600-cycle walker, and the message model
  checks progress at four keys of one set with one lookup each. A replayed lookup that finds all 48
  pending entries in use protects nothing, so a held fill can take its way (found by the message
  model, no bench run). The protocol models leave out the parked register and the fill port's turn.
- The bench's walker judges a region miss after a taken region fill from the ports alone: while an
  earlier region fill may still be held it cannot tell a legal drop from a lost fill, which leaves
  86 to 90% of the region fills of `random_mix` unchecked by that rule. The protection monitor inside
  the design judges every drop. It follows the first read of a fill from the port's commands, so a
  command stream can mislead it, and it does not judge a port fill written after a first read that
  found both ways protected.
- After one absorbed cycle of `resp_ready` low under full-rate input, responses stay one cycle behind
  until the input pauses, so those hits take 10 cycles; the interface states the 9-cycle bound for
  `resp_ready` held high since the response queue was last empty. Slots given to scans, fills,
  commands and replay starts hold `lookup_ready` low, so a hit that meets one waits at the port.
- Two entries that miss on one unchanged page set take the same victim way, so the later fill evicts
  the earlier line and that page misses again. Translations are correct.
- The register bank ignores requests for 48 core cycles after a core reset, which assumes an
  `apb_clk` of at least 60 MHz (the integration notes give the access time).
- The clock-leaf stage and the last ECO stage repeat the repair round's loading, legalization and
  routing steps and the clock-tree report's choice of port registers.
- The placement stage's congestion estimate can stop with the global router's GRT-0228 (an edge usage
  that wraps below zero at an edge of capacity 1); the stage then writes that the estimate was not
  made and leaves out its timing on global routes.
- Scan chain tracing is repeated in `flow/scan_kept.tcl` and `flow/scan_order.tcl`, and the bench and
  the scripts keep two copies of the regfile model, because Icarus cannot compile the bench's package
  counter.
- The directed runs `case8` and `case9` repeat much of their trial set-up in `tb/mtt_tb.sv`, and the
  protection monitor repeats the pending unit's parameters.
- Mutant survivors with no effect at the ports (the queue's clock enable, the blocking scan's way-6
  valid, bit 23 of BOUNDS_FAULTS) are listed in the record "Mutants".
- The leakage stage keeps 20 ps of setup slack on every path through a swapped cell, so paths that
  had more lose it. Its capacitance buffer is timed only by the final stage's extraction and by
  sign-off, not inside the stage, and the stage repeats the repair round's loading steps.
- The locked limits set 100,000 cells, twice the estimate, and lock no `max_delay_ns` for the
  crossings and no `[[crossing]]` entries, so those rest on the project's own configuration.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD with the OpenROAD flow scripts' ASAP7 platform at `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11, and ImageMagick
for the README picture. `make model` runs the protocol models with Rumur (Debian package `rumur`),
outside CI.

## Use

    make ci                     # the test command, as .ci/run calls it
    make place OUTLINE=base     # synthesis, floorplan, global placement with scan stitching, placement
    make gds OUTLINE=final      # on through the clock tree, routing, the repair rounds (with the clock-leaf stage in the final outline), the leakage stage, the last ECO stage (make fix), the final database and GDS
    make views OUTLINE=base     # hand-off views: Liberty by mode at SS, TT and FF, LEF, netlist, SDC, SPEF, GDS, pins
    make read-back OUTLINE=base # time the block from its LEF and Liberty in a wrapper, read the GDS
    make picture OUTLINE=base   # layout picture of the routed outline
    make readme-picture         # both outlines' pictures side by side, as shown above
    make correlate OUTLINE=base # estimate against extraction on the routed layout before the repair rounds
    make report-paths OUTLINE=base # setup of the protection records' paths on the final database
    make bench-protect          # sign-off runs and the directed runs (case7 to case9, collide_sustained, cross_set, two_sets, stale_counts, resp_dip, lone_hits) with the protection monitor bound into the design
    make bench-protect-fault    # the monitor on four faulty copies of the RTL
    make bench-pending          # the directed runs listed as misses in signoff/pending (none now), which must still fail
    make check-counter-gates    # every flop of the register bank's counters behind a clock gate (and -fault)
    make signoff                # both outlines from a clean checkout, signoff run and the own checks
    make signoff OUTLINES=base  # one outline's steps only (no pin comparison)
    make model                  # protocol models

`THREADS` (default 8) sets the thread count of every tool. At one count, the base outline's global
placement, placement and tree stage repeat their databases exactly, and its routing, every repair
round and final database their DEFs (record "Ninth pass"). The final outline leaves out the
detailed placer's mirroring step, which did not repeat there; its placement and tree stage then
repeat their databases (record "Tenth pass"). Each stage
saves its database in `build/mtt/OUTLINE/` and reruns only when the contents of its inputs change.
